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
     - Each side of an async FIFO takes its own domain reset alone. A
       link-state handshake ends the session on both sides, clears both
       pointer sets and starts a new session only once both are clear
       (specification section 3.2).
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
     - A head frame that the fit refuses at the opening of its class's
       longest window, counted with the start delay, guard band, preamble,
       sample age and rate margin, is dropped and counted. The longest
       window per class is recomputed at every list switch and speed
       change, and a class whose gate never closes has no limit
       (specification, section 9.4).
     - top_head_longer_than_window, sched_drop_rule, sched_fit_limit,
       sched_fit_limit_100m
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

3 Review of the Selection and the Memory Moves
==============================================

The selection that ranks all eight classes in every core cycle (specification,
section 9) and the EBR moves with the sizing of frame preemption (section
15) were reviewed before their RTL was written, in the same way as the
architecture, from the specification and the change alone. The review
worked each kind of change through the loop cycle by cycle, ran cycle
models of the credit rotation over 3,000 random seeds, and recomputed the
bit counts, port loads and the preemption budget. Its findings are given
in the following table, with the fix and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The fit counted frame times and the advance of the estimated end
       in nominal byte times, while PTP time runs up to 1000 ppm off the
       wire. On a link that never goes idle, at +100 ppm and back-to-back
       1,542-byte frames at 1000 Mb/s, the margin was used up after 3.3
       ms and a frame ended about 670 ns after its close after 10 ms.
     - High
     - At every tx_done that leaves a frame outstanding the estimated end
       is anchored again to the later of that frame's start-delay bound
       and now plus 14 byte times, plus its advance. The fit adds the
       drift of the longest frame at 1000 ppm, and each advance carries
       the rate term (specification, sections 9.2 and 9.3).
     - top_busy_link_rate_bound
   * - T2
     - The time sample behind a decision was 6 core cycles old, not 5, so
       77.9 ns of age against 66 ns allowed. With the start delay and
       guard band at their derived minima a frame could cross its close
       by about 12 ns.
     - Medium
     - The fit allows 91 ns, 7 cycles, since the earliest start now has a
       register of its own for timing. Derived from the queue reader and
       TX MAC as built, the start delay is 389 ns at both speeds and the
       guard band 16 ns at 1000 Mb/s and 88 ns at 100 Mb/s with the rate
       term (specification, section 9.3).
     - top_gate_close_derived_1g, top_gate_close_derived_100m
   * - T3
     - A speed change kept the frame times of the old speed. After a
       change from 1000 to 100 Mb/s a head timed at 12 us with its close
       20 us ahead still fitted and then took 120 us on the wire.
     - Low
     - A speed change clears every class's frame time and holds decisions
       and drops for 11 cycles until the classes are timed again.
     - sched_speed_change
   * - T4
     - A mode change or a credit restart wrote zero in the update that
       also carried a charge, so a class turned to CBS and dequeued two
       cycles later was never charged for that frame, and the same
       happened after a restart of an idle class.
     - Low
     - A restart or mode change replaces the stored credit by zero and
       then applies the addend (slopes less charge). Frames dequeued
       while the class is strict are not charged.
     - refmodel_unit (cbs_credit.case), sched_cbs_credit
   * - T5
     - A credit that turned while its class's update was held by an
       inserted charge reached the decision in cycle 6, not the 5 stated,
       and if the slopes were decided without that cycle's earning, in
       cycle 7 with a count above 17.
     - Low
     - Slopes are decided from the count plus that cycle's earning, and a
       credit that the update stage sees at zero or more passes the
       credit test at once. The worst case after a gate opening is 5
       cycles.
     - sched_loop_credit, sched_loop_gate_open, refmodel_unit
       (cbs_credit.case)
   * - T6
     - With two preemptable frames outstanding, the egress reader wrote
       the second one's words behind the first's tail, so an express
       frame waited 219 byte times at 1000 Mb/s against the bound of 143.
     - High
     - Each network MAC gets a preemptable TX FIFO and cuts at every
       legal point, so the express wait is 143 byte times again
       (specification, sections 15.2 and 15.3; its cost is in 15.9).
     - Not built. Planned in section 15.3
   * - T7
     - The merged page-link and frame-list RAM has two writers on one
       write port: a record write at an enqueue into a non-empty class
       and a link write when the reader returns a page, in the same
       cycle.
     - Medium
     - Writes are ordered initialization, record, refused chain, returned
       page. A waiting return sits in its own one-entry register and
       joins the free list only when its link is written, so no read
       meets it. The pop race is restated (section 10.1).
     - unit_egress_queue, unit_egress_queue_catches_write_collision,
       unit_egress_queue_catches_pop_race
   * - T8
     - A preempted frame was allowed to end after its class's gate had
       closed, and the gate checker was given an allowance for it,
       against the requirement that no frame crosses a gate close.
     - Medium
     - A continuation is granted only while its class's gate is open and
       the whole frame fits, and the gate checker gets no allowance
       (section 15.3).
     - Not built. A gate-checker test is planned in section 15.3
   * - T9
     - The receive tick of a preemptable frame held open for 300 us
       across an express window at 100 Mb/s wraps, and its timestamp is
       wrong with no flag.
     - Low
     - A frame open for 200 us is marked with status 7, receive-tag bit 8
       set and the time zeroed (section 15.5).
     - Not built
   * - T10
     - The preemption sizing assumed the old selection. With the per-
       class fit, each class would need a select between the express and
       the preemptable start, 8 x 32 LUT4 per port.
     - Low
     - Every class is judged from one express start, and the preemptable
       lag is added to the frame time in the head unit; a rising lag
       clears the timed bits (sections 15.1, 15.3 and 15.9).
     - Not built
   * - T11
     - A respond mPacket sent ahead of any class at the start of a
       protected express window delays the window's first express frame
       by 84 byte times.
     - Low
     - An mPacket adds 84 byte times to the lag and is sent only when no
       preemptable frame is outstanding, no hold is in force, and a
       preemptable class's gate is open and passes its fit (section
       15.7).
     - Not built
   * - T12
     - The packed list RAM sends the metadata word two cycles later,
       which would lengthen the start delay by 25.6 ns if the words were
       consecutive before.
     - Low
     - Checked: the metadata word leaves 5 cycles after the handshake,
       the first data word at 6 and the sixteenth at 26 (section 10.1).
       The start delay of section 9.3 counts from the sixteenth word.
     - unit_egress_queue

