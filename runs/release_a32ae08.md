# release_a32ae08.md - make release for the loss at a tx reset

`make release JOBS=12` ran once on a fresh clone of a32ae08 with an empty
build folder, in about 71 minutes, a clean-clone CI run sharing the machine
for 20 of them. The RTL differs from 6d43f68 in the egress queue alone. A
frame that the queue holds when the MAC's tx_up falls is read to its end
without a word reaching the TX FIFO, and the next frame is taken only then
(specification section 3.3). Before the change such a frame was written
into the TX FIFO's next session and left the pins while every gate was
closed. The selection also flags a completion with no frame outstanding in
simulation.

## Results at a32ae08

The results of each part of the run are given in the following table.

| Part | Result | Figures |
|---|---|---|
| make synth | pass | 68,720 LUT sites (82.2 %: 47,100 LUT4, 7,974 CCU2C, 1,418 DPR16X4), 45,021 FFs (53.8 %), 195 of 208 DP16KD, 2 MULT18X18D |
| CI suite | pass | 208 run, 207 passed, 1 listed miss (`sched_cbs_mode_credit`) |
| Release suite | pass but for the listed misses | `rel_postroute_lane` and `rel_postroute_full` listed misses, the other 15 pass |
| `rel_line_rate_1522`, `_64`, `_one_class` | pass | RX FIFO peak 531 of 539 words, host RX FIFO peak 3 of 32 |
| `rel_closed_window_200us` | pass | no gate violation, least slack 941 ns on A0 and B0 |
| `rel_cbs_accuracy_10ms` | pass | -0.078 % and +0.027 % at 1000 Mb/s, +0.128 % at 100 Mb/s |
| `rel_top_line_coverage` | pass | 91.00 % (3,599 of 3,920 lines) |
| `rel_fourstate_after_reset` | pass | no unknown output pin or control signal after reset |
| `rel_netlist_smoke`, `_catches_gate` | pass | flat netlist built in 1,377 s beside the other runs |
| `rel_postroute_partial` | pass | clk_core 90.86, clk_tx 134.86, RX 151.88 and 149.61 MHz; 74 crossing groups within bounds; timestamp error 9.29 and 9.27 ns against 16 |
| `rel_postroute_lane` | listed miss | clk_core 70.76 MHz against 78.125; clk_tx 138.70 and every RX clock met; 108 crossing groups within bounds |
| make seeds | FAIL | seeds 1 to 4 diverged, least overuse 3,842, 5,862, 5,247 and 4,586 wires at iterations 18 to 21, stopped by route_watch.py at 23,020, 54,365, 39,918 and 47,021; no routed design, crossing check or bitstream |
| make model | pass | recovery_msg 5,783,556 states (60 s); recovery_pipe 469,300, pipe_pairs 545,224, pipe_handles 1,639,100, pipe_time 2,230,904 states |

The change costs 21 LUT sites against 6d43f68. The partial cut holds no
egress queue, and its figures are those of 6d43f68.

The lane cut's clk_core path now runs from B0's speed register in its MAC
through B0's selection to the clock enable of the discard class in B0's
queue. The placer put the register 54 rows away from the selection. The
completion FIFO path that set 63.56 MHz at 6d43f68 no longer leads.

    clk-to-q  0.46  0.46 Source u_lane.g_port[1].u_mac.u_mac.u_regs.speed_1g_TRELLIS_FF_Q.Q
    routing   4.06  4.52 Net u_lane.net_speed_1g[1] (74,27) -> (58,81)
    setup     0.00 14.13 Source u_lane.g_port[1].u_queue.u_pool.discard_tc_..._TRELLIS_FF_Q.CE
    2.33 ns logic, 11.80 ns routing
    $glbnet$clk_core                                  70.76        70.76      78.12  MISSED
    $glbnet$clk_tx                                   138.70       138.70     125.00  met

The seeds diverged as at 6d43f68, from a least overuse of 3,842 to 5,862
wires against 4,983 to 6,233 there. runs/release_a32ae08.png is the
placement of seed 1, the seed with the least overuse.

    route_watch: stopped the run, diverged: overuse 23020 at iteration 51, least 3842 at iteration 21

## Out of context

The egress queue alone met 120.76 and 113.90 MHz on seeds 1 and 2 at
104 MHz, against 114.40 and 112.42 before the change (runs/ooc_lane.md).

## Not run

The planted-fault table is not part of make release, and CI runs it. No
seed routed, so the whole device has no clock figure, crossing check or
bitstream. Nothing was checked on hardware.
