<!-- ------------------------------------------------------------------------
     ooc_recovery.md  -  out-of-context timing of tsn_recovery
     ------------------------------------------------------------------------ -->
# Out-of-context timing of tsn_recovery

The recovery unit is timed on its own at 104 MHz, a third above the
78.125 MHz core clock, with
`bash flow/ooc.sh tsn_recovery 104 build/recovery/ooc rtl/common/tsn_ram_sdp.sv rtl/recovery/*.sv`
(Yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--out-of-context`, seed 1,
LFE5U-85F-7 CABGA554). Every run below decided the next change.

## Runs

The table lists each run, the change that preceded it and the worst path
that nextpnr reported.

| Run | Change before the run | Fmax (MHz) | Worst path |
|-----|-----------------------|-----------:|------------|
| 1 | first RTL | 79.93 | calc stage: 16-bit distance carry, classification, then the 256-bit history update; slot masks built from 256 comparators (1,794 CCU2C) |
| 2 | slot masks decoded from nibble masks; distance, slot order and slot lookup taken in the read stage | 71.95 | table EBR clock-to-output (5.05 ns), forwarding mux, 256:1 slot lookup |
| 3 | EBR word registered in a hold stage, one operation every third cycle (pipeline model rerun) | 73.89 | output byte count subtract, last-word compare, queue room, prefetch read, read pointer |
| 4 | byte count registered, three-word prefetch | 82.76 | lookup: next probe bounds, read enable, clock enable of 69 table output flip-flops |
| 5 | both next probes prepared in the compare cycle, table read always enabled | 85.58 | forwarding compare, 480-bit select, slot lookup |
| 6 | forwarding decided in the read stage, slot looked up in both candidate words | 94.30 | table EBR (5.05 ns), 60-bit key compare |
| 7 | key compare in four registered 15-bit parts | 99.22 | staging space check (pointer carry), input handshake, error counter |
| 8 | space check registered a cycle early with one word in hand | 99.01 | pending queue LUT RAM, operation issue, clock enable of the state table output flip-flops |
| 9 | state table read every cycle | 97.48 | table EBR (5.05 ns), 15-bit key equality (five LUT levels) |
| 10, seed 2 | key compare in ten registered 6-bit parts | 106.47 (met) | table EBR (5.05 ns), 6-bit key compare part, 9.39 ns of which 3.10 ns routing |
| 10, seed 1 | same netlist | unfinished | the router still held 196 overused wires after 40,000 iterations and 20 minutes on a host at load 20, and the run was stopped at the deadline |

## Cause and fix

Most misses came from the EBR's clock-to-output time of 5.05 ns, which
leaves about 4.5 ns at 104 MHz. The fixes keep EBR outputs off carry
chains and wide multiplexers: the recovery word is registered once before
use, table keys are compared in small registered parts, and no EBR read
enable drives a wide clock enable. The remaining paths were control chains
that were shortened by preparing values one cycle early.

Registering the recovery word changed the read-modify-write pipeline, so
the pipeline model was changed to match and rerun before the RTL change
was kept (see the model document, findings 4 and 5).

## Utilization

Synthesis and placement of run 10 report the cells below for one lane's
unit.

| Cell | Count |
|------|------:|
| LUT4 (synthesis) | 5,300 |
| CCU2C (synthesis) | 383 |
| TRELLIS_COMB (placed) | 6,528 |
| TRELLIS_FF | 4,089 |
| TRELLIS_RAMW | 42 |
| DP16KD | 19 |

The specification's estimate for vector recovery is 1,600 LUTs and 5 EBRs
per lane (4,800 and 15 for three). The unit is well above both. The EBRs
are 8 for the recovery state (288 bits per handle with the 256-slot
history), 6 for the per-stream counters, 4 for the two table banks and 1
for the staging buffer. The LUTs are mostly the 480-bit recovery word: its
forwarding select, the 256-slot history update with its slot masks, the
slot lookup, and six 32-bit counter increments.

## Not done

The committed seed 1 has no result for run 10, so the target is met on
one seed only, with 2.4 % margin. Seeds 3 and 4 were not run. The worst
path starts at the table EBR's output, and the EBR output register
(one more cycle per search step) is the next fix if another seed misses.
The unit was not placed with the rest of the lane.

# Area reduction of tsn_recovery

The unit took 6,528 logic cells, 4,089 flip-flops and 19 EBRs per lane
against an estimate of 1,600 LUTs and 5 EBRs. Two causes were found. Yosys
emulated the read-first behaviour of every recovery RAM with a register and
a multiplexer per data bit, 480 of each for the state table alone, although
no read in the unit can meet a write of its address or uses such a word.
The six 32-bit counters per stream sat in the 480-bit state word, so every
pipeline register and the forwarding select carried them.

## Steps

Each step was checked with the unit testbenches (`make -C tb/unit/recovery
lint state frames seeded`, seeds 1 to 3) and, where the pipeline changed,
with `make -C models all seeded` before it was committed. Steps 3 and 6
left the state pipeline untouched and were checked with `lint` and
`frames` only. The cells are
from the synthesis that `flow/ooc.sh` runs (`read_slang`, `synth_ecp5
-nowidelut`, `stat`) on `rtl/recovery/*.sv`, one lane.

| Step | Change | LUT4 | CCU2C | FF | DP16KD | DPR16X4 |
|------|--------|-----:|------:|---:|-------:|--------:|
| 0 | unit as recorded above (run 10) | 5,300 | 383 | 4,089 | 19 | 42 |
| 1 | recovery RAMs marked `no_rw_check`, collision corrupts the word in simulation | 5,212 | 383 | 2,889 | 19 | 42 |
| 2 | counters in two 1,536 x 32 counter RAMs, read in the write stage and written two cycles later | 4,709 | 320 | 2,428 | 19 | 42 |
| 3 | frame descriptor queued at issue, not carried through the state pipeline | 4,699 | 320 | 2,279 | 19 | 41 |
| 4 | calc stage selects the history again from the hold or write register | 4,653 | 320 | 2,024 | 19 | 41 |
| 5 | millisecond stamp sampled in the calc stage | 4,638 | 320 | 1,979 | 19 | 41 |
| 6 | key parts ranked on a carry chain, output length set up with one adder | 4,701 | 326 | 1,989 | 19 | 41 |
| 7 | forwarded slot bit looked up in the read stage, rank propagate term after the part registers | 4,679 | 326 | 1,980 | 19 | 41 |
| 8 | slots to clear decoded per 16-slot group, reset handle's history left to the next pass | 3,906 | 326 | 1,980 | 19 | 41 |
| 9 | distance class taken in the hold stage | 4,028 | 326 | 1,966 | 19 | 41 |
| 10 | lane counter events registered | 4,006 | 326 | 1,972 | 19 | 41 |
| 11 | halfword count of the next output word registered | 4,049 | 326 | 1,975 | 19 | 41 |

The two submodules were also synthesized alone, the state pipeline with
its default 8-bit frame field, to see where the cells sit.

| Module | LUT4 step 0 | LUT4 step 10 | FF step 0 | FF step 10 | DP16KD |
|--------|------------:|-------------:|----------:|-----------:|-------:|
| tsn_recovery_state | 3,519 | 2,412 | 2,683 | 938 | 14 |
| tsn_recovery_lookup | 356 | 266 | 414 | 264 | 4 |

Step 9 saved 260 LUT4s in the state pipeline alone but 122 more were
mapped in the whole unit. Such swings come from ABC's mapping, so the
table gives what each run reported.

Steps 2, 4 and 5 changed the pipeline model. Step 8 leaves the history of
a reset handle as it is, because TakeAny makes it void and the next pass
rewrites it, which the model already treats as don't-care. The state
testbench gained frames 21 to 260 behind RecovSeqNum for this step, and a
copy of step 8 that takes the wrong low mask in the arrival's group was
seen to fail it. The counter RAMs, the reuse
of the hold and write registers and the later stamp are described in the
model document, and the model gained a seeded fault for a late counter
write.

## Timing

Steps 4 and 6 missed 104 MHz on both seeds, which decided steps 6 and 7.
Step 7 met 104 MHz on all four seeds. Steps 8 and 9 each missed on one
seed by less than 0.4 %, which decided steps 9 and 10, and step 10 met
seed 4 with no margin, which decided step 11. Step 11, the committed
netlist, meets 104 MHz on all four seeds with at least 3.7 % margin, and
its worst path is again the table EBR's output.

| Netlist | Seed | Fmax (MHz) | Worst path |
|---------|-----:|-----------:|------------|
| step 4 | 1 | 96.93 | decision queue LUT RAM, tag insertion flag, two chained length adders, one-word compare |
| step 4 | 2 | 98.07 | key part registers, ten-part rank chain in LUTs, next probe select, table EBR address |
| step 6 | 1 | 100.31 | table EBR (5.05 ns), three compares per key part, part registers |
| step 6 | 2 | 101.39 | slot select `hold_op.seq` (2.14 ns fan-out net), 256:1 slot lookup, `calc_seen` |
| step 7 | 1 | 107.84 (met) | output length register, byte count, output word register, 2.67 ns logic and 6.61 ns routing |
| step 7 | 2 | 107.62 (met) | same path, 9.29 ns |
| step 7 | 3 | 110.96 (met) | table EBR (5.05 ns), key part compare, part register, 3.13 ns routing |
| step 7 | 4 | 107.38 (met) | same path, 3.43 ns routing |
| step 8 | 1 | 105.41 (met) | calc stage, decision to history bit |
| step 8 | 2 | 103.64 | calc stage, distance range check, decision, group clear enables (fan-out nets of 1.2 to 1.5 ns), history bit |
| step 9 | 1 | 103.71 | merge input select, input handshake, error event, clock enable of a lane counter, 7.52 ns routing |
| step 9 | 2 | 104.70 (met) | output length register to output word register |
| step 10 | 1 | 108.46 (met) | `hold_op` to a history bit of the write stage, 7.10 ns routing |
| step 10 | 2 | 110.27 (met) | table EBR (5.05 ns), key part compare, part register |
| step 10 | 3 | 104.36 (met) | output length register to output word register, 6.92 ns routing |
| step 10 | 4 | 104.00 (met) | output length register to output word register, 7.28 ns routing |
| step 11 | 1 | 112.02 (met) | table EBR (5.05 ns), key part compare, part register, 3.05 ns routing |
| step 11 | 2 | 112.93 (met) | same path, 2.98 ns routing |
| step 11 | 3 | 112.59 (met) | same path, 3.00 ns routing |
| step 11 | 4 | 107.93 (met) | same path, 3.39 ns routing |

Placement of step 11 reports the cells below for one lane's unit.

| Cell | Step 0 | Step 11 |
|------|-------:|--------:|
| TRELLIS_COMB | 6,528 | 5,145 |
| TRELLIS_FF | 4,089 | 1,975 |
| TRELLIS_RAMW | 42 | 41 |
| DP16KD | 19 | 19 |

The top-level tests `top_smoke`, `top_model_cex_1` to `top_model_cex_5`,
`top_domain_reset_core`, `top_cut_port_mid_merge` and `top_line_rate_64`
pass on an export of the tree as committed with the step 7 unit, and on
the same export with the step 10 unit in its place. With the step 11 unit
in that export, `top_smoke`, `top_line_rate_64`, `top_model_cex_3`,
`top_model_cex_5`, `top_domain_reset_core` and `top_cut_port_mid_merge`
pass. Later exports stopped at time 0 on an assertion in the MAC
receiver, outside this unit. The other top-level tests were not run.

## Targets not met

The flip-flops fell by 52 % and the logic cells by 21 %, which leaves the
unit at 1,975 flip-flops and 5,145 logic cells against about 1,500 and
2,500. The state pipeline alone keeps 2,412 LUT4s and 938 flip-flops,
most of them for the 256-slot history: the clear and set decode, the
history update and the two slot lookups, and the held and written words
with 576 flip-flops. Reaching the
target needs a history that is read and written in narrow words over
several cycles, with its own pipeline model, and that was not attempted.

The EBRs stay at 19, which is the floor for the storage that the unit's
function needs. One lane holds 147,456 bits of state (512 x 288), 98,304
bits of counters (512 x 6 x 32), 70,656 bits of stream table (1,024 x 69)
and 18,432 bits of staging buffer, 334,848 bits in all, or 18.2 EBRs of
18,432 bits. Twelve EBRs would leave about 114,000 bits for distributed
RAM, some 1,800 DPR16X4 cells, far above the LUT target. Fewer EBRs need a
cut in the history, the counters or the table, which the specification
does not allow.

## Not done

The 2,500 LUT and 1,500 flip-flop targets are not met, and the EBR target
of 12 cannot be met with the specified storage. The unit was not placed
with the rest of the lane. The 19.7 us initialization after a core reset
(1,536 cycles, up from 512) holds off A and B for about 2.5 KB of arrivals
per port, within the 4 KB RX FIFO. It was checked only by
`top_domain_reset_core` at the traffic of that test, not with both ports
at line rate through the reset.

# Word-serial recovery state

After the area steps above the unit still took 4,865 LUT sites and 1,975
flip-flops per lane (`bash scripts/unit_area.sh tsn_recovery OUTDIR` at
667a4c1), against a target of 2,500 LUT sites and 1,200 flip-flops with at
most 19 DP16KD. Three structures held most of it. The recovery state was
read and written as one 288-bit word, so the history update, the slot
masks, two 256:1 slot lookups, the forwarding select and the held and
written words were all 256 bits wide. The six lane counters were 192
flip-flops with six incrementers. The output path kept a six-entry
halfword queue and a three-word prefetch, both shifted in place.

## Changes

The history now sits in a 4,096 x 36 RAM, eight 36-bit words per handle.
Bits 31:0 of word *w* hold slots 32*w* to 32*w*+31 and bits 35:32 hold
nibble *w* of {TakeAny, stamp, RecovSeqNum}, so the 288 bits still fill
eight EBRs and the short state needs no RAM of its own. A state engine
handles one operation at a time. It reads the four word pairs to collect
the short state and the arrival's word, decides, and then reads and
writes back the eight words one per cycle with masks built per word. No
operation overlaps another, so nothing is forwarded. The per-stream
counters moved to three 1,024 x 32 RAMs with one incrementer. The pipeline
model was rewritten for the engine (model document, section 3) and run
with `make -C models all seeded` before the RTL was kept.

In the rest of the unit the lane counters share one distributed RAM and
one incrementer, the output packs halfwords through one carry register fed
from a four-word LUT RAM FIFO, and one descriptor queue carries a frame
from its end to its output while the lookup queue keeps only the key, the
sequence number and the frame type. The stream lookup no longer keeps two
search bounds with their sums and compares. It finds the number of entries
below the key one bit per probe, so each probe address is an OR of
registers, with at most ten reads as before.

The engine takes 19 core cycles for a frame that passes and 12 for one
that is discarded, measured in simulation. Two ports at line rate bring a
tagged minimum frame every 28.1 cycles. The frames testbench still passes
tagged minimum frames from both ports at 21.1 to 21.2 cycles per frame,
limited by the lookup as before.

## Area

Each row is `bash scripts/unit_area.sh tsn_recovery OUTDIR` on the commit
named, one lane.

| Commit | Change | LUT4 | CCU2C | LUT sites | FF | DPR16X4 | DP16KD |
|--------|--------|-----:|------:|----------:|---:|--------:|-------:|
| 667a4c1 | start | 4,049 | 326 | 4,865 | 1,975 | 41 | 19 |
| c5cf8b3 | word-serial state engine, counters in three RAMs | 2,253 | 340 | 3,097 | 1,304 | 41 | 19 |
| d6bf746 | lane counters in distributed RAM | 2,199 | 260 | 2,915 | 1,115 | 49 | 19 |
| 399d271 | output through one carry register | 1,746 | 258 | 2,490 | 940 | 57 | 19 |
| f207bc7 | one descriptor queue | 1,712 | 258 | 2,420 | 927 | 48 | 19 |
| c19399c | lane counter chosen a cycle early | 1,721 | 258 | 2,429 | 931 | 48 | 19 |
| bb9849e | history write masks registered | 1,713 | 258 | 2,421 | 968 | 48 | 19 |
| bec6a9a | lookup probes built by OR | 1,706 | 221 | 2,340 | 952 | 48 | 19 |
| c726171 | MCU requests before frames | 1,708 | 221 | 2,342 | 952 | 48 | 19 |

The state engine alone (`bash scripts/unit_area.sh tsn_recovery_state
OUTDIR`, 8-bit frame field) went from 2,412 LUT4, 91 CCU2C, 2,594 LUT
sites and 938 flip-flops at 667a4c1 to 649 LUT4, 105 CCU2C, 859 LUT sites
and 243 flip-flops at c5cf8b3, and to 857 LUT sites and 280 flip-flops
with the registered write masks of bb9849e, with its 14 EBRs unchanged. The lookup
alone went from 266 LUT4, 78 CCU2C, 422 LUT sites and 264 flip-flops to
252 LUT4, 41 CCU2C, 334 LUT sites and 248 flip-flops at bec6a9a.

## Timing

Each run is `SEED=N bash flow/ooc.sh tsn_recovery 104 OUTDIR
rtl/common/*.sv rtl/recovery/*.sv`.

| Commit | Seed | Fmax (MHz) | Worst path |
|--------|-----:|-----------:|------------|
| c5cf8b3 | 1 | 114.01 (met) | table EBR (5.05 ns), key part compare, part register |
| 399d271 | 1 | 97.36 | lane counter choice, four LUT levels, LUT RAM read, 32-bit carry, LUT RAM write data, 6.93 ns routing |
| 399d271 | 2 | 103.31 | same path, 6.34 ns routing |
| c19399c | 1 | 116.89 (met) | table EBR (5.05 ns), key part compare, part register |
| c19399c | 2 | 106.99 (met) | engine register, history masks in five LUT levels, history EBR write data, 7.03 ns routing |
| c19399c | 3 | 111.62 (met) | table EBR (5.05 ns), key part compare, part register |
| bb9849e | 1 | 113.55 (met) | table EBR (5.05 ns), key part compare, part register, 2.93 ns routing |
| bb9849e | 2 | 114.61 (met) | same path, 2.85 ns routing |
| bb9849e | 3 | 113.52 (met) | same path, 2.93 ns routing |
| bb9849e | 4 | 109.41 (met) | same path, 3.26 ns routing |
| bec6a9a | 1 | 114.43 (met) | table EBR (5.05 ns), key part compare, part register, 2.86 ns routing |
| bec6a9a | 2 | 116.74 (met) | same path, 2.40 ns routing |
| bec6a9a | 3 | 113.62 (met) | same path, 2.92 ns routing |
| bec6a9a | 4 | 115.79 (met) | same path, 2.76 ns routing |
| c726171 | 1 | 113.70 (met) | table EBR (5.05 ns), key part compare, part register, 2.92 ns routing |
| c726171 | 2 | 110.80 (met) | chosen lane counter, LUT RAM read, 32-bit carry, LUT RAM write data, 5.92 ns routing |
| c726171 | 3 | 110.75 (met) | table EBR (5.05 ns), key part compare, part register, 3.15 ns routing |
| c726171 | 4 | 115.34 (met) | chosen lane counter to LUT RAM write data, 5.47 ns routing |

The 399d271 misses came from incrementing a lane counter in the cycle that
chose it, which c19399c split over two cycles. The history mask path of
c19399c seed 2 was cut by registering the masks with the word they apply
to (bb9849e). The worst path is again the stream table EBR's output, and
nextpnr reports no hold violation. Placement of c726171 reports the cells
below for one lane's unit.

| Cell | Step 11 above | c726171 |
|------|--------------:|--------:|
| TRELLIS_COMB | 5,145 | 2,644 |
| TRELLIS_FF | 1,975 | 952 |
| TRELLIS_RAMW | 41 | 48 |
| DP16KD | 19 | 19 |

## Checks

`make -C tb/unit/recovery lint state frames seeded` (seeds 1 to 3) passed
on every commit above, and the frames testbench now reads all six lane
counters. Its check was seen to fail on a copy that swapped the port A and
B events. The seeded state testbench clears RecovSeqNum's slot with the
run above it, the engine model's `WIDE_CLEAR` fault, and is caught. The
Murphi searches and seeded variants are listed in the model document at
c5cf8b3, and the model has not changed since. `make lint` is clean.

The top-level tests `top_smoke`, `top_replicate_streams`,
`top_cut_port_mid_merge`, `top_talker_restart`,
`top_handle_reuse_bank_swap`, `top_rejoin_then_cut_partner`,
`top_model_cex_1` to `top_model_cex_5`, `top_domain_reset_core` and
`top_line_rate_64` pass on exports of bb9849e, bec6a9a and c726171, the
last RTL change. `make -C models all seeded` passed again at 640ca30 with
every seeded fault caught. A copy of the
lookup that took every probed entry as valid was seen to fail the frames
testbench.

The engine first took frames before MCU requests, as the pipeline had. An
MCU request then waits as long as frames are ready whenever the engine
falls idle, which a backlog in the RX FIFOs can hold for far longer than
the register bus time-out of 64 cycles, whereas the pipeline had a free
issue slot every third cycle. c726171 takes MCU requests first, and the
state testbench now issues requests while frames wait back to back and
fails any that takes more than 40 cycles. It measures 28 at most, and a
copy with frames first fails it at 5,684 cycles.

## Not done

The unit was not placed with the rest of the lane, and the netlist smoke
test and the four-state Icarus run were not made. History words 4 and 5
of a handle are not cleared after a core reset, since the 1,536-cycle clear
has room for six of the eight words. They hold the low stamp and slots 128
to 191, which TakeAny makes void, but a four-state simulation sees them
unknown until the handle's first pass.

# Third area pass

At cd3490b the unit took 2,356 LUT sites per lane (1,722 LUT4, 221 CCU2C
and 48 DPR16X4), 952 flip-flops and 19 DP16KD, against a target of 1,700
LUT sites with at most 19 DP16KD. The LUTs and carry cells of the
synthesized netlist were traced forward to the registers and RAMs they
feed, and trial copies with one structure removed gave its cost. Four
causes stood out. Frames waiting for their lookup sat in a four-entry queue
of 78-bit LUT RAM (20 DPR16X4). Data registers that shared the asynchronous
core reset with a synchronous clear or load, such as the header fields
cleared at every metadata word and the search state of the lookup, took a
LUT per bit, because a flip-flop has one local set/reset line and the
asynchronous reset holds it. The output worked out every frame's byte
count with two adders and four compares. The key compare ran on ten carry
chains of its own, each of which nextpnr extends by two cells.

## Changes

The header registers now hold a frame's key until the lookup takes it, and
the next frame is merged only then, so the pending queue is gone and the
lookup carries the sequence number and frame type to the engine. Data
registers with a clear or load of their own lost the asynchronous reset.
Each staged word keeps its eof flag and byte count in the EBR's four spare
bits, so the output reads a frame from its staged metadata word (tick and
port) to its last word (byte count) and the descriptor queue keeps only
the class fields and the end pointer. The key is compared in thirty 2-bit
parts ranked on one chain. The state engine decodes its slot masks once
per operation into held registers and writes the clear after reset
through its data path. The lane counters read into a held word and write
it back a cycle later, the table and the engine return zero read data
outside their answer cycle, and the output toward the host path leaves
from a register.

Each row below is `bash scripts/unit_area.sh tsn_recovery OUTDIR` on an
export of the commit named, one lane.

| Commit | Change | LUT4 | CCU2C | LUT sites | FF | DPR16X4 | DP16KD |
|--------|--------|-----:|------:|----------:|---:|--------:|-------:|
| cd3490b | start | 1,722 | 221 | 2,356 | 952 | 48 | 19 |
| db5d455 | header registers wait for the lookup, no pending queue | 1,718 | 221 | 2,272 | 963 | 28 | 19 |
| c928a25 | counter RAMs ORed through the EBR output reset | 1,693 | 221 | 2,247 | 963 | 28 | 19 |
| dc2b8d4 | key compare in 2-bit parts on one chain | 1,699 | 201 | 2,213 | 1,003 | 28 | 19 |
| 6ced693 | slot masks from one held decoder | 1,676 | 185 | 2,158 | 1,062 | 28 | 19 |
| 74ad388 | clear after reset through the data path | 1,626 | 185 | 2,108 | 1,062 | 28 | 19 |
| 63f8f5b | staged metadata word read as word 0 | 1,615 | 180 | 2,071 | 1,035 | 24 | 19 |
| 58008f9 | output register | 1,608 | 180 | 2,064 | 1,072 | 24 | 19 |
| 0aa104a | lookup search data without reset | 1,572 | 180 | 2,028 | 1,073 | 24 | 19 |
| f0ed1a0 | header registers without reset | 1,452 | 180 | 1,908 | 1,073 | 24 | 19 |
| 5e3c7ee | millisecond divider without reset | 1,439 | 180 | 1,895 | 1,073 | 24 | 19 |
| d9ebf24 | merge word count without reset | 1,435 | 180 | 1,891 | 1,073 | 24 | 19 |
| e91d4dd | c928a25 reverted | 1,469 | 180 | 1,925 | 1,073 | 24 | 19 |
| ee5b162 | eof and byte count staged, no length arithmetic | 1,438 | 150 | 1,826 | 1,061 | 22 | 19 |
| 5467cbf | header fields loaded from their own word | 1,422 | 150 | 1,810 | 1,046 | 22 | 19 |
| fe9ec3e | read data ORed from table and engine | 1,409 | 150 | 1,797 | 1,046 | 22 | 19 |
| 852758f | lane counters through a held word | 1,374 | 150 | 1,762 | 1,083 | 22 | 19 |

Trial copies that differ in one multiplexer or one reset moved the count
by up to 15 LUT sites either way, since ABC maps the whole unit again, so
steps below that size were not kept.

## Timing

Each run is `SEED=N bash flow/ooc.sh tsn_recovery 104 OUTDIR
rtl/common/tsn_ram_sdp.sv rtl/recovery/*.sv` on an export of the commit.

| Commit | Seed | Fmax (MHz) | Worst path |
|--------|-----:|-----------:|------------|
| cd3490b | 1 | 111.16 (met) | reference run of the start |
| db5d455 | 1 | 120.38 (met) | table EBR (5.05 ns), key part compare, part register |
| dc2b8d4 | 1 | none | static placement stopped after 20 minutes, RAM overlap 21.1 % |
| c928a25 | 1 | none | same, stopped after 3 minutes |
| f0ed1a0 | 1 | none | same, stopped after 3 minutes |
| e91d4dd | 1 | 116.80 (met) | lane counter choice, LUT RAM read, 32-bit carry, LUT RAM write data, 5.62 ns routing |
| e91d4dd | 2 | 116.85 (met) | same path, 5.36 ns routing |
| ee5b162 | 1 | 114.71 (met) | key part register, ranking chain, probe select, table EBR address |
| ee5b162 | 2 | 116.59 (met) | lane counter path as at e91d4dd |
| fe9ec3e | 1 | 117.19 (met) | lane counter path |
| fe9ec3e | 2 | 111.43 (met) | lane counter path, 5.89 ns routing |
| 852758f | 1 | 121.20 (met) | key part register, ranking chain, probe select, table EBR address, 3.15 ns logic and 5.10 ns routing |
| 852758f | 2 | 124.95 (met) | prefetch head pointer, prefetch LUT RAM, output data select, output register, 2.12 ns logic and 5.88 ns routing |

Three commits would not place. With the counter EBRs' output reset in use
(c928a25) the static placer left four of the 19 DP16KD overlapping and
never converged:

    Info: overlap: COMB=0.1%, FF=0.5%, RAM=21.1%, MUL=0.0%

The runs were stopped, the placer reached RAM=0.0% at db5d455 before the
change and again at e91d4dd, which reverted it, and the read clear was not
used again. The lane counter path that limited e91d4dd to fe9ec3e is
registered at 852758f. nextpnr reports no hold violation on any finished
run. Placement of 852758f reports the cells below for one lane's unit.

| Cell | cd3490b | 852758f |
|------|--------:|--------:|
| TRELLIS_COMB | 2,658 | 1,912 |
| TRELLIS_FF | 952 | 1,083 |
| TRELLIS_RAMW | 48 | 22 |
| DP16KD | 19 | 19 |

## Checks

`make -C tb/unit/recovery lint state frames seeded` (seeds 1 to 3) passed
on every commit that changed the unit, and the frames testbench measured
21.2 core cycles per tagged minimum frame from both ports at 852758f
against 28.1. Copies with a constant carry-in for the counter clear and
with a wrong byte count in the last word each failed their testbench. The seeded state fault now widens the
held RecovSeqNum mask and is caught. The Murphi searches and seeded
variants were run again with `make model` and `make -C models seeded` at
58008f9 and passed, and the models were not changed, since no engine cycle
moved. The top-level tests `top_smoke`, `top_replicate_streams`,
`top_cut_port_mid_merge`, `top_talker_restart`,
`top_handle_reuse_bank_swap`, `top_seq_no_gap_on_overflow`,
`top_gptp_timestamps`, `top_line_rate_64`, `top_line_rate_1522`,
`top_model_cex_1` to `top_model_cex_5` and `top_domain_reset_core` passed on
exports of 58008f9, e91d4dd, fe9ec3e and 852758f, and the lane tests
`unit_lane_regs` and `unit_lane_regs_catches_alias`, `make lint` and
`doc_check` passed at 852758f.

## Not met and not done

The unit ends at 1,762 LUT sites, 62 above the target of 1,700. What is
left is mostly needed logic: the 256-slot history word update (about 170
sites), the per-stream counter RAM select and incrementer, the key compare
(about 100), the receive tag multiplexer (about 65) and the register read
path. A copy without the check that keeps a lane counter from being chosen
while it is read still passes the frames testbench, because the testbench
never brings two events of one counter that close, so that check is
covered by review only. The header and search registers now start unknown
in a four-state simulation until the first frame, and the four-state Icarus
run and the netlist smoke test were not made. The merge now runs at most
one frame ahead of the lookup instead of four, which the line rate tests
cover only at the traffic they send. The output register adds one core
cycle to the receive path.
