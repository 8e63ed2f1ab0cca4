# tsnref, the bit-exact reference model

## 1 Design

tsnref is a C++17 library that computes what the RTL must do for tagging,
recovery, gating and shaping, in the RTL's own fixed point. The top-level
testbench links it to predict every output frame and counter. Frames in the
model are core frames (no FCS, no padding), as they travel between the MACs.
Times are PTP time as one linear count of nanoseconds (sec * 10^9 + ns), the
integer part of the core time copy.

The library is built by `make -C model` into `build/model/libtsnref.a`. The
build directory can be moved with `BUILD=/absolute/path`. Headers are in
`model/include/tsnref/`, and `tsnref/tsnref.hpp` includes them all. It
needs only g++ (C++17, -O2, no target-specific flags).

```
make -C model BUILD=$PWD/build/model
g++ -std=c++17 -Imodel/include tb.cpp build/model/libtsnref.a
```

## 2 Classes

The testbench keeps one object per unit instance, as listed below.

| Header | Class or function | Instance | Use |
|---|---|---|---|
| frame.hpp | `crc32`, `append_fcs`, `fcs_ok`, `pad`, `on_wire`, `wire_length` | | FCS and padding of every frame seen at a pin |
| frame.hpp | `parse_header`, `add_mgmt_tx_tag`, `find_rx_tag`, `build_report` | | Building host frames and reading device-to-host tags |
| stream.hpp | `StreamTable` | In each Tagger and Recovery | Two banks of 512 sorted entries, binary search, swap at the next frame |
| stream.hpp | `Tagger` | One per lane | Host frame to egress frame, mask, class, R-TAG and sequence |
| recovery.hpp | `Recovery`, `vector_recover` | One per lane | Merged A and B frames to host frames, per-handle state and counters |
| gate.hpp | `GateTimeline` | In each Scheduler | Admin and oper lists, cycle timer, list switch, restart, close times |
| sched.hpp | `Scheduler` | One per network port | CBS credits, fit check, strict priority, window drop rule |
| timebase.hpp | `tick_to_time` | | Receive tick to PTP time from a snapshot pair |

## 3 Use from the testbench

Transmit. Every host frame that the host MAC delivers whole is passed to
`Tagger::classify`, which returns the frame for the egress queues with its
mask, class, timestamp request and cookie. When the queues report the frame
done, `Tagger::complete(frame, admitted_a, admitted_b)` applies the
sequence write-back. It must come before the next `classify` of a frame
of the same stream, as in the RTL. A frame that the host MAC aborts is
given to `Tagger::abort`, which leaves the sequence alone. Table writes go to the
inactive bank (`write_inactive`, `set_inactive_count`), and `request_swap`
takes effect at the next `classify`.

Receive. Each good frame from A or B goes to `Recovery::receive` in the
order in which the merge took it, with the time of the decision and the
converted receive time for a receive tag. The result holds the frame for the
host queue and its class, or the reason it was dropped. `sweep(now)` runs the
reset timer over every handle and `reset_handle` is the MCU reset. When the
two copies of a frame arrive close together, the merge order decides which
copy is delivered (it shows in a receive tag) and whether a later frame
counts as out of order. The testbench must then take the order from the
delivered frames or accept either outcome.

Scheduling. `Scheduler::gate` holds the lists. The admin list is written
with `gate.write_admin(now, config)`, and `gate.request_change(now)` returns
ConfigChangeTime. `gate.advance(now)` moves the timeline forward (time never
runs backwards in it) and `gate.restart(now)` follows a time set or step.
`gates(t)`, `next_change(t)`, `next_close(tc, t)` and `longest_window(tc)`
answer at any time at or after the last advance, without moving the
timeline. For a rate check, `Scheduler::step` runs one core cycle from the
queue heads (decision, then credit update with the charge of the selected
frame), and `tx_done` follows every finished frame.

## 4 Rules the model fixes

