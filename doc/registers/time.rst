.. ----------------------------------------------------------------------------
.. time.rst  -  time base registers, core copy and tick conversion
.. ----------------------------------------------------------------------------

The time base registers sit at A_TIME (word address 0x0100) in the core
domain. They are listed in the following table. Set, step, rate and PPS
width reach the tx domain through a command handshake.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 8 48

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
     - Description
   * - 0x00
     - CTRL
     - 2:0
     - 0
     - WO
     - Bit 0 sets the time from SET_SEC and SET_NS. Bit 1 steps it by
       STEP_NS. Bit 2 captures the core copy and the latest snapshot into
       the CAP registers. Reads 0
   * - 0x01
     - STATUS
     - 8, 1:0
     - 0
     - W1C, RO
     - Bit 0 time_valid (RO). Bit 1 busy, a command waits or is in flight
       (RO). Bit 8 a step was refused because abs(STEP_NS) exceeded
       999,999,999 (W1C)
   * - 0x02
     - SET_SEC_HI
     - 15:0
     - 0
     - RW
     - Seconds 47:32 for a set
   * - 0x03
     - SET_SEC_LO
     - 31:0
     - 0
     - RW
     - Seconds 31:0 for a set
   * - 0x04
     - SET_NS
     - 31:0
     - 0
     - RW
     - Nanoseconds for a set, below 10^9
   * - 0x05
     - STEP_NS
     - 31:0
     - 0
     - RW
     - Signed step in ns, at most 999,999,999 either way
   * - 0x06
     - RATE_ADJ
     - 31:0
     - 0
     - RW
     - Signed rate in 2^-32 ns per 8 ns tx cycle. A write sends it
   * - 0x07
     - PPS_WIDTH
     - 31:0
     - 100,000,000
     - RW
     - PPS high time in ns, 0 turns PPS off. A write sends it
   * - 0x08
     - CAP_NOW_HI
     - 31:0
     - 0
     - RO
     - Captured core copy, linear ns 63:32
   * - 0x09
     - CAP_NOW_LO
     - 31:0
     - 0
     - RO
     - Captured core copy, linear ns 31:0
   * - 0x0A
     - CAP_NOW_FRAC
     - 15:0
     - 0
     - RO
     - Captured core copy, fraction in 2^-16 ns
   * - 0x0B
     - CAP_SEC_HI
     - 15:0
     - 0
     - RO
     - Captured snapshot, seconds 47:32
   * - 0x0C
     - CAP_SEC_LO
     - 31:0
     - 0
     - RO
     - Captured snapshot, seconds 31:0
   * - 0x0D
     - CAP_NS
     - 31:0
     - 0
     - RO
     - Captured snapshot, nanoseconds
   * - 0x0E
     - CAP_TICK
     - 15:0
     - 0
     - RO
     - Captured snapshot, tick of the same tx cycle

**Commands.** A write of CTRL with set or step, or a write of RATE_ADJ or
PPS_WIDTH, raises a request. When no command is in flight, the requests
leave together as one command that carries the register values of that
cycle, so requests that meet an earlier command are merged into the next
one. The tx domain applies the rate and PPS width first, then the set, then
the step, each in its own tx cycle. A set loads seconds and nanoseconds,
and the fraction of a nanosecond runs on. A step moves the time by STEP_NS
plus the cycle's own increment, also across a second boundary in either
direction. A set or step never starts a PPS pulse. Busy clears when the tx
domain has applied the command. The core copy follows with time_restart
0.33 to 0.52 us after the jump of tx time in the unit testbench at commit
be0fb14. SET_SEC_HI, SET_SEC_LO, SET_NS, STEP_NS, RATE_ADJ and PPS_WIDTH
are held while a command is in flight, and the tx domain copies them
before it applies the command. A write to one of them in that time is
acknowledged when busy clears, about ten core cycles later at most. A
capture through CTRL waits up to six cycles while a new snapshot pair is
taken over. PPS rises with the second and stays high while the nanoseconds
are below PPS_WIDTH.

**Core copy.** The tx domain captures {tick, seconds, nanoseconds,
fraction} every 1024 tx cycles (8.2 us), after every command and after
either domain leaves reset. The capture is held until the core has loaded
it and toggled its acknowledge back, so the core never sees a capture while
it is busy. The core latches the capture in the cycle after its two-flop
synchronizer shows the toggle. Every field is copied into a core register
at the latch or, for the conversion pair, in the converter's stage order
within six cycles of it. The seconds are turned into linear nanoseconds in
21 cycles of shift and add, and the copy is loaded 22 cycles after the
latch. The loaded value is the captured time plus 40 ns for the age at the
latch (one tx cycle of 8 ns, half a core cycle for the unknown phase of the
first synchronizer stage, and two core cycles), plus the nominal 12.8 ns
of the latch cycle and of the sixth cycle after it, in which the captured
nanoseconds are added from the pair, and one rate-scaled core increment for
every other cycle.

The error of the copy against tx time is derived in the following table.
The 24 ns that the specification allows for this term covers it.

.. list-table::
   :header-rows: 1
   :widths: 72 28

   * - Term
     - Bound
   * - Phase of the toggle against the first synchronizer stage, 0 to
       12.8 ns, compensated at its centre
     - 6.4 ns
   * - Setup and hold window of that stage and tx to core clock skew
       *(assumed)*
     - 0.5 ns
   * - Core increment rounded to 2^-16 ns (838,861 for 12.8 ns, the rate's
       share truncated), over 650 cycles between captures
     - 0.02 ns
   * - 65.6 ns of latch age and nominal increments not scaled by a rate of
       up to 1000 ppm
     - 0.07 ns
   * - **Total, rounded up**
     - **7 ns**

At commit be0fb14 the unit testbench measures at most 6.40 ns against tx
time at five core clock phases, with rates of +-488 ppm, sets, steps and
resets of either domain. A load can move the copy by up to one core cycle in either
direction when the capture phase changes, which happens only after a
command or a reset. time_valid is low until the first load and again
whenever either domain is in reset. time_restart is a one-cycle pulse with
the first load after a reset and with the load of the first capture after a
set or step.

**Tick conversion.** Each lane holds cvt_req with cvt_tick until cvt_ack
and may raise a new request in the cycle after it. The converter grants one
lane per cycle in round robin, keeps at most one request per lane in its
six-stage pipeline and answers 7 cycles after the grant, so a request
waits at most 9 cycles. cvt_time is valid only in the cycle of cvt_ack. The
pipeline reads the snapshot pair in place, the tick one cycle after the
grant, the fraction three, the nanoseconds five and the seconds six, and
the core copy replaces a new pair's fields with the same delays after its
latch, so a conversion never mixes two pairs. A conversion uses the latest
snapshot pair and the rate register two cycles after its grant, so a tick
taken before a rate change is converted with the new rate.

**Resets.** A tx domain reset clears the time to zero, the rate and PPS
width to their defaults, and lowers time_valid until the first capture
after release. A core reset alone leaves the tx time running, returns the
registers to their defaults and sends the default rate and PPS width to the
tx domain. The command and snapshot handshakes are reset together whenever
either domain is, so neither side acts on a toggle from before the other
side's reset. The first capture waits 31 tx cycles after release, so the
core side is surely out of reset.
