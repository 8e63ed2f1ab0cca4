.. ----------------------------------------------------------------------------
.. sched.rst  -  port scheduler registers and gate lists
.. ----------------------------------------------------------------------------

Each network port has one scheduler. It runs the port's gate control list
from the core copy of PTP time, keeps a credit-based shaper per class, and
hands the egress queue one class at a time in strict priority. Its registers
sit in the port window at P_SCHED (offset 0x200), the admin list at
P_GCL_ADMIN (0x400) and the oper list at P_GCL_OPER (0x600). Offsets below
are relative to P_SCHED. Times are in nanoseconds.

1 Registers
===========

The scheduler has the registers of the following table. Counters are 32
bits and wrap.

.. list-table::
   :header-rows: 1
   :widths: 10 16 7 10 7 50

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
     - Description
   * - 0x000
     - CONTROL
     - 1:0
     - 0
     - RW, WO
     - Bit 0 gate enable (RW). Bit 1 config change (WO, write 1): starts a
       list switch from the admin parameters and list
   * - 0x001
     - STATUS
     - 15:0
     - 0
     - RO
     - Bit 0 oper list valid, 1 switch pending, 2 restart in progress, 3
       longest windows valid, 4 config error (last request refused), 5 oper
       bank, 15:8 gate states as seen at gate_open
   * - 0x002
     - ADMIN_BASE_NS
     - 31:0
     - 0
     - RW
     - Admin base time, nanoseconds (0 to 999,999,999)
   * - 0x003
     - ADMIN_BASE_SEC_LO
     - 31:0
     - 0
     - RW
     - Admin base time, seconds 31:0
   * - 0x004
     - ADMIN_BASE_SEC_HI
     - 15:0
     - 0
     - RW
     - Admin base time, seconds 47:32
   * - 0x005
     - ADMIN_CYCLE_TIME
     - 31:0
     - 1,000,000
     - RW
     - Admin cycle time
   * - 0x006
     - ADMIN_CYCLE_EXT
     - 31:0
     - 0
     - RW
     - Admin cycle time extension
   * - 0x007
     - ADMIN_LIST_LEN
     - 8:0
     - 1
     - RW
     - Admin list length, 1 to 256
   * - 0x008 to 0x00D
     - OPER_BASE_NS, OPER_BASE_SEC_LO, OPER_BASE_SEC_HI, OPER_CYCLE_TIME,
       OPER_CYCLE_EXT, OPER_LIST_LEN
     - as admin
     - 0
     - RO
     - Parameters of the running list
   * - 0x00E
     - CHANGE_TIME_LO
     - 31:0
     - 0
     - RO
     - Config change time as a linear count (seconds times 10^9 plus
       nanoseconds), bits 31:0
   * - 0x00F
     - CHANGE_TIME_HI
     - 31:0
     - 0
     - RO
     - Config change time, bits 63:32
   * - 0x010
     - START_DELAY_1G
     - 31:0
     - 512
     - RW
     - Largest delay from a dequeue to the first preamble bit at the pin, at
       1000 Mb/s
   * - 0x011
     - START_DELAY_100M
     - 31:0
     - 1,600
     - RW
     - The same at 100 Mb/s
   * - 0x012
     - GUARD_BAND_1G
     - 31:0
     - 64
     - RW
     - Guard band of the fit check at 1000 Mb/s
   * - 0x013
     - GUARD_BAND_100M
     - 31:0
     - 160
     - RW
     - Guard band at 100 Mb/s
   * - 0x014
     - LOOKAHEAD_1G
     - 31:0
     - 32,768
     - RW
     - Close-time lookahead at 1000 Mb/s
   * - 0x015
     - LOOKAHEAD_100M
     - 31:0
     - 262,144
     - RW
     - Close-time lookahead at 100 Mb/s
   * - 0x016
     - CLASS_MODE
     - 7:0
     - 0
     - RW
     - Bit c set: class c is shaped by CBS, clear: strict priority
   * - 0x020 + c
     - IDLE_SLOPE[c]
     - 31:0
     - 0
     - RW
     - Idle slope of class c in bits per core cycle with 20 fraction bits
       (idleSlope in b/s times 12.8e-9 times 2^20)
   * - 0x028 + c
     - CREDIT[c]
     - 31:0
     - 0
     - RO
     - Credit of class c in bits, signed, 8 fraction bits (credit bits 43:12)
   * - 0x030 + c
     - WINDOW[c]
     - 31:0
     - 0
     - RO
     - Longest open window of class c in the oper list, 0xFFFFFFFF when the
       gate never closes
   * - 0x040 + c
     - DEQUEUED[c]
     - 31:0
     - 0
     - RO
     - Frames of class c handed to the transmitter
   * - 0x048 + c
     - WINDOW_DROPS[c]
     - 31:0
     - 0
     - RO
     - Frames of class c dropped for their gate: head frames that exceed
       the longest window, and frames held in the TX path while the port
       was down that no longer fit (section 6)
   * - 0x050
     - RESTARTS
     - 31:0
     - 0
     - RO
     - Gate engine restarts: every list switch and every restart of
       specification section 8.3, including the re-planning cases of
       section 8.2, the first valid time after a tx reset and the repeats
       while the time lies 2^35 ns or more before the oper base

