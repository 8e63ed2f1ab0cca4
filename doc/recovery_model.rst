.. ----------------------------------------------------------------------------
.. recovery_model.rst  -  model checking of vector recovery
.. ----------------------------------------------------------------------------

Vector recovery model checking
==============================

1 Models
--------

Vector recovery is checked with two Murphi models before its RTL, run by
``make model`` (``make -C models``) with Rumur. The message model holds one
stream sent by a talker over two lossy paths into the recovery state of one
handle. The engine model (``recovery_pipe.m``) holds the history RAM with
its word layout, the engine registers and the counter RAM of the RTL cycle
by cycle, and compares every decision and every table word with the
VectorRecoveryAlgorithm of IEEE 802.1CB (Frame Replication and Elimination
for Reliability), as the specification restates it. A search passes only
if it completes with no error in under five minutes.

Both models are reduced to the smallest size at which requests collide.
The engine model runs in four configurations, each a copy of the checked-in
model with some constants changed by the Makefile. The table below gives
the sizes used against the design's own.

=================  ============  ==========  ======  ======  =======  ======
Parameter          Design        Messages    Engine  Pairs   Handles  Time
=================  ============  ==========  ======  ======  =======  ======
Sequence space     65,536        16          8       8       4        8
History            256           4           4       4       2        4
Slots per word     32            \-          2       1       1        2
Words (pairs)      8 (4)         \-          2 (1)   4 (2)   2 (1)    2 (1)
Handles            512           1           1       1       2        1
Frames in flight   path delay    2 per path  1       1       1        1
Reset timeout      register, ms  2 periods   0 ms    0 ms    0 ms     1 ms
=================  ============  ==========  ======  ======  =======  ======

The engine configuration checks the partial clear of RecovSeqNum's and the
arrival's words and the advance through every word. The pairs configuration
gathers the short state over two reads and clears whole words between the
two edges. The handles configuration interleaves the operations of two
handles, and the time configuration adds the millisecond stamp and the
sweep's expiry.

2 Message model
---------------

The talker numbers each frame and puts a copy into both paths. A path can
deliver any frame it holds, lose one or duplicate one, so frames are
reordered within the two in flight per path. The sweep counts periods
without a pass and expires the handle, the MCU can reset the handle at any
time, and the talker can restart its numbering at 0. The recovery state
handles each message with an explicit case for every pair of mode
(TakeAny, tracking) and message kind (frame, expiry, reset); any other pair
is an error.

The following properties are checked in every reachable state.

==================================  =========================================
Property                            Form
==================================  =========================================
No duplicate                        a frame sent since the last reset is
                                    passed at most once
Nothing lost within the history     once a frame sent since the last reset
                                    has been taken, a discarded frame of the
                                    stream is one already passed
Order                               RecovSeqNum never moves back, and a
                                    frame passed out of order lies within
                                    the history of RecovSeqNum
Recovery state                      RecovSeqNum is defined and its slot set
                                    while tracking
Deadlock and liveness               no stuck state, and TakeAny stays
                                    reachable from every state
==================================  =========================================

The environment keeps every frame in flight, and RecovSeqNum, within the
history of the talker's next number, since that is the limit within which
802.1CB promises no loss. A frame that was in flight at a handle reset is
exempt from the duplicate check, because after a reset the standard
accepts one copy again.

3 Engine model
--------------

The history RAM holds, for every handle, its history words, each with the
slots of its word and a share of the short state. RecovSeqNum sits in word
0 and TakeAny and the stamp in the last word, which is as far apart as the
design's nibbles are. The two halves of even and odd words are read as one
pair and written one word at a time.

An operation is issued only while the engine is idle. It reads the word
pairs of its handle one per cycle, and each pair is used in the cycle after
its read, when it sits in the EBR output registers. The short state is
collected from the pairs, and the arrival's word is held. The decide cycle
classifies the frame on the collected RecovSeqNum and the held slot, and
the act cycle takes the decision. A write pass then reads every word once
more, holds it for one cycle and writes it back, with the slots cleared and
set as the RTL builds them per word: the run above RecovSeqNum's bit, the
run below the arrival's bit, their intersection or union when both are in
one word, and whole words between. The EBR word is undefined when a read
and a write of one address meet at one edge, and the model marks such a
word and fails if it is ever used.

The operations are a frame with an R-TAG, a frame without one (counters
only), a sweep visit and an MCU handle reset. A looked-up frame waits for
its last word, and either issues its operation then or is aborted and
issues nothing. The environment chooses freely which operation to issue in
each idle cycle, so the model covers any arbitration the RTL might have.

The act cycle is the commit point. There the model applies the algorithm
to its reference state of the handle and asserts that the engine's decision
equals the algorithm's. Whenever the engine is idle, the table read through
the word layout must equal the reference state, and every counter must
equal the reference parity of its counted events. With TakeAny set,
RecovSeqNum, the stamp and the history are void, and the model forgets them
when the operation ends, so any later use of them is a read of an undefined
value, which Rumur reports as an error.

The per-stream counters are kept in a counter RAM of their own, with one
parity per handle for the first counter of an operation and one for the
out-of-order counter. The counter engine reads a counter, registers it and
writes it back two edges after the read, and an out-of-order pass (a late
one, or an advance by more than one) runs it twice. The state engine waits for the last counter write before it takes
the next operation.

The four switches below are seeded faults, each run as a variant that must
stop on an error.

=================  =========================================================
Switch             Fault
=================  =========================================================
``EARLY_DECIDE``   the decision is taken as the last pair is read, before
                   it has arrived