The review confirmed the loop figures of every other kind of change, the
credit accounting (no charge lost or doubled in any seed), the EBR counts
(204, then 195, then 201 with preemption), the 36-bit list word, the read
port's load of about 35 %, and that no specified storage was cut.

4 Review of the Async FIFO Reset Handshake
==========================================

The handshake of specification section 3.2, which replaced the FIFO reset
that both domains shared, was reviewed from the specification and the RTL
alone. The review worked resets of every length and phase through each
link state, ran the unit testbench with short resets aimed at each side's
offer, and ran a bounded model check with free clocks and resets in which
a synchronizer may take a bit that has just changed either old or new.
Its findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A write-domain reset of 3 write cycles lands while the read side
       joins the last offer. The write side samples the read link before
       the read side has seen the reset, offers and runs a session of its
       own, and pushes a word. The read side then leaves, joins the next
       offer before that word's pointer has crossed, and delivers it in
       the wrong session, after which its pointer stays ahead of the
       write pointer.
     - Medium
     - Each side stays in DOWN after its own reset for 8 cycles of its
       clock and then 3 round trips of a beat that the two sides flip in
       turn, so the far side has reacted before the side samples it again
       (section 3.2).
     - Bounded model check of the review with resets of any length, from
       the states after a one-step reset: no counterexample in 39 to 46
       steps on the hold of commit b44829f, which counted a free-running
       beat, and in 41 to 49 steps on the round-trip hold of ec200eb. A
       session takes about 34 steps to start, so these runs see only the
       first steps after a reset. The harness is not kept in the
       repository.
   * - U2
     - The same short write reset in an RX FIFO. The write side starts a
       new session while the read side drains, and the drain delivers
       words of the live session with r_running low and takes r_open from
       the live frame.
     - Low
     - As U1.
     - As U1
   * - U3
     - The first hold counted changes of a toggle that the far side
       flipped in every cycle. With the far clock at exactly twice the
       near one and locked to it, every sample reads the same value, the
       hold never ends and the FIFO never runs.
     - Low
     - The beat is flipped by each side only after it has seen the other
       side's flip, so every round trip shows.
     - mac_fifo_even_ratio

