# ooc_lane.md - out-of-context timing of the tagger, queues and host path

Each unit was placed and routed alone on the LFE5U-85F-7 (CABGA554) with
`bash flow/ooc.sh UNIT 104 build/lane/ooc_UNIT FILES...`, the core clock
held to 104 MHz, a third above its 78.125 MHz. Figures are from
`scripts/pnr_report.py` on the nextpnr log and report, seed 1.

## Results

The final figures of every unit are given in the following table. Cells
count TRELLIS_COMB and TRELLIS_FF as nextpnr reports them.

| Unit             | Fmax (MHz) | Result | COMB  | FF    | DP16KD | Placer |
|------------------|-----------:|--------|------:|------:|-------:|--------|
| tsn_tagger       |     108.78 | met    | 1,521 | 1,150 |      5 | static |
| tsn_egress_queue |     108.44 | met    | 3,223 | 1,470 |     13 | heap   |
| tsn_host_queue   |     106.15 | met    | 2,964 | 1,334 |     11 | static |
| tsn_report_gen   |     270.42 | met    |   456 |   255 |      0 | static |
| tsn_host_merge   |     308.07 | met    |    50 |     3 |      0 | static |

The egress queue was placed with `--placer heap` on the JSON that
`flow/ooc.sh` wrote, because the flow's static placer did not converge on
it. Its penalty grew without bound on seeds 1, 2 and 3 (seed 1: 75 at
iteration 500, 1,075 at iteration 1,500) and each run was stopped. The
host queue, with the same pool logic and two fewer block RAMs, places
normally with the static placer.

## Tagger

The first search stepped once per cycle. The stream table's block RAM has
5.05 ns clock-to-output, and the 60-bit key compare and next address behind
it gave 66.99 MHz.

    clk-to-q  5.05  5.05 Source u_table.mem.0.0.DOB12

The table output is now registered in the fabric and each probe takes two
cycles, so a lookup takes up to 23 cycles. Two more paths were then fixed:
the header parse ran from the input handshake into the lookup start (96.89
MHz), and the count check of the next probe ran after the key compare
(97.44 MHz). The parse now works on registered header words, and both
candidates of the next probe are checked against the count in parallel
with the compare. That version met 110.85 MHz, but one engine finished a
lookup only every 23 cycles against the architecture's 16.

Two engines now take frames in turn and own the table's read port on
alternate cycles, so a lookup finishes every 11 cycles. Selecting the
owner's search state in front of the compare cost 92.47 MHz, and the
table's read enable, which depended on the search, put the compare on the
output mux of the two-deep table (95.95 MHz). The owner's state is now
copied into registers a cycle ahead, and the table is read in every cycle.
In the unit testbench, 200 back-to-back tagged minimum frames pass in 4,045
cycles (20.2 each, set by the 18 words a tagged frame takes on the egress
write port), against 5,449 with one engine.

## Queues

The first pool summed the class reserves in one chain of eight adders and
judged admission from it in the same cycle (38.19 MHz egress, 38.73 MHz
host). Admission now uses registered per-class cap and reserve compares and
a four-stage pipeline for the shared pages, with the pages taken since its
snapshot counted against it.

The host queue then showed the dequeue decision running into the block RAM
enable of the frame lists and into the reader's loads (69.63 MHz, then
75.76 MHz and 97.80 MHz on the next attempts). The popped head's link is now
read a cycle later from registers, the reader loads the head in a cycle of
its own, each class keeps registered non-empty and several-frames flags,
and the host queue registers its strict-priority choice.

The last misses came from block RAM outputs feeding logic directly: the
frame-list read into the wire-length calculation (83.41 MHz) and the data
read into the output FIFO. Both are registered in the fabric first. The
egress queue's worst path is now the data RAM output through its ten-way
mux.

    clk-to-q  5.05  5.05 Source u_pool.u_data.mem.0.4.DOB15
    setup     0.00  9.22 Source u_pool.fifo_in_LUT4_Z_10_C_TRELLIS_FF_Q.DI

