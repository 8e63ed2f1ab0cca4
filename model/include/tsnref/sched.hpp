// ----------------------------------------------------------------------------
// sched.hpp  -  credit-based shapers, fit check and strict priority
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdint>

#include "tsnref/gate.hpp"
#include "tsnref/stream.hpp"

namespace tsnref {

// ============================================================================
// Fixed point
// ============================================================================
constexpr int     kCreditFraction = 20;
constexpr int     kCreditBits     = 44;
constexpr int64_t kCreditMax      = (int64_t{1} << (kCreditBits - 1)) - 1;
constexpr int64_t kCreditMin      = -(int64_t{1} << (kCreditBits - 1));
constexpr double  kCoreCycleNs    = 12.8;

int64_t  saturate_credit(int64_t value);
int64_t  frame_charge(unsigned wire_len);
uint32_t idle_slope_register(double bits_per_second);
double   idle_slope_bps(uint32_t reg);

// Cycles that a dequeued class counts as waiting, over the queue's refill gap
constexpr unsigned kRecentCycles = 13;

// Age of the time sample behind a decision, added to the fit (7 core
// cycles at +1000 ppm and 1 ns of truncation)
constexpr uint64_t kSampleAgeNs = 91;

// Byte times from a tx_done to the start of the frame still outstanding
constexpr unsigned kAnchorBytes = 14;

// Crossing index of a class whose credit cannot reach zero within 12 slopes
constexpr int kNoIndex = 4;

// Lowest idle slope at which one frame of quantization stays within the
// tolerance over the window
double min_idle_slope_bps(unsigned wire_len, double window_s, double tolerance);

// ============================================================================
// Scheduler of one network port
// ============================================================================
// config.cbs is the class mode as the selection sees it, a cycle after the
// register. start_delay_ns is the start delay register; the fit adds the
// sample age and the rate margin as the RTL does.
struct SchedConfig {
  bool                          port_up = true;
  bool                          speed_1g = true;
  uint64_t                      start_delay_ns = 512;
  uint64_t                      guard_ns = 64;
  uint64_t                      sample_age_ns = kSampleAgeNs;
  uint64_t                      lookahead_ns = 0;      // 0 reports exact close times
  unsigned                      max_outstanding = 2;
  std::array<bool, kClasses>    cbs{};
  std::array<uint32_t, kClasses> idle_slope{};
};

struct Heads {
  std::array<bool, kClasses>     valid{};
  std::array<unsigned, kClasses> wire_len{};
};

struct SchedDecision {
  int      select = -1;           // class dequeued, -1 for none
  uint8_t  drop = 0;              // classes whose head frame is dropped
  uint64_t start_ns = 0;          // latest start of the selected frame
  uint64_t end_ns = 0;            // its nominal end, start + (wire + 8) byte times
  std::array<uint64_t, kClasses> close{};
  uint8_t  eligible = 0;
};

struct SchedCounters {
  std::array<uint64_t, kClasses> dequeued{};
  std::array<uint64_t, kClasses> dropped{};
};

class Scheduler {
 public:
  SchedConfig                    config;
  GateTimeline                   gate;
  std::array<int64_t, kClasses>  credit{};   // stored credit of each class
  SchedCounters                  counters;

  uint64_t byte_ns() const { return config.speed_1g ? 8 : 80; }
  uint64_t frame_ns(unsigned wire_len) const { return (wire_len + kPreamble) * byte_ns(); }
  // 1000 ppm of the longest frame, for the time base's rate bound
  uint64_t rate_margin_ns() const;
  // (wire length + 20) byte times with the rate margin, in ns
  uint64_t advance_ns(unsigned wire_len) const;
  uint64_t latest_start(uint64_t now) const;
  // Guard band, preamble, sample age, rate margin and wire length, the part
  // of the fit after the latest start
  uint64_t fit_need_ns(unsigned wire_len) const;
  bool     too_long(int tc, unsigned wire_len) const;

  // One core cycle of credit bookkeeping, in the RTL's order. Updates run
  // in a rotation, one class per cycle from 7 down to 0. A frame dequeued
  // in this cycle is charged in an update inserted in the next cycle,
  // which holds the rotation, unless the class's own update comes within
  // three cycles.
  void cycle(uint8_t gate_open, uint8_t head_valid, int select_tc = -1,
             unsigned select_wire_len = 0);

  // Credit test of section 9.2 from the count and the crossing index
  bool     credit_ok(unsigned tc) const;
  unsigned count(unsigned tc) const { return count_[tc]; }
  int      index(unsigned tc) const { return index_[tc]; }
  // Crossing index taken again from the stored credit, for a credit set
  // from outside
  void     settle_index(unsigned tc);

  // Decision at time now from the state at the start of the cycle
  SchedDecision decide(uint64_t now, const Heads& heads) const;

  // Applies a decision: latest start, outstanding count, counters. The
  // charge itself goes through cycle().
  void commit(uint64_t now, const SchedDecision& decision, const Heads& heads);
  // A finished frame. With a time, a frame still outstanding anchors the
  // latest start again.
  void tx_done();
  void tx_done(uint64_t now);

  // One core cycle in the order decide, cycle, commit
  SchedDecision step(uint64_t now, const Heads& heads);

  unsigned outstanding() const { return outstanding_; }
  uint64_t last_end() const { return chain_; }

 private:
  // Estimated end plus gap of the last frame and its start delay bound
  unsigned outstanding_ = 0;
  bool     sent_ = false;
  uint64_t chain_ = 0;
  uint64_t bound_ = 0;
  uint64_t advance_ = 0;

  // Per-class registers of the selection
  std::array<bool, kClasses>     cbs_before_{};
  std::array<unsigned, kClasses> count_{};
  std::array<bool, kClasses>     restarted_{};
  std::array<bool, kClasses>     zero_due_{};
  std::array<int, kClasses>      index_{};
  std::array<uint32_t, kClasses> slope_seen_{};
  uint8_t  recent_ = 0;
  unsigned recent_left_ = 0;

  // Update decided a cycle ahead, then stages 0 to 3
  unsigned turn_ = kClasses - 1;
  unsigned class0_ = 0;
  bool     take8_ = false;
  bool     take16_ = false;
  bool     charge0_ = false;
  bool     charge_pend_ = false;
  unsigned charge_tc_ = 0;
  unsigned deq_len_ = 0;

  unsigned class1_ = 0, class2_ = 0, class3_ = 0;
  bool     valid1_ = false, valid2_ = false, valid3_ = false;
  bool     base_zero1_ = true;
  int64_t  addend1_ = 0;
  int64_t  credit2_ = 0, reach8_3_ = 0;
  uint32_t slope1_ = 0, slope2_ = 0, slope3_ = 0;
};

}  // namespace tsnref