A write is acknowledged in the cycle after its request at the earliest,
and a read one cycle later than a write, because its source is selected in
the first cycle and the answer registered in the second. Bits that a
register does not implement read as zero.

The start delay and guard band defaults are conservative placeholders. The
specification derives the figures that the design needs. Only the values of
the current port speed are applied. They are reloaded in three core cycles
after a write to any of the six per-speed registers and after a speed
change, and a bus access arriving in that time is acknowledged after it.

2 Gate control lists
====================

The admin and oper lists hold up to 256 entries each. Entry e takes two
words in a list window, as shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Word
     - Bits
     - Content
   * - 2e
     - 9:0
     - Bits 7:0 gate states (bit c for class c, 1 open), bits 9:8
       operation, kept for the preemption upgrade and unused in release 1
   * - 2e + 1
     - 31:0
     - Interval

Both lists live in two EBRs, one holding the gate words and one the
intervals of both banks. A switch swaps the banks, so after a switch the
admin window holds the previous oper list and not a copy of the new one.
The oper window is read only. Writes to it are acknowledged and ignored.

Within a cycle the entries run in order, each for its interval. The list is
cut at the cycle end. The last entry holds its gates to the cycle end, also
when its interval is zero or the earlier entries end before the cycle does.
Any other entry with a zero interval is skipped. The gate states at
gate_open follow the list up to three core cycles late, because each event
time is compared with the time in registered halves. The close limits of
the fit check use the list times themselves. Before the oper base time
every gate is closed. With the gate enable clear every gate is open and no
frame is held or dropped for a gate.

3 List switch
=============

A write of 1 to CONTROL bit 1 captures the admin base time, cycle time,
extension and length and computes the config change time. It is the admin
base time if that lies ahead, otherwise the first base + N x cycle after the
current time. A cycle time of zero or a length outside 1 to 256 refuses the
request and sets the config error bit. The computation takes about 120
core cycles (1.5 us).

At the start of every cycle, and once for the running cycle when the
request completes, the cycle timer checks start + oper cycle time + oper
extension against the change time. If that sum is later, the cycle ends at
the change time, which cuts or stretches it. At the change time every gate
closes, the banks swap, the captured parameters become the oper
parameters, and the engine restarts on the new list from the change time.
The gates reopen within 40 core cycles (0.5 us) of the change time.

The list entries are read from the bank at the moment of the switch. An
admin list write while a switch is pending therefore changes the list that
will run. Parameter writes after the request have no effect on that switch.
A new request while one is pending replaces it and computes a new change
time. When a request completes, the running cycle is walked again from its
current entry under the new rule. That takes about 12 core cycles, and a
gate change that falls due in that time is applied that much later.

4 Restart
=========

On a time set or step (time_restart), on the first valid time, and at a
list switch, the engine closes every gate, finds the cycle start as
base + k x cycle at or before the current time (a 64-cycle division, left
out at a switch because the change time is the cycle start), walks the list
to the current entry and reopens the gates. The walk takes six core cycles
per entry passed. In the unit test a restart after a one-second step on a
three-entry list took 1.3 us.

5 Close-time lookahead
======================

For every class the engine keeps the time at which its gate next closes, or
the end of its next open run when the gate is closed. A second walker runs
through the list ahead of time, at six core cycles (77 ns) per entry, and
stops when it is the lookahead register ahead of the current time. Where it
has found no close yet, the limit is the point it has reached, so a frame
is held rather than sent across an unseen close. The walk restarts from the
current entry at every gate change and keeps every limit already found. It
reaches its full lookahead L between two gate changes only when the entries
last at least the square root of 77 ns x L on average, 1.6 us at 1000 Mb/s
and 4.5 us at 100 Mb/s with the default lookahead. Shorter entries shorten
the lookahead seen by a class that stays open across many entries. That
delays its long frames but never sends a frame across a close. A pending
switch counts as a close of every gate at the change time. Limits are kept
as the low 32 bits of the time and clamped to 2^30 ns ahead, so the
lookahead registers must stay below 2^30.