## Resources against the estimate

The cells of each unit against its share of the specification's estimate
are compared in the following table. The estimate counts LUTs, and nextpnr's
COMB cells are the nearest figure it reports. The report generator and host
merge (about 500 COMB cells a lane) have no line of their own in the
estimate.

| Unit, per instance | Estimate LUTs | COMB cells | Estimate RAMs | DP16KD |
|--------------------|--------------:|-----------:|--------------:|-------:|
| Tagger             |         1,400 |      1,521 |             5 |      5 |
| Egress queue       |         1,100 |      3,223 |            10 |     13 |
| Host queue         |           700 |      2,964 |           6-8 |     11 |

The queues' extra block RAMs hold the page links (one) and the frame lists
(two), which the estimate did not count. `make synth` of the whole design
at this point reported 116,007 LUT sites of 83,640, so the design does not
fit yet, and the queues' share of that overrun is about 19,500 LUTs over
nine instances.

## Not checked

Only seed 1 was routed for each unit. Hold was reported only for the final tagger run, with no violation.
The units' cell counts are well above their shares of the estimate (an
egress queue uses about 3,200 COMB cells against 1,100 LUTs), which is
listed as a known issue rather than cut.

## Queue area

The queues kept their per-class state in flip-flops with wide selectors in
front, and their block RAMs were built with bypass logic for a read and a
write of one address in one cycle. Both were reduced in seven steps without
a change to the ports or to the documented behaviour. Each step was checked
with the unit testbenches (`unit_egress_queue`, `unit_host_path` and their
planted-fault lines) before it was committed.

The cells after each step are given in the following table for the egress
queue, from `yosys -p "read_slang ...; synth_ecp5 -top tsn_egress_queue
-nowidelut; stat"`. LUTs count a CCU2C as two, and DPR16X4 is distributed
RAM.

| Step | Change                                                              | LUTs  | DPR16X4 | FF    | DP16KD |
|------|---------------------------------------------------------------------|------:|--------:|------:|-------:|
| 0    | Start                                                               | 2,769 |      41 | 1,470 |     13 |
| 1    | Counter reads share the increment port, lists sized to the pool     | 2,711 |      25 | 1,470 |     13 |
| 2    | Class heads (two banks) and tails in distributed RAM                | 2,156 |      47 | 1,154 |     13 |
| 3    | Reserves and caps in distributed RAM, one compare, sweep of shares  | 1,807 |      59 |   859 |     13 |
| 4    | Counter index of discards and reads registered a cycle ahead        | 1,812 |      59 |   865 |     13 |
| 5    | Pages held per class in distributed RAM                             | 1,531 |      68 |   782 |     13 |
| 6    | Writer's class taken from any metadata word                         | 1,540 |      68 |   782 |     13 |
| 7    | No collision bypass on the block RAMs                               | 1,412 |      68 |   599 |     13 |

The host queue went from 2,526 LUTs, 41 DPR16X4, 1,334 FFs and 11 DP16KD
to 1,139 LUTs, 64 DPR16X4, 470 FFs and 10 DP16KD. Its frame list has 512
entries and now fits one block RAM in 512 x 36 mode. A last step dropped
the timestamp request and cookie, which are always zero in the host queue,
from its head descriptors (16 LUTs, 2 DPR16X4 and 9 FFs).

Steps 4 and 6 were timing fixes. After step 3 the host queue reached
101.31 MHz on the counter increment, where the register read address was
decoded into the counter RAM index in front of the 32-bit adder. A first
fix registered only the read address, and the egress queue then reached
103.35 MHz on the same path, two LUT levels of index selection ahead of the
RAM read and the adder.

    clk-to-q  0.46  0.46 Source u_pool.limit_index_LUT4_Z_B_TRELLIS_FF_Q_1_CE_TRELLIS_FF_DI.Q
    routing   0.88  3.81 Net u_pool.counter_index[1] (19,5) -> (19,4)

