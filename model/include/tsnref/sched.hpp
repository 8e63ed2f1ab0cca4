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

// Lowest idle slope at which one frame of quantization stays within the
// tolerance over the window
double min_idle_slope_bps(unsigned wire_len, double window_s, double tolerance);

// ============================================================================
// Scheduler of one network port
// ============================================================================
struct SchedConfig {
  bool                          port_up = true;
  bool                          speed_1g = true;
  uint64_t                      start_delay_ns = 512;
  uint64_t                      guard_ns = 64;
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
  uint64_t end_ns = 0;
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
  std::array<int64_t, kClasses>  credit{};
  SchedCounters                  counters;

  uint64_t byte_ns() const { return config.speed_1g ? 8 : 80; }
  uint64_t frame_ns(unsigned wire_len) const { return (wire_len + kPreamble) * byte_ns(); }
  uint64_t latest_start(uint64_t now) const;
  bool     too_long(int tc, unsigned wire_len) const;

  // One core cycle of credit bookkeeping. Credits are updated in a fixed
  // rotation, one class per cycle from 7 down to 0, so each class once in
  // eight cycles. select_tc is a frame dequeued in this cycle. Its charge
  // waits for the class's next update.
  void cycle(uint8_t gate_open, uint8_t head_valid, int select_tc = -1,
             unsigned select_wire_len = 0);
  unsigned slot() const { return slot_; }

  // Decision at time now from the credit at the start of the cycle
  SchedDecision decide(uint64_t now, const Heads& heads) const;

  // Applies a decision: frame end estimate, outstanding count, counters.
  // The charge itself goes through cycle().
  void commit(const SchedDecision& decision, const Heads& heads);
  void tx_done();

  // One core cycle in the order decide, cycle, commit
  SchedDecision step(uint64_t now, const Heads& heads);

  unsigned outstanding() const { return outstanding_; }
  uint64_t last_end() const { return last_end_; }

 private:
  // Update pipeline: the counts are taken in the slot cycle and the credit
  // is written at the end of the next one.
  struct Update {
    bool     valid = false;
    unsigned tc = 0;
    bool     restart = false;
    bool     strict = false;
    int64_t  addend = 0;
    int64_t  charge = 0;
  };

  // Charge of a dequeued frame not yet in the stored credit
  int64_t charge_due(unsigned tc) const;

  unsigned outstanding_ = 0;
  uint64_t last_end_ = 0;
  bool     sent_ = false;
  unsigned slot_ = kClasses - 1;
  std::array<unsigned, kClasses> earned_{};
  std::array<bool, kClasses>     restarted_{};
  Update   update_;
  bool     charge_pending_ = false;
  unsigned charge_tc_ = 0;
  unsigned charge_wire_len_ = 0;
  unsigned recent_left_ = 0;
  unsigned recent_tc_ = 0;
};

}  // namespace tsnref