The points below are open in the specification or need a reading of it,
and the model settles each one as stated. A testbench check that depends on one of them should keep to
cases where the RTL cannot differ, or state the rule it assumes.

1. The binary search probes the midpoint of the remaining range and stops
   on an equal key, so 512 entries take at most 10 reads. On an unsorted
   bank the outcome follows this probe order.
2. A management-tagged frame takes its class from a C-TAG that follows the
   tag, else from the management class. Port select 00 uses the default
   port.
3. Recovery counters are per handle. `passed` counts every delivered frame
   of a recovered stream, `out_of_order` the delivered ones with d < 0 or
   d > 1 (TakeAny aside), `discarded` the duplicates and `rogue` the frames
   beyond the history. `resets` counts timer expiries, and MCU resets too
   while `count_mcu_reset` is set.
4. A reset timer expiry happens once, when TakeAny is clear and the time
   since the stamp reaches the timeout. The stamp is kept in ns. The RTL
   stores a coarser stamp and visits each handle once per sweep, so the
   testbench must accept the expiry anywhere between `expiry_ns(handle)`
   and that time plus one stamp unit and one sweep period.
5. Power-up state of every handle is TakeAny set, history clear.
6. ConfigChangeTime is the admin base time when it is later than the
   request time, else the first base + N * admin cycle later than it. The
   CycleTimer rule uses the oper (old) list's cycle and extension. It is
   applied at each cycle start, at each restart, and to the cycle under way
   when the request arrives, which is cut or stretched to ConfigChangeTime
   as if the request had come at its start. The list switch happens exactly
   at ConfigChangeTime.
7. The admin list is copied to oper at the switch. `write_admin(now,
   config)` advances the timeline before it changes the admin list, so a
   switch due earlier keeps the list that it found.
8. Entries with a zero interval are skipped, except the last entry, which
   always holds its gates from its start to the cycle end. Entries beyond
   the cycle end never run.
9. Before any oper list exists, or before its base time, every gate is
   closed. With the gate function disabled every gate is open and no close
   ever comes. `longest_window` is unlimited without an oper list, so the
   drop rule never fires before the first list.
10. `Scheduler::cycle` follows the RTL's credit rotation register for
    register (specification, section 9.1): earning counts, updates of 8 or
    16 slopes in the order 7 down to 0, a dequeued class's charge in an
    inserted update or in its own update within three cycles, restarts and
    mode changes that replace the stored credit by zero before the addend,
    saturation at both ends, and the crossing index. `config.cbs` is the
    mode as the selection sees it, a cycle after the register, and a
    change of `config.idle_slope` counts as a slope write. Its stored
    credits are the RTL's, which the scheduler testbench checks at every
    credit read.
11. `decide` takes the credit test from the count and the crossing index
    at the start of the cycle, and the fit from the latest start plus the
    guard band, the preamble, the 91 ns sample age, the rate margin of
    1000 ppm of the longest frame and the wire length's byte times.
    `tx_done(now)` anchors the latest start again when a frame is still
    outstanding. The decision itself is not cycle-exact.
12. A class is eligible only while fewer than `max_outstanding` frames are
    dequeued and not yet done, and the port is up. The drop rule marks
    every head frame that can never fit, in every cycle and regardless of
    that limit. The RTL drops one head frame at a time, so a testbench
    compares the set of dropped frames, not the cycle of each drop.
13. `start_delay_ns` is the start delay register. The sample age is
    `sample_age_ns`, 91 ns as in the RTL.
14. With `lookahead_ns` nonzero a close time later than now + lookahead is
    reported as now + lookahead, as the RTL's close-time lookahead does.
15. The tick conversion computes in 2^-32 ns and truncates to whole ns.

The model does not follow the RTL cycle by cycle. Gates are held closed
for the few cycles of a restart or list switch in the RTL and open at once
in the model, and the scheduler's decision pipeline is a few cycles long.
Checks are therefore made on outcomes: every frame against the close of
its class's gate, the order and content of frames, counters, and the
credit-paced rate over a window.

## 5 Tests