The index of a discard or a register read is now registered a cycle ahead,
so only the writer's event is selected in front of the RAM, and a counter
read waits for its second cycle. The egress queue then met 108.00 MHz and
the host queue 107.65 MHz.

After step 5 the host queue missed at 103.62 MHz from its ready flag
through the metadata decode into the per-class compares. Any metadata word
on the write port now selects the compared class, which is safe because a
word that starts no frame leaves no frame open.

Step 7 rests on the pool never reading a page, link or frame entry in the
cycle that it writes it. `tsn_queue_ram` stops the simulation if it ever
does, and the check was seen to fire on a copy with the compare inverted.

The final out-of-context runs are given in the following table. The egress
queue was placed with `--placer heap` on the JSON that `flow/ooc.sh` writes,
because the static placer still did not converge on it (penalty 1,359 at
iteration 1,760, stopped). The host queue used the flow as it stands.

| Unit             | Seed | Fmax (MHz) | Result | COMB  | FF    | RAMW | DP16KD |
|------------------|-----:|-----------:|--------|------:|------:|-----:|-------:|
| tsn_egress_queue |    1 |     112.32 | met    | 1,952 |   599 |   68 |     13 |
| tsn_egress_queue |    2 |     109.57 | met    | 1,952 |   599 |   68 |     13 |
| tsn_egress_queue |    3 |     116.70 | met    | 1,952 |   599 |   68 |     13 |
| tsn_host_queue   |    1 |     111.04 | met    | 1,639 |   470 |   64 |     10 |
| tsn_host_queue   |    2 |     104.54 | met    | 1,639 |   470 |   64 |     10 |
| tsn_host_queue   |    3 |     107.35 | met    | 1,639 |   470 |   64 |     10 |

Hold was reported without a violation on every run. The worst paths now
run from the reader's word offset through its page-end decision.

    clk-to-q  0.46  0.46 Source u_pool.rd_offset_TRELLIS_FF_Q_2.Q
    setup     0.00  8.90 Source u_pool.rd_last_LUT4_D_Z_LUT4_Z_1_C_CCU2C_COUT_CIN_...

Host seed 2 met with only 0.5 MHz to spare. Its worst path is the dequeue
decision, through the pop and its class to the frame-list read flag, ten
LUT levels with 7.03 ns of routing. It is the
first path to watch if the host queue grows.

Against the start (3,223 and 2,964 COMB cells) the egress queue saves 1,271
cells and the host queue 1,325, about 11,600 over six and three instances.
In the LUT-site measure of `make synth`, which counts four sites per
DPR16X4, the egress queue went from 2,933 to 1,684 sites and the host queue
from 2,690 to 1,395, about 11,400 sites less over all nine. A `make synth`
of the whole working tree, which held other units' uncommitted changes,
reported 124,328 LUT sites and 207 DP16KD, so it does not isolate the
queues and is not compared with the earlier 116,007.

Both queues remain above their shares of the estimate (1,100 and 700 LUTs).
The egress queue still uses 13 block RAMs and the host queue 10. The page
links and frame lists (3 and 2 block RAMs) need 25,600 and 15,872 bits. In
distributed RAM they would take about 400 and 250 DPR16X4, roughly 2,400
and 1,500 LUT sites per queue before their read selectors, so they were
left in block RAM.

## Queue area, second pass

The queues still held about 1,700 and 1,400 LUT sites against their shares
of 1,100 and 700. The pool was restructured without a change to the ports,
the register map or the behaviour of the specification's queue section.
Each step passed `unit_egress_queue`, `unit_host_path` and their planted
faults before it was committed, and the figures come from
`bash scripts/unit_area.sh UNIT` at the commit named.

