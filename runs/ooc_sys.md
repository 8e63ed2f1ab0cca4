# ooc_sys.md - out-of-context timing of the time base and register path

The time base (`tsn_timebase`, tx at 166 MHz and core at 104 MHz) and the
register path (`tsn_sys_ooc` in tb/unit/sys, which holds the reset control,
SPI slave, register decoder, system registers and both MDIO masters, core
at 104 MHz) were run through `flow/ooc.sh` on the LFE5U-85F-7 CABGA554.
The commands were:

    CLOCKS="clk_tx=166 clk_core=104" bash flow/ooc.sh tsn_timebase 104 build/sys/ooc_time \
      rtl/common/tsn_sync.sv rtl/common/tsn_reset_sync.sv rtl/sys/tsn_time_tx.sv \
      rtl/sys/tsn_time_core.sv rtl/sys/tsn_time_cvt.sv rtl/sys/tsn_timebase.sv
    CLOCKS="clk_core=104 clk_ref=40 clk_tx=166" bash flow/ooc.sh tsn_sys_ooc 104 build/sys/ooc_regs \
      rtl/common/tsn_sync.sv rtl/common/tsn_reset_sync.sv rtl/common/tsn_reg_decode.sv \
      rtl/sys/tsn_reset_ctrl.sv rtl/sys/tsn_spi_slave.sv rtl/sys/tsn_sys_regs.sv \
      rtl/sys/tsn_mdio_master.sv rtl/sys/tsn_mdio.sv tb/unit/sys/tsn_sys_ooc.sv

## Time base

The first version missed badly in the tx domain. Its critical path ran from
the fraction register through the 32-bit fraction adder, whose carry fed
three 34-bit nanosecond adders (normal, wrap up, wrap down), and then
through a four-way selection with the set. The report showed:

    Info: Max frequency for clock   'clk_tx': 101.52 MHz (FAIL at 166.00 MHz)

The fraction now runs two cycles ahead of the nanoseconds and hands over
its carry (-1, 0 or +1) in a register, and the addends with their wrap
variants are prepared a cycle early, so the nanosecond adders see only
registered operands. A step back borrows a second in advance, so only the
upward wrap needs a test, and a set runs through the same adders with the
nanosecond operand cleared. The following fixes each took the worst path
that the previous run reported:

| Run | Change | tx MHz | core MHz |
|---|---|---|---|
| 1 | First version | 101.5 | 106.3 |
| 2 | Fraction two cycles ahead, registered carry, addends precomputed | 150.4 | 109.9 |
| 3 | Step back borrows a second, set through the adders, one wrap test | 119.1 | 108.9 |
| 4 | Seconds plus and minus one computed side by side, not chained | 144.3 | 102.3 (fail) |
| 5 | Converter registers its grant before the tick difference, step and set flags registered | 162.1 | 141.9 |
| 6 | Held snapshot fields load whenever no snapshot is outstanding | 163.3 | 141.0 |
| 7 | Second wrap adder for the seconds only | 149.2 | 149.5 |
| 8 | Seconds follow a registered wrap decision, published time delayed one cycle to match | 167.4 | 130.2 |
| 9 | Addend variants summed before their selection | 157.2 | 148.2 |
| 10 | Neighbours of the seconds kept in registers | 171.6 | 143.8 |

Run 3 was worse than run 2 because Yosys chained the seconds' minus-one
and plus-one adders. Run 7 added fan-out without taking the wrap decision
off the path, and it was replaced by run 8. In run 9 Yosys merged the
seconds' plus-one and minus-one adders into one adder with a selected
operand, which put four LUT levels in front of the carry chain. Run 10
keeps both neighbours in registers that are updated from registers.

Run 10 with seeds 1 to 3 gave the figures in the following table.

| Seed | tx MHz (target 166) | core MHz (target 104) |
|---|---|---|
| 1 | 171.6 | 143.8 |
| 2 | 175.4 | 150.1 |
| 3 | 170.4 | 127.9 |

A further run computed the core increment sequentially in six cycles
after each rate change instead of in a six-adder pipeline. It saved 36
CCU2C but cost 60 LUT4 of selection logic, and with the tx logic unchanged
the placement gave 162.7 MHz tx with seed 1 (miss), 167.3 with seed 2 and
171.6 with seed 3. The change was dropped, and run 10 stands.

Yosys reported 1,314 LUT4, 688 CCU2C, 3,298 flip-flops and 2 MULT18X18D
for the time base. The flip-flop count is high because the converter
carries the snapshot's seconds and nanoseconds along its seven stages and
both handshakes hold full copies of their fields.

## Register path

The register path met its clocks in the first run:

| Clock | Achieved MHz | Target MHz |
|---|---|---|
| clk_core | 137.2 | 104 |
| clk_ref | 297.4 | 40 |
| clk_tx | 1109.9 | 166 |

It used 1,103 LUT and carry cells and 781 flip-flops. The clk_tx figure
covers only the reset synchronizer.

## Not covered

These runs are out of context, so they contain no I/O timing. The
core-to-tx command fields and the tx-to-core snapshot fields are held for
at least two destination cycles before they are sampled. The worst routed
cross-domain paths were 1.61 ns (core to tx) and 1.93 ns (tx to core) with
seed 1, and 1.39 ns and 1.79 ns with seed 3, well inside one destination
cycle. These figures come from the out-of-context placement and must be
read again from the whole-device run. The
converter was removed by Yosys in the whole-design synthesis because the
recovery unit does not yet raise conversion requests, so the two
MULT18X18D cells appear only in these runs.

