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
| `make synth` | Yosys `read_slang` and `synth_ecp5 -nowidelut` of `palomar_top` | yes |
| `make pack` | nextpnr-ecp5 `--pack-only` for the LFE5U-85F-7 CABGA554 | yes |
| `make mutants` | plants each listed fault in a copy and demands a failing check | yes |
| `make area` | synthesizes each major unit alone and lists its cells | no |
| `make model` | Murphi models of vector recovery (rumur), and their seeded faults with `make -C models seeded` | no |
| `make pnr SEED=n` | place and route, routed crossing check, placement picture, ecppack | no |
| `make seeds` | place and route on seeds 1 to 4 side by side | no |
| `make test-release` | full-length tests, line coverage, four-state run, routed checks | no |
| `make release` | all of the above from a clean checkout | no |

`scripts/run_tests.py` runs the listed tests in parallel and ends with a
line `N passed, M failed`. A test that fails for a reason in the design
stays in the list and gets a line in `tests/known_failures.txt`; such a
listed miss does not fail the run, and a listed test that passes does.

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
| Specification, interface document, review table (R1 to R10, S1 to S3) | written, checked by `doc_check` | every registered test is in the test plan | `make test` |
| Murphi models of recovery (`make model`) | pass; every seeded fault caught | recovery_msg 5,783,556 states in 108 s, four engine searches up to 2,194,424 states, five seeded faults caught | c5cf8b3, doc/recovery_model.rst |
| Reference model unit tests | pass | hand-worked case files and a nanosecond scan of the gate queries | `refmodel_unit`, `refmodel_gate_scan` |
| CI suite (`make test` within `.ci/run`) | pass | 120 passed, 0 failed, no listed miss | clean clones of 622f520 and 0fc5987, empty HOME, `bash .ci/run` |
| Whole CI run (`bash .ci/run`: install, lint, tests beside synthesis and pack, planted faults) | pass | 15 min 22 s at 0fc5987 and 17 min 12 s at 622f520, with other runs loading the machine; synthesis 62,030 LUT sites | clean clones of 622f520 and 0fc5987, empty HOME |
| Planted faults (`make mutants`) | pass | 4 of 5 caught, M002 listed as equivalent | tests/mutants.tsv, 622f520 and 0fc5987, `bash .ci/run` |
| Whole-design synthesis (`make synth`) | fits | 62,032 LUT sites (74.2 %: 42,948 LUT4, 6,664 CCU2C, 1,439 DPR16X4), 37,821 FFs (45.2 %), 204 of 208 DP16KD, 2 MULT18X18D | 3ffb535, runs/area_557ebc1.md, specification section 14.5 |
| Whole-design synthesis before the unit rewrites | did not fit | 116,454 LUT sites (139.2 %), 65,605 FFs | af680ab |
| Whole-device placement | placed on every run | TRELLIS_COMB 82 %, 204 of 208 DP16KD, 13 global clocks; placer estimates clk_core 39.69 to 54.59 MHz (target 78.125), clk_tx 61.12 to 78.06 MHz (target 125) | 557ebc1 seeds 1 to 4 and 3ffb535, runs/pnr_full_557ebc1.md, runs/pnr_full_3ffb535.md (with a picture) |
| Whole-device routing | not converged | nine runs, none routed: overuse fell to 684 wires at best (seed 1, iteration 32, 557ebc1) and rose again on every run | 557ebc1 and 3ffb535, runs/pnr_full_557ebc1.md, runs/pnr_full_3ffb535.md |
| Out-of-context timing, network and host MAC (rx and tx 166, core 104 MHz) | met on seeds 1 to 3, missed on seed 4 | network seed 1: RX 178.38, tx 184.43, core 132.71 MHz; seed 4 network RX 165.51 and host tx 161.24 MHz | fe8bc48, runs/ooc_mac.md |
| Out-of-context timing, vector recovery (104 MHz) | met on seeds 1 to 4 | 113.70, 110.80, 110.75, 115.34 MHz | c726171, runs/ooc_recovery.md |
| Out-of-context timing, scheduler (104 MHz) | met on seeds 1 and 2 | 116.52 and 114.82 MHz | 8500674 with the selection of e58bc38, runs/ooc_sched.md |
| Out-of-context timing, egress and host queues (104 MHz) | met on seeds 1 and 2 | egress 108.26 and 123.87, host 111.15 and 119.96 MHz | 4f323a1, runs/ooc_lane.md |
| Out-of-context timing, time base (tx 166, core 104 MHz) and tagger (104 MHz) | met on seeds 1 to 3 | time base seed 1: tx 177.9, core 131.8 MHz; tagger 117.2, 113.1, 121.1 MHz | 41368d5, runs/ooc_sys.md, runs/ooc_lane.md |
| Line rate with maximum frames (`rel_line_rate_1522`) | pass | RX FIFO peak 531 words against the 539-word budget, no overflow | 342ae1c (RTL of 622f520) |
| Line rate with 64-byte frames and in one class (`rel_line_rate_64`, `rel_line_rate_one_class`) | pass | | 342ae1c |
| 200 us closed window at 60 % load (`rel_closed_window_200us`) | pass | 194 frames per port, no gate violation, least slack 868 ns | 342ae1c |
| CBS accuracy over 10 ms (`rel_cbs_accuracy_10ms`) | pass | -0.078 % and -0.006 % at 1000 Mb/s, +0.128 % at 100 Mb/s | 342ae1c |
| Latency, host to both ports (`top_latency_limits`) | within the 4 us and 1 us limits | 0.90 us at 1000 Mb/s, copies at most 0.63 us apart | 7945663, specification section 14.3 |
| Line coverage of the top-level testbench (`rel_top_line_coverage`) | 91.00 % | 3,369 of 3,691 lines | 892a905 (RTL of 622f520) |
| Netlist smoke test (`rel_netlist_smoke`) | pass, on a hierarchical netlist | top_smoke on a second synthesis with the hierarchy kept, 1,200 s | 0393dd5 (RTL of 667a4c1) |
| Four-state run after reset (Icarus, `rel_fourstate_after_reset`) | pass | no unknown output over 32,000 samples; the run without reset is caught | 342ae1c (RTL of 622f520) |
| Routed crossing and timestamp checks on two cuts (`rel_postroute_partial`, `rel_postroute_lane`) | both cuts fail on the final RTL; both passed before the area rewrites | 122 unlisted core-to-tx crossings of the time base and a 25.33 ns (partial) and 25.29 ns (lane) snapshot path against 25.0 ns at 892a905; before, 66 crossing groups within bounds at 9abf838 and 93 at 5f8b18f | 892a905, 9abf838, 5f8b18f |

