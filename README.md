# palomar-tsn

palomar-tsn is the FPGA image of a three-host TSN end station on a Lattice
LFE5U-85F, speed grade 7, CABGA554, written in SystemVerilog. Each of three
host processors connects over RGMII, MAC to MAC, and gets a redundant pair
of network ports at 1000 or 100 Mb/s. On transmit the device identifies up
to 512 streams per host, inserts an IEEE 802.1CB R-TAG with a per-stream
sequence number and writes each frame to both ports. Every network port has
eight classes behind a gate control list run from PTP time, credit-based
shapers and strict priority. On receive, per-stream vector recovery drops
duplicates. The network MACs timestamp at the SFD, and a system MCU reaches
every register over SPI.

The design is three identical lanes that share one time base, one register
file and one clock plan. doc/specification.rst describes it as a datasheet,
doc/interface.rst gives the pins, the SPI protocol, the register map and
the in-band tags, and doc/design_review.rst holds the review table.

## Building and testing

The test command is

    make ci

which is what `.ci/run` calls after installing what it uses. It lints the
RTL with Verilator, runs every test listed in `tests/ci.d/*.list` (unit
testbenches, the reference model's hand-worked cases, the document checks,
the routed-check self-tests and the short top-level testbench), synthesizes
the whole design with Yosys and packs it with nextpnr-ecp5 (`--pack-only`)
beside the tests, and runs the planted-fault table `tests/mutants.tsv`,
each of whose faults must be caught by its check.

| Target | What it does | In CI |
|---|---|---|
| `make lint` | Verilator lint of the whole design | yes |
| `make test` | `scripts/run_tests.py --suite ci` | yes |
| `make synth` | Yosys `read_slang` and `synth_ecp5 -nowidelut` of `palomar_top`, with the carry-chain mapping of `flow/carry_map.v` and the netlist pass of `scripts/netlist_tune.py` | yes |
| `make pack` | nextpnr-ecp5 `--pack-only` for the LFE5U-85F-7 CABGA554 | yes |
| `make mutants` | plants each listed fault in a copy and demands a failing check | yes |
| `make area` | synthesizes each major unit alone and lists its cells | no |
| `make model` | Murphi models of vector recovery (rumur), and their seeded faults with `make -C models seeded` | no |
| `make pnr SEED=n` | place and route (with `flow/route_globals.py` for the clock nets that nextpnr skips), routed crossing check, placement picture, ecppack; the committed seed is 2, on which the RTL of f143d26 routed; flow/route_watch.py stops a run whose router2 overuse has diverged or that passes PNR_HOURS (4) | no |
| `make seeds` | place and route on seeds 1 to 4 side by side (`flow/seeds.sh`), each seed's verdict, summary and crossing report in build/pnr/seeds.txt; fails if any seed fails | no |
| `make test-release` | full-length tests, line coverage, four-state run, routed checks | no |
| `make release` | all of the above from a clean checkout | no |

`scripts/run_tests.py` runs the listed tests in parallel and ends with a
line `N passed, M failed`. A test that fails for a reason in the design
stays in the list and gets a line in `tests/known_failures.txt`, followed
by `expect REGEX` lines that its log must contain and `reject REGEX` lines
that it must not. Such a listed miss does not fail the run if its log
matches, and a listed test that passes, or fails in another way, does.

The tools are those of the machine image: Yosys 0.69 with `read_slang`
built in, Verilator 5.046, nextpnr-ecp5 0.11.1 with ecppack, Icarus
Verilog 13, and g++ 12. `make model` needs Debian's `rumur`. Icarus runs
the design as Yosys elaborates it, so the RTL is written in the subset that
Yosys and Verilator accept.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | the design: pkg (formats and address map), common, ecp5 (primitive wrappers), mac, lane, queue, sched, recovery, sys, top |
| model/ | the bit-exact C++ reference model and its case runner |
| models/ | Murphi models of the recovery protocol and pipeline |
| tb/ | unit testbenches (tb/unit), the top-level Verilator testbench (tb/top), the four-state run (tb/fourstate) |
| tests/ | test lists, known failures, planted faults, hand-written cases |
| flow/ | synthesis, place and route, pin constraints, out-of-context timing |
| scripts/ | test runner, report parsers, routed crossing check, generators |
| doc/ | specification, interface, review table, register tables |
| runs/ | records of the runs that decided something |

## Status