| Commit  | Change                                                                 | Egress sites | Host sites | Host DP16KD |
|---------|------------------------------------------------------------------------|-------------:|-----------:|------------:|
| 667a4c1 | Start                                                                  |        1,699 |      1,395 |          10 |
| 57a861b | Egress data RAM as a 4096-word and a 1024-word part                     |        1,613 |      1,395 |          10 |
| fbc1def | One head bank, reader and writer counted by word index, free count with the spare, read data without reset | 1,301 | 1,191 | 10 |
| eb1f35c | Writer's pages counted per class as taken, one tail read port, head wire length a cycle late | 1,250 | 1,151 | 10 |
| ef01d2b | Metadata and data joined by OR, used-page update off the writer handshake |      1,239 |      1,141 |          10 |
| 447a3bf | Host page links and frame list in one 512 x 36 EBR                      |        1,246 |      1,158 |           9 |
| d7c41c9 | One adder each for the free count and the reader index, writer page count from its word count | 1,177 | 1,099 | 9 |
| 0f1bbee | Counter clearing mask shared with the RAM bank select                   |        1,151 |      1,059 |           9 |
| e262a34 | Egress data parts joined by OR after their read registers               |        1,133 |      1,061 |           9 |
| 4091794 | Cheaper head wire length, sweep clamp as a synchronous reset            |        1,129 |      1,056 |           9 |
| 4f323a1 | Output FIFO replaced by holding read, landing and output registers      |        1,073 |      1,004 |           9 |

The cells of each queue before and after are given in the following table.

| Unit             | Commit  | LUT4  | CCU2C | LUT sites | FF  | DPR16X4 | DP16KD |
|------------------|---------|------:|------:|----------:|----:|--------:|-------:|
| tsn_egress_queue | 667a4c1 | 1,097 |   165 |     1,699 | 599 |      68 |     13 |
| tsn_egress_queue | 4f323a1 |   679 |   101 |     1,073 | 628 |      48 |     13 |
| tsn_host_queue   | 667a4c1 |   845 |   147 |     1,395 | 470 |      64 |     10 |
| tsn_host_queue   | 4f323a1 |   628 |    96 |     1,004 | 449 |      46 |      9 |

Over six egress and three host queues this is 4,929 LUT sites and three
EBRs less. `make synth` of the whole design at ab74683, where every other
unit is as at 667a4c1, reported 111,525 LUT sites of 83,640 and 204 of 208
DP16KD. The largest single gain was the deep read select of the egress
data RAM. Yosys built its 5,120 words as five rows of 1024 x 18 with a
five-way select on every output bit, while 4,096 words map to 4096 x 4
blocks with none. The distributed RAM went from 68 and 64 DPR16X4 to 48 and
46: two head banks became one, the output FIFO went, and a read port each
came off the tail and page-count RAMs. The host frame list fits beside the
page links because a link write and a frame-list write never fall in one
cycle, so they share the write port with byte enables, and the free list
goes first on the shared read port.

Three steps failed before they were fixed. The first out-of-context run
after fbc1def missed on the egress queue, from the head choice through the
wire-length adder.

    Max frequency for clock 'clk_core': 95.17 MHz (FAIL at 104.00 MHz)

The wire length is now worked out a cycle after the head is written, and
the head shows only then. After ef01d2b, top_smoke lost every frame: a
metadata word carried the eof of the frame before it, which the unit
testbenches did not check. The eof now follows only a word that was read,
and both queue testbenches check every metadata word for eof and byte
count. After e076920, top_smoke saw TX_ER on the first frame of each port:
the landing registers have no reset, and under the top-level testbench's
random initial values the first metadata word took in their power-up bits.
They are now cleared whenever they are empty.

The final out-of-context runs are given in the following table. The flow's
static placer converged on both queues, so no placer option was needed.

