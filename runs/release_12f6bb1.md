# release_12f6bb1.md - make release on clean clones of the async FIFO handshake

`make release JOBS=12` ran three times on fresh clones with an empty build
folder, each on the commit that fixed what the one before found. The RTL
holds the window rule, the disable and tx-reset fixes, the out-of-order
count and the async FIFO reset handshake of specification section 3.2.
Each run took about 33 minutes (lint, make synth under the tests' lock,
then the CI suite, the release suite, the four seeds and the Murphi models
side by side). make exited 2 each time, because no seed routed.

## Runs

| Commit | Fails that were not listed | Cause | Fix in the next commit |
|---|---|---|---|
| 367a80c | `rel_fourstate_after_reset` (32,000 of 32,000 samples with unknown TX pins) | the write pointers have no reset; the read side sampled their unknown copy in the cycle that the write side offered, so its state went unknown, and the TX MAC no longer hides its pins behind a registered enable | the hold after reset (b44829f, ec200eb) leaves the pointers cleared long before the offer |
| 367a80c | `rel_postroute_partial` (clk_core 76.33 MHz, time base command path, 10.98 of 13.10 ns routing) | placement | none; it passed at ec200eb and 12f6bb1 |
| 367a80c | `rel_postroute_lane` (clk_tx 124.52 MHz besides the listed clk_core miss) | host MAC tx reset through a LUT into a FIFO link synchronizer, 7.01 ns routing | none; met at ec200eb and 12f6bb1 |
| ec200eb | `rel_postroute_partial` (clk_tx 120.92 MHz) | the completion FIFO's w_running was decoded from the link state into the push and 66 RAM write enables (3.53 ns route) | w_running from a register (12f6bb1) |
| 12f6bb1 | none | | |

## Results at 12f6bb1

| Part | Result | Figures |
|---|---|---|
| make synth | pass | 67,191 LUT sites (80.3 %: 45,871 LUT4, 7,824 CCU2C, 1,418 DPR16X4), 44,202 FFs (52.8 %), 195 of 208 DP16KD, 2 MULT18X18D; 63 local reset registers, largest 1,142 pins |
| CI suite | pass | 196 run, 195 passed, 1 listed miss (`sched_cbs_mode_credit`) |
| Release suite | pass but for the listed misses | `rel_postroute_lane` listed miss, `rel_postroute_full` listed miss, the other 15 pass |
| `rel_line_rate_1522`, `_64`, `_one_class` | pass | RX FIFO peak 531 of 539 words, host RX FIFO peak 3 of 32 |
| `rel_closed_window_200us` | pass | |
| `rel_cbs_accuracy_10ms` | pass | -0.078 % and +0.027 % at 1000 Mb/s, +0.128 % at 100 Mb/s |
| `rel_top_line_coverage` | pass | 91.00 % (3,492 of 3,822 lines) |
| `rel_fourstate_after_reset` | pass | 32,000 samples, no unknown output pin or control signal; the run without reset is caught |
| `rel_netlist_smoke`, `_catches_gate` | pass | flat netlist built in 763 s beside the other runs |
| `rel_postroute_partial` | pass | clk_core 92.34, clk_tx 137.14, RX 139.86 and 160.46 MHz; 74 crossing groups within bounds; timestamp error 9.40 and 9.69 ns against 16 |
| `rel_postroute_lane` | listed miss | clk_core 70.32 MHz against 78.125 (tagger parse into the key RAM write enable, 11.77 of 14.22 ns routing); clk_tx 132.50 and every RX clock met; 106 crossing groups within bounds |
| make seeds | FAIL | seeds 1 to 4 diverged, least overuse 2,079, 2,192, 2,582 and 1,355 wires, stopped by route_watch.py at 20,431, 23,215, 20,472 and 9,483; no routed design, crossing check or bitstream |
| make model | pass | recovery_msg 5,783,556 states (60 s); recovery_pipe 469,300, pipe_pairs 545,224, pipe_handles 1,639,100, pipe_time 2,230,904 states |

The seeds of the earlier runs diverged as well: least overuse 1,038, 1,118,
975 and 517 wires at 367a80c, and 910, 2,707, 1,417 and 1,390 at ec200eb.
runs/release_12f6bb1.png is the placement of seed 4 at 12f6bb1.

    route_watch: stopped the run, diverged: overuse 9483 at iteration 59, least 1355 at iteration 29
    cdc_check: 74 crossing groups listed, all within bounds
    $glbnet$clk_core                                  92.34        92.34      78.12  met
    $glbnet$clk_tx                                   137.14       137.14     125.00  met

## Out of context

The network and host MACs were timed alone with flow/ooc.sh (RX and tx 166,
core 104 MHz) at 12f6bb1 on seeds 1 and 2.

| Unit | Seed | RX | tx | core |
|---|---:|---:|---:|---:|
| Network MAC | 1 | 176.49 | 161.81 | 120.92 |
| Network MAC | 2 | 176.58 | 151.49 | 123.43 |
| Host MAC | 1 | 204.46 | 195.16 | 122.47 |
| Host MAC | 2 | 213.40 | 190.01 | 131.04 |

The network MAC's tx clock misses the unit target on both seeds, on the TX
FIFO's empty compare into its read pointer enable (six LUT levels, 4.89 of
6.60 ns routing). The same RTL without the registered w_running reached
189.57 and 189.04 MHz, and at ec200eb, before the drain terms were gated,
157.46 and 159.62 MHz. The full device runs tx at 125 MHz.

## Not run

The planted-fault table is not part of make release; CI runs it. No seed
routed, so the whole device has no clock figure, crossing check or
bitstream. Nothing was checked on hardware.