5 Review of the Held-Frame Check
================================

The check of frames held in the TX path across a port disable
(specification section 9.2, interface section 7) was reviewed from the
documents and the RTL of commit 519311f. The review worked disables and
enables at each phase of a frame, link loss, resets during an open
question, speed changes, report entries ahead of a question, the
two-entry record and the async FIFO's registered words-available flag
through the RTL, recomputed the timing figures of section 9.2, and swept
the enable time in the top-level testbench. Its findings are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - B1 at 1000 Mb/s with the derived start delay and guard band (389
       and 16 ns), a held 300-byte frame dropped at an enable 2.1 us
       before class 0's close, 64-byte frames behind it. The drop answer
       released the selection at once, and the next frame, fitted from now
       + start delay, started only after the MAC had read up to 31 words
       of the dropped frame out of the TX FIFO and counted a gap. It ended
       45 ns after the close, and 5 to 157 ns with a 120-byte held frame.
     - High
     - A dropped frame stays outstanding until the MAC has read it out and
       written a completion with the ask and underrun bits.
     - top_disable_held_drop_then_short,
       top_disable_held_short_drop_then_short
   * - H2
     - The scheduler unit testbench never asked, and its TX model sent
       held frames on its own, so no unit test covered the answer, the
       record or the count of held drops.
     - Low
     - Unit tests of the question and answer at both ends.
     - sched_held_question, mac_net_held_question
   * - H3
     - Found by reasoning and not shown to cause a crossing: a question
       answered in the cycle after limit_lowered used the room of the
       limits before the lowering, which the decision holds for 3 cycles.
     - Low
     - A question is answered only in a cycle without a hold of the
       decision.
     - No test isolates it

6 Review of the Loss at a TX Reset
==================================