The figures below name the commit and the run that made them. Run records
are in runs/; the CI suite's own log is written to build/tests/ci/.

| Item | State | Figure | Commit and run |
|---|---|---|---|
| Specification, interface document, review table (R1 to R10, S1 to S3, T1 to T12, U1 to U3, H1 to H3, L1 to L6) | written, checked by `doc_check` | every registered test is in the test plan | `make test` |
| Murphi models of recovery (`make model`) | pass; every seeded fault caught | recovery_msg 5,783,556 states in 60 s; recovery_pipe 469,300 (9 s), pipe_pairs 545,224 (13 s), pipe_handles 1,639,100 (60 s) and pipe_time 2,230,904 states (36 s) beside the other release runs; five seeded faults caught | a32ae08 release run for the searches (the same state counts at 6d43f68); seeded faults c5cf8b3 and 58008f9, doc/recovery_model.rst |
| Reference model unit tests | pass | hand-worked case files and a nanosecond scan of the gate queries | `refmodel_unit`, `refmodel_gate_scan` |
| CI suite (`make test` within `.ci/run`) | pass | 208 run, 207 passed, 0 failed, 1 listed miss (`sched_cbs_mode_credit`) | clean clone of 674b689, empty HOME, `bash .ci/run` |
| Whole CI run (`bash .ci/run`: install, lint, tests beside synthesis and pack, planted faults) | pass | 20 min 11 s at 674b689, beside a release run | clean clone of 674b689, empty HOME, `bash .ci/run` |
| Planted faults (`make mutants`) | pass | 4 of 5 caught, M002 listed as equivalent | tests/mutants.tsv, clean clone of 674b689, empty HOME, `bash .ci/run` |
| Whole-design synthesis (`make synth`) | fits | 68,720 LUT sites (82.2 %: 47,100 LUT4, 7,974 CCU2C, 1,418 DPR16X4), 45,021 FFs (53.8 %), 195 of 208 DP16KD, 2 MULT18X18D; 63 local reset registers, the largest on 1,155 flip-flops | a32ae08 release run |
| Whole-design synthesis before the loss at a tx reset | fits | 68,699 LUT sites (82.1 %), 45,033 FFs, 195 DP16KD | 6d43f68 release run |
| Whole-design synthesis before the held-frame check and the registered FIFO flags | fits | 67,191 LUT sites (80.3 %), 44,202 FFs, 195 DP16KD | 12f6bb1 release run |
| Whole-design synthesis before the async FIFO handshake, the window rule and the port_up split | fits | 65,816 LUT sites (78.7 %), 43,716 FFs, 195 DP16KD; 68,832 TRELLIS_COMB after packing (82 %); 22,869 flip-flops on 337 LSR nets; 948 register-copy bits | 0abc334 |
| Whole-design synthesis before the register copies and the small clears | fits | 65,349 LUT sites (78.1 %), 43,368 FFs, 195 DP16KD, 592 LSR nets | 72205a0 |
| Whole-design synthesis before the selection rework | fits | 58,931 LUT sites (70.5 %), 39,675 FFs, 195 DP16KD | 238e4e5, runs/pnr_closure.md |
| Whole-design synthesis at the start of the routing work | fits, does not route | 62,032 LUT sites (74.2 %), 68,582 TRELLIS_COMB (82 %) after packing | 3ffb535, runs/pnr_full_3ffb535.md |
| Whole-device routing, RTL of f143d26 with the floorplan | routed on seeds 1 to 4, bitstreams packed | router2 converged at iterations 112, 129, 123 and 110; routed crossing check 247 groups within bounds on every seed; timestamp transfer error at most 12.42 ns (16) | netlist of f143d26 with the netlist pass of 2ab1988, flow of 27b14e7, runs/pnr_floorplan.md |
| Whole-device clocks, RTL of f143d26 with the floorplan | missed | clk_core 61.39 to 63.07 MHz (78.125), clk_tx 88.15 to 96.45 MHz (125), h_rxc[1] 118.39 to 121.08 MHz on seeds 1, 2 and 4 (125); seed 3 meets every RX clock | same runs; second analysis with every sink routed (aa91e7d) |
| Whole-device routing, current RTL | not converged | release run of a32ae08: seeds 1 to 4 diverged, least overuse 3,842, 5,862, 5,247 and 4,586 wires, stopped by route_watch.py at 23,020, 54,365, 39,918 and 47,021; 6d43f68: seeds 1 to 4 diverged, least overuse 6,233, 5,641, 4,983 and 5,641 wires, stopped by route_watch.py at 48,935, 54,496, 34,338 and 34,378; 12f6bb1: least 2,079, 2,192, 2,582 and 1,355; 367a80c: least 1,038, 1,118, 975 and 517; ec200eb: least 910, 2,707, 1,417 and 1,390. Closure attempts 1 to 4 (238e4e5 to 03cfd99) in runs/pnr_closure.md, best least overuse 290 (03cfd99, seed 2) | runs/release_a32ae08.md, runs/release_6d43f68.md, runs/release_12f6bb1.md, runs/pnr_closure.md |
| Out-of-context timing, network and host MAC (rx and tx 166, core 104 MHz) | met on seeds 1 and 2 | ac3e07d: network RX 191.39 and 176.03, tx 176.90 and 185.01, core 127.63 and 130.07 MHz; host RX 184.20 and 198.77, tx 198.85 and 196.23, core 128.90 and 126.28 MHz. The network MAC's tx clock missed at 3d45846 (161.81 and 151.49 MHz) | runs/ooc_mac.md |
| Out-of-context timing, vector recovery (104 MHz) | met on seeds 1 and 2 | 121.20 and 124.95 MHz | 852758f, runs/ooc_recovery.md |
| Out-of-context timing, scheduler (104 MHz) | met on seeds 1 and 2 | whole scheduler with the held-frame question of 9653d4e 117.62 and 111.05 MHz (the same RTL as ac3e07d); with the window rule of c8c17bc 115.17 and 112.69 MHz; gate engine 139.35 and 138.33 MHz at ee7901d | runs/ooc_sched.md |
| Selection loop, any change to a fresh decision (`sched_loop_*`) | met | at most 7 cycles from a dequeue, 3 from a head arrival, 1 from a gate opening or closing, 4 from a credit reaching zero, 2 from a class-mode change, against 7 | bf8bdb3, `sched_loop_*` |
| Out-of-context timing, egress and host queues (104 MHz) | met on seeds 1 and 2 | egress with the tx_up loss of c494265 120.76 and 113.90 (114.40 and 112.42 at dc02579); host 111.15 and 119.96 MHz at 4f323a1 | c494265, dc02579 and 4f323a1, runs/ooc_lane.md |
| Out-of-context timing, time base (tx 166, core 104 MHz) and tagger (104 MHz) | met on seeds 1 to 3 | time base tx 183.55, 179.47, 172.86 and core 146.89, 147.56, 135.52 MHz; tagger 117.2, 113.1, 121.1 MHz | be0fb14 and 41368d5, runs/postroute_checks.md, runs/ooc_sys.md, runs/ooc_lane.md |
| Line rate with maximum frames (`rel_line_rate_1522`) | pass | RX FIFO peak 531 words against the 539-word budget, no overflow; host RX FIFO peak 3 of 32 words | a32ae08 release run; 6d43f68, 12f6bb1 and earlier |
| Line rate with 64-byte frames and in one class (`rel_line_rate_64`, `rel_line_rate_one_class`) | pass | | a32ae08 release run; 6d43f68, 12f6bb1 and earlier |
| 200 us closed window at 60 % load (`rel_closed_window_200us`) | pass | no gate violation, least slack 941 ns | a32ae08 release run; 6d43f68, 12f6bb1 and earlier |
| CBS accuracy over 10 ms (`rel_cbs_accuracy_10ms`) | pass | -0.078 % and +0.027 % at 1000 Mb/s, +0.128 % at 100 Mb/s | a32ae08 release run; the same at 6d43f68, 12f6bb1 and 03cfd99 |
| No frame crosses a gate close after a port disable (`top_disable_held_*`, `sched_held_question`, `mac_net_held_question`) | pass | a frame held across a disable is dropped and counted in WINDOW_DROPS when it no longer fits (enable 10 us into the closed window, 736 ns before the close) and leaves 214 ns after an enable 30 us into its window; no frame behind a dropped one crosses the close at the derived start delay and guard band | CI suite at 674b689, specification section 9.2 |
| No frame starts after a tx reset while the gates are closed (`top_tx_reset_no_late_frame`, `unit_egress_tx_reset`) | pass | 24 soft tx resets across the 672 ns period of 64-byte frames on A2: none of the frames dequeued before a reset starts after it, at most 2 lost per reset; on the RTL of dc02579 two or three stale frames per run left whole while every gate was closed, on six seeds | CI suite at 674b689, specification section 3.3 |
| Latency, host to both ports (`top_latency_limits`) | within the 4 us and 1 us limits | 0.85 us at 1000 Mb/s, worst 1.48 us, copies at most 0.65 us apart | 5ddbe16, specification section 14.3 |
| Line coverage of the top-level testbench (`rel_top_line_coverage`) | 91.00 % | 3,599 of 3,920 lines | a32ae08 release run (3,583 of 3,915 at 6d43f68) |
| Netlist smoke test (`rel_netlist_smoke`) | pass, on the flat netlist that nextpnr places | top_smoke on build/synth/palomar_top.json built flat with Verilator: build 1,377 s beside the release run (limit 3,600 s); a changed gate is caught (`rel_netlist_smoke_catches_gate`) | a32ae08 release run; 857 s at 6d43f68 |
| Release run (`make release` on a clean clone) | ran; make exited 2 on the seeds | about 71 min beside a CI run; lint, synthesis, CI suite (207 passed, 1 listed miss), release suite (15 passed, 2 listed misses), models pass; no seed routed, so no bitstream | a32ae08, runs/release_a32ae08.md; 6d43f68, runs/release_6d43f68.md; 12f6bb1, runs/release_12f6bb1.md; v1.0 at 03cfd99, runs/release_03cfd99.md |
| Four-state run after reset (Icarus, `rel_fourstate_after_reset`) | pass | no unknown output and no unknown control signal between the units over 32,000 samples; the run without reset is caught. It failed at 367a80c, whose FIFO read side sampled the unreset write pointers in the cycle of the offer | a32ae08 release run; 6d43f68 |
| Routed crossing and timestamp checks on the partial cut (`rel_postroute_partial`) | pass | 74 crossing groups within bounds, timestamp error 9.29 and 9.27 ns against 16, every clock of the cut met (clk_core 90.86, clk_tx 134.86 MHz); the cuts are synthesized with flow/synth.tcl since 6d43f68 | a32ae08 release run; the same at 6d43f68 |
| Routed crossing and timestamp checks on the lane cut (`rel_postroute_lane`) | crossings pass, clk_core misses (listed) | 108 crossing groups within bounds; clk_core 70.76 MHz (78.125), clk_tx 138.70 MHz (125), every RX clock met | a32ae08 release run; 63.56 MHz at 6d43f68 |

