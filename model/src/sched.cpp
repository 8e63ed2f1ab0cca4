// ----------------------------------------------------------------------------
// sched.cpp  -  credit-based shapers, fit check and strict priority
// ----------------------------------------------------------------------------
#include "tsnref/sched.hpp"

#include <algorithm>
#include <cmath>

namespace tsnref {

// ============================================================================
// Fixed point
// ============================================================================
int64_t saturate_credit(int64_t value) {
  return std::clamp(value, kCreditMin, kCreditMax);
}

int64_t frame_charge(unsigned wire_len) {
  return static_cast<int64_t>(wire_len + kPreamble + kIfgBytes) * 8 << kCreditFraction;
}

uint32_t idle_slope_register(double bits_per_second) {
  double value = bits_per_second * kCoreCycleNs * 1e-9 * double(1 << kCreditFraction);
  return static_cast<uint32_t>(std::llround(value));
}

double idle_slope_bps(uint32_t reg) {
  return reg / (kCoreCycleNs * 1e-9 * double(1 << kCreditFraction));
}

double min_idle_slope_bps(unsigned wire_len, double window_s, double tolerance) {
  double frame_bits = (wire_len + kPreamble + kIfgBytes) * 8.0;
  return frame_bits / (tolerance * window_s);
}

// ============================================================================
// Scheduler
// ============================================================================
uint64_t Scheduler::rate_margin_ns() const {
  return config.speed_1g ? 16 : 128;
}

uint64_t Scheduler::advance_ns(unsigned wire_len) const {
  uint64_t time = (wire_len + kPreamble + kIfgBytes) * byte_ns();
  return time + (time >> 9) + 8;
}

uint64_t Scheduler::fit_need_ns(unsigned wire_len) const {
  return config.guard_ns + kPreamble * byte_ns() + config.sample_age_ns + rate_margin_ns() +
         wire_len * byte_ns();
}

uint64_t Scheduler::latest_start(uint64_t now) const {
  uint64_t start = now + config.start_delay_ns;
  if (sent_)
    start = std::max(start, chain_);
  return start;
}

// A head frame is too long when the fit below refuses it even at the
// opening of its class's longest window, with no frame ahead of it.
bool Scheduler::too_long(int tc, unsigned wire_len) const {
  uint64_t window = gate.longest_window(tc);
  if (window == kNever)
    return false;
  return config.start_delay_ns + fit_need_ns(wire_len) > window;
}

// A credit of zero or more found in stage 2 passes at once, a cycle before
// the index holds it.
bool Scheduler::credit_ok(unsigned tc) const {
  if (!config.cbs[tc] || !cbs_before_[tc])
    return true;
  if (valid2_ && class2_ == tc && credit2_ >= 0)
    return true;
  return index_[tc] != kNoIndex && static_cast<int>(count_[tc] / 4) >= index_[tc];
}

void Scheduler::settle_index(unsigned tc) {
  int64_t slope = config.idle_slope[tc];
  index_[tc] = kNoIndex;
  for (int k = 3; k >= 0; --k)
    if (credit[tc] + 4 * k * slope >= 0)
      index_[tc] = k;
}

// Every register of the credit path takes its next value from the values
// at the start of the cycle, as in the RTL. The credit read in stage 1 is
// written at the end of the cycle, so the stored credit seen by a register
// read in a cycle is the one after the previous call.
void Scheduler::cycle(uint8_t gate_open, uint8_t head_valid, int select_tc,
                      unsigned select_wire_len) {
  bool handshake = select_tc >= 0;
  unsigned selected = handshake ? static_cast<unsigned>(select_tc) : 0;

  std::array<bool, kClasses> waiting{}, restarting{}, earning{}, mode_change{}, slope_write{},
      kill{};
  std::array<unsigned, kClasses> count_next{};
  unsigned taken = take16_ ? 16 : take8_ ? 8 : 0;
  for (unsigned tc = 0; tc < kClasses; ++tc) {
    bool negative = credit[tc] < 0;
    waiting[tc] = ((head_valid >> tc) & 1) || ((recent_ >> tc) & 1);
    restarting[tc] = !waiting[tc] && !negative;
    earning[tc] = ((gate_open >> tc) & 1) && (waiting[tc] || negative);
    mode_change[tc] = config.cbs[tc] != cbs_before_[tc];
    slope_write[tc] = config.idle_slope[tc] != slope_seen_[tc];
    kill[tc] = mode_change[tc] || (handshake && selected == tc) || slope_write[tc] || class0_ == tc;
    count_next[tc] = count_[tc] + (earning[tc] ? 1 : 0) - (class0_ == tc ? taken : 0);
    if (restarting[tc] || !config.cbs[tc] || mode_change[tc])
      count_next[tc] = 0;
  }

  // The charge of a shaped class rides in the class's own update when that
  // comes within three cycles, else in an update inserted at once.
  bool charge_now = handshake && config.cbs[selected];
  bool own_soon = selected == turn_ || selected == (turn_ + 7) % kClasses ||
                  selected == (turn_ + 6) % kClasses;
  bool insert = charge_now && !own_soon;

  // Stage 0: addend of slopes less charge
  unsigned c0 = class0_;
  uint32_t slope0 = config.idle_slope[c0];
  bool restart0 = restarted_[c0] || restarting[c0] || zero_due_[c0] || mode_change[c0] ||
                  !config.cbs[c0];
  bool slopes0 = taken != 0 && !restarting[c0];
  int64_t addend0 = 0;
  if (config.cbs[c0]) {
    if (slopes0)
      addend0 += static_cast<int64_t>(slope0) * taken;
    if (charge0_)
      addend0 -= frame_charge(deq_len_);
  }

  // Stage 1: stored credit replaced by zero on a restart, then the addend
  int64_t credit_next = saturate_credit((base_zero1_ ? 0 : credit[class1_]) + addend1_);

  // Stages 2 and 3: sign and lookahead sums of a negative credit
  int64_t reach4 = credit2_ + 4 * static_cast<int64_t>(slope2_);
  int64_t reach8 = credit2_ + 8 * static_cast<int64_t>(slope2_);
  int64_t reach12 = reach8_3_ + 4 * static_cast<int64_t>(slope3_);
  constexpr int64_t kReach = -(int64_t{1} << 37);

  // Crossing index
  std::array<int, kClasses> index_next = index_;
  for (unsigned tc = 0; tc < kClasses; ++tc) {
    int& next = index_next[tc];
    if (mode_change[tc]) {
      next = 0;
    } else if (handshake && selected == tc) {
      next = kNoIndex;
    } else if (slope_write[tc] && credit[tc] < 0) {
      next = kNoIndex;
    } else if (c0 == tc) {
      if (charge0_)
        next = kNoIndex;
      else if (restart0)
        next = 0;
      else if (slopes0 && index_[tc] != kNoIndex)
        next = take16_ ? 0 : std::max(index_[tc] - 2, 0);
    } else if (restarting[tc]) {
      next = 0;
    } else if (index_[tc] == kNoIndex && !slope_write[tc]) {
      bool reachable = credit2_ >= kReach;
      if (valid2_ && class2_ == tc && credit2_ >= 0)
        next = 0;
      else if (valid2_ && class2_ == tc && reachable && reach4 >= 0)
        next = 1;
      else if (valid2_ && class2_ == tc && reachable && reach8 >= 0)
        next = 2;
      else if (valid3_ && class3_ == tc && reach12 >= 0)
        next = 3;
    }
  }

  // Registers
  bool valid3 = valid2_ && !kill[class2_] && credit2_ < 0 && credit2_ >= kReach && reach8 < 0;
  bool valid2 = valid1_ && !kill[class1_];
  bool valid1 = !(mode_change[c0] || (handshake && selected == c0) || slope_write[c0]);
  credit[class1_] = credit_next;
  class3_ = class2_;
  reach8_3_ = reach8;
  slope3_ = slope2_;
  valid3_ = valid3;
  class2_ = class1_;
  credit2_ = credit_next;
  slope2_ = slope1_;
  valid2_ = valid2;
  class1_ = c0;
  base_zero1_ = restart0;
  addend1_ = addend0;
  slope1_ = slope0;
  valid1_ = valid1;

  unsigned turn_count = count_next[turn_];
  bool pend_clear = (!insert && charge_tc_ == turn_) || mode_change[charge_tc_];
  bool own_charge = (charge_pend_ && charge_tc_ == turn_) || (charge_now && selected == turn_);
  if (charge_now && !insert && selected != turn_) {
    charge_pend_ = true;
    charge_tc_ = selected;
  } else if (pend_clear) {
    charge_pend_ = false;
  }
  if (insert) {
    class0_ = selected;
    take8_ = false;
    take16_ = false;
    charge0_ = true;
  } else {
    class0_ = turn_;
    take8_ = turn_count >= 8 && turn_count < 16;
    take16_ = turn_count >= 16;
    charge0_ = own_charge;
    turn_ = (turn_ + kClasses - 1) % kClasses;
  }

  for (unsigned tc = 0; tc < kClasses; ++tc) {
    if (c0 == tc)
      zero_due_[tc] = false;
    else if (mode_change[tc])
      zero_due_[tc] = true;
    if (c0 == tc)
      restarted_[tc] = false;
    else if (restarting[tc])
      restarted_[tc] = true;
  }
  count_ = count_next;
  index_ = index_next;

  if (recent_left_ != 0)
    --recent_left_;
  else
    recent_ = 0;
  if (handshake) {
    recent_ = static_cast<uint8_t>(1u << selected);
    recent_left_ = kRecentCycles - 1;
    deq_len_ = select_wire_len;
  }
  cbs_before_ = config.cbs;
  slope_seen_ = config.idle_slope;
}

// The fit counts the frame from the latest start with the guard band, the
// preamble, the sample age and the rate margin, as the selection's shifted
// start does.
SchedDecision Scheduler::decide(uint64_t now, const Heads& heads) const {
  SchedDecision decision;
  uint64_t start = latest_start(now);
  bool may_start = config.port_up && outstanding_ < config.max_outstanding;
  uint8_t open = gate.gates(now);

  for (int tc = kClasses - 1; tc >= 0; --tc) {
    if (!heads.valid[tc])
      continue;
    unsigned wire = heads.wire_len[tc];
    if (too_long(tc, wire)) {
      decision.drop |= static_cast<uint8_t>(1u << tc);
      continue;
    }
    if (!((open >> tc) & 1))
      continue;
    if (!credit_ok(static_cast<unsigned>(tc)))
      continue;

    uint64_t close = gate.next_close(tc, now);
    if (config.lookahead_ns != 0)
      close = std::min(close, now + config.lookahead_ns);
    decision.close[tc] = close;
    if (close != kNever && start + fit_need_ns(wire) > close)
      continue;

    decision.eligible |= static_cast<uint8_t>(1u << tc);
    if (may_start && decision.select < 0) {
      decision.select = tc;
      decision.start_ns = start;
      decision.end_ns = start + frame_ns(wire);
    }
  }
  return decision;
}

void Scheduler::commit(uint64_t now, const SchedDecision& decision, const Heads& heads) {
  for (unsigned tc = 0; tc < kClasses; ++tc)
    if ((decision.drop >> tc) & 1)
      ++counters.dropped[tc];
  if (decision.select < 0)
    return;
  int tc = decision.select;
  advance_ = advance_ns(heads.wire_len[tc]);
  chain_ = decision.start_ns + advance_;
  bound_ = now + config.start_delay_ns + advance_;
  sent_ = true;
  ++outstanding_;
  ++counters.dequeued[tc];
}

SchedDecision Scheduler::step(uint64_t now, const Heads& heads) {
  gate.advance(now);
  SchedDecision decision = decide(now, heads);
  uint8_t waiting = 0;
  for (unsigned tc = 0; tc < kClasses; ++tc)
    if (heads.valid[tc])
      waiting |= static_cast<uint8_t>(1u << tc);
  int charged = decision.select;
  cycle(gate.gates(now), waiting, charged, charged < 0 ? 0 : heads.wire_len[charged]);
  commit(now, decision, heads);
  return decision;
}

void Scheduler::tx_done() {
  if (outstanding_ > 0)
    --outstanding_;
}

// The frame still outstanding starts no later than the gap the MAC counts
// after this one, or its own start delay bound.
void Scheduler::tx_done(uint64_t now) {
  tx_done();
  if (outstanding_ > 0)
    chain_ = std::max(now + kAnchorBytes * byte_ns() + advance_, bound_);
}

}  // namespace tsnref