The loss of frames at a tx domain reset (specification section 3.3,
interface section 7) was reviewed from the documents and the RTL of commit
fa7cc58 against that of dc02579. The review worked the cycle alignment of
the TX FIFO's running flag, its ready and tx_up against the dequeue, the
pop, the metadata word and a discard, a core reset, a disable overlapping a
tx reset, a held-frame question open at the reset and the completion FIFO
leaving its session. It swept the reset over every core-cycle phase of a
60-byte frame period with a simulation check of words pushed after a fall
of tx_up (106 runs at each speed, not kept), and probed the host ports with
short frames and transmit reports. Its findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A2 at 1000 Mb/s with 64-byte class 0 frames back to back and every
       gate open. A soft tx reset within about six core cycles after a
       dequeue left the frame's words in the queue's output, and they were
       written into the TX FIFO's next session. The frame left whole 2.06
       to 2.10 us after the write, while the time was near zero and every
       gate closed, and its tx_done came with no frame counted.
     - High
     - The egress queue reads a frame that it holds at a fall of tx_up to
       its end without offering a word, and takes the next frame only then.
       The selection flags a completion with no frame outstanding.
     - top_tx_reset_no_late_frame, unit_egress_tx_reset
   * - L2
     - A host port loses the frame on the wire and every frame with words
       in its 33 words of TX FIFO and word buffer: 3, 4 and 5 frames in one
       reset with 60-byte frames, 54-byte frames and transmit reports in a
       probe, up to six by reasoning. Interface section 7 said two.
     - Medium
     - The documents give the host ports' loss. The host queue keeps no
       count of frames in its TX path, and none was added.
     - No test checks the bound with short frames
   * - L3
     - The documents gave one word per cycle for the read-out of a lost
       frame. The reader keeps its rate of three words in four cycles, so
       a port stays idle up to about 6.5 us after tx_up returns.
     - Low
     - Specification sections 3.3 and 10.1 give the reader's rate.
     - unit_egress_tx_reset
   * - L4
     - Found by reasoning: a frame that starts before the completion FIFO's
       session runs writes no completion and stays counted, so tx_check
       would never fall after a later disable. The first frame after a tx
       reset started 43 tx cycles after that session in the one run
       measured.
     - Low
     - Not changed. The start of a frame could also wait for the
       completion FIFO to run.
     - No test
   * - L5
     - Frames lost in the TX path are counted only in DEQUEUED, and
       TX_FRAMES counted a frame whose last FCS byte a tx reset cut in the
       output registers (39 against 38 whole frames, 100 Mb/s).
     - Low
     - The documents say how lost frames are counted. TX_FRAMES is not
       changed.
     - No test
   * - L6
     - The completion check catches a stale completion only at a count of
       zero, not one that matches a later frame.
     - Low
     - Not changed.
     - No test

7 Results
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
run at a0774bd. The tests of rows H1 and H2 passed in the CI suite at
commit 25aba77, and H1's two tests failed on the RTL of 519311f, before
its fix. The tests of rows L1 and L3 passed in the CI suite on a clean
clone of commit 674b689, and top_tx_reset_no_late_frame failed on the RTL
of dc02579, before the fix of L1, on seeds 1, 2, 3, 12, 16 and 17. The
state of each row's covering tests is given in the following table.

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
       mac_fifo_plain_frames, mac_fifo_drain_frames,
       mac_fifo_far_reset_phase_plain, mac_fifo_far_reset_phase_drain,
       mac_fifo_far_reset_phase_block,
       mac_fifo_far_reset_phase_drain_block,
       mac_fifo_far_reset_phase_ratio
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
   * - U1, U2
     - mac_fifo_far_reset_phase_plain, mac_fifo_far_reset_phase_drain and
       the bounded model check of section 4
     - The model check is bounded and not kept in the repository
   * - U3
     - mac_fifo_even_ratio
     - None
   * - H1
     - top_disable_held_drop_then_short,
       top_disable_held_short_drop_then_short,
       top_disable_held_frame_closed_gate,
       top_disable_held_frame_near_close, top_disable_held_frame_fits
     - None
   * - H2
     - sched_held_question, mac_net_held_question
     - None
   * - H3
     - None
     - No test isolates a question in the cycles of a hold
   * - L1
     - top_tx_reset_no_late_frame, unit_egress_tx_reset,
       unit_egress_tx_reset_catches_replay,
       unit_egress_tx_reset_catches_early_take
     - None
   * - L2
     - top_tx_reset_host_keeps_queue, with 300-byte frames
     - No test with short frames
   * - L3
     - unit_egress_tx_reset
     - None
   * - L4, L5, L6
     - None
     - Open, README known issues

The RX FIFO budget, which a maximum-frame run at line rate once
contradicted, now holds in rel_line_rate_1522. The host-to-network latency
at 1000 Mb/s (0.90 us at a0774bd) exceeds the specification's allocation of
0.77 us, though it is far inside the 4 us limit.

The recovery state is read and written by an engine that handles one
operation at a time, so no state is forwarded between operations
(specification, section 7.7). This departs from the architecture that was
reviewed, and no review of it is recorded here. The selection's rework of
section 3 replaced an earlier one-class-per-cycle selection, whose loop
took 15 core cycles.