## Known issues

Every missed target, failing test, unbuilt part and known weakness is in
this one list.

1. **The whole device is placed but not routed.** The design fits (62,032
   LUT sites, 74.2 %, at 3ffb535), but after packing it fills 82 % of the
   TRELLIS_COMB cells against the architecture's 61 %, and 204 of 208 EBRs.
   router2 brought the overused wires down to a few hundred at best and lost
   them again on every one of nine runs (runs/pnr_full_557ebc1.md,
   runs/pnr_full_3ffb535.md).
   No routed Fmax, hold figure, routed crossing check of the whole device,
   picture of a routed run or bitstream exists, and `rel_postroute_full` is
   a listed miss. The placer estimates the core clock at 40 to 55 MHz
   against 78.125, the tx clock at 61 to 78 MHz against 125, and b_rxc[1]
   at 110 to 123 MHz against 125 on every seed, so these clocks would miss
   even once routed. Neither routing without timing weights nor a 65 %
   placement density helped. The placement interleaves the three lanes,
   and the core reset is the largest single congested net. The next steps
   are logic toward the estimates, a floorplan with one band per lane and a
   reset synchronizer per unit in the core domain.
2. **Several units stay above the architecture's estimates.** At ed57c26
   (runs/area_557ebc1.md) the scheduler takes 3,985 LUT sites per port
   against 1,700, recovery 2,356 per lane against 1,600, the egress and host
   queues 1,073 and 1,004 against 1,100 and 700, and the network and host
   MACs 1,689 and 1,488 (the gate engine's second pass brought the
   scheduler to 3,878 at 7945663). The gate engine's fixed ports alone hold 729
   flip-flops. The whole design is 74.9 % of the LUTs, against the
   estimate's 61 %.
3. **No EBRs are left for the preemption release's 10 %.** The design uses
   204 of 208. Recovery needs 19 per lane for its specified storage
   (history 256, six 32-bit counters per stream, two table banks), the
   egress queue 13 per port, because links and frame list need 40 bits per
   page.
4. **The selection loop misses the requirement to rank eight classes within
   one interframe gap.** To save area the selection checks one class per
   core cycle through one shared fit datapath, so one dequeue follows the
   last after 15 core cycles (192 ns) against 7 (96 ns), a class that
   becomes eligible is offered about 11 cycles later, and the fit check
   allows 144 ns for the age of its time sample (80 ns before), which
   shortens every window by 64 ns. The next decision is still made while
   the current frame is on the wire, and line rate with 64-byte frames
   holds (`top_line_rate_64`). Credits are updated per class every eighth
   cycle. The unit test `sched_gated_backlog` now asks for 18 frames per
   class instead of 20, and `sched_fit_limit` for a 375-byte frame
   instead of 395. Negative credit saturation was removed on the argument
   that a class is charged only at a non-negative credit, which nothing
   proves.