## Known issues

Every missed target, failing test, unbuilt part and known weakness is in
this one list.

1. **No core or tx clock meets its target on the whole device, and the
   current RTL has not routed; four closure attempts are recorded.** The
   best routed figures are those of the RTL of f143d26 with the
   floorplan, on seeds 1 to 4: clk_core 61.39 to 63.07 MHz against
   78.125, clk_tx 88.15 to 96.45 against 125, and h_rxc[1] 118.39 to
   121.08 against 125 on three seeds (runs/pnr_floorplan.md). Their worst
   paths left one lane's band for another through registers that one
   source drove into several bands. The four attempts on later RTL
   (runs/pnr_closure.md) did not converge in router2: the local reset
   registers (238e4e5, seeds 1 and 2), the data registers without reset
   and the new selection (72205a0, seeds 1, 3 and 4), the register
   copies with the small synchronous clears in the logic (0abc334, seeds 1
   to 4 of its release run, least overuse 779 to 1,375 wires, then four
   times that), and the B port's EBRs mirrored after router2's heatmap put
   76 % of the congestion in one B scheduler at the die's edge (03cfd99,
   the v1.0 release run, least overuse 290 to 985). For 03cfd99 the best
   figures are the placement estimates (clk_core up to 66.72 MHz, clk_tx
   up to 90.04 MHz). The RTL of 12f6bb1 (the async FIFO handshake, the
   window rule and the port_up split) was 1,375 LUT sites larger than
   03cfd99 and routed worse, every seed diverging with least overuse
   1,355 to 2,582 wires (runs/release_12f6bb1.md). The RTL of 6d43f68,
   with the held-frame check, is 1,508 LUT sites larger again, and in its
   release run every seed diverged earlier, from least overuse 4,983 to
   6,233 wires at iterations 16 to 20 (runs/release_6d43f68.md). The
   current RTL (a32ae08, 21 LUT sites more) diverged from least overuse
   3,842, 5,862, 5,247 and 4,586 wires at iterations 18 to 21
   (runs/release_a32ae08.md). Its routed cuts, synthesized as the device
   is: the partial cut meets every clock, the lane cut misses clk_core at
   70.76 MHz on a path from one port's speed register in its MAC, placed
   54 rows away, through that port's selection into its queue's discard
   logic, 11.80 of 14.13 ns of it routing. What limits the device is its
   fill (82.2 % of its LUT sites before packing), the control
   registers' resets on 63 fabric nets of up to 1,155 pins, and half the
   flip-flops not paired with their LUT. `rel_postroute_full` and
   `rel_postroute_lane` are listed misses, no bitstream of the current RTL
   exists, and the release rule of the committed seed and one of three
   others is not met.
