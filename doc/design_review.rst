.. ----------------------------------------------------------------------------
.. design_review.rst  -  design review findings and their fixes
.. ----------------------------------------------------------------------------

=============
Design Review
=============

1 Scope
=======

The architecture was checked against the requirements by working concrete
cases through its rates, buffer depths, clock crossings, resources and pins,
and by recomputing its budgets. These budgets held: the receive merge at
79 % of the core, the network RX FIFO (about 2.2 KB worst case of 4 KB), the
host-to-network latency, the timestamp transfer error, 13 of 16 global
clocks, 1 of 4 PLLs and the pins per bank with every named PCLK pin present.

A second pass was made after the fixes below entered the plan. Its three
findings are rows S1 to S3.

2 Findings
==========

Each fault that was shown with a failing case is listed in the following
table, with the fix now in the specification and the test or run that
covers it. The test names are those registered in the test lists and
planned in the specification's test plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 100 Mb/s a 70-byte tagged frame judged to end 10 ns before its
       gate closes starts 40 to 60 ns late (TX FIFO pointer synchronizer and
       25 MHz enable phase) and still sends its 4 FCS bytes, so its last bit
       leaves about 350 ns after the close.
     - High
     - The queue descriptor carries the wire length (padded to 60 bytes,
       plus FCS). The fit check counts from the latest possible start and
       adds a guard band for the core time error, the crossing spread and
       the enable phase.
     - top_gate_close_limit_1g, top_gate_close_limit_100m,
       sched_fit_limit, sched_fit_limit_100m
   * - R2
     - CBS charged 64-byte frames as 80 byte times while they occupy 84, so
       a backlogged class ran 5 % above idleSlope. At 20 Mb/s a 10 ms window
       holds 16 or 17 maximum frames (-0.9 % or +5.3 %), so the 1 % figure
       had no defined measurement.
     - High
     - CBS charges wire length plus preamble and interframe gap, with 20
       fraction bits of credit. The measurement is bits on the wire in any
       10 ms window, and the lowest idleSlope at which one-frame
       quantization allows 1 % is derived per frame size.
     - top_cbs_backlog, rel_cbs_accuracy_10ms, sched_cbs_credit
   * - R3
     - Port A's clock stops while its frame N is being merged. The flush
       truncates N after recovery has marked it received, so B's copy is
       discarded as a duplicate and N is lost.
     - High
     - A frame complete in the RX FIFO is always delivered in full, because
       the read side needs no RX clock. Only the frame being written is
       discarded, and recovery state is committed with the frame.
     - top_cut_port_mid_merge, mac_net_clock_loss_1g,
       mac_net_clock_loss_100m
   * - R4
     - The core resets alone with a TX FIFO at write pointer 40 and read
       pointer 25. The tx side sees 0 against 25 as not empty and sends
       stale words with a valid FCS. RX FIFOs replay stale frames the same
       way.
     - Medium
     - Each async FIFO is one reset unit. Both sides are held not ready,
       both pointer sets reset together, and each side is released only
       after it has seen the other side released.
     - top_domain_reset_core, top_domain_reset_tx, top_domain_reset_rx_a,
       top_domain_reset_rx_b, top_domain_reset_rx_h, top_domain_reset_ref,
       mac_net_resets_1g, mac_net_resets_100m, mac_host_resets,
       mac_fifo_plain_frames, mac_fifo_drain_frames
   * - R5
     - With a 1 ms cycle, a step of -600 us at offset 50 us keeps class 6
       open 650 us into its closed period. A step of +1 s leaves every
       close time in the past.
     - Medium
     - On every time set or step, and at every list switch, the gate engine
       holds all gates closed, recomputes the cycle position from the oper
       base time, refills the close times and reopens.
     - top_time_step_and_list_switch, sched_restart_step
   * - R6
     - A handle reused at a bank swap keeps the old RecovSeqNum, so the new
       stream is rogue. A 15-bit millisecond stamp wraps after 32.8 s, so a
       talker restarting after 33 s is rogue until the timeout.
     - Medium
     - A background sweep runs the reset timer of every handle and sets
       TakeAny on expiry. The MCU can reset any handle's state, and it resets
       the handles released at a bank swap once the swap has completed.
     - top_talker_restart, top_handle_reuse_bank_swap, top_model_cex_1,
       top_model_cex_2
   * - R7
     - Back-to-back 1518-byte frames in one class overflow a fixed 2.5 KB
       class partition before the previous frame's space returns, so the
       port carries half of line rate. A class at 60 % load behind a 200 us
       closed window needs about 15 KB.
     - High
     - Egress and host receive queues share one page pool per buffer, with
       a reserve and a cap per class, and pages are freed as they are read.
     - rel_line_rate_one_class, rel_closed_window_200us, unit_egress_queue
   * - R8
     - Class 6 overflows on both A and B during a closed window. Thirty-eight
       sequence numbers are skipped and the far end's recovery treats every
       later frame as rogue.
     - Medium
     - The incremented sequence number is written back at frame end only if
       at least one port admitted the frame.
     - top_seq_no_gap_on_overflow, unit_tagger_catches_sequence_gap
   * - R9
     - Admin and oper lists of 256 entries with 8 gate bits and a 32-bit
       interval need 20,480 bits, more than one EBR. A 28-bit interval
       rejects a legal 300 ms entry, and preemption adds a 2-bit operation.
     - Medium
     - Two EBRs per port. An entry holds 8 gate bits, a 2-bit operation and
       a 32-bit interval from the first release.
     - top_gcl_full_longest_interval, sched_synth_ebr
   * - R10
     - A 58-byte Sync with a 4-byte management tag is not padded by the
       host, and stripping the tag leaves a 58-byte runt. A 64-byte frame
       loses its 6-byte R-TAG toward the host and becomes 58 bytes.
     - High
     - Every TX MAC pads to 60 bytes before the FCS.
     - top_min_frames_padded
   * - S1
     - A head frame whose wire time exceeds the longest open window of its
       class can never be sent, so every later frame of that class waits
       for ever.
     - High
     - Such a head frame is dropped and counted. The longest window per
       class is recomputed at every list switch and speed change, and a
       class whose gate never closes has no limit.
     - top_head_longer_than_window, sched_drop_rule
   * - S2
     - The 100 Mb/s TXC pattern crossed from tx registers into the
       txc-clocked output register with 2 ns to spare. A bit that misses
       adds clock edges at the pin, and the crossing was not listed.
     - Medium
     - Both pattern bits are launched from tx falling-edge registers placed
       next to the output cell, which leaves 6 ns. The path is listed as a
       synchronous crossing and its routed delay is checked.
     - top_txc_100m_pattern, rel_postroute_partial, rel_postroute_lane,
       rel_postroute_full
   * - S3
     - After a port rejoins, its frames can trail the partner's by more
       than 32 frames. If the partner is then cut, every frame of the
       rejoined port is rogue and the stream is lost until the reset
       timeout.
     - High
     - The recovery history is 256 frames, derived from the largest
       supported path difference and stream frame rate.
     - top_rejoin_then_cut_partner