## Area cut of the time base and the tagger

The time base used 2,690 LUT sites and 3,298 flip-flops, and the tagger
1,423 sites and 1,150 flip-flops per lane. Most of the time base's
flip-flops were copies. The converter carried the snapshot's seconds,
nanoseconds and fraction along its seven stages, both command handshakes
held full copies of the set, step, rate and PPS fields, the core increment
was an eight-term adder pipeline, and the tx domain kept registered
neighbours of the seconds and a second copy of the fraction. The tagger
held five 32-bit counters, the header words, three copies of the search
key and a two-deep decision queue in flip-flops.

The fixes, in the order they were committed:

- The tx domain reads the command fields in the core registers, which a
  write holds off while a command is in flight. The seconds count up and
  down in one adder, the snapshot takes the fraction two cycles ahead of
  the time instead of a delayed copy, and the converter reads the snapshot
  pair in place.
- The core increment settles by the iteration s = 128 rate - s / 4, and the
  seconds are multiplied out by shift and add from the held snapshot.
- The core copy replaces the pair's fields in the converter's stage order,
  so a conversion never mixes two pairs and no grant waits.
- The command registers are read back from an eight-word LUT RAM copy,
  which takes six sources off the read mux.
- The tagger's counters share one adder through an eight-word LUT RAM, the
  keys and parse results of both engines sit in LUT RAM, header words go
  straight into them, and the engines hand their decisions to the output
  in order without a queue.

Figures from `bash scripts/unit_area.sh MODULE` at 667a4c1 (before) and at
41368d5 (time base) and a9f36de (tagger, unchanged since) are given in the
following table. The report generator was not changed.

| Unit | LUT4 | CCU2C | LUT sites | FF | DPR16X4 | DP16KD | MULT |
|---|---|---|---|---|---|---|---|
| tsn_timebase, before | 1,314 | 688 | 2,690 | 3,298 | 0 | 0 | 2 |
| tsn_timebase, after | 812 | 440 | 1,724 | 1,637 | 8 | 0 | 2 |
| tsn_time_core, before | 255 | 239 | 733 | 530 | 0 | 0 | 0 |
| tsn_time_core, after | 276 | 152 | 580 | 391 | 0 | 0 | 0 |
| tsn_time_tx, before | 556 | 277 | 1,110 | 1,050 | 0 | 0 | 0 |
| tsn_time_tx, after | 239 | 139 | 517 | 512 | 0 | 0 | 0 |
| tsn_time_cvt, before | 199 | 141 | 481 | 1,142 | 0 | 0 | 2 |
| tsn_time_cvt, after | 59 | 118 | 295 | 327 | 0 | 0 | 2 |
| tsn_tagger, before | 1,051 | 150 | 1,423 | 1,150 | 18 | 5 | 0 |
| tsn_tagger, after | 764 | 81 | 1,110 | 500 | 46 | 5 | 0 |
| tsn_report_gen | 418 | 16 | 450 | 255 | 0 | 0 | 0 |

The out-of-context runs used the commands at the top of this record and,
for the lane units, `bash flow/ooc.sh UNIT 104 OUTDIR FILES...` as in the
lane record, all with seed 1. The first reduced time base missed in the tx
domain:

    ERROR: Max frequency for clock   'clk_tx': 159.03 MHz (FAIL at 166.00 MHz)

Its worst path ran from the step and wrap flags through a LUT into the
48-bit seconds adder. The adder's operand now depends on the step flag
alone and the wrap decision only enables it, which gave 166.6 MHz tx but
104.3 MHz core. The core path ran from the shift-and-add bit index through
the constant's bit select into the 55-bit adder, and the next tx path from
the fraction's carry through the step constant's selection into the step
adders. The multiplier bit is now registered a cycle early, and the carry
is handed over as the low four bits of every addend, whose upper bits are
whole seconds selected by registered flags, so no logic sits in front of a
carry chain. The results are given in the following table.

| Run | Commit | tx MHz (166) | core MHz (104) |
|---|---|---|---|
| Time base before | 667a4c1 | 171.59 | 143.78 |
| First reduced version | afbb029 | 159.03 (fail) | 124.13 |
| Seconds operand from the step flag | 4bd7a50 and that change | 166.61 | 104.26 |
| Registered addends and multiplier bit | 2a70151 | 175.13 | 151.31 |
| Pair replaced in stage order | aa51597 | 178.03 | 124.91 |
| Read-back copy of the command registers | 41368d5 | 177.90 | 131.75 |
| Tagger before | 667a4c1 | | 113.64 |
| Tagger after | a9f36de | | 117.22 |
| Report generator | 667a4c1 | | 270.42 |

The routed cross-domain paths of the final time base were 4.16 ns (core to
tx) and 5.47 ns (tx to core) with seed 1, within the 16 ns and 25 ns that
the crossing check allows. They are longer than before because the command
and snapshot fields now feed adders in the far domain directly.

Seeds 2 and 3 on the final time base (41368d5) and tagger (a9f36de) gave
the figures in the following table.

| Seed | tx MHz (166) | core MHz (104) | tagger MHz (104) |
|---|---|---|---|
| 2 | 177.40 | 135.30 | 113.05 |
| 3 | 178.51 | 144.03 | 121.05 |

Not covered: seed 4, the whole-device run and the routed crossing check
were not run for these commits. The report generator keeps its
held copy of a report, because taking a report only when its frame is
sent would hold the MAC's completions behind it for as long as the host
queue stalls the report frame.