2. **Routing has not converged with the resets on fabric routing.** Every
   unit takes each domain reset through a local register of its own
   (specification section 3.5, 1153a08), and no reset uses a primary
   network. Seed 2 of the RTL of 2e60ee4, before its RX MAC change, reached
   a least overuse of 574 wires and then rose (runs/reset_local_2e60ee4.md).
   Before the local registers, router2 converged on 4 of 8 runs with the
   merged core reset on a primary network and on none of 8 with it on
   fabric routing (runs/pnr_full_174806b.md, runs/pnr_full_25ea0e7.md).
   Since 0abc334 the clears of synchronous reset nets under eight
   flip-flops are built into the logic, so 337 LSR nets reach the slices
   (592 at 72205a0): 63 local reset nets with 13,889 flip-flops, 157
   synchronous nets of 8 to 105 flip-flops and the async FIFO resets. The
   routing of attempt 3 still diverged.
3. **nextpnr-ecp5 0.11 leaves clock nets unrouted without a message** when
   more than eight of them also drive EBR clocks or the PLL input.
   flow/route_globals.py routes them after routing, in the same way as
   nextpnr's global router, from the Trellis tap and spine tables, and
   flow/retime.py then has nextpnr time the finished design again with
   every sink walked back to its driver; report.json is that analysis
   (aa91e7d). nextpnr-ecp5 0.11 gives every net on a global network zero
   delay, routed or not, and the device's timing data has no delays for
   the global network, so the second analysis gives the same figures. The
   summed default switch delays (0.25 to 0.34 ns from buffer to clock pin,
   skew at most 0.09 ns) are model figures; the real insertion delay and
   skew are unknown, and nothing was checked on hardware. A written
   routed.json cannot be timed again by loading it, because nextpnr
   re-routes some arcs on load, so the analysis runs inside the routing
   run.
