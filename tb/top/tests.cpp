// ----------------------------------------------------------------------------
// tests.cpp  -  top-level tests
// ----------------------------------------------------------------------------
#include <algorithm>
#include <cstdio>
#include <map>
#include <set>

#include "bench.hpp"
#include "verilated.h"

namespace {

// ============================================================================
// Streams and frames
// ============================================================================
constexpr uint64_t STREAM_BASE = 0x0100'5E10'0000ull;

tsnref::StreamEntry stream_entry(int lane, int index) {
  tsnref::StreamEntry entry;
  entry.da = STREAM_BASE + static_cast<uint64_t>(lane) * 0x1000 + static_cast<uint64_t>(index);
  entry.vid = static_cast<uint16_t>(100 + index % 8);
  entry.handle = static_cast<uint16_t>(index);
  return entry;
}

std::vector<tsnref::StreamEntry> stream_entries(int lane, int count) {
  std::vector<tsnref::StreamEntry> entries;
  for (int index = 0; index < count; ++index) entries.push_back(stream_entry(lane, index));
  return entries;
}

// host frame of a stream: C-TAG with the stream's VID and the given class
FrameSpec host_stream_frame(int lane, int index, unsigned pcp, size_t length) {
  tsnref::StreamEntry entry = stream_entry(lane, index);
  FrameSpec spec;
  spec.destination = entry.da;
  spec.source = 0x0200'0000'1000ull + static_cast<uint64_t>(lane);
  spec.vlan_tci = tci(pcp, entry.vid);
  spec.length = length;
  return spec;
}

// the same stream as a talker on the network sends it, with its R-TAG
FrameSpec network_stream_frame(int lane, int index, unsigned pcp, uint16_t sequence, size_t length) {
  FrameSpec spec = host_stream_frame(lane, index, pcp, length);
  spec.source = 0x0200'0000'3000ull + static_cast<uint64_t>(lane);
  spec.sequence = sequence;
  return spec;
}

fs_t span(Bench& bench, fs_t short_length, fs_t full_length) {
  return bench.options.full_length ? full_length : short_length;
}

fs_t byte_time(bool gigabit) { return gigabit ? 8 * NS : 80 * NS; }

// both copies of a frame carry one id, so the host expects it once
void send_both(Bench& bench, int lane, FrameSpec spec, fs_t b_delay = 0, int gap = 12) {
  spec.id = bench.next_id++;
  bench.send(port_of(GROUP_A, lane), spec, gap);
  if (b_delay == 0) {
    bench.send(port_of(GROUP_B, lane), spec, gap);
    return;
  }
  bench.sim.at(bench.sim.now + b_delay, [&bench, lane, spec, gap] { bench.send(port_of(GROUP_B, lane), spec, gap); });
}

// ============================================================================
// Bring-up
// ============================================================================
// The monitor's stable time counts 25 MHz reference cycles. It is a static
// setting, so the port is disabled first.
bool set_monitor_time(Bench& bench, int port, uint32_t microseconds) {
  int group = group_of(port) == GROUP_B ? 1 : 0;
  const Reg& monitor = group_of(port) == GROUP_H ? reg::host_monitor : reg::mac_monitor;
  return bench.disable_port(port) && bench.write(monitor, microseconds * 25, lane_of(port), group);
}

bool bring_up(Bench& bench, bool network_gigabit = true, bool host_gigabit = true) {
  if (!bench.power_up()) return false;
  for (int port = 0; port < PORTS; ++port) {
    if (!set_monitor_time(bench, port, 10)) return false;
    if (!bench.enable_port(port, group_of(port) == GROUP_H ? host_gigabit : network_gigabit)) return false;
  }
  bench.sim.run_for(40 * US);
  return true;
}

bool set_speed(Bench& bench, int port, bool gigabit) {
  return bench.enable_port(port, gigabit);
}

// ============================================================================
// Time
// ============================================================================
bool set_time(Bench& bench, uint64_t seconds, uint32_t nanoseconds) {
  return bench.write(reg::time_set_sec_hi, static_cast<uint32_t>(seconds >> 32)) &&
         bench.write(reg::time_set_sec_lo, static_cast<uint32_t>(seconds)) &&
         bench.write(reg::time_set_ns, nanoseconds) && bench.write(reg::time_command, 1);
}

bool step_time(Bench& bench, int32_t nanoseconds) {
  return bench.write(reg::time_step, static_cast<uint32_t>(nanoseconds)) && bench.write(reg::time_command, 2);
}

// Sets the time 30 us ahead of a second and takes the PPS edge as the boundary
bool calibrate_time(Bench& bench, uint64_t seconds = 100) {
  if (!set_time(bench, seconds, 1'000'000'000u - 30'000u)) return false;
  size_t edges = bench.sim.pps_rises.size();
  if (!bench.sim.wait_for([&] { return bench.sim.pps_rises.size() > edges; }, 80 * US)) {
    bench.fail("no PPS edge within 80 us of setting the time 30 us ahead of a second");
    return false;
  }
  bench.pps_time = bench.sim.pps_rises.back();
  bench.pps_ns = (seconds + 1) * 1'000'000'000ull;
  bench.time_known = true;
  return true;
}

// ============================================================================
// Gate control lists
// ============================================================================
bool program_gcl(Bench& bench, int lane, int group, const tsnref::GclConfig& config) {
  std::vector<uint32_t> words;
  for (const auto& entry : config.entries) {
    words.push_back(static_cast<uint32_t>(entry.op & 3) << 8 | entry.gates);
    words.push_back(entry.interval_ns);
  }
  if (!bench.documented(reg::sched_control)) return false;
  uint16_t base = block_base(Block::gcl_admin, lane, group);
  for (size_t start = 0; start < words.size(); start += 64) {
    std::vector<uint32_t> part(words.begin() + static_cast<long>(start),
                               words.begin() + static_cast<long>(std::min(words.size(), start + 64)));
    bench.mcu.write_burst(static_cast<uint16_t>(base + start), part);
  }
  uint64_t seconds = config.base_ns / 1'000'000'000ull;
  return bench.write(reg::sched_base_ns, static_cast<uint32_t>(config.base_ns % 1'000'000'000ull), lane, group) &&
         bench.write(reg::sched_base_sec, static_cast<uint32_t>(seconds), lane, group) &&
         bench.write(reg::sched_base_hi, static_cast<uint32_t>(seconds >> 32), lane, group) &&
         bench.write(reg::sched_cycle, config.cycle_ns, lane, group) &&
         bench.write(reg::sched_extension, config.extension_ns, lane, group) &&
         bench.write(reg::sched_length, static_cast<uint32_t>(config.entries.size()), lane, group) &&
         bench.write(reg::sched_control, 3, lane, group);
}

// Scheduler and queue state of one port, printed when a port stays silent
void dump_scheduler(Bench& bench, int port) {
  int lane = lane_of(port);
  int group = group_of(port) == GROUP_B ? 1 : 0;
  auto status = bench.read(reg::sched_status, lane, group);
  std::printf("%s scheduler status 0x%08X\n", port_name(port).c_str(), status ? *status : 0);
  for (int tc = 0; tc < 8; ++tc) {
    auto admitted = bench.read(reg::queue_admitted, lane, group, tc);
    auto dropped = bench.read(reg::queue_dropped, lane, group, tc);
    auto dequeued = bench.read(reg::sched_dequeued, lane, group, tc);
    auto window = bench.read(reg::sched_window, lane, group, tc);
    auto window_drops = bench.read(reg::sched_window_drops, lane, group, tc);
    if (!admitted || !dropped || !dequeued || !window || !window_drops) return;
    std::printf("  class %d: admitted %u, dropped %u, dequeued %u, window %u ns, window drops %u\n", tc, *admitted,
                *dropped, *dequeued, *window, *window_drops);
  }
}

// Replays each port's gate timeline over the frames seen at its pins. The
// PPS edge is taken as the second boundary, so the check can be lenient by
// the PPS output delay (one tx cycle and an output register).
struct GateChecker {
  int port = 0;
  struct Event {
    fs_t time;
    bool is_step;
    int64_t step_ns;
    tsnref::GclConfig config;
  };
  std::vector<Event> events;
  int64_t checked = 0;
  int64_t skipped = 0;
  int64_t violations = 0;
  int64_t least_slack = INT64_MAX;

  void request(fs_t time, const tsnref::GclConfig& config) { events.push_back({time, false, 0, config}); }
  void step(fs_t time, int64_t nanoseconds) { events.push_back({time, true, nanoseconds, {}}); }

  void run(Bench& bench) {
    std::vector<const Match*> frames;
    for (const Match& match : bench.board.matches)
      if (match.port == port) frames.push_back(&match);
    std::sort(frames.begin(), frames.end(), [](auto a, auto b) { return a->first_bit < b->first_bit; });

    tsnref::GateTimeline timeline;
    int64_t offset = 0;
    size_t next_event = 0;
    fs_t last_step = -1;
    try {
      for (const Match* frame : frames) {
        while (next_event < events.size() && events[next_event].time <= frame->first_bit) {
          const Event& event = events[next_event++];
          uint64_t at = bench.device_ns(event.time) + static_cast<uint64_t>(offset);
          if (bench.options.verbose)
            std::printf("gate event at %s: device %llu ns, %s %lld\n", format_time(event.time).c_str(),
                        static_cast<unsigned long long>(at), event.is_step ? "step" : "list change",
                        static_cast<long long>(event.step_ns));
          if (event.is_step) {
            offset += event.step_ns;
            timeline.restart(at + static_cast<uint64_t>(event.step_ns));
            last_step = event.time;
          } else {
            timeline.admin = event.config;
            timeline.request_change(std::max(at, timeline.now()));
          }
        }
        if (next_event == 0) continue;
        if (last_step >= 0 && frame->first_bit < last_step + 5 * US) {
          ++skipped;
          continue;
        }
        uint64_t start = bench.device_ns(frame->first_bit) + static_cast<uint64_t>(offset);
        uint64_t end = bench.device_ns(frame->last_bit) + static_cast<uint64_t>(offset);
        if (start < timeline.now()) {
          ++skipped;
          continue;
        }
        timeline.advance(start);
        bool open = (timeline.gates(start) >> frame->tc) & 1;
        uint64_t close = timeline.next_close(frame->tc, start);
        ++checked;
        int64_t slack = close == tsnref::kNever ? INT64_MAX : static_cast<int64_t>(close) - static_cast<int64_t>(end);
        least_slack = std::min(least_slack, slack);
        if (!open || slack < 0) {
          if (violations++ < 5) {
            char text[200];
            std::snprintf(text, sizeof text,
                          "%s: class %d frame id %llu at %s from %llu to %llu ns, gate %s, close at %llu ns",
                          port_name(port).c_str(), frame->tc, static_cast<unsigned long long>(frame->id),
                          format_time(frame->first_bit).c_str(),
                          static_cast<unsigned long long>(start), static_cast<unsigned long long>(end),
                          open ? "open" : "closed at its start", static_cast<unsigned long long>(close));
            bench.fail(text);
          }
        }
      }
    } catch (const std::exception& error) {
      bench.fail(port_name(port) + ": gate model: " + error.what());
    }
    std::printf("gate check %s: %lld frames checked, %lld skipped next to a time step, %lld violations, "
                "least slack %lld ns\n",
                port_name(port).c_str(), static_cast<long long>(checked), static_cast<long long>(skipped),
                static_cast<long long>(violations), static_cast<long long>(least_slack == INT64_MAX ? -1 : least_slack));
    if (checked == 0) {
      bench.fail(port_name(port) + ": gate checker saw no frame");
      dump_scheduler(bench, port);
    }
  }
};

// ============================================================================
// Sequence numbers on the wire
// ============================================================================
// Every number from the first to the last must appear on A or B (R8)
void check_sequence_contiguous(Bench& bench, int lane, int handle_index) {
  std::set<uint16_t> seen;
  uint64_t da = stream_entry(lane, handle_index).da;
  for (const Match& match : bench.board.matches) {
    if (lane_of(match.port) != lane || group_of(match.port) == GROUP_H) continue;
    ParsedFrame parsed = parse_frame(match.body, 0);
    if (parsed.destination == da && parsed.has_rtag) seen.insert(parsed.sequence);
  }
  if (seen.empty()) {
    bench.fail("no R-tagged frame of the stream on either port");
    return;
  }
  uint16_t first = *seen.begin();
  uint16_t last = *seen.rbegin();
  size_t gaps = static_cast<size_t>(last - first + 1) - seen.size();
  std::printf("sequence numbers %u to %u on the wire, %zu missing\n", first, last, gaps);
  bench.check(first == 0, "first sequence number on the wire is " + std::to_string(first) + ", not 0");
  bench.check(gaps == 0, std::to_string(gaps) + " sequence numbers never appeared on either port");
}

// ============================================================================
// Drop counters
// ============================================================================
// Frames that never arrived at a port must equal what its queue counted as
// dropped or discarded, summed over the classes, and the frames that a port
// disable cut on the wire. Where the traffic toward a host is not
// duplicated, a frame can also be lost as an overflow of a network RX FIFO
// of the lane.
void check_queue_drops(Bench& bench, int port, bool rx_overflow_loses = false) {
  int64_t missing = bench.board.dropped[port] + static_cast<int64_t>(bench.board.pending(port));
  int64_t counted = bench.sim.sinks[port]->cut_frames;
  int lane = lane_of(port);
  int group = group_of(port) == GROUP_B ? 1 : 0;
  if (group_of(port) == GROUP_H && rx_overflow_loses) {
    for (int network = 0; network < 2; ++network) {
      auto overflows = bench.read(reg::mac_rx_overflow, lane, network);
      if (!overflows) return;
      counted += *overflows;
    }
  }
  for (int tc = 0; tc < 8; ++tc) {
    std::optional<uint32_t> dropped;
    std::optional<uint32_t> discarded;
    if (group_of(port) == GROUP_H) {
      dropped = bench.read(reg::host_dropped, lane, 0, tc);
      discarded = bench.read(reg::host_discarded, lane, 0, tc);
    } else {
      dropped = bench.read(reg::queue_dropped, lane, group, tc);
      discarded = bench.read(reg::queue_discarded, lane, group, tc);
    }
    if (!dropped || !discarded) return;
    counted += *dropped + *discarded;
  }
  std::printf("%s: %lld frames missing, %lld counted as dropped\n", port_name(port).c_str(),
              static_cast<long long>(missing), static_cast<long long>(counted));
  bench.check(missing == counted, port_name(port) + ": " + std::to_string(missing) + " frames missing but " +
                                      std::to_string(counted) + " counted as dropped");
}

// ============================================================================
// Utilization of an egress port
// ============================================================================
double utilization(Bench& bench, int port, bool gigabit, fs_t from, fs_t to) {
  double busy = 0;
  fs_t first = -1;
  fs_t last = -1;
  for (const Match& match : bench.board.matches) {
    if (match.port != port || match.first_bit < from || match.last_bit > to) continue;
    busy += static_cast<double>(match.body.size() + 4 + 8 + 12) * static_cast<double>(byte_time(gigabit));
    if (first < 0 || match.first_bit < first) first = match.first_bit;
    last = std::max(last, match.last_bit + 12 * byte_time(gigabit));
  }
  if (first < 0 || last <= first) return 0.0;
  return busy / static_cast<double>(last - first);
}

// ============================================================================
// Network RX FIFO budget
// ============================================================================
// The specification's budget for a network RX FIFO: one frame of the
// maximum length register (1536 bytes, 384 words and the metadata word)
// plus what arrives at 1000 Mb/s while the merge takes the other port's
// frame of that length, 385 core cycles (616 bytes, 154 words). The short
// runs print the figures, and the full-length runs check them.
constexpr uint32_t RX_FIFO_BUDGET_WORDS = 385 + 154;
constexpr uint32_t RX_TRANSFER_LIMIT_CYCLES = 385;

void check_rx_budget(Bench& bench, bool gigabit) {
  for (int port = 0; port < PORTS; ++port) {
    const RxProbe& probe = bench.sim.rx_probes[port];
    if (group_of(port) == GROUP_H) {
      // the host RX FIFO holds 32 words, and no host frame may be lost
      if (probe.found())
        std::printf("%s at %s Mb/s: host RX FIFO peak %u of 32 words\n", port_name(port).c_str(),
                    gigabit ? "1000" : "100", *probe.peak_words);
      continue;
    }
    if (!bench.check(probe.found(), port_name(port) + " has no RX probe, so the RX FIFO budget was not checked"))
      continue;
    std::printf("%s at %s Mb/s: RX FIFO peak %u words, longest transfer %u cycles, longest wait %u cycles, "
                "%u frames\n",
                port_name(port).c_str(), gigabit ? "1000" : "100", *probe.peak_words, *probe.longest_transfer,
                *probe.longest_wait, *probe.frames);
    bench.check(*probe.frames > 0, port_name(port) + " RX probe saw no frame");
    if (!bench.options.full_length) continue;
    bench.check(*probe.peak_words <= RX_FIFO_BUDGET_WORDS,
                port_name(port) + " RX FIFO peak " + std::to_string(*probe.peak_words) + " words, over the " +
                    std::to_string(RX_FIFO_BUDGET_WORDS) + "-word budget");
    bench.check(*probe.longest_transfer <= RX_TRANSFER_LIMIT_CYCLES,
                port_name(port) + " took " + std::to_string(*probe.longest_transfer) +
                    " core cycles to pass one frame to the merge, over " +
                    std::to_string(RX_TRANSFER_LIMIT_CYCLES));
  }
}

}  // namespace

// ============================================================================
// Smoke
// ============================================================================
TOP_TEST(top_smoke) {
  if (!bench.power_up()) return;
  auto version = bench.read(reg::sys_version);
  bench.write(reg::sys_scratch, 0x5AA5C33C);
  auto scratch = bench.read(reg::sys_scratch);
  bench.check(scratch && *scratch == 0x5AA5C33C, "scratch register did not hold its value");
  std::printf("version 0x%08X\n", version ? *version : 0);

  for (int group = 0; group < 3; ++group) {
    if (!set_monitor_time(bench, port_of(group, 0), 10)) return;
    if (!bench.enable_port(port_of(group, 0), true)) return;
  }
  bench.sim.run_for(40 * US);

  FrameSpec toward_network;
  toward_network.length = 100;
  bench.send(port_of(GROUP_H, 0), toward_network);
  FrameSpec toward_host;
  toward_host.destination = 0x0200'0000'2000ull;
  toward_host.length = 100;
  bench.send(port_of(GROUP_A, 0), toward_host);
  bench.check(bench.drain(100 * US), "frames did not arrive within 100 us");
  bench.check(bench.board.matches.size() == 3, "expected 3 frames (A0, B0, H0), matched " +
                                                   std::to_string(bench.board.matches.size()));
}

// ============================================================================
// Line rate
// ============================================================================
// Host frames are stream frames, so each copy is 6 bytes longer and the
// excess is dropped by class; the egress ports must stay busy. Network
// frames arrive as duplicates on A and B and leave toward the host once.
static void line_rate(Bench& bench, size_t length) {
  if (!bring_up(bench)) return;
  // a receive table that cannot be loaded is a failure, but the transmit
  // path is still worth checking
  for (int lane = 0; lane < LANES; ++lane) {
    if (!bench.load_tx_streams(lane, stream_entries(lane, 8))) return;
    bench.load_rx_streams(lane, stream_entries(lane, 8));
  }
  bench.mask_sequence = true;
  for (int port = 0; port < PORTS; ++port) bench.may_drop[port] = group_of(port) != GROUP_H;
  int streams_used = 0;

  // The numbers run on across both speeds, because numbers that restart
  // fall inside the recovery history and every copy would be discarded.
  uint16_t sequence[LANES] = {};
  for (bool gigabit : {true, false}) {
    if (!gigabit) {
      for (int port = 0; port < PORTS; ++port)
        if (!set_speed(bench, port, false)) return;
      bench.sim.run_for(40 * US);
    }
    fs_t duration = gigabit ? span(bench, 80 * US, 2 * MS) : span(bench, 400 * US, 5 * MS);
    fs_t frame_time = static_cast<fs_t>(length + 4 + 8 + 12) * byte_time(gigabit);
    int frames = static_cast<int>(duration / frame_time) + 1;
    streams_used = std::max(streams_used, frames);
    fs_t start = bench.sim.now;
    for (int port = 0; port < PORTS; ++port) bench.sim.rx_probes[port].clear();
    for (int index = 0; index < frames; ++index) {
      for (int lane = 0; lane < LANES; ++lane) {
        bench.send(port_of(GROUP_H, lane), host_stream_frame(lane, index % 8, index % 8, length));
        send_both(bench, lane, network_stream_frame(lane, index % 8, index % 8, sequence[lane]++, length + 6));
      }
    }
    bench.check(bench.drain(duration * 2 + 200 * US), std::string("traffic did not drain at ") +
                                                            (gigabit ? "1000" : "100") + " Mb/s");
    for (int port = 0; port < PORTS; ++port) {
      if (group_of(port) == GROUP_H) continue;
      double busy = utilization(bench, port, gigabit, start + 5 * US, bench.sim.now);
      std::printf("%s at %s Mb/s: egress busy %.2f %%\n", port_name(port).c_str(), gigabit ? "1000" : "100",
                  busy * 100);
      bench.check(busy >= 0.99, port_name(port) + " egress busy only " + std::to_string(busy * 100) + " %");
    }
    check_rx_budget(bench, gigabit);
    for (int lane = 0; lane < LANES; ++lane) {
      int port = port_of(GROUP_H, lane);
      auto delivered = std::count_if(bench.board.matches.begin(), bench.board.matches.end(),
                                     [&](const Match& match) { return match.port == port && match.first_bit >= start; });
      bench.check(delivered == frames, port_name(port) + " received " + std::to_string(delivered) + " of " +
                                           std::to_string(frames) + " recovered frames at " +
                                           (gigabit ? "1000" : "100") + " Mb/s");
    }
  }
  for (int lane = 0; lane < LANES; ++lane)
    for (int index = 0; index < std::min(8, streams_used); ++index) check_sequence_contiguous(bench, lane, index);
  for (int port = 0; port < PORTS; ++port) check_queue_drops(bench, port);

  // carrying line rate means no RX FIFO ever overflows
  for (int port = 0; port < PORTS; ++port) {
    auto overflows = group_of(port) == GROUP_H ? bench.read(reg::host_rx_overflow, lane_of(port))
                                               : bench.read(reg::mac_rx_overflow, lane_of(port), group_of(port));
    if (overflows)
      bench.check(*overflows == 0, port_name(port) + " RX FIFO overflowed " + std::to_string(*overflows) +
                                       " times at line rate");
  }
}

TOP_TEST(top_line_rate_64) { line_rate(bench, 60); }
TOP_TEST(rel_line_rate_64) { line_rate(bench, 60); }
TOP_TEST(top_line_rate_1522) { line_rate(bench, 1518); }
TOP_TEST(rel_line_rate_1522) { line_rate(bench, 1518); }

// ============================================================================
// Replication and duplicate elimination
// ============================================================================
// The network ports of lane 0 are looped back, so every copy that leaves A0
// or B0 returns on the same port and recovery keeps one of each pair.
TOP_TEST(top_replicate_streams) {
  if (!bring_up(bench)) return;
  int streams = 512;
  if (!bench.load_tx_streams(0, stream_entries(0, streams))) return;
  if (!bench.load_rx_streams(0, stream_entries(0, streams))) return;

  for (int group = 0; group < 2; ++group) {
    int port = port_of(group, 0);
    bench.sim.sinks[port]->on_frame = [&bench, port](const ReceivedFrame& frame) {
      bench.board.receive(port, frame);
      WireFrame echo;
      echo.body = frame.body;
      echo.gap = 12;
      bench.send_wire(port, echo);
    };
  }

  std::vector<int> chosen = {0, 1, 2, 255, 256, 257, 509, 510, 511};
  for (int i = 0; i < (bench.options.full_length ? 120 : 24); ++i)
    chosen.push_back(static_cast<int>(bench.sim.rng() % static_cast<uint64_t>(streams)));
  int rounds = 3;
  for (int round = 0; round < rounds; ++round)
    for (int index : chosen) bench.send(port_of(GROUP_H, 0), host_stream_frame(0, index, index % 8, 60 + (index % 5) * 30), 40);
  bench.check(bench.drain(2 * MS), "replicated frames did not all return");

  // the sequence of each stream on each port counts up from 0
  for (int group = 0; group < 2; ++group) {
    std::map<uint64_t, std::vector<uint16_t>> sequences;
    for (const Match& match : bench.board.matches) {
      if (match.port != port_of(group, 0)) continue;
      ParsedFrame parsed = parse_frame(match.body, 0);
      if (!parsed.has_rtag) {
        bench.fail(port_name(match.port) + ": stream frame without an R-TAG");
        continue;
      }
      sequences[parsed.destination].push_back(parsed.sequence);
    }
    for (const auto& [destination, list] : sequences)
      for (size_t i = 0; i < list.size(); ++i)
        if (list[i] != i) {
          bench.fail(port_name(port_of(group, 0)) + ": stream sequence out of step");
          break;
        }
  }
  std::printf("%zu streams used, %zu frames matched\n", std::set<int>(chosen.begin(), chosen.end()).size(),
              bench.board.matches.size());

  // per-handle counters of passed frames and duplicates against the model
  if (!bench.write(reg::rec_page, 0, 0)) return;
  int differences = 0;
  for (int index : std::set<int>(chosen.begin(), chosen.end())) {
    std::vector<uint32_t> words = bench.mcu.read_burst(bench.address(reg::rec_state, 0, 0, 4 * index), 4);
    const tsnref::StreamCounters& model = bench.recovery[0].stream_counters(static_cast<uint16_t>(index));
    if (words[1] != model.passed || words[2] != model.discarded) {
      if (differences++ < 5)
        bench.fail("handle " + std::to_string(index) + " counts " + std::to_string(words[1]) + " passed and " +
                   std::to_string(words[2]) + " duplicates, the model " + std::to_string(model.passed) + " and " +
                   std::to_string(model.discarded));
    }
  }
}

// ============================================================================
// Latency
// ============================================================================
TOP_TEST(top_latency_limits) {
  if (!bring_up(bench)) return;
  if (!bench.load_tx_streams(0, stream_entries(0, 4))) return;

  struct Pairing { bool a; bool b; };
  for (Pairing pairing : {Pairing{true, true}, Pairing{true, false}, Pairing{false, true}, Pairing{false, false}}) {
    if (!set_speed(bench, port_of(GROUP_A, 0), pairing.a) || !set_speed(bench, port_of(GROUP_B, 0), pairing.b)) return;
    bench.sim.run_for(40 * US);
    for (size_t length : {60u, 1518u}) {
      size_t before = bench.board.matches.size();
      uint64_t id = bench.send(port_of(GROUP_H, 0), host_stream_frame(0, 1, 5, length));
      if (!bench.drain(400 * US)) {
        bench.fail("frame did not leave both ports");
        continue;
      }
      fs_t source_end = 0;
      fs_t leave[2] = {-1, -1};
      for (size_t i = before; i < bench.board.matches.size(); ++i) {
        const Match& match = bench.board.matches[i];
        if (match.id != id) continue;
        source_end = match.source_last_bit;
        bool gigabit = group_of(match.port) == GROUP_A ? pairing.a : pairing.b;
        leave[group_of(match.port)] = match.first_bit + 8 * byte_time(gigabit);   // end of the SFD
      }
      if (leave[0] < 0 || leave[1] < 0) continue;
      fs_t latency = std::max(leave[0], leave[1]) - source_end;
      fs_t spread = std::llabs(leave[0] - leave[1]);
      std::printf("A %s, B %s, %zu bytes: leaves both ports %s after its last byte, copies %s apart\n",
                  pairing.a ? "1000" : "100", pairing.b ? "1000" : "100", length + 4, format_time(latency).c_str(),
                  format_time(spread).c_str());
      bench.check(latency <= 4 * US, "frame left both ports " + format_time(latency) + " after its last byte");
      bench.check(spread <= 1 * US, "copies left " + format_time(spread) + " apart");
    }
  }
}

// ============================================================================
// Gate close at the limit
// ============================================================================
// The start delay and guard band registers of both ports of lane 0 at the
// figures that the specification derives (section 9.3)
bool set_derived_minima(Bench& bench, bool gigabit) {
  for (int group = 0; group < 2; ++group) {
    bool written = gigabit ? bench.write(reg::sched_delay_1g, 389, 0, group) &&
                                 bench.write(reg::sched_guard_1g, 16, 0, group)
                           : bench.write(reg::sched_delay_100m, 389, 0, group) &&
                                 bench.write(reg::sched_guard_100m, 88, 0, group);
    if (!written) return false;
  }
  return true;
}

// Classes 0 and 1 alternate in short windows; backlogged frames of mixed
// size leave the fit check to decide every frame at a window's end.
static void gate_close_limit(Bench& bench, bool gigabit, bool derived = false) {
  if (!bring_up(bench, gigabit, true)) return;
  if (derived && !set_derived_minima(bench, gigabit)) return;
  if (!calibrate_time(bench)) return;

  fs_t scale = gigabit ? 1 : 10;
  tsnref::GclConfig config;
  config.entries = {{0x01, 0, static_cast<uint32_t>(20'000 * scale)},
                    {0x02, 0, static_cast<uint32_t>(15'000 * scale)},
                    {0x00, 0, static_cast<uint32_t>(5'000 * scale)},
                    {0x03, 0, static_cast<uint32_t>(10'000 * scale)}};
  config.cycle_ns = static_cast<uint32_t>(50'000 * scale);
  config.base_ns = bench.device_ns(bench.sim.now) + 150'000;
  GateChecker checkers[2];
  for (int group = 0; group < 2; ++group) {
    checkers[group].port = port_of(group, 0);
    if (!program_gcl(bench, 0, group, config)) return;
    checkers[group].request(bench.sim.now, config);
    bench.may_drop[port_of(group, 0)] = true;
  }

  fs_t duration = span(bench, 300 * US * scale, 3 * MS * scale);
  fs_t end = bench.sim.now + duration;
  while (bench.sim.now < end) {
    for (int i = 0; i < 20; ++i) {
      size_t length = 60 + bench.sim.rng() % 1459;
      FrameSpec spec;
      spec.vlan_tci = tci(static_cast<unsigned>(bench.sim.rng() % 2), 0);
      spec.length = length;
      bench.send(port_of(GROUP_H, 0), spec);
    }
    bench.sim.wait_for([&] { return bench.sim.sources[port_of(GROUP_H, 0)]->pending() < 5; }, duration);
  }
  bench.drain(duration);
  for (GateChecker& checker : checkers) checker.run(bench);
}

TOP_TEST(top_gate_close_limit_1g) { gate_close_limit(bench, true); }
TOP_TEST(top_gate_close_limit_100m) { gate_close_limit(bench, false); }
TOP_TEST(top_gate_close_derived_1g) { gate_close_limit(bench, true, true); }
TOP_TEST(top_gate_close_derived_100m) { gate_close_limit(bench, false, true); }

// The time base runs at +1000 ppm, the specification's rate bound, and the
// egress links of lane 0 never go idle: class 0 is always open and kept
// backlogged with the longest frames, class 1 is open for 30 us of every
// 50 us and takes short frames, so its last frame of each window ends
// close to the close. With the start delay and guard band at their
// derived figures, an estimated end that drifts behind PTP time puts a
// class 1 frame across its close within a few hundred microseconds.
TOP_TEST(top_busy_link_rate_bound) {
  if (!bring_up(bench)) return;
  if (!set_derived_minima(bench, true)) return;
  constexpr double kRate = 1000e-6;
  bench.rate_adj_ns = 8.0 * kRate;
  if (!bench.write(reg::time_rate, static_cast<uint32_t>(std::llround(8.0 * kRate * 4294967296.0)))) return;
  if (!calibrate_time(bench)) return;

  tsnref::GclConfig config;
  config.entries = {{0x03, 0, 30'000}, {0x01, 0, 20'000}};
  config.cycle_ns = 50'000;
  config.base_ns = bench.device_ns(bench.sim.now) + 100'000;
  GateChecker checkers[2];
  for (int group = 0; group < 2; ++group) {
    checkers[group].port = port_of(group, 0);
    if (!program_gcl(bench, 0, group, config)) return;
    checkers[group].request(bench.sim.now, config);
    bench.may_drop[port_of(group, 0)] = true;
  }
  bench.sim.wait_for([&] { return bench.device_ns(bench.sim.now) > config.base_ns; }, 200 * US);

  fs_t duration = span(bench, 400 * US, 4 * MS);
  fs_t start = bench.sim.now;
  fs_t end = start + duration;
  while (bench.sim.now < end) {
    for (int i = 0; i < 12; ++i) {
      FrameSpec spec;
      spec.vlan_tci = tci(i % 4 == 0 ? 0 : 1, 0);
      spec.length = i % 4 == 0 ? 1518 : 60 + bench.sim.rng() % 141;
      bench.send(port_of(GROUP_H, 0), spec);
    }
    bench.sim.wait_for([&] { return bench.sim.sources[port_of(GROUP_H, 0)]->pending() < 4; }, duration);
  }
  fs_t busy_end = bench.sim.now;
  bench.drain(duration);
  for (int group = 0; group < 2; ++group) {
    double busy = utilization(bench, port_of(group, 0), true, start + 50 * US, busy_end);
    std::printf("%s: egress busy %.2f %%\n", port_name(port_of(group, 0)).c_str(), busy * 100);
    bench.check(busy >= 0.95, port_name(port_of(group, 0)) + " went idle, busy only " + std::to_string(busy * 100) + " %");
  }
  for (GateChecker& checker : checkers) checker.run(bench);
}

// ============================================================================
// Credit-based shaper
// ============================================================================
// A class is shaped with its gate held open and the host keeps it
// backlogged. Bits on the wire, counting preamble and gap as the shaper
// charges them, are measured over the window.
struct ShapedCase {
  bool   gigabit;
  int    tc;
  double slope;
  size_t length;
};

static void cbs_case(Bench& bench, const ShapedCase& shaped, fs_t window, bool strict) {
  int port = port_of(GROUP_A, 0);
  for (int group = 0; group < 2; ++group) {
    if (!set_speed(bench, port_of(group, 0), shaped.gigabit)) return;
    auto mode = bench.read(reg::sched_cbs_mode, 0, group);
    if (!mode || !bench.write(reg::sched_cbs_mode, *mode | 1u << shaped.tc, 0, group)) return;
    if (!bench.write(reg::sched_slope, tsnref::idle_slope_register(shaped.slope), 0, group, shaped.tc)) return;
    bench.may_drop[port_of(group, 0)] = true;
  }
  bench.sim.run_for(40 * US);

  fs_t warm_up = shaped.gigabit ? 100 * US : 500 * US;
  fs_t start = bench.sim.now + warm_up;
  fs_t end = start + window + 20 * US;
  while (bench.sim.now < end) {
    FrameSpec spec;
    spec.vlan_tci = tci(static_cast<unsigned>(shaped.tc), 0);
    spec.length = shaped.length;
    bench.send(port_of(GROUP_H, 0), spec);
    bench.sim.wait_for([&] { return bench.sim.sources[port_of(GROUP_H, 0)]->pending() < 3; }, 1 * MS);
  }
  bench.sim.run_for(20 * US);

  double bits = 0;
  for (const Match& match : bench.board.matches)
    if (match.port == port && match.tc == shaped.tc && match.first_bit >= start && match.first_bit < start + window)
      bits += static_cast<double>(std::max<size_t>(match.body.size(), 60) + 4 + 8 + 12) * 8;
  double expected = shaped.slope * static_cast<double>(window) / 1e15;
  double frame_bits = static_cast<double>(std::max<size_t>(shaped.length, 60) + 4 + 8 + 12) * 8;
  double bound = expected * 0.01 + (strict ? 0 : frame_bits);
  std::printf("%s at %s Mb/s, class %d shaped at %.0f Mb/s, %zu-byte frames: %.0f bits in %s against %.0f, "
              "%+.3f %%, bound %.0f\n",
              port_name(port).c_str(), shaped.gigabit ? "1000" : "100", shaped.tc, shaped.slope / 1e6,
              shaped.length + 4, bits, format_time(window).c_str(), expected, (bits - expected) / expected * 100, bound);
  bench.check(std::abs(bits - expected) <= bound, "class " + std::to_string(shaped.tc) + " carried " +
                                                       std::to_string(bits) + " bits against " + std::to_string(expected));
}

// The short window widens the 1 % bound by one frame, the quantization of a
// window this short; the release run holds the bare 1 % over 10 ms at two
// idle slopes and frame sizes on 1000 Mb/s and one on 100 Mb/s.
TOP_TEST(top_cbs_backlog) {
  if (!bring_up(bench)) return;
  cbs_case(bench, {true, 2, 300e6, 1518}, 1 * MS, false);
}

TOP_TEST(rel_cbs_accuracy_10ms) {
  if (!bring_up(bench)) return;
  cbs_case(bench, {true, 2, 300e6, 1518}, 10 * MS, true);
  cbs_case(bench, {true, 3, 200e6, 60}, 10 * MS, true);
  cbs_case(bench, {false, 5, 60e6, 60}, 10 * MS, true);
}

// ============================================================================
// Port cut in mid-merge
// ============================================================================
// A0 leads B0 by 3 us. A0's clock is stopped at points spread over a
// frame, restored after its monitor time, and the host must see every
// number exactly once.
TOP_TEST(top_cut_port_mid_merge) {
  if (!bring_up(bench)) return;
  if (!bench.load_rx_streams(0, stream_entries(0, 4))) return;
  int port_a = port_of(GROUP_A, 0);

  int cuts = bench.options.full_length ? 40 : 8;
  uint16_t sequence = 0;
  size_t length = 400;
  fs_t frame_time = static_cast<fs_t>(length + 4 + 8 + 12) * byte_time(true);
  for (int cut = 0; cut < cuts; ++cut) {
    for (int i = 0; i < 6; ++i) send_both(bench, 0, network_stream_frame(0, 1, 3, sequence++, length), 3 * US);
    fs_t offset = frame_time * 2 + frame_time * cut / cuts;
    bench.sim.run_for(offset);
    bench.sim.stop_rx_clock(port_a);
    bench.sim.run_for(20 * US);
    bench.sim.start_rx_clock(port_a);
    bench.sim.run_for(40 * US);
  }
  bench.check(bench.drain(500 * US), "frames carried by B0 did not all reach the host");
}

// ============================================================================
// Domain resets
// ============================================================================
// Traffic runs both ways on lane 0 through the reset. Frames in flight may
// be lost; nothing may arrive corrupted, duplicated or stale, and every
// frame sent after the port has settled again must arrive.
enum class Domain { core, tx, rx_a, rx_b, rx_h, ref };

static void domain_reset(Bench& bench, Domain domain) {
  if (!bring_up(bench)) return;
  if (!bench.load_tx_streams(0, stream_entries(0, 4))) return;
  bench.load_rx_streams(0, stream_entries(0, 4));

  uint16_t sequence = 0;
  auto traffic = [&](int frames) {
    for (int i = 0; i < frames; ++i) {
      bench.send(port_of(GROUP_H, 0), host_stream_frame(0, i % 4, i % 8, 60 + (i * 97) % 700));
      send_both(bench, 0, network_stream_frame(0, 2, 4, sequence++, 60 + (i * 53) % 500), 1 * US);
    }
  };

  traffic(20);
  bench.sim.run_for(15 * US);
  for (int port = 0; port < PORTS; ++port) {
    bench.may_drop[port] = true;
    bench.sim.sinks[port]->allow_cut = domain == Domain::core || domain == Domain::tx || domain == Domain::ref;
  }
  bench.mask_sequence = true;

  // A core or ref reset loses every queued frame and a tx reset at most the
  // frame on the wire and the one waiting behind it, per port
  std::vector<std::pair<int, uint64_t>> exposed;
  if (domain == Domain::core || domain == Domain::tx || domain == Domain::ref)
    exposed = bench.board.allow_pending_drops();

  bool reconfigure = false;
  switch (domain) {
    case Domain::core:
      if (!bench.write(reg::sys_soft_reset, 1)) return;
      reconfigure = true;
      break;
    case Domain::tx:
      if (!bench.write(reg::sys_soft_reset, 2)) return;
      break;
    case Domain::rx_a:
    case Domain::rx_b: {
      int group = domain == Domain::rx_a ? 0 : 1;
      if (!bench.write(reg::mac_control, 0x7, 0, group)) return;
      if (!bench.write(reg::mac_control, 0x3, 0, group)) return;
      break;
    }
    case Domain::rx_h:
      if (!bench.write(reg::host_control, 0x7, 0)) return;
      if (!bench.write(reg::host_control, 0x3, 0)) return;
      break;
    case Domain::ref:
      bench.sim.set_reset_pin(false);
      bench.sim.run_for(1 * US);
      bench.sim.set_reset_pin(true);
      reconfigure = true;
      break;
  }

  // every register and table is back at reset, and so is the model
  if (reconfigure) {
    for (int lane = 0; lane < LANES; ++lane) {
      bench.tagger[lane] = tsnref::Tagger();
      bench.recovery[lane] = tsnref::Recovery();
    }
  }

  // an access as soon as the reset allows one: a core reset asks for 2 us
  // after the last SCK edge of the write, which ended 250 ns ago
  if (domain == Domain::core) bench.sim.run_for(2 * US - 250 * NS);
  uint32_t id = bench.mcu.read(block_base(Block::sys, 0, 0));
  if (reconfigure && id != 0x50544E31) {
    bench.sim.run_for(10 * US);
    id = bench.mcu.read(block_base(Block::sys, 0, 0));
  }
  bench.check(id == 0x50544E31, "ID read after the reset returned " + std::to_string(id));

  if (reconfigure) {
    bench.sim.run_for(10 * US);
    for (int group = 0; group < 3; ++group) {
      if (!set_monitor_time(bench, port_of(group, 0), 10)) return;
      if (!bench.enable_port(port_of(group, 0), true)) return;
    }
    if (!bench.load_tx_streams(0, stream_entries(0, 4))) return;
    bench.load_rx_streams(0, stream_entries(0, 4));
  }
  traffic(10);
  bench.sim.run_for(150 * US);

  int64_t cut = 0;
  for (int port = 0; port < PORTS; ++port) {
    bench.may_drop[port] = false;
    bench.sim.sinks[port]->allow_cut = false;
    cut += bench.sim.sinks[port]->cut_frames;
  }
  std::printf("%lld frames cut on the wire by the reset\n", static_cast<long long>(cut));

  // A frame lost in the reset spends no sequence number, so the model takes
  // each stream's next number from the highest one seen on the wire. The
  // classes of one stream differ, so the wire order is not the number order.
  for (int index = 0; index < 4; ++index) {
    tsnref::StreamEntry entry = stream_entry(0, index);
    int highest = -1;
    for (const Match& match : bench.board.matches) {
      if (group_of(match.port) == GROUP_H || lane_of(match.port) != 0) continue;
      ParsedFrame parsed = parse_frame(match.body, 0);
      if (parsed.destination == entry.da && parsed.has_rtag) highest = std::max<int>(highest, parsed.sequence);
    }
    if (highest >= 0) bench.tagger[0].set_sequence(entry.handle, static_cast<uint16_t>(highest + 1));
  }
  bench.mask_sequence = false;
  size_t before = bench.board.matches.size();
  traffic(20);
  bench.check(bench.drain(400 * US), "traffic did not resume after the reset");
  bench.check(bench.board.matches.size() > before, "no frame after the reset");

  if (domain == Domain::tx) {
    std::set<std::pair<int, uint64_t>> arrived;
    for (const Match& match : bench.board.matches) arrived.insert({match.port, match.id});
    int lost[PORTS] = {};
    for (const auto& frame : exposed)
      if (!arrived.count(frame) && group_of(frame.first) != GROUP_H) ++lost[frame.first];
    for (int port = 0; port < PORTS; ++port)
      bench.check(lost[port] <= 2, port_name(port) + " lost " + std::to_string(lost[port]) +
                                       " queued frames in a tx reset, more than the two in the TX path");
  }
}

TOP_TEST(top_domain_reset_core) { domain_reset(bench, Domain::core); }
TOP_TEST(top_domain_reset_tx) { domain_reset(bench, Domain::tx); }
TOP_TEST(top_domain_reset_rx_a) { domain_reset(bench, Domain::rx_a); }
TOP_TEST(top_domain_reset_rx_b) { domain_reset(bench, Domain::rx_b); }
TOP_TEST(top_domain_reset_rx_h) { domain_reset(bench, Domain::rx_h); }
TOP_TEST(top_domain_reset_ref) { domain_reset(bench, Domain::ref); }

// ============================================================================
// Host frames after a core reset
// ============================================================================
// The host sends back to back from the first access that the core reset
// allows. The tagger holds its input for 1,024 core cycles (13.1 us) while
// the egress queues link their pages, and the host RX FIFO of 32 words
// fills, so the first frames are lost: one is cut with an abort record and
// the rest are dropped at their SFD. Each is counted as an RX overflow,
// none reaches a port, and every frame that starts after the wait passes.
TOP_TEST(top_host_frames_after_core_reset) {
  if (!bring_up(bench)) return;
  int host = port_of(GROUP_H, 0);
  int port_a = port_of(GROUP_A, 0);
  int port_b = port_of(GROUP_B, 0);

  if (!bench.write(reg::sys_soft_reset, 1)) return;
  for (int lane = 0; lane < LANES; ++lane) {
    bench.tagger[lane] = tsnref::Tagger();
    bench.recovery[lane] = tsnref::Recovery();
  }
  bench.sim.run_for(2 * US - 250 * NS);
  bench.may_drop[port_a] = true;
  bench.may_drop[port_b] = true;

  // 200-byte frames without a stream, longer than the RX FIFO and 1.792 us
  // apart on the wire
  constexpr size_t LENGTH = 200;
  constexpr int FRAMES = 20;
  const fs_t frame_time = static_cast<fs_t>(LENGTH + 4 + 8 + 12) * byte_time(true);
  const fs_t wait_end = 1510 * NS + 1024 * 12800 * PS - 2 * US;
  std::vector<uint64_t> ids;
  for (int i = 0; i < FRAMES; ++i) {
    FrameSpec spec;
    spec.length = LENGTH;
    ids.push_back(bench.send(host, spec));
  }
  bench.sim.run_for(frame_time * FRAMES + 10 * US);
  bench.may_drop[port_a] = false;
  bench.may_drop[port_b] = false;
  bench.check(bench.drain(100 * US), "frames after the wait did not drain");

  int lost = 0;
  bool passed = false;
  for (int i = 0; i < FRAMES; ++i) {
    bool on_a = false, on_b = false;
    for (const Match& match : bench.board.matches) {
      if (match.id != ids[i]) continue;
      on_a = on_a || match.port == port_a;
      on_b = on_b || match.port == port_b;
    }
    if (on_a != on_b) bench.fail("frame " + std::to_string(i) + " reached only one port");
    if (!on_a) {
      ++lost;
      if (passed) bench.fail("frame " + std::to_string(i) + " lost after an earlier one passed");
      if (frame_time * i > wait_end + 2 * US)
        bench.fail("frame " + std::to_string(i) + " lost " + format_time(frame_time * i) +
                   " after the first access, past the wait");
    }
    passed = passed || on_a;
  }
  auto overflows = bench.read(reg::host_rx_overflow, 0);
  auto aborted = bench.read(reg::tag_aborted, 0);
  std::printf("%d of %d host frames lost after the core reset, %u counted as RX overflows, %u aborted in the tagger\n",
              lost, FRAMES, overflows ? *overflows : 0, aborted ? *aborted : 0);
  bench.check(lost >= 5, "only " + std::to_string(lost) + " frames lost, so the test did not reach its case");
  bench.check(passed, "no host frame passed after the wait");
  if (overflows) bench.check(static_cast<int>(*overflows) == lost, "RX overflows do not match the frames lost");
  if (aborted) bench.check(*aborted == 1, "the tagger aborted " + std::to_string(*aborted) + " frames, not the one cut");

  // counters start from zero: the first numbers on the wire are 0
  if (!bench.load_tx_streams(0, stream_entries(0, 2))) return;
  for (int i = 0; i < 6; ++i) bench.send(host, host_stream_frame(0, i % 2, 3, 200));
  bench.check(bench.drain(100 * US), "stream frames after the reset did not drain");
  check_sequence_contiguous(bench, 0, 0);
  check_sequence_contiguous(bench, 0, 1);
}

// ============================================================================
// Port disable behind a frame on the wire
// ============================================================================
// The last rising SCK edge of a one-word write comes 5.6 us after the
// write starts (56 bits at 10 MHz), and nothing changes ahead of it.
constexpr fs_t WRITE_EDGE = 5600 * NS;

// Start of frame `index` (from 0) at the port's pins, or -1
static fs_t frame_start(Bench& bench, int port, size_t index, fs_t timeout) {
  RgmiiSink& sink = *bench.sim.sinks[port];
  if (!bench.sim.wait_for([&] { return sink.frames.size() == index && sink.busy(); }, timeout, 20 * NS)) return -1;
  return bench.sim.now;
}

// Disables the port 1 us before the frame on the wire ends, checks that
// the frame is still on the wire after the write, and enables the port
// again 70 us later. Returns the last SCK edge of the enable.
static fs_t disable_near_end(Bench& bench, int port, fs_t frame_end) {
  const Reg& control = group_of(port) == GROUP_H ? reg::host_control : reg::mac_control;
  int group = group_of(port) == GROUP_B ? 1 : 0;
  size_t seen = bench.sim.sinks[port]->frames.size();
  bench.sim.run_until(frame_end - 1 * US - WRITE_EDGE);
  if (!bench.write(control, 0x2, lane_of(port), group)) return -1;
  if (!bench.check(bench.sim.sinks[port]->frames.size() == seen && bench.sim.sinks[port]->busy(),
                   port_name(port) + ": the disable did not land on the frame on the wire"))
    return -1;
  bench.sim.run_for(70 * US);
  fs_t enabled = bench.sim.now + WRITE_EDGE;
  if (!bench.write(control, 0x3, lane_of(port), group)) return -1;
  return enabled;
}

// Seventeen class 0 frames wait in A0's queue while A0 is disabled and
// then leave back to back. Frame 14, the only long one, is on the wire
// when A0 is disabled, and frame 15 has been dequeued behind it.
TOP_TEST(top_disable_keeps_waiting_frame) {
  if (!bring_up(bench)) return;
  int host = port_of(GROUP_H, 0);
  int port = port_of(GROUP_A, 0);
  if (!bench.write(reg::mac_control, 0x2, 0, 0)) return;

  constexpr int FRAMES = 17;
  constexpr int ON_WIRE = 13;
  std::vector<uint64_t> ids;
  for (int i = 0; i < FRAMES; ++i) {
    FrameSpec spec;
    spec.vlan_tci = tci(0, 0);
    spec.length = i == ON_WIRE ? 1518 : 200;
    ids.push_back(bench.send(host, spec));
  }
  bench.sim.wait_for([&] { return bench.sim.sources[host]->idle(); }, 200 * US);
  bench.sim.run_for(5 * US);
  if (!bench.check(bench.sim.sinks[port]->frames.empty(), "A0 sent while disabled")) return;
  if (!bench.write(reg::mac_control, 0x3, 0, 0)) return;

  fs_t start = frame_start(bench, port, ON_WIRE, 200 * US);
  if (!bench.check(start >= 0, "frame 14 did not start at A0")) return;
  fs_t enabled = disable_near_end(bench, port, start + (1522 + 8) * byte_time(true));
  if (enabled < 0) return;
  bench.drain(200 * US);

  const Match* waiting = nullptr;
  for (const Match& match : bench.board.matches)
    if (match.port == port && match.id == ids[ON_WIRE + 1]) waiting = &match;
  if (!waiting)
    bench.fail("frame 15, dequeued behind frame 14 when A0 was disabled, never left A0");
  else
    bench.check(waiting->first_bit > enabled, "frame 15 left A0 at " + format_time(waiting->first_bit) +
                                                  ", before the enable at " + format_time(enabled));

  // every frame dequeued leaves at the pins or is counted
  auto dequeued = bench.read(reg::sched_dequeued, 0, 0, 0);
  auto sent = bench.read(reg::mac_tx_frames, 0, 0);
  auto underruns = bench.read(reg::mac_tx_underruns, 0, 0);
  if (!dequeued || !sent || !underruns) return;
  int64_t at_pins = static_cast<int64_t>(bench.sim.sinks[port]->frames.size());
  std::printf("A0: %u frames dequeued, %lld at the pins, %u counted as sent and %u as underruns\n", *dequeued,
              static_cast<long long>(at_pins), *sent, *underruns);
  bench.check(*dequeued == at_pins + *underruns,
              "A0 dequeued " + std::to_string(*dequeued) + " class 0 frames, but " + std::to_string(at_pins) +
                  " left at the pins and " + std::to_string(*underruns) + " were counted as TX underruns");
  bench.check(*sent == at_pins, "A0 TX_FRAMES is " + std::to_string(*sent) + " for " + std::to_string(at_pins) +
                                    " frames at the pins");
}

// A0 and B0 each send six long frames toward H0 at line rate, twice what
// the host link carries, so frames wait in the host queue. H0 is disabled
// near the end of its sixth frame. The host queue may discard what it
// holds while the link is down, but the frame already in the TX path must
// wait and leave after the enable.
TOP_TEST(top_disable_host_keeps_waiting_frame) {
  if (!bring_up(bench)) return;
  int host = port_of(GROUP_H, 0);
  bench.may_drop[host] = true;
  for (int i = 0; i < 6; ++i)
    for (int group = 0; group < 2; ++group) {
      FrameSpec spec;
      spec.destination = 0x0200'0000'2000ull;
      spec.source = 0x0200'0000'3000ull + static_cast<uint64_t>(group);
      spec.length = 1518;
      bench.send(port_of(group, 0), spec);
    }

  constexpr size_t ON_WIRE = 5;
  fs_t start = frame_start(bench, host, ON_WIRE, 200 * US);
  if (!bench.check(start >= 0, "the sixth frame did not start at H0")) return;
  fs_t enabled = disable_near_end(bench, host, start + (1522 + 8) * byte_time(true));
  if (enabled < 0) return;
  bench.may_drop[host] = false;
  bench.drain(200 * US);

  int64_t after = 0;
  for (const Match& match : bench.board.matches) after += match.port == host && match.first_bit > enabled;
  int64_t missing = static_cast<int64_t>(bench.board.pending(host));
  int64_t counted = 0;
  for (int tc = 0; tc < 8; ++tc) {
    auto dropped = bench.read(reg::host_dropped, 0, 0, tc);
    auto discarded = bench.read(reg::host_discarded, 0, 0, tc);
    if (!dropped || !discarded) return;
    counted += *dropped + *discarded;
  }
  std::printf("H0: %lld frames after the enable, %lld missing, %lld counted as dropped or discarded\n",
              static_cast<long long>(after), static_cast<long long>(missing), static_cast<long long>(counted));
  bench.check(after >= 1, "no frame left H0 after the enable, so the frame waiting behind the one on the wire "
                          "was lost");
  bench.check(missing == counted, "H0: " + std::to_string(missing) + " frames missing but " +
                                      std::to_string(counted) + " counted in the host queue's DROPPED and DISCARDED");
}

// ============================================================================
// Host queue across a tx reset
// ============================================================================
// A1 and B1 each send eight frames toward H1 at 100 Mb/s, so frames wait in
// the host queue. A tx reset lands 2 us before the end of H1's fourth
// frame, when the fifth is in the TX path. H1 may lose those two, and the
// queue keeps the rest.
TOP_TEST(top_tx_reset_host_keeps_queue) {
  if (!bring_up(bench, true, false)) return;
  int host = port_of(GROUP_H, 1);
  for (int i = 0; i < 8; ++i)
    for (int group = 0; group < 2; ++group) {
      FrameSpec spec;
      spec.destination = 0x0200'0000'2001ull;
      spec.source = 0x0200'0000'3001ull + static_cast<uint64_t>(group);
      spec.length = 300;
      bench.send(port_of(group, 1), spec);
    }

  fs_t start = frame_start(bench, host, 3, 400 * US);
  if (!bench.check(start >= 0, "the fourth frame did not start at H1")) return;
  bench.sim.run_until(start + (304 + 8) * byte_time(false) - 2 * US - WRITE_EDGE);
  bench.sim.sinks[host]->allow_cut = true;
  std::vector<std::pair<int, uint64_t>> exposed = bench.board.allow_pending_drops();
  if (!bench.write(reg::sys_soft_reset, 2)) return;
  bench.drain(600 * US);
  bench.sim.sinks[host]->allow_cut = false;

  std::set<uint64_t> arrived;
  for (const Match& match : bench.board.matches)
    if (match.port == host) arrived.insert(match.id);
  int lost = 0;
  for (const auto& frame : exposed) lost += frame.first == host && !arrived.count(frame.second);
  uint32_t discarded = 0;
  for (int tc = 0; tc < 8; ++tc) {
    auto count = bench.read(reg::host_discarded, 1, 0, tc);
    if (!count) return;
    discarded += *count;
  }
  std::printf("H1: %zu of 16 frames delivered, %d lost in the tx reset, %lld cut on the wire, %u discarded by "
              "the host queue\n", arrived.size(), lost, static_cast<long long>(bench.sim.sinks[host]->cut_frames),
              discarded);
  bench.check(discarded == 0, "DISCARDED of the lane 1 host queue reads " + std::to_string(discarded) +
                                  " after a tx reset, expected 0");
  bench.check(lost <= 2, "H1 lost " + std::to_string(lost) +
                             " frames in a tx reset, more than the frame cut on the wire and the one in its TX path");
}

// ============================================================================
// Gates closed by a tx reset
// ============================================================================
// A tx reset puts PTP time back to zero, 30 minutes before the oper base of
// A2's list, so every gate stays closed until the MCU sets the time again.
// H2 sends bursts of sixty 64-byte class 0 frames to A2 alone, and each
// burst meets one tx reset. No frame may start at A2 from the reset to the
// time set. Each reset may lose the frame cut on the wire and the one behind
// it, and the rest of the burst must leave once the gates reopen. The 24
// resets step across the 672 ns frame period at A2, so a fall of tx_up
// meets every point of the scheduler's dequeue cycle.

// The reset reaches the TX MAC at most 237 ns after the last SCK edge of
// the SOFT_RESET write: up to one core cycle to the SPI synchronizer and
// five more to soft_tx_req (76.8 ns), up to one ref cycle to the ref
// synchronizer and three more to the hold register that starts the
// 32-cycle pulse (160 ns), and then an asynchronous assertion. A cut shows
// at the pins within two tx cycles more.
constexpr fs_t RESET_ALLOWANCE = 237 * NS;
constexpr fs_t RESET_AT_PINS = RESET_ALLOWANCE + 16 * NS;

// With the last SCK edge 29.6 ns after a ref rising edge, soft_tx_req rises
// 94 to 107 ns after that ref edge, in the middle of a ref period, so the
// reset follows the SCK edge by the same 210 ns at every clock phase. Any
// ref edge can be chosen, so the reset moves over the frame period in 8 ns
// steps.
constexpr fs_t SCK_AFTER_REF = 29'600 * PS;

static fs_t reference_rise(const Sim& sim, int64_t index) {
  return sim.reference.origin + static_cast<fs_t>(std::llround(static_cast<double>(2 * index) * sim.reference.step));
}

static fs_t circular_distance(fs_t a, fs_t b, fs_t period) {
  fs_t difference = ((a - b) % period + period) % period;
  return std::min(difference, period - difference);
}

static bool whole(const ReceivedFrame& frame) {
  return frame.preamble_ok && frame.fcs_ok && !frame.tx_error && !frame.odd_nibbles && frame.body.size() >= 64;
}

static std::string describe_frame(const ReceivedFrame& frame) {
  std::string text = whole(frame) ? "whole frame" : "cut frame of " + std::to_string(frame.body.size()) + " bytes";
  bool found = false;
  uint64_t id = frame.body.size() > 4 ? find_id(Bytes(frame.body.begin(), frame.body.end() - 4), found) : 0;
  if (found) text += " id " + std::to_string(id);
  return text + " from " + format_time(frame.first_bit) + " to " + format_time(frame.last_bit);
}

TOP_TEST(top_tx_reset_no_late_frame) {
  constexpr int LANE = 2;
  constexpr int RESETS = 24;
  constexpr int BURST = 60;
  constexpr int LEAD = 8;
  int host = port_of(GROUP_H, LANE);
  int port = port_of(GROUP_A, LANE);
  Sim& sim = bench.sim;
  RgmiiSink& sink = *sim.sinks[port];

  // H2 and A2 alone, untagged frames to A only
  if (!bench.power_up()) return;
  for (int enabled : {host, port})
    if (!set_monitor_time(bench, enabled, 10) || !bench.enable_port(enabled, true)) return;
  sim.run_for(40 * US);
  if (!bench.write(reg::tag_default, 1, LANE)) return;
  bench.tagger[LANE].config.default_mask = 1;

  // Losses are judged per reset below, and the cut frames by their place
  bench.may_drop[port] = true;
  sink.allow_cut = true;

  // one entry with every gate open
  if (!calibrate_time(bench, 1'799)) return;
  tsnref::GclConfig config;
  config.entries = {{0xFF, 0, 50'000}};
  config.cycle_ns = 50'000;
  config.base_ns = bench.device_ns(sim.now) + 150'000 + sim.rng() % 150'000;
  if (!program_gcl(bench, LANE, 0, config)) return;
  bool running = false;
  for (int poll = 0; poll < 60 && !running; ++poll) {
    auto status = bench.read(reg::sched_status, LANE, 0);
    if (!status) return;
    running = (*status & 0x3) == 0x1 && bench.device_ns(sim.now) > config.base_ns;
  }
  if (!bench.check(running, "A2's gate list is not running 400 us after it was written")) return;

  struct TxReset {
    fs_t edge = 0;
    fs_t time_set = 0;
    fs_t target = 0;
    std::vector<uint64_t> ids;
  };
  std::vector<TxReset> resets;
  const fs_t period = static_cast<fs_t>(std::llround(84 * sim.tx_period()));
  fs_t cut_delay = 220 * NS;   // until the first cut is seen
  bool cut_delay_measured = false;

  for (int k = 0; k < RESETS; ++k) {
    TxReset reset;
    size_t seen = sink.frames.size();
    for (int i = 0; i < BURST; ++i) {
      FrameSpec spec;
      spec.length = 60;
      reset.ids.push_back(bench.send(host, spec));
    }
    if (!sim.wait_for([&] { return sink.frames.size() >= seen + LEAD; }, 30 * US, 20 * NS)) {
      bench.fail("burst " + std::to_string(k + 1) + ": fewer than " + std::to_string(LEAD) +
                 " frames at A2 within 30 us");
      dump_scheduler(bench, port);
      return;
    }

    // SCK edge whose reset lands nearest the target point of the frame period
    fs_t frame_start = sink.frames.back().first_bit;
    reset.target = (300 * NS + 28 * NS * k) % (672 * NS);
    int64_t first = static_cast<int64_t>((sim.now + WRITE_EDGE - sim.reference.origin) / (2 * sim.reference.step)) + 1;
    fs_t nearest = -1;
    for (int64_t n = first; n < first + 90; ++n) {
      fs_t edge = reference_rise(sim, n) + SCK_AFTER_REF;
      fs_t distance = circular_distance(edge + cut_delay - frame_start, reset.target, period);
      if (edge - WRITE_EDGE > sim.now && (reset.edge == 0 || distance < nearest)) {
        reset.edge = edge;
        nearest = distance;
      }
    }
    sim.run_until(reset.edge - WRITE_EDGE);
    if (!bench.write(reg::sys_soft_reset, 2)) return;

    // the first cut sets the delay from the SCK edge to the cut at the pins
    if (!cut_delay_measured) {
      for (size_t i = seen; i < sink.frames.size(); ++i) {
        const ReceivedFrame& frame = sink.frames[i];
        if (whole(frame) || frame.first_bit > reset.edge + RESET_AT_PINS || frame.last_bit < reset.edge) continue;
        cut_delay = frame.last_bit - reset.edge;
        cut_delay_measured = true;
      }
    }

    // time valid again, then 20 to 40 us
    bool valid = false;
    for (int poll = 0; poll < 10 && !valid; ++poll) {
      auto status = bench.read(reg::time_status);
      if (!status) return;
      valid = (*status & 0x3) == 0x1;
    }
    if (!bench.check(valid, "time not valid within ten polls after tx reset " + std::to_string(k + 1))) return;
    sim.run_for((20 + static_cast<fs_t>(sim.rng() % 21)) * US);

    // time set back onto the list's scale
    reset.time_set = sim.now + 24 * US;
    uint64_t device = bench.device_ns(reset.time_set);
    uint64_t seconds = device / 1'000'000'000ull;
    if (!bench.write(reg::time_set_sec_hi, static_cast<uint32_t>(seconds >> 32)) ||
        !bench.write(reg::time_set_sec_lo, static_cast<uint32_t>(seconds)) ||
        !bench.write(reg::time_set_ns, static_cast<uint32_t>(device % 1'000'000'000ull)))
      return;
    if (!bench.check(sim.now <= reset.time_set - WRITE_EDGE, "time set registers written too late")) return;
    sim.run_until(reset.time_set - WRITE_EDGE);
    if (!bench.write(reg::time_command, 1)) return;
    resets.push_back(reset);

    // rest of the burst
    fs_t quiet_since = sim.now;
    sim.wait_for([&] {
      if (sink.busy() || !sim.sources[host]->idle()) quiet_since = sim.now;
      return sim.now - quiet_since >= 3 * US;
    }, 200 * US, 200 * NS);
  }
  bench.check(bench.drain(300 * US), "A2 did not fall quiet after the last burst");

  // No frame starts from the reset to the time set, and none on the wire
  // at the reset ends whole after it
  int64_t late_starts = 0;
  std::vector<int> cut_at(resets.size(), -1);
  for (size_t i = 0; i < sink.frames.size(); ++i) {
    const ReceivedFrame& frame = sink.frames[i];
    bool placed = whole(frame);
    for (size_t k = 0; k < resets.size(); ++k) {
      const TxReset& reset = resets[k];
      std::string which = "tx reset " + std::to_string(k + 1) + " (SCK edge at " + format_time(reset.edge) +
                          ", time set at " + format_time(reset.time_set) + ")";
      if (frame.first_bit > reset.edge + RESET_AT_PINS && frame.first_bit <= reset.time_set) {
        ++late_starts;
        bench.fail("A2: " + describe_frame(frame) + " started after " + which);
        placed = true;
        continue;
      }
      if (frame.first_bit > reset.edge + RESET_AT_PINS || frame.last_bit < reset.edge) continue;
      if (whole(frame) && frame.last_bit > reset.edge + RESET_AT_PINS)
        bench.fail("A2: " + describe_frame(frame) + " was on the wire at " + which + " and still ended whole");
      if (!whole(frame)) {
        if (cut_at[k] >= 0) bench.fail("A2: second cut frame at " + which + ": " + describe_frame(frame));
        cut_at[k] = static_cast<int>(i);
        placed = true;
      }
    }
    if (!placed) bench.fail("A2: " + describe_frame(frame) + " is damaged and no tx reset explains it");
  }

  // Losses sit at the reset, at most two, and the rest of the burst leaves
  // after the time set
  std::map<uint64_t, const Match*> arrived;
  for (const Match& match : bench.board.matches)
    if (match.port == port) arrived[match.id] = &match;
  std::vector<int> lost(resets.size(), 0);
  int64_t sent = 0;
  for (size_t k = 0; k < resets.size(); ++k) {
    const TxReset& reset = resets[k];
    std::string which = "tx reset " + std::to_string(k + 1) + " (SCK edge at " + format_time(reset.edge) + ")";
    int last_before = -1;
    int next_after = -1;
    bool after_time_set = false;
    for (int i = 0; i < BURST; ++i) {
      ++sent;
      auto found = arrived.find(reset.ids[i]);
      if (found == arrived.end()) continue;
      fs_t start = found->second->first_bit;
      if (start <= reset.edge + RESET_AT_PINS) last_before = i;
      else if (next_after < 0) next_after = i;
      after_time_set = after_time_set || start > reset.time_set;
    }
    for (int i = 0; i < BURST; ++i) {
      if (arrived.count(reset.ids[i])) continue;
      ++lost[k];
      if (i < last_before || (next_after >= 0 && i > next_after))
        bench.fail("A2: frame id " + std::to_string(reset.ids[i]) + " of the burst of " + which +
                   " lost away from the reset");
    }
    bench.check(after_time_set, "A2: no frame of the burst of " + which + " left after the time set at " +
                                    format_time(reset.time_set));
    bench.check(lost[k] <= 2, "A2 lost " + std::to_string(lost[k]) + " frames at " + which +
                                  ", more than the one cut on the wire and the one behind it");
  }

  // Every cut lands the same delay after its SCK edge, which places the
  // resets that fell between two frames
  std::vector<fs_t> phases;
  fs_t shortest = -1, longest = -1;
  for (size_t k = 0; k < resets.size(); ++k) {
    if (cut_at[k] < 0) continue;
    fs_t delay = sink.frames[cut_at[k]].last_bit - resets[k].edge;
    shortest = shortest < 0 ? delay : std::min(shortest, delay);
    longest = std::max(longest, delay);
  }
  if (!bench.check(shortest >= 0, "no tx reset cut a frame at A2, so the reset moments are unknown")) return;
  bench.check(longest - shortest <= 2 * NS && longest <= RESET_AT_PINS,
              "cuts at A2 came " + format_time(shortest) + " to " + format_time(longest) +
                  " after the SCK edge, not one fixed delay within " + format_time(RESET_AT_PINS));
  for (size_t k = 0; k < resets.size(); ++k) {
    fs_t moment = resets[k].edge + shortest;
    fs_t start = -1;
    for (const ReceivedFrame& frame : sink.frames)
      if (frame.first_bit <= moment) start = frame.first_bit;
    fs_t phase = start < 0 ? period : moment - start;
    if (bench.options.verbose)
      std::printf("tx reset %zu: SCK edge at %s, target %lld ns, %lld ns into the frame period, %s, %d lost\n",
                  k + 1, format_time(resets[k].edge).c_str(), static_cast<long long>(resets[k].target / NS),
                  static_cast<long long>(phase / NS), cut_at[k] >= 0 ? "cut a frame" : "between frames", lost[k]);
    if (bench.check(phase < period, "tx reset " + std::to_string(k + 1) + " found A2 idle for a frame period"))
      phases.push_back(phase);
  }
  int fewest = RESETS;
  fs_t fewest_at = 0;
  for (fs_t window = 0; window < period; window += 1 * NS) {
    int hits = 0;
    for (fs_t phase : phases) hits += ((phase - window) % period + period) % period < 80 * NS;
    if (hits < fewest) {
      fewest = hits;
      fewest_at = window;
    }
  }
  std::printf("A2: cuts %s after the SCK edge, every 80 ns window of the frame period hit at least %d times\n",
              format_time(shortest).c_str(), fewest);
  bench.check(fewest >= 2, "the tx resets hit the 80 ns window from " + std::to_string(fewest_at / NS) +
                               " ns of the frame period only " + std::to_string(fewest) + " times");

  // queue and scheduler counters
  auto admitted = bench.read(reg::queue_admitted, LANE, 0, 0);
  auto dropped = bench.read(reg::queue_dropped, LANE, 0, 0);
  auto discarded = bench.read(reg::queue_discarded, LANE, 0, 0);
  auto dequeued = bench.read(reg::sched_dequeued, LANE, 0, 0);
  auto window_drops = bench.read(reg::sched_window_drops, LANE, 0, 0);
  auto transmitted = bench.read(reg::mac_tx_frames, LANE, 0);
  if (!admitted || !dropped || !discarded || !dequeued || !window_drops || !transmitted) return;
  std::printf("A2 class 0: %u admitted, %u dropped, %u discarded, %u dequeued, %u window drops, %u sent\n",
              *admitted, *dropped, *discarded, *dequeued, *window_drops, *transmitted);
  bench.check(*admitted == sent, "A2 admitted " + std::to_string(*admitted) + " of " + std::to_string(sent) +
                                     " class 0 frames");
  bench.check(*dropped == 0 && *window_drops == 0,
              "A2 class 0 counts " + std::to_string(*dropped) + " dropped and " + std::to_string(*window_drops) +
                  " window drops, expected none");

  // Verilator stops the run with exit status 1 at an RTL $error, so this
  // catches one only if that default is ever turned off
  bench.check(!sim.context->gotError(), "the RTL reported an error");

  std::printf("A2: %d tx resets, %lld frames sent, %zu arrived, at most %d lost per reset, %lld started while the "
              "gates were closed\n",
              RESETS, static_cast<long long>(sent), arrived.size(), *std::max_element(lost.begin(), lost.end()),
              static_cast<long long>(late_starts));
}

// ============================================================================
// Time steps and list switch
// ============================================================================
TOP_TEST(top_time_step_and_list_switch) {
  if (!bring_up(bench)) return;
  if (!calibrate_time(bench)) return;

  tsnref::GclConfig first;
  first.entries = {{0x0F, 0, 8'000}, {0xF0, 0, 8'000}, {0x00, 0, 4'000}};
  first.cycle_ns = 20'000;
  first.base_ns = bench.device_ns(bench.sim.now) + 1'000'000;
  GateChecker checker;
  checker.port = port_of(GROUP_A, 0);
  if (!program_gcl(bench, 0, 0, first)) return;
  checker.request(bench.sim.now, first);
  bench.may_drop[port_of(GROUP_A, 0)] = true;
  bench.may_drop[port_of(GROUP_B, 0)] = true;

  auto traffic = [&](fs_t duration) {
    fs_t end = bench.sim.now + duration;
    while (bench.sim.now < end) {
      for (int i = 0; i < 10; ++i) {
        FrameSpec spec;
        spec.vlan_tci = tci(static_cast<unsigned>(bench.sim.rng() % 8), 0);
        spec.length = 60 + bench.sim.rng() % 600;
        bench.send(port_of(GROUP_H, 0), spec);
      }
      bench.sim.wait_for([&] { return bench.sim.sources[port_of(GROUP_H, 0)]->pending() < 4; }, duration);
    }
  };

  traffic(1 * MS);
  for (int32_t step : {3'000, -600'000, 999'999'000, -7'000}) {
    if (!step_time(bench, step)) return;
    checker.step(bench.sim.now, step);
    traffic(span(bench, 100 * US, 1 * MS));
  }

  tsnref::GclConfig second;
  second.entries = {{0x81, 0, 3'000}, {0x7E, 0, 9'000}, {0xFF, 0, 3'000}};
  second.cycle_ns = 15'000;
  second.extension_ns = 5'000;
  int64_t offset = 3'000 - 600'000 + 999'999'000 - 7'000;
  second.base_ns = bench.device_ns(bench.sim.now) + static_cast<uint64_t>(offset) + 200'000;
  if (!program_gcl(bench, 0, 0, second)) return;
  checker.request(bench.sim.now, second);
  traffic(span(bench, 300 * US, 2 * MS));
  bench.drain(500 * US);
  checker.run(bench);
}

// ============================================================================
// Recovery resets
// ============================================================================
TOP_TEST(top_talker_restart) {
  if (!bring_up(bench)) return;
  if (!calibrate_time(bench)) return;
  if (!bench.load_rx_streams(0, stream_entries(0, 4))) return;
  if (!bench.write(reg::rec_timeout, 1, 0)) return;
  bench.recovery[0].config.timeout_ms = 1;

  for (uint16_t sequence = 100; sequence < 120; ++sequence)
    send_both(bench, 0, network_stream_frame(0, 3, 1, sequence, 80), 2 * US, 40);
  bench.check(bench.drain(200 * US), "first run of the talker not delivered");

  // silence past the timeout, and a step past the 32.768 s stamp period
  bench.sim.run_for(1300 * US);
  for (int i = 0; i < 34; ++i) {
    if (!step_time(bench, 999'999'999)) return;
  }
  bench.sim.run_for(20 * US);

  for (uint16_t sequence = 0; sequence < 20; ++sequence)
    send_both(bench, 0, network_stream_frame(0, 3, 1, sequence, 80), 2 * US, 40);
  bench.check(bench.drain(200 * US), "restarted talker's frames not delivered");
}

TOP_TEST(top_handle_reuse_bank_swap) {
  if (!bring_up(bench)) return;
  std::vector<tsnref::StreamEntry> old_bank = {stream_entry(0, 7)};
  if (!bench.load_rx_streams(0, old_bank)) return;
  for (uint16_t sequence = 1000; sequence < 1010; ++sequence)
    send_both(bench, 0, network_stream_frame(0, 7, 2, sequence, 100), 2 * US, 40);
  bench.check(bench.drain(200 * US), "old stream not delivered");

  // a new stream takes handle 7 in the other bank
  tsnref::StreamEntry reused = stream_entry(0, 20);
  reused.handle = 7;
  if (!bench.load_rx_streams(0, {reused})) return;
  if (!bench.write(reg::rec_reset, 0x8000'0000u, 0, 0, 4 * 7)) return;
  bench.recovery[0].reset_handle(7);
  bench.sim.run_for(5 * US);

  for (uint16_t sequence = 0; sequence < 10; ++sequence)
    send_both(bench, 0, network_stream_frame(0, 20, 2, sequence, 100), 2 * US, 40);
  bench.check(bench.drain(200 * US), "stream on the reused handle not delivered");
}

// ============================================================================
// Sequence numbers across an overflow
// ============================================================================
// Class 6 is closed for 300 us on both ports while the host sends one
// stream at line rate with maximum frames, more than either pool holds.
TOP_TEST(top_seq_no_gap_on_overflow) {
  if (!bring_up(bench)) return;
  if (!calibrate_time(bench)) return;
  if (!bench.load_tx_streams(0, stream_entries(0, 4))) return;

  tsnref::GclConfig config;
  config.entries = {{0xBF, 0, 300'000}, {0xFF, 0, 700'000}};
  config.cycle_ns = 1'000'000;
  // Both lists take longer than 100 us to load over SPI, so the base time
  // leaves 1 ms; every gate stays closed until then, which only adds to the
  // overflow the test needs.
  config.base_ns = bench.device_ns(bench.sim.now) + 1'000'000;
  for (int group = 0; group < 2; ++group) {
    if (!program_gcl(bench, 0, group, config)) return;
    bench.may_drop[port_of(group, 0)] = true;
  }
  if (!bench.check(bench.device_ns(bench.sim.now) < config.base_ns, "lists written after their base time")) return;
  bench.mask_sequence = true;

  int frames = bench.options.full_length ? 300 : 60;
  for (int i = 0; i < frames; ++i) bench.send(port_of(GROUP_H, 0), host_stream_frame(0, 0, 6, 1518));
  bench.sim.wait_for([&] { return bench.device_ns(bench.sim.now) > config.base_ns + 300'000; }, 3 * MS);
  bench.drain(2 * MS);
  check_sequence_contiguous(bench, 0, 0);
  int64_t dropped = 0;
  for (int group = 0; group < 2; ++group)
    dropped += bench.board.dropped[port_of(group, 0)] + static_cast<int64_t>(bench.board.pending(port_of(group, 0)));
  std::printf("%lld copies dropped by the queues\n", static_cast<long long>(dropped));
  bench.check(dropped > 0, "no queue overflowed, so the test did not reach its case");
  check_queue_drops(bench, port_of(GROUP_A, 0));
  check_queue_drops(bench, port_of(GROUP_B, 0));
}

// ============================================================================
// Full lists
// ============================================================================
TOP_TEST(top_gcl_full_longest_interval) {
  if (!bring_up(bench)) return;
  if (!calibrate_time(bench)) return;

  tsnref::GclConfig config;
  for (int entry = 0; entry < 255; ++entry)
    config.entries.push_back({static_cast<uint8_t>(1u << (entry % 8) | 0x80), static_cast<uint8_t>(entry % 4), 2'000});
  config.entries.push_back({0xFF, 0, 0xFFFF'FFFFu});
  config.cycle_ns = 0xFFFF'FFFFu;
  config.base_ns = bench.device_ns(bench.sim.now) + 2'500'000;
  GateChecker checker;
  checker.port = port_of(GROUP_A, 0);
  if (!program_gcl(bench, 0, 0, config)) return;
  checker.request(bench.sim.now, config);
  bench.may_drop[port_of(GROUP_A, 0)] = true;
  bench.may_drop[port_of(GROUP_B, 0)] = true;

  // the oper list reads back equal to the admin list after the switch
  if (!bench.check(bench.device_ns(bench.sim.now) < config.base_ns, "list written after its base time")) return;
  bench.sim.wait_for([&] { return bench.device_ns(bench.sim.now) > config.base_ns + 50'000; }, 3 * MS);
  std::vector<uint32_t> oper = bench.mcu.read_burst(block_base(Block::gcl_oper, 0, 0), 512);
  int differences = 0;
  for (size_t entry = 0; entry < 256; ++entry) {
    uint32_t control = static_cast<uint32_t>(config.entries[entry].op) << 8 | config.entries[entry].gates;
    if (oper[2 * entry] != control || oper[2 * entry + 1] != config.entries[entry].interval_ns) ++differences;
  }
  bench.check(differences == 0, std::to_string(differences) + " oper list entries differ from the admin list");

  fs_t end = bench.sim.now + span(bench, 300 * US, 600 * US);
  while (bench.sim.now < end) {
    for (int i = 0; i < 10; ++i) {
      FrameSpec spec;
      spec.vlan_tci = tci(static_cast<unsigned>(bench.sim.rng() % 8), 0);
      spec.length = 60 + bench.sim.rng() % 100;
      bench.send(port_of(GROUP_H, 0), spec);
    }
    bench.sim.wait_for([&] { return bench.sim.sources[port_of(GROUP_H, 0)]->pending() < 4; }, 1 * MS);
  }
  bench.drain(200 * US);
  checker.run(bench);
}

// ============================================================================
// Minimum frames
// ============================================================================
TOP_TEST(top_min_frames_padded) {
  if (!bring_up(bench)) return;
  if (!bench.load_tx_streams(0, stream_entries(0, 4))) return;
  if (!bench.load_rx_streams(0, stream_entries(0, 4))) return;
  int host = port_of(GROUP_H, 0);

  // a 58-byte Sync behind a management tag, stripped to 58 and padded
  FrameSpec sync;
  sync.management = ManagementTag{};
  sync.ethertype = 0x88F7;
  sync.length = 62;
  bench.send(host, sync);

  FrameSpec managed;
  managed.management = ManagementTag{};
  managed.length = 60;
  bench.send(host, managed);

  bench.send(host, host_stream_frame(0, 1, 3, 60));
  FrameSpec plain;
  plain.length = 60;
  bench.send(host, plain);

  // a 60-byte R-tagged frame becomes 54 bytes toward the host
  send_both(bench, 0, network_stream_frame(0, 2, 0, 0, 60));
  FrameSpec gptp;
  gptp.destination = 0x0180'C200'000Eull;
  gptp.ethertype = 0x88F7;
  gptp.length = 60;
  bench.send(port_of(GROUP_A, 0), gptp);

  // the receivers flag any frame under 64 bytes or with a bad FCS
  bench.check(bench.drain(200 * US), "minimum frames did not all arrive");
  bench.check(bench.board.matches.size() == 10, "expected 10 frames, matched " +
                                                   std::to_string(bench.board.matches.size()));
}

// ============================================================================
// Receive errors
// ============================================================================
TOP_TEST(top_rx_errors) {
  if (!bring_up(bench)) return;
  for (int group = 0; group < 3; ++group) {
    int port = port_of(group, 0);
    auto good = [&] {
      FrameSpec spec;
      spec.destination = group == GROUP_H ? 0x0100'5E00'0001ull : 0x0200'0000'4000ull;
      spec.length = 200;
      bench.send(port, spec);
    };
    good();
    WireFrame bad_fcs;
    FrameSpec spec;
    spec.id = bench.next_id++;
    spec.length = 200;
    bad_fcs.body = build_frame(spec);
    append_fcs(bad_fcs.body);
    bad_fcs.body.back() ^= 0x40;
    bench.send_wire(port, bad_fcs);
    good();
    WireFrame runt;
    spec.id = bench.next_id++;
    spec.length = 40;
    runt.body = build_frame(spec);
    append_fcs(runt.body);
    bench.send_wire(port, runt);
    good();
    WireFrame oversize;
    spec.id = bench.next_id++;
    spec.length = 1600;
    oversize.body = build_frame(spec);
    append_fcs(oversize.body);
    bench.send_wire(port, oversize);
    good();
    WireFrame rx_error;
    spec.id = bench.next_id++;
    spec.length = 300;
    rx_error.body = build_frame(spec);
    append_fcs(rx_error.body);
    rx_error.error_at = 100;
    bench.send_wire(port, rx_error);
    good();
  }
  bench.check(bench.drain(300 * US), "good frames around the bad ones did not all arrive");

  for (int group = 0; group < 2; ++group) {
    auto fcs = bench.read(reg::mac_rx_fcs, 0, group);
    auto runts = bench.read(reg::mac_rx_runt, 0, group);
    auto oversize = bench.read(reg::mac_rx_oversize, 0, group);
    auto good = bench.read(reg::mac_rx_good, 0, group);
    if (!fcs || !runts || !oversize || !good) return;
    // a frame with RX_ER may count as an FCS error or not at all
    bench.check(*fcs == 1 || *fcs == 2, port_name(port_of(group, 0)) + " FCS error count " + std::to_string(*fcs) +
                                            ", expected 1 or 2 (bad FCS, and RX_ER)");
    bench.check(*runts == 1, port_name(port_of(group, 0)) + " runt count " + std::to_string(*runts));
    bench.check(*oversize == 1, port_name(port_of(group, 0)) + " oversize count " + std::to_string(*oversize));
    bench.check(*good == 5, port_name(port_of(group, 0)) + " good frame count " + std::to_string(*good));
  }
  auto host_fcs = bench.read(reg::host_rx_fcs, 0);
  if (host_fcs) bench.check(*host_fcs == 1 || *host_fcs == 2, "host FCS error count " + std::to_string(*host_fcs));
}

// ============================================================================
// gPTP timestamps
// ============================================================================
// Times are compared with the testbench's record of each SFD at the pin,
// mapped to PTP time through the PPS edge. The bound is the transfer error
// of 16 ns plus the PPS output delay of one tx cycle.
TOP_TEST(top_gptp_timestamps) {
  if (!bring_up(bench)) return;
  if (!calibrate_time(bench)) return;
  int host = port_of(GROUP_H, 0);
  const int64_t bound = 16 + 8;

  struct Report { int port; uint8_t cookie; uint64_t time; };
  std::vector<Report> reports;
  bench.board.custom = [&](int port, const ReceivedFrame& frame) {
    if (port != host || frame.body.size() < 30) return false;
    Bytes body(frame.body.begin(), frame.body.end() - 4);
    auto tag = tsnref::find_rx_tag(body, bench.management_ethertype);
    if (!tag || tag->type != tsnref::kTagReport) return false;
    bench.check(tsnref::get48(body, 0) == 0xFFFF'FFFF'FFFFull, "report frame not to the broadcast address");
    bench.check(tsnref::get48(body, 6) == tsnref::default_lane_sa(0), "report frame source address wrong");
    reports.push_back({tag->port, tag->cookie, tsnref::linear_ns(tag->time)});
    return true;
  };

  // transmit reports from a timestamp request to A and then to B
  for (int group = 0; group < 2; ++group) {
    FrameSpec sync;
    sync.destination = 0x0180'C200'000Eull;
    sync.management = ManagementTag{0x88B5, static_cast<unsigned>(group + 1), true, static_cast<uint8_t>(0x5C + group)};
    sync.ethertype = 0x88F7;
    sync.length = 62;
    bench.send(host, sync);
  }

  // receive tags from A and from B
  for (int group = 0; group < 2; ++group) {
    FrameSpec sync;
    sync.destination = 0x0180'C200'000Eull;
    sync.ethertype = 0x88F7;
    sync.length = 90;
    bench.send(port_of(group, 0), sync);
  }
  bench.check(bench.drain(200 * US), "gPTP frames did not all arrive");
  bench.sim.run_for(20 * US);

  auto sfd_ns = [&](fs_t first_bit, bool gigabit) {
    return bench.device_ns(first_bit + 7 * byte_time(gigabit));
  };
  for (int group = 0; group < 2; ++group) {
    const Match* sent = nullptr;
    for (const Match& match : bench.board.matches)
      if (match.port == port_of(group, 0)) sent = &match;
    const Report* report = nullptr;
    for (const Report& candidate : reports)
      if (candidate.cookie == 0x5C + group) report = &candidate;
    if (!bench.check(sent && report, "no frame or no report for the request to " + port_name(port_of(group, 0))))
      continue;
    bench.check(report->port == group, "report names the wrong port");
    int64_t error = static_cast<int64_t>(report->time) - static_cast<int64_t>(sfd_ns(sent->first_bit, true));
    std::printf("transmit report %s: %lld ns from the SFD at the pin\n", port_name(port_of(group, 0)).c_str(),
                static_cast<long long>(error));
    bench.check(std::llabs(error) <= bound + 40, "transmit timestamp " + std::to_string(error) + " ns off");
  }
  for (const Match& match : bench.board.matches) {
    if (match.port != host) continue;
    ParsedFrame parsed = parse_frame(match.body, bench.management_ethertype);
    if (!parsed.has_rx_tag) {
      bench.fail("gPTP frame reached the host without a receive tag");
      continue;
    }
    int group = (parsed.rx_flags >> 14) == 1 ? 0 : 1;
    const WireFrame* source = nullptr;
    for (const WireFrame& frame : bench.sim.sources[port_of(group, 0)]->sent) {
      bool found = false;
      if (find_id(frame.body, found) == match.id && found) source = &frame;
    }
    if (!bench.check(source != nullptr, "receive tag names a port that did not send the frame")) continue;
    uint64_t time = parsed.rx_seconds * 1'000'000'000ull + parsed.rx_nanoseconds;
    int64_t error = static_cast<int64_t>(time) - static_cast<int64_t>(sfd_ns(source->first_bit, true));
    std::printf("receive tag %s: %lld ns from the SFD at the pin\n", port_name(port_of(group, 0)).c_str(),
                static_cast<long long>(error));
    bench.check(std::llabs(error) <= bound, "receive timestamp " + std::to_string(error) + " ns off");
  }
  bench.check(reports.size() == 2, std::to_string(reports.size()) + " transmit reports, expected 2");
}

// ============================================================================
// Head frame longer than its window
// ============================================================================
TOP_TEST(top_head_longer_than_window) {
  if (!bring_up(bench)) return;
  if (!calibrate_time(bench)) return;
  tsnref::GclConfig config;
  config.entries = {{0xF7, 0, 17'000}, {0x08, 0, 3'000}};
  config.cycle_ns = 20'000;
  config.base_ns = bench.device_ns(bench.sim.now) + 100'000;
  GateChecker checker;
  checker.port = port_of(GROUP_A, 0);
  if (!program_gcl(bench, 0, 0, config)) return;
  checker.request(bench.sim.now, config);
  bench.sim.run_for(150 * US);

  FrameSpec long_frame;
  long_frame.vlan_tci = tci(3, 0);
  long_frame.length = 1518;
  bench.may_drop[port_of(GROUP_A, 0)] = true;
  uint64_t long_id = bench.send(port_of(GROUP_H, 0), long_frame);
  bench.sim.run_for(20 * US);
  bench.may_drop[port_of(GROUP_A, 0)] = false;
  for (int i = 0; i < 4; ++i) {
    FrameSpec spec;
    spec.vlan_tci = tci(3, 0);
    spec.length = 100;
    bench.send(port_of(GROUP_H, 0), spec);
  }
  bench.check(bench.drain(300 * US), "frames behind the long one did not leave A0");
  for (const Match& match : bench.board.matches)
    bench.check(!(match.port == port_of(GROUP_A, 0) && match.id == long_id), "the long frame left A0");
  auto drops = bench.read(reg::sched_window_drops, 0, 0, 3);
  if (drops) bench.check(*drops == 1, "window drop count of class 3 is " + std::to_string(*drops));
  checker.run(bench);
}

// Class 0 is open alone for 3,304 ns of each 30 us cycle. A 397-byte head
// gives (397 + 8) x 8 ns + 64 ns = 3,304 ns, but its fit from the latest
// start (section 9.2) needs 512 + 64 + 64 + 91 + 16 + 3,176 = 3,923 ns at
// the register defaults, so it can never be sent. It must be dropped, and
// the four 64-byte frames behind it need 1,259 ns each.
TOP_TEST(top_window_rule_unfit_head) {
  if (!bring_up(bench)) return;
  int host = port_of(GROUP_H, 0);
  int port = port_of(GROUP_A, 0);
  if (!bench.write(reg::sched_delay_1g, 512, 0, 0) || !bench.write(reg::sched_guard_1g, 64, 0, 0)) return;
  if (!calibrate_time(bench)) return;

  tsnref::GclConfig config;
  config.entries = {{0x01, 0, 3'304}, {0xFE, 0, 26'696}};
  config.cycle_ns = 30'000;
  config.base_ns = bench.device_ns(bench.sim.now) + 100'000;
  GateChecker checker;
  checker.port = port;
  if (!program_gcl(bench, 0, 0, config)) return;
  checker.request(bench.sim.now, config);
  bench.sim.run_for(150 * US);
  auto window = bench.read(reg::sched_window, 0, 0, 0);
  std::printf("A0 class 0 longest window %u ns\n", window ? *window : 0);

  // the head, 393 bytes and its FCS, may leave B0 only
  FrameSpec head;
  head.vlan_tci = tci(0, 0);
  head.length = 393;
  bench.may_drop[port] = true;
  uint64_t head_id = bench.send(host, head);
  bench.sim.wait_for([&] { return bench.sim.sources[host]->idle(); }, 10 * US);
  bench.may_drop[port] = false;

  std::vector<uint64_t> behind;
  for (int i = 0; i < 4; ++i) {
    FrameSpec spec;
    spec.vlan_tci = tci(0, 0);
    spec.length = 60;
    behind.push_back(bench.send(host, spec));
  }
  fs_t sent = bench.sim.now;
  bench.drain(10 * 30 * US);

  auto drops = bench.read(reg::sched_window_drops, 0, 0, 0);
  auto discarded = bench.read(reg::queue_discarded, 0, 0, 0);
  if (!drops || !discarded) return;
  bench.check(*drops == 1 && *discarded == 1,
              "A0 class 0 counts " + std::to_string(*drops) + " window drops and " + std::to_string(*discarded) +
                  " discarded, expected 1 and 1 for the 397-byte head that fits no window");

  int left = 0;
  fs_t last = 0;
  for (const Match& match : bench.board.matches) {
    if (match.port != port) continue;
    bench.check(match.id != head_id, "the 397-byte head left A0");
    if (std::find(behind.begin(), behind.end(), match.id) == behind.end()) continue;
    ++left;
    last = std::max(last, match.last_bit);
  }
  std::printf("%d of the 4 frames behind the head left A0, the last %s after they were sent\n", left,
              format_time(last > 0 ? last - sent : 0).c_str());
  bench.check(left == 4, std::to_string(left) + " of the 4 64-byte frames behind the head left A0 within 10 cycles");
  checker.run(bench);
}

// ============================================================================
// Frame held by a disable across a gate close
// ============================================================================
// Simulation time at which the device reaches a PTP time, the inverse of
// Bench::device_ns
static fs_t time_at_device_ns(const Bench& bench, uint64_t device) {
  double elapsed = static_cast<double>(static_cast<int64_t>(device - bench.pps_ns)) * bench.sim.tx_period() /
                   (8.0 + bench.rate_adj_ns);
  return bench.pps_time + static_cast<fs_t>(std::llround(elapsed));
}

// Ten 300-byte class 0 stream frames wait in B1's queue for class 0's
// window, open for the first 60 us of each 90 us cycle, and then leave
// back to back. B1 is disabled just before the fifth frame ends, with the
// sixth already dequeued behind it, and enabled again at enable_offset in
// the same cycle. The sixth frame passed its fit check at the dequeue, but
// after the enable it may leave only if it still ends before class 0's
// close. Otherwise it must be dropped and counted in WINDOW_DROPS[0]. With
// fits set, the enable leaves room for it, and it must leave within 1 us.
// The held frame and the four behind it can be made shorter, and the start
// delay and guard band set to their derived figures, so that a frame behind
// a dropped one still fits in the same window.
struct HeldCase {
  uint64_t enable_offset;
  bool fits = false;
  size_t held_length = 296;
  size_t later_length = 296;
  uint32_t start_delay = 512;
  uint32_t guard_band = 64;
};

static void held_frame_at_enable(Bench& bench, const HeldCase& test) {
  uint64_t enable_offset = test.enable_offset;
  bool fits = test.fits;
  constexpr int LANE = 1;
  constexpr int FRAMES = 10;
  constexpr int HELD = 5;
  constexpr uint64_t OPEN = 60'000;
  constexpr uint64_t CYCLE = 90'000;
  int host = port_of(GROUP_H, LANE);
  int port = port_of(GROUP_B, LANE);
  if (!bring_up(bench)) return;
  if (!bench.write(reg::sched_delay_1g, test.start_delay, LANE, 1) ||
      !bench.write(reg::sched_guard_1g, test.guard_band, LANE, 1))
    return;
  if (!bench.load_tx_streams(LANE, stream_entries(LANE, 1))) return;
  if (!calibrate_time(bench)) return;

  tsnref::GclConfig config;
  config.entries = {{0x01, 0, static_cast<uint32_t>(OPEN)}, {0xFE, 0, static_cast<uint32_t>(CYCLE - OPEN)}};
  config.cycle_ns = static_cast<uint32_t>(CYCLE);
  config.base_ns = bench.device_ns(bench.sim.now) + 100'000;
  GateChecker checker;
  checker.port = port;
  if (!program_gcl(bench, LANE, 1, config)) return;
  checker.request(bench.sim.now, config);
  auto offset_of = [&](fs_t time) { return (bench.device_ns(time) - config.base_ns) % CYCLE; };

  // frames queued in the closed window ahead of cycle 2
  uint64_t window = config.base_ns + 2 * CYCLE;
  if (!bench.check(bench.device_ns(bench.sim.now) < window - 29'500, "gate list written too late for cycle 2"))
    return;
  bench.sim.run_until(time_at_device_ns(bench, window - 29'500));
  std::vector<uint64_t> ids;
  for (int i = 0; i < FRAMES; ++i) {
    bench.may_drop[port] = i == HELD;
    size_t length = i < HELD ? 296 : i == HELD ? test.held_length : test.later_length;
    ids.push_back(bench.send(host, host_stream_frame(LANE, 0, 0, length)));
    bench.sim.wait_for([&] { return bench.sim.sources[host]->idle(); }, 10 * US);
  }
  bench.may_drop[port] = false;
  RgmiiSink& sink = *bench.sim.sinks[port];
  bench.check(sink.frames.empty() && !sink.busy(), "B1 sent ahead of class 0's window");
  bench.check(bench.device_ns(bench.sim.now) < window, "the host was still sending when class 0's window opened");

  // disable timed from the first two frames
  if (!bench.sim.wait_for([&] { return sink.frames.size() >= 2; }, 20 * US)) {
    bench.fail("B1 sent fewer than two frames in the first 20 us of class 0's window");
    dump_scheduler(bench, port);
    return;
  }
  fs_t spacing = sink.frames[1].first_bit - sink.frames[0].first_bit;
  fs_t length = sink.frames[1].last_bit - sink.frames[1].first_bit;
  fs_t fifth_end = sink.frames[1].first_bit + 3 * spacing + length;
  std::printf("B1 frames start %lld ns apart and last %lld ns, the first at cycle offset %llu ns\n",
              static_cast<long long>(spacing / NS), static_cast<long long>(length / NS),
              static_cast<unsigned long long>(offset_of(sink.frames[0].first_bit)));
  bench.sim.run_until(fifth_end - 240 * NS - WRITE_EDGE);
  fs_t disabled = bench.sim.now + WRITE_EDGE;
  if (!bench.write(reg::mac_control, 0x2, LANE, 1)) return;
  auto dequeued_disabled = bench.read(reg::sched_dequeued, LANE, 1, 0);
  if (!dequeued_disabled) return;

  if (!bench.sim.wait_for([&] { return sink.frames.size() >= HELD; }, 5 * US)) {
    bench.fail("the fifth frame did not end at B1");
    return;
  }
  const ReceivedFrame& fifth = sink.frames[HELD - 1];
  fs_t lead = fifth.last_bit - disabled;
  std::printf("B1 disabled %lld ns before the fifth frame ended, %u class 0 frames dequeued\n",
              static_cast<long long>(lead / NS), *dequeued_disabled);
  bench.check(lead >= 80 * NS && lead <= 400 * NS,
              "the disable landed " + std::to_string(lead / NS) +
                  " ns before the end of the fifth frame, outside 80 to 400 ns");
  bench.check(fifth.fcs_ok && !fifth.tx_error && sink.cut_frames == 0, "the fifth frame did not end whole at B1");
  bench.check(*dequeued_disabled == HELD + 1,
              "B1 had dequeued " + std::to_string(*dequeued_disabled) +
                  " class 0 frames after the disable, expected 6 with the fifth on the wire and the sixth held");

  // enable
  fs_t enable_write = time_at_device_ns(bench, window + enable_offset) - WRITE_EDGE;
  if (!bench.check(enable_write > bench.sim.now, "the enable write would have to start before the disable's "
                                                 "checks ended; the enable offset is too early"))
    return;
  bench.sim.run_until(enable_write);
  fs_t enabled = bench.sim.now + WRITE_EDGE;
  if (!bench.write(reg::mac_control, 0x3, LANE, 1)) return;
  std::printf("B1 enabled at cycle offset %llu ns\n", static_cast<unsigned long long>(offset_of(enabled)));
  bench.check(bench.drain(400 * US), "frames of lane 1 did not all arrive");

  for (size_t i = HELD; i < sink.frames.size(); ++i)
    bench.check(sink.frames[i].first_bit > enabled,
                "B1 started frame " + std::to_string(i + 1) + " at " + format_time(sink.frames[i].first_bit) +
                    " while disabled, before the enable at " + format_time(enabled));

  // the held frame
  auto drops = bench.read(reg::sched_window_drops, LANE, 1, 0);
  if (!drops) return;
  const Match* held = nullptr;
  std::vector<const Match*> later(FRAMES, nullptr);
  for (const Match& match : bench.board.matches) {
    if (match.port != port) continue;
    if (match.id == ids[HELD]) held = &match;
    for (int i = HELD + 1; i < FRAMES; ++i)
      if (match.id == ids[i]) later[i] = &match;
  }
  if (held) {
    uint64_t start = bench.device_ns(held->first_bit) - config.base_ns;
    uint64_t end = bench.device_ns(held->last_bit) - config.base_ns;
    uint64_t close = start / CYCLE * CYCLE + OPEN;
    char text[200];
    std::snprintf(text, sizeof text, "the sixth frame left B1 from cycle offset %llu to %llu ns, %s",
                  static_cast<unsigned long long>(start % CYCLE), static_cast<unsigned long long>(end % CYCLE),
                  start % CYCLE >= OPEN ? "inside class 0's closed window (60,000 to 90,000 ns)"
                                        : "after class 0's close at 60,000 ns");
    std::printf("sixth frame from cycle offset %llu to %llu ns in cycle %llu, dequeued in cycle 2\n",
                static_cast<unsigned long long>(start % CYCLE), static_cast<unsigned long long>(end % CYCLE),
                static_cast<unsigned long long>(start / CYCLE));
    bench.check(start % CYCLE < OPEN && end <= close, text);
    if (fits)
      bench.check(held->first_bit > enabled && held->first_bit < enabled + 1 * US,
                  "the sixth frame, which fits, left B1 at " + format_time(held->first_bit) +
                      " and not within 1 us of the enable at " + format_time(enabled));
  } else if (fits) {
    bench.fail("the sixth frame never left B1 although it fits, WINDOW_DROPS[0] is " + std::to_string(*drops));
  } else {
    std::printf("sixth frame never left B1, %u window drops of class 0\n", *drops);
    bench.check(*drops == 1, "the sixth frame never left B1, but WINDOW_DROPS[0] is " + std::to_string(*drops));
  }
  for (int i = HELD + 1; i < FRAMES; ++i) {
    if (!bench.check(later[i] != nullptr, "frame " + std::to_string(i + 1) + " never left B1")) continue;
    bench.check(later[i]->first_bit > enabled, "frame " + std::to_string(i + 1) + " left B1 before the enable");
  }

  // every frame dequeued leaves at the pins or is counted
  auto dequeued = bench.read(reg::sched_dequeued, LANE, 1, 0);
  auto sent = bench.read(reg::mac_tx_frames, LANE, 1);
  auto underruns = bench.read(reg::mac_tx_underruns, LANE, 1);
  if (!dequeued || !sent || !underruns) return;
  int64_t at_pins = static_cast<int64_t>(sink.frames.size());
  std::printf("B1 class 0: %u dequeued, %lld at the pins, %u sent, %u window drops, %u underruns\n", *dequeued,
              static_cast<long long>(at_pins), *sent, *drops, *underruns);
  bench.check(*dequeued == FRAMES, "B1 dequeued " + std::to_string(*dequeued) + " of the ten class 0 frames");
  bench.check(*dequeued == at_pins + *drops + *underruns,
              "B1 dequeued " + std::to_string(*dequeued) + " class 0 frames, but " + std::to_string(at_pins) +
                  " left at the pins, " + std::to_string(*drops) + " were counted as window drops and " +
                  std::to_string(*underruns) + " as TX underruns");
  bench.check(*sent == at_pins,
              "B1 TX_FRAMES is " + std::to_string(*sent) + " for " + std::to_string(at_pins) + " frames at the pins");
  checker.run(bench);
}

// The enable lands 10 us into class 0's closed window
TOP_TEST(top_disable_held_frame_closed_gate) { held_frame_at_enable(bench, {69'982}); }

// The enable lands 736 ns before class 0's close, too late for a 306-byte frame
TOP_TEST(top_disable_held_frame_near_close) { held_frame_at_enable(bench, {59'264}); }

// The enable lands 30 us into class 0's window, with room for the frame
TOP_TEST(top_disable_held_frame_fits) { held_frame_at_enable(bench, {30'000, true}); }

// The dropped frame is longer than the TX FIFO, and 64-byte frames behind it
// fit before the close only if none starts before its words are read out
TOP_TEST(top_disable_held_drop_then_short) {
  held_frame_at_enable(bench, {57'899, false, 296, 60, 389, 16});
}

// The same with a 120-byte dropped frame, which lies in the TX FIFO whole
TOP_TEST(top_disable_held_short_drop_then_short) {
  held_frame_at_enable(bench, {58'660, false, 116, 60, 389, 16});
}

// ============================================================================
// TXC pattern
// ============================================================================
TOP_TEST(top_txc_100m_pattern) {
  if (!bring_up(bench, false, false)) return;
  for (int port = 0; port < PORTS; ++port) bench.sim.sinks[port]->check_clock = true;
  fs_t duration = span(bench, 60 * US, 1 * MS);
  for (int lane = 0; lane < LANES; ++lane)
    for (int i = 0; i < 6; ++i) {
      FrameSpec spec;
      spec.length = 60 + 100 * i;
      bench.send(port_of(GROUP_H, lane), spec);
      FrameSpec up;
      up.destination = 0x0200'0000'5000ull;
      up.length = 60 + 50 * i;
      bench.send(port_of(GROUP_A, lane), up);
    }
  bench.sim.run_for(duration);
  bench.drain(500 * US);
  for (int port = 0; port < PORTS; ++port) {
    const RgmiiSink& sink = *bench.sim.sinks[port];
    bench.check(sink.clock_checked > duration / (50 * NS),
                port_name(port) + " TXC ran only " + std::to_string(sink.clock_checked) + " periods");
  }
}

// ============================================================================
// Rejoin, then cut the partner
// ============================================================================
// B0 lags A0 by the largest path difference the history supports in the
// short run (50 us at one frame per 1.2 us); the release run adds a 200 us
// closed window on B0's path.
TOP_TEST(top_rejoin_then_cut_partner) {
  if (!bring_up(bench)) return;
  if (!bench.load_rx_streams(0, stream_entries(0, 4))) return;
  int port_a = port_of(GROUP_A, 0);
  int port_b = port_of(GROUP_B, 0);
  fs_t lag = bench.options.full_length ? 250 * US : 50 * US;
  int gap = 150 - 84 + 12;

  uint16_t sequence = 0;
  auto run = [&](fs_t duration) {
    fs_t end = bench.sim.now + duration;
    while (bench.sim.now < end) {
      send_both(bench, 0, network_stream_frame(0, 1, 2, sequence++, 60), lag, gap);
      bench.sim.run_for(1200 * NS);
    }
  };
  run(100 * US);
  bench.sim.stop_rx_clock(port_a);
  run(100 * US);
  bench.sim.start_rx_clock(port_a);
  run(100 * US);
  bench.sim.stop_rx_clock(port_b);
  run(100 * US);
  bench.sim.start_rx_clock(port_b);
  bench.check(bench.drain(lag + 300 * US), "frames carried by one port did not reach the host");
}

// ============================================================================
// Egress pool
// ============================================================================
// One class carries line rate with maximum frames and nothing is dropped.
TOP_TEST(rel_line_rate_one_class) {
  if (!bring_up(bench)) return;
  fs_t duration = span(bench, 200 * US, 2 * MS);
  fs_t start = bench.sim.now;
  int frames = static_cast<int>(duration / ((1522 + 8 + 12) * byte_time(true)));
  for (int i = 0; i < frames; ++i) {
    FrameSpec spec;
    spec.vlan_tci = tci(4, 0);
    spec.length = 1518;
    bench.send(port_of(GROUP_H, 0), spec);
  }
  bench.check(bench.drain(duration + 200 * US), "frames of the one class were lost");
  for (int group = 0; group < 2; ++group) {
    double busy = utilization(bench, port_of(group, 0), true, start, bench.sim.now);
    std::printf("%s: egress busy %.2f %%\n", port_name(port_of(group, 0)).c_str(), busy * 100);
    bench.check(busy >= 0.99, port_name(port_of(group, 0)) + " egress busy only " + std::to_string(busy * 100) + " %");
  }
}

// A class at 60 % load of 1528-byte tagged frames behind a 200 us closed
// window in every 1 ms cycle must lose nothing.
TOP_TEST(rel_closed_window_200us) {
  if (!bring_up(bench)) return;
  if (!calibrate_time(bench)) return;
  if (!bench.load_tx_streams(0, stream_entries(0, 4))) return;
  tsnref::GclConfig config;
  config.entries = {{0xBF, 0, 200'000}, {0xFF, 0, 800'000}};
  config.cycle_ns = 1'000'000;
  config.base_ns = bench.device_ns(bench.sim.now) + 1'000'000;
  GateChecker checkers[2];
  for (int group = 0; group < 2; ++group) {
    checkers[group].port = port_of(group, 0);
    if (!program_gcl(bench, 0, group, config)) return;
    checkers[group].request(bench.sim.now, config);
  }
  if (!bench.check(bench.device_ns(bench.sim.now) < config.base_ns, "lists written after their base time")) return;
  bench.sim.wait_for([&] { return bench.device_ns(bench.sim.now) > config.base_ns; }, 2 * MS);

  // 1530 byte times of frame and preamble every 2570 is 60 % of the line
  fs_t duration = span(bench, 1 * MS, 4 * MS);
  int frames = static_cast<int>(duration / (2570 * byte_time(true)));
  for (int i = 0; i < frames; ++i) bench.send(port_of(GROUP_H, 0), host_stream_frame(0, 0, 6, 1518), 1040);
  bench.check(bench.drain(duration + 1 * MS), "frames were dropped behind the closed window");
  for (GateChecker& checker : checkers) checker.run(bench);
}

// ============================================================================
// Recovery model counterexamples
// ============================================================================
// The cases are described in tests/cases/recovery/model_cex.txt. Each is
// driven at the pins; the scoreboard holds the host output to the model
// and the handle's counters are compared with the model's.
struct HandleCounters {
  uint32_t passed = 0, duplicates = 0, out_of_order = 0, rogue = 0, tagless = 0, resets = 0;
};

std::optional<HandleCounters> read_handle(Bench& bench, int lane, int handle) {
  if (!bench.write(reg::rec_page, 0, lane)) return std::nullopt;
  std::vector<uint32_t> first = bench.mcu.read_burst(bench.address(reg::rec_state, lane, 0, 4 * handle), 4);
  if (!bench.write(reg::rec_page, 1, lane)) return std::nullopt;
  std::vector<uint32_t> second = bench.mcu.read_burst(bench.address(reg::rec_state, lane, 0, 4 * handle), 4);
  bench.write(reg::rec_page, 0, lane);
  return HandleCounters{first[1], first[2], first[3], second[1], second[2], second[3]};
}

void compare_handle(Bench& bench, int lane, int handle) {
  auto device = read_handle(bench, lane, handle);
  if (!device) return;
  const tsnref::StreamCounters& model = bench.recovery[lane].stream_counters(static_cast<uint16_t>(handle));
  std::printf("handle %d: passed %u, duplicates %u, out of order %u, rogue %u, resets %u (model %llu, %llu, %llu, "
              "%llu, %llu)\n", handle, device->passed, device->duplicates, device->out_of_order, device->rogue,
              device->resets, static_cast<unsigned long long>(model.passed),
              static_cast<unsigned long long>(model.discarded), static_cast<unsigned long long>(model.out_of_order),
              static_cast<unsigned long long>(model.rogue), static_cast<unsigned long long>(model.resets));
  bench.check(device->passed == model.passed && device->duplicates == model.discarded &&
                  device->out_of_order == model.out_of_order && device->rogue == model.rogue,
              "handle " + std::to_string(handle) + " counters differ from the model");
}

// Case 1: a copy held past the reset timeout is taken again by TakeAny,
// while one held for less is discarded.
TOP_TEST(top_model_cex_1) {
  if (!bring_up(bench)) return;
  if (!bench.load_rx_streams(0, stream_entries(0, 4))) return;
  if (!bench.write(reg::rec_timeout, 1, 0)) return;
  bench.recovery[0].config.timeout_ms = 1;
  int port_a = port_of(GROUP_A, 0);
  int port_b = port_of(GROUP_B, 0);

  send_both(bench, 0, network_stream_frame(0, 1, 2, 0, 100));
  bench.drain(100 * US);

  for (fs_t hold : {500 * US, 2500 * US}) {
    static uint16_t sequence = 1;
    FrameSpec spec = network_stream_frame(0, 1, 2, sequence++, 100);
    spec.id = bench.next_id++;
    bench.send(port_a, spec);
    bench.sim.run_for(hold);
    bench.send(port_b, spec);
    bench.drain(200 * US);
  }
  int delivered = 0;
  for (const Match& match : bench.board.matches) delivered += match.port == port_of(GROUP_H, 0);
  std::printf("%d frames delivered to the host\n", delivered);
  bench.check(delivered == 4, "expected the copy held past the timeout to be delivered again (4 frames), saw " +
                                  std::to_string(delivered));
  compare_handle(bench, 0, 1);
  auto device = read_handle(bench, 0, 1);
  if (device) bench.check(device->resets >= 1, "the expiry was not counted as a reset");
}

// Case 2: the talker restarts its numbering while B still holds an old
// frame; the old frame passes out of order and the new frame with its
// number is discarded, the limit the specification states.
TOP_TEST(top_model_cex_2) {
  if (!bring_up(bench)) return;
  if (!bench.load_rx_streams(0, stream_entries(0, 4))) return;
  if (!bench.write(reg::rec_timeout, 1, 0)) return;
  bench.recovery[0].config.timeout_ms = 1;
  int port_a = port_of(GROUP_A, 0);
  int port_b = port_of(GROUP_B, 0);

  FrameSpec old_zero = network_stream_frame(0, 2, 1, 0, 120);
  old_zero.id = bench.next_id++;
  bench.send(port_a, old_zero);
  bench.drain(100 * US);
  bench.sim.run_for(1500 * US);

  FrameSpec new_one = network_stream_frame(0, 2, 1, 1, 130);
  bench.send(port_a, new_one);
  bench.drain(100 * US);
  bench.send(port_b, old_zero);
  bench.drain(100 * US);
  FrameSpec new_zero = network_stream_frame(0, 2, 1, 0, 140);
  bench.send(port_b, new_zero);
  bench.drain(100 * US);
  compare_handle(bench, 0, 2);
}

// Cases 3 and 4: a frame and its copy from the other port reach the
// pipeline a few core cycles apart; the copy must see the first frame's
// result. The offsets sweep the spacing in steps finer than a core cycle.
static void copies_close_together(Bench& bench, fs_t first, fs_t last, fs_t step) {
  if (!bring_up(bench)) return;
  if (!bench.load_rx_streams(0, stream_entries(0, 4))) return;
  uint16_t sequence = 0;
  for (fs_t offset = first; offset <= last; offset += step) {
    FrameSpec spec = network_stream_frame(0, 3, 4, sequence++, 64);
    spec.id = bench.next_id++;
    bench.send(port_of(GROUP_A, 0), spec);
    bench.sim.at(bench.sim.now + offset, [&bench, spec] { bench.send(port_of(GROUP_B, 0), spec); });
    bench.sim.run_for(2 * US);
  }
  bench.check(bench.drain(200 * US), "copies sent close together were not delivered once each");
  compare_handle(bench, 0, 3);
}

TOP_TEST(top_model_cex_3) { copies_close_together(bench, 0, 196 * NS, 4 * NS); }
TOP_TEST(top_model_cex_4) { copies_close_together(bench, 30 * NS, 90 * NS, 2 * NS); }

// Case 5: a handle reset and a frame of that handle meet in the pipeline.
// Either order is legal, so the host output is not predicted; the counters
// must account for every frame and every reset.
TOP_TEST(top_model_cex_5) {
  if (!bring_up(bench)) return;
  if (!bench.load_rx_streams(0, stream_entries(0, 4))) return;
  int host = port_of(GROUP_H, 0);
  bench.predict[port_of(GROUP_A, 0)] = false;
  bench.predict[port_of(GROUP_B, 0)] = false;

  bench.board.custom = [host](int port, const ReceivedFrame&) { return port == host; };

  // The reset write lands about 5.6 us after it starts; the copies are
  // placed from before to after that point, so resets fall ahead of both
  // decisions, between them and after both.
  int resets = 0;
  int frames = 0;
  uint16_t sequence = 0;
  for (fs_t lead = 0; lead <= 7 * US; lead += 100 * NS) {
    FrameSpec spec = network_stream_frame(0, 0, 3, sequence++, 64);
    spec.id = bench.next_id++;
    bench.sim.at(bench.sim.now + lead, [&bench, spec] { bench.send(port_of(GROUP_A, 0), spec); });
    bench.sim.at(bench.sim.now + lead + 3 * US, [&bench, spec] { bench.send(port_of(GROUP_B, 0), spec); });
    frames += 2;
    if (!bench.write(reg::rec_reset, 0x8000'0000u, 0, 0, 0)) return;
    ++resets;
    bench.sim.run_for(12 * US);
  }
  bench.drain(200 * US);

  int delivered = 0;
  std::set<uint64_t> ids;
  for (const ReceivedFrame& frame : bench.sim.sinks[host]->frames) {
    bool found = false;
    uint64_t id = find_id(Bytes(frame.body.begin(), frame.body.end() - 4), found);
    if (found) {
      ++delivered;
      ids.insert(id);
    }
  }
  auto device = read_handle(bench, 0, 0);
  if (!device) return;
  std::printf("%d frames, %d resets: %d delivered, %zu distinct; passed %u, duplicates %u, resets %u\n", frames,
              resets, delivered, ids.size(), device->passed, device->duplicates, device->resets);
  bench.check(static_cast<int>(device->passed) == delivered, "passed counter differs from the frames delivered");
  bench.check(static_cast<int>(device->passed + device->duplicates + device->rogue) == frames,
              "passed, duplicates and rogue do not add up to the frames received");
  bench.check(static_cast<int>(device->resets) == resets, "not every handle reset was counted");
  bench.check(ids.size() == static_cast<size_t>(frames / 2), "some sequence number never reached the host");
}

// ============================================================================
// Out-of-order count
// ============================================================================
// In the VectorRecoveryAlgorithm of IEEE 802.1CB (clause 7.4.3.4) a passed
// frame whose delta is not 1 counts as out of order. Of s, s + 1, s + 2,
// s + 5, s + 4 and s + 6, that is s + 5, which skips ahead by 3, and the
// late s + 4.
TOP_TEST(top_recovery_out_of_order_skip) {
  if (!bring_up(bench)) return;
  if (!bench.load_rx_streams(0, stream_entries(0, 4))) return;
  constexpr int HANDLE = 2;
  constexpr uint16_t FIRST = 300;
  for (uint16_t offset : {0, 1, 2, 5, 4, 6})
    bench.send(port_of(GROUP_A, 0), network_stream_frame(0, HANDLE, 1, static_cast<uint16_t>(FIRST + offset), 100), 40);
  bench.check(bench.drain(100 * US), "the six frames did not all reach H0");

  auto device = read_handle(bench, 0, HANDLE);
  if (!device) return;
  std::printf("handle %d: passed %u, duplicates %u, out of order %u, rogue %u\n", HANDLE, device->passed,
              device->duplicates, device->out_of_order, device->rogue);
  bench.check(device->out_of_order == 2,
              "out-of-order count " + std::to_string(device->out_of_order) + ", expected 2 (s + 5 and s + 4)");
  bench.check(device->passed == 6 && device->duplicates == 0 && device->rogue == 0,
              "handle counts " + std::to_string(device->passed) + " passed, " + std::to_string(device->duplicates) +
                  " duplicates and " + std::to_string(device->rogue) + " rogue, expected 6, 0 and 0");
}

// ============================================================================
// Host queue stall
// ============================================================================
// A0 and B0 each send a different stream at line rate toward H0, twice what
// the host link carries. The host queue drops by class; whatever arrives
// must be intact, in order within its class and never duplicated.
TOP_TEST(top_host_oversubscribed) {
  if (!bring_up(bench)) return;
  if (!bench.load_rx_streams(0, stream_entries(0, 4))) return;
  int host = port_of(GROUP_H, 0);
  bench.may_drop[host] = true;
  bench.board.ordered[host] = true;

  fs_t duration = span(bench, 100 * US, 1 * MS);
  int frames = static_cast<int>(duration / ((300 + 4 + 8 + 12) * byte_time(true)));
  uint16_t sequence[2] = {};
  for (int i = 0; i < frames; ++i)
    for (int group = 0; group < 2; ++group)
      bench.send(port_of(group, 0), network_stream_frame(0, group, static_cast<unsigned>(group * 5), sequence[group]++, 300));
  bench.drain(duration + 200 * US);
  double busy = utilization(bench, host, true, 0, bench.sim.now);
  std::printf("host link busy %.2f %%, %lld frames dropped\n", busy * 100,
              static_cast<long long>(bench.board.dropped[host]));
  bench.check(busy >= 0.95, "host link busy only " + std::to_string(busy * 100) + " % while oversubscribed");
  check_queue_drops(bench, host, true);
}

// ============================================================================
// Time base and PPS
// ============================================================================
// The PPS edge must follow the second boundary set 30 us ahead, hold the
// programmed width, and move by exactly a step.
TOP_TEST(top_time_pps) {
  if (!bench.power_up()) return;
  if (!bench.write(reg::time_pps_width, 2'000)) return;
  if (!calibrate_time(bench, 7)) return;
  fs_t first = bench.pps_time;

  // width: PPS high for 2 us
  bench.sim.run_for(3 * US);
  bench.check(!(bench.sim.top_pps()), "PPS still high 3 us after its edge");

  // set 20 us before the next second, then step back 5 us: the edge comes
  // 25 us after the set instead of 20
  if (!set_time(bench, 8, 1'000'000'000u - 20'000u)) return;
  fs_t set_at = bench.sim.now;
  if (!step_time(bench, -5'000)) return;
  fs_t step_at = bench.sim.now;
  size_t edges = bench.sim.pps_rises.size();
  if (!bench.check(bench.sim.wait_for([&] { return bench.sim.pps_rises.size() > edges; }, 60 * US),
                   "no PPS edge after the set and step"))
    return;
  fs_t edge = bench.sim.pps_rises.back();
  double expected = static_cast<double>(set_at) + 25'000.0 * bench.sim.tx_period() / 8.0;
  double error = static_cast<double>(edge) - expected;
  std::printf("PPS after the calibration at %s; after set and step %.1f ns from the expected edge "
              "(set and step written %s apart)\n", format_time(first).c_str(), error / NS,
              format_time(step_at - set_at).c_str());

  // the set is applied some cycles after its SPI write and the step later,
  // so only the spread of those latencies separates the edge from the figure
  bench.check(std::abs(error) < 2.0 * US, "PPS edge " + std::to_string(error / NS) + " ns from where the step puts it");
  bench.check(edge - set_at > 21 * US, "the step back did not delay the PPS edge");
}

// ============================================================================
// MDIO
// ============================================================================
// Each bus reads a PHY identifier and writes a control register, polling
// busy and done as the register table describes.
TOP_TEST(top_mdio_phy_access) {
  if (!bench.power_up()) return;
  for (int bus = 0; bus < 2; ++bus) {
    auto command = [&](unsigned operation, unsigned phy, unsigned reg, unsigned data) -> std::optional<uint32_t> {
      if (!bench.write(reg::mdio_command, operation << 26 | phy << 21 | reg << 16 | data, 0, 0, 4 * bus))
        return std::nullopt;
      bool done = false;
      for (int poll = 0; poll < 40 && !done; ++poll) {
        bench.sim.run_for(2 * US);
        auto status = bench.read(reg::mdio_status, 0, 0, 4 * bus);
        if (!status) return std::nullopt;
        done = (*status & 3) == 2;
      }
      if (!bench.check(done, "MDIO bus " + std::to_string(bus) + " frame did not finish")) return std::nullopt;
      bench.write(reg::mdio_status, 2, 0, 0, 4 * bus);
      return bench.read(reg::mdio_data, 0, 0, 4 * bus);
    };

    unsigned phy = 1 + static_cast<unsigned>(bus);
    auto identifier = command(2, phy, 2, 0);
    uint16_t expected = static_cast<uint16_t>(0x1000 | bus << 8 | phy);
    if (identifier)
      bench.check((*identifier & 0xFFFF) == expected, "MDIO bus " + std::to_string(bus) + " read " +
                                                           std::to_string(*identifier & 0xFFFF) + ", expected " +
                                                           std::to_string(expected));
    command(1, phy, 4, 0x01E1);
    auto& writes = bench.sim.mdio[bus]->writes;
    bench.check(!writes.empty() && writes.back()[0] == phy && writes.back()[1] == 4 && writes.back()[2] == 0x01E1,
                "MDIO bus " + std::to_string(bus) + " write not seen by the PHY");
    auto readback = command(2, phy, 4, 0);
    if (readback) bench.check((*readback & 0xFFFF) == 0x01E1, "MDIO write did not read back");
    bench.check(bench.sim.mdio[bus]->errors == 0, "MDIO frame errors on bus " + std::to_string(bus));
  }
  auto irq = bench.read(reg::sys_irq_status);
  if (irq) bench.check((*irq & 0xC) == 0xC, "MDIO done interrupt bits not set");
}

// ============================================================================
// Harness self-check
// ============================================================================
// The RGMII transmitter of port A2 is looped into its own receiver at both
// speeds; frames must come back unchanged with their gaps and times, and
// the receiver must flag the bad frames.
TOP_TEST(top_harness_rgmii_loopback) {
  Sim& sim = bench.sim;
  int port = port_of(GROUP_A, 2);
  sim.loopback_port = port;
  bench.predict[port] = false;
  RgmiiSink& sink = *sim.sinks[port];
  sink.on_frame = nullptr;

  for (bool gigabit : {true, false}) {
    sim.set_rx_speed(port, gigabit);
    sim.run_for(2 * US);
    size_t first = sink.frames.size();
    size_t sent_before = sim.sources[port]->sent.size();
    std::vector<Bytes> bodies;
    for (size_t length : {60u, 61u, 62u, 63u, 200u, 1518u}) {
      FrameSpec spec;
      spec.length = length;
      spec.id = bench.next_id++;
      Bytes body = build_frame(spec);
      append_fcs(body);
      bodies.push_back(body);
      WireFrame frame;
      frame.body = body;
      frame.gap = 12 + static_cast<int>(length % 3);
      bench.send_wire(port, frame);
    }
    sim.run_for(gigabit ? 30 * US : 300 * US);
    size_t errors_before = sim.errors.size();
    bench.check(sink.frames.size() - first == bodies.size(), "loopback lost frames");
    for (size_t i = 0; i < bodies.size() && first + i < sink.frames.size(); ++i) {
      const ReceivedFrame& frame = sink.frames[first + i];
      const WireFrame& sent = sim.sources[port]->sent[sent_before + i];
      bench.check(frame.body == bodies[i], "loopback frame " + std::to_string(i) + " changed");
      bench.check(frame.preamble_ok && frame.fcs_ok, "loopback frame " + std::to_string(i) + " preamble or FCS");
      if (i > 0) bench.check(frame.gap_before == sim.sources[port]->sent[sent_before + i - 1].gap,
                             "loopback gap " + std::to_string(frame.gap_before));
      fs_t tolerance = gigabit ? 3 * NS : 30 * NS;
      bench.check(std::llabs(frame.first_bit - sent.first_bit) <= tolerance + sim.rx[port].step * 2,
                  "loopback first bit time off by " + format_time(frame.first_bit - sent.first_bit));
      bench.check(std::llabs(frame.last_bit - sent.last_bit) <= tolerance + sim.rx[port].step * 2,
                  "loopback last bit time off by " + format_time(frame.last_bit - sent.last_bit));
    }
    bench.check(sim.errors.size() == errors_before, "loopback receiver reported errors");

    // a bad FCS and a runt must each be flagged
    WireFrame bad;
    bad.body = bodies[0];
    bad.body[30] ^= 1;
    bench.send_wire(port, bad);
    WireFrame runt;
    runt.body = Bytes(bodies[0].begin(), bodies[0].begin() + 40);
    append_fcs(runt.body);
    bench.send_wire(port, runt);
    sim.run_for(gigabit ? 5 * US : 40 * US);
    int flagged = 0;
    for (size_t i = errors_before; i < sim.errors.size(); ++i) {
      if (sim.errors[i].find("bad FCS") != std::string::npos) ++flagged;
      if (sim.errors[i].find("frame of 44 bytes") != std::string::npos) ++flagged;
    }
    bench.check(flagged == 2, "loopback receiver flagged " + std::to_string(flagged) + " of 2 bad frames");
    sim.errors.resize(errors_before);
  }
}

// Synthetic frames against a 20 us cycle with class 0 open for the first
// 10 us: one legal frame and three that the gate checker must reject.
TOP_TEST(top_harness_gate_checker) {
  bench.time_known = true;
  bench.pps_time = 0;
  bench.pps_ns = 0;
  tsnref::GclConfig config;
  config.entries = {{0x01, 0, 10'000}, {0x00, 0, 10'000}};
  config.cycle_ns = 20'000;
  config.base_ns = 100'000;
  GateChecker checker;
  checker.port = port_of(GROUP_A, 0);
  checker.request(0, config);

  auto at = [&](double nanoseconds) {
    return static_cast<fs_t>((nanoseconds + 100'000) * bench.sim.tx_period() / 8.0);
  };
  struct Frame { int tc; double start; double end; };
  for (Frame frame : {Frame{0, 1'000, 5'000}, Frame{0, 8'000, 11'000}, Frame{0, 12'000, 13'000}, Frame{1, 21'000, 22'000}})
    bench.board.matches.push_back(Match{checker.port, 1, frame.tc, at(frame.start), at(frame.end), 0, {}});
  checker.run(bench);
  bool caught = checker.checked == 4 && checker.violations == 3;
  bench.failures.clear();
  bench.board.matches.clear();
  bench.check(caught, "gate checker found " + std::to_string(checker.violations) + " of 3 violations in " +
                          std::to_string(checker.checked) + " frames");
}

// ============================================================================
// Scoreboard self-check
// ============================================================================
// Runs the smoke test with one expected byte corrupted; the run passes only
// if the scoreboard flags that frame.
TOP_TEST(top_scoreboard_mutation) {
  for (const TestCase& test : test_registry())
    if (std::string(test.name) == "top_smoke") test.run(bench);
}