| Unit             | Commit  | Seed | Fmax (MHz) | Result | COMB  | FF  | RAMW | DP16KD |
|------------------|---------|-----:|-----------:|--------|------:|----:|-----:|-------:|
| tsn_egress_queue | 4f323a1 |    1 |     108.26 | met    | 1,247 | 628 |   48 |     13 |
| tsn_egress_queue | 4f323a1 |    2 |     123.87 | met    | 1,247 | 628 |   48 |     13 |
| tsn_host_queue   | 4f323a1 |    1 |     111.15 | met    | 1,170 | 449 |   46 |      9 |
| tsn_host_queue   | 4f323a1 |    2 |     119.96 | met    | 1,170 | 449 |   46 |      9 |

Hold was reported without a violation. Both worst paths run from writer
state registers into the registered cap compare of the writer's class.

    clk-to-q  0.46  0.46 Source wr_valid_LUT4_C_Z_LUT4_C_Z_TRELLIS_FF_CE.Q
    setup     0.00  9.24 Source u_pool.cap_mem.0.2_DO_1_CCU2C_B1_COUT_..._TRELLIS_FF_Q_2.DI

At 4f323a1 these passed: the queue and lane unit tests with their planted
faults, the new `unit_host_queue` (random traffic with aborts, overflow and
a link-down flush) and its planted fault, top_smoke, top_line_rate_64,
top_line_rate_1522, top_seq_no_gap_on_overflow, top_host_oversubscribed,
top_cbs_backlog, top_domain_reset_core and rel_closed_window_200us. The
egress testbench now times the heads against the scheduler's assumptions:
a frame queued into an empty class is its head two cycles after its done
report, and the next frame of a class within six cycles of a dequeue.

The egress queue meets its 1,100 target with 27 LUT sites to spare. The
host queue, at 1,004, misses its 800. Copies of the host queue synthesized
without its counters and without its admission checks came to 848 and 877
LUT sites, so the 24 counters (16 DPR16X4, a 32-bit incrementer and its
bank select) take 156 sites and the cap, reserve and sweep logic 127. No
EBR is free to take the counters.

Seeds 3 and 4 were not routed. The unit testbenches are built without
random initial values, so a missing reset shows only in the top-level
tests. The host queue's head refill can take up to three cycles longer
than the egress queue's, because its frame-list read waits for the free
list, and no test bounds it.

## Host receive path slice

On the routed cut of lane 0 at the RTL of 25ea0e7, the worst core path ran
from recovery's send register through the merge's source choice and the
word multiplexer straight into the host queue, where the class of a new
record selects the page-count RAM, whose count is incremented and written
back in the same cycle. Recovery and the report generator sit away from the
queue, so routing took most of the path (seed 1).

    clk-to-q  0.46  0.46 Source u_lane.u_recovery.send_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
    setup     0.00 15.65 Source u_lane.u_host_queue.u_pool.used_mem.0.2$DPRAM_COMB1.WD
    3.06 ns logic, 12.59 ns routing

tsn_host_merge now passes the chosen word through a two-entry register
slice (commit 9d81985). Valid and word toward the queue come from flip-flops,
the merge's own ready is a register, and the queue's wr_ready reaches only
the slice's registers, so no path crosses from either source into the queue.
The slice keeps one word per cycle under back-pressure and adds one core
cycle to the host receive path. The new unit_host_merge testbench checks
order, records that never interleave, exactly one cycle of latency at full
rate, a held output under a stall and no source taken during reset. The
combinational merge of 25ea0e7 fails it, and so do its two planted faults.

The unit alone was synthesized with `bash scripts/unit_area.sh
tsn_host_merge OUTDIR` at 5432a60 and 9d81985. The slice costs 39 LUT4 and
75 flip-flops per lane, 117 LUT sites on the device. Out of context
(`flow/ooc.sh tsn_host_merge 104`, seed 1) it reaches 282.25 MHz with 89
TRELLIS_COMB and 78 TRELLIS_FF.