4. **The carry-chain mapping and the netlist pass rest on proofs of small
   cases.** flow/carry_map.v and the carry-in step of
   scripts/netlist_tune.py are proven equal to the RTL by SAT for adders,
   subtractors and compares of 5 to 33 bits, and simulated; that a chain
   may start on a half whose LUT4 is 0 with its carry-in unconnected rests
   on nextpnr's own feed-in cell using the same property. The netlist pass
   no longer splits resets or inserts clock buffers (1153a08). make area
   and flow/ooc.sh use the stock carry mapping.
5. **Several units stay above the architecture's estimates, and the design
   grew to 82 % of the device.** The scheduler takes 4,595 LUT sites per
   port at 5ddbe16 against 1,700 estimated (3,451 before the selection
   rework), the egress queue 1,239 and the host queue 1,046 after the EBR
   moves (6051ee9), recovery 1,774 per lane against 1,600. Earlier area
   passes missed their own targets (gate engine 1,907 for 1,300, register
   block 635 for 500, recovery 1,762 for 1,700), and runs/ooc_sched.md and
   runs/ooc_recovery.md say why. make synth reports 68,720 LUT sites at
   a32ae08 (82.2 %), against 68,699 at 6d43f68, 67,191 at 12f6bb1, 65,349 at 72205a0 and
   57,818 at 25ea0e7. The check of held frames adds 163 LUTs to each
   scheduler (runs/ooc_sched.md).
