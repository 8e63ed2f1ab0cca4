# release_6d43f68.md - make release for the held-frame check

`make release JOBS=12` ran on fresh clones with an empty build folder. The
RTL holds the check of frames held across a port disable (specification
section 9.2), the registered words-available flag of the async FIFO and
the registered early write of the SFD time. Four runs were started, each
on the commit that fixed what the one before found; the first three were
stopped once their finding was clear, to start the next. The run of
6d43f68 went through.

## Runs

| Commit | Fails that were not listed | Cause | Fix in the next commit |
|---|---|---|---|
| 519311f | none by the time it was stopped for the review's finding H1 | | a dropped frame stays outstanding until it is read out (9653d4e) |
| 9653d4e | `rel_postroute_lane`: clk_tx 117.36 MHz besides the listed clk_core miss | the SFD decision into the completion FIFO's early write enable, which the placer put 55 columns away beside its core-side reader (1.41 ns logic, 7.11 ns routing) | SFD time captured at the SFD and written a cycle later (3ee0dd1) |
| 3ee0dd1 | `rel_postroute_lane`: clk_tx 107.68 MHz; `doc_check` (the review table named two unit tests that the commit did not have yet) | the SFD decision into the clock enable of the 62 capture flops, placed beside the time base (1.08 ns logic, 8.20 ns routing) | the early write takes a free-running copy of tx_time (ac3e07d) |
| ac3e07d | `rel_postroute_lane`: clk_tx 116.54 MHz | the cut's plain synth_ecp5 merged the lane's tx local reset registers; one of them drove the LSR pins of both network MACs through an inverter placed between them (7.56 ns routing) | the cuts use flow/synth.tcl and the netlist pass (6d43f68) |
| 6d43f68 | none | | |

The CI suite passed inside the runs of ac3e07d (203 passed, one listed
miss) and 6d43f68. The seeds of 9653d4e, 3ee0dd1 and ac3e07d were stopped
in placement or early routing, so they give no routing figures.

## Results at 6d43f68

| Part | Result | Figures |
|---|---|---|
| make synth | pass | 68,699 LUT sites (82.1 %: 47,079 LUT4, 7,974 CCU2C, 1,418 DPR16X4), 45,033 FFs (53.8 %), 195 of 208 DP16KD, 2 MULT18X18D; 63 local reset registers, largest net 1,155 pins |
| CI suite | pass | 204 run, 203 passed, 1 listed miss (`sched_cbs_mode_credit`) |
| Release suite | pass but for the listed misses | `rel_postroute_lane` listed miss, `rel_postroute_full` listed miss, the other 15 pass |
| `rel_line_rate_1522`, `_64`, `_one_class` | pass | RX FIFO peak 531 of 539 words, host RX FIFO peak 3 of 32 |
| `rel_closed_window_200us` | pass | no gate violation, least slack 941 ns on A0 and B0 |
| `rel_cbs_accuracy_10ms` | pass | -0.078 % and +0.027 % at 1000 Mb/s, +0.128 % at 100 Mb/s |
| `rel_top_line_coverage` | pass | 91.00 % (3,583 of 3,915 lines) |
| `rel_fourstate_after_reset` | pass | no unknown output pin or control signal after reset |
| `rel_netlist_smoke`, `_catches_gate` | pass | flat netlist built in 857 s beside the other runs |
| `rel_postroute_partial` | pass | clk_core 90.86, clk_tx 134.86, RX 151.88 and 149.61 MHz; 74 crossing groups within bounds; timestamp error 9.29 and 9.27 ns against 16 |
| `rel_postroute_lane` | listed miss | clk_core 63.56 MHz against 78.125; clk_tx 140.43 and every RX clock met; 108 crossing groups within bounds |
| make seeds | FAIL | seeds 1 to 4 diverged, least overuse 6,233, 5,641, 4,983 and 5,641 wires at iterations 16 to 20, stopped by route_watch.py at 48,935, 54,496, 34,338 and 34,378; no routed design, crossing check or bitstream |
| make model | pass | recovery_msg 5,783,556 states (59 s); recovery_pipe 469,300, pipe_pairs 545,224, pipe_handles 1,639,100, pipe_time 2,230,904 states |

The lane cut's clk_core path runs from the head entry of B0's completion
FIFO, a distributed RAM read whose report and question bits decide its
ready, through the report arbiter to A0's completion read and into A0's
TX counter adder (15.73 ns, 12.76 of it routing). The question bit is new
in that path. At 12f6bb1 the cut missed at 70.32 MHz on the tagger, with
the cut's old synthesis.

    cdc_check: 108 crossing groups listed, all within bounds
    $glbnet$clk_core                                  63.56        63.56      78.12  MISSED
    $glbnet$clk_tx                                   140.43       140.43     125.00  met

The seeds diverged earlier and from a higher least overuse than at 12f6bb1
(1,355 to 2,582 wires), with the design 1,508 LUT sites larger.
runs/release_6d43f68.png is the placement of seed 3, the seed with the
least overuse. The run took about 71 minutes, longer than the 33 of
12f6bb1, because a clean-clone CI run shared the machine with its last
part.

    route_watch: stopped the run, diverged: overuse 34338 at iteration 49, least 4983 at iteration 19
    cdc_check: 74 crossing groups listed, all within bounds
    $glbnet$clk_core                                  90.86        90.86      78.12  met
    $glbnet$clk_tx                                   134.86       134.86     125.00  met

## Not run

The planted-fault table is not part of make release; CI runs it. No seed
routed, so the whole device has no clock figure, crossing check or
bitstream. Nothing was checked on hardware.