`make -C model test` builds the case runner and runs every file in
`tests/cases/refmodel/`. Each file holds commands and `expect KEY VALUE`
lines whose values were worked out by hand, with the arithmetic in the
comment above each one. The runner prints one line per file and ends with
`N passed, M failed`. It exits non-zero when a file fails, has no `expect`
line or holds a line it cannot parse. CI runs it as `refmodel_unit`.

`make -C model consistency` checks the gate queries against a scan of the
gate states at every nanosecond. It draws 200 random pairs of lists (up to
five entries, zero intervals, cycles of 20 to 200 ns, extensions), requests
a change at a random time, and compares `next_change` and `next_close` at
every ns, and `longest_window` of the final list over two cycles. A query
before the request is compared with a scan that lacks it. CI runs it as
`refmodel_gate_scan`. It failed, as it should, when two faults were put
into the model for a trial run (a close-time walk that stopped early while
a switch was pending, and a window that ignored the run across the cycle
end).

Byte strings are written as hex digits, `zN` (N zero bytes), `iN` (N bytes
counting up from 00) and `@NAME` (a frame defined earlier). The commands
are listed below with the keys they set.

| Command | Sets |
|---|---|
| `frame NAME BYTES...`, `keep NAME` | Defines a frame, or keeps the last `out` |
| `crc32 F`, `fcs F`, `check_fcs F`, `pad F`, `on_wire F`, `wire_length N` | crc32, out, fcs_ok, length, wire_length |
| `parse F` | valid, da, sa, ctag, vid, pcp, ethertype, rtag, seq, ptp |
| `mgmt_tag F SELECT TS COOKIE` | out |
| `rx_tag F PORT TYPE COOKIE SEC NS`, `report DA SA PORT COOKIE SEC NS`, `lane_sa L` | out, tag_round_trip, lane_sa |
| `set KEY VALUE` | Tagger, recovery and scheduler settings |
| `tx_entry I DA VID H`, `tx_fill N DA VID`, `tx_count N`, `tx_swap`, `tx_lookup DA VID` | sorted, hit, handle, index, reads |
| `tx_frame F`, `tx_end A B`, `tx_abort`, `tx_seq H`, `tx_counters` | kind, out, mask, tc, ts_req, cookie, handle, seq, reads, counters |
| `entry_words DA VID H` | words, entry_round_trip |
| `rx_entry`, `rx_fill`, `rx_count`, `rx_swap`, `rx_lookup` | As for the transmit table |
| `recover H SEQ NOW` | decision, pass, recov_seq, take_any, stamp, history_count |
| `rx_frame F PORT NOW [SEC NS]`, `sweep NOW`, `rx_reset H` | action, decision, out, tc, handle, seq, tagless |
| `rx_state H`, `rx_slot H SEQ`, `rx_counters H`, `lane_counters` | State, slot and counters |
| `gcl BASE CYCLE EXT`, `gcl_entry GATES INTERVAL [OP]` | Admin list |
| `gcl_change NOW`, `advance NOW`, `restart NOW` | change_time |
| `gates T`, `next_change T`, `next_close TC T`, `window TC`, `gate_state` | gates, next_change, next_close, window, cycle and switch state |
| `cbs TC SLOPE`, `strict TC`, `credit TC`, `set_credit TC V`, `cycles N OPEN WAITING`, `charge TC WIRE`, `handshake TC WIRE WAITING`, `index TC` | credit, index, count |
| `head TC WIRE`, `nohead TC`, `decide NOW`, `step NOW`, `tx_done [NOW]`, `sched_counters TC` | select, drop, eligible, start, end, outstanding, dequeued, dropped |
| `slope_reg BPS`, `slope_bps REG`, `frame_charge WIRE`, `min_slope WIRE WINDOW TOL`, `backlog TC WIRE CYCLES` | slope_reg, slope_bps, charge, min_slope, frames, bits, ideal_bits |
| `tick_time STICK SSEC SNS SFRAC TICK RATE` | sec, ns |