6. **Frame preemption exceeds the tenth of the first release in LUT
   sites.** The EBR moves of specification section 15.10 are built
   (6051ee9): the egress page links and frame list share one 640 x 36 RAM
   of two EBRs per port, and the host RX FIFO is 32 words of distributed
   RAM; make synth reports 195 of 208 DP16KD and 59,238 LUT sites, 1,277
   more than before the moves (the estimate was about 560). Host frames
   arriving in the 13.1 us after a core reset, while the tagger
   initializes, are lost and counted (`top_host_frames_after_core_reset`);
   only a first frame that fits the 32-word FIFO is kept. Section 15,
   corrected after its review, sizes preemption at 6 EBRs (201 in all,
   within the tenth) and about 7,340 LUT sites, about 930 over the tenth of
   about 6,407. A variant with one TX FIFO per MAC would fit but loses
   line rate for preemptable frames at 1000 Mb/s and the express wait
   bound, so section 15.9 records the conflict with its arithmetic.
   Preemption is not built, its figures are estimates, and the corrected
   plan has not had a second review.
7. **The selection ranks the eight classes within one interframe gap, but
   is larger than estimated.** Every class is evaluated in every core
   cycle. The `sched_loop_*` tests measure at most 7 cycles from a
   dequeue, 3 from a head arrival, 1 from a gate opening or closing, 4 from
   a credit reaching zero and 2 from a class-mode change (bf8bdb3), and the
   fit allows 91 ns for the age of its time sample. The selection takes
   2,073 LUT sites against 1,741 estimated, and the scheduler 4,595 per
   port at 5ddbe16 against 3,451 before, about 6,900 more over the six
   ports. A credit that turns with a crossing index of none while two
   inserted charges delay its class's update reaches the decision in 7
   cycles, and a tx_done that leaves a frame outstanding holds the
   decision for up to 9; both are derived, not measured.
   `sched_cbs_mode_credit` is a listed miss: it expects a frame dequeued
   while its class is strict to be charged after the switch back to CBS,
   which section 9.1 now excludes. The scheduler testbench's assertion on
   the credit at a dequeue checks the stored credit, which is stricter
   than section 9.1 (earned slopes not yet stored count), and is
   simulation, not a proof.
8. **Gate engine timing.** The next list entry is ready 10 to 15 core
   cycles after a gate change and each zero-interval entry passed adds 5,
   so entries shorter than that make later gate changes late (close limits
   stay exact). The lookahead walker passes one entry every 8 core cycles,
   so a class open across many short entries sees a shorter lookahead and
   its long frames wait, never crossing a close. A restart takes about 70
   cycles plus 8 per entry walked (up to about 27 us with a full list). Two
   rare change requests fall back to a restart with all gates closed, one
   of which was not simulated. With the time 2^35 ns or more before the
   oper base the engine restarts every 1.05 ms. After a switch the admin
   window reads the old oper list. From a change request to the next gate
   change, limits are lowered to the current time until the walk finds
   the closes again (section 8.2); the exact limit check of the
   `sched_gcl_*` tests leaves that interval out, and counting it,
   `sched_gcl_random` finds 7 such segments. The limits after a restart or
   list switch, which stayed at the reopening time for the whole first
   segment, are exact since ee7901d.
9. The floorplan (flow/floorplan.py) holds only the EBRs and multipliers
   to their lane bands, placed before the placer runs, because the static
   placer of nextpnr 0.11 checks regions only at its last legalization,
   which did not finish in 57 minutes with all lane logic held, and the
   HeAP placer did not finish one iteration in 15 minutes. The share of
   each lane's logic in its band is reported (93.3, 73.5 and 90.7 % on the
   netlist of 25ea0e7, seed 2, runs/pnr_floorplan.md). Registers fed from
   one source and read across the lanes (the time base's core time and tx
   time, the tick bus, each tagger's write word to both ports' queues) are
   stretched by the bands.
10. Handles released at a bank swap are reset by the MCU, not by hardware.
    The recovery reset timer counts core-clock milliseconds, not PTP time
    (expiry up to about 1 ms early or 0.84 ms late), and the timeout must
    exceed the largest path difference (found by the message model). Words
    4 and 5 of each handle's history are not cleared after a core reset; the
    TakeAny flag makes them void, but a four-state run shows them unknown
    until the handle's first pass. Recovery's data registers without reset
    start unknown until their first load. After a core reset, a
    stream-table entry whose words 0 and 1 were not written by the MCU
    gets an unknown key (the staging registers lost their reset, 74c7a55);
    the interface document does not say what a lone word-2 write does. The merge now runs at most one
    frame ahead of the lookup, which only the line-rate tests exercise, and
    no test covers the guard that keeps a lane counter from being picked
    again while it is read.