3 Results
=========

The CI suite was run in full on an export of commit 7e11281, whose RTL is
that of commit a0774bd after the area reductions, and all of its 120 tests
passed. After the second area pass of the gate engine, its 37 top-level
tests and 19 scheduler tests were run again on an export of commit 7945663
and passed. The release tests rel_line_rate_64, rel_line_rate_1522,
rel_line_rate_one_class, rel_closed_window_200us and rel_cbs_accuracy_10ms
were run at commit a0774bd and passed. rel_line_rate_1522 has passed since
recovery began to free staged words as they are read (commit 4364b84), and
at a0774bd its RX FIFO peak was 531 words against the budget of 539. The
routed cuts rel_postroute_partial and rel_postroute_lane passed, with 66
and 93 crossing groups within their bounds, once the FIFO release flags
were registered (commit d92207b). Their netlists were synthesized before
the area reductions were merged and have not been routed since.
rel_postroute_full stays a listed miss, because the whole design is placed
but router2 has not converged on it (runs/pnr_full_3ffb535.md). The whole
CI run passed on a clean clone of commit 622f520, whose selection waits for
the queue's refill, and the five release tests above passed again at
342ae1c, which has the same RTL. rel_top_line_coverage passed on the same export with 91.00 %
of the RTL lines. rel_netlist_smoke and rel_fourstate_after_reset were not
run at a0774bd. The state of each row's covering tests is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Row
     - Passed
     - Listed misses or not run
   * - R1
     - top_gate_close_limit_1g, top_gate_close_limit_100m, sched_fit_limit,
       sched_fit_limit_100m
     - None
   * - R2
     - top_cbs_backlog, rel_cbs_accuracy_10ms, sched_cbs_credit
     - None
   * - R3
     - top_cut_port_mid_merge, mac_net_clock_loss_1g,
       mac_net_clock_loss_100m
     - None
   * - R4
     - top_domain_reset_core, top_domain_reset_tx, top_domain_reset_rx_a,
       top_domain_reset_rx_b, top_domain_reset_rx_h, top_domain_reset_ref,
       mac_net_resets_1g, mac_net_resets_100m, mac_host_resets,
       mac_fifo_plain_frames, mac_fifo_drain_frames
     - None
   * - R5
     - top_time_step_and_list_switch, sched_restart_step
     - None
   * - R6
     - top_talker_restart, top_handle_reuse_bank_swap, top_model_cex_1,
       top_model_cex_2
     - None
   * - R7
     - rel_line_rate_one_class, rel_closed_window_200us, unit_egress_queue
     - None
   * - R8
     - top_seq_no_gap_on_overflow, unit_tagger_catches_sequence_gap
     - None
   * - R9
     - top_gcl_full_longest_interval, sched_synth_ebr
     - None
   * - R10
     - top_min_frames_padded
     - None
   * - S1
     - top_head_longer_than_window, sched_drop_rule
     - None
   * - S2
     - top_txc_100m_pattern
     - rel_postroute_partial and rel_postroute_lane, listed misses at
       892a905 for unlisted time-base crossings (their TXC pattern figures
       are not affected), and
       rel_postroute_full, listed miss, because the whole design has not
       been routed
   * - S3
     - top_rejoin_then_cut_partner
     - None

The RX FIFO budget, which a maximum-frame run at line rate once
contradicted, now holds in rel_line_rate_1522. The host-to-network latency
at 1000 Mb/s (0.90 us at a0774bd) exceeds the specification's allocation of
0.77 us, though it is far inside the 4 us limit.

Two later changes depart from the architecture that was reviewed. Each
port's selection now evaluates one class per core cycle through a shared
datapath, so the loop from one dequeue to the next takes 15 core cycles
instead of closing within one interframe gap (specification, section
14.7). The recovery state is read and written by an engine that handles
one operation at a time, so no state is forwarded between operations
(specification, section 7.7). No review of either change is recorded here.
