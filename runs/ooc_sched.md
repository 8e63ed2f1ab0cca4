# ooc_sched.md - out-of-context timing of the port scheduler

The scheduler (tsn_sched with tsn_sched_gcl, tsn_sched_select and
tsn_sched_arith) was placed and routed out of context on the LFE5U-85F-7
CABGA554 with its clock held to 104 MHz, 1.33 times the 78.125 MHz core
clock. Every run used the project flow on seed 1:

    bash flow/ooc.sh tsn_sched 104 build/sched/ooc rtl/common/tsn_ram_sdp.sv rtl/sched/*.sv

Each run took six to fifteen minutes, most of it in nextpnr, depending on
the load of the machine. The sub-units were also run alone with the same
script to separate their paths.

## Runs

The following table lists every run that decided something, in order.

| Run | Change before the run                                   | clk_core MHz | LUT4 (COMB) | FF    | Worst path |
|-----|---------------------------------------------------------|-------------:|------------:|------:|------------|
| 1   | First complete RTL                                      | 69.44        | 11,781      | 5,315 | Counter pick, LUT RAM read and increment in one cycle |
| 2   | Counter pick registered, bus reads on a second port     | 73.12        | n/a         | n/a   | EBR data (4.85 ns clock to out) into the interval compare |
| 3   | EBR outputs registered, saturation from the top bits    | 96.02        | n/a         | n/a   | Dequeue handshake fan-out into the charge arithmetic |
| 4   | Handshake registered, change-time sums split            | 97.00        | 11,064      | 5,155 | Dequeue latch of the class into the credit adder |
| 5   | Recently dequeued class kept as a one-hot register      | 97.55        | n/a         | n/a   | A 64-bit time compare after a long route from now |
| 6   | Switch decode and gate-change flag registered           | 100.65       | n/a         | n/a   | Counter arbiter: priority encode, then decode of the pick into the backlog |
| 7   | 64-bit compares split into registered halves            | stopped      |             |       | Stopped in routing after 15 minutes, superseded by run 8 |
| 8   | Counter arbiter with a one-hot grant                    | 95.03        | 11,116      | n/a   | Walker result decode into the clock enables of the contexts, 8.6 ns of it routing |
| 9a  | Walker results, apply and catch-up end registered       | failed       |             |       | read_slang refused a flag used before its declaration, which Verilator had accepted |
| 9   | Declaration moved, charge select one-hot                | 109.24       | 11,156      | 5,436 | Walker state into the clock enable of the work context, 1.47 ns logic and 7.24 ns routing |
| 10  | Lookahead walk starts at the pending entry after a restart (functional fix) | 97.21 | 11,321 | n/a | The same path, seven LUT levels and 8.38 ns of routing |
| 11  | Walker context loaded without the override decode, lookahead request registered | 109.29 | 11,252 | 5,472 | Routing-dominated control path, 2.43 ns logic and 6.23 ns routing |

"n/a" marks runs whose log was overwritten before the figure was copied.
The selection unit alone met 104.42 MHz (3,858 LUT4, 1,261 FF) after run 3.
The gate engine alone reached 96.74 MHz after run 3, limited by the 65-bit
cycle-timer compare feeding the new cycle length, and 91.35 MHz after run 4,
limited by the switch and override decode (seven LUT levels) into the clock
enables of the walker registers. Both were fixed before run 6.

## Causes and fixes

The EBR is used without its output register, so its data arrives 4.85 ns
after the clock. The RAM data is now registered once in the fabric and the
walker and window pass wait one extra cycle for it.

The dequeue handshake depends on deq_ready from the queue and fanned out
into the charge, the counters and the shaper bookkeeping. It is registered
once, and the credit sees the recently dequeued class from a one-hot
register rather than a compare of the class number.

In the gate engine the switch condition, the gate-change flag and the
non-zero segment flag are registered a cycle ahead, and the walker results
are taken without the override decode because every override rewrites the
same registers later in the cycle. The cycle-timer compare and the 64-bit
time compares run on registered halves, which adds one cycle to the event
compare. That delay only moves gate_open, since the close limits come from
the list times.

## Area

The unit is far above the specification's estimate of 1,700 LUTs per port
(10,200 for six). Run 11 placed 11,252 LUT4 cells and 5,472 flip-flops,
with 2 DP16KD as planned, so six ports would take about 67,000 of the
device's 83,640 LUTs. A standalone synthesis after run 1 split the logic
roughly as follows (Yosys cells, a CCU2C holding two LUT4).

| Part                         | LUT4  | CCU2C | FF    |
|------------------------------|------:|------:|------:|
| Gate engine (tsn_sched_gcl)  | 4,134 | 925   | 3,301 |
| Shapers and selection        | 2,171 | 1,037 | 1,261 |
| Registers and counters       | about 960 | about 23 | about 750 |

The gate engine carries four 206-bit walk contexts with 64-bit times and
their multiplexers, and the selection unit computes the fit check and the
credit of all eight classes in parallel every cycle. Bringing the unit near
the estimate needs a different structure, for example one fit and credit
datapath shared by the eight classes over the seven-cycle ranking window,
and times held relative to the cycle start. That was not attempted.

## Result

The final RTL (run 11) meets 104 MHz on seed 1 at 109.29 MHz and on seed 2
(SEED=2) at 109.55 MHz, about 5 % above the target, and nextpnr reported no
hold violation on either. The worst paths are control paths whose delay is
three quarters routing. The run used 11,252 LUT4 cells, 5,472 flip-flops,
32 distributed RAM write cells for the counters and 2 DP16KD.

Run 10 shows how close the unit sits to the target. A one-line functional
fix moved it from 109.24 to 97.21 MHz through placement alone, on a path
where the walker state fanned out through the override decode to the clock
enables of a 141-bit context. Run 11 took that decode off the path: a step
starts without it and is aborted if an override arrives in the same cycle.
The RTL of run 9 also met on seed 2 (108.85 MHz).

The seed 1 run of run 11 finished in nextpnr, but the flow script was
changed in the checkout while the run was going, so its last step failed
and the summary was made by running scripts/pnr_report.py on its log and
report by hand.

## Not checked

Only seeds 1 and 2 were run. The unit was not placed inside the full
design, where its routes will be longer.

## Area steps and the gating fault

### Gating fault

Under the gate lists of the top-level gate tests no frame of a gated class
was dequeued. The selection unit keeps the latest start as the low 32 bits of
the time and caught it up to the current time with a signed modular compare.
A time restart loaded it from a pipeline register that still held the time
before the jump. The testbench sets the time from near zero to about 100 s,
a jump of more than 2^31 ns in the low 32 bits, so the compare read the old
latest start as 2.1 s ahead and never caught it up. The fit check then
failed for every gated class, while classes without a close limit still
went. The time-step test passed only because its last backward step left
the value near the new time.

The restart now loads the latest start one cycle later from the new time,
and a latest start more than 2^24 ns ahead of the current time is replaced,
since two outstanding frames end within 260 us. The unit test gated_backlog
sets the time 3 s ahead and runs a four-entry list with two backlogged
classes. It sent no frame before the fix and 22 and 20 frames after it.

### Cells

Each step was synthesized with tb/unit/sched/check_synth.sh (read_slang,
synth_ecp5 -nowidelut, stat on tsn_sched). A LUT site counts one LUT4 or
half a CCU2C. The following table lists the steps in order.

| Step | Change                                                        | LUT4  | CCU2C | LUT sites | DPR16X4 | FF    |
|------|---------------------------------------------------------------|------:|------:|----------:|--------:|------:|
| 0    | Start of the work (run 11 RTL)                                | 7,066 | 1,782 | 10,630    | 32      | 5,472 |
| 1    | Latest start fix (not synthesized alone)                      | n/a   | n/a   | n/a       | n/a     | n/a   |
| 2    | Settings read back from a 32-word distributed-RAM copy        | 6,680 | 1,792 | 10,264    | 48      | 5,473 |
| 3    | Lookahead test from the limit difference, arithmetic copies removed | 6,590 | 1,740 | 10,070 | 48 | 5,311 |
| 4    | Only the current speed's delay, guard and lookahead held      | 6,542 | 1,736 | 10,014    | 48      | 5,220 |
| 5    | Longest windows read back from the settings copy              | 6,313 | 1,740 | 9,793     | 48      | 5,220 |

Step 2 took 21 words off the bus read mux, which alone cost about 1,500 LUT4
(measured by synthesizing the top level with the gate engine and selection
as black boxes, with and without the read data). Step 3 derives the walker's
lookahead test from the registered difference of its position and the
current time, which the limit extension already kept, in place of a 64-bit
horizon sum and compare. It also lets the arithmetic unit read its divisor
and return its accumulators directly. Step 4 loads the three per-speed
values from the copy in three cycles after a clear, a write or a speed
change (unit test speed_settings). Step 5 has the window pass write each
class's longest window into free words of the same copy, so the 8-to-1
window mux leaves the read path. The pass waits a cycle when a bus write
takes the RAM's write port (unit test window_readback, which checks that
such waits happened).

One step was tried and reverted. Dropping the slack register of the fit
pipeline saved 256 FFs, but Yosys built the three-operand sum with a
compressor in LUTs: 7,209 LUT4 and 1,608 CCU2C, about 400 more LUT sites.

### Out-of-context runs

Both runs used the committed flow at 104 MHz on copies of the RTL:

    bash flow/ooc.sh tsn_sched 104 build/sched/ooc2 rtl/common/tsn_ram_sdp.sv rtl/sched/*.sv

| Run | RTL          | Seed | clk_core MHz | TRELLIS_COMB | FF    | RAMW |
|-----|--------------|-----:|-------------:|-------------:|------:|-----:|
| 12  | After step 3 | 1    | 112.40       | 10,788       | 5,311 | 48   |
| 13  | After step 4 | 1    | 107.31       | 10,728       | 5,220 | 48   |
| 14  | After step 4 | 2    | 115.27       | 10,728       | 5,220 | 48   |
| 15  | After step 5 | 1    | 108.12       | 10,511       | 5,220 | 48   |
| 16  | After step 5 | 2    | not routed   |              |       |      |

No hold violation was reported. The worst paths of runs 13 and 15 run from
the drop decision of the selection unit through a carry chain into a
control register, 3.01 ns of logic and 6.31 ns of routing in run 13 and
2.63 ns and 6.62 ns in run 15.

### Outcome

The unit is 8 % smaller in LUT sites and 5 % in flip-flops, far short of
about 2,500 LUT sites and 1,500 flip-flops per port. The remaining area sits
in structures that the steps above did not change. The gate engine keeps
five 142-bit walk contexts and two 215-bit events with 64-bit absolute
times, and the selection unit runs eight 46-bit credit adders with
saturation and eight fit and window compares of 32 bits every cycle (about
3,500 LUT sites and 1,280 FFs). Reaching the figure needs times held
relative to a per-port reference and one credit and fit datapath shared by
the classes over the decision loop, with the reference model changed to
match. That was not attempted.

Run 16 was stopped in the router after about 30 minutes and 79,000
iterations, with 242 wires still overused. It gives no timing figure, and
the RTL of step 5 has met 104 MHz on seed 1 only.

### Not checked

Only seeds 1 and 2 were run, and only for the RTL after steps 3 to 5. The top-level tests
were run on a copy of the committed tree with the MAC files of the commit
before the MAC's one-hot receive change, because top_smoke stops at an
assertion in the MAC receive path at the committed tree.

## Gate engine rewritten for area

### Cause and fix

The gate engine kept five 142-bit walk contexts and two 215-bit events with
64-bit absolute times, an event queue between a current and a lookahead
walker, and the multiplexers between them. It was rewritten on a new
structure. Times inside the engine are the low 37 bits of the core time,
which covers every pair that it compares, because the change time takes
part only once it is less than 2^35 ns ahead. Full 64-bit values are kept
for the change time, the oper and pending bases and the two registers of
the sequential unit. One walker with one 84-bit context serves both the
current entry and the lookahead: after each gate change it derives the end
of the new entry and the next entry from a saved node, then walks on for
the close times. All 64-bit work (the Horner product of the base seconds,
the difference to now, the 64-cycle division and the result) runs through
one adder in tsn_sched_arith. Close limits load from one shared bus, and
the window pass counts the time left to the cycle end with three carry
chains.

The own testbench tb_gcl (run_gcl.sh) drives the engine alone and checks
its gates and the close limit of every open class against the reference
gate timeline each cycle. It failed on four faults before they were fixed:
the window pass took the cycle time of the previous list for class 0, the
far-base wait ignored a new time step for up to 0.84 ms, a gate change after
entries shorter than the preparation time came up to four cycles late (now
specified, and the random lists use entries of at least 300 ns), and a close
4.29 s ahead was recorded as a limit that aliased into the past in 32 bits.
The last one also cut top_gcl_full_longest_interval from 280 to 80 frames
on A0 at commit 08240cf; it sends 280 again after the fix, as main does.

### Cells

Each figure comes from `bash scripts/unit_area.sh MODULE OUTDIR` (Yosys
read_slang and synth_ecp5 -nowidelut of the module alone). A LUT site is one
LUT4, two per CCU2C and four per TRELLIS_DPR16X4. The gate engine figure
includes tsn_sched_arith. The following table compares main at 667a4c1 with
the branch at 987aaf2.

| Module          | Commit  | LUT4  | CCU2C | LUT sites | FF    | DPR16X4 | DP16KD |
|-----------------|---------|------:|------:|----------:|------:|--------:|-------:|
| tsn_sched_gcl   | 667a4c1 | 3,664 | 849   | 5,362     | 3,273 | 0       | 2      |
| tsn_sched_gcl   | 987aaf2 | 1,647 | 278   | 2,203     | 2,060 | 0       | 2      |
| tsn_sched_arith | 667a4c1 | 277   | 48    | 373       | 161   | 0       | 0      |
| tsn_sched_arith | 987aaf2 | 411   | 52    | 515       | 182   | 0       | 0      |
| tsn_sched       | 667a4c1 | 6,313 | 1,740 | 9,985     | 5,220 | 48      | 2      |
| tsn_sched       | 987aaf2 | 4,349 | 1,169 | 6,879     | 4,007 | 48      | 2      |

The target of 1,400 LUT sites and 700 flip-flops for the gate engine is not
met. The flip-flops cannot reach it with the fixed ports: the limits and
windows take 512, the oper parameters 153 and the change time 64, which is
already 729. Of the 2,203 LUT sites the sequential unit takes 515. Copies
of the gate engine synthesized without a part, on earlier commits of the
branch (01d2480 and 9b883cc), put the window pass at about 240 LUT sites and
the change-time rule (the threshold, its compare and the change-near test)
at about 200.

### Out-of-context runs

Both runs used the committed flow at 104 MHz on the RTL of 987aaf2:

    bash flow/ooc.sh tsn_sched 104 build/ooc_sched rtl/common/tsn_ram_sdp.sv rtl/sched/*.sv

| Run | Seed | clk_core MHz | TRELLIS_COMB | FF    | RAMW | Worst path |
|-----|-----:|-------------:|-------------:|------:|-----:|------------|
| 17  | 1    | 118.32       | 7,317        | 4,007 | 48   | Selection unit, charge length through the counter increment, 2.67 ns logic and 5.29 ns routing |
| 18  | 2    | 111.77       | 7,317        | 4,007 | 48   | Gate engine, due flag through the apply decode, 1.47 ns logic and 7.02 ns routing |

No hold violation was reported. Earlier runs on the branch: 08240cf met
104.29 MHz on seed 1 and failed at 102.54 MHz on seed 2, limited by the
Horner bit selects feeding the carry-in of the 64-bit adder (now registered
a cycle ahead), f1a1223 met 112.96 and 113.58 MHz, and b5a62fb failed at
93.62 and 95.19 MHz because a walker step started the RAM read from the
unregistered lookahead compare. At 987aaf2 the RAMs read every cycle and the
address select depends on state registers only.

### Not checked

Only seeds 1 and 2 were run, on the unit alone. The window pass now follows
a run still open at the cycle end into the next cycle, so a list whose first
close lies in its last entry takes up to twice the entry visits; the pass
time of section 9.4 was not measured again. The two replan cases that fall
back to a restart close every gate for the restart; tb_gcl covers the first
of them, and the second (a request that replaces a change time which
already cut the current entry) was not simulated.

## Shared selection datapath and register block

At 667a4c1 the selection unit evaluated all eight classes in every core
cycle, with eight 46-bit saturating credit adders, eight fit sums and
compares and eight window compares: 3,526 LUT sites and 1,279 FFs per port.
The register block in tsn_sched.sv added about 1,270 LUT sites, mostly its
bus read multiplexer, the counter RAM kept twice for its two read ports and
eight 32-bit idle slope registers.

The selection unit now takes one class per core cycle, 7 down to 0, through
one three-stage datapath. Stage 0 takes the head and its frame time and the
class's earning count, stage 1 its close limit and credit, and stage 2
rewrites the class's eligible bit. The winner is the highest bit set, and
after a dequeue, a drop or a limit change it waits for a full new round,
14 cycles from one dequeue to the next. A ranking is up to 11 cycles old
when it is used, so the fit check adds 144 ns to the start delay in place of
80 ns. Credits, idle slopes and head lengths sit in distributed RAM. Each
class hands over eight slopes for every eight cycles it has earned, keeps
the rest of its count, and is charged at its next update. The reference
model and cbs_credit.case follow the rotation. The register block loads the
start delay and guard band straight into the selection unit, shares the
counter RAM's read port with the bus, lets the selection unit read the
longest windows from its read-back RAM when the bus leaves the port free,
and merges its read sources by AND-OR.

The following table gives the areas. The selection unit and the whole
scheduler come from `bash scripts/unit_area.sh MODULE OUTDIR`. The register
block's own logic comes from the same Yosys commands with tsn_sched_gcl and
tsn_sched_select read as black boxes. Subtracting the two units from the
whole scheduler gives 727 LUT sites instead of 866 at e58bc38, because the
gate engine's window output registers go unused and are trimmed.

| Unit                    | Commit  | LUT4  | CCU2C | LUT sites | FF    | DPR16X4 | DP16KD |
|-------------------------|---------|------:|------:|----------:|------:|--------:|-------:|
| tsn_sched_select        | 667a4c1 | 1,820 |   853 |     3,526 | 1,279 |       0 |      0 |
| tsn_sched_select        | e58bc38 |   613 |   153 |     1,007 |   366 |      22 |      0 |
| tsn_sched own logic     | 667a4c1 | 1,011 |    34 |     1,271 |   668 |      48 |      0 |
| tsn_sched own logic     | e58bc38 |   680 |    29 |       866 |   360 |      32 |      0 |
| tsn_sched, whole        | 667a4c1 | 6,313 | 1,740 |     9,985 | 5,220 |      48 |      2 |
| tsn_sched, whole        | e58bc38 | 4,810 | 1,035 |     7,096 | 3,735 |      54 |      2 |

The steps, with the selection unit and the register block's own logic in
LUT sites, are listed in the following table.

| Commit  | Step                                                   | Selection | FF  | Register block |
|---------|--------------------------------------------------------|----------:|----:|---------------:|
| a5dc3d9 | Class rotation, credits, slopes and windows in RAM     |     1,164 | 337 |            874 |
| 3a79182 | Windows read from the read-back RAM, one load adder    |     1,107 | 337 |            897 |
| 010d5d9 | Restart and strict mode folded into the addend         |     1,082 | 337 |            897 |
| 6b98a50 | Dequeued frame time formed in stage 0                  |     1,068 | 322 |            897 |
| 526bfc4 | Hand-over from the count before the update, late drop  |     1,076 | 334 |            897 |
| bc3fe6b | One-hot selection of the rotating class's inputs       |     1,041 | 336 |            897 |
| 6ae6465 | AND-OR bus read                                        |     1,041 | 336 |            886 |
| 75ab9ea | Strict class's count held at zero                      |     1,046 | 336 |            886 |
| b9bfe10 | Window words stored from a register                    |     1,046 | 336 |            866 |
| 6a5dd82 | Result age and preamble in constant compares           |     1,010 | 333 |            866 |
| e58bc38 | Window read a stage ahead of its compare               |     1,007 | 366 |            866 |

The first out-of-context runs failed on paths that the new structure had
made. In run 17 the gate enable passed through the gate mask, the earning
count and the hand-over into the addend's carry chain. In run 18 the window
read from the read-back RAM fed the window compare, the drop and the clear
of the eligible bits in one cycle. Commit 526bfc4 takes the hand-over from
the count before the update cycle and decides the drop a stage later. The
worst paths of runs 19 and 20 then lay in the gate engine, which this work
leaves as it is, and that of run 21 in the counter update. Those of runs 22
and 23 ran from the window pass's arithmetic into the read-back RAM's write
data, and commit b9bfe10 registers that write. Commit 6a5dd82 replaced the window compare by a subtraction and
a constant compare. The path from the read-back RAM into the drop decision
became the worst one in runs 32 to 36, and four of them failed. Commit
e58bc38 reads the window a stage earlier.

### Out-of-context runs

All runs used the committed flow at 104 MHz on copies of the RTL:

    bash flow/ooc.sh tsn_sched 104 OUTDIR rtl/common/tsn_ram_sdp.sv rtl/sched/*.sv
    bash flow/ooc.sh tsn_sched_select 104 OUTDIR rtl/sched/tsn_sched_select.sv

| Run | Top              | RTL     | Seed | clk_core MHz | TRELLIS_COMB | FF    | RAMW | Worst path          |
|-----|------------------|---------|-----:|-------------:|-------------:|------:|-----:|---------------------|
| 17  | tsn_sched        | 010d5d9 | 1    |  93.71       |              |       |      | Earning count       |
| 18  | tsn_sched        | 010d5d9 | 2    |  95.39       |              |       |      | Window drop         |
| 19  | tsn_sched        | 526bfc4 | 1    | 106.42       | 7,482        | 3,666 | 54   | Gate engine         |
| 20  | tsn_sched        | 526bfc4 | 2    |  98.75       | 7,482        | 3,666 | 54   | Gate engine         |
| 21  | tsn_sched        | 6ae6465 | 1    | 106.61       | 7,485        | 3,668 | 54   | Counter increment   |
| 22  | tsn_sched        | 6ae6465 | 2    | 103.71       | 7,485        | 3,668 | 54   | Window pass store   |
| 23  | tsn_sched        | 6ae6465 | 3    | 103.85       | 7,485        | 3,668 | 54   | Window pass store   |
| 24  | tsn_sched_select | 6b98a50 | 1    | 109.48       |              |       |      | Earning count       |
| 25  | tsn_sched_select | 526bfc4 | 1    | 126.31       | 1,170        |   334 | 22   | Latest start        |
| 26  | tsn_sched        | b9bfe10 | 1    | 113.44       | 7,506        | 3,705 | 54   | Latest start        |
| 27  | tsn_sched        | b9bfe10 | 2    | 109.21       | 7,506        | 3,705 | 54   | Credit update       |
| 28  | tsn_sched        | b9bfe10 | 3    | 113.51       | 7,506        | 3,705 | 54   | Counter increment   |
| 29  | tsn_sched_select | b9bfe10 | 1    | 123.18       | 1,140        |   336 | 22   | Window port to credit |
| 30  | tsn_sched        | 542cc5e, 09cf0b1 | 1 | 104.92 | 4,281     | 2,492 | 54   | Window drop         |
| 31  | tsn_sched        | 542cc5e, 09cf0b1 | 2 | 116.32 | 4,281     | 2,492 | 54   | Window drop         |
| 32  | tsn_sched        | 6a5dd82 | 1    | 102.54       | 7,446        | 3,702 | 54   | Window drop         |
| 33  | tsn_sched        | 6a5dd82 | 2    | 101.17       | 7,446        | 3,702 | 54   | Window drop         |
| 34  | tsn_sched        | 6a5dd82 | 3    | 104.12       | 7,446        | 3,702 | 54   | Window drop         |
| 35  | tsn_sched        | 6a5dd82, 09cf0b1 | 1 |  90.24 | 4,233     | 2,489 | 54   | Window drop         |
| 36  | tsn_sched        | 6a5dd82, 09cf0b1 | 2 | 103.76 | 4,233     | 2,489 | 54   | Window drop         |
| 37  | tsn_sched        | e58bc38 | 1    | 114.23       | 7,450        | 3,735 | 54   | Counter increment   |
| 38  | tsn_sched        | e58bc38 | 2    | 111.37       | 7,450        | 3,735 | 54   | Counter increment   |
| 39  | tsn_sched        | e58bc38 | 3    | 115.53       | 7,450        | 3,735 | 54   | Counter increment   |
| 40  | tsn_sched        | e58bc38, 09cf0b1 | 1 | 116.10 | 4,247     | 2,522 | 54   | Counter increment   |
| 41  | tsn_sched        | e58bc38, 09cf0b1 | 2 | 114.38 | 4,247     | 2,522 | 54   | Counter increment   |

No hold violation was reported. Runs 17, 18, 20, 22, 23, 32, 33, 35 and 36
failed at 104 MHz. Runs 37 to 39 meet it on three seeds with 7 % or more to
spare, with the gate engine of 667a4c1 in place. Run 37 reports:

    clk_core                                       114.23     104.00  met
    hold: no violation reported
    TRELLIS_COMB      7450 of   83640

Runs 30 and 31 used a scratch merge of 542cc5e (b9bfe10 with comment
changes) into main at 09cf0b1, which holds the rewritten gate engine. There
unit_area.sh gives the whole scheduler 4,015 LUT sites and 2,492 FFs, and
the sched, refmodel and six top-level tests passed (top_smoke,
top_cbs_backlog, top_line_rate_64, top_gate_close_limit_1g,
top_gate_close_limit_100m and top_head_longer_than_window). Runs 35 and 36
merged 6a5dd82 the same way, and runs 40 and 41 merged e58bc38, for which
unit_area.sh gives 3,985 LUT sites and 2,522 FFs and the sched and refmodel
tests passed. Each merge conflicts only in this file, where both sections
are kept.

### Outcome

The selection unit is 71 % smaller in LUT sites and 71 % in flip-flops, and
the register block 32 % smaller in LUT sites. Neither reaches its target.
The selection unit's 1,007 LUT sites exceed the 1,000 by 7, and its 366
flip-flops meet the 450. Its largest parts are the 8-to-1 multiplexer of
the gate engine's close limits (160 LUT4), the latest start with its three
carry chains (about 140 LUT sites), the four fit and window chains and the
credit update with its RAMs. The register block's 866 LUT sites exceed the
500 by 366. Its read multiplexer still carries the eight oper and change
time words that the gate engine's fixed port list gives as parallel
registers (about 210 LUT sites), beside its two distributed RAMs (128 LUT
sites).

### Not checked

The unit tests, the reference model's cases, the gate scan, the lint and
the top-level tests top_smoke, top_cbs_backlog, top_line_rate_64,
top_line_rate_1522, top_latency_limits, top_gate_close_limit_1g,
top_gate_close_limit_100m, top_head_longer_than_window and
top_seq_no_gap_on_overflow, with rel_cbs_accuracy_10ms and
rel_closed_window_200us, passed at b9bfe10 and again at e58bc38. The 10 ms
shaper runs gave -0.078 %, -0.006 % and +0.128 % at both. No other top-level or release test was run.
The selection unit's credit timing is checked against the model only through
the model's own cases and the unit tests, and no testbench compares the two
cycle by cycle. Runs 17 to 29, 32 to 34 and 37 to 39 used the gate engine
of 667a4c1.

## Second area pass on the gate engine

### Cause and fix

After the rewrite the gate engine still held 1,331 flip-flops above the 729
of its ports and 2,203 LUT sites. Synthesizing copies of the engine with one
part removed showed where they sat: the window pass took 299 LUT sites and
192 flip-flops besides the window registers, the change threshold about 100
LUT sites (a three-operand sum that Yosys built as a compressor in LUTs),
and the oper base source of the arithmetic's second operand 49 LUT4.

The steps below were each kept only when the four tb_gcl tests passed. The
walker takes the end of a step and its next position from registers that
are still at that point, in place of two 37-bit pipeline registers. The
pending linear base is gone, because the arithmetic derives the linear oper
base again in the 32 cycles after each list switch, from the pending copy
of the seconds and ns that then holds the oper values. A restart waits for
that. The segment end is the position of the saved node, which the restart
and the first change time load directly. The change threshold is one adder
with the extension flag as the carry, compared as a strict bound. A restart
or switch loads the walker from the node with the cycle-end flags set,
since the crossing rewrites the index and the cycle end anyway. The base is
built by Horner's rule over the 30 bits of 10^9 with the seconds as the
addend and the ns added in the last step, which removes two bit selects
over the base and takes 18 cycles off a change request. The window pass
subtracts the interval and measures the run in its data step, so the
interval difference needs no register of its own. The far-base wait ends when bit 20 of the time
changes, in place of a 16-bit counter.

### Cells

Each figure comes from `bash scripts/unit_area.sh tsn_sched_gcl OUTDIR`
(the gate engine with tsn_sched_arith). The following table lists the steps
in order.

| Step | Commit  | Change                                             | LUT4  | CCU2C | LUT sites | FF    |
|------|---------|----------------------------------------------------|------:|------:|----------:|------:|
| 0    | 01aad9b | Start of the work                                  | 1,647 | 278   | 2,203     | 2,060 |
| 1    | 910e3ab | Step end, next position and change gap without pipeline registers | 1,657 | 278 | 2,213 | 1,957 |
| 2    | 9bfe7cf | Oper base derived after each switch, no pending linear base | 1,649 | 278 | 2,205 | 1,894 |
| 3    | 6338f65 | Far-base wait on time bit 20                       | 1,617 | 270   | 2,157     | 1,879 |
| 4    | 9a0c40b | Segment end from the node                          | 1,582 | 270   | 2,122     | 1,842 |
| 5    | 45a6402 | Change threshold in one adder                      | 1,554 | 270   | 2,094     | 1,842 |
| 6    | 54dd999 | Restart and switch load the walker from the node   | 1,523 | 270   | 2,063     | 1,842 |
| 7    | 38ad28f | Horner's rule over the bits of 10^9                | 1,495 | 270   | 2,035     | 1,842 |
| 8    | 87fc48c | Window pass without the interval difference register | 1,518 | 270 | 2,058     | 1,807 |
| 9    | 8500674 | Window pass keeps its compare step                 | 1,518 | 270   | 2,058     | 1,808 |

Step 8 trades 23 LUT sites for 35 flip-flops. It also merged the compare
step of the window pass into the decision step, which shortened each close
by a cycle. The scheduler testbench of main at 7e11281 counts the window
stores that meet a bus write, and with the engine of step 8 in that tree
sched_window_readback failed (no window write met a bus write). Step 9
restores the separate compare step and its timing, and the 19 sched tests
then pass in that tree as well. The following table compares the start
with the end of the work for each module.

| Module          | Commit  | LUT4  | CCU2C | LUT sites | FF    | DPR16X4 | DP16KD |
|-----------------|---------|------:|------:|----------:|------:|--------:|-------:|
| tsn_sched_gcl   | 01aad9b | 1,647 | 278   | 2,203     | 2,060 | 0       | 2      |
| tsn_sched_gcl   | 8500674 | 1,518 | 270   | 2,058     | 1,808 | 0       | 2      |
| tsn_sched_arith | 01aad9b | 411   | 52    | 515       | 182   | 0       | 0      |
| tsn_sched_arith | 8500674 | 392   | 52    | 496       | 182   | 0       | 0      |
| tsn_sched       | 01aad9b | 4,349 | 1,169 | 6,879     | 4,007 | 48      | 2      |
| tsn_sched       | 8500674 | 4,206 | 1,165 | 6,728     | 3,755 | 48      | 2      |

The targets of 1,500 LUT sites and 1,300 flip-flops are not met. Of the
1,808 flip-flops the ports hold 729, the pending copy of the admin
parameters 153, the arithmetic 182 (time sample, value and remainder), the
linear oper base 64, the walker context and saved node 168 and the window
pass about 155. A 32-bit arithmetic datapath over two passes was not built.
An estimate from the cells of the 64-bit one puts its saving at about 25
LUT sites, because the multiplexers that select the halves of the time
sample and the oper base take back most of what the narrower adder and
operand multiplexers save. Moving the node or the parameter copies into
distributed RAM costs as many LUT sites as it saves flip-flops, since each
is a single wide word. Removing the linear oper base, with restarts
building it from the oper seconds and ns, would save 64 flip-flops for an
estimated 31 more LUT4 and was not done.

### Out-of-context runs

Each run used the committed flow at 104 MHz on a copy of the RTL of the
commit named:

    bash flow/ooc.sh tsn_sched 104 build/ooc_sched rtl/common/tsn_ram_sdp.sv rtl/sched/*.sv

| Run | Commit  | Seed | clk_core MHz | TRELLIS_COMB | FF    | RAMW |
|-----|---------|-----:|-------------:|-------------:|------:|-----:|
| 19  | 910e3ab | 1    | 113.58       | 7,299        | 3,904 | 48   |
| 20  | 54dd999 | 1    | 111.16       | 7,157        | 3,789 | 48   |
| 21  | 54dd999 | 2    | 115.70       | 7,157        | 3,789 | 48   |
| 22  | 87fc48c | 1    | 114.50       | 7,176        | 3,754 | 48   |
| 23  | 87fc48c | 2    | 113.91       | 7,176        | 3,754 | 48   |
| 24  | 8500674 | 1    | 116.52       | 7,166        | 3,755 | 48   |
| 25  | 8500674 | 2    | 114.82       | 7,166        | 3,755 | 48   |

No hold violation was reported. The worst path of run 24 runs into the
clock enable of the pending parameter copy (the configuration start), 1.92
ns of logic and 6.67 ns of routing, and that of run 25 lies in the
selection unit's counter path, 3.16 ns and 5.55 ns.

### Tests

At 8500674 the 19 tests of tests/ci.d/sched.list, refmodel_gate_scan,
doc_check, make lint and the top-level tests top_smoke,
top_gate_close_limit_1g, top_gate_close_limit_100m,
top_time_step_and_list_switch, top_gcl_full_longest_interval,
top_head_longer_than_window and top_cbs_backlog passed. gcl_base_wait now
counts the restarts of a far-base wait over 2.2 ms and failed on a copy whose
wait never ended. tb_gcl reports the cycles from a gate change until the
next segment is ready: 10 to 15 in gcl_replan and 13 to 15 in gcl_base_wait
and gcl_long_entry, as with the RTL of 01aad9b, so the short-entry weakness
is no worse.

### Not checked

Only seeds 1 and 2 were run, on the unit alone. The restart after a
one-second step (0.9 us in section 8.3) was not measured again. The names
pend_base and seg_end are kept in the engine because the scheduler
testbench probes them.

## Third area pass on the gate engine

### Cause and fix

At cd3490b the gate engine took 2,058 LUT sites with its arithmetic, against
a target of 1,300. Test modules synthesized with the project's Yosys
commands showed that part of that came from how Yosys maps a few operators
to the ECP5 rather than from the structure. A relational operator or an
addition with an inverted operand becomes a carry chain plus one inverter
LUT per bit, where a subtraction becomes the chain alone. A 34-bit a > b
took 17 CCU2C and 35 LUT4, and the same compare taken from the borrow of a
subtraction took 18 CCU2C and 1 LUT4. A constant load that is not the last
assignment to a register also keeps the register from using the
flip-flops' synchronous reset, so it costs a LUT per bit as one more data
source.

Six steps were kept, each after the four tb_gcl tests passed. The division
became non-restoring: the partial remainder stays within one divisor of
zero, each step adds or subtracts the divisor by its sign, and the adjust
step that the change time already had also brings a cycle start's remainder
into range. The remainder register then takes one source, and the add or
subtract folds into the divisor select. The window pass and the
arithmetic clear their time left and remainder as the last assignment, so
the clears map to the flip-flops' reset. The theta sum, the lookahead
compare and the window pass's longest-run compare are written as
subtractions. The arithmetic's operands are an AND-OR of one-hot selects in
place of a case. The lookahead skip count is loaded with the previous walk's
step count and tested for at most one, which is the same condition as a
count one lower tested for zero and needs no decrement at each gate change.

None of the steps changes the behaviour at the ports or the register
timing, except that a restart now runs the adjust step as well, one core
cycle more than before, so section 8.3's "about 70 core cycles" stands.
tb_gcl reports the next segment ready 10 to 15 cycles after a gate change in
gcl_replan and 13 to 15 in gcl_base_wait and gcl_long_entry at 4c11dd8, as
at cd3490b, so the short-entry weakness is no worse. gcl_random reports 10
to 131 cycles against 10 to 130 at cd3490b, its longest case spanning a
restart.

### Cells

Each figure comes from `bash scripts/unit_area.sh tsn_sched_gcl OUTDIR`
(the gate engine with tsn_sched_arith). The following table lists the steps
in order.

| Step | Commit  | Change                                             | LUT4  | CCU2C | LUT sites | FF    |
|------|---------|----------------------------------------------------|------:|------:|----------:|------:|
| 0    | cd3490b | Start of the work                                  | 1,518 | 270   | 2,058     | 1,808 |
| 1    | 76d2332 | Non-restoring division                             | 1,503 | 270   | 2,043     | 1,808 |
| 2    | 733ace1 | Window pass clear on the synchronous reset         | 1,457 | 270   | 1,997     | 1,808 |
| 3    | f314343 | Compares and the theta sum as subtractions         | 1,411 | 272   | 1,955     | 1,808 |
| 4    | 46a9c1a | Arithmetic operands as an AND-OR                   | 1,386 | 272   | 1,930     | 1,808 |
| 5    | 06421e8 | Remainder clear on the synchronous reset           | 1,376 | 272   | 1,920     | 1,808 |
| 6    | 4c11dd8 | Skip count without a decrement                     | 1,369 | 269   | 1,907     | 1,808 |

The following table compares the start with the end of the work for each
module. The figures for cd3490b were made with the same script on an
unmodified export of that commit.

| Module          | Commit  | LUT4  | CCU2C | LUT sites | FF    | DPR16X4 | DP16KD |
|-----------------|---------|------:|------:|----------:|------:|--------:|-------:|
| tsn_sched_gcl   | cd3490b | 1,518 | 270   | 2,058     | 1,808 | 0       | 2      |
| tsn_sched_gcl   | 4c11dd8 | 1,369 | 269   | 1,907     | 1,808 | 0       | 2      |
| tsn_sched_arith | cd3490b | 392   | 52    | 496       | 182   | 0       | 0      |
| tsn_sched_arith | 4c11dd8 | 376   | 52    | 480       | 182   | 0       | 0      |
| tsn_sched       | cd3490b | 2,743 | 456   | 3,871     | 2,270 | 54      | 2      |
| tsn_sched       | 4c11dd8 | 2,587 | 455   | 3,713     | 2,270 | 54      | 2      |

The target of 1,300 LUT sites is not met. Copies of the engine at 4c11dd8
synthesized with the arithmetic as a black box and without the window pass
put the arithmetic at 427 LUT sites in place, the window pass at 253 and the
rest (walker, time compares, close limits, control and the RAM ports) at
1,227. Copies of f314343 with one part removed gave these shares: the
theta sum 70, the change-near test 52, the close-limit value select 59, the
bus read select 50, the due compare 44 and the step-end compare 58. The
lookahead skip counters took 64 at 06421e8, before step 6. The arithmetic's 64-bit operand
selects and adder take about 290 LUT sites. Yosys results move by up to
about 10 LUT sites for equivalent RTL, so smaller steps were not kept.

Four changes were tried and not kept. A 32-bit arithmetic datapath over two
cycles, with the value register turning by half a word, gave 2,075 LUT
sites at step 0, because the half selects of t0, the oper base and the
seconds widen every operand select. Test modules of the operand path and
adder alone gave 278 LUT sites for the 32-bit form and 290 for the 64-bit
one with AND-OR selects. Holding the window pass's time left less one, so
that its sign alone marks the cycle end, gave 1,905, and taking the
last-entry test from the index increment gave 1,905. A bit-serial window
pass was estimated at about 150 LUT sites less and not built, because it
would make the pass of section 9.4 many times longer, and that section is
outside this work. Reaching the
target needs that kind of change, or a walker that compares fewer times
against 37-bit positions.

## Third area pass on the register block and the selection

### Cause and fix

At cd3490b the register block in tsn_sched.sv took 869 LUT sites of its own
and the selection unit 1,007, against targets of 500 and 700. Copies of the
RTL synthesized with one part removed gave the cost of each part, as listed
in the following table (LUT sites, hierarchy kept, at cd3490b).

| Part removed                                                 | LUT sites |
|--------------------------------------------------------------|----------:|
| Oper parameters and change time in the bus read mux (8 words) |       205 |
| Counter RAM with its increment and its read source           |       152 |
| Credit read source                                           |        34 |
| Close limit multiplexer of the selection (8 to 1, 32 bits)   |       170 |
| Head length multiplexer of the selection (8 to 1, 11 bits)   |        62 |
| Credit path (RAMs, adder, saturation, counts, addend)        |       208 |
| Latest start (sum, catch-up compare, advance)                |        95 |
| Window check                                                 |        42 |

In the register block the read mux was built from address compares, so
every LUT of the AND-OR tree also decoded the address. The read source is
now decoded in the first cycle of a read into a registered one-hot select,
and the answer is registered in the second, one cycle later than before and
well inside the 60 cycles that the lane decoder allows. Address ranges are
decoded from bit patterns in place of magnitude compares. The read-back RAM
stores a setting as written and the read masks the bits that the register
does not implement, with a mask registered alongside the select. The
selection's slope copy takes its address and data from the read-back RAM's
write port, which removes its own clear multiplexer, and list reads are
answered through the same read mux. The counter clear writes the increment
of a forced all-ones read, so the increment's result needs no clear gate.

In the selection unit the slope RAM has a second half that is cleared and
never written, and a class that hands over no slopes reads from it, which
replaces the gate on the slope word. A strict class gets no charge and no
hand-over and restarts from zero, so the addend needs no override. The
earning count runs modulo 8 through an update, with a flag for the eighth
cycle. The frame time of the fit and window checks now includes the
preamble, so the window check is the borrow of one difference and the fit
check compares with the 144 ns result age at both speeds. The class modes
reach the selection a cycle after the register, with the slot's CBS bit
registered, so the hand-over decision in front of the slope RAM's address
has no mode term. The ports see the same behaviour, except that a register
read is answered a cycle later and a CLASS_MODE write reaches the shapers a
cycle later, as the register document now states.

### Cells

Each module figure comes from `bash scripts/unit_area.sh MODULE OUTDIR`.
The register block's own logic is given twice. The first figure is the
whole scheduler less its two units. The second comes from the same Yosys
commands with the hierarchy kept (read_slang --best-effort-hierarchy,
synth_ecp5 -noflatten), where the gate engine's unused window outputs are
not trimmed. The following table compares main at cd3490b with the branch
at da8c64e.

| Module                          | Commit  | LUT4  | CCU2C | LUT sites | FF    | DPR16X4 | DP16KD |
|---------------------------------|---------|------:|------:|----------:|------:|--------:|-------:|
| tsn_sched_select                | cd3490b |   613 |   153 |     1,007 |   366 |      22 |      0 |
| tsn_sched_select                | da8c64e |   549 |   155 |       947 |   382 |      22 |      0 |
| tsn_sched own, whole less units | cd3490b |       |       |       806 |       |         |        |
| tsn_sched own, whole less units | da8c64e |       |       |       635 |       |         |        |
| tsn_sched own, hierarchy kept   | cd3490b |   683 |    29 |       869 |   360 |      32 |      0 |
| tsn_sched own, hierarchy kept   | da8c64e |   510 |    19 |       676 |   380 |      32 |      0 |
| tsn_sched, whole                | cd3490b | 2,743 |   456 |     3,871 | 2,270 |      54 |      2 |
| tsn_sched, whole                | da8c64e | 2,536 |   444 |     3,640 | 2,306 |      54 |      2 |

The steps are listed in the following table, with the register block and
the selection in LUT sites with the hierarchy kept. The selection's figure
moves by up to 7 LUT sites between runs of ABC on an unchanged unit.

| Commit  | Step                                                                  | Register block | Selection |
|---------|-----------------------------------------------------------------------|---------------:|----------:|
| cd3490b | Start of the work                                                     |            869 |     1,005 |
| bcd9945 | Registered one-hot read select, ranges decoded from bit patterns      |            799 |     1,012 |
| a766bab | Settings masked on read, slope copy from the RAM's write port, list reads through the mux |  711 | 1,010 |
| c70f36e | Counter clear through the increment                                   |            679 |     1,010 |
| ef7efa7 | Zero half of the slope RAM, strict classes without charge, count modulo 8 |        676 |       969 |
| 27f8359 | Preamble in the frame time of both checks                             |            676 |       951 |
| 72e0c17 | Window check as a compare, for lint                                   |            676 |       944 |
| 81c8963 | Window check from the borrow of a 33-bit difference                   |            676 |       950 |
| 2a38321 | No hand-over for a class that is strict at its update                 |            676 |       948 |
| da8c64e | Class modes a cycle late, the slot's CBS bit registered               |            676 |       950 |

Three steps were measured and not kept, at bcd9945 (799 LUT sites). A
counter RAM of 16 words with the restart counter in a register of its own
gave 814, the oper words paired in the read mux by address bit 0 gave 815,
and a valid flag per counter in place of the clear gave 836.

### Out-of-context runs

Each run used the committed flow at 104 MHz on a copy of the RTL of the
commit named:

    bash flow/ooc.sh tsn_sched 104 build/ooc_sched rtl/common/tsn_ram_sdp.sv rtl/sched/*.sv
    bash flow/ooc.sh tsn_sched_gcl 104 build/ooc_gcl rtl/common/tsn_ram_sdp.sv rtl/sched/tsn_sched_arith.sv rtl/sched/tsn_sched_gcl.sv

| Run | Top           | Commit  | Seed | clk_core MHz | TRELLIS_COMB | FF    | RAMW | Worst path |
|-----|---------------|---------|-----:|-------------:|-------------:|------:|-----:|------------|
| 26  | tsn_sched     | cd3490b | 1    | 117.67       | 4,133        | 2,270 | 54   | Counter read address into the counter RAM write data, 2.42 ns logic and 6.08 ns routing |
| 27  | tsn_sched     | 06421e8 | 1    | 105.70       | 3,982        | 2,270 | 54   | The same path, 2.92 ns and 6.54 ns |
| 28  | tsn_sched     | 06421e8 | 2    | 111.47       | 3,982        | 2,270 | 54   | The same path, 2.80 ns and 6.17 ns |
| 29  | tsn_sched     | 4c11dd8 | 1    | 113.77       | 3,971        | 2,270 | 54   | The same path, 2.99 ns and 5.80 ns |
| 30  | tsn_sched     | 4c11dd8 | 2    | 117.36       | 3,971        | 2,270 | 54   | The same path, 2.86 ns and 5.66 ns |
| 31  | tsn_sched     | 4c11dd8 | 3    | 115.67       | 3,971        | 2,270 | 54   | The same path, 2.73 ns and 5.91 ns |
| 32  | tsn_sched_gcl | cd3490b | 1    | 135.74       | 2,140        | 1,808 | 0    | Arithmetic request into its own clock enable, 1.71 ns and 5.66 ns |
| 33  | tsn_sched_gcl | 4c11dd8 | 1    | 138.37       | 1,985        | 1,808 | 0    | Restart request into the clock enable of the arithmetic's operation, 1.71 ns and 5.52 ns |
| 34  | tsn_sched_gcl | 4c11dd8 | 2    | 125.68       | 1,985        | 1,808 | 0    | Due flag into the clock enable of the walker context, 1.92 ns and 6.04 ns |

No hold violation was reported. The worst path of every scheduler run lies
in the register block's counter update, outside the gate engine. Run 29
reports:

    clk_core                                       113.77     104.00  met
    hold: no violation reported
    TRELLIS_COMB      3971 of   83640

### Tests

At 4c11dd8 the 19 tests of tests/ci.d/sched.list, refmodel_gate_scan,
doc_check, make lint and the top-level tests top_smoke,
top_gate_close_limit_1g, top_gate_close_limit_100m,
top_time_step_and_list_switch, top_gcl_full_longest_interval,
top_head_longer_than_window and top_cbs_backlog passed. gcl_random failed
on a copy whose adjust step ran on the sign of the remainder alone, with a
change time 9.8 us off the model's, so its random requests and steps reach
the new division.

### Not checked

Only seeds 1 to 3 were run for the scheduler and seeds 1 and 2 for the gate
engine alone, and the unit was not placed inside the full design. The
window pass is compared with the model only in gcl_replan and the scheduler
tests, not in the random lists. The restart time of section 8.3 was not
measured again.


| Run | Commit  | Seed | clk_core MHz | TRELLIS_COMB | FF    | RAMW | Worst path |
|-----|---------|-----:|-------------:|-------------:|------:|-----:|------------|
| 42  | cd3490b | 1    | 117.67       | 4,133        | 2,270 | 54   | Counter increment |
| 43  | bcd9945 | 1    | 121.01       | 4,050        | 2,284 | 54   | Latest start catch-up into its clock enable |
| 44  | 27f8359 | 1    | 111.38       | 3,865        | 2,290 | 54   | Selection ranking control |
| 45  | 27f8359 | 2    | 115.61       | 3,865        | 2,290 | 54   | Gate engine arithmetic control |
| 46  | 72e0c17 | 1    | 116.60       | 3,911        | 2,290 | 54   | Counter increment |
| 47  | 72e0c17 | 2    | 114.50       | 3,911        | 2,290 | 54   | Latest start catch-up |
| 48  | 81c8963 | 1    | 118.86       | 3,855        | 2,290 | 54   | Hand-over decision through the slope RAM address into the addend |
| 49  | 81c8963 | 2    | 115.96       | 3,855        | 2,290 | 54   | Selection ranking control |
| 50  | 2a38321 | 1    | 110.06       | 3,867        | 2,290 | 54   | Hand-over decision through the slope RAM address into the addend |
| 51  | 2a38321 | 2    | 117.98       | 3,867        | 2,290 | 54   | Latest start catch-up |
| 52  | 2a38321 | 3    | 112.33       | 3,867        | 2,290 | 54   | Hand-over decision through the slope RAM address into the addend |
| 53  | da8c64e | 1    | 111.31       | 3,886        | 2,306 | 54   | Fit check into the eligible and drop registers |
| 54  | da8c64e | 2    | 116.89       | 3,886        | 2,306 | 54   | Time sample through the latest start sum |

No hold violation was reported. Commit 2a38321 put the class mode into the
hand-over decision, which reaches the slope RAM's read address, and runs 50
and 52 show that path at 2.75 and 2.56 ns of logic with 6.34 ns of routing.
Commit da8c64e takes the modes a cycle after the register, with the slot's
CBS bit registered, so the decision has as many inputs as at 81c8963. Run
53 reports:

    clk_core                                       111.31     104.00  met
    hold: no violation reported
    TRELLIS_COMB      3886 of   83640

Its worst path runs from a pipeline register of the fit check through the
room difference and the fit decision into the eligible and drop registers,
2.62 ns of logic and 6.36 ns of routing. Run 54 is limited by the time
sample through the latest start sum, 3.40 ns and 5.15 ns.

### Tests

At da8c64e the 13 tests of tb_sched, sched_lint, sched_synth_ebr, the four
tb_gcl tests, refmodel_gate_scan, doc_check, make lint, `make -C model
test` and the top-level tests top_smoke, top_cbs_backlog, top_line_rate_64,
top_line_rate_1522, top_gate_close_limit_1g, top_gate_close_limit_100m,
top_head_longer_than_window, top_latency_limits,
top_time_step_and_list_switch and top_gcl_full_longest_interval passed.
speed_settings now also writes all ones to ADMIN_BASE_SEC_HI,
ADMIN_LIST_LEN, CLASS_MODE and CONTROL and expects the unimplemented bits
to read as zero. It failed with four errors on a copy that stored and read
every bit.

### Outcome

The whole scheduler is 231 LUT sites smaller per port at the same function
(3,871 to 3,640 at da8c64e), or about 1,400 over the six ports, and its
out-of-context speed stays above 104 MHz on every seed run.
Neither target is met. The selection unit takes 947 LUT sites against 700,
and the register block 635 (whole less units) or 676 (hierarchy kept)
against 500. The parts that remain are set by the fixed ports. The gate
engine hands over eight 32-bit close limits and eight oper and change-time
words as parallel registers, and the egress queue eight head lengths, so
the close limit and head length multiplexers (about 230 LUT sites) and the
oper words in the read mux (about 205) stay as long as those port lists
do. A copy of the oper parameters in the read-back RAM would replace the
read mux words, but it would have to follow the gate engine's capture and
switch exactly and needs twelve more RAM words. The credit path keeps a
44-bit saturating adder, the earning counts of eight classes and three
RAMs, and the fit path seven 32-bit carry chains.

### Not checked

Only the unit alone was placed and routed. The selection unit alone was not
run out of context. A class switched to strict at its update now restarts
at zero in that update, as the reference model does, but no test checks
the credit in the rotation after a mode change. The four-state run was not
repeated, and the slope RAM's upper half reads as unknown until the clear
after reset has written it, which a strict class's restart then carries
into its credit for at most one rotation.

## Close limits after a restart or list switch

### Cause and fix

gcl_random compared each open class's close limit with the model's close
and disagreed in 25 of 493 segments. Each was the segment in which the
gates reopen after a restart or list switch, and there the limit stayed at
the reopening time. The catch-up ends by deriving that segment, so the
walker records the closes at its end while the gates are still held. The
hold loaded every limit with the current time in every cycle, over the
close just found, and the class was then marked known, so no later step
loaded it again.

Commit ee7901d lowers all limits on the hold only outside a catch-up.
Within one the limits follow the walker as in normal operation, while the
gate outputs stay closed. A catch-up that ended at a pending switch also
stopped the walker, which left the classes open up to the switch at the
current time as well. The walker now stays active there, and its lookahead
records the switch as the close of every open gate. The gate outputs and
their timing are unchanged: gcl_replan makes 14,544 gate checks and reports
the next segment ready 10 to 15 cycles after a gate change, as on main at
d7a43e9.

Commit 1810706 runs the exact check in all four tb_gcl tests. It now
starts once the gates have changed after the last request, so it also
covers a pending switch, where the limit must be the change time. The RTL
of d7a43e9 fails it in 18, 2, 1 and 25 segments of gcl_replan,
gcl_base_wait, gcl_long_entry and gcl_random. A copy of ee7901d whose
catch-up still stops the walker at a pending switch fails gcl_replan in the
2 segments that end at the switch.

### Cells and out-of-context runs

The cells come from `bash scripts/unit_area.sh tsn_sched_gcl OUTDIR` (the
gate engine with tsn_sched_arith), the runs from the committed flow at
104 MHz on a copy of each commit:

    SEED=n bash flow/ooc.sh tsn_sched_gcl 104 OUTDIR rtl/common/tsn_ram_sdp.sv rtl/sched/tsn_sched_arith.sv rtl/sched/tsn_sched_gcl.sv

The following table compares main with the fix.

| Commit  | LUT4  | CCU2C | LUT sites | FF    | Run | Seed | clk_core MHz | TRELLIS_COMB |
|---------|------:|------:|----------:|------:|----:|-----:|-------------:|-------------:|
| d7a43e9 | 1,369 | 269   | 1,907     | 1,808 | 55  | 1    | 138.37       | 1,985        |
| d7a43e9 |       |       |           |       | 56  | 2    | 125.68       | 1,985        |
| ee7901d | 1,376 | 269   | 1,914     | 1,808 | 57  | 1    | 139.35       | 1,992        |
| ee7901d |       |       |           |       | 58  | 2    | 138.33       | 1,992        |

No hold violation was reported. The engine of d7a43e9 is that of 4c11dd8,
and runs 55 and 56 repeat runs 33 and 34. The worst paths of runs 57 and
58 run through the arithmetic's adder into its value register, about 3.5
ns of logic and 3.5 ns of routing. The whole scheduler takes 3,451 LUT
sites at ee7901d against 3,452 at d7a43e9. Two copies in which the hold
lowered only the classes without a known close gave 1,935 and 1,936 LUT
sites and were not kept.

### Tests

At 1810706 the 26 sched_ tests ran: 16 passed, among them the four tb_gcl
tests and sched_gcl_random, which leaves the known failures, and the 10
listed misses of the selection loop failed with the figures of their
listed reasons. The 37 top_ tests passed, doc_check passed at 62014d5.

### Not checked

Only seeds 1 and 2 were run, on the gate engine alone. The whole scheduler
was not run out of context and the whole design was not synthesized. The
exact check leaves out the time from a change request to the next gate
change, in which section 8.2 lowers every limit until the walk finds the
closes again. Counted there as well, gcl_random finds 7 segments whose
limit is short of the close at ee7901d, each in the walk after a request.
The restart time of section 8.3 was not measured again.

## Selection ranking within one interframe gap

### Cause and fix

The selection of da8c64e checked one class per cycle and took 15 cycles
from one dequeue to the next. It was rebuilt as specified in sections 9.1
to 9.3: a registered eligible bit per class, per-class fit compares against
a shifted latest start, one head unit for frame times, credits updated in a
rotation with inserted charges and a crossing index per class, and the
latest start anchored again at every tx_done that leaves a frame
outstanding. The first complete RTL (a55f0b7) missed 104 MHz on seed 1 at
86.86 MHz. Each of the runs below removed the worst path of the one before,
on copies of the RTL between a55f0b7 and bf8bdb3:

- The head unit formed the frame time and the window rule's sum from the
  head length multiplexer through three carry chains. The window sum moved
  a stage later.
- The stage 1 credit sum fed the crossing index of its class through the
  sign. The sign is now taken in stage 2 from a register.
- The frame time still took the multiplexer, the 100 Mb/s multiply and the
  rate margin in one cycle. The frame time is now the wire length alone,
  and the preamble, sample age and a rate margin of 1000 ppm of the longest
  frame moved into the shifted start.
- now + start delay and its compare with the latest start formed one path.
  The earliest start is now a register, which makes the sample seven cycles
  old, so the fit adds 91 ns instead of 78 ns.
- The gate enable reached the slope decision of the next update through the
  earning count's adder. The decision is now taken from the count and the
  earning bit apart.

At bf8bdb3 a credit found zero or more in stage 2 also passes the credit
test in that cycle, which keeps the credit and gate-open figures of
section 9.2 within 7 cycles. All runs used the committed flow at 104 MHz:

    SEED=n bash flow/ooc.sh tsn_sched 104 OUTDIR rtl/common/tsn_ram_sdp.sv rtl/sched/*.sv

### Out-of-context runs

| Run | RTL | Seed | clk_core MHz | TRELLIS_COMB | Worst path |
|-----|-----|-----:|-------------:|-------------:|------------|
| 42 | a55f0b7 | 1 | 86.86 | 4,999 | Head length multiplexer, frame time and window sum |
| 43 | window sum a stage later | 1 | 96.23 | 4,949 | Stage 1 credit sum into the crossing index |
| 44 | the same | 2 | 96.38 | 4,949 | Stage 1 credit sum into the crossing index |
| 45 | stage 1 sign taken in stage 2 | 1 | 93.94 | 4,936 | Head length multiplexer, multiply and rate margin |
| 46 | the same | 2 | 99.15 | 4,936 | Head length multiplexer, multiply and rate margin |
| 47 | frame time the wire length alone | 1 | 100.38 | 4,898 | now + start delay into the latest start compare |
| 48 | the same | 2 | 99.15 | 4,898 | now + start delay into the latest start compare |
| 49 | earliest start registered | 1 | 111.22 | 4,897 | Head length multiplexer and multiply |
| 50 | the same | 2 | 102.93 | 4,897 | Gate enable, earning count adder, slope decision |
| 51 | slope decision without the adder | 1 | 112.56 | 4,964 | |
| 52 | the same | 2 | 111.01 | 4,964 | |
| 53 | bf8bdb3 | 1 | 114.51 | 4,989 | Register block's counter increment, 2.92 ns logic |
| 54 | bf8bdb3 | 2 | 110.57 | 4,989 | Head length multiplexer and multiply into the frame time, 2.31 ns logic |

Runs 53 and 54 report:

    clk_core                                       114.51     104.00  met
    hold: no violation reported
    TRELLIS_COMB      4989 of   83640
    TRELLIS_FF        2927 of   83640

    clk_core                                       110.57     104.00  met
    hold: no violation reported

No run reported a hold violation.

After main was merged (5ddbe16, with the gate engine of ee7901d), runs 59 and
60 gave 110.01 and 110.04 MHz on seeds 1 and 2, 4,947 TRELLIS_COMB and no
hold violation. The report step of flow/ooc.sh failed on both, because
scripts/pnr_report.py of main now demands the file of flow/retime.py for any
log that routes a global network, which every out-of-context run does. The
figures were taken with the report script of bf8bdb3 on the same log and
report.

### Cells

The following table gives make area's figures (scripts/unit_area.sh) for
the scheduler and the selection alone. Main at 39fc007 has the scheduler of
25ea0e7.

| Unit | Commit | LUT4 | CCU2C | LUT sites | FF | DPR16X4 |
|------|--------|-----:|------:|----------:|---:|--------:|
| tsn_sched | 25ea0e7 | 2,350 | 443 | 3,452 | 2,306 | 54 |
| tsn_sched | 39fc007 | 2,350 | 443 | 3,452 | 2,306 | 54 |
| tsn_sched | bf8bdb3 | 2,991 | 721 | 4,637 | 2,927 | 51 |
| tsn_sched_select | bf8bdb3 | 1,131 | 433 | 2,073 | 1,003 | 19 |
| tsn_sched | ee7901d (main) | | | 3,451 | | |
| tsn_sched | 5ddbe16 | 2,949 | 721 | 4,595 | 2,927 | 51 |

The scheduler grows by 1,185 LUT sites per port, 7,110 over the six ports,
against the 805 and 4,830 that the design estimated with 1,741 LUT sites for
the selection. Section 9.2 of the specification splits the selection into
its parts. The anchor, which the estimate did not hold, takes 131 LUT
sites, the window check 53 more than estimated because it reads, subtracts
and compares over two stages, and the crossing sign of stage 2 with its
bypass of the credit test 67 more. Cheap offsets were taken inside the
selection (a shared wire length plus 20 for the charge and the advance, the
window check in units of 8 ns, the anchor through the latest start's own
adders, about 140 LUT sites together), but none was found in the register block,
whose own logic is 688 LUT sites against 680 at 39fc007.

### Not checked

Only seeds 1 and 2 were run, on the unit alone. The report step of
flow/ooc.sh does not run on main's flow for any unit (above). The whole
device was not synthesized or routed with the new selection, so its share of the device
(about 7,100 LUT sites more) and its routes inside it are not known. The
four-state run and the netlist smoke test were not repeated.

## Window rule with the fit's terms

### Cause and fix

The window rule dropped a head frame only when its (wire length + 8) byte
times and the guard band exceeded the longest window of its class, while
the fit also counts the start delay, the sample age and the rate margin.
A frame between the two limits passed the rule, never fitted and held its
class for ever. Commit c8c17bc registers start delay + guard band +
preamble + sample age + rate margin (window_need) from the start delay and
the shifted start's sum, in place of the guard band plus preamble, and
compares the window less window_need with the frame time as before. The
compare and its two stages are unchanged, and the new sum is one more
32-bit adder between registers that change only on a reload.

### Out-of-context runs

Both runs used the committed flow at 104 MHz on the RTL of c8c17bc:

    SEED=n bash flow/ooc.sh tsn_sched 104 OUTDIR rtl/common/tsn_ram_sdp.sv rtl/sched/*.sv

| Run | RTL     | Seed | clk_core MHz | TRELLIS_COMB | FF    | RAMW |
|-----|---------|-----:|-------------:|-------------:|------:|-----:|
| 59  | 5ddbe16 | 1    | 110.01       | 4,947        |       |      |
| 60  | 5ddbe16 | 2    | 110.04       | 4,947        |       |      |
| 61  | c8c17bc | 1    | 115.17       | 4,936        | 2,927 | 51   |
| 62  | c8c17bc | 2    | 112.69       | 4,936        | 2,927 | 51   |

Run 61 reports:

    clk_core                                              -       115.17     104.00  met
    hold: no violation reported
    TRELLIS_COMB      4936 of   83640
    TRELLIS_FF        2927 of   83640

No hold violation was reported on either seed, and the report step of
flow/ooc.sh ran. The worst path of run 61 runs from the register bus's
read source through the handshake into the crossing index, and that of run
62 from the gate engine through tx_done and the handshake into the
crossing index, 2.27 ns of logic and 6.41 and 6.60 ns of routing. Neither
passes through the window rule.

### Not checked

Only seeds 1 and 2 were run, on the unit alone, and the whole design was
not synthesized. Between runs 59 and 60 and this change the guard band's
sums lost their reset (fe34ede) and now_ns became a unit copy (635a738),
so the table does not isolate the window rule's share, and unit runs of
the scheduler have moved by several MHz through placement alone.

## Held-frame question

The selection keeps the class and wire length of each outstanding frame,
raises tx_check, holds the latest start at now + start delay while it is
high, and answers the MAC's questions (specification section 9.2). The
re-anchor at the port's return is removed. The runs used the committed flow
at 104 MHz on exports of the commits named:

    SEED=n bash flow/ooc.sh tsn_sched 104 OUTDIR rtl/common/tsn_ram_sdp.sv rtl/sched/*.sv

| Run | RTL     | Seed | clk_core MHz | TRELLIS_COMB | FF    | RAMW |
|-----|---------|-----:|-------------:|-------------:|------:|-----:|
| 63  | 3d45846 | 1    | 110.35       | 4,962        | 2,928 | 51   |
| 64  | 9653d4e | 1    | 117.62       | 5,125        | 2,997 | 51   |
| 65  | 9653d4e | 2    | 111.05       | 5,125        | 2,997 | 51   |

The scheduler RTL of 9653d4e is that of every later commit up to 3ee0dd1.
No hold violation was reported. The worst path of run 64 runs from the
credit rotation's class register into the credit adder's carry chain, that
of run 65 from the head unit's pick (2.31 ns logic, 6.69 ns routing), and
neither passes through the new logic. The question adds 163 LUTs and 69 FFs
per port, 978 LUTs for the six ports. Only seeds 1 and 2 were run, and
only seed 1 of the baseline.