11. The history of 256 frames covers a path difference of up to 255 frames of
    one stream (306 us at one frame per 1.2 us); beyond it a rejoined port's
    frames are rogue and a later cut of its partner loses frames until the
    reset timeout. The Murphi engine model checks two handles only with one
    slot per word, and never the history at its full 256 slots.
12. Receive tags read 16 to 20 ns and transmit reports 24 ns before the SFD
    at the pin; the 100 Mb/s receive offset has not been measured at the
    pins.
13. The reference model's decisions are not cycle-exact: checks against
    them are on outcomes, with the selection's rotation and decision age
    allowed for. Its credits are, and every credit read in the scheduler
    testbench must equal the model's.
14. The routed crossing check takes cell delays as constants and names
    synchronizers and held registers by pattern. Testbench checks bound
    into every time base and MAC assert that held registers are copied only
    under their toggle and that static settings change only after 16 core
    cycles of disable (bfa7636). RGMII receive closes by 0.07 and 0.06 ns
    on a routed test design with an 81-step input delay
    (postroute_io_budget_fixture at da950aa), and only within an assumed
    delay of 1.5 to 2.5 ns for the DCC and primary clock network, of which
    the routed design gives only the pips (0.30 ns) and no timer here
    models the rest; the whole device has not been routed with the delay,
    and nothing was measured on hardware. The time base's core copy
    adds the nominal 12.8 ns increment in the cycle that takes the
    snapshot, under 0.07 ns off at 1000 ppm.
15. The four-state run keeps the RX domains in reset for its whole length,
    because the clock monitors need 1 ms of stable clock. Until the clear
    after reset writes the selection's zero slope words (about 24 cycles),
    strict classes' credits are unknown in it; they do not reach a control
    output.
16. The default frame limit is 1,528 bytes for every MAC (637526c). A host
    frame of 1,523 to 1,528 bytes is accepted and leaves at up to 1,534
    bytes, within a partner's 1,536, unless the MCU sets the host MAC's
    limit to 1,522. A speed write to an enabled port can cut a frame being
    received. The PHY resets rely on board pull-downs during configuration
    (the other slow inputs have device pull-ups, 983fc62). Nothing but
    the pin plan and the EBR placement keeps each lane's logic in its band. A sender without
    internal RGMII delay is not supported by this build (setup margin
    -1.63 ns): it needs an input delay of 0 on its port, which the MAC does
    not pass through. At 10 MHz SCK the time-out answer of a register read
    reaches MISO 1.8 ns late in the routed run of 25ea0e7; it is in time at
    9.98 MHz or less.
17. MAC counters show an event up to 14 core cycles late, and a counter
    read is acknowledged a cycle later than other accesses. A frame that
    finds the transmit completion FIFO full at its SFD writes no completion.
    A clock-monitor window that spans a speed change can fail once. At
    fe8bc48 seed 4 missed the network MAC's RX clock (165.51 MHz) and the
    host MAC's tx clock (161.24 MHz) out of context; seeds 3 and 4 were not
    run at 3ee0dd1. The MDIO master, system registers, RGMII receive block
    and the MAC's host byte count still reset their data registers.
18. The host receive queue's head refill after a dequeue can take up to
    three cycles longer than the egress queue's, and no test bounds it. The
    egress queue's next head arrives within the six cycles the selection
    allows, with no spare cycle.
19. The tagger's single pending counter event relies on events at least two
    cycles apart, which only a testbench assertion checks.
