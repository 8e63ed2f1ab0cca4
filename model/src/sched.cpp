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
uint64_t Scheduler::latest_start(uint64_t now) const {
  uint64_t start = now + config.start_delay_ns;
  if (sent_)
    start = std::max(start, last_end_ + kIfgBytes * byte_ns());
  return start;
}

bool Scheduler::too_long(int tc, unsigned wire_len) const {
  uint64_t window = gate.longest_window(tc);
  if (window == kNever)
    return false;
  return frame_ns(wire_len) + config.guard_ns > window;
}

// Each class earns its slope in a cycle with its gate open and either a
// frame waiting or a negative stored credit. A cycle with no frame waiting
// and a stored credit of zero or more clears the count, and the class's
// next update restarts from zero. In its slot cycle a class hands over
// eight slopes if it has earned eight before that cycle since the last
// hand-over, keeping the rest, and any pending charge, and its mode is
// sampled. The stored
// credit changes at the end of the following cycle, saturated once.
void Scheduler::cycle(uint8_t gate_open, uint8_t head_valid, int select_tc,
                      unsigned select_wire_len) {
  Update next;
  for (unsigned tc = 0; tc < kClasses; ++tc) {
    bool recent = recent_left_ != 0 && recent_tc_ == tc;
    bool waiting = ((head_valid >> tc) & 1) || recent;
    bool negative = credit[tc] < 0;
    bool restarting = !waiting && !negative;
    bool earning = ((gate_open >> tc) & 1) && (waiting || negative);
    if (tc == slot_) {
      next.valid = true;
      next.tc = tc;
      next.restart = restarting || restarted_[tc];
      next.strict = !config.cbs[tc];
      if (earned_[tc] >= 8 && !restarting)
        next.addend += static_cast<int64_t>(config.idle_slope[tc]) * 8;
      if (charge_pending_ && charge_tc_ == tc) {
        next.charge = frame_charge(charge_wire_len_);
        next.addend -= next.charge;
        charge_pending_ = false;
      }
    }
    if (restarting || !config.cbs[tc])
      earned_[tc] = 0;
    else if (tc == slot_)
      earned_[tc] = (earned_[tc] & 7) + (earning ? 1 : 0);
    else
      earned_[tc] += earning ? 1 : 0;
    if (tc == slot_)
      restarted_[tc] = false;
    else if (restarting)
      restarted_[tc] = true;
  }

  if (update_.valid) {
    unsigned tc = update_.tc;
    int64_t base = update_.restart ? 0 : credit[tc];
    credit[tc] = update_.strict ? 0 : saturate_credit(base + update_.addend);
  }
  update_ = next;
  slot_ = (slot_ + kClasses - 1) % kClasses;

  if (recent_left_ != 0)
    --recent_left_;
  if (select_tc >= 0) {
    charge_pending_ = true;
    charge_tc_ = static_cast<unsigned>(select_tc);
    charge_wire_len_ = select_wire_len;
    recent_left_ = kRecentCycles;
    recent_tc_ = static_cast<unsigned>(select_tc);
  }
}

int64_t Scheduler::charge_due(unsigned tc) const {
  int64_t due = 0;
  if (charge_pending_ && charge_tc_ == tc)
    due += frame_charge(charge_wire_len_);
  if (update_.valid && update_.tc == tc)
    due += update_.charge;
  return due;
}

// The ranking sees a dequeued class's charge before it ranks that class
// again, so a charge on its way counts as already made.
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
    if (config.cbs[tc] && credit[tc] - charge_due(static_cast<unsigned>(tc)) < 0)
      continue;

    uint64_t close = gate.next_close(tc, now);
    if (config.lookahead_ns != 0)
      close = std::min(close, now + config.lookahead_ns);
    decision.close[tc] = close;
    uint64_t end = start + frame_ns(wire);
    if (close != kNever && end + config.guard_ns > close)
      continue;

    decision.eligible |= static_cast<uint8_t>(1u << tc);
    if (may_start && decision.select < 0) {
      decision.select = tc;
      decision.start_ns = start;
      decision.end_ns = end;
    }
  }
  return decision;
}

void Scheduler::commit(const SchedDecision& decision, const Heads& heads) {
  for (unsigned tc = 0; tc < kClasses; ++tc)
    if ((decision.drop >> tc) & 1)
      ++counters.dropped[tc];
  if (decision.select < 0)
    return;
  int tc = decision.select;
  (void)heads;
  last_end_ = decision.end_ns;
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
  commit(decision, heads);
  return decision;
}

void Scheduler::tx_done() {
  if (outstanding_ > 0)
    --outstanding_;
}

}  // namespace tsnref