5. **Gate engine timing.** The next list entry is ready 10 to 15 core
   cycles after a gate change and each zero-interval entry passed adds 5,
   so entries shorter than that make later gate changes late (close limits
   stay exact). The lookahead walker passes one entry every 8 core cycles,
   so a class open across many short entries sees a shorter lookahead and
   its long frames wait, never crossing a close. A restart takes about 70
   cycles plus 8 per entry walked (up to about 27 us with a full list). Two
   rare change requests fall back to a restart with all gates closed, one
   of which was not simulated. With the time 2^35 ns or more before the
   oper base the engine restarts every 1.05 ms. After a switch the admin
   window reads the old oper list.
6. **`rel_netlist_smoke` runs a hierarchical netlist**, a second
   synthesis of the same RTL with the hierarchy kept (5.5 % more LUT sites
   than the flat netlist that is packed), because Verilator could not
   compile the flat netlist in time. A mismatch that only the flat netlist
   has would not be seen. The hierarchy relies on `read_slang
   --keep-hierarchy`, which its help calls experimental.
7. Handles released at a bank swap are reset by the MCU, not by hardware.
   The recovery reset timer counts core-clock milliseconds, not PTP time
   (expiry up to about 1 ms early or 0.84 ms late), and the timeout must
   exceed the largest path difference (found by the message model). Words
   4 and 5 of each handle's history are not cleared after a core reset; the
   TakeAny flag makes them void, but a four-state run shows them unknown
   until the handle's first pass.
8. The history of 256 frames covers a path difference of up to 255 frames of
   one stream (306 us at one frame per 1.2 us); beyond it a rejoined port's
   frames are rogue and a later cut of its partner loses frames until the
   reset timeout. The Murphi engine model checks two handles only with one
   slot per word, and never the history at its full 256 slots.
9. Receive tags read 16 to 20 ns and transmit reports 24 ns before the SFD
    at the pin; the 100 Mb/s receive offset has not been measured at the
    pins.
10. The reference model is not cycle-exact: checks against it are on
    outcomes, with the selection's rotation and decision age allowed for.
11. The routed crossing check takes cell delays as constants and names
    synchronizers by pattern; it does not check that held registers are
    captured only under their toggle, nor that static settings change only
    while a port is disabled. RGMII receive timing at the IDDR (clock
    insertion against data) is unchecked.
12. The four-state run keeps the RX domains in reset for its whole length,
    because the clock monitors need 1 ms of stable clock.
13. The default host frame limit of 1,536 bytes becomes 1,542 once tagged,
    above a partner's 1,536-byte limit. A speed write to an enabled port can
    cut a frame being received. No pull-ups are set on MDIO, PHY
    interrupts, `spi_cs_n` or `rst_n`. Nothing constrains each MAC to its
    own side of the die.
14. MAC counters show an event up to 14 core cycles late, and a counter
    read is acknowledged a cycle later than other accesses. A frame that
    finds the transmit completion FIFO full at its SFD writes no completion.
    A clock-monitor window that spans a speed change can fail once. Out of
    context on seed 4 the network MAC's RX clock reached 165.51 MHz and the
    host MAC's tx clock 161.24 MHz against 166 (runs/ooc_mac.md); seeds 1
    to 3 meet.
15. The host receive queue's head refill after a dequeue can take up to
    three cycles longer than the egress queue's, and no test bounds it. The
    egress queue's next head arrives within the six cycles the selection
    allows, with no spare cycle.
16. The tagger's single pending counter event relies on events at least two
    cycles apart, which only a testbench assertion checks.
17. **`rel_postroute_partial` and `rel_postroute_lane` fail on the final
    RTL** (listed misses). The time base's tx side now reads the core's
    set, step and rate registers straight into its adders, held by the
    command handshake, instead of through the copy registers that the
    crossing list names. On both cuts the routed check finds 122 such
    unlisted core-to-tx crossings, and the time snapshot data path at 25.33
    and 25.29 ns against its 25.0 ns bound. The crossing list and its bounds
    must be brought up to the new time base, and the snapshot path
    shortened. The lane cut routed with the core clock at 61.32 MHz and tx
    at 124.38 MHz, the core limited by a path from recovery's output into
    the host queue (runs/pnr_full_3ffb535.md).
18. The netlist smoke test was not repeated on the final RTL; it last ran
    on the RTL of 667a4c1, before the area rewrites.
19. Planted fault M002 (the MDIO read flag's reset value) is equivalent: the
    flag is written at every command start before it is read.