20. Planted fault M002 (the MDIO read flag's reset value) is equivalent: the
    flag is written at every command start before it is read.
21. **The register copies are placed but not routed.** Registers read
    by units in several floorplan bands have one copy per reading unit
    (`tick_gray` per network MAC, `cvt_time` per lane, the tagger's write
    word per port, the schedulers' time), marked `unit_copy` and kept apart
    by flow/synth.tcl; scripts/unit_copy_report.py checks them in make
    synth (specification section 12.6, runs/unit_copy_ff28cb6.md). With
    them the placement estimate of clk_core rose from 52 to 57 MHz to 63
    to 65 MHz on three seeds of four (runs/pnr_closure.md, attempt 3), but
    routing did not converge, so their effect on routed paths is
    unmeasured. `now` and `tx_time` still have one register each.
22. **The netlist smoke test has little time margin in a release run.**
    In the release run of 0abc334, beside the five place-and-route runs
    and the other release tests, the Verilator build of the flat netlist
    passed the test's former 1,800 s limit; alone it built in 853 s. With
    the limit at 3,600 s it built in 3,247 s in the v1.0 release run
    (03cfd99) and passed.
23. **A domain reset shorter than about three cycles of the far clock can
    lose a word at an async FIFO.** Each FIFO side learns of the other
    side's reset through a synchronizer (specification section 3.2), so a
    reset that ends first lets the far side take words in the first cycle
    after it, which are lost when it leaves the session. The device forms
    no reset that short (a soft tx or core reset lasts 1.28 us). The MAC
    testbench resets a domain for 20 to 300 ns, and at ec200eb, on 16
    extra seeds (200 to 215) of each of its eight reset, clock-loss and
    disable settings, 2 of the 128 runs failed its check that the TX FIFO
    is not ready in the first core cycle after a tx reset (seed 203 of the
    host resets, seed 214 of the network resets at 1000 Mb/s); with resets
    of 60 ns or more both pass. The registered seeds pass. The handshake's
    review (doc/design_review.rst, section 4) ran bounded model checks
    only (no counterexample in 41 to 49 steps on the hold of ec200eb,
    which 12f6bb1 keeps), and the harness is not in the repository.
24. The transmitter drives TXC at 125 MHz during a tx reset and for a few
    cycles after it, also on a port set to 100 Mb/s (specification
    section 3.1).
25. `top_busy_link_rate_bound` would still pass if the window rule left
    out the anchor or rate terms of the fit; only `top_window_rule_unfit_head`
    and the scheduler tests check the full sum. The reject line of
    `rel_postroute_lane` in tests/known_failures.txt reads the 20 lines
    that flow/postroute.sh prints, so a hold miss outside them would not
    be seen by it.
26. Most seeds of the top-level testbench stop at time 0 on an RTL
    assertion that fires on the random register values before reset
    asserts. Of seeds 1 to 20 at e426a35, only 1, 2, 3, 12, 16, 17 and 19
    run; the others stop in their first evaluation, in every test, on
    assertions of tsn_async_fifo (r_running against the read mode),
    tsn_sched_select (a completion between a question and its answer),
    tsn_page_pool (a link and a frame-list write in one cycle) or
    tsn_mac_regs (the pending count). CI runs seed 1.
27. **Held frames (specification section 9.2).** A question that reaches
    the selection while a hold of the decision is in force waits for it
    to end, so that a lowered limit or a time step reaches the room first
    (review row H3). No test places a question in those cycles. A core
    reset during an open question can flip tx_go in the MAC before the TX
    FIFO's cut reaches it, so the held frame starts and ends with TX_ER a
    few cycles later. The same race existed through the enable's reset
    value before the question was added.
28. **Host ports lose more than two frames in a tx reset with short
    frames** (review row L2). A host port loses the frame on the wire and
    every frame with words in its TX FIFO and the MAC's word buffer (33
    words). A probe, not kept as a test, lost 3 frames of 60 bytes, 4 of
    54 bytes and 5 transmit reports in one reset at 1000 Mb/s; six is the
    bound by reasoning. The host queue keeps no count of frames in its TX
    path. `top_tx_reset_host_keeps_queue` checks two only with 300-byte
    frames at 100 Mb/s.
29. Found by reasoning and not simulated (review row L4): a TX MAC starts a
    frame without waiting for its completion FIFO to run, and a frame that
    starts first writes no completion. Its scheduler would then count it
    for ever, and tx_check would never fall after a later disable, so the
    port would stop dequeuing until the next tx reset. After a tx reset the
    completion FIFO ran 43 tx cycles ahead of the first frame in the one
    run measured.
30. Frames lost in the TX path by a tx reset are counted only in DEQUEUED
    and charged to their class's credit, and a port stays idle up to about
    6.5 us after tx_up returns while the egress queue reads a lost
    1528-byte frame out. A probe at 100 Mb/s saw TX_FRAMES count a frame
    whose last FCS byte the reset cut in the output registers (review row
    L5).
31. The selection's check for a completion with no frame outstanding
    (a simulation `$error`) does not catch a stale completion that arrives
    while a later frame is counted (review row L6).
