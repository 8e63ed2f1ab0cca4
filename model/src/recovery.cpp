// ----------------------------------------------------------------------------
// recovery.cpp  -  802.1CB vector recovery and the receive path
// ----------------------------------------------------------------------------
#include "tsnref/recovery.hpp"

namespace tsnref {

// ============================================================================
// Algorithm
// ============================================================================
const char* decision_name(Decision decision) {
  switch (decision) {
    case Decision::TakeAny:    return "take_any";
    case Decision::InOrder:    return "in_order";
    case Decision::OutOfOrder: return "out_of_order";
    case Decision::Duplicate:  return "duplicate";
    case Decision::Rogue:      return "rogue";
  }
  return "unknown";
}

static unsigned slot(uint16_t seq) { return seq % kHistory; }

Decision vector_recover(RecoveryState& state, uint16_t seq, uint64_t now_ns) {
  if (state.take_any) {
    state.recov_seq = seq;
    state.history.reset();
    state.history.set(slot(seq));
    state.take_any = false;
    state.stamp_ns = now_ns;
    return Decision::TakeAny;
  }

  int delta = static_cast<int16_t>(static_cast<uint16_t>(seq - state.recov_seq));
  if (delta >= kHistory || delta <= -kHistory)
    return Decision::Rogue;

  if (delta > 0) {
    for (uint16_t x = static_cast<uint16_t>(state.recov_seq + 1); x != seq; ++x)
      state.history.reset(slot(x));
    state.history.set(slot(seq));
    state.recov_seq = seq;
    state.stamp_ns = now_ns;
    return delta == 1 ? Decision::InOrder : Decision::OutOfOrder;
  }

  if (state.history.test(slot(seq)))
    return Decision::Duplicate;
  state.history.set(slot(seq));
  state.stamp_ns = now_ns;
  return delta < 0 ? Decision::OutOfOrder : Decision::InOrder;
}

// ============================================================================
// Receive path
// ============================================================================
Recovery::Recovery() = default;

RxResult Recovery::receive(const Bytes& frame, int port, uint64_t now_ns,
                           const PtpTime& rx_time) {
  table.frame_boundary();
  ++counters.frames;
  RxResult out;
  Header header = parse_header(frame);
  RxTag tag;
  tag.port = port;
  tag.type = kTagReceive;
  tag.time = rx_time;

  // gPTP bypass
  if (header.valid && header.ptp) {
    out.action = RxAction::Bypass;
    out.frame = add_rx_tag(frame, tag, config.mgmt_ethertype);
    out.tc = config.mgmt_class;
    ++counters.gptp;
    ++counters.delivered;
    return out;
  }

  out.tc = header.ctag ? header.pcp : 0;
  Lookup hit;
  if (header.valid)
    hit = table.lookup(header.da, header.vid);
  out.reads = hit.reads;
  out.handle = hit.handle;
  Bytes delivered = frame;

  if (hit.hit && header.rtag) {
    out.recovered = true;
    out.seq = header.seq;
    StreamCounters& count = stream_counters_[hit.handle];
    out.decision = vector_recover(states_[hit.handle], header.seq, now_ns);
    switch (out.decision) {
      case Decision::Rogue:
        ++count.rogue;
        break;
      case Decision::Duplicate:
        ++count.discarded;
        break;
      case Decision::OutOfOrder:
        ++count.out_of_order;
        ++count.passed;
        break;
      default:
        ++count.passed;
        break;
    }
    if (!passes(out.decision)) {
      out.action = RxAction::Discarded;
      ++counters.discarded;
      return out;
    }
    out.action = RxAction::Passed;
    delivered = remove_bytes(frame, header.type_offset, kRtagBytes);
  } else {
    if (hit.hit) {
      out.tagless = true;
      ++stream_counters_[hit.handle].tagless;
    }
    out.action = RxAction::Delivered;
  }

  out.frame = config.tag_all ? add_rx_tag(delivered, tag, config.mgmt_ethertype)
                             : delivered;
  ++counters.delivered;
  return out;
}

// ============================================================================
// Reset timer and handle reset
// ============================================================================
uint64_t Recovery::expiry_ns(uint16_t handle) const {
  return state(handle).stamp_ns + static_cast<uint64_t>(config.timeout_ms) * 1000000u;
}

bool Recovery::sweep_handle(uint16_t handle, uint64_t now_ns) {
  RecoveryState& entry = state(handle);
  if (config.timeout_ms == 0 || entry.take_any || now_ns < expiry_ns(handle))
    return false;
  entry.take_any = true;
  entry.history.reset();
  ++stream_counters_[handle % kStreams].resets;
  return true;
}

void Recovery::sweep(uint64_t now_ns) {
  for (unsigned handle = 0; handle < kStreams; ++handle)
    sweep_handle(static_cast<uint16_t>(handle), now_ns);
}

void Recovery::reset_handle(uint16_t handle) {
  RecoveryState& entry = state(handle);
  entry.take_any = true;
  entry.history.reset();
  if (config.count_mcu_reset)
    ++stream_counters_[handle % kStreams].resets;
}

}  // namespace tsnref