6 Shaping and selection
=======================

A class is eligible when its queue has a head frame, its gate is open, its
credit is not negative (CBS classes only) and the frame fits:

   latest start + guard band + 8 x byte time + 91 ns + rate margin
   + wire length x byte time <= close limit

The latest start is the later of the current time plus the start delay and
the estimated end of the last dequeued frame plus the interframe gap. The
91 ns cover the age of the time behind a dequeue, and the rate margin of
16 ns at 1000 Mb/s and 128 ns at 100 Mb/s covers the frame at the time
base's rate bound of 1000 ppm. The byte time is 8 ns at 1000 Mb/s and 80 ns
at 100 Mb/s. The estimate is kept as the low 32 bits of the time. It is
reloaded from the new time after a time set or step, and an estimate more
than 2^24 ns (16.8 ms) ahead of the current time is discarded, because two
outstanding frames end within 260 us and only a time jump can leave one
that far ahead. A tx_done that leaves a frame outstanding sets the estimate
again from the current time plus 14 byte times, or the frame's own start
delay bound if later, plus the frame and its gap. The highest eligible
class is offered on deq_valid and deq_tc. These can change while deq_ready
is low, and the dequeue happens in the cycle that both are high. At most
two frames are outstanding between a dequeue and tx_done. Nothing is
dequeued while the MAC's port_up or tx_up is low. The count of outstanding
frames is cleared while tx_up is low, because every frame dequeued before
tx_up fell is lost with the TX path and never reports (specification
section 3.3). It is kept while only port_up is low, because a disable
holds the frames handed to the MAC.

From a fall of port_up or tx_up until no frame is outstanding, tx_check is
high, nothing is dequeued and the estimate is the current time plus the
start delay. The MAC then asks with tx_ask before it starts a frame, and
the question always concerns the oldest outstanding frame. The frame is
answered with a flip of tx_go when its gate is open and it fits from that
estimate, and otherwise with a flip of tx_drop, in which case it is counted
in WINDOW_DROPS and stays outstanding until the MAC has read it out of the
TX path. The answer follows the question by two cycles, or waits while the
decision is held as below. With the gate enable clear every held frame is
answered with tx_go.

Every class is evaluated in every core cycle. After a dequeue the next
decision comes 7 cycles later at the earliest, and it includes the dequeued
class's next head, which relies on the queue showing that head in the fifth
cycle after the dequeue (unit_egress_queue checks it). The decision is also
held for 3 cycles from a lowered close limit, 5 from a time set or step
(and while the gate engine restarts), 11 from a speed change and about 7
from a tx_done that leaves a frame outstanding.

The credit of a CBS class is 44 bits, signed, with 20 fraction bits, and
saturates at both ends. The credits are updated in a rotation, one class
per cycle, 7 down to 0. A class earns its idle slope in each cycle in which
its gate is open and either a head frame waits or its stored credit is
negative, and its update adds 8 or 16 slopes when it has earned that many,
keeping the rest of the count. A cycle with no head frame and a stored
credit of zero or more clears the count, and the next update starts from
zero. A dequeued CBS class is charged (wire length + 20) x 8 bits in an
update inserted in the next cycle, or in its own update when that comes
within three cycles. A CLASS_MODE write reaches the shapers one core cycle
after its acknowledge, starts a class turned to CBS at a credit of zero and
drops a charge not yet stored. For 13 cycles after its own dequeue a class
counts as having a head frame, because the queue's refill gap is not an
empty queue. Strict classes hold a credit of zero, and their dequeues are
not charged. The credit test uses the stored credit plus the slopes earned
since its last update, so a class can be dequeued while CREDIT[c] still
reads negative. A read of CREDIT[c] is answered when class c passes its
update, within 11 core cycles of the request, and a counter read waits for
a cycle without a counter increment.

A head frame that the fit would refuse at the opening of the longest open
window of its class, that is when

   start delay + guard band + 8 x byte time + 91 ns + rate margin
   + wire length x byte time > longest window

at the current speed, is dropped with drop_valid and counted, so frames
behind it go on. A frame that this rule keeps fits at the opening of that
window. The rule judges the oper list in force, also while a switch is
pending. The windows are computed after every switch, one
pass of the list per class (about 105 us for a full list), and no frame is
dropped until they are ready. A window that wraps over the cycle end counts
as one. The rule does not apply while the gate enable is clear. The check
reads each window from the read-back copy in cycles that the bus leaves
free, so a drop waits while a bus access is in progress.
