// ----------------------------------------------------------------------------
// recovery.hpp  -  802.1CB vector recovery and the receive path
// ----------------------------------------------------------------------------
#pragma once

#include <array>
#include <bitset>
#include <cstdint>
#include <optional>

#include "tsnref/frame.hpp"
#include "tsnref/stream.hpp"

namespace tsnref {

constexpr int kHistory = 256;

// ============================================================================
// Per-handle state and the algorithm
// ============================================================================
struct RecoveryState {
  uint16_t               recov_seq = 0;
  std::bitset<kHistory>  history;
  bool                   take_any = true;
  uint64_t               stamp_ns = 0;
};

enum class Decision { TakeAny, InOrder, OutOfOrder, Duplicate, Rogue };

inline bool passes(Decision decision) {
  return decision == Decision::TakeAny || decision == Decision::InOrder ||
         decision == Decision::OutOfOrder;
}

const char* decision_name(Decision decision);

// Updates state in place, so a following frame of the same handle sees
// the result (the pipeline forwarding is transparent at this level)
Decision vector_recover(RecoveryState& state, uint16_t seq, uint64_t now_ns);

struct StreamCounters {
  uint64_t passed = 0;
  uint64_t discarded = 0;         // duplicates
  uint64_t out_of_order = 0;      // passed with d < 0 or d > 1
  uint64_t rogue = 0;
  uint64_t tagless = 0;
  uint64_t resets = 0;            // timeouts, and handle resets when counted
};

// ============================================================================
// Receive path of one lane
// ============================================================================
struct RecoveryConfig {
  uint16_t mgmt_ethertype   = kEthMgmt;
  uint8_t  mgmt_class       = 7;     // class of gPTP frames
  bool     tag_all          = false; // receive tag on every delivered frame
  uint32_t timeout_ms       = 0;     // 0 disables the sweep
  bool     count_mcu_reset  = true;
};

enum class RxAction { Passed, Discarded, Bypass, Delivered };

struct RxResult {
  RxAction action = RxAction::Delivered;
  Decision decision = Decision::InOrder;  // valid when a recovery ran
  bool     recovered = false;             // a recovery ran on a handle
  bool     tagless = false;
  Bytes    frame;                         // towards the host queue, no FCS
  uint8_t  tc = 0;
  uint16_t handle = 0;
  uint16_t seq = 0;
  unsigned reads = 0;
};

struct LaneRxCounters {
  uint64_t frames = 0;
  uint64_t gptp = 0;
  uint64_t delivered = 0;
  uint64_t discarded = 0;
};

class Recovery {
 public:
  RecoveryConfig config;
  StreamTable    table;
  LaneRxCounters counters;

  Recovery();

  // One good frame from port A or B, in merge order. rx_time is the
  // converted SFD time used by a receive tag.
  RxResult receive(const Bytes& frame, int port, uint64_t now_ns,
                   const PtpTime& rx_time = PtpTime{});

  // Sets TakeAny on every handle whose stamp is at least the timeout old
  void     sweep(uint64_t now_ns);
  bool     sweep_handle(uint16_t handle, uint64_t now_ns);
  uint64_t expiry_ns(uint16_t handle) const;

  void reset_handle(uint16_t handle);

  const RecoveryState&  state(uint16_t handle) const { return states_[handle % kStreams]; }
  RecoveryState&        state(uint16_t handle) { return states_[handle % kStreams]; }
  const StreamCounters& stream_counters(uint16_t handle) const {
    return stream_counters_[handle % kStreams];
  }

 private:
  std::array<RecoveryState, kStreams>  states_{};
  std::array<StreamCounters, kStreams> stream_counters_{};
};

}  // namespace tsnref