``EARLY_WRITE``    a word is written back in the cycle after its read,
                   before it is held
``WIDE_CLEAR``     the slot of RecovSeqNum is cleared with the run above it
``NO_COUNT_WAIT``  the engine takes the next operation before the counter
                   write
=================  =========================================================

4 Decisions
-----------

The models forced the following choices, which the specification and the
RTL follow.

* A frame's operation is issued after its last word, so an aborted frame
  leaves the state untouched and a decision is always followed by the
  whole frame.
* A pass samples the millisecond count for its stamp in the act cycle,
  and a sweep visit samples it for its age check in the decide cycle. Each
  operation samples it once, and the reference applies the algorithm with
  that value. The first engine model applied every operation with the
  count of the act cycle and failed on a sweep whose age check fell one
  cycle before a millisecond step, so the reference was brought in line
  with the RTL.
* In TakeAny, RecovSeqNum, the stamp and the history are don't-care. The
  next pass rewrites them, so neither an expiry nor a handle reset needs to
  clear the history.
* Counter updates, sweep visits, handle resets and MCU reads use the same
  engine as frames, so they are ordered with them.
* The reset timeout must exceed the largest path difference, or a late
  copy is delivered twice (finding 1).
* A talker restart is assumed to outlast the largest path delay (finding
  2). Recovery cannot tell two numberings apart.
* Every frame's delay is bounded by the history (finding 3).
* Operations do not overlap. The engine takes an operation only after
  the last word and counter writes of the one before, so no word is
  forwarded. This replaced the forwarding of findings 4 and 5, which a
  pipeline that read and wrote the 288-bit state in one word needed.
* The short state is spread over the nibbles of all eight words, so that
  the 288 bits of a handle still fill eight EBRs. Every operation that
  changes the state therefore rewrites all eight words.

5 Findings
----------

The checker found the faults listed below. Each counterexample is kept as
a testbench case in ``tests/cases/recovery/model_cex.txt`` under its test
name.

===  ===============================================  ========================================  ==================
#    Counterexample                                   Resolution                                Test
===  ===============================================  ========================================  ==================
1    A copy still in flight when the reset timeout    Rule that the timeout exceeds the         top_model_cex_1
     expires is taken by TakeAny and delivered        largest path difference. Kept as the
     twice (7 steps)                                  switch ``EARLY_TIMEOUT``
2    After a talker restart, an old frame passes      Restart assumed to outlast the path       top_model_cex_2
     out of order and sets the slot of a new frame,   delay, stated as a limit
     which is then discarded although never
     delivered
3    A frame held past the sequence space less the    Delay bound applied to every frame        none, needs 65,280
     history looks like a future frame and moves                                                frames in flight
     RecovSeqNum
4    First pipeline, EBR word used directly and only  Forwarding of the word written at the     top_model_cex_3
     the write stage forwarded: an operation issued   last edge (``BYPASS_RETIRED``)
     at the edge where its predecessor on the same
     handle writes reads the old word (7 cycles)
5    EBR word registered for timing: an operation     Issue every third cycle and forward       top_model_cex_4,
     issued four cycles after its predecessor on      the written word for two cycles           top_model_cex_5
     the same handle misses its write (9 cycles)      (``BYPASS_RETIRED2``, ``ISSUE_STALL``)
===  ===============================================  ========================================  ==================

6 Results
---------

Findings 4 and 5 belong to the earlier overlapped pipeline. The engine
cannot reach them, and their tests are kept and pass on it.

The figures below are from ``make -C models BUILD=... RUMUR="rumur
--threads 3" all seeded`` at commit a2b4877, one search at a time with
three threads. The seeded variants are generated from the checked-in models
by the Makefile and must stop on an error, and the state count at which a
threaded search stops changes from run to run.

=============================  ===========  ========  ================================================
Search                         States       Time      Result
=============================  ===========  ========  ================================================
recovery_msg                   5,783,556    44 s      no error
recovery_pipe                  469,300      4 s       no error
recovery_pipe_pairs            545,224      7 s       no error
recovery_pipe_handles          1,639,100    19 s      no error
recovery_pipe_time             2,230,904    20 s      no error
recovery_msg_early_timeout     1,230        0 s       duplicate delivered
recovery_pipe_early_decide     41           0 s       short state used before it is gathered
recovery_pipe_early_write      340          0 s       read of an undefined held word
recovery_pipe_wide_clear       4,477        0 s       table differs from the algorithm when idle
recovery_pipe_no_count_wait    1,527        0 s       counters differ from the algorithm when idle
=============================  ===========  ========  ================================================

An engine model with two handles and the engine configuration's four-slot
history was stopped by its five-minute limit after more than 80 million
states, so two handles are checked with one slot per word only.

7 Limits
--------

The models leave out the following, each of which is left to the unit and
top-level testbenches.

* The stream table contents, the binary search and the bank swap. The
  lookup result is a free choice of handle, so a handle reused across a
  swap is covered only as an MCU reset followed by a new stream.
* The history's size. The clearing of slots is checked with histories of
  4 and 2 slots in words of 1 and 2 slots, never 256 slots in words of 32.
* Two handles together with time or with words of more than one slot.
  Those searches ran past five minutes, so expiry and the partial word
  clears are checked with one handle, and handle interleaving with one
  slot per word and without time.
* Counter widths, the three counter RAMs and the MCU's read data, which
  take the counter path. The model keeps one parity for each of the two
  counters that an operation can update.
* The operation times of the engine, which only the unit testbench
  measures.
* More than one looked-up frame waiting for its end.