| Commit  | LUT4 | CCU2C | LUT sites | FF | DPR16X4 | DP16KD |
|---------|-----:|------:|----------:|---:|--------:|-------:|
| 5432a60 |   49 |     0 |        49 |  3 |       0 |      0 |
| 9d81985 |   88 |     0 |        88 | 78 |       0 |      0 |

The lane cut was routed with `python3 scripts/run_tests.py --suite release
--only rel_postroute_lane` (seed 1) and with `flow/postroute.sh` on the same
netlist at seed 2. Both commits were run at both seeds. Hold was reported
without a violation in all four runs, and the crossing check listed 95
groups within bounds in both runs of 9d81985.

| RTL     | Seed | clk_core (MHz) | clk_tx (MHz) | Worst core path                                   | ns    |
|---------|-----:|---------------:|-------------:|---------------------------------------------------|------:|
| 25ea0e7 |    1 |          63.89 |       115.50 | Recovery send register to host queue page count   | 15.65 |
| 25ea0e7 |    2 |          67.85 |       114.73 | Recovery send register to host queue page count   | 14.74 |
| 9d81985 |    1 |          73.46 |       125.47 | Shared egress write register to A's page count    | 13.61 |
| 9d81985 |    2 |          74.31 |       116.77 | A's gate list read to the pass_last enable        | 13.46 |

The host receive path no longer appears as the worst path at either seed.
At seed 1 the worst path now has the same shape on the transmit side. One
register feeds the write port of both egress queues and is placed beside
port B's queue (column 101), and the path crosses to port A's queue (column
55, then 38) before the class lookup and page-count increment.

    clk-to-q  0.46  0.46 Source u_lane.g_port[1].u_queue.u_pool.data_we_..._TRELLIS_FF_Q_1.Q
    routing   3.11  3.57 Net ...[1] (101,45) -> (55,45)
    setup     0.00 13.61 Source u_lane.g_port[0].u_queue.u_pool.used_mem.1.2$DPRAM_COMB1.WD
    2.50 ns logic, 11.11 ns routing

At seed 2 it runs from the scheduler's list read enable of port A through
the gate list RAM address to the enable of pass_last in tsn_sched_gcl.

clk_core still misses 78.125 MHz at both seeds, and clk_tx meets 125 MHz
only at seed 1. Seeds 3 and 4 were not routed. rel_postroute_lane exits 0
although nextpnr exits with an error, at 5432a60 as well as at 9d81985,
because `flow/postroute.sh` reports nextpnr's status but returns the
crossing check's. The runner therefore reports the listed miss as an
unexpected pass, and the test does not fail on a missed clock.

## Egress queue with the tx_up loss (c494265)

The pool now reads out, without offering a word, a frame that it holds
when tx_up falls, and takes the next frame only after it. This puts an OR
of the loss flag on tx_ready in the output stage and an AND on tx_valid.
Both queues were run with the same command as above, before (dc02579) and
after (c494265), seeds 1 and 2.

| Unit             | Commit  | Seed | Fmax (MHz) | Result | COMB  | FF  |
|------------------|---------|-----:|-----------:|--------|------:|----:|
| tsn_egress_queue | dc02579 |    1 |     114.40 | met    | 1,416 | 674 |
| tsn_egress_queue | dc02579 |    2 |     112.42 | met    | 1,416 | 674 |
| tsn_egress_queue | c494265 |    1 |     120.76 | met    | 1,435 | 673 |
| tsn_egress_queue | c494265 |    2 |     113.90 | met    | 1,435 | 673 |

The worst path in all four runs ends at the writer's shared-page check,
which the change does not touch. Hold was reported without a violation.

    setup     0.00  8.78 Source u_pool.shared_ok_TRELLIS_FF_Q.DI   (c494265, seed 2)

The host queue ties tx_up high, so its logic is unchanged, and it was not
run again.
