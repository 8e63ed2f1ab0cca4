.. ----------------------------------------------------------------------------
.. specification.rst  -  palomar-tsn device specification
.. ----------------------------------------------------------------------------

=================================
palomar-tsn Device Specification
=================================

1 Design
========

palomar-tsn is a three-host TSN end station on an LFE5U-85F-7 in the
CABGA554 package. Each host processor connects over RGMII, MAC to MAC, and
is given a redundant pair of network ports at 1000 or 100 Mb/s. The device is
built as three identical lanes. Lane *i* serves host H\ *i* and its network
ports A\ *i* (left side) and B\ *i* (right side). The lanes share one time
base, one register file and one clock plan, and nothing else passes between
them.

On transmit, the host sends plain Ethernet frames. The lane identifies the
stream by destination MAC address and VLAN ID, inserts an IEEE 802.1CB R-TAG
holding the stream's next sequence number and writes the tagged frame into
the class queues of both network ports in the same cycles. Each network port
runs its own gate control list from PTP time, its own credit-based shapers
and strict priority, and starts a frame only if the frame ends before its
gate closes.

On receive, both network ports pass complete frames into the core. A merge
feeds them into one recovery pipeline, which identifies the stream, runs the
IEEE 802.1CB vector recovery algorithm, discards duplicates, strips the R-TAG
and writes the frame into the host receive queue by class. gPTP frames
bypass recovery and reach the host with a receive tag that names the
ingress port and carries the receive timestamp. Transmit timestamps return
to the host as report frames.

A system MCU reads and writes all registers over SPI, drives the two MDIO
buses through registers, and it steers the shared time base on behalf of the
one designated host.

1.1 Units
---------

All units are present at their full count in the shipping image. The units and
their contents are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Unit
     - Count
     - Contents
   * - Network MAC with timestamps
     - 6
     - RGMII I/O cells, RX and TX at 1000 and 100 Mb/s, FCS, padding, SFD
       timestamps, 4 KB store-and-forward RX FIFO, TX FIFO, TX completion
       FIFO, RX clock monitor
   * - Host MAC
     - 3
     - RGMII I/O cells, RX and TX, FCS, padding, cut-through RX FIFO of
       32 words, TX FIFO, TX completion FIFO, RX clock monitor
   * - Stream tagging and replication
     - 3
     - Management tag handling, 512-entry transmit stream table in two
       banks, sequence counters, R-TAG insertion, write to both egress
       queues
   * - Vector recovery
     - 3
     - Merge of A and B, 512-entry receive stream table in two banks,
       recovery state, reset-timer sweep, per-stream counters, receive tag
       insertion
   * - Gate, shaper and selection
     - 6
     - Admin and oper gate control lists of 256 entries, cycle timer,
       close-time lookahead, eight CBS credits, fit check, strict priority
   * - Egress queue
     - 6
     - 20 KB shared page pool, reserve and cap per class, frame lists per
       class, admission and drop counters
   * - Host receive queue
     - 3
     - 16 KB shared page pool, reserve and cap per class, strict priority
       toward the host MAC
   * - Transmit report generator and host-path merge
     - 3
     - Report frames from the TX timestamps of A and B, merged with the
       recovery output at frame boundaries
   * - Time base
     - 1
     - PTP time with rate and step control, PPS, tick counter, core copy of
       time, tick conversion on two multipliers
   * - System block
     - 1
     - SPI slave, system registers, reset control, interrupt, two MDIO
       masters, PLL

2 Clocks
========

One EHXPLLL runs its VCO at 625 MHz from the 25 MHz reference. Its outputs
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Output
     - Divider
     - Frequency
     - Use
   * - CLKOP
     - 625 / 5
     - 125 MHz
     - tx domain
   * - CLKOS
     - 625 / 5, 90 degrees (2.0 ns)
     - 125 MHz
     - txc domain, TXC output registers only
   * - CLKOS2
     - 625 / 8
     - 78.125 MHz
     - core domain

The clock domains are listed in the following table. Each one is a global
clock, 13 of the 16 that the device provides.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 42

   * - Domain
     - Frequency
     - Source
     - Contents
   * - ref
     - 25 MHz
     - Reference pin (PLL input)
     - Power-on reset, PLL lock filter, nine RX clock monitors, soft reset
       pulses
   * - tx
     - 125 MHz
     - PLL CLKOP
     - Nine TX MACs, time base, tick counter, PPS, TX timestamps
   * - txc
     - 125 MHz at 90 degrees
     - PLL CLKOS
     - TXC output registers
   * - core
     - 78.125 MHz
     - PLL CLKOS2
     - Everything between the MAC FIFOs, registers, SPI, MDIO
   * - rx_a0 to rx_a2, rx_b0 to rx_b2
     - 125 or 25 MHz
     - Network PHY RXC
     - Network RX MACs
   * - rx_h0 to rx_h2
     - 125 or 25 MHz
     - Host TXC (h_rxc pins)
     - Host RX MACs

The tx and core clocks come from one VCO but are treated as asynchronous,
so all paths between them pass a FIFO or a handshake. Their ratio is
exact (5 : 8), which the CBS and the core copy of time rely on. Each RX
clock has its own source and may differ from the tx clock by up to
200 ppm.

At 100 Mb/s a TX MAC stays on the tx clock and advances once every fifth
cycle on a clock enable. Its 25 MHz TXC is formed by the output register
from a fixed pattern, and the enable phase travels with the data across each
register boundary of the TX path.

3 Resets
========

3.1 Domain Resets
-----------------

Each domain has its own reset, asserted asynchronously and released
synchronously to its own clock through a three-stage synchronizer. The
sources of each reset, and what a reset of that domain alone does, are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Domain
     - Asserted by
     - Effect of this reset alone
   * - ref
     - rst_n pin
     - Resets the whole device. All other domain resets are asserted with
       it and released in the order of section 3.4. All registers return
       to their reset values and PTP time restarts at zero.
   * - tx
     - ref reset, PLL lock lost, soft tx reset register
     - Resets the nine TX MACs and the time base. PTP time restarts at zero
       and time_valid drops until the first snapshot after release, which
       raises time_restart and restarts the gate engines. A frame on the
       wire is cut and ended so that the partner discards it (section 3.3).
       Frames in the egress and host queues are kept and sent after
       release, except a frame that an egress queue is reading out, which
       is lost (section 3.3), and port_up stays high. A port at 100 Mb/s drives TXC at
       125 MHz, the transmitter's default, during the reset and for a few
       tx cycles after it, with TX_CTL low. Receive timestamps of
       frames whose SFD came before the release are not valid.
   * - core
     - ref reset, PLL lock lost, soft core reset register
     - Resets the lanes, queues, schedulers, recovery, registers and the
       SPI slave. PTP time keeps running, and its rate and PPS width return
       to their defaults. All queued frames are lost, and so are most
       host frames that arrive in the next 13.1 us. Sequence counters
       return to zero and all recovery handles to TakeAny before the first
       frame passes. Stream tables read as empty (entry count zero). Every
       MAC register returns to its reset value, so a port at 100 Mb/s must
       be set again. The frame on the wire of each port is cut as in
       section 3.3, and the RX MACs discard the frames they are writing.
   * - rx_a\ *i*, rx_b\ *i*
     - ref reset, the port's clock monitor, the port's RX reset register
     - Resets one network RX MAC and the write side of its RX FIFO. Frames
       already complete in the FIFO are delivered first, and only the frame
       being written is discarded (section 3.3). The port drops port_up
       and rejoins when its clock has been stable for the monitor's set
       time (register, default 1 ms).
   * - rx_h\ *i*
     - ref reset, the host clock monitor, the host RX reset register
     - Resets one host RX MAC. The frame being forwarded is ended by an
       abort record, so the tagger and both egress queues discard it and
       its sequence number is not spent.
   * - txc
     - None
     - The txc domain holds only output registers fed from the tx domain.

Each unit takes the reset of every domain it uses through a local reset
register of its own (section 3.5). All local registers of a domain are one
stage deep, so every unit of a domain leaves reset in the same cycle, one
cycle after the domain's synchronizer.

After a core reset several units fill their memories before they take
traffic, and each holds its input not ready meanwhile. The tagger waits
1,024 core cycles, which covers the 640 cycles in which each egress queue
links its pages. A host queue links its 512 pages, and recovery clears its
state and counters in 1,536 cycles (19.7 us), which holds off A and B for
about 2.5 KB of arrivals per port, within the 4 KB RX FIFO. An egress queue
refuses frames during its own 640 cycles without counting them, and the
tagger's wait keeps frames from reaching it then. The host RX FIFO holds
only 32 words (section 15.10), and the tagger reads none of them during its
wait of 13.1 us. The first host frame to arrive is kept if it fits in the
FIFO (up to 120 bytes) and is otherwise cut with an abort record, and the
frames after it are dropped at their SFD until the tagger reads. Each lost
frame is counted as an RX overflow of the host MAC, and none spends a
sequence number. In top_host_frames_after_core_reset the host sends 200-byte
frames from the first access after the reset, and the first 8 are lost and
counted.

Because the soft core reset also resets the SPI slave that requested it, it
is formed in the ref domain as a pulse of 32 ref cycles (1.28 us). The core
domain is back 1.51 us after the last rising SCK edge of the write in the
unit testbench, and the MCU must wait at least 2 us after that edge before
it lowers CS_N again. No domain's logic waits on an RX clock, so a port
whose clock stops stalls nothing else.

3.2 Async FIFO Reset Handshake
------------------------------

A FIFO whose two sides are in different domains must never be half reset,
because a write pointer of zero against a read pointer of 25 reads as 39
stale words (design review row R4). Each side of an async FIFO is reset by
its own domain reset alone, and the two sides agree on every new start
through a handshake. No register of a domain that stays out of reset is
touched by the other domain's reset, so every output that a domain reads
changes only at an edge of that domain's clock.

Each side keeps a link state, which crosses to the other side through a
two-flop synchronizer per bit as a two-bit Gray code. The states are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - State
     - Code
     - Meaning
   * - DOWN
     - 00
     - Set by the side's own reset, and entered after a session ends.
       Pointers are cleared here once the far side is seen out of RUN.
   * - READY
     - 01
     - Pointers are zero and a new session is offered.
   * - RUN
     - 11
     - In a session. The write side takes words, the read side delivers
       them.
   * - TEAR
     - 10
     - One cycle on the way from RUN to DOWN.

The sides move between the states as follows:

1. A domain reset puts its own side in DOWN at once. Its copy of the far
   state starts at RUN, and the side stays in DOWN for 8 cycles of its own
   clock and then 3 round trips of the beat, a bit that each side flips
   once it has seen the other side's last flip (u_w_beat, u_r_beat). By
   then the far side has seen the reset, however short it was, and has
   left any session that it joined on an older sample. Because each flip
   waits for the far side, the hold ends at any ratio of the two clocks.
2. A side in DOWN clears its pointers when it sees the far side out of
   RUN, and then goes to READY. The hold of rule 1 lasts more than 8 RX
   cycles, longer than the 8 in which the RX MAC discards the line after
   its reset, so port_up never rises before the MAC can take a frame.
3. The read side goes to RUN when it sees the write side in READY or RUN
   and its copy of the write pointer reads zero. r_running rises then, and
   the link shows RUN a cycle later. The write side goes to RUN when it
   sees the read side in RUN and its copy of the read pointer reads zero.
   Write ready and w_running rise then, so no word is written before the
   read side runs.
4. A side in RUN that sees the far side in DOWN or TEAR leaves the session
   through TEAR to DOWN. Its running flag, write ready and read valid fall
   at its own clock edge. The read side clears its pointers and its output
   register at once, and the write side clears its pointers in DOWN (rule
   2). The write pointers have no reset, so after a write-domain reset the
   read side still reads up to the committed pointer until it leaves.
5. The read side of an RX FIFO does not leave at once. It delivers every
   word committed before the write-domain reset (section 3.3), pulses
   r_flush and only then goes to TEAR. Its link shows RUN while it drains,
   so the write side keeps its committed pointer. It stays in DOWN until
   the MAC has taken its truncation record.

A reset moves the link to DOWN in at most two bits, and a sample taken
while they cross reads READY or TEAR, which the rules treat as out of RUN.
A side never leaves DOWN while it sees the far side in RUN, and the hold
of rule 1 keeps it from acting on a sample older than the far side's
reaction, so no session outlives a reset of either side. The far side
reacts two to three cycles of its own clock after the reset asserts, and
the words that it takes until then are lost with the session. Every domain
reset that the device forms lasts longer than that (a soft tx or core
reset 1.28 us, an RX reset at least the clock monitor's time or two
register writes). A reset of fewer than about three cycles of the far
clock can end before the far side sees it, and a word that the far side
takes in the first cycle after such a reset is lost as well. Otherwise no
interface accepts a transfer while the logic behind it is in reset, and a
transfer offered in the first cycle after a reset ends is either accepted
normally or held off by ready, and it is never lost or duplicated. Each link state leaves a register of its own in its own
domain, so no gate sits ahead of the synchronizers (section 4).

3.3 Frames Cut by a Reset
-------------------------

When an RX domain of a network port is reset, by clock loss, by its clock
monitor or by register, the core side first freezes its copy of the
committed write pointer. It drains all frames that are complete below that
pointer, because its read side needs no RX clock, and only then leaves its
session. The frame that was being written is discarded and counted as
truncated. A frame whose recovery decision has been taken is therefore
always delivered in full (design review row R3). On a network or host
port, a frame cut before its first word (the metadata word or its slot)
enters the RX FIFO is discarded without a record and counts in no counter.
That word is written at the fourth RXC rising edge after the one that
completes the SFD, which is the edge of the fourth byte after the SFD at
1000 Mb/s and of the second nibble of the second byte at 100 Mb/s.

A host RX reset ends the frame in progress with an abort record (status
RX_TRUNC). The RX_TRUNC record of either port is driven onto the RX FIFO's
output while the read side, out of its session, holds that output at zero,
and no new session starts until the core has taken the record and the RX
domain is released. When a core reset ends a TX FIFO's session while its
MAC is sending, the MAC ends the frame with a transmit error (TX_CTL error encoding) for its remaining
bytes, so the partner discards it and no frame with a valid FCS ever holds
stale words.

A port's link is up (port_up high) while the port is enabled, its RX clock
is present at the configured rate and its RX FIFO is running. A TX FIFO
reset is not a link that is down, so it leaves port_up high and the queues
keep their frames. The MAC shows it to the scheduler alone, in tx_up, which
is low while the write side of the TX FIFO is not running. Both signals are
registered in the core domain. The scheduler dequeues only while both are
high, and it clears its count of outstanding frames whenever tx_up is low.
Every frame that it dequeued before tx_up fell and that has not ended on
the wire is therefore lost with the TX path. The words in the TX FIFO go
with its session. An egress queue offers no further word of a frame that it
is reading out when tx_up falls, also after tx_up returns. That can be the
frame in its reader and the one before it, whose last word may still wait
in the output register. It still reads such a frame to its end, three words
in four core cycles as in section 10.1, so that its pages are freed, and
takes the next frame only then. No frame dequeued before a tx reset starts
after it, and every tx_done belongs to a frame that the scheduler counts. A
network port loses at most two frames, because the scheduler lets no more
than two frames into the TX path.

A host queue has no scheduler and no gates, and it discards its head frames
only while port_up is low. It keeps the frame that it is reading out when
the TX FIFO's session ends and sends it after the reset, whole if none of
its words had entered the FIFO. The MAC discards the words of a frame whose
first words went with the session. A host port loses the frame cut on the
wire and every frame with words in its TX FIFO or in the MAC's word buffer,
33 words together. Nothing limits how many frames these hold, so with short
frames a host port can lose more than two, up to six with transmit reports
of 8 words.

Frames lost in the TX path are counted in DEQUEUED and charged to the
credit of their class like frames sent, but in no MAC counter, and they get
no transmit report.

3.4 Reset Order
---------------

After the rst_n pin is released, the ref domain leaves reset first. The tx
and core domains stay in reset until the PLL has reported lock for 64 ref
cycles (2.56 us). Each RX domain leaves reset when its clock monitor has
seen its clock at the configured rate for the set time. A loss of PLL lock
asserts the tx and core resets again.

3.5 Clock and Reset Distribution
--------------------------------

Every clock reaches its loads through a DCCA of its own, instantiated in
palomar_top through the wrapper tsn_dcca, so the netlist of make synth
already holds all 13 clock buffers. The buffers are listed in the following
table. The PLL input CLKI stays on the reference pin's own net, and only
the ref domain's registers hang on the buffered copy.

.. list-table::
   :header-rows: 1
   :widths: 28 24 26 22

   * - Buffer
     - Input
     - Output net
     - Domain
   * - u_ref_dcca
     - clk_ref pin
     - clk_ref_global
     - ref
   * - u_tx_dcca
     - PLL CLKOP
     - clk_tx
     - tx
   * - u_txc_dcca
     - PLL CLKOS
     - clk_txc
     - txc
   * - u_core_dcca
     - PLL CLKOS2
     - clk_core
     - core
   * - g_rx_dcca[*i*].u_a_dcca
     - a_rxc[*i*] pin
     - a_rxc_global[*i*]
     - rx_a\ *i*
   * - g_rx_dcca[*i*].u_b_dcca
     - b_rxc[*i*] pin
     - b_rxc_global[*i*]
     - rx_b\ *i*
   * - g_rx_dcca[*i*].u_h_dcca
     - h_rxc[*i*] pin
     - h_rxc_global[*i*]
     - rx_h\ *i*

The ref, tx and core resets leave their synchronizers in tsn_reset_ctrl and
drive nothing but local reset registers (tsn_reset_local). Each unit has
one local register per domain that it uses, placed at the unit's
instantiation in palomar_top or tsn_lane, and that register drives the LSR
pins of its own unit alone. It is asserted asynchronously with the domain
reset and released at the next edge of the domain's clock. All local
registers are one stage deep, so a unit leaves reset on the fourth clock
edge after its domain's hold signal rises (three synchronizer stages and
the local register), in the same cycle as every other unit of its domain.
The rules of sections 3.1 to 3.4 therefore hold unchanged. Each RX domain
reset comes from its port's clock monitor and reaches that MAC's RX logic
only, each side of an async FIFO takes its own domain's reset and learns of
the other's through the handshake of section 3.2, and the time base's two handshakes restart
through a synchronizer pair fed by both of its local resets.

Yosys merges registers with identical inputs, which would turn the local
registers of one domain back into one register driving the whole die.
flow/synth.tcl therefore keeps them by their reset_local attribute, and
scripts/reset_report.py fails make synth unless the netlist still holds
every one of them (63). The local registers and the LSR pins that each one
drives in the netlist of make synth at commit 2e60ee4 are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 34 30 10 16

   * - Domain
     - Local register
     - Unit
     - Count
     - LSR pins each
   * - core
     - g_port[*p*].u_sched_reset
     - tsn_sched
     - 6
     - 1,258
   * - core
     - u_recovery_reset
     - tsn_recovery
     - 3
     - 710
   * - core
     - u_time_core_reset
     - tsn_timebase, core side
     - 1
     - 467
   * - core
     - g_port[*p*].u_queue_reset
     - tsn_egress_queue
     - 6
     - 466
   * - core
     - u_tagger_reset
     - tsn_tagger
     - 3
     - 457
   * - core
     - u_host_queue_reset
     - tsn_host_queue
     - 3
     - 325
   * - core
     - u_mdio_reset
     - tsn_mdio
     - 1
     - 291
   * - core
     - u_sys_reset
     - tsn_sys_regs
     - 1
     - 197
   * - core
     - u_host_mac_core_reset
     - tsn_host_mac, core side
     - 3
     - 167
   * - core
     - g_port[*p*].u_mac_core_reset
     - tsn_net_mac, core side
     - 6
     - 156
   * - core
     - u_report_reset
     - tsn_report_gen
     - 3
     - 135
   * - core
     - u_spi_reset
     - tsn_spi_slave
     - 1
     - 76
   * - core
     - u_decode_reset (lane)
     - tsn_reg_decode of a lane
     - 3
     - 31
   * - core
     - u_decode_reset (top)
     - tsn_reg_decode of the top level
     - 1
     - 16
   * - core
     - u_merge_reset
     - tsn_host_merge
     - 3
     - 6
   * - tx
     - u_time_tx_reset
     - tsn_timebase, tx side
     - 1
     - 348
   * - tx
     - g_port[*p*].u_mac_tx_reset
     - tsn_net_mac, tx side
     - 6
     - 61
   * - tx
     - u_host_mac_tx_reset
     - tsn_host_mac, tx side
     - 3
     - 61
   * - ref
     - g_port[*p*].u_mac_ref_reset
     - tsn_net_mac, clock monitor
     - 6
     - 104
   * - ref
     - u_host_mac_ref_reset
     - tsn_host_mac, clock monitor
     - 3
     - 104

The core synchronizer drives 44 LSR pins, the tx synchronizer 10 and the
ref synchronizer 39 (the nine local registers of the MACs and 30 flip-flops
of the reset controller). Of the 39,360 flip-flops, 28,408 have an
asynchronous or synchronous reset on 376 LSR nets, and 19,653 of them hang
on the 63 local nets. Before the local registers, at commit 39fc007, the
core reset reached 23,070 LSR pins as one net and the merged tx
synchronizers of the MACs 1,729.

A register takes a reset only where its value after reset matters: valid
flags, states, pointers, credits, counters, configuration and status read
over the bus, and every register that reaches a pin. Payload words, RAM
outputs, read data qualified by ack and datapath registers that are loaded
before they are read take none. Recovery's state engine keeps the reset of
the registers from which its clear writes the history and the counters
after a core reset, and the tagger keeps that of the VLAN flag, from which
a frame ending before word 3 takes its class. The scheduler's selection and
accounting still reset some data registers. The four-state run
(rel_fourstate_after_reset) checks that no output pin and no control signal
between the units is unknown after reset.

No reset uses a primary clock network. The reset that needed one, the core
reset of 23,070 LSR pins across the whole die, no longer exists. The domain
nets have at most 44 LSR pins, and the largest local net, a scheduler's,
has 1,258 pins within that scheduler. A reset on a primary network would
need one of networks 0 to 7, the only ones that reach LSR pins in every
tile. The same networks are the only ones that nextpnr-ecp5 gives to a
clock with EBR clock loads, and ten clocks (core and the nine RX clocks)
have them (section 14.6), so a reset there would push a further clock off
those networks. Each local net is timed as an ordinary recovery path in its
own domain.

The whole device has not been routed with the local registers. On seed 2
router2 did not converge with the RTL of commit 2e60ee4 before its RX MAC
change (its least overuse was 574 wires, after which it rose), as it did
not with the core reset on fabric routing before
(runs/reset_local_2e60ee4.md), and it has not been routed with the data
registers of the queues, recovery and the tagger freed of their reset.

The LSR pins of the local registers of those units in make synth at commit
238e4e5, and at commit 74c7a55 with their data registers freed, are given
in the following table. Over the whole device the flip-flops on LSR nets
fall from 28,126 of 39,675 to 23,665 of 39,642, and those on the local
nets from 19,719 to 14,511. Yosys maps part of the freed zeroing onto LSR pins
as synchronous resets from the units' own logic, so the LSR nets rise from
364 to 478. The six schedulers hold 7,548 of the 14,511 pins on local
nets, many of them on data registers that still take a reset.

.. list-table::
   :header-rows: 1
   :widths: 34 30 10 13 13

   * - Local register
     - Unit
     - Count
     - LSR pins at 238e4e5
     - LSR pins at 74c7a55
   * - g_port[*p*].u_queue_reset
     - tsn_egress_queue
     - 6
     - 471
     - 111
   * - u_host_queue_reset
     - tsn_host_queue
     - 3
     - 337
     - 106
   * - u_recovery_reset
     - tsn_recovery
     - 3
     - 710
     - 296
   * - u_tagger_reset
     - tsn_tagger
     - 3
     - 457
     - 86

Synchronous clears that Yosys finds in the logic of data registers (a clear
or a load of zero) become synchronous resets on LSR pins. nextpnr-ecp5
places the eight flip-flops of one logic tile only with one clock and one
LSR signal of one polarity and mode, so such a net of fewer than eight
flip-flops cannot fill a tile and denies its flip-flop sites to all other
flip-flops. flow/synth.tcl lists the synchronous-reset flip-flops before it
maps them (scripts/small_clears.py), and builds the clear of every net of
fewer than eight into the logic in front of D. Larger nets stay on their
LSR pins, where a clear costs no LUT; building all of them into the logic
took 3,369 LUT sites more on the RTL of 30d98ab. scripts/reset_report.py
fails make synth if a synchronous LSR net of fewer than eight flip-flops
remains (sys_reset_local_catches_sync_clear). In make synth at commit
30d98ab with this step, 630 flip-flops on 258 nets go to the logic for 237
LUT sites, 4,108 on 157 nets stay on LSR, and 337 LSR nets reach the slices
(against 592 at 72205a0).

4 Clock-Domain Crossings
========================

Every signal that crosses between domains uses one of the methods in the
following table, and no other crossing exists. The synchronizer instance
names are those that the routed check looks for. A bound marked "none"
applies to a level or toggle that is sampled only after it has been stable
for many destination cycles. There are 27 async FIFOs, three in each of the
nine MACs (RX data, TX data and TX completions).

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 26 22

   * - Signals
     - From, to
     - Instances
     - Method
     - Routed-delay bound
   * - RX frame words and committed write pointer, network ports
     - rx_a\ *i*, rx_b\ *i* to core
     - 6
     - Async FIFO in EBR, Gray pointers (u_wptr_sync, u_rptr_sync), store
       and forward
     - Pointer bit skew under 8 ns (one RX period)
   * - RX frame words, host ports
     - rx_h\ *i* to core
     - 3
     - Async FIFO of 32 words in distributed RAM, Gray pointers,
       cut-through with abort record
     - Pointer bit skew under 8 ns
   * - TX frame words
     - core to tx
     - 9
     - Async FIFO in distributed RAM, Gray pointers, start rule that cannot
       underrun
     - Pointer bit skew under 8 ns
   * - TX completion entries {ask, underrun, ts_req, cookie, length, SFD
       time}, host ports {underrun, length}
     - tx to core
     - 9
     - 8-entry async FIFO, Gray pointers. The SFD time is written a cycle
       after the SFD into the free slot that the rest of the entry fills at
       the frame end
     - Pointer bit skew under 8 ns
   * - Scheduler answers, tx_check and the tx_go and tx_drop toggles
       (u_tx_answer)
     - core to tx
     - 6
     - Two-flop synchronizer. Each answer flips one toggle, which only a
       MAC that has asked reads (section 9.2)
     - None
   * - Link state of each FIFO side, 2-bit Gray code (u_w_far, u_r_far)
     - Each side to the other
     - 54
     - Two-flop synchronizer per bit
     - Bit skew under 8 ns
   * - FIFO write side has a frame open (u_open_sync)
     - Write side to read side
     - 27
     - Two-flop synchronizer
     - None
   * - Beat of each FIFO side, flipped in turn (u_w_beat, u_r_beat)
     - Each side to the other
     - 54
     - Two-flop synchronizer
     - None
   * - RX FIFO overflow event counter, 4-bit Gray code (u_overflow_sync)
     - rx_a\ *i*, rx_b\ *i*, rx_h\ *i* to core
     - 9
     - Two-flop synchronizer per bit
     - Bit skew under 8 ns
   * - Tick, 16-bit Gray code (g_tick.u_tick_sync)
     - tx to rx_a\ *i*, rx_b\ *i*
     - 6
     - Two-flop synchronizer per bit
     - Section 11.6, at most 8 ns of arrival spread per port
   * - Time snapshot {tick, sec, ns, frac, restart}
     - tx to core
     - 1
     - Held register, its toggle through a two-flop synchronizer
       (u_time.u_core.u_sync). Each field is copied into a core register
       with no logic between
     - Data path under 25 ns (two core periods)
   * - Snapshot acknowledge toggle
     - core to tx
     - 1
     - Two-flop synchronizer (u_time.u_tx.u_sync)
     - None
   * - Time command {set, step, rate, PPS width}
     - core to tx
     - 1
     - Held register, its toggle through a two-flop synchronizer
       (u_time.u_tx.u_sync). Each field is copied into a tx register with
       no logic between
     - Data path under 16 ns (two tx periods)
   * - Command acknowledge toggle
     - tx to core
     - 1
     - Two-flop synchronizer (u_time.u_command_ack)
     - None
   * - Handshake reset, the AND of the tx and core resets
     - tx and core to both
     - 2
     - Asynchronous assert from either domain's reset, synchronized release
       in each (u_hs_tx, u_hs_core)
     - Release path timed inside each domain
   * - Clock monitor event counter, 6-bit Gray code (u_monitor.u_sample)
     - rx domain to ref
     - 9
     - Two-flop synchronizer per bit
     - Bit skew under 8 ns (one RX period, because the code changes in
       every RX cycle)
   * - Domain resets
     - ref to tx, core and each rx
     - 11
     - Asynchronous assert, three-stage synchronized release
     - Release path timed inside each domain
   * - Soft reset requests, PLL lock (u_reset.u_in_sync)
     - core to ref, PLL to ref
     - 3
     - Two-flop synchronizer, each request held for 16 core cycles
     - None
   * - PLL lock, PPS and PHY interrupts (u_sys.u_in_sync)
     - PLL, tx and pins to core
     - 1, 1 and 6
     - Two-flop synchronizer, PPS rising edge detected after it
     - None. The PPS event needs a PPS width of at least two core cycles.
   * - Port enable, speed, maximum length, stable time (u_ref_settings,
       u_rx_settings, u_tx_settings)
     - core to rx, tx and ref
     - 9 ports
     - Two-flop synchronizer, changed only while the port is disabled
     - None
   * - Port status, clock present and RX held in reset (u_status_sync)
     - ref to core
     - 9 ports
     - Two-flop synchronizer
     - None
   * - SPI SCK, CS_N, MOSI
     - pins to core
     - 1
     - Two-flop synchronizer and edge detection by oversampling
     - None (SCK at most 10 MHz, section 13.3)
   * - MDIO in
     - pins to core
     - 2
     - Two-flop synchronizer
     - None (MDC at most 2.5 MHz)
   * - TXC pattern at 100 Mb/s
     - tx falling edge to txc
     - 9
     - Synchronous, related clocks from one PLL
     - 6 ns less ODDRX1F setup and clock skew (section 4.1)

The MCU-facing outputs (MISO, MDC, MDIO out, mcu_irq_n) and the LEDs are
driven from core registers, and PPS from a tx register.

After every place and route of the whole device, flow/pnr.sh runs
scripts/cdc_check.py on the routed dump, and flow/postroute.sh does the
same for a cut of the device. The check traces the clock of every capturing
pin, and it fails on a crossing that is not in this table, on logic between
the launching register and the first stage of a synchronizer or between a
held register and its far-side copy, and on a bound that the routed delays
exceed. It knows the held registers by their names, which carry the keep
attribute so that synthesis cannot drop them. It failed on both cuts when they were
first routed, because the far-side release flags of every async FIFO were
formed by gates ahead of u_w_far and u_r_far, and a glitch there can
release the far side early. Each flag now has a register of its own in its
own domain (commit d92207b). Routed again after that commit, the cut with
ports A0 and B0 (rel_postroute_partial) passed with 66 crossing groups and
the device without lanes 1 and 2 (rel_postroute_lane) with 93, all within
their bounds. Routed again with the RTL after the area reductions (commit
892a905), both cuts failed. The rewritten time base fed the core's set,
step and rate registers straight into the tx side's adders, which the check
reported as 122 crossings missing from the table above, and the time
snapshot data path reached 25.33 ns against its 25.0 ns bound. Every held
field is now copied into a register of the far side with no logic between.
Routed at commit be0fb14, neither cut has a finding in the time base, and
the held data paths are at most 2.84 ns (command) and 2.58 ns (snapshot).
Both cuts still fail on the asynchronous reset of every core register,
because the core reset reaches its loads through a DCCA, which the check
takes for a clock source. With that DCCA read as a buffer of its
slice-driven input, the same routed dumps pass with 68 and 95 crossing
groups. The whole device has not been routed (section 14.5).

Two rules of the table are beyond the routed check. A held register is
copied only while its toggle is out, and its source stays unchanged from
the toggle until the far side has acknowledged it. A static port setting
changes only while its port is disabled: the port must have been disabled
for 16 core cycles, and it is enabled at least 16 core cycles after the
change, which covers three cycles of the slowest destination clock
(25 MHz). Testbench checks bound into every time base and MAC
(tb/unit/sys/time_held_check.sv and tb/unit/mac/settings_check.sv) assert
both rules in the time base, MAC and top-level tests.

4.1 TXC Pattern at 100 Mb/s
---------------------------

At 1000 Mb/s the TXC pin is driven by an ODDRX1F on the txc clock with
constant inputs (1, 0) and has no crossing. At 100 Mb/s the two pattern
bits of that ODDRX1F change with the 25 MHz phase. If they came from a
rising-edge tx register, they would have 2 ns to reach the txc-clocked
output register, and a missed bit adds an edge to TXC (design review row
S2).

Both pattern bits are therefore launched from tx falling-edge registers
placed next to the output cell. A tx falling edge at 4 ns is captured by the
txc rising edge at 10 ns, which leaves 6 ns. The hold check is against the
txc edge at 2 ns, which precedes the launch by 2 ns, so hold is met for any
route with a clock skew below 2 ns. The routed crossing check of section 4
reads the delay of this path at each port and fails if it exceeds 6 ns
less the ODDRX1F setup time and the routed tx to txc clock
skew. The same check holds the launch at least 2 ns after the earlier txc
edge. The top_txc_100m_pattern test checks at the pins that TXC has exactly
one rising edge per 40 ns.

The TXD and TX_CTL ODDRX1F cells run on the tx clock, and at 100 Mb/s their
inputs change only on an enabled cycle and have no crossing.

5 Data Formats
==============

5.1 Core Word
-------------

Frames move through the core as 36-bit words, which fill one EBR row in its
512 x 36 mode. The word is laid out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Field
     - Bits
     - Meaning
   * - sof
     - 35
     - First word of a record, which is always a metadata word
   * - eof
     - 34
     - Last word of a frame
   * - cnt
     - 33:32
     - Valid bytes in an eof word, 0 meaning 4
   * - data
     - 31:0
     - Frame bytes, the first byte in bits 31:24

A frame record is one metadata word (sof set, eof clear) followed by its data
words, the last of which has eof set. A word with both sof and eof set is a
metadata-only record. If a frame is open it aborts that frame, and each
consumer discards what it holds of it. Otherwise it carries status alone,
for example an RX error to be counted. Frames in the core carry no FCS.

5.2 Metadata Words
------------------

The metadata word of a frame depends on where the frame is. The MACs check
the FCS on receive. An RX metadata word of a network port therefore always
describes a good frame, and a bad frame is replaced by a metadata-only
status record. The receive metadata word, from a MAC to the core, is laid
out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Field
     - Bits
     - Meaning
   * - tick
     - 31:16
     - Binary tick at the SFD, synchronizer offset already removed
   * - length
     - 15:5
     - Bytes without FCS, 0 for a host port's cut-through frame
   * - port
     - 4:3
     - 0 port A, 1 port B, 2 host
   * - status
     - 2:0
     - 0 OK, 1 FCS error or RX_ER inside the frame, 2 runt, 3 oversize,
       4 FIFO overflow, 5 truncated (clock lost or reset in mid-frame)

A network frame that finds no free slot in the RX FIFO at its SFD is dropped
without a status record. It is counted in the MAC's overflow counter like a
frame that overflows later.

The tagger writes the egress metadata word, laid out as in the following
table, in front of each frame that it sends to the two egress queues.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Field
     - Bits
     - Meaning
   * - mask
     - 31:30
     - Bit 0 port A, bit 1 port B. A queue keeps the frame only if its bit
       is set.
   * - tc
     - 29:27
     - Traffic class, 7 highest
   * - ts_req
     - 26
     - Transmit timestamp requested
   * - cookie
     - 25:18
     - Host cookie returned in the report
   * - reserved
     - 17:0
     - Zero

An egress queue hands each dequeued frame to its TX MAC with the transmit
metadata word in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Field
     - Bits
     - Meaning
   * - ts_req
     - 31
     - Latch tx_time at this frame's SFD and report it
   * - cookie
     - 30:23
     - Host cookie
   * - length
     - 22:12
     - Bytes without FCS, before padding
   * - tc
     - 11:9
     - Traffic class
   * - reserved
     - 8:0
     - Zero

The host receive queue takes a metadata word whose bits 31:29 give the
class and whose other bits are zero.

5.3 Wire Length
---------------

A TX MAC pads a frame to 60 bytes before it appends the FCS, so a frame
whose core length is *n* bytes occupies a wire length of
max(*n*, 60) + 4 bytes. Queue descriptors carry the wire length, and both the
CBS charge and the gate fit check use it. A frame's full cost on the link
adds 8 bytes of preamble and SFD and the 12-byte interframe gap, and a frame
occupies (wire length + 20) byte times. A byte time is 8 ns at 1000 Mb/s
and 80 ns at 100 Mb/s.

5.4 In-Band Tags
----------------

Three formats are seen on the host links: the 4-byte management tag from
host to device, the 14-byte receive tag from device to host and the transmit
timestamp report frame. They are defined in the interface document, section
3, together with the R-TAG as it appears on the network links.

6 Transmit Path
===============

6.1 Classification
------------------

The tagger looks at offset 12 of each host frame and sorts it as in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Offset 12 holds
     - Handling
   * - The management EtherType
     - Tag removed, sent to the ports it selects, no stream lookup, class
       from a following C-TAG or the management class register
   * - 0x8100 (C-TAG)
     - VID = TCI[11:0], class = PCP = TCI[15:13], stream lookup on
       {DA, VID}
   * - Anything else
     - VID 0, class from the lane default class register (default 0),
       stream lookup on {DA, 0}

6.2 Stream Identification
-------------------------

Each lane has a transmit stream table and a receive stream table, each with
two banks of 512 entries. An entry holds the 48-bit destination address, the
12-bit VLAN ID and a 9-bit stream handle. The entries 0 to count-1 of a bank
are valid and sorted in ascending order of the 60-bit key {DA, VID}, which
is the Active Destination MAC and VLAN Stream identification function of
IEEE 802.1CB, clause 6.6. Lookup is a binary search of at most 10 reads
(ceil(log2 512) + 1), so any set of 512 streams fits and the lookup time
is fixed.

The MCU writes only the inactive bank and then requests a swap, which takes
effect between frames. Minimum frames arrive at most once per 52.5 core
cycles from one host link and once per 26.25 core cycles on average from two
network ports, and a lookup must finish within those intervals. The
architecture's figure of 16 cycles, the core length of a minimum frame, is
stricter than the links require. A transmit lookup reads entry 0 and then
nine probes of two cycles each, at most 23 core cycles, and two engines
take frames in turn, so one lookup finishes every 11 cycles. The receive
lookup is measured with the recovery unit (section 7.1). Sequence and
recovery state are indexed by handle, so a swap disturbs neither.

6.3 Sequence Generation
-----------------------

A frame that matches a transmit entry gets a 6-byte R-TAG (IEEE 802.1CB,
clause 7.8): EtherType 0xF1C1, 16 reserved bits of zero and the 16-bit
sequence number. The R-TAG is placed at offset 16 after a C-TAG and at
offset 12 in an untagged frame. The frame goes to both ports.

Each handle has a 16-bit sequence counter, zero after reset. The frame
carries the current value. One cycle after the frame's last word both
egress queues report done and admitted, and the counter is written back as
value + 1 only if at least one port admitted the frame. A frame that both
ports drop, or that the host aborts, therefore spends no number and leaves
no gap on the wire (design review row R8). The next frame of the lane reads
a counter only after its header has arrived and its lookup has finished,
which is always later than the write-back.

6.4 Frames Without a Stream
---------------------------

A frame that matches no entry and carries no management tag goes unchanged
to the lane's default port (register: A, B or both, default both).

7 Receive Path
==============

7.1 Merge
---------

The network RX FIFOs hold complete frames only. The merge takes whole frames
from A and B in turn, one word per core cycle, with one idle cycle between
frames. A port waits at most for one frame of the other port (section
14.2). Status records carry no frame and are not forwarded.

Recovery copies each frame into a staging buffer of one EBR (512 words) and
issues its recovery operation after the frame's last word. The merge is
therefore store and forward as well, and it adds the transfer of one frame
at one word per core cycle to the receive latency (up to 382 core cycles,
4.9 us, for a 1528-byte tagged frame). The receive lookup finds the number
of entries below the key one bit per probe, from bit 8 down, and then
probes the entry at that count. Each probe takes two cycles, the lookup
stops at the first probe that matches, and an entry at or above the bank's
count never matches. The header fields of a frame stay in the merge's
header registers until the lookup takes them, and the next frame is merged
only then, so the merge runs at most one frame ahead of the lookup. With
all 512 entries of the receive table in use, the unit testbench passes
tagged minimum frames from both ports at 21.2 core cycles per frame (seeds
1 to 3 at commit 852758f). Two ports at line rate leave 28.1 cycles per
tagged minimum frame and 26.25 per 64-byte frame.

A passed frame is read out of the staging buffer while the merge writes the
next frame into it. The buffer holds one frame of the maximum length (385
words) and 127 words more, so the space of a passed frame is released word
by word as the frame is read out. Space released only after the frame's
last word has left would hold up the frame that follows every passed frame
(section 14.2). Each staged word keeps its end flag and byte count in the
EBR's spare bits. The output reads a frame from its staged metadata word,
which gives the tick and the ingress port, to its last staged word, which
gives the byte count of the last word sent. Every word toward the host
path leaves from a register one core cycle after it is formed.

7.2 gPTP Frames
---------------

A frame with EtherType 0x88F7 at offset 12, or at offset 16 after a C-TAG,
bypasses stream identification and recovery. Its tick is converted to PTP
time (section 11.4) and the receive tag is inserted. Its class toward the
host is the PTP class field of the recovery control register (default 7).

7.3 Vector Recovery
-------------------

All other frames are looked up in the receive stream table by {DA, VID}.
The outcomes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Frame
     - Outcome
   * - R-TAG (0xF1C1 at offset 12, or at 16 after a C-TAG) and a match
     - Vector recovery on the entry's handle. A passed frame is delivered
       with its R-TAG removed, a discarded one is counted.
   * - R-TAG and no match
     - Delivered unchanged
   * - No R-TAG and a match
     - Delivered and counted as tagless
   * - No R-TAG and no match
     - Delivered unchanged

The class toward the host is the PCP of a C-TAG, else 0.

Recovery follows the VectorRecoveryAlgorithm of IEEE 802.1CB, clause
7.4.3.4, with a history of H = 256 sequence numbers. The state of a handle
is the recovery sequence number *r* (16 bits), a history bitmap of H bits
kept circular (slot(*x*) = *x* mod H), the TakeAny flag and the stamp of the
last accepted frame. A frame with sequence number *s* is handled as in the
following table, where *d* = *s* - *r* as a signed 16-bit number.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Condition
     - Result
     - State change
   * - TakeAny set
     - Pass
     - *r* = *s*, bitmap holds only slot(*s*), TakeAny cleared
   * - *d* >= H or *d* <= -H
     - Rogue, discard
     - None
   * - *d* = 1
     - Pass
     - slot(*s*) set, *r* = *s*
   * - 1 < *d* < H
     - Pass, out of order
     - Slots *r* + 1 to *s* - 1 cleared, slot(*s*) set, *r* = *s*
   * - -H < *d* <= 0, slot(*s*) set
     - Duplicate, discard
     - None
   * - -H < *d* <= 0, slot(*s*) clear
     - Pass, out of order when *d* < 0
     - slot(*s*) set

A pass sets the stamp to the current time. The per-stream counters
count passed, discarded (duplicate), out-of-order, rogue and tagless frames
and the resets of section 7.6. A frame passed out of order is counted both
as passed and as out of order, as frerCpsSeqRcvyOutOfOrderPackets counts
it in clause 7.4.3.4.

7.4 History Length
------------------

The history must cover the largest lag between the two copies of a stream,
counted in frames, or the trailing copy becomes rogue. The architecture's
32 frames is too short (design review row S3). The largest supported lag is
a path difference of 50 us in the network plus one 200 us closed gate window
on one path, 250 us in all. The highest supported rate of one recovered
stream is one frame per 1.2 us (for example 130-byte tagged frames at line
rate, 150 byte times each). That gives 250 / 1.2 = 208.3, so 209 frames, and
the next power of two is 256.

The resulting limit is a lag of 255 frames between the copies, which is
306 us at one frame per 1.2 us. A stream whose lag exceeds it is carried
only by the leading port, and the trailing copies count as rogue. If the
leading port is then cut, all frames of the trailing port are rogue and the
stream is lost until its reset timer expires (section 7.6), after which
TakeAny accepts it again.

7.5 Recovery State
------------------

The state of one handle is held in 288 bits, whose fields are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Field
     - Bits
     - Meaning
   * - History bitmap
     - 256
     - Slot *x* mod 256 set when *x* has passed
   * - RecovSeqNum
     - 16
     - Highest sequence number passed
   * - Stamp
     - 15
     - Millisecond count of the core clock at the last pass, modulo 2^15
   * - TakeAny
     - 1
     - Accept the next frame whatever its number

The 288 bits are kept as eight history words of 36 bits, at address
{handle, *w*} of a 4,096 x 36 history RAM. Bits 31:0 of word *w* hold slots
32 *w* to 32 *w* + 31, and bits 35:32 hold nibble *w* of the 32-bit short
state {TakeAny, stamp, RecovSeqNum}, as the following table shows. Even and
odd words sit in two halves of four EBRs each (2,048 x 9 mode), so one read
returns a word pair. The 512 handles of a lane take eight EBRs, against two
for a 32-frame history.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Word
     - Bits 35:32
     - Bits 31:0
   * - 0 to 3
     - RecovSeqNum, bits 4 *w* + 3 to 4 *w*
     - History slots 32 *w* to 32 *w* + 31
   * - 4 to 6
     - Stamp, bits 4 *w* - 13 to 4 *w* - 16
     - History slots 32 *w* to 32 *w* + 31
   * - 7
     - TakeAny and stamp bits 14 to 12
     - History slots 224 to 255

The stamp wraps after 32.768 s. This is harmless because the sweep visits
each handle once every 0.84 ms and the reset timeout register is limited to
32,767 ms, so the age of a stamp reaches the timeout before it can wrap.

The six per-stream counters are kept apart from the state, in three counter
RAMs of 1,024 x 32 bits (two EBRs each). Counter *c* of handle *h* sits in
RAM *c* / 2 at address {*c* mod 2, *h*}, with the counters numbered as in
the register map. An operation reads its counter, registers it and writes
it back incremented two cycles after the read, and an out-of-order pass
does so for its two counters in turn. The state engine takes its next
operation only after the last counter write.

7.6 Reset Timer and Handle Reset
--------------------------------

A background sweep visits each handle in the cycles that the frame pipeline
leaves free and sets TakeAny when the time since the stamp reaches the reset
timeout (register, in ms). This is the SequenceRecoveryReset of IEEE
802.1CB, clause 7.4.3.3, driven by a timer per handle. The MCU can reset any
handle by setting TakeAny, which makes the history void until the next pass
rewrites it. After a bank swap has completed it resets the handles that the
swap released, and at that point every frame looked up in the old bank has
been decided. A reused handle or a restarted talker is therefore accepted
(design review row R6). Each reset is counted, and a timeout register of
zero disables the timer. A handle already in TakeAny is not reset again by
the timer, so a handle that has passed no frame since its last reset
counts no further reset.

The millisecond count is divided from the core clock (78,125 cycles), not
taken from PTP time, so it follows the reference oscillator and ignores time
sets and steps. The sweep visits one handle every 128 core cycles and each
handle once every 0.84 ms. Because the stamp counts whole milliseconds, a
handle can expire up to 1 ms before its timeout has fully passed, and the
sweep can set TakeAny up to 0.84 ms after it has. A copy that arrives after
its handle has expired is passed again, so the timeout must exceed the
largest path difference (250 us) by more than 1 ms, and its smallest legal
setting is 2 ms. A talker that restarts its numbering must stay silent for
longer than the largest path delay, because recovery cannot tell two
numberings apart.

7.7 State Engine and Commit
---------------------------

The recovery state is read, updated and written back by an engine that
handles one operation at a time. An operation first reads the four word
pairs of its handle and collects the short state from their nibbles,
together with the history word that holds the arrival's slot. The next
cycle classifies the frame, and the cycle after takes the decision, sets
the new short state and plans the write. A write pass then reads every
word once more and writes it back two cycles after its read. A pass clears
the slots from RecovSeqNum + 1 to the arrival - 1, which is the run above
RecovSeqNum's bit in its word, the run below the arrival's bit in the
arrival's word, and the whole of every word in between. When both lie in
one word the two runs are combined, as their intersection for a short
advance and as their union for an advance of almost 256. Both runs come
from one slot decoder, which is loaded with the arrival's bit during the
gather and with RecovSeqNum's bit in the decide cycle and held for the
write pass.

Because no two operations overlap, no state is forwarded, and a frame of
one stream that follows another from the other port is judged on the state
that its predecessor wrote. The engine time of each operation from its
issue to the next issue is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Operation
     - Core cycles
   * - Frame that passes, sweep expiry, handle reset
     - 19
   * - Discarded frame
     - 12
   * - Sweep visit without expiry, state read
     - 9
   * - Tagless frame, counter read
     - 6
   * - Frame without an R-TAG or a match
     - 3

Two ports at line rate bring a tagged minimum frame every 28.1 cycles and a
sweep visit comes every 128, so the engine is busy for 19 / 28.1 + 9 / 128
= 75 % of the time in the worst case. The stream lookup, which passes a
frame every 21.2 cycles with a full table, remains the slower stage
(section 7.1).

An MCU request is taken before a waiting frame, and a frame before a sweep
visit. An MCU request therefore waits at most for the operation in
progress. While frames wait without a break, the state testbench sees every
MCU request complete within 28 core cycles (seeds 1 to 3 at commit
b75379c) and fails above 40, inside the 60 cycles that the register bus
leaves a lane unit (section 13.3).

The decision is taken on the header of a frame that is already complete in
the store-and-forward RX FIFO, and the state is committed with the frame,
so a frame that recovery passes is always delivered in full. A sweep visit
or an MCU handle reset that is issued after a frame of the same handle is
applied to the state that the frame leaves.

The recovery protocol and this engine were model-checked before the RTL
was written. The models, their sizes, what they leave out and what they
found are described in the appendix at the end of this document.

8 Gate Control
==============

8.1 Lists
---------

Each network port runs the scheduled traffic function of IEEE 802.1Q,
clause 8.6.8.4, with the state machines of clause 8.6.9. It holds two lists,
admin and oper, of up to 256 entries in two EBRs. An entry is laid out as in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Field
     - Bits
     - Meaning
   * - gates
     - 8
     - Gate state of classes 7 to 0, 1 open
   * - op
     - 2
     - Operation, SetGateStates (00) in this release. Hold and release are
       reserved for frame preemption.
   * - interval
     - 32
     - Time interval in ns, up to 4.29 s

The admin parameters are the base time (seconds and ns), the cycle time
(32 bits of ns), the cycle time extension (ns), the list length (1 to 256)
and the gate enable. With the gate function disabled all gates are open.

One EBR holds the gate words and the other the intervals, each with an
admin and an oper bank. A list switch swaps the banks, so after a switch
the admin window holds the previous oper list and not a copy of the new
one.

8.2 Cycles and List Switch
--------------------------

Within a cycle the entries run in order, each holding its gates for its
interval. The list is cut at the end of the cycle, and if it ends early the
last entry's gates hold until the cycle ends, whatever its interval. Any
other entry with a zero interval is skipped. Before the oper base time is
reached all gates stay closed.

The engine holds times as the low 37 bits of the core time, which covers
every pair it compares, and keeps full 64-bit values only for the change
time and the oper base. It applies an entry's gates two core cycles after
the core time reaches the entry's start. While an entry runs, the engine
reads and prepares the next one, which is ready 13 core cycles after a gate
change, plus 5 for each zero-interval entry passed over and 2 at a cycle
end. An entry shorter than that delays the gate changes after it by the
difference. The close times of section 8.4 do not depend on it.

The MCU starts a configuration change by setting a bit. The change time is
the admin base time if that lies in the future, else base + *N* x cycle,
the first such time after the time sampled 32 core cycles after the
request. Computing it takes 101 core cycles after the request, or 35 when
the admin base lies in the future. At
each cycle start, if a change is pending and start + OperCycleTime +
OperCycleTimeExtension > change time, the next cycle starts at the change
time, so the last old cycle is stretched or cut. At the change time the
admin list and parameters become oper. Every gate closes at the change time
and reopens on the new list within 40 core cycles (0.5 us). A request with
a cycle time of zero or a list length outside 1 to 256 is refused and
flagged.

A request while a list runs plans the running cycle again from the entry
in progress, and every close time is lowered to the current time until the
lookahead has found the closes again. Two cases restart the engine instead
(section 8.3), with all gates closed for the restart: the running cycle is
stretched while its current entry was cut at the nominal cycle end before
the last entry, or the current entry was cut at a change time that the new
request replaces.

8.3 Restart
-----------

A time set or step moves PTP time under the running list. On each
time_restart pulse and at each list switch the engine therefore closes all
gates, computes the current cycle start as the largest base + *k* x cycle
not after now, walks the list to the current entry, refills the close times
of all classes and opens the gates again (design review row R5). All gates
stay closed while it runs, and every close time is held at the current
time until the walk reaches the current entry. The walk then derives the
segment in which the gates reopen before they open. A class that closes at
the end of that segment has that close as its limit from the first open
cycle, and the change time when a pending list switch ends the segment. A
class that stays open past it follows the walker of section 8.4.

A restart takes about 70 core cycles for a 64-cycle division, which a list
switch leaves out because the change time is a cycle start, and eight core
cycles for each entry that the walk passes, so it lasts at most about 27 us
with a full list. In the unit testbench a restart after a one-second step
on a three-entry list took 0.9 us. The linear oper base is derived again
from the oper seconds and ns in the 32 core cycles after each list switch,
and a time_restart pulse in that time is served when it is done.

When the time falls 2^35 ns (34 s) or more before the oper base, the engine
keeps all gates closed and repeats the restart each time bit 20 of the core
time changes (every 1.05 ms) or at the next time step, whichever comes
first, until the base is within that range.

8.4 Close-Time Lookahead
------------------------

For each class the engine holds the time at which its gate next closes,
looking ahead through the list and into the next cycle. Beyond the
lookahead it reports "not before now + lookahead". The lookahead must cover
the start delay, the longest frame and the guard band of section 9.3, or a
long frame in a class whose gate never closes would never fit. With the
largest wire length of 1542 bytes (a 1536-byte host frame plus the R-TAG)
it is derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Term
     - 1000 Mb/s
     - 100 Mb/s
   * - Start delay register, default
     - 512 ns
     - 1,600 ns
   * - Age of the time sample and rate margin, added by the scheduler
       (section 9.3)
     - 107 ns
     - 219 ns
   * - (1542 + 8) byte times
     - 12,400 ns
     - 124,000 ns
   * - Guard band register, default
     - 64 ns
     - 160 ns
   * - Lookahead needed
     - 13,083 ns
     - 125,979 ns

The lookahead is a register per speed. It must be at least 13.1 us at
1000 Mb/s and 126 us at 100 Mb/s, and its defaults (32,768 ns and
262,144 ns) are well above. A lookahead below the figure would leave the
longest frames of an always-open class waiting for ever, since the window
rule of section 9.4 never drops them.

The lookahead walker passes one entry every eight core cycles (102 ns) and
starts again from the next entry at every gate change. Close times already
found are kept, and a class still open at the walker's position keeps its
limit until the new walk passes the point that the previous walk reached,
counted over at most 63 entries. Between two gate changes the walker
reaches a lookahead *L* only when the entries last on average at least
sqrt(102 ns x *L*), which is 1.8 us at 1000 Mb/s and 5.2 us at 100 Mb/s
with the default lookahead. With shorter entries a class that stays open
across many entries sees a shorter lookahead. Its long frames then wait for
the walker, but no frame is sent across a close that the walker has not
seen, because where no close has been found the limit is the point the
walker has reached. A pending list switch counts as a close of every gate
at the change time. Limits are kept as the low 32 bits of the time and
clamped to 2^30 ns ahead, so both lookahead registers must stay below
2^30 ns. A close that lies 2^30 ns or more ahead is recorded only once the
lookahead reaches it within that range.

9 Shaping and Selection
=======================

9.1 Credit-Based Shaper
-----------------------

Each class is either strict priority or CBS. The CBS follows IEEE 802.1Q,
clause 8.6.8.2, in the fixed point that the reference model shares, as
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Quantity
     - Definition
   * - Idle slope register
     - Unsigned 32 bits, bits per core cycle with 20 fraction bits,
       idleSlope x 12.8 ns x 2^20
   * - Credit
     - Signed 44 bits (24 integer, 20 fraction), held in distributed RAM
       and saturated at both ends, -2^43 and 2^43 - 1
   * - Earning cycle
     - A core cycle in which the gate is open and either a frame is queued
       or the stored credit is negative
   * - Count
     - Earning cycles of the class not yet added to its stored credit,
       0 to 17
   * - Update
     - One class per core cycle in the order 7 down to 0. An update adds
       16 slopes when the count is 16 or more, 8 slopes when it is 8 to 15
       and none below 8, and takes as many off the count.
   * - Inserted update
     - The charge of a dequeued class, in stage 0 of the cycle after the
       handshake, unless the class's own update has stage 0 in one of the
       three cycles after the handshake. It adds no slopes but takes a
       restart that is due. The rotation holds for that cycle.
   * - Restart
     - A cycle with no frame queued and a stored credit of zero or more
       clears the count. The next update replaces the stored credit by zero
       and then applies its addend, the slopes that it adds less any charge.
   * - Mode change
     - Clears the count and drops a charge not yet stored. The next update
       replaces the stored credit by zero and then applies its addend, as a
       restart does. A strict class's updates always write zero.
   * - On selection of a CBS class
     - credit -= (wire length + 8 + 12) x 8 bits, in the inserted update
       or in the class's own update

Charging the whole frame at selection while the idle slope keeps running
gives the same credit at each frame boundary as the sendSlope of the
standard. Every earning cycle enters the count once, and each update moves
into the stored credit exactly the slopes that it takes off the count, so
over any span the credit gains exactly the earned slope. The credit of a
class in cycle *t* is therefore its stored credit plus its count times its
idle slope, less a charge not yet stored. This is the credit whose sign the
selection uses (section 9.2), so a class can be dequeued while its stored
credit is still negative. The sums that find that sign between updates are
never stored.

An update saturates at both ends. A charge that meets the lower limit
leaves the credit there instead of wrapping it to a large positive value,
which would make the class eligible, so no argument about the order of
charges and slopes is needed. One unit of the idle slope register is 2^-20
bits per 12.8 ns, or 74.5 b/s. Because the core and tx clocks share one
VCO, the slope is exact against the wire.

Each update passes the four stages of the following table. Stage 0 of one
update runs beside stage 1 of the previous one, so one update starts in
every cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - 0
     - *k*
     - Idle slope read, addend of slopes less charge, count reduced,
       crossing index carried over (section 9.2)
   * - 1
     - *k* + 1
     - Credit read, replaced by zero on a restart or mode change, added,
       saturated and written
   * - 2
     - *k* + 2
     - Sign of the new credit, and the credit plus 4 and plus 8 slopes.
       Crossing index 0, 1 or 2.
   * - 3
     - *k* + 3
     - Credit plus 12 slopes. Crossing index 3 or none.

The class of stage 0, the slopes that it adds and an insertion are decided
a cycle ahead and held in registers, so stage 0 itself only reads the slope
and forms the addend. The slopes are decided from the count that the class
will hold in stage 0, that is, its count in the deciding cycle plus that
cycle's earning, taken apart so that the decision waits for no adder. A
decision from the count alone would lag by that earning, and the count
could then exceed 17 (design review row T5). The sign of the new credit
waits for stage 2 to keep the index off the credit adder, and a sign of
zero or more found there passes the credit test in that cycle already
(section 9.2).

A class is updated every 8 cycles, or after 9 or 10 cycles when inserted
updates hold the rotation. Handshakes are at least seven cycles apart
(section 9.2), so at most two insertions fall between two updates of a
class, the count stays at or below 17, and an update leaves it at 7 or
less. The egress queue takes a dequeue only while its reader is idle, and
reading even the shortest frame, a cycle per word, takes more than 10
cycles, so with it at most one insertion falls between two updates of a
class.

A dequeue in cycle 0 charges the class in stage 0 of cycle 1. When the
class's own update has stage 0 in cycle 1, 2 or 3, the charge is carried by
that update instead and the rotation does not hold. The charged credit is
therefore written by the end of cycle 4, its crossing index takes the
values 0 to 2 by the end of cycle 5 and the value 3 by the end of cycle 6.
The value 3 is needed only once the count reaches 12. An update in cycles
1 to 3 leaves the count at 7 or less, so that takes five more earning
cycles, and an inserted charge leaves the count alone and has its value 3
by the end of cycle 4. The class's next head, ranked from cycle 6, thus
always meets the charged credit. The handshake sets the class's crossing
index to none and discards results of its earlier updates still in the
stages. The decision to insert is taken in the handshake cycle from the
class offered and the rotation position, and registered.

For 13 cycles after its own dequeue a class counts as having a frame
queued, so the queue's refill gap does not restart a credit before the
charge has landed. A change of a class's mode is seen by the selection a
cycle after the CLASS_MODE register. In that cycle it sets the crossing
index to 0, discards results of the class's updates still in the stages
and takes the class's count to zero. A class turned to CBS is eligible
without the credit test for that one cycle, since its credit starts at
zero, and a class turned to strict carries no charge into a later CBS
period. A frame dequeued while its class is strict is not charged. In the
cycle after a write of an idle slope, when the new slope is first read, the
class's crossing index becomes none if its stored credit is negative, and
results of its updates still in the stages are discarded, because their
sums were formed with the old slope.

The reference model's Scheduler::cycle() follows the rotation register for
register from the first cycle after reset, with the class modes as the
selection sees them and a changed idle slope counted as a write. The
scheduler testbench runs it in step with the device, and every credit read
in the scheduler tests equals the model's stored credit of a cycle shortly
before the answer. decide() takes the credit test from the model's count and
crossing index, and the fit of section 9.2 from the latest start. The cases
of cbs_credit.case cover the rotation and its phase, hand-overs of 8 and 16
slopes, restarts, the closed gate, saturation at both ends through a charge,
a strict class, an inserted charge with its held rotation, a charge in the
class's own update, mode changes in the cycle of an update and between two
updates, a class turned to CBS and dequeued two cycles later, and a frame
sent from an idle class before its own update. In the last two the charge
lands on zero (design review row T4). Their expected credits were worked by
hand.

9.2 Eligibility and Selection
-----------------------------

A class is eligible when all of these hold:

- its queue has a head frame whose frame time the selection has formed,
- its gate is open,
- for a CBS class, its credit (section 9.1) is not negative, as the
  crossing index below finds it,
- the frame fits: latest start + guard band + preamble time + 91 ns +
  rate margin + wire length byte times <= close time of the class.

The latest start is the later of now + start delay and the estimated end
of the frame in progress plus the interframe gap. The 91 ns are the age of
its time sample, and the rate margin is 1000 ppm of the longest frame, 16 ns
at 1000 Mb/s and 128 ns at 100 Mb/s (section 9.3). The loop itself is a
priority pick over eight registered eligibility bits. The highest class
whose bit is set is offered for dequeue. Everything that changes more
slowly is kept out of the loop in state of its own per class, which is
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 30

   * - State
     - Bits
     - Meaning
     - Loaded
   * - Eligible
     - 1
     - The four conditions above
     - Every cycle
   * - Frame time
     - 15
     - Wire length x byte time, in units of 8 ns
     - By the head unit, in the cycle after it picks the class
   * - Timed
     - 1
     - The frame time belongs to the present head
     - Set with the frame time. Cleared while head_valid is low, in the
       cycle of a handshake or drop of the class, and for every class on a
       speed change.
   * - Room
     - 17
     - Sign, bits 30:18 not all zero, and bits 17:3 of close limit less
       shifted start, modulo 2^32
     - Every cycle
   * - Count
     - 5
     - Earning cycles not yet stored (section 9.1)
     - Every cycle
   * - Crossing index
     - 3
     - 0 to 3 or none
     - Stages 0, 2 and 3 of the class's updates, a mode change, a restart,
       an idle slope write
   * - Negative, restarted, zero due, recent
     - 4
     - As in section 9.1
     - As in section 9.1

The fit of every class is found in parallel. The shifted start is the
latest start plus the guard band, the preamble time, the 91 ns and the rate
margin, so each class needs one 32-bit subtraction of the shifted start
from its close limit, registered as the room. A frame time is a multiple of
8 ns at both speeds, and a room of 2^18 ns or more exceeds any frame time
(at most 2,047 x 80 ns), so a class fits when its room is not negative and
either bits 30:18 are set or bits 17:3 are at least its frame time. That
15-bit compare sits in front of the eligible register. A close limit that
changes in cycle 0 is in the decision of cycle 2. With the gate function
disabled every class fits.

One head unit forms the frame times, one class per cycle, in the cycle
after it picks the class. It picks the dequeued class for the fifth cycle
after its handshake, when its next head is due, else the highest class with
a valid head that is not timed, else the next class in turn. It selects
that class's wire length, forms the frame time (wire length or ten times
the wire length at 100 Mb/s, in units of 8 ns) and marks the class timed.
The egress queue writes one head per cycle at most, since its head RAM has
one write port, so a head waits for the head unit only when it appears in
the cycle before a refill. The window check of section 9.4 runs on every
class that the unit serves: the window is read from the register block's
copy as the class is picked and compared two stages later, and a head too
long for its class is dropped while the unit turns over the classes. Drops
are kept at least 8 cycles apart, because the register block's counters
hold one pending event per source.

Between updates the stored credit lags the credit by the count, up to 17
slopes. The crossing index *k* of a CBS class is the smallest of 0, 1, 2
and 3 for which the stored credit plus 4\ *k* slopes is zero or more, and
none when no such *k* exists. The class passes the credit test when bits
4:2 of its count are at least *k*, that is, when the stored credit plus
the count's slopes rounded down to a multiple of 4 is not negative. A
passed test therefore means a credit of zero or more, because the count is
then at least 4\ *k*. Stage 0 of each update carries the index over to the
new count. When it adds 8 slopes the index falls by 2, down to 0, and when
it adds 16 slopes an index of 0 to 3 becomes 0, because the same credit is
then that much nearer. A restart gives 0, and a charge or an index of none
gives none. Stages 2 and 3 then replace none by the value that their sign
and sums give, and a result is discarded when a later update of the same
class has passed stage 0. A sign of zero or more in stage 2 passes the test
in that cycle, before the index holds it. A stored credit below -2^37 gives
none at once, since 12 slopes of at most 2^32 - 1 units cannot lift it, so
the sums are 38 bits wide.

When the credit of a class first becomes zero or more in cycle 0, the
credit test passes by cycle 3 while the index has settled, since the count
passes the next multiple of 4 within 3 earning cycles. With an index of
none the credit turned at a count of 13 or more, and the class's update has
stage 0 within 2 cycles, or within 4 with two insertions between two
updates, since the count reaches at most 15, or 17 with the insertions.
Its stage 2 passes the test 2 cycles later, by cycle 4, or by cycle 6. The count moves only in cycles
with the gate open, so a credit that turns just before its gate closes
finishes this wait after the gate opens again. In the worst such case an
update leaves the count at 7, the credit turns at a count of 13 as the gate
closes for one cycle, the gate opens in cycle 0, one insertion holds the
class's update to cycle 2, its sign shows in cycle 4, the test passes there
and the decision follows in cycle 5 (design review row T5).

The decision (deq_valid and deq_tc) is held low in these cases:

- for cycles 1 to 6 after a handshake in cycle 0, while the latest start
  moves on by the frame and the class's next head is timed,
- in the cycle of limit_lowered and the two after it, while the lowered
  limits reach the room,
- in the cycle of time_restart and the four after it, while the latest start
  is reloaded, and for as long as the gate engine reports a restart with
  the gate function enabled,
- in the cycle of a speed change and the ten after it, while every class
  is timed again at the new speed and the start delay and guard band are
  reloaded (design review row T3),
- from a tx_done that leaves a frame outstanding until the anchored latest
  start has reached the eligible bits.

Nothing is dequeued while tx_check is high, from a fall of port_up or tx_up
until no frame is outstanding (held frames, below).

With fewer than two frames outstanding and no hold, deq_valid is set when
any eligible bit is set. The cycle-by-cycle sequence of a dequeue is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - Handshake. The offered class's wire length plus 20 is registered,
       and the insertion decision.
   * - 1
     - The advance, (wire length + 20) byte times with its rate margin, is
       formed. The charge enters stage 0 (section 9.1). The class is no
       longer timed.
   * - 2
     - Latest start plus the advance
   * - 3
     - Shifted start
   * - 4
     - Room of every class. The head unit picks the dequeued class.
   * - 5
     - Eligible bits from the advanced start. The class's next head appears
       (checked by unit_egress_queue) and is timed.
   * - 6
     - Eligible bits with the class's next head and its charged credit
   * - 7
     - Hold ends. Decision over every class.

Each kind of change reaches the decision in the number of cycles given in
the following table. Cycle 0 is the cycle in which the change is seen at
the selection's inputs, or, for a credit, the first cycle with a credit of
zero or more. The figures hold at 1000 and at 100 Mb/s, since nothing in
the loop waits on the port clock.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Change
     - Path
     - New decision in cycle
   * - Gate opens or closes
     - Eligible register
     - 1, or 5 for a CBS class whose credit turned just before its gate
       closed
   * - Close limit changes
     - Room register, eligible register
     - 2
   * - Head appears in an empty class
     - Head unit pick, frame time, eligible register
     - 3, or 4 behind a refill
   * - Class mode changes
     - Eligible register
     - 2
   * - Credit reaches zero
     - Count reaches 4 *k*, or stage 2 of an update, eligible register
     - At most 4, or 5 with an index of none, or 7 with two insertions
       between two updates
   * - Dequeue
     - Table above
     - 7
   * - Limit lowered
     - Hold
     - 3
   * - Time set or step
     - Hold
     - 5, or the end of the gate engine's restart
   * - Speed change
     - Timed bits cleared, head unit, hold
     - 11
   * - tx_done with a frame left outstanding
     - Anchored latest start, hold
     - 7, or up to 9 behind a handshake in the same cycle or the one before

When changes follow each other closely, each is in the decision within its
own number of cycles. A class whose head is dropped by the window rule gets
its next head as a new one.

The loop tests compare the offer in every cycle with an ideal ranking of
the same cycle's inputs and count the cycles from a change to a settled
right offer, at 16 phases of the change and at both speeds. Their results
at commit bf8bdb3 are given in the following table, against the limit of 7
cycles that one interframe gap at 1000 Mb/s allows. A dequeue and a credit
are counted from the cycle in which the selection sees them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test and change
     - 1000 Mb/s, at most
     - 100 Mb/s, at most
   * - sched_loop_dequeue, last frame of the offered class dequeued
     - 7
     - 7
   * - sched_loop_head, head arriving in an empty class
     - 3
     - 3
   * - sched_loop_gate_open, gate opening
     - 1
     - 1
   * - sched_loop_gate_close, gate closing
     - 1
     - 1
   * - sched_loop_credit, credit reaching zero
     - 4
     - 4
   * - sched_loop_mode, CBS to strict
     - 2
     - 2
   * - sched_loop_mode, strict to CBS (the offer stands)
     - 0
     - 0

The room and frame time registers, the sums of stages 2 and 3, the
earliest start, the guard band's sums and the advance carry data only and
take no reset. The count
and crossing index of a class need none either, because every class starts
strict, a strict class holds its count at zero and a change to CBS sets its
index to 0. The eligible and timed bits, the holds, the latest start, the
rotation and the head unit's pick are reset.

At most two frames are outstanding at a port, one on the wire and one
handed to the MAC. The frame that follows on the wire is thus always chosen
while its predecessor is being sent, and the tightest case, 64-byte frames
at 1000 Mb/s, gives 52.5 core cycles per frame against the hold of 6. The
estimated end is reloaded from the new time after a time set or step, and
an estimate more than 2^24 ns (16.8 ms) ahead of now is discarded. Two
outstanding frames end within 260 us, so only a time jump can leave one
that far ahead. Without the reload, a jump of more than 2^31 ns made every
gated class wait for ever, because the estimate is kept as the low 32 bits
of the time.

The estimated end is counted in byte times of the local clock, while PTP
time runs at the rate that the time base is steered to. On a link that
never goes idle, an estimate advanced only by byte times would drift from
PTP time without bound and use up the margins of the fit within 3.3 ms at
+100 ppm (design review row T1). The estimate is therefore anchored again at
every tx_done that leaves a frame outstanding. At most one frame is then
outstanding, the last one dequeued, and its start delay bound (now + start
delay at its dequeue) and advance are kept in registers. The anchor takes
three cycles through the latest start's own adders and compare: the start
delay bound, then the later of that and now + 14 byte times, then plus the
advance. The drift therefore never spans more than the outstanding frame
and the frame being fitted, and the advance and the rate margin of the fit
cover both. The 14 byte times cover the gap that the MAC counts from the end
of the frame before and the time that tx_done takes to reach the selection,
less the age of now, as given in the following table for 1000 Mb/s. At
100 Mb/s the gap and the last byte take ten times as long, the enable phase
adds 40 ns and the 14 byte times are 1,120 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - 1000 Mb/s
   * - Next preamble at the pin after the MAC's last FCS byte step: gap
       counter (12 bytes), start and output registers
     - at most 120 ns
   * - tx_done at the selection after the same step: completion FIFO
       write, two-stage pointer synchronizer, tx_done register
     - at least 33.6 ns
   * - Age of now in that cycle (one cycle, core time error, truncation)
     - at most 20.8 ns
   * - **Next preamble after now, at most**
     - **107.2 ns**
   * - 14 byte times
     - 112 ns

A disable holds the frames handed to the MAC until the enable (interface
section 7), and a held frame was fitted for a start that has since passed,
possibly at another speed. The count of outstanding frames is therefore
kept while port_up is low and cleared only while tx_up is low, when the
frames in the TX path are lost. The selection keeps the class and wire
length of each outstanding frame, oldest first, and raises tx_check when
port_up or tx_up falls. It lowers it when both are high and no frame is
outstanding, and nothing is dequeued in between. While tx_check is high the
latest start is now + start delay in every cycle, so the room of every
class is that of a frame starting one start delay from now, and the anchor
of a tx_done is not taken.

The TX MAC sees tx_check through a two-flop synchronizer. While it is high,
a frame that would start writes a question into the completion FIFO
instead, an entry with its ask bit set, and waits. The question follows
every completion written before it, so when the selection reads it, every
frame before the one asking has left the outstanding count, and the
question concerns the oldest outstanding frame. In the cycle after the
question, or in the first one after it in which no hold of the list above
is in force, the selection registers that frame's gate state, the room of
its class and its frame time at the current speed. In the cycle after that
it answers. The frame may start when its gate is open and it fits, as in
section 9.2, or when the gate function is disabled. The answer is then a
flip of tx_go. Otherwise the answer is a flip of tx_drop, and the frame is
counted in WINDOW_DROPS of its class. A question that comes while tx_check
is low, or with no frame outstanding, is answered with tx_go. A dropped
frame stays outstanding until the MAC has read its words out of the TX
FIFO, up to 31 words at one per two tx cycles, and written a completion
with both the ask and the underrun bit. A frame dequeued before that would
be fitted from now + start delay but could start only after the read-out
and a gap. The MAC takes a flip of either toggle
through the same synchronizer as its answer, and it follows the toggles
while no question is open, so a flip left over from before a reset is
never taken as an answer. The MAC asks only while its port is enabled,
and once the TX FIFO holds the frame's start threshold. On tx_go the frame
starts at the next byte strobe if the port is still enabled, and a go that
finds the port disabled is void, so the frame asks again after the enable.
On tx_drop the MAC reads the frame's words out of the TX FIFO as it does
after an underrun, also those still to be written, and nothing reaches
the pins. tx_check rises in the cycle after port_up or tx_up falls and
falls in the cycle after the count of outstanding frames reaches zero. The frame is never kept for a later window, because every frame
behind it in the TX path would wait with it.

A frame answered with tx_go reaches the pin at most 48 ns after the core
edge that loads the answer at 1000 Mb/s: two synchronizer stages, the first
up to one tx cycle late, the register of the go, the preamble launch, the
output register and the ODDR, one tx cycle each. At 100 Mb/s the byte
strobe adds up to nine tx cycles, 120 ns in all. The room behind the
answer rests on a time sample taken at the start of the seventh core cycle
before that edge (the table of section 9.3, with the question's register in
cycle *a* + 5), so the first preamble bit follows the sample by at most
137.6 ns at 1000 Mb/s and 209.6 ns at 100 Mb/s. The check assumes a start
one start delay after the sample, at least the derived 389 ns of section
9.3, so it never passes a frame that then crosses its close. The question
itself takes the completion FIFO's write, pointer synchronizer and read, so
a held frame that fits leaves roughly 0.2 us after the enable.

The selection's area at commit bf8bdb3 is given in the following table, in
LUT sites of make area. Each part is the drop when it is removed from the
unit, so the parts overlap by a few LUT sites, and ABC moves such figures by
about ten.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - LUT sites
     - FF
   * - Per-class fit compares, latest start, anchor, shifted start, frame
       times
     - 794
     - 466
   * - of which the anchor of the latest start
     - 131
     - 36
   * - Credit rotation: RAMs, adder saturated at both ends, counts,
       insertion, slope decision
     - 521
     - 126
   * - Crossing sign, sums and indexes
     - 360
     - 211
   * - Window check and drop
     - 131
     - 94
   * - Head unit pick, ranking, holds, outstanding frames, events
     - 267
     - 106
   * - **Total**
     - **2,073**
     - **1,003**
   * - Design estimate before the rows T1 to T5 were fixed
     - 1,741
     - 942
   * - Selection of commit da8c64e, one class per cycle
     - 947
     - 382

With it tsn_sched takes 4,637 LUT sites and 2,927 FFs against 3,452 and
2,306 at commit 39fc007 (and at 25ea0e7), 1,185 LUT sites more per port and
7,110 for the six ports. The estimate was 805 per port. The anchor, which
the estimate did not hold, takes 131 of the 332 LUT sites over it, the
window check, read and compared over two stages for timing, 53, and the
crossing sign of stage 2 with the bypass of the credit test 67. After a
handshake the fit of all eight classes must be decided again in the cycles
from the advanced start to the first fresh decision, and a class's compare
takes 54 LUT sites where one 4:1 select of its close limit alone takes 96,
so shared datapaths cost as much. The credit sign must be seen within a few
cycles while the stored credit lags by up to 17 slopes, which needs the
three sums of section 9.1 and an index per class. The requirement to rank
eight classes within one interframe gap is the external figure and is kept
(section 14.7).

9.3 Start Delay, Guard Band and Sample Age
------------------------------------------

The fit check counts the frame from the latest start, which is formed from
the core time that the scheduler registers from the time base. The
eligible bit that a handshake uses rests on a time sample registered six
cycles earlier, as given in the following table for a sample in cycle *a*.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Register
     - Loaded at the end of cycle
   * - Core time in the scheduler (now)
     - *a*
   * - Earliest start, now + start delay
     - *a* + 1
   * - Latest start, the earliest start or the estimated end
     - *a* + 2
   * - Shifted start
     - *a* + 3
   * - Room of each class
     - *a* + 4
   * - Eligible bit
     - *a* + 5
   * - Handshake that uses it
     - in cycle *a* + 6

The sample loaded at the end of cycle *a* holds the time at the start of
that cycle, and the start delay counts from the handshake edge at the end
of cycle *a* + 6, so the sample is seven cycles old. Seven cycles take at
most 7 x 12.8 ns x (1 + 1000 ppm) = 89.69 ns at the time base's rate bound
of 1000 ppm, and the integer nanoseconds of the sample can lie up to 1 ns
below the time, so the fit adds 91 ns (design review row T2). The earliest
start has its own register so that the sum of now and the start delay and
the compare with the latest start are not one path, which held the
scheduler at 99 to 100 MHz out of context (runs/ooc_sched.md). A held latest start, the estimated end
of the frame in progress, does not age. The 91 ns are added to it all the
same, and they cover the cycle by which the start delay bound of a dequeued
frame lags its handshake.

The wire runs on the local tx clock, one byte per 8 ns or 80 ns, while the
fit and the estimated end count PTP time, which advances by 8 ns + rate_adj
per tx cycle. At the rate bound a frame of *F* byte times lasts up to
1.001 *F* byte times of PTP time, 12.4 ns more for the longest frame of
1,550 byte times with its preamble at 1000 Mb/s and 124 ns at 100 Mb/s. The
shifted start adds a rate margin of 16 ns and 128 ns, which covers the frame
being fitted, and the advance of each dequeued frame carries 1/512 of its
byte times plus 8 ns, which covers the frame before it on the wire. The
guard band therefore needs no term for the frames themselves (design
review row T1). The preamble time is 64 ns at 1000 Mb/s and 640 ns at
100 Mb/s, and adding it, the guard band, the sample age and the rate margin
in the shifted start leaves the frame time per class as the wire length
alone. The sum of the guard band and these terms is registered a cycle
after the guard band, and the shifted start is formed from the latest start
in every cycle, so a reloaded guard band also applies to a held latest
start. A guard band reloaded in cycle 0 reaches the room at the end of
cycle 3, a start delay at the end of cycle 4.

The start delay register holds the fixed part of the delay from the
handshake edge to the first preamble nibble at the pins on an idle line, and
the guard band register holds the variable part and the error of the core
time. Both are per speed. A TX MAC starts a frame once its TX FIFO holds all
of the frame's data words or 16 words, whichever is fewer, so the sixteenth
data word sets the start of a long frame. The egress reader writes it 26
core cycles after the handshake (section 10.1). Each later step takes one
tx cycle: the second stage of the TX FIFO pointer synchronizer, its Gray
decode, the level register, the start check, the preamble launch, the
output register and the ODDR. The first synchronizer stage samples the
pointer up to one tx cycle after the core edge that writes it, and at
100 Mb/s the start waits up to nine tx cycles for the byte strobe, which
comes every ten. The derivation is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - 1000 Mb/s
     - 100 Mb/s
   * - Handshake to the sixteenth data word in the TX FIFO (26 core cycles)
     - 332.8 ns
     - 332.8 ns
   * - Second synchronizer stage and Gray decode (2 tx cycles)
     - 16.0 ns
     - 16.0 ns
   * - Registered FIFO level and start check (2 tx cycles)
     - 16.0 ns
     - 16.0 ns
   * - Preamble launch, output register and ODDR (3 tx cycles)
     - 24.0 ns
     - 24.0 ns
   * - **Start delay, derived (388.8 ns), rounded up**
     - **389 ns**
     - **389 ns**
   * - Start delay register default
     - 512 ns
     - 1,600 ns
   * - Core time error bound (section 11.2)
     - 7 ns
     - 7 ns
   * - First synchronizer stage (up to 1 tx cycle)
     - 8 ns
     - 8 ns
   * - Byte strobe phase (up to 9 tx cycles)
     - 0 ns
     - 72 ns
   * - Start delay and variable part at the rate bound (1000 ppm)
     - 0.4 ns
     - 0.5 ns
   * - **Guard band, derived, rounded up**
     - **16 ns**
     - **88 ns**
   * - Guard band register default
     - 64 ns
     - 160 ns

unit_egress_queue checks the first data word 6 and the sixteenth 26 core
cycles after the handshake. The MAC unit testbench writes the data words
at one per core cycle, 16 cycles from the metadata word to the sixteenth,
and mac_net_basic_100m measures 329.2 ns from the metadata word to the
first TXC edge with TX_CTL high (commit dfc527b). That is the 16 core
cycles, the 56 ns of tx steps above, 50.4 ns of synchronizer and strobe
phase and the 18 ns by which TXC follows the data at 100 Mb/s. The
register defaults exceed the derived figures. A larger start delay or
guard band only shortens the usable part of each window.

The gate checker of the top-level testbench measures the last bit of each
frame at the pins against its class's close time (design review row R1).
The tests that run it with the start delay and guard band registers at the
derived figures are listed with their results at commit dfc527b in the
following table (design review rows T1 and T2).

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Test
     - Frames checked on A0 and B0
     - Least slack
   * - top_gate_close_derived_1g
     - 51 and 51
     - 513 ns
   * - top_gate_close_derived_100m
     - 109 and 109
     - 259 ns
   * - top_busy_link_rate_bound, time base at +1000 ppm, links busy
       99.96 % and 100.01 % of the time
     - 108 and 108
     - 210 ns

A copy of the selection of commit dfc527b without the anchor, the rate
margin and the rate term of the advance gives top_busy_link_rate_bound the
same results, so that test does not show those terms.

9.4 Frames Longer Than Their Window
-----------------------------------

A head frame that the fit of section 9.2 refuses even at the opening of the
longest open window of its class in the oper list, with no frame ahead of
it, can never be sent. It is dropped and counted, so the frames behind it
go on (design review row S1). The rule drops the head frame when

    start delay + guard band + preamble time + 91 ns + rate margin
    + wire length byte times > longest window

with the start delay, guard band, preamble time and rate margin of the
port's current speed. The selection registers that sum less the wire
length (window_need) a cycle after the shifted start's sum and compares
the window less window_need with the frame time in units of 8 ns, as the
fit compares the room. A frame that the rule keeps therefore fits at the
opening of its longest window, because the eligible bit that first sees
the gate open rests on a time sample taken before the opening (section
9.3). sched_drop_rule, sched_fit_limit and sched_fit_limit_100m send the
longest frame that the rule keeps in its first window and drop the next
longer one.

The longest window of each class is recomputed at each list switch and
speed change, one pass of the list per class (about 105 us for a full
list), and no frame is dropped until they are ready. A window that runs
across the end of a cycle into the next cycle's first entries counts as
one window, and a class whose gate never closes has no limit. Note that a
head frame queued while a list switch is pending is judged against the
running list. The rule does not apply while the gate function is disabled.

10 Queues
=========

10.1 Egress Queue
-----------------

Each network port has a 20 KB page pool in ten EBRs, 640 pages of 32 bytes
(8 words). Pages are taken as a frame is written and freed as it is read,
and each class has a reserve and a cap in pages (registers). A class may
take a free page if it is under its reserve, or if it is under its cap and
the page is not needed to honour another class's unused reserve. A frame
that cannot get a page is dropped whole and counted for its class. The
write port takes one word per cycle without backpressure and reports done
and admitted one cycle after the frame's eof or abort word.

A frame of *n* core bytes takes ceil(*n* / 32) pages, and its descriptor
(class, wire length, timestamp request, cookie) is held beside the pages.
One page always stays in the free list, so 639 can be handed out. Because
pages return as they are read, one class can carry line rate with maximum
frames from two frames' worth of pages, about 3 KB (design review row R7).

After the move of section 15.10, the data RAM holds 5,120 words of 36 bits
in its ten EBRs, in parts of 2,048, 2,048 and 1,024 words (2,048 x 9 and
1,024 x 18 modes), joined after the read register. Bits 35:32 of a frame's
first data word hold the low nibble of its cookie and are zero in every
other word. The page links and the frame list share one RAM of 640 words of
36 bits in two EBRs (1,024 x 18 mode), laid out as in the following table.
The word of page *p* holds the link of *p* and, when *p* is the first page
of a queued frame, the record of the frame that follows it in its class.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Meaning
   * - cookie_high
     - 35:32
     - High nibble of the next frame's cookie
   * - ts_req
     - 31
     - Timestamp request of the next frame
   * - length
     - 30:20
     - Core length of the next frame in bytes
   * - page
     - 19:10
     - First page of the next frame
   * - link
     - 9:0
     - Next page of this frame, or of the free list

Every write covers the whole word, and the RAM has one write port and one
read port. A link is written only at the page at the tail of the free list,
which is free, so the record that the write clears is never read again. A
record is written at an enqueue into a non-empty class, at the first page of
the class's tail frame, together with the link that this page already holds,
the tail frame's second page. Each class keeps that page beside its tail,
because the frame may still be read after the record is written. Enqueues
come at least two cycles apart, since every frame has a metadata word.

Writes have this priority: the link initialisation after reset, then a
record, then the pages of a refused frame, then a page that the reader
returns. A waiting return stays in its own register, which holds one entry,
until it gets the port, and enters the free list, with its count and its
class's page count, only in the cycle that its link is written. A link that
waits is therefore never read, and no read needs a bypass. A return waits
at most two cycles: one for a page taken by the writer on the class page
counts, one for a record. The reader does not free another page while one
waits.

Reads have this priority: the frame-list read after a pop, then the
free-list fetch, then the link that the reader follows. The frame-list read
is made in the cycle after the pop and is never delayed, so the head refill
keeps the timing below. The free list fetches two spare pages ahead, so a
fetch that waits a cycle never fails a page taken two cycles after the one
before, the closest that the writer takes pages. Only pages of queued frames
are read by the pop and by the reader, and a fetch reads the head of the
free list, which is never its tail, so no read meets a write of its address.

When a class's only frame is popped in the cycle of the done report of the
class's next frame, the pop reads no record, because the class holds one
frame. The record written at the popped frame's first page in that cycle is
never read, and its link, the frame's second page, is the one the reader
follows. The new frame becomes the head from the writer's registers a cycle
later than for an empty class, which is the fourth cycle after its eof word
below. unit_egress_queue makes each of these meetings 20 to 40 times and
fails on the two planted faults of section 16.1.

The reader reads a frame's first data word before its metadata word is
formed, and takes the cookie's low nibble from it. The metadata word leaves
beside the data path in a register of its own, so the data words keep their
timing. The reader passes three words in four cycles, since it issues a
read only while a stage of its output pipeline is free, which is 1.875 Gb/s
and above either line rate. With the output always ready, the metadata word
leaves 5 cycles after the handshake, the first data word 6 cycles after it
and the sixteenth 26 cycles after it (unit_egress_queue). Section 9.3
counts the start delay from the sixteenth word.

A frame that the reader or its output register holds when tx_up falls is
read to its end with the output taking every word, and no word is offered
to the TX FIFO, also after tx_up returns (section 3.3). The reader is then
not idle until the frame's last word has left the output register, so the
next dequeue waits for it. The loss is registered a cycle after tx_up falls,
and the TX FIFO's write side stays out of its session for far longer
(section 3.2), so no word is taken before it.

The head frame of each class is offered to the scheduler with its wire
length. A frame queued into an empty class is offered three cycles after
its eof word, or four when the class's only frame is dequeued in the cycle
of its done report. After a dequeue the next frame of the class is offered
within six cycles, inside the 13 cycles for which the scheduler counts the
class as backlogged (section 9.1).

10.2 Closed Windows Held
------------------------

A class queues frames while its gate is closed. When its cap is the whole
pool and no other class holds a reserve or a frame, the pool holds
*N* = floor(639 / *P*) of its frames, where *P* is the number of pages that
one frame takes. The first frame that finds no page arrives *N* frame
intervals after the gate closes, so at 1000 Mb/s the longest closed window
without a drop is

    W = *N* x (*F* + 20) x 8 ns / *L*

where *F* is the wire length of the frames and *L* the class's load as a
fraction of line rate. The result is given in the following table for the
largest tagged frame (1528 bytes, 48 pages), the smallest tagged frame (70
bytes, 3 pages), the smallest untagged frame (64 bytes, 2 pages) and the
worst frame length at each load.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Load
     - 1528-byte frames
     - 70-byte frames
     - 64-byte frames
     - Worst length
   * - 20 %
     - 805 us
     - 767 us
     - 1072 us
     - 758 us
   * - 40 %
     - 402 us
     - 383 us
     - 536 us
     - 379 us
   * - 60 %
     - 268 us
     - 256 us
     - 357 us
     - 253 us
   * - 80 %
     - 201 us
     - 192 us
     - 268 us
     - 190 us
   * - 100 %
     - 161 us
     - 153 us
     - 214 us
     - 152 us

The worst length is a frame of 69 wire bytes, whose 65 core bytes just
spill into a third page. A class at 60 % load therefore holds a 200 us
closed window with frames of any length. At 100 Mb/s each window is ten
times longer. Reserves given to other classes shorten the window in
proportion to the pages they withhold.

10.3 Host Receive Queue
-----------------------

Each lane has a 16 KB page pool in eight EBRs, 512 pages of 32 bytes, with
the same reserve, cap and drop rules. Its page links and frame list share
a ninth EBR. It serves its classes toward the host
MAC by strict priority, 7 highest, and may hold off its writer with
wr_ready. Two network ports can deliver up to twice the host link's rate
when their streams are not replicated, and the excess is dropped by class
and counted.

The host-path merge feeds the queue from recovery and the report generator.
It switches source only at the end of a record and passes the chosen words
through a two-entry register slice, so valid, word and ready at the queue
all come from registers. The slice adds one core cycle to the host receive
path and keeps one word per core cycle while the queue holds it off.

10.4 Padding
------------

Each TX MAC, network and host, pads a frame shorter than 60 bytes with
zeros to 60 bytes before the FCS. A 58-byte gPTP frame whose management tag
was removed, and a 64-byte frame whose R-TAG was removed, both leave as
64-byte frames (design review row R10).

11 Time and Timestamps
======================

11.1 Time Base
--------------

PTP time runs in the tx domain as {seconds (48 bits), nanoseconds (32 bits,
0 to 999,999,999)} with a 32-bit fraction of a nanosecond. Each tx cycle
adds 8 ns + rate_adj, where rate_adj is a signed 32-bit register in units of
2^-32 ns (one unit is 2.9 x 10^-11 of the rate, and the range is +-0.5 ns
per 8 ns). The MCU can set the time (load) and step it by a signed offset of
at most 999,999,999 ns either way. A larger step is refused and flagged in
the time base status register. PPS rises with each second and stays high
while the nanoseconds are below its width register, 100 ms by default.

The core holds the set, step, rate and PPS width registers while a command
is in flight, and the tx domain copies them into its own registers before
it applies the command. A write to one of them is therefore acknowledged
only once the command in flight has been applied, about ten core cycles at
most.

11.2 Core Copy of Time
----------------------

The core keeps its own copy of time as linear nanoseconds (seconds x 10^9
+ nanoseconds) with 16 fraction bits. Each core cycle adds 12.8 ns scaled
by the same rate. The tx domain captures {tick, seconds, nanoseconds,
fraction} every 1024 tx cycles (8.2 us), after each command and after
either domain leaves reset, and a held-register handshake carries the
capture to the core. The core copies each field into a register of its own
and reloads its copy with a fixed compensation for the age of the capture. time_valid is low until the first load.
time_restart is a one-cycle core pulse after each set or step has reached
the core copy.

The error of the copy against tx time is at most 7 ns. It is derived in
the time base register tables of the interface document: 6.4 ns for the
phase of the toggle against the first synchronizer stage, compensated at
its centre, 0.5 ns assumed for that stage's setup window and the clock
skew, and less than 0.09 ns for the rounding of the increment and the
65.6 ns of latch age and nominal increment that are not scaled by the
rate. The two clocks share one VCO, so between captures the copy drifts
only by that rounding. The rate's share of the increment is
found by an iteration that divides its distance by four each core cycle,
so it settles within 20 cycles of a rate write, well before the command
reaches the tx domain's own rate. At commit be0fb14 the unit testbench
measured at most 6.40 ns at five core clock phases (1, 4, 7, 9.5 and
12.7 ns), with rates of +-488 ppm, sets, steps and resets of either domain.
The guard band of section 9.3 uses the 7 ns bound.
A load can move the copy by up to one core cycle when the capture phase
changes, which happens only after a command or a reset. In the same runs
time_restart followed each set or step 0.33 to 0.52 us after the jump of
tx time.

11.3 Tick and Receive Timestamps
--------------------------------

A 16-bit binary tick counter in the tx domain advances by one every tx
cycle (8 ns) and wraps every 524 us. It is sent as Gray code to the six
network RX domains, where each bit passes a two-flop synchronizer. At the
SFD the RX MAC latches the synchronized tick, converted to binary, less 2
ticks at 1000 Mb/s and 10 ticks at 100 Mb/s, and the tick travels in the
frame's metadata word. The MAC takes the offset off by latching the
synchronized tick of two RX cycles earlier, which is the same count at the
nominal RX clock rate.

The synchronizer, the binary register and the latch make the tick three RX
cycles old when it is latched. The IDDRX1F, the byte register and the SFD
decode place the latch three RX cycles after the RXC edge that captured the
SFD's first nibble. The receive timestamp therefore names that edge less a
fixed ingress offset, given in the following table. The host corrects the
offset as ingress latency, and the transfer error of section 11.6 comes on
top of it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term
     - 1000 Mb/s
     - 100 Mb/s
   * - Tick age at the latch
     - 3 RX cycles
     - 3 RX cycles
   * - Latch after the SFD's first nibble
     - 3 RX cycles
     - 4 RX cycles
   * - Ticks subtracted
     - 2 (16 ns)
     - 10 (80 ns)
   * - **Timestamp against the first-nibble edge**
     - **16 ns early**
     - **40 ns early**

The MAC unit testbench reads the latched tick 2 ticks (1000 Mb/s) and 5
ticks (100 Mb/s) below the tick at the RXC edge that samples the first SFD
nibble, with no spread over its frames. At the pins, top_gptp_timestamps at
commit 065b597 finds the receive tags of A0 and B0 16 and 20 ns before the
SFD at 1000 Mb/s, inside the offset plus one tick. The 100 Mb/s offset has
not been measured at the pins.

11.4 Tick Conversion
--------------------

The core converts a tick to PTP time with the snapshot pair (tick, time)
taken together in the tx domain:

    time(tick) = snapshot time + (tick - snapshot tick) x (8 ns + rate_adj)

The difference is a signed 16-bit number and the product uses the two
MULT18X18D multipliers, shared by the three lanes by request and
acknowledge. The converter is a six-stage pipeline that reads the pair in
place, its tick, fraction, nanoseconds and seconds in successive stages,
and the core copy replaces a new pair's fields in the same order and with
the same delays. Each conversion therefore uses one pair, and a request is
answered within 9 core cycles. The difference is correct while it lies within +-2^15 ticks
(262 us). Since the snapshot pair is at most about 8.2 us old, a frame's
tick must be converted within 254 us of its SFD. At 100 Mb/s a maximum frame
lasts 123 us from its SFD to its end, which leaves 131 us for the frame to
wait in the RX FIFO and the merge, against the 15 us of stall that section
14.2 allows.

A frame whose SFD came before a time set or step and whose tick is
converted after it is reported on the new time scale, because the snapshot
pair is refreshed with the new time. A conversion uses the rate register of
the cycle in which it is granted.

11.5 Transmit Timestamps
------------------------

The TX MAC timestamps the tx edge that loads the SFD byte of a frame whose
metadata requests it. A cycle later it writes into its completion FIFO the
value that this edge sampled, taken from a copy of tx_time one cycle late.
That edge samples
the value published at the edge before, so the timestamp is the time of the
tx edge one cycle (8 ns) ahead of the SFD load, on the time scale in force
then. The nibble register and the ODDR launch the first SFD nibble two tx
cycles (16 ns) after the load at both speeds. The reported time therefore
lies 24 ns before the first SFD nibble at the TXD pins at 1000 Mb/s and
24 ns at 100 Mb/s, and the output path of section 13.2 adds its delay to
both. The host corrects the sum as egress latency.

The testbenches agree with this count at commit f314193. The top-level
testbench takes PTP time from the PPS edge, which rises at the tx edge that
publishes the second, and finds the reports of A0 and B0 24 ns before the
SFD at the pins at 1000 Mb/s (top_gptp_timestamps). The MAC unit testbench
prints 22 ns at 1000 Mb/s and 38 ns at 100 Mb/s (mac_net_basic_1g,
mac_net_basic_100m). Its tx_time model loads at each tx edge the time of
that edge plus 4 ns, and it times the SFD at the TXC rising edge, 2 ns
after the data at 1000 Mb/s and 18 ns after at 100 Mb/s, which gives
24 - 4 + 2 and 24 - 4 + 18 ns.

11.6 Timestamp Transfer Error
-----------------------------

The tick that an RX domain latches can be wrong by the quantization of the
tick and by the routing of the Gray bus. Let *c* be the delay from the
port's RXC pin to the clock pin of its synchronizer flops, and *a*\ :sub:`b`
the delay from the tx clock edge at the tick register (insertion delay plus
clock-to-output plus route) to the data pin of the flop of bit *b*. The
transfer error of the port is

    E = 8 ns + max over *b* of | *c* - *a*\ :sub:`b` |

and the routed crossing check of section 4 must show E <= 16 ns at each
network port, that is a difference of at most 8 ns for each of the 16 bits.
The same bound keeps the bus skew under one tick, so a sample never catches
two changing bits of the Gray code. The synchronizer offset is removed per
speed, and the frequency offset of the RX clock (at most 200 ppm over two RX
cycles) adds less than 0.02 ns.

12 Pin and Bank Plan
====================

The board fixes the side, bank and voltage of each group, so that a fault
on one network side leaves each stream its path on the other. The plan is
written by scripts/gen_lpf.py from the Trellis database of this device and
package into flow/palomar.lpf, and scripts/doc_pins.py writes the pin list
of the interface document from that file. CI compares both files with their
generators (sys_pins_current, doc_pins).

12.1 Banks
----------

The banks of each side, their voltage and what they carry are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 30 22

   * - Side
     - Banks
     - VCCIO
     - Standard
     - Signals
     - Pins used
   * - Top
     - 0, 1 (72 I/O)
     - 1.8 V
     - LVCMOS18
     - H0 to H2, host LEDs, 25 MHz reference on a PLL input pin
     - 25 and 15
   * - Left
     - 7, 6 (80 I/O)
     - 2.5 V
     - LVCMOS25
     - A0 to A2, MDIO bus A, PHY resets and interrupts, LEDs
     - 12 and 35
   * - Right
     - 2, 3 (80 I/O)
     - 2.5 V
     - LVCMOS25
     - B0 to B2, MDIO bus B, PHY resets and interrupts, LEDs
     - 24 and 23
   * - Bottom
     - 4 (14 I/O)
     - 3.3 V
     - LVCMOS33
     - MCU SPI, MCU interrupt, PPS, reset, system LED
     - 8

The design uses 142 of the 259 I/O: 47 on each network side, 40 on top and
8 on the bottom. Bank 8 holds the configuration pins and is left free. Each
bank carries one standard at its own VCCIO, and the generator refuses a pin
outside its side's banks. The MCU group sits alone in bank 4, the only
3.3 V bank, for the MCU's 3.3 V signals *(assumed)*. The 3.3 V outputs are set
to 8 mA. Trellis sets no drive strength on the 1.8 V and 2.5 V banks, which
keep the device default.

12.2 Clock Pins
---------------

Each RX clock enters on a primary clock pin, so that it reaches a DCC and
its primary network without fabric routing. This keeps the clock insertion
at the IDDRs and the tick synchronizers the same on every port, which the
receive budget of section 13.1 and the transfer error of section 11.6 rely
on. The clock pin of each port is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Port
     - Pin function
     - Port
     - Pin function
   * - H0
     - PCLKT0_0
     - A2
     - PCLKT6_1
   * - H1
     - PCLKT0_1
     - B0
     - PCLKT2_0
   * - H2
     - PCLKT1_0
     - B1
     - PCLKT2_1
   * - A0
     - PCLKT7_0
     - B2
     - PCLKT3_0
   * - A1
     - PCLKT6_0
     -
     -

The 25 MHz reference enters on ULC_GPLL1T_IN in bank 0, the input of the
PLL in the upper left corner, which drives EHXPLLL directly. The named PCLK
pins and the PLL input pins are present in the device database for this
package, and the generator fails if a clock lands on any other pin.

12.3 Lane Bands
---------------

The lanes are stacked in horizontal bands. The data pins of A0 and B0 lie
in rows 14 to 20 of the die, those of A1 and B1 in rows 50 to 71 and those
of A2 and B2 in rows 77 to 83, each lane's A port on the left and its B
port on the right at the same height, so the logic of one lane can sit in
its own band and no lane's nets cross another lane. The RX clocks enter on
their PCLK pins (rows 44 and 47) whatever the band, because they go straight
to the global network. The host ports take the pins nearest their clock
pins in banks 0 and 1. MDIO, PHY resets and interrupts and the LEDs of a
side take the free pins nearest that side's A1 or B1 clock pin. Each
network MAC is meant to sit near its bank with the lane logic between, so
that a fault on one side leaves the other side's path intact, but nothing
except this plan keeps a lane's logic in its band.

12.4 Pulls and Undriven Pins
----------------------------

Every input without a setting of its own takes the device's weak pull-down,
the default that the toolchain leaves in the bitstream. The inputs that are
undriven at times take the weak pull-up instead (PULLMODE=UP), so that an
idle or absent driver reads as inactive. They are listed with their reasons
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Pins
     - Reason for the pull-up
   * - a_mdio, b_mdio
     - Neither side drives MDIO between frames and in the first turnaround
       bit of a read. The master drives both levels of every bit it sends,
       so the pull-up only holds the idle level, and a bus without a PHY
       drifts to ones instead of zeros. A board pull-up may be fitted as
       well.
   * - a_phy_int_n, b_phy_int_n
     - PHY interrupts are active low and usually open drain. With the
       default pull-down an absent or quiet PHY would read as interrupting.
       The interrupts are slow levels, so the rise time of the weak pull-up
       does not matter.
   * - spi_cs_n
     - Keeps the SPI slave deselected while the MCU's pins float, for
       example while the MCU is in reset.
   * - rst_n
     - A floating or open-drain reset source would otherwise hold the
       device in reset through the default pull-down.

Outputs take no pull. The PHY resets (a_phy_rst_n, b_phy_rst_n) are driven
only once the device is configured, so the board must hold each PHY in
reset with its own pull-down until then *(assumed)*. A pull-up on the
device there would release the PHYs during configuration. mcu_irq_n is a
driven output, not open drain, and must not share its line with another
source.

12.5 Floorplan
--------------

Each lane is placed in the band of the die that holds its A and B pins, and
the time base and the system block at the centre of the die. flow/floorplan.py
holds the regions of the following table, and flow/pnr.sh applies them
before placement and checks them before routing. Every EBR and multiplier of
a region is placed on the region's own sites before the placer runs, and the
placer keeps them there. The logic of a lane is pulled into its band by its
EBRs and by its pins, not held to it, and the check gives the share of each
region's logic that lies inside it. A run stops before routing if an EBR or
multiplier lies outside its region. The host MACs, the I/O registers, the
clock buffers, the PLL and the top-level logic belong to no region.

.. list-table::
   :header-rows: 1
   :widths: 12 28 28 12 20

   * - Region
     - Instances
     - Tiles (columns, rows)
     - LUT4 sites
     - EBR sites
   * - lane0
     - g_lane[0] without its host MAC
     - 2 to 124, 2 to 29
     - 25,584
     - 69: row 22, and columns 2 to 22 and 105 to 124 of row 46
   * - lane1
     - g_lane[1] without its host MAC
     - 2 to 124, 30 to 64, less the system region
     - 26,320
     - 70: columns 24 to 102 of rows 46 and 70
   * - lane2
     - g_lane[2] without its host MAC
     - 2 to 124, 65 to 93
     - 26,568
     - 69: row 82, and columns 2 to 22 and 105 to 124 of row 70
   * - system
     - u_time, u_sys, u_spi, u_mdio, u_decode, u_reset
     - 46 to 79, 38 to 58
     - 5,168
     - None. Holds the multipliers of row 58 in these columns

The die holds logic in columns 2 to 124 of rows 2 to 93, 984 LUT4 sites
and as many flip-flops per row. Rows 22, 46, 70 and 82 hold 52 EBRs each
instead of logic, and rows 10, 34 and 58 hold 52 multipliers each.

The regions are sized from the packed design of commit 25ea0e7 (routed run
of that commit, seed 2). A lane packs into about 19,250 LUT4 sites, 11,850
flip-flops, 451 distributed-RAM write ports and 68 EBRs, of which its host
MAC takes about 1,500 LUT4 sites and 1 EBR. The system region's units pack
into 2,626 LUT4 sites and the time base's two multipliers. Without their
host MACs the bands would be filled to 69 %, 67 % and 67 % of their LUT4
sites, against 73 % for the whole device, and the system region to 51 %.

The EBRs set where the bands meet. A lane keeps 67 EBRs in its region and a
row holds 52, so lane0 takes the 17 sites at the two ends of row 46 besides
row 22, lane2 the 17 at the ends of row 70 besides row 82, and lane1 the 35
in the middle of each of these rows. The ends go to lanes 0 and 2, which
leaves lane1 one run of 35 sites in each row, and the A and B ports of
every lane are at the left and right edges. Within a region the EBRs fill
the sites from left to right, the A port's first and the B port's last.
Each port's units are ordered from its edge inwards: the MAC's FIFOs
nearest the pins, then the egress queue, then the scheduler's gate lists,
so the A port's in name order and the B port's mirrored. With the B port's
in name order too, its gate lists took the outermost sites, and in the
routing of commit 0abc334 (seed 2) 76 % of router2's congestion at its
64th iteration lay in lane2's B scheduler, pressed into the bottom right
corner of the die (runs/pnr_closure.md).
The host MACs' three EBRs and the design's 4 unused EBRs take the 7 sites
left over.

The system region is at the centre because its crossings reach every lane.
The tick bus goes from the time base to the six network MACs, which sit at
the left and right edges in rows 14 to 83, and the register and reset
paths go to all three lanes. The host pins of all three lanes are on the
top edge, so each host MAC is left free between its pins and its lane.

The logic is not held to the regions because the static placer of nextpnr
0.11 tests regions only when it legalises its final solution, and its
solver spreads the cells without them. A cell held to a region that the
solver left it outside is searched for at random around that point. With
the logic held, that search had not ended after 57 minutes on the whole
device, and the analytical placer (HeAP) had not finished its first
iteration after 15 minutes, in both cases when the run was stopped. With
the EBRs placed and the logic free, 93.3 %, 73.5 % and 90.7 % of the three
lanes' logic and 24.3 % of the system region's lies inside its region,
against 81.6 %, 51.2 %, 63.3 % and 14.4 % without a floorplan (netlist of
commit 25ea0e7, seed 2, runs/pnr_floorplan.md). With the floorplan the RTL
of commit f143d26 routes on seeds 1 to 4, which it did on neither of the
two seeds tried without it.

12.6 Register Copies
--------------------

A value that units in several bands read is held in one register per
reading unit, so that a crossing between bands ends at a register and
carries no logic. The copies are loaded in the same cycle as the single
register they replace, so none of them adds latency and no figure of
sections 9.3, 11.3, 11.4, 11.6 or 14.3 changes. The copies are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 26 12 38

   * - Register
     - Unit
     - Copies
     - Reader of each copy
   * - now_ns, time_valid_q, time_restart_q
     - tsn_sched
     - 6
     - Its own scheduler, loaded from the core copy of time
   * - tick_gray
     - tsn_time_tx
     - 6
     - The tick synchronizer of one network MAC
   * - cvt_time
     - tsn_time_cvt
     - 3
     - The receive path of one lane, under its acknowledge
   * - eq_word, eq_word_b
     - tsn_tagger
     - 2 per lane
     - The egress queue of port A and of port B

Equal registers with equal inputs are merged by synthesis, which would undo
the copies. Each copy is therefore marked with the unit_copy attribute, and
flow/synth.tcl keeps the flip-flops that drive a marked wire.
scripts/unit_copy_report.py fails the synthesis unless every marked bit is
the output of a flip-flop that no other marked bit shares. It also counts
the flip-flops whose output reaches logic in more than one lane or port.

The core copy of time (now) still has one register in the time base,
because its adder runs every cycle and six copies would take six 64-bit
adders. Its path to the six scheduler copies is a register-to-register
route. The tagger's eq_valid and the tx domain's tx_time also have a single
register each.

13 External Interface Timing
============================

Each external interface has a timing budget in this section. A figure is
marked *(assumed)* when it comes from a standard, the board or a partner
device, *(database)* when it comes from the Trellis timing database of
speed grade 7, and *(routed)* when it comes from a routed design. The
routed figures are those of the committed seed's whole-device run (netlist
of 25ea0e7, seed 2, runs/pnr_full_25ea0e7.md), and where that netlist lacks
the input delay of section 13.1, those of the routed fixture of
postroute_io_budget_fixture at commit da950aa. scripts/io_budget.py
extracts every routed figure from a post-route dump, adds the database and
assumed figures and fails on a negative margin, a missing pin or a missing
path, so the budget can be checked again for any later run.

nextpnr times every load of a DCC at zero delay, and the Trellis database
has no figures for the clock networks, so the delay from a DCC input
through its primary network to any clock pin is taken as 1.5 to 2.5 ns
*(assumed)*. The post-route dump gives each such load the sum of the pips
walked from its DCC, which is only a part of that delay. scripts/io_budget.py
therefore never adds the pips to the assumed network delay or to the
assumed skew between two networks, and raises either only where the pips
exceed it. No timer checks that range. The input and output
buffers of one standard are taken at the same corner on both sides of a
comparison, so they cancel up to an assumed mismatch.

13.1 RGMII Receive
------------------

Each RXD and RX_CTL input is captured by an IDDRX1F clocked from the
port's RXC, which enters on its PCLK pin and reaches the IDDRs through a
DCC and a primary network. Every PHY and every host is assumed to centre
its data on RXC with its own internal delay (RGMII version 2.0 with
internal delay, RGMII-ID), as the architecture assumes. For a host MAC this
means that it delays its own transmit clock. Let *k* be the arrival of the
RXC edge at the IDDR less the arrival of the data, both counted from the
pins. The budget is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Term
     - Value
   * - Sender's setup and hold at its pins, TsetupT and TholdT (RGMII
       v2.0) *(assumed)*
     - 1.2 ns each
   * - Board skew between RXC and a data line *(assumed)*
     - 0.1 ns
   * - Window *W* at the device pins
     - 1.1 ns before and after each RXC edge
   * - IDDRX1F setup and hold at its data input *(database)*
     - 0.353 and 0.215 ns
   * - Condition at the IDDR, 0.353 - *W* <= *k* <= *W* - 0.215
     - -0.747 <= *k* <= 0.885 ns
   * - RXC pin to its DCC *(routed)*
     - 0.25 ns on all nine ports
   * - DCC and primary network to the IDDR *(assumed)*
     - 1.5 to 2.5 ns
   * - Pips from the DCC to the IDDR, inside the row above *(routed,
       fixture)*
     - 0.30 ns
   * - Input buffers of RXC and data, same standard, mismatch *(assumed)*
     - +-0.05 ns
   * - Data pin to the IDDR without an input delay *(routed)*
     - 0.05 ns on all 45 inputs
   * - *k* without an input delay
     - 1.65 to 2.75 ns, hold margin -1.87 ns
   * - Data pin to the IDDR through the input delay *(routed, fixture)*
     - 0.15 ns
   * - Input delay, 81 steps of 25 ps *(assumed step)*, +-10 %
       *(assumed)*
     - 1.82 to 2.23 ns
   * - *k* with the input delay
     - -0.68 to 0.83 ns
   * - **Margin, setup and hold** (postroute_io_budget_fixture at
       commit da950aa)
     - **0.07 and 0.06 ns**

Without an input delay the clock network places the RXC edge about 2 ns
late, on the next data change, and the hold margin is -1.87 ns on every
port of the committed seed's run. Every data and control input therefore
passes a DELAYG of 81 steps ahead of its IDDRX1F (rtl/ecp5/tsn_iddr.sv,
parameter DELAY_TAPS). The step count centres *k* in its window,
0.25 - 0.15 + 2.0 - 81 x 0.025 = 0.075 ns against the centre of 0.069 ns.
nextpnr-ecp5 0.11 writes the DEL_VALUE parameter into the bitstream
whatever DEL_MODE says, so the predefined modes of the vendor's tools
(SCLK_CENTERED and the like) are not applied, and the step count is set
explicitly. The margins of a few tens of picoseconds hold only if the clock
network lies in the assumed range. That range is the main open risk of the
pin timing, and it must be confirmed on the board.

A sender without internal delay changes its data within TskewT = 0.5 ns
*(assumed, RGMII v2.0)* of each RXC edge, so its data are valid from 0.6 to
3.4 ns after the edge at the device pins. With no input delay, *k* of 1.65
to 2.75 ns samples that window with margins of 0.70 ns (setup) and
0.43 ns (hold) in the committed seed's run. A host MAC that does not delay
its own transmit clock therefore needs DELAY_TAPS of 0 on the host ports,
which this build does not have, and with the 81 steps its setup margin
would be -1.63 ns. The same holds for a PHY set to RGMII without internal
delay.

At 100 Mb/s RXC runs at 25 MHz and one nibble passes per rising edge.
RGMII v2.0 guarantees the same setup and hold at every speed, so the
condition and margins above apply unchanged. PHYs usually hold the nibble
for most of the 40 ns cycle, which no setting of the delay can spoil.

13.2 RGMII Transmit
-------------------

Transmit data is launched by ODDRX1F on the tx clock and TXC by ODDRX1F on
the txc clock, which the PLL places 2.0 ns (90 degrees at 125 MHz) after
the tx clock, so TXC is centred on the data at the pins. The PHY must
therefore add no delay on its transmit input, and its RGMII mode is delay
on RXC only (often called RGMII-RXID). A host MAC, which takes the place of
the PHY on the host links, must not delay the TXC it receives. The ODDRX1F
clock to output (0.861 to 0.865 ns, *database*) and the output buffers are
the same cells on TXC and data and cancel up to the mismatch below. The
budget at 1000 Mb/s is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Term
     - Value
   * - Nominal setup and hold at the device pins (90 degrees of 8 ns)
     - 2.0 ns each
   * - TXC less data from the PLL outputs to the pins *(routed)*
     - 0.00 ns on all nine ports (PLL to DCC 0.15 ns, I/O register to pin
       0.10 ns on every output)
   * - tx and txc primary networks at one I/O tile *(assumed)*
     - 0.3 ns
   * - Output buffer mismatch between TXC and data *(assumed)*
     - 0.2 ns
   * - PLL phase error and duty-cycle distortion *(assumed)*
     - 0.2 ns
   * - Board skew *(assumed)*
     - 0.1 ns
   * - Setup and hold at the PHY pins
     - 1.2 ns each
   * - PHY requirement, TsetupR and TholdR (RGMII v2.0) *(assumed)*
     - 1.0 ns each
   * - **Margin**
     - **0.2 ns each**

At 100 Mb/s the data change on an enabled tx cycle and the TXC pattern
places the rising edge 18 ns after the change, which leaves 18 ns of setup
and 22 ns of hold at the pins less the same 0.8 ns, margins of 16.2 and
20.2 ns. TXC is high for 20 ns of every 40 ns, inside the 40 to 60 % duty
cycle that RGMII allows at this speed. The pattern crossing is covered in
section 4.1.

The data reach the pins 4.1 to 5.5 ns after the tx clock edge at the PLL
output: the primary network (1.5 to 2.5 ns, *assumed*), PLL to DCC
(0.15 ns, *routed*), the ODDRX1F (0.86 ns, *database*), I/O register to pin
(0.10 ns, *routed*) and the output buffer (1.52 to 1.84 ns, *database*).
This is the fixed output delay that section 11.5 adds to the transmit
timestamps.

13.3 SPI
--------

The SPI slave runs in the core domain and oversamples the pins. SCK, CS_N
and MOSI pass two-flop synchronizers, so an SCK edge is seen 2 to 3 core
cycles (25.6 to 38.4 ns) after it reaches the first stage. The routed pin
to first stage paths are 6.79 ns (SCK), 6.93 ns (CS_N) and 6.45 ns (MOSI),
input buffer included, and the MISO register to its pin 9.61 ns, output
buffer included *(routed)*. The clock network of the core clock is the same
at both registers and cancels. The budget at the maximum SCK of 10 MHz is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Term
     - Value
   * - SCK period, high and low times at 10 MHz, 50 % *(assumed)*
     - 100 ns, 50 ns
   * - MOSI change after SCK falling, by the MCU *(assumed)*
     - At most 20 ns
   * - MOSI stable before the sampled SCK rising edge
     - At least 29.6 ns (30 ns less the 0.34 ns between the SCK and MOSI
       paths), sampled by the same synchronizer depth
   * - MISO change after SCK rising, by the device
     - 25.6 to 54.8 ns (SCK path, edge detection, output path)
   * - MCU hold on MISO after SCK rising *(assumed)*
     - At most 10 ns, margin 15.6 ns
   * - MCU setup on MISO before the next SCK rising *(assumed)*
     - At most 15 ns, margin 30.2 ns
   * - CS_N high between transactions *(assumed)*
     - At least 100 ns

The device changes MISO after it has detected an SCK rising edge rather
than on the falling edge, because the falling edge would be seen up to
38 ns late and leave the MCU too little setup time. The MCU samples MISO on
the rising edge, as mode 0 requires.

A read has nine SCK periods (900 ns at 10 MHz) for its register access,
from the rising edge of the last address bit to that of the first data bit.
The SCK path (6.79 ns), the edge detection (at most 38.4 ns), the load of
the answer into the MISO register (12.8 ns), the output path (9.61 ns) and
the MCU's setup time (15 ns) leave 817.4 ns, or 63.9 core cycles, for the
answer. An answer within 63 cycles is in time. The 0xDEADBEEF of a read
that runs into the 64-cycle bus time-out reaches MISO 1.8 ns after the
MCU's setup point at 10 MHz, and in time at an SCK of 9.98 MHz or less. The
top-level and lane decoders each register the request and the answer,
which adds two cycles per level, so a unit of the system block must answer
within 62 core cycles of its request and a unit of a lane within 60
(interface, section 4.2). Most units answer within a few cycles, and a
recovery state access within 40 (section 7.7).

13.4 MDIO
---------

Each MDIO master follows IEEE 802.3, clause 22.2.4 and the timing of clause
22.3.4. The routed MDC output paths are 7.74 ns (bus A) and 4.74 ns
(bus B), the MDIO output paths 7.79 and 4.27 ns, and the MDIO input paths
4.27 and 3.72 ns, buffers included *(routed)*. The budget is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Term
     - Value
   * - MDC period
     - 409.6 ns (32 core cycles, 2.44 MHz)
   * - MDIO out changes on MDC falling, setup and hold at the PHY
     - At least 190 ns each, against 10 ns required, with the 0.47 ns
       between the MDC and MDIO paths
   * - PHY MDIO out delay after MDC rising *(assumed, clause 22.3.4)*
     - 0 to 300 ns
   * - Device samples MDIO in through a two-flop synchronizer, 29 core
       cycles (371.2 ns) after the MDC rising edge that lets the PHY
       change it, less the MDC output and MDIO input paths
     - Margin at least 59.2 ns

13.5 PPS, Reset and Static Pins
-------------------------------

PPS is driven by a tx register. Its rising edge follows the second
boundary of PTP time by at most one tx cycle (8 ns) plus the output delay.
The routed path from the register's clock pin to the PPS pin is 10.63 ns,
output buffer included *(routed)*, which with the tx clock network puts the
edge 12.1 to 13.1 ns after the register's clock edge at the PLL output. The
delay changes with every placement, so a host that needs the PPS edge
closer than 8 ns calibrates it per build from the report of
scripts/io_budget.py. rst_n reaches its reset synchronizer in 3.64 ns
*(routed)* and asserts the reset asynchronously. The PHY interrupts, the
PHY resets, mcu_irq_n and the LEDs are static or slow, and they have no
timing budget beyond their synchronizers.

14 Budgets
==========

14.1 Core Bandwidth
-------------------

A frame of wire length *F* takes ceil((*F* - 4) / 4) + 1 core cycles,
its data words without FCS and its metadata word. At 1000 Mb/s it arrives
once per (*F* + 20) x 8 ns. The load of two ports at line rate on one
lane's recovery path is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Wire length
     - Core cycles
     - Time per frame
     - Two ports
     - Spare per frame
   * - 64 bytes
     - 16
     - 672 ns
     - 61.0 %
     - 10.3 cycles
   * - 70 bytes (tagged minimum)
     - 18
     - 720 ns
     - 64.0 %
     - 10.1 cycles
   * - 1528 bytes (tagged maximum)
     - 382
     - 12,384 ns
     - 79.0 %
     - 102 cycles

For long frames the load tends to 80 %, so two ports at line rate never
exceed the 2.5 Gb/s core. The merge adds one idle cycle between frames,
which the table leaves out. With it, two ports at line rate load the core to
64.8 % with 64-byte frames (9.25 spare cycles per frame) and to 79.2 % with
1528-byte frames. These figures hold only while the merge never waits for
recovery (section 7.1). The transmit path carries one host link, at most
40 % of the core with any frame size. On the host side of recovery, the
receive tag adds 14 bytes and the removed R-TAG saves 6. A host link that
receives all frames with their tag can therefore be oversubscribed, and the
host queue drops the excess by class.

The R-TAG makes a stream frame 6 bytes longer on the network than on the
host link. A host that sends 64-byte stream frames at line rate (84 byte
times each) therefore offers 70-byte frames that need 90 byte times, and a
network port carries 84 / 90 = 93.3 % of them. The egress queue drops the
rest by class once its pool is full and counts them. With 1522-byte host
frames the port carries 1542 / 1548 = 99.6 %.

14.2 Network RX FIFO
--------------------

The RX FIFO of a network port holds 4 KB of data in two EBRs. In the worst
case it holds one complete frame of the maximum length register (1536 bytes
and its metadata word, 385 words) while the merge takes the other port's
frame of the same length, 385 core cycles or 4.93 us. Meanwhile 616 bytes
(154 words) arrive, so the FIFO holds at most 539 words, about 2.16 KB. The
remaining 1.94 KB absorb a further 15.5 us of stall on the host path at line
rate before the FIFO overflows and counts the loss.

The budget needs the merge to take every frame at one word per core cycle.
That holds because recovery releases the staging space of a passed frame
word by word as the frame is read out (section 7.1). Released only after
the frame's last word had left, the space of a passed 1528-byte copy
returned about 399 core cycles after its last word entered, the following
copy took 652 cycles instead of 382, and a pair of copies took 1,036 core
cycles against the 967.5 in which it arrives (12.384 us), so the FIFO of the
port served second overflowed. The host path does not hold the merge,
because the host queue takes a word in every cycle and the host link carries
one 1522-byte frame per pair (1542 of 1548 byte times).

The testbench binds a probe into every MAC. It records the peak occupancy of
the RX FIFO, counting the frame being written, the longest transfer of one
frame into the core and the longest wait of a complete frame for the merge.
The full-length test rel_line_rate_1522 checks the first two against the
budget above. Its figures at 1000 Mb/s are given in the following table,
before the release as read (commit 405f2ac) and after it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Figure
     - Budget
     - Released at frame end
     - Released as read
   * - Peak RX FIFO occupancy
     - 539 words
     - 1,022 words
     - 532 words
   * - Longest transfer of one frame
     - 385 cycles
     - 654 cycles
     - 382 cycles
   * - Longest wait for the merge
     - 385 cycles
     - 656 cycles
     - 384 cycles
   * - RX FIFO overflows in 2 ms
     - 0
     - 32
     - 0

14.3 Latency
------------

A scheduled frame, with its gates open and both ports idle, must leave both
ports within 4 us of its last byte arriving, and its two copies must leave
within 1 us of each other. Latency is measured from the last bit of the
frame's FCS at the host RX pins to the SFD at each network TX pin. The
allocation at 1000 Mb/s on all links is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Stage
     - Allocation
   * - Host RX MAC, FCS check and last word written
     - 40 ns
   * - Host RX FIFO crossing
     - 50 ns
   * - Tagger, last word to both egress queues
     - 60 ns
   * - Egress queue done and head valid
     - 30 ns
   * - Scheduler decision, head appearing to dequeue (section 9.2)
     - 38 ns
   * - Start delay, decision to first preamble bit (section 9.3)
     - 380 ns
   * - Preamble and SFD at the pin (8 bytes)
     - 64 ns
   * - **Total**
     - **662 ns**

At 100 Mb/s the host RX stages are five times slower in the RX domain
(about 0.2 us more), and the start delay and the preamble become 440 ns
and 640 ns, about 1.6 us in all. Both are well under 4 us.

The two copies are written to both egress queues in the same cycles, and
with both ports idle at one speed the two schedulers of a lane dequeue them
in the same cycle. The copies then part only by the TX FIFO synchronizers
(8 ns) and, at 100 Mb/s, the enable phase (40 ns). A scheduler that has
just dequeued another frame holds its decision for 6 cycles, which can
delay its copy by up to 7 core cycles (90 ns), so at one speed the copies
leave within 0.13 us of each other. When one port runs at 1000 Mb/s
and the other at 100 Mb/s, the start delay and preamble differ by 640 ns,
and the copies leave within 0.9 us. The test top_latency_limits measures
both figures at each speed pairing. Its results at commit 5ddbe16 are given
in the following table, as the larger of the 64-byte and 1522-byte host
frames.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Speeds of A and B
     - Leaves both ports
     - Copies apart
     - Estimate
   * - 1000 and 1000 Mb/s
     - 0.85 us
     - 0
     - 0.66 us
   * - 1000 and 100 Mb/s
     - 1.48 us
     - 0.65 us
     - 1.6 us, 0.9 us apart
   * - 100 and 1000 Mb/s
     - 1.42 us
     - 0.65 us
     - 1.6 us, 0.9 us apart
   * - 100 and 100 Mb/s
     - 1.44 us
     - 0
     - 1.6 us

Every figure meets the limits with at least 2.5 us to spare. The figures
lie between 0.01 us above and 0.15 us below those of commit 7945663, whose
selection checked one class per cycle. At 1000 Mb/s the 64-byte frame takes
0.19 us longer than the allocation above, and the excess has not been
assigned to a stage. A 1522-byte frame leaves 0.18 us sooner after its last
byte than a 64-byte one, which the allocation does not explain either.

14.4 CBS Accuracy
-----------------

A backlogged shaped class, its gate held open, must stay within 1 % of its
idle slope over 10 ms. The measurement is the bits on the wire of the class
in any 10 ms window, each frame counted as (wire length + 20) x 8 bits when
its SFD falls in the window. The CBS spaces the frames of a backlogged
class by exactly their cost over the idle slope, so a window holds the
idle slope's share within one frame. The error of a window is therefore at
most one frame's cost *C* = (*F* + 20) x 8 bits, and 1 % holds only when

    idleSlope >= *C* / (0.01 x 10 ms) = *C* x 10 kHz

This gives the lowest idle slope at which the figure can hold, listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Wire length
     - Frame cost *C*
     - Lowest idle slope for 1 %
   * - 64 bytes
     - 672 bits
     - 6.72 Mb/s
   * - 70 bytes
     - 720 bits
     - 7.20 Mb/s
   * - 1528 bytes
     - 12,384 bits
     - 123.84 Mb/s

The figure is kept as specified, and the arithmetic above limits where it
can hold. Below the lowest idle slope the error of a 10 ms window is at most
*C* / (idleSlope x 10 ms). At 100 Mb/s the idle slope cannot exceed the
line rate, so 1 % over 10 ms holds only for frames whose cost is at most
1 % of 10 ms at that slope, for example wire lengths up to 917 bytes at
75 Mb/s. The register resolution (74.5 b/s) and the 44-bit credit add no
measurable error.

The release test rel_cbs_accuracy_10ms runs a backlogged class with its
gate held open for 10 ms in each of three cases, all above the lowest idle
slope, and checks each window against its bound. Its results at commit
5ddbe16 are given in the following table, each well
inside its 1 % bound. No case below the limit is run yet.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Speed
     - Idle slope
     - Frame
     - Error over 10 ms
   * - 1000 Mb/s
     - 300 Mb/s
     - 1522 bytes
     - -0.078 %
   * - 1000 Mb/s
     - 200 Mb/s
     - 64 bytes
     - +0.027 %
   * - 100 Mb/s
     - 60 Mb/s
     - 64 bytes
     - +0.128 %

14.5 Resources
--------------

The device holds 83,640 LUT4 sites, 83,640 flip-flops, 208 EBRs and 156
multipliers. A LUT site counts one per LUT4, two per CCU2C and four per
TRELLIS_DPR16X4. Each unit is synthesized alone by make area (Yosys
read_slang and synth_ecp5 -nowidelut of that module), and its cells per
instance at commit 25ea0e7 are given in the following table. make area
uses the stock carry mapping of synth_ecp5, not that of make synth.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 12 12 12 14

   * - Module
     - Count
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT sites
     - FF
     - EBRs
   * - tsn_net_mac
     - 6
     - 1,125
     - 178
     - 52
     - 1,689
     - 1,207
     - 2
   * - tsn_host_mac
     - 3
     - 1,034
     - 169
     - 29
     - 1,488
     - 1,063
     - 1
   * - tsn_tagger
     - 3
     - 764
     - 81
     - 46
     - 1,110
     - 500
     - 5
   * - tsn_report_gen
     - 3
     - 418
     - 16
     - 0
     - 450
     - 255
     - 0
   * - tsn_host_merge
     - 3
     - 49
     - 0
     - 0
     - 49
     - 3
     - 0
   * - tsn_recovery
     - 3
     - 1,374
     - 150
     - 22
     - 1,762
     - 1,083
     - 19
   * - tsn_sched
     - 6
     - 2,350
     - 443
     - 54
     - 3,452
     - 2,306
     - 2
   * - tsn_egress_queue
     - 6
     - 679
     - 101
     - 48
     - 1,073
     - 628
     - 13
   * - tsn_host_queue
     - 3
     - 628
     - 96
     - 46
     - 1,004
     - 449
     - 9
   * - tsn_timebase
     - 1
     - 714
     - 440
     - 8
     - 1,626
     - 1,800
     - 0
   * - tsn_sys_regs
     - 1
     - 186
     - 22
     - 0
     - 230
     - 197
     - 0
   * - tsn_spi_slave
     - 1
     - 377
     - 14
     - 0
     - 405
     - 257
     - 0
   * - tsn_mdio
     - 1
     - 279
     - 20
     - 0
     - 319
     - 291
     - 0
   * - tsn_reset_ctrl
     - 1
     - 35
     - 10
     - 0
     - 55
     - 39
     - 0

The moves of section 15.10 change three of these units. Their cells per
instance by make area at commit 6051ee9 are given in the following table,
beside their LUT sites at 25ea0e7.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 12 12 12 14

   * - Module
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT sites
     - FF
     - EBRs
     - LUT sites at 25ea0e7
   * - tsn_egress_queue
     - 835
     - 102
     - 50
     - 1,239
     - 670
     - 12
     - 1,073
   * - tsn_host_queue
     - 668
     - 97
     - 46
     - 1,046
     - 474
     - 9
     - 1,004
   * - tsn_host_mac
     - 1,058
     - 161
     - 47
     - 1,568
     - 1,059
     - 0
     - 1,488

The egress queue gains 166 LUT sites, twice the 83 of the estimate in
section 15.10. The selects of the shared list RAM's write data and read
address, the join of three data parts, the metadata register beside the
output and the second spare page make most of it. The host queue shares
the pool's code and gains 42 for the second spare page and the read order.
The host MAC gains 80 rather than 20, because its FIFO keeps the prefetch
stage and output register of the block RAM FIFO, which the estimate left
out. The moves cost 1,362 LUT sites over all instances by make area.

The time base also maps the two MULT18X18D of the tick conversion. The
totals per unit of section 1.1 are compared with the product estimate in
the following table, at commit 25ea0e7.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 12 10 14

   * - Unit
     - Count
     - LUT sites
     - FF
     - EBRs
     - Estimate, LUTs
   * - Network MAC with timestamps
     - 6
     - 10,134
     - 7,242
     - 12
     - 14,400
   * - Host MAC
     - 3
     - 4,464
     - 3,189
     - 3
     - 5,400
   * - Stream tagging and replication
     - 3
     - 3,330
     - 1,500
     - 15
     - 4,200
   * - Transmit report generator and host-path merge
     - 3
     - 1,497
     - 774
     - 0
     - None
   * - Vector recovery
     - 3
     - 5,286
     - 3,249
     - 57
     - 4,800
   * - Gate, shaper and selection
     - 6
     - 20,712
     - 13,836
     - 12
     - 10,200
   * - Egress queue
     - 6
     - 6,438
     - 3,768
     - 78
     - 6,600
   * - Host receive queue
     - 3
     - 3,012
     - 1,347
     - 27
     - 2,100
   * - Time base and system block
     - 1
     - 2,635
     - 2,584
     - 0
     - 3,000
   * - **Total of the units**
     -
     - **57,508**
     - **37,489**
     - **204**
     - **50,700**
   * - Share of the device
     -
     - 68.8 %
     - 44.8 %
     - 98.1 %
     - 60.6 %

The totals leave out the logic between the units, which is mainly the
registered register decoders of each lane and of the top level. At
7945663 one lane (tsn_lane) synthesized alone in the same way took 19,714
LUT sites, 11,758 flip-flops and 68 EBRs, within 23 LUT sites of its units
and 326 flip-flops above them. The scheduler is the largest unit, at 2.0
times its estimate.

At that commit a network MAC has a 4 KB RX FIFO (1024 x 36, 2 EBRs), and a
host MAC a 2 KB one (1 EBR). Their TX and completion FIFOs sit in
distributed RAM. Each tagger holds its two table banks (1024 x 69 bits, 4
EBRs) and its sequence counters (1 EBR). Each recovery unit holds its two
table banks (4 EBRs), its recovery state (8 EBRs, section 7.5), its three
counter RAMs (6 EBRs) and its staging buffer (1 EBR). Each scheduler keeps
both lists in 2 EBRs. Each egress pool takes 10 EBRs of data and 3 for its
page links and frame lists, and each host pool 8 and 1. The time base and
registers use none. The 256-frame history costs 18 EBRs more than a 32-frame
one, and each further 32-bit counter per stream would cost 3 more. The moves
of section 15.10, built at commit 6051ee9, put the host RX FIFO into
distributed RAM and each egress pool's links and frame list into 2 EBRs,
and make synth reports 195 EBRs in all.

The product estimate was 133 EBRs. The shared page pools with their lists,
the two-EBR gate lists, the 256-frame history and six counters per stream
raise it to 204 of the 208 that the device holds, and frame preemption may
add a tenth on top. Recovery was given a target of 12 EBRs per lane, which
would bring the design to 183 EBRs and leave 25 for the upgrade. The target
cannot be met with the storage that this specification requires. One lane
holds 512 x 288 bits of state, 512 x 6 x 32 bits of counters, 1,024 x 69
bits of stream table and one EBR of staging, 334,848 bits or 18.2 EBRs.
Holding the bits beyond 12 EBRs in distributed RAM would take about 1,800
DPR16X4 cells, far above recovery's LUT target. The EBRs for frame
preemption come instead from the egress queues and the host MACs (section
15.10), and preemption needs six of them (section 15.9).

For release 2 to fit within its tenth, release 1 must come down to about
76,000 LUT sites, and the units were reduced so that the whole design
places and routes with room. The whole design synthesized with the
commands of make synth takes the cells of the following table, at commit
25ea0e7 and at commit 6051ee9 with the moves of section 15.10. The placed
and routed runs of 25ea0e7 are recorded in runs/, in the records named
after commits 174806b and 25ea0e7. The netlist of 6051ee9 has not been
placed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cell
     - At 25ea0e7
     - At 6051ee9
     - Of
     - Share at 6051ee9
   * - LUT4
     - 40,248
     - 41,362
     - 83,640
     - 49.5 %
   * - CCU2C
     - 6,063
     - 6,084
     - 41,820
     - 14.5 %
   * - TRELLIS_DPR16X4
     - 1,361
     - 1,427
     - 20,910
     - 6.8 %
   * - **LUT sites**
     - **57,818**
     - **59,238**
     - **83,640**
     - **70.8 %**
   * - TRELLIS_FF
     - 38,587
     - 39,127
     - 83,640
     - 46.8 %
   * - DP16KD
     - 204
     - 195
     - 208
     - 93.8 %
   * - MULT18X18D
     - 2
     - 2
     - 156
     - 1.3 %

Between the two commits the host-path register slice of section 10.3 was
added as well. make synth reported 57,961 LUT sites on the RTL just before
the moves, in the whole CI run at commit d9b07be, so the moves take 1,277
LUT sites of the whole design and free 9 EBRs.

Before the area reductions, make synth reported 116,454 LUT sites and 207
EBRs at commit af680ab, and nextpnr could not place the netlist of commit
c7f607b, which it packed into 122,908 LUT sites. After them, make synth
reported 62,657 LUT sites at commit 557ebc1 and 62,032 at 3ffb535. These
runs are recorded in runs/, in the records named after commits c7f607b,
557ebc1 and 3ffb535. Frame preemption is estimated to add about 7,340 LUT
sites and 6 EBRs to the first release with its moves and the selection of
section 9.2, for about 71,410 LUT sites (85.4 %) and 201 EBRs, which exceeds
the tenth of the requirements in LUT sites (section 15.9).

14.6 Clocks, PLLs and I/O
-------------------------

The design uses 13 of 16 primary clock networks (ref, tx, txc, core and
the nine RX clocks), 1 of 4 PLLs and 142 of 259 I/O. No reset uses a
primary network (section 3.5). Each clock has its own DCCA in the RTL
(tsn_dcca), and the PLL input stays on the reference pin's own net.

nextpnr-ecp5 0.11 gives a clock with loads other than flip-flop,
distributed-RAM and I/O register clocks only networks 0 to 7, the first
eight in its own order, and skips such a net when those are taken. The core
clock and the nine RX clocks drive EBR clock pins, so two of them are
skipped, and flow/route_globals.py routes them after routing on free
networks, which reach EBR clock pins through the clock muxes.

14.7 Timing Targets
-------------------

All clocks must be met after routing, hold included, on the committed seed
and on at least one of three others. Each unit is also timed out of context
at a third above its clock, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Domain
     - Clock
     - Out-of-context target
   * - core
     - 78.125 MHz
     - 104 MHz
   * - tx, txc
     - 125 MHz
     - 166 MHz
   * - RX domains
     - 125 MHz
     - 166 MHz
   * - ref
     - 25 MHz
     - 33 MHz

The figures of the whole device are those of nextpnr-ecp5's timing analysis
with every net routed. nextpnr times the design at the end of its own
routing, before flow/route_globals.py routes the clock nets that its global
router skipped, so flow/retime.py has it route a second time, with nothing
left to route, and time the finished design. That analysis is the one that
report.json holds and scripts/pnr_report.py checks. It fails the run if a
sink is not reached by its routing, if the second analysis changed any
routing, if a clock network of the design is missing from the report or if
a clock is held to a frequency other than the constraint file's or the PLL
output's.

nextpnr-ecp5 0.11 gives every net on a primary clock network zero delay,
routed or not, so no figure of its analysis holds clock insertion or clock
skew, and the second analysis gives the figures of the first. The speed
database of the device has no timing class for the pips of these networks
either, and nextpnr gives each of them a flat 50 ps. Summed along the routed
networks this puts every clock pin 0.25 to 0.34 ns from its buffer, so the
skew within one network is at most 0.09 ns on this model (commit 25ea0e7,
seed 2, runs/pnr_retime_25ea0e7.md). retime.py reports
these sums beside nextpnr's figures, and the routed crossing check of
section 4 uses them as the clock insertion delays. They are figures of the
model, not of the silicon, and the real spread of the networks is not
known.

router2 routes until no wire is overused, with no limit on its iterations.
flow/route_watch.py reads the log of each run as it grows and stops a run
whose overuse is 1,500 wires or more and four times its least, 30 or more
iterations after the least (after iteration 40), or that has lasted
PNR_HOURS (4 by default). No run of this design that passed such a point
has converged (runs/pnr_closure.md). A stopped run fails, and the run
record gives its least and last overuse.

The per-port gate, shaper and select loop in the core domain is the hardest
path. The requirements ask it to rank eight classes within one interframe
gap (96 ns, 7 core cycles). In the selection of sections 9.1 to 9.3 the loop
is a priority pick over eight registered eligibility bits, and every kind
of change that the loop tests measure reaches the decision within 7 cycles
(section 9.2), with 91 ns allowed for the age of the time sample. Its other
paths each hold one carry chain between registers, or two short ones: the
earliest start, the latest start and its compare, the room of each class,
the frame compare in front of the eligible bit, the frame time of the head
unit, the credit update and the crossing sums. The next decision is taken
while the current frame is on the wire, because even a 64-byte frame
occupies 52.5 core cycles.

The scheduler (tsn_sched with its gate engine, selection and sequential
arithmetic), placed and routed out of context with flow/ooc.sh at 104 MHz,
reached 114.51 MHz on seed 1 and 110.57 MHz on seed 2 at commit bf8bdb3,
and 110.01 and 110.04 MHz after the merge with the gate engine of main at
5ddbe16, with no hold violation (runs/ooc_sched.md). The selection takes 2,073 LUT
sites where the design estimated 1,741, and the scheduler 4,637 per port,
7,110 more than commit 39fc007 over the six ports. Section 9.2 gives the
parts. The ranking requirement is the external figure and is kept.

15 Frame Preemption Provisions
==============================

The second release adds the MAC merge sublayer of IEEE 802.3, clause 99, and
the frame preemption of IEEE 802.1Q to all six network ports. Each class of a
port is set to be express or preemptable. On transmit, the egress queue reads
one express and one preemptable frame at a time into two TX FIFOs, and the TX
MAC cuts the preemptable frame into fragments wherever an express frame is
ready to start. On receive, the RX MAC writes express frames into its RX FIFO
as in the first release and reassembles preemptable fragments in a buffer of
its own, moving each frame into the RX FIFO once it is complete. The core
behind the RX FIFOs does not change. The gate list uses its 2-bit operation
field for the hold and release operations, so the list memory and its
register layout stay as they are. With preemption off on a port, the port
behaves exactly as in the first release.

This section sizes the change and the memory moves of the first release that
make room for it (section 15.10). The moves are built. Preemption is not, and
its LUT figures are estimates.

15.1 Express and Preemptable Traffic
------------------------------------

A register per port marks each class preemptable (bit set) or express, the
frame preemption status of IEEE 802.1Q, clause 6.7.2. Preemption is active on
a port when it is enabled and the verify handshake of section 15.7 has
succeeded or is disabled. While it is not active, every class is sent as
express. The receive side takes mPackets whenever preemption is enabled, so
that a partner's verify is answered, and with preemption disabled it ignores
every delimiter other than the SFD, as the first release does.

Selection keeps its per-class state and eligible bits (section 9.2) and takes
two winners from the same registered bits, the highest eligible express
class and the highest eligible preemptable class, so its loop and its cycle
counts do not change. Every class is judged from the one shifted start of
section 9.3, formed from the express latest start of section 15.3. A
preemptable class adds the lag of the preemptable traffic to its frame time
instead of having a start of its own, so no class selects between two
starts. The express winner is dequeued into the express context of the
egress reader when that context is free, and the preemptable winner into the
preemptable context in the same way. At most two frames of each kind are
outstanding at a port, and each completion entry names its kind.

15.2 Transmit Fragmentation
---------------------------

Each network MAC has two TX FIFOs of 32 words in distributed RAM. The TX
FIFO of the first release carries express frames, and a second one of the
same kind carries preemptable frames. The egress reader holds two contexts,
each with the page, the next page, the word index, the last word, its byte
count, the class and the descriptor of its frame. Both share the data RAM's
read port, the express context first, and each writes whole frames into its
own FIFO. The transmit metadata word of section 5.2 carries the record kind
in its reserved bits, as given in the following table. A kind of 0 with bit
2 clear is the first release's metadata word, which is how a port with
preemption off sends every frame.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Field
     - Bits
     - Meaning
   * - kind
     - 8:7
     - 0 express frame, 1 preemptable frame, 3 mPacket
   * - respond
     - 2
     - An mPacket is a respond (SMD-R) rather than a verify (SMD-V)
   * - reserved
     - 6:3, 1:0
     - Zero

The TX MAC picks its next frame at every frame boundary and at every point
where it may cut, the express FIFO first. It cuts the preemptable fragment
in progress when a frame in the express FIFO meets the start rule of
section 9.3, when a hold is in force (section 15.4), and at no other time.
A cut is taken at a word boundary and only when both limits of IEEE 802.3,
clause 99, hold:

- the fragment holds at least 64 x (1 + addFragSize) - 4 data bytes, that is
  15, 31, 47 or 63 words, so it is at least 64 x (1 + addFragSize) bytes with
  its mCRC,
- at least 60 data bytes of the frame remain, so the final fragment is at
  least 64 bytes with its FCS.

If the first limit is not yet met, the MAC sends words of the fragment until
it is, and cuts then if the second still holds. Otherwise the fragment runs
to the end of the frame. The rest of a cut frame stays in the preemptable
FIFO, and the MAC resumes it with a continuation when the express FIFO holds
no frame that meets its start rule, no hold is in force and the scheduler
grants the continuation (section 15.3).

While an express frame passes, the transmit path keeps what is listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Place
     - Kept
     - Size
   * - Preemptable TX FIFO
     - The words of the cut frame not yet sent, and those of the next
       preemptable frame
     - 32 words
   * - Egress page pool
     - The part of the frame that the reader has not yet read, in its
       pages, which are freed only as they are read
     - No added storage
   * - TX MAC
     - CRC of the bytes sent so far, byte count of the frame and of the
       fragment, frame number and next fragment count, and for a frame with
       a timestamp request its SFD time, request and cookie
     - 60 flip-flops, 87 more with a timestamp request

The TX MAC starts a preemptable frame under the start rule of section 9.3,
and a continuation at once, since its words are already in the FIFO. It
sends seven preamble bytes and the frame's delimiter (SMD-E 0xD5, SMD-S0 to
S3 0xE6, 0x4C, 0x7F, 0xB3), or for a continuation six preamble bytes, SMD-C0
to C3 (0x61, 0x52, 0x9E, 0x2A) and the fragment count byte (0xE6, 0x4C,
0x7F, 0xB3 for 0 to 3). The frame number counts preemptable frames modulo 4
and the fragment count the continuations of a frame, both kept in the MAC.
A cut fragment ends with the mCRC, which is the CRC of all bytes of the
frame sent so far with its 16 low bits inverted (XOR 0x0000FFFF). The CRC
is saved at the cut and restored at the continuation. The SFD time of a
preemptable frame is taken at its first fragment and held until the
frame's completion entry is written, because the early write of section 4
would be overwritten by an express frame's SFD. Padding to 60 bytes applies
only to frames that are never cut, since a frame is cut only with at least
120 data bytes.

The transmit side adds these crossings to section 4: the six preemptable TX
FIFOs, async FIFOs like the first release's TX FIFO, the hold and the
continuation grant as levels from core to tx through two-flop synchronizers
(u_hold_sync and u_grant_sync, twelve instances), and the continuation
fragments sent as a 4-bit Gray event counter from tx to core
(u_merge_tx_sync, six instances, bit skew under 8 ns).

15.3 Express Wait Bound and Fit
-------------------------------

An express frame must not wait behind preemptable traffic for more than the
largest non-preemptable remainder at the minimum fragment size, with its
preamble and gap. At addFragSize 0 that remainder is a fragment of 119 data
bytes and its FCS, 123 bytes, which with its 8-byte preamble and the 12-byte
gap is 143 byte times (1,144 ns at 1000 Mb/s, 11.44 us at 100 Mb/s). Because
the express frame fills its own FIFO, it meets its start rule no later than
on an idle port, and the wait counts from then. The cases at that moment are
given in the following table, in byte times until the preemptable traffic
has left the line.

.. list-table::
   :header-rows: 1
   :widths: 52 30 18

   * - Preemptable fragment on the line
     - Sent before the express frame
     - Byte times
   * - 60 or more data bytes sent, 60 or more left
     - Up to 3 bytes to the word boundary, mCRC, gap
     - 19
   * - Fewer than 60 sent, 60 or more left after 60
     - Preamble, 60 bytes, mCRC, gap
     - 84
   * - 60 or more sent, fewer than 60 left
     - At most 59 bytes, FCS, gap
     - 75
   * - Fewer than 60 sent, fewer than 60 left after 60
     - Preamble, at most 119 bytes, FCS, gap
     - 143
   * - None, the line idle or between frames
     - Nothing, since the express FIFO goes first
     - 0

A preemptable frame queued behind another one adds nothing, because the MAC
chooses again at the frame boundary. An express frame therefore leaves its
first preamble bit at most 143 byte times later than it would from an idle
port. Verification is to check this with preemptable frames of every length
from 60 to 1,536 bytes, one or two queued, and an express frame dequeued at
every word offset. For addFragSize 1 to 3 the bound becomes 207, 271 and
335 byte times. An mPacket (section 15.7) is 84 byte times with its gap and
never cut, within the same bound.

The latest start of an express frame is the later of now + start delay,
with the 143 byte times added while a preemptable frame is outstanding, and
the estimated end of the last express frame plus the gap. This start, in
place of the latest start of section 9.2, forms the one shifted start of
section 9.3 from which every class is judged. A preemptable frame starts no
later than the later of now + start delay and the estimated end of all
outstanding traffic plus the gap. That estimated end moves by the cost of
every frame dequeued, and while a preemptable frame is outstanding by 24
byte times more for each express frame, for the mCRC, a gap and the
continuation's preamble. The difference of the two estimated ends, the lag,
is zero while no preemptable frame is outstanding, and the start of a
preemptable frame never lies more than the lag after the express start. The
head unit of section 9.2 therefore adds the lag, in units of 8 ns, to the
frame time of every preemptable class, so the per-class fit compare judges
a preemptable frame from the express start plus the lag. The lag changes
only when a frame is dequeued, when a preemptable frame completes and when
an estimated end is reloaded. A change that raises it clears the timed bit
of every preemptable class, so those classes wait for the head unit to time
them again (at most 8 cycles), and a change that lowers it is taken at the
next timing. A lag of 2\ :sup:`17` ns or more holds every preemptable class,
so the frame time and the lag never pass the 15 bits of section 9.2. The
express classes keep the cycle counts of section 9.2. The extra start that
a preemptable class is judged from, at most 143 byte times while a
preemptable frame is outstanding, only shortens its usable window.

No frame crosses a gate close, and a cut frame is no exception. When a
preemptable frame of class *c* has been cut, the scheduler grants its
continuation only while the gate of class *c* is open and the whole frame
would fit from the express start, and withdraws the grant otherwise. The
head unit times class *c* with the whole cut frame and no lag while it
waits, since its remainder is no longer, and the fit compare of class *c*
gives the grant. No
preemptable frame is dequeued meanwhile. The grant reaches the MAC through a
two-flop synchronizer, within the 64 ns of section 15.4. A continuation that
is not granted waits in the preemptable FIFO for the next window of its
class, and a hold in force has the same effect. The gate checker of the
testbench judges the last bit of every fragment against the close of its
class, with no allowance for preemption.

15.4 Hold and Release
---------------------

The operation field of a gate list entry (section 8.1) is decoded as in IEEE
802.1Q, clause 8.6.8.4, as given in the following table. The engine applies
the operation with the entry's gate states.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - op
     - Operation
     - Effect
   * - 00
     - SetGateStates
     - Gate states only, the hold or release in force is kept
   * - 01
     - Set-And-Hold-MAC
     - The TX MAC cuts the preemptable fragment at the next legal point
       and starts no preemptable frame or continuation
   * - 10
     - Set-And-Release-MAC
     - Preemptable frames may be sent again
   * - 11
     - Reserved
     - Treated as SetGateStates

While a hold is in force the preemptable classes are not offered for
dequeue. A restart and a list switch (section 8.3) set the hold as the last
Set-And-Hold-MAC or Set-And-Release-MAC entry that the walk passes in the
current cycle leaves it, and release it when there is none. A port without
active preemption has no hold. Each change from release to hold is counted
(section 15.8). The two read-only delays of IEEE 802.1Q, clause 12.30, are
derived in the following table per speed, so that a schedule can place its
hold entry ahead of an express window.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Term
     - 1000 Mb/s
     - 100 Mb/s
   * - Entry start to hold at the TX MAC (two core cycles to apply, one to
       register, two tx cycles of synchronizer, rounded up)
     - 64 ns
     - 64 ns
   * - Largest remainder with preamble and gap (section 15.3)
     - 1,144 ns
     - 11,440 ns
   * - **holdAdvance**
     - **1,208 ns**
     - **11,504 ns**
   * - **releaseAdvance**, entry start to the first preamble bit of a
       preemptable frame (three core cycles and the start delay register)
     - 39 ns plus start delay
     - 39 ns plus start delay

15.5 Receive Reassembly
-----------------------

The RX MAC sorts each received mPacket by its delimiter, as given in the
following table. With preemption off, every delimiter other than the SFD is
ignored, as in the first release. At 100 Mb/s the nibble alignment accepts
each of the eleven delimiters. A misaligned pair of a preamble nibble and a
delimiter nibble reads as 0x?5, which is none of them.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Delimiter
     - Value
     - Handling
   * - SMD-E (the SFD)
     - 0xD5
     - Express frame, written to the RX FIFO as in the first release
   * - SMD-S0 to S3
     - 0xE6, 0x4C, 0x7F, 0xB3
     - Opens a preemptable frame with that frame number. A frame still open
       is discarded as an assembly error.
   * - SMD-C0 to C3
     - 0x61, 0x52, 0x9E, 0x2A
     - Continues the open frame when the number matches and the next byte is
       the expected fragment count. Otherwise the open frame is discarded as
       an assembly error, or, with no frame open, the fragment is counted as
       an SMD error.
   * - SMD-V, SMD-R
     - 0x07, 0x19
     - Verify or respond mPacket, accepted with 60 zero bytes and a good
       mCRC, and reported to the core by a status record
   * - Any other value
     - None
     - Counted as an SMD error and discarded

The data of a preemptable frame is written into a reassembly ring of one EBR
(512 x 36, on the RX clock at both ports), its metadata slot first. The RX
MAC keeps the context of the open frame across any express frames between
its fragments: frame number, next fragment count, byte count, the partial
word and its byte count, the SFD tick of the first fragment, the ring
position of its start and the received mCRC, about 100 flip-flops. A
fragment ends either with an FCS, whose residue completes the frame, or with
an mCRC, whose own residue accepts the fragment. The mCRC with its 16 low
bits inverted back is the FCS of the bytes so far, so the next fragment
continues from the CRC state that it encodes, and no history of CRC values
is kept. A fragment that ends with neither, a non-final fragment shorter
than 64 bytes with its mCRC, and a frame that would pass the maximum length
or the ring's 2,044 bytes are all assembly errors, and the ring is rewound
to the frame's start. A frame that ends
shorter than 64 bytes is a runt, as in the first release.

A complete frame is moved from the ring into the RX FIFO, so that the core
sees the same store-and-forward records as before. At the frame's last byte
the RX MAC reserves its length plus one words from the RX FIFO's write
address, copies the frame into them through the FIFO's patch path in every
cycle that the express writer leaves free, and commits them when the copy
ends. A frame that finds fewer free words than it needs is discarded and
counted as an RX overflow. The metadata word carries the tick of the first
fragment's SMD and the reassembled length. The express writer takes at most
one cycle in four at 1000 Mb/s and one in eight at 100 Mb/s, so a copy of a
1536-byte frame (385 words) ends within 514 RX cycles (4.11 us) or 440 RX
cycles (17.6 us).

A tick is converted correctly only within 254 us of its SMD (section 11.4),
and a partner may hold a preemptable frame open across a long express
window. While a frame is open, the RX MAC therefore compares the tick of
every RX cycle with that of the frame's first SMD, and once 200 us (25,000
ticks) have passed it marks the frame. A marked frame is delivered with
status 7 in its metadata word, which recovery passes like status 0, and its
receive tag has bit 8 of offsets 14 and 15, reserved in the first release,
set and a time of zero, so the host does not take its timestamp. The 200 us leave 54 us for
the copy, the RX FIFO and the merge, which take at most 17.6 us and the 15
us of section 14.2.

Express frames never wait behind a frame that is being reassembled, which
may be held by the partner for a whole express window. An express frame that
starts while a copy runs is written after the reserved words, and because
the RX FIFO commits in address order its commit waits until the copy ends,
at most 4.11 us later at 1000 Mb/s and 17.6 us at 100 Mb/s. An express
frame that fails its checks there is rewound to its own start, not to the
last commit, and its status record takes its place. A preemptable
frame that completes while an earlier copy runs is reserved and copied after
it. A reset of the RX domain discards the ring, any copy in progress and any
express frame whose commit waits for it, like the frame being written in
section 3.3, so a frame that recovery has seen is still delivered in full.

The ring holds the frame being reassembled and, while it is copied out, the
start of the next one. A copy drains at least three words for each word that
arrives, and the next frame starts no earlier than 20 byte times after the
last, so the ring never holds more than one frame of the maximum length
register, 385 words of 512 at the default 1536 bytes.

The reassembled frames and the continuation fragments received are counted
in the RX domain and cross to the core as 4-bit Gray event counters, like
the overflow counter of section 4 (u_merge_ok_sync and u_merge_frag_sync,
twelve instances in all, bit skew under 8 ns). Assembly errors, SMD errors
and received verify and respond mPackets cross as status records with
status 6 and the event in the low three bits of the length field. The
receive side adds no other crossing.

15.6 Receive Buffer Budget
--------------------------

Preemption adds one case to the RX FIFO budget of section 14.2. An express
frame of 385 words can complete while the merge takes the other port's
frame of the same length (385 core cycles, 4.93 us), and the preemptable
frame that it interrupted can complete right after it and be copied in whole
within 4.11 us. The FIFO then holds the two frames and the arrivals of the
4.93 us, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Content
     - First release
     - Preemption on
   * - Complete frame waiting for the merge
     - 385 words
     - 385 words
   * - Preemptable frame copied from the ring
     - None
     - 385 words
   * - Arrivals while the other port's frame is merged
     - 154 words
     - 154 words
   * - **Peak**
     - **539 words**
     - **924 words**
   * - Left of 1,024 for a stall of the host path at line rate
     - 15.5 us
     - 3.2 us

The 4 KB RX FIFO therefore stays at two EBRs. The core's load does not
grow, because fragments add only preamble, mCRC and gap on the wire.

15.7 Verification of the Link Partner
-------------------------------------

Each port runs the verify state diagram of IEEE 802.3, clause 99, in the
core. When preemption is enabled and verification is not disabled, the port
sends a verify mPacket, waits verifyTime (register, 1 to 128 ms, default
10 ms) for a respond mPacket, and after three unanswered verify mPackets
(verifyLimit) reports failed. A respond received in time makes verification
succeed and preemption active. A port that loses port_up, or a write of the
restart bit, begins again. Whenever a verify mPacket is received with
preemption enabled, the port sends one respond mPacket. The timer counts a
1 ms strobe that each lane divides from the core clock (78,125 cycles) for
both of its ports.

A verify or respond mPacket is seven preamble bytes, SMD-V (0x07) or SMD-R
(0x19), 60 zero bytes and the mCRC of the zero bytes, 72 bytes on the wire.
It goes between frames, never between the fragments of one, and ahead of
any frame at its dequeue. While an mPacket waits, the lag of section 15.3
includes its 84 byte times, and the head unit times a preemptable class
that has no frame queued with the lag alone. The mPacket is dequeued when
no preemptable frame is outstanding, no hold is in force, and a preemptable
class has its gate open and passes its fit compare. It therefore ends
before that class's gate closes, and never enters a protected express
window, in which the preemptable gates are closed or a hold is in force. A
port with no preemptable class judges every class in this way. The mPacket
moves both estimated ends by 84 byte times, so the fit checks after it stay
exact. The egress queue writes it to the preemptable TX FIFO as a
metadata-only record of kind 3, and the TX MAC forms the zero bytes with
its padding.

15.8 Counters and Settings
--------------------------

Each network port gains the MAC merge counters of IEEE 802.3, clause 30.14,
32 bits each, as given in the following table. The receive counters join
the MAC's counter RAM, whose 16 entries then hold 15 counters and the zero
entry, and the hold counter joins the egress queue's counter RAM, which has
8 free entries.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Counter
     - Counts
     - Kept in
   * - MACMergeFrameAssErrorCount
     - Preemptable frames discarded by an assembly error
     - MAC, from status records
   * - MACMergeFrameSmdErrorCount
     - mPackets with an unknown delimiter, or a continuation with no frame
       open
     - MAC, from status records
   * - MACMergeFrameAssOkCount
     - Preemptable frames reassembled and passed to the RX FIFO
     - MAC, from a Gray event counter
   * - MACMergeFragCountRx
     - Continuation fragments received
     - MAC, from a Gray event counter
   * - MACMergeFragCountTx
     - Continuation fragments sent
     - MAC, from a Gray event counter
   * - MACMergeHoldCount
     - Changes from release to hold
     - Egress queue, from the scheduler

The settings and status that each network port gains are given in the
following table. Their register addresses are assigned in the interface
document together with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Field
     - Reset
     - Meaning
   * - Preemption enable
     - 0
     - MAC merge on, both directions. Changed only while the port is
       disabled.
   * - Verify disable
     - 0
     - Preemption becomes active without the verify handshake
   * - Verify restart
     - 0
     - Write 1 to begin verification again
   * - verifyTime
     - 10
     - 1 to 128 ms
   * - addFragSize
     - 0
     - 0 to 3, minimum non-final fragment 64 x (1 + addFragSize) bytes
   * - Preemptable classes
     - 0x00
     - Bit *c* set makes class *c* preemptable
   * - Verify status
     - Read only
     - Disabled, initial, verifying, succeeded or failed
   * - Preemption active, hold in force
     - Read only
     - Current state
   * - holdAdvance, releaseAdvance
     - Read only
     - Section 15.4, for the port's current speed

15.9 Resources of the Second Release
------------------------------------

Preemption takes one EBR per network port, the reassembly ring, so P = 6.
The transmit side needs no block RAM, because the preemptable TX FIFO sits
in distributed RAM and the unread part of a preempted frame stays in its
pages. A second RX FIFO per port for preemptable frames was weighed and set
aside. It would need two EBRs, because one complete frame of 385 words and
the 154 words that arrive while the other port's frame is merged make 539
words, more than the 512 of one EBR, and it would give the merge four
sources per lane.

The LUT sites are estimated per network port from the sizes of the modules
that each part extends, as given in the following table. The sizes of
tsn_egress_queue and tsn_sched are those of section 14.5, and the selection
of section 9.2 adds about 805 LUT sites to tsn_sched. The MAC's submodules
were synthesized alone by the same method at commit 39fc007, whose MAC RTL
is that of 25ea0e7, and the preemptable TX FIFO is tsn_async_fifo with 5
address bits and no drain, synthesized alone in the same way at commit
aa13f07. The other figures are estimates, to be replaced by make area and
make synth figures once the RTL is written.

.. list-table::
   :header-rows: 1
   :widths: 56 24 20

   * - Part
     - Extends (LUT sites)
     - LUT sites
   * - Receive merge: delimiter decode, fragment count check, CRC carried
       over fragments, open-frame context and its 200 us age, ring
       pointers, copy with reservation and ordered commit, mPacket check,
       two event counters
     - tsn_mac_rx (319)
     - 295
   * - Transmit framing: choice of FIFO at each boundary (36-bit select),
       cut rule, SMD and fragment count bytes, mCRC, saved CRC, frame and
       fragment byte counts, held SFD time (78 multiplexers), mPackets,
       event counter
     - tsn_mac_tx (306)
     - 265
   * - Preemptable TX FIFO, 32 x 36 in distributed RAM
     - tsn_async_fifo
     - 219
   * - Egress reader: preemptable context and its FIFO, mPacket record
     - tsn_egress_queue (1,073)
     - 90
   * - Scheduler: second winner, counts per kind, express latest start,
       preemptable end estimate, lag and its addition in the head unit,
       continuation grant, hold, mPacket fit
     - tsn_sched (about 4,260)
     - 255
   * - Counters, settings and verify state machine
     - tsn_mac_regs (268)
     - 90
   * - **Per network port**
     -
     - **1,214**

Six ports take 7,284 LUT sites and the three lane strobes of section 15.7
about 60, so preemption adds about 7,340 LUT sites and 6 EBRs. The first
release with the moves of section 15.10 and the selection of section 9.2 is
taken as the base, and release 2 is compared with it in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Resource
     - Release 1 at 25ea0e7
     - Release 1 with the moves and the selection
     - Release 2
     - Release 2 over release 1
   * - EBRs
     - 204
     - 195
     - 201
     - 103.1 %
   * - LUT sites
     - 57,818
     - About 64,070
     - About 71,410
     - 111.5 %

The first release with the moves is the make synth figure of commit 6051ee9
(59,238 LUT sites, 195 EBRs, section 14.5), and the selection adds 4,830.
Release 2 uses 201 of 208 EBRs (96.6 %) and about 85.4 % of the LUT sites.
A tenth of the first release is 19.5 EBRs and about 6,407 LUT sites. The
EBRs stay within it with 13 to spare, and the LUT sites do not: preemption
as specified here exceeds the tenth by about 930 LUT sites.

Two parts of the design keep that figure from growing further. Every class
is judged from one shifted start, with the lag of the preemptable traffic
added to the frame time in the head unit (section 15.3). A start of its own
for each kind would need a 32-bit select in front of each class's compare,
8 x 32 LUT4 per port and 1,536 LUT sites in all. The mPacket fit and the
continuation grant use the per-class compares that exist already.

The preemptable TX FIFO is the part that breaks the tenth, and it is what
keeps the express wait bound of section 15.3. With one TX FIFO the reader
decides what an express frame finds ahead of it. An express frame then
waits behind the tail of one preemptable frame and the whole of the next,
when that one is too short to cut: with 15 words of the first in the FIFO
and a next frame of 119 bytes, 60 + 4 + 12 + 8 + 119 + 4 + 12 = 219 byte
times against the 143 allowed. The bound holds with one FIFO only if a
preemptable frame is written once the one before has left the line, which
the reader learns from its completion entry. At 1000 Mb/s that adds about
400 ns between preemptable frames, for the completion crossing, the reader
and the start delay of section 9.3, and back-to-back preemptable frames then
carry about 63 % of line rate at 64 bytes and 97 % at 1522 bytes. At 100
Mb/s the 960 ns gap covers it. That variant would take about 5,870 LUT sites,
9.2 % of the first release.

The two requirements cannot both be met by the designs above: the tenth of
the first release and line rate on every port with the express wait bound.
The specification keeps line rate and the wait bound, which every port
must show in its tests, and records the tenth as not met by about 930
LUT sites (1.5 % of the first release). The figure is an estimate and is to
be checked against make synth once preemption is built.

15.10 Memory Moves in the First Release
---------------------------------------

The first release must come down to at most 208 - P = 202 EBRs, and to no
more than 196 in any case, without cutting storage. The 512 streams per
host, the history of 256, the six 32-bit counters per stream, the 20 KB
egress pools and the 16 KB host pools all stay. Every block RAM of the
design at commit 25ea0e7 is listed in the following table, with its use of
the 18,432 bits that an EBR holds with its ninth bits (16,384 in the 4096 x 4
mode, which has none). All are simple dual port, one write and one read.

.. list-table::
   :header-rows: 1
   :widths: 25 8 19 18 16 14

   * - Memory
     - Count
     - Depth x width
     - Clocks
     - Bits used
     - EBRs each
   * - Network RX FIFO
     - 6
     - 1,024 x 36
     - rx, core
     - 36,864
     - 2
   * - Host RX FIFO
     - 3
     - 512 x 36
     - rx_h, core
     - 18,432
     - 1
   * - Tagger stream table, two banks
     - 3
     - 1,024 x 69
     - core
     - 70,656
     - 4
   * - Tagger sequence counters
     - 3
     - 512 x 16
     - core
     - 8,192
     - 1
   * - Recovery stream table, two banks
     - 3
     - 1,024 x 69
     - core
     - 70,656
     - 4
   * - Recovery history and short state
     - 3
     - 2 x 2,048 x 36
     - core
     - 147,456
     - 8
   * - Recovery counters
     - 3
     - 3 x 1,024 x 32
     - core
     - 98,304
     - 6
   * - Recovery staging buffer
     - 3
     - 512 x 35
     - core
     - 17,920
     - 1
   * - Gate words, admin and oper
     - 6
     - 512 x 10
     - core
     - 5,120
     - 1
   * - Gate intervals, admin and oper
     - 6
     - 512 x 32
     - core
     - 16,384
     - 1
   * - Egress data
     - 6
     - 5,120 x 32
     - core
     - 163,840
     - 10
   * - Egress page links
     - 6
     - 640 x 10
     - core
     - 6,400
     - 1
   * - Egress frame list
     - 6
     - 640 x 30
     - core
     - 19,200
     - 2
   * - Host queue data
     - 3
     - 4,096 x 32
     - core
     - 131,072
     - 8
   * - Host queue links and frame list
     - 3
     - 512 x 36
     - core
     - 14,848
     - 1

Two moves are chosen. Their costs and the candidates set aside are given in
the following table, with EBRs over all instances and LUT sites for each.
The costs of the chosen moves are those of make area at commit 6051ee9
(section 14.5), and the others are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 50

   * - Move
     - EBRs, all
     - LUT sites, each
     - Decision
   * - Egress page links and frame list in one 640 x 36 RAM
     - -6
     - +166
     - Chosen and built (section 10.1). Estimated at +83.
   * - Host RX FIFO in distributed RAM, 32 words
     - -3
     - +80
     - Chosen and built. Estimated at +20. Host frames are lost in the
       first 13.1 us after a core reset (section 3.1)
   * - Gate words of ports A and B in one EBR per lane, one port each
     - -3
     - +20
     - Set aside. It places one block RAM between the two schedulers of a
       lane and takes the list memory out of the scheduler. Kept in
       reserve.
   * - Gate words in the ninth bits of the intervals and distributed RAM
     - -6
     - +192
     - Set aside for its cost (3,072 bits, 48 DPR16X4 per port)
   * - Recovery counters, staging buffer or tables repacked
     - None
     - None
     - The 334,848 bits of one lane need more than 18 EBRs (331,776) at any
       packing, and the counters alone need 6. One EBR per lane in
       distributed RAM costs at least 192 LUT sites and a second read path.
   * - Recovery staging buffer in distributed RAM
     - -3
     - +1,120
     - Set aside for its cost (280 DPR16X4 per lane)
   * - Tagger sequence counters in distributed RAM
     - -3
     - +512
     - Set aside for its cost. The table's 3 spare bits per row hold 3,072
       of the 8,192 bits.
   * - Tagger tables
     - None
     - None
     - 70,656 bits need four EBRs
   * - Network RX FIFO
     - None
     - None
     - Needs 539 words, 924 with preemption (section 15.6)
   * - Host queue list in the ninth bits of its data
     - -3
     - None
     - Set aside. Its reads and writes would need the data RAM's ports,
       which the writer and the reader use in every cycle.

The egress move packs 40 bits per page into 36. The page link (10 bits) and
the record (page 10, length 11, timestamp request 1) need 32, and the cookie
(8 bits) is split, its high nibble in the list word and its low nibble in
the ninth bits of the frame's first data word. The data RAM keeps its ten
EBRs and 5,120 words but stores 36-bit words, in parts of 2,048, 2,048 and
1,024 words (2,048 x 9 and 1,024 x 18 modes). Its read path joins three parts
instead of two, and its ports and timing do not change. Its cost per port is
about 15 LUT sites for the wider data and the third part, 8 for the cookie
nibble, 5 for the metadata word, 10 for the read-port order, 20 for the
second spare page and 25 for the link of each class's tail frame, 83 in all.
make area finds 166 (section 14.5).

The host RX FIFO move replaces the 512 x 36 EBR by a 32 x 36 FIFO of 18
DPR16X4. It keeps the registered read port and output register of the block
RAM FIFO, so the host side sees the same timing and an output that reads
zero in reset, which the abort record of section 3.3 relies on. Synthesized alone at commit 39fc007 by the method of make area, the
async FIFO takes 199 LUT sites and an EBR with 9 address bits and 219 LUT
sites with 5, so each host MAC was to gain 20 LUT sites. It gains 80,
because the FIFO keeps the block RAM FIFO's prefetch stage and output
register. The tagger holds its
input only while the header of a frame waits for a lookup engine or its head
FIFO is full. At line rate neither lasts. Two engines take frames in turn,
each is free again long before the frame after next arrives, and a lookup
ends within 23 core cycles of its header (section 6.2), in which about 10
words arrive. The host RX FIFO therefore holds little more than its
synchronizer delay, and its 32 words last 1 us at line rate. The FIFO probe
of the line-rate tests prints its peak, and the tests fail on any RX FIFO
overflow, host ports included. At full length (rel_line_rate_64 and
rel_line_rate_1522 at commit 6051ee9) the peak is 2 and 3 words at 1000 Mb/s
and 1 and 2 words at 100 Mb/s, with no overflow. The only longer hold is the
tagger's 1,024 cycles after a core reset (section 3.1).

The EBRs per unit before and after the moves, and with preemption, are given
in the following table, for each instance and in total.

.. list-table::
   :header-rows: 1
   :widths: 34 10 19 19 18

   * - Unit
     - Count
     - At 25ea0e7
     - Release 1 with the moves
     - Release 2
   * - Network MAC with timestamps
     - 6
     - 2 (12)
     - 2 (12)
     - 3 (18)
   * - Host MAC
     - 3
     - 1 (3)
     - 0 (0)
     - 0 (0)
   * - Stream tagging and replication
     - 3
     - 5 (15)
     - 5 (15)
     - 5 (15)
   * - Vector recovery
     - 3
     - 19 (57)
     - 19 (57)
     - 19 (57)
   * - Gate, shaper and selection
     - 6
     - 2 (12)
     - 2 (12)
     - 2 (12)
   * - Egress queue
     - 6
     - 13 (78)
     - 12 (72)
     - 12 (72)
   * - Host receive queue
     - 3
     - 9 (27)
     - 9 (27)
     - 9 (27)
   * - **Total**
     -
     - **204**
     - **195**
     - **201**

The gate-word move set aside above would bring the first release to 192
EBRs if a later change needs room.

16 Test Plan
============

The top-level testbench drives the whole device at its pins, with each
clock a separate drifting oscillator, the MCU over SPI and the PHYs over
MDIO. It checks all output frames and counters against the bit-exact
reference model of tagging, gating, shaping and recovery, and a gate
checker holds the last bit of each frame at the pins against its class's
close time. Tests named top\_ run short in CI, and tests named rel\_ run at
full length in the release suite. The tests and what they cover are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Test
     - Checks
     - Covers
   * - top_smoke
     - Reset, SPI read of the ID register (0x50544E31), one frame each way
       on one lane
     - Sections 3, 5
   * - top_line_rate_64, rel_line_rate_64
     - Line rate both ways on all ports with 64-byte host frames, at 1000
       and 100 Mb/s, no RX FIFO overflow, host RX FIFO peak printed
     - Line rate on all ports, 14.1, 15.10
   * - top_line_rate_1522, rel_line_rate_1522
     - The same with 1522-byte host frames
     - Line rate on all ports, 14.1
   * - top_replicate_streams
     - Replication to both ports, R-TAG sequence on both, duplicate
       elimination, 512 streams per host
     - Sections 6, 7.3
   * - top_latency_limits
     - 4 us to leave both ports and copies within 1 us, at each speed
       pairing
     - Section 14.3
   * - top_gate_close_limit_1g, top_gate_close_limit_100m
     - Gate closes placed at the limit of the fit check, last bit of each
       frame against the close
     - No frame crosses a gate close, R1
   * - top_gate_close_derived_1g, top_gate_close_derived_100m
     - The same with the start delay and guard band registers at the
       figures derived in section 9.3
     - No frame crosses a gate close, T2
   * - top_busy_link_rate_bound
     - Time base at +1000 ppm, egress links of lane 0 busy throughout with
       a class always open below a gated class of short frames, registers
       at the derived figures, gate checker on both ports
     - No frame crosses a gate close, T1
   * - top_cbs_backlog, rel_cbs_accuracy_10ms
     - Backlogged CBS class against its idle slope, each 10 ms window
       against its bound
     - CBS accuracy, R2, 14.4
   * - top_cut_port_mid_merge
     - Port A cut at many points of a frame being merged, each frame that
       B carried reaches the host exactly once
     - Cutting a port loses nothing its partner carried, R3
   * - top_domain_reset_core, top_domain_reset_tx, top_domain_reset_rx_a,
       top_domain_reset_rx_b, top_domain_reset_rx_h, top_domain_reset_ref
     - One domain reset alone in mid-traffic, an access in the first cycle
       after the reset ends, outcome as in section 3
     - Resets of each domain, R4
   * - top_host_frames_after_core_reset
     - Host frames back to back from the first access after a core reset:
       the first ones lost while the tagger waits, none after one has
       passed, each counted as a host RX overflow, one aborted in the
       tagger, sequence numbers from 0 afterwards
     - Section 3.1, host RX FIFO of section 15.10
   * - top_disable_keeps_waiting_frame
     - A0 disabled within the last 1.5 us of a frame with the next one
       dequeued behind it and enabled 70 us later: the waiting frame leaves
       after the enable, and every frame in DEQUEUED leaves at the pins or
       counts as a TX underrun, with TX_FRAMES equal to the frames at the
       pins
     - Interface section 7
   * - top_disable_held_frame_closed_gate,
       top_disable_held_frame_near_close, top_disable_held_frame_fits
     - B1 disabled 240 ns before the fifth of ten back-to-back class 0
       frames ends, with the sixth dequeued, in a list of 60 us for class 0
       alone and 30 us for the rest. Enabled 10 us into the closed window or
       736 ns before the close, the sixth frame is dropped and counted in
       WINDOW_DROPS; enabled 30 us into the window, it leaves within 1 us.
       The other frames leave in later windows, DEQUEUED equals the frames
       at the pins plus the drops, and the gate checker passes on B1
     - Interface section 7, section 9.2
   * - top_disable_held_drop_then_short,
       top_disable_held_short_drop_then_short
     - The same with a held frame of 300 or 120 bytes and 64-byte frames
       behind it, at the derived start delay and guard band (389 and
       16 ns), enabled 2.1 us or 1.3 us before the close: the held frame is
       dropped, and no frame behind it starts before the dropped one has
       been read out, so none crosses the close
     - Section 9.2
   * - top_disable_host_keeps_waiting_frame
     - H0 disabled within the last 1.5 us of a frame with frames from A0 and
       B0 queued behind it: a frame leaves after the enable, and every frame
       not delivered counts in the host queue's DROPPED or DISCARDED
     - Interface section 7
   * - top_tx_reset_host_keeps_queue
     - A tx reset while 300-byte frames from A1 and B1 wait in the host
       queue toward H1 at 100 Mb/s, landing 2 us before the end of a frame:
       H1 loses at most that frame and the one in its TX path, and the host
       queue discards no head frame
     - Section 3.1, interface section 7
   * - top_tx_reset_no_late_frame
     - H2 sends bursts of sixty 64-byte class 0 frames to A2 alone at
       1000 Mb/s under a one-entry list with every gate open. 24 soft tx
       resets step across the 672 ns frame period in 28 ns steps, each
       followed by a time set 20 to 40 us after the time is valid again.
       No frame starts at A2 from the reset to the time set, and none on
       the wire at the reset ends whole. Each reset loses at most two
       frames and only at the reset, the rest of each burst leaves after
       the time set, and DROPPED and WINDOW_DROPS of class 0 stay at zero
     - Sections 3.3, 8.3, interface section 7
   * - top_time_step_and_list_switch
     - Time steps back and forward, small and large, and a list switch in
       mid-traffic, gate checker throughout
     - R5, sections 8.2, 8.3
   * - top_talker_restart
     - Talker restarts after more than the stamp period
     - R6, section 7.6
   * - top_handle_reuse_bank_swap
     - Handle reused across a receive table bank swap
     - R6, section 7.6
   * - rel_line_rate_one_class
     - One class at line rate with maximum frames
     - R7, section 10.1
   * - rel_closed_window_200us
     - 200 us closed window at 60 % load with 1528-byte frames, no drop
     - R7, section 10.2
   * - top_seq_no_gap_on_overflow
     - Both queues of one stream overflow, no gap in the sequence numbers
       on the wire
     - R8, section 6.3
   * - top_gcl_full_longest_interval
     - Full 256-entry lists with the longest interval
     - R9, section 8.1
   * - top_min_frames_padded
     - Minimum frames with management tags and R-TAGs leave as 64-byte
       frames with a valid FCS
     - R10, section 10.4
   * - top_rx_errors
     - Bad FCS, runts and oversize frames counted and dropped
     - Section 5.2
   * - top_gptp_timestamps
     - Receive tags and transmit reports, each time within the transfer
       error of the testbench's own record of the SFD
     - Section 11
   * - top_head_longer_than_window
     - Head frame longer than its class's window dropped and counted, later
       frames sent
     - S1, section 9.4
   * - top_window_rule_unfit_head
     - A 397-byte head in a 3,304 ns window at the default start delay and
       guard band, which cannot meet the fit of section 9.2, dropped and
       counted in DISCARDED and WINDOW_DROPS, the four 64-byte frames behind
       it sent within ten cycles, gate checker on A0
     - S1, section 9.4
   * - top_txc_100m_pattern
     - Exactly one TXC rising edge per 40 ns at 100 Mb/s
     - S2, section 4.1
   * - top_rejoin_then_cut_partner
     - A cut, A restored, B cut at the largest supported path difference
     - S3, section 7.4
   * - top_host_oversubscribed
     - Two ports deliver different streams beyond the host link's rate, the
       host link stays busy and the excess is dropped by class
     - Section 10.3
   * - top_model_cex_1, top_model_cex_2, top_model_cex_3,
       top_model_cex_4, top_model_cex_5
     - One test per counterexample that the recovery models found
     - Section 7.7
   * - top_recovery_out_of_order_skip
     - One stream on A0 with sequence numbers s, s + 1, s + 2, s + 5, s + 4
       and s + 6: all six pass, and the handle counts 2 out of order, the
       skip ahead by 3 and the late frame, as the VectorRecoveryAlgorithm of
       IEEE 802.1CB counts them
     - Section 7.3
   * - top_mdio_phy_access
     - Each MDIO bus reads a PHY identifier, writes a PHY register and
       reads it back, polling busy and done, and raises its interrupt bit
     - Section 13.4
   * - top_time_pps
     - PPS width as programmed, and the PPS edge moved by a set and a step
     - Section 11.1
   * - top_harness_rgmii_loopback, top_harness_gate_checker,
       top_scoreboard_mutation
     - The testbench's own RGMII models, gate checker and scoreboard each
       reject a planted bad frame
     - Testbench self-checks
   * - rel_top_line_coverage
     - Line coverage of the RTL by the short top-level tests, at least
       90 %
     - Release coverage
   * - rel_netlist_smoke, rel_netlist_smoke_catches_gate
     - top_smoke on the netlist that nextpnr places (make synth, after the
       netlist pass), simulated with the ECP5 cell models in Verilator
       within 30 minutes of build and run. The RAM cell models are first
       checked against the RTL RAM in every port width. The same netlist
       with the LUT4 before the SPI data-out flip-flop inverted must fail
       top_smoke.
     - Synthesized netlist
   * - rel_fourstate_after_reset
     - Icarus run of the design as Yosys elaborates it. From 8 us to 40 us
       after reset no output pin is unknown, nor any valid, ready, port
       state, gate or completion signal between the units of a lane, nor
       the time and register bus controls of the top level, and the ID
       register reads back. A run without reset must be caught, with
       unknown control signals in every lane.
     - Unknown outputs and control signals after reset, section 3.5
   * - rel_postroute_partial, rel_postroute_lane, rel_postroute_full
     - Routed crossing and timestamp checks of section 4 on a cut with
       ports A0 and B0, on the device without lanes 1 and 2, and on the
       whole device. The whole device is placed and routed by flow/pnr.sh
       with the floorplan and timed again with every net routed.
     - Sections 4, 4.1, 11.6

16.1 Unit and Flow Tests
------------------------

Each unit has its own testbench, run in CI. A test whose name holds
"catches" or "fails" plants a fault in a copy of the RTL, the testbench or
the input, and passes only if the check flags it. A test that fails for a
known reason stays in its list as a listed miss. tests/known_failures.txt
gives for it the lines that its output must contain and those that it must
not, and scripts/run_tests.py fails the run if the test passes or fails
any other way. The unit tests are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Test
     - Checks
     - Covers
   * - mac_fifo_plain_lut, mac_fifo_plain_block, mac_fifo_plain_frames,
       mac_fifo_drain_frames, mac_fifo_drain_slow
     - Async FIFO order, commit, rewind and patch, with each side reset
       alone in mid-traffic, in distributed RAM and EBR and at several
       clock ratios
     - Sections 3.2, 3.3
   * - mac_fifo_far_reset_phase_plain, mac_fifo_far_reset_phase_drain,
       mac_fifo_far_reset_phase_block,
       mac_fifo_far_reset_phase_drain_block,
       mac_fifo_far_reset_phase_ratio
     - Each side reset alone in mid-traffic at a random phase of the other
       clock, clear of every edge, in distributed RAM and EBR, with and
       without drain and at a 5:1 clock ratio. While its own reset is
       released, every output of a side (r_data only under r_valid)
       changes only at a rising edge of that side's clock. Every word
       taken is one that was pushed and not yet taken, with each bit that
       moved between two edges taken either old or new.
     - Sections 3.1, 3.2
   * - mac_fifo_even_ratio
     - Each side reset alone in mid-traffic with the write clock at
       exactly half the read clock and locked to it, so the hold after a
       reset must end at a ratio that a free-running toggle cannot show
     - Section 3.2
   * - mac_net_basic_1g, mac_net_basic_100m, mac_host_basic_1g,
       mac_host_basic_100m
     - RGMII frames both ways with errors, stalls and a drifting RX clock,
       receive tick and TX start latency
     - Sections 5, 9.3, 11.3
   * - mac_net_overflow_1g, mac_net_overflow_100m, mac_host_overflow,
       mac_net_underrun, mac_host_underrun
     - RX FIFO overflow records and counts, TX underrun ended with TX_ER
     - Section 5.2
   * - mac_net_clock_loss_1g, mac_net_clock_loss_100m, mac_host_clock_loss
     - RX clock cut in mid-traffic, every frame complete before the cut
       delivered
     - Section 3.3, R3
   * - mac_net_disable_1g, mac_net_disable_100m, mac_host_disable
     - Port disabled eight times while a frame is on the wire with more
       queued behind it, and enabled 5 to 20 us later: the frame on the
       wire ends whole, none starts while the port is disabled, and every
       frame leaves whole and in order and is counted
     - Interface section 7
   * - mac_net_held_question, mac_net_held_question_100m
     - With tx_check high, every frame asks once with tx_ask and starts only
       after a flip of tx_go given while the port is enabled, also around
       six disables with a frame held or a question answered while the port
       is disabled. A frame answered with a flip of tx_drop never reaches
       the pins and gives one tx_done, before the next question, but no
       report, TX_FRAMES or TX_UNDERRUNS count, and the frames behind it
       leave whole and in order.
     - Interface section 7, section 9.2
   * - mac_net_resets_1g, mac_net_resets_100m, mac_host_resets
     - Core, tx and RX domain reset alone in mid-traffic, an access in the
       first cycle after each
     - Section 3, R4
   * - mac_fifo_drain_skew, mac_fifo_plain_skew
     - As the frame tests, with each multi-bit Gray commit step sampled
       once as a mix of old and new bits
     - Section 4
   * - mac_net_random_init
     - The network MAC with every register at a random value before reset
       runs without an assertion and passes its underrun test
     - Section 3
   * - mac_settings_check_fails_enabled,
       mac_settings_check_fails_early_enable
     - The settings check bound into every MAC, active in all MAC and
       top-level tests, must fire on a stable time written to an enabled
       port and on an enable written less than 16 core cycles after a
       setting
     - Section 4, interface section 7
   * - mac_fifo_check_fails, mac_check_fails_rx, mac_check_fails_tx
     - The FIFO and MAC scoreboards each flag one wrong expected word
     - Testbench self-checks
   * - mac_fifo_edge_check_fails
     - The FIFO testbench's clock-edge check, with every edge stamped
       0.5 ns early, flags outputs of both sides
     - Testbench self-checks
   * - mac_pending_check_fails, mac_truncate_check_fails
     - A copy of the MAC RTL whose first counter keeps its pending count
       after the walker has added it, and one whose RX FIFO output resets
       to ones under a truncation record, must each fail the MAC testbench
     - Interface section 6, section 3.3
   * - unit_tagger, unit_tagger_catches_sequence_gap,
       unit_tagger_catches_short_search, unit_tagger_catches_counter_race,
       unit_tagger_catches_port_copy
     - Classification, binary search, R-TAG insertion, sequence write-back
       only on admission, two lookup engines, no counter event lost to a
       register read, and the port B word register equal to the port A
       register in every valid cycle. A port B copy that differs on the
       last word must be caught.
     - Section 6, R8, section 12.6
   * - unit_egress_queue, unit_egress_queue_catches_page_leak,
       unit_egress_queue_catches_stale_class,
       unit_egress_queue_catches_write_collision,
       unit_egress_queue_catches_pop_race
     - Page pool admission, reserve and cap, drops by class, register
       reset values, counter reads under traffic and the next head within
       six cycles of a dequeue. On the shared list RAM: returned pages and
       refused chains that wait for a record write, the pop of a class's
       only frame in the done cycle of the next, fetches held by a
       frame-list read, no two accesses on one port in a cycle. The first
       data word 6 cycles, the metadata word 5 cycles and the sixteenth
       data word 26 cycles after the handshake.
       The two planted faults let a chain return take the write port beside
       a record, and drop the late load of the pop race.
     - Section 10.1, R7
   * - unit_egress_tx_reset, unit_egress_tx_reset_catches_replay,
       unit_egress_tx_reset_catches_early_take
     - Egress queue across falls of tx_up, behind a TX FIFO write side
       whose ready falls with its running flag and whose tx_up follows a
       cycle later, down for 12 to 400 cycles, with back-pressure while it
       runs. Falls come 1 to 12 cycles after a dequeue, on a waiting
       metadata word, mid-frame, on the last word and after it, for frames
       of 60 to 1518 bytes and in random traffic. No word of a frame
       dequeued before a fall is offered or taken after it. Frames
       dequeued after the return arrive whole and in order, frames queued
       at the fall are kept, FREE and USED return to the empty state, and
       a full load of 639 pages is taken again. The next dequeue waits
       only while the lost frame is read out at three words in four
       cycles, within five cycles. The two planted faults offer the lost
       frame's words again, and take the next frame while the lost frame's
       last word is still in the output register.
     - Sections 3.3, 10.1
   * - unit_host_queue, unit_host_queue_catches_list_address
     - Host queue under random traffic with aborts, overflow and a
       link-down flush: order, data and metadata per class, counters and
       pages returned
     - Section 10.3
   * - unit_host_path, unit_host_path_catches_priority
     - Host queue strict priority, report frames and the host-path merge
     - Sections 10.3, 11.5
   * - unit_host_merge, unit_host_merge_catches_skid_overwrite,
       unit_host_merge_catches_reset_take
     - Host-path merge with random gaps and back-pressure: order and data
       per source, no interleaved records, one word per cycle at one cycle
       of latency, a held output under a stall and no source taken during
       reset. A copy whose slice overwrites its held word, and one that
       takes a word during reset, must each fail
     - Section 10.3
   * - unit_lane_regs, unit_lane_regs_catches_alias
     - Every register window of a lane decoded without aliasing
     - Interface section 5
   * - recovery_lint
     - Verilator lint of the recovery unit
     - RTL rules
   * - recovery_state_unit, recovery_state_seeded
     - State engine against the recovery algorithm with frames from both
       ports, a skip ahead and a late frame that both count as out of
       order, sweep visits, handle resets and MCU requests while frames
       wait. The seeded run must catch a copy that clears RecovSeqNum's own
       slot with the run above it.
     - Sections 7.3 to 7.7
   * - recovery_frames_unit
     - Whole recovery unit with frames from A and B, tagless and unknown
       streams, line rate with a full table, reset timeout
     - Sections 7.1 to 7.6
   * - sched_lint, sched_synth_ebr
     - Verilator lint of the scheduler, and Yosys maps both list banks to
       two DP16KD
     - RTL rules, section 8.1
   * - sched_gcl_timeline, sched_list_switch_ext, sched_list_switch_stretch,
       sched_restart_step
     - Gate timelines, change times, stretched and cut cycles and restarts
       against the reference model's gate timeline
     - Sections 8.2, 8.3, R5
   * - sched_gcl_replan, sched_gcl_base_wait, sched_gcl_random,
       sched_gcl_long_entry
     - The gate engine alone: gates and close limits against the reference
       model's gate timeline through change requests in each kind of entry,
       steps before the base, random lists and a 4.29 s entry. Once the
       gates have changed after the last request, a limit must equal the
       class's close when that is the next gate change, and the change time
       when a pending switch comes first. With random lists the longest
       windows of each list must equal the model's
     - Sections 8.2 to 8.4, 9.4
   * - sched_cbs_credit, sched_selection_order, sched_gated_backlog
     - Credit arithmetic, strict priority order and class traffic across a
       list switch. In every scheduler test the reference shapers run in
       step with the device, every credit read must equal theirs, and a
       shaped class must be dequeued only at a credit of zero or more
     - Sections 9.1, 9.2
   * - sched_loop_dequeue, sched_loop_head, sched_loop_gate_open,
       sched_loop_gate_close, sched_loop_credit, sched_loop_mode
     - Core cycles from a dequeue, a head arriving in an empty class, a gate
       opening, a gate closing, a credit reaching zero and a class-mode
       change to the first cycle from which the offer matches an ideal
       ranking of the same cycle's inputs, at 16 phases and both speeds.
       The limit is 7 cycles, one interframe gap at 1000 Mb/s
     - Section 9.2
   * - sched_cbs_mode_credit
     - Credit read in the rotation after each switch between CBS and strict
       in mid-backlog, on both sides of a pending charge, and the dequeue
       pattern in each mode
     - Sections 9.1, 9.2
   * - sched_fit_limit, sched_fit_limit_100m, sched_drop_rule
     - Fit check at the limit at both speeds. Head frames that cannot fit
       their longest window dropped and counted, and the longest frame that
       the window rule keeps sent in its first window
     - Sections 9.2, 9.4, R1, S1
   * - sched_reset_access
     - Reset in mid-traffic with an access in the first cycle after
     - Section 3
   * - sched_window_readback
     - The longest windows read back correctly while bus writes meet the
       window pass, and those writes land
     - Section 9.4
   * - sched_speed_settings
     - Only the current speed's start delay, guard band and lookahead
       apply, reloaded after a register write and after a speed change
     - Sections 8.4, 9.3
   * - sched_speed_change
     - A frame timed at 1000 Mb/s that no longer fits its window at
       100 Mb/s, let through in the cycle of the speed change, waits for
       the next window
     - Section 9.2, T3
   * - sched_resume_held
     - A frame held in the TX path while port_up is low leaves when it
       returns, and the next frame, which fits the rest of the window only
       without the held one, waits for the next window. Two frames lost in
       a TX path reset do not stop later dequeues
     - Sections 3.3, 9.2
   * - sched_held_question
     - tx_check rises when port_up or tx_up falls and stays high, with
       nothing dequeued, until no frame is outstanding. Each tx_ask is
       answered two cycles later by a flip of one toggle for the oldest held
       frame, tx_drop with a WINDOW_DROPS count when its gate is closed or it
       no longer fits, and tx_go when it fits, with the gate function off or
       with nothing outstanding. A dropped frame stays outstanding until its
       tx_done.
     - Section 9.2
   * - sys_lint
     - Verilator lint of the system block and time base
     - RTL rules
   * - sys_timebase_phase_1ns, sys_timebase_phase_4ns,
       sys_timebase_catches_latch_age, sys_timebase_catches_pair_order,
       sys_timebase_catches_tick_copy
     - Core copy of time against tx time at two core clock phases, with
       rates, sets, steps and resets, each lane's conversion read from its
       own result copy, and the six tick copies equal. A wrong latch age, a
       conversion pair replaced out of the converter's order and a tick
       copy that differs must be caught.
     - Sections 11.2, 12.6
   * - sys_time_held_catches_snapshot_change,
       sys_time_held_catches_snapshot_copy,
       sys_time_held_catches_command_change,
       sys_time_held_catches_command_copy
     - The held-register check bound into the time base, active in the
       time base, system and top-level tests, must fire on a copy of the
       RTL whose snapshot follows the time while its toggle is out, whose
       core side copies the tick without a toggle, whose command registers
       take a write while a command is in flight, and whose tx side copies
       the command without a toggle
     - Section 4
   * - sys_time_held_crossing_clean, sys_time_held_crossing_catches_logic
     - Routed crossing check on a fixture with one held register each way
       between tx and core. Direct copies pass, and an adder between a held
       register and its copy must fail.
     - Section 4
   * - sys_spi_regs_mdio, sys_spi_catches_timeout_off_by_one
     - SPI transactions, system registers, soft resets, bus time-out and
       both MDIO masters
     - Interface sections 4, 8
   * - sys_pins_current, sys_pins_self_test
     - The constraint file matches its generator, and the generator
       rejects a bad pin plan
     - Section 12
   * - refmodel_unit, refmodel_gate_scan
     - Reference model against hand-worked cases, and its gate timeline
       against a direct scan of the list
     - Reference model
   * - sys_netlist_tune, sys_netlist_tune_catches_rad_wad,
       sys_netlist_tune_catches_initval, sys_netlist_tune_catches_generate
     - Carry mapping and netlist pass on a small design. The RTL, mapped
       and tuned netlists agree in simulation, the arithmetic is proved
       equal to the RTL, the tuned netlist packs into fewer cells, and each
       planted fault is caught.
     - Section 14.5
   * - sys_reset_local, sys_reset_local_catches_merge,
       sys_reset_local_catches_sync_clear
     - Three units behind local reset registers and a data register with
       a clear from logic, synthesized with flow/synth.tcl.
       scripts/reset_report.py must find three local registers, each alone
       on a net of eight LSR pins, and no flip-flop with a synchronous clear
       on its LSR pin. Without the keep step of flow/synth.tcl the
       registers merge, and without its dfflegalize step the clear reaches
       an LSR pin; the report must fail on each.
     - Section 3.5
   * - sys_unit_copy, sys_unit_copy_catches_merge
     - Three units, each with its own 8-bit copy of one input, synthesized
       with flow/synth.tcl. The copy report of section 12.6 must find the
       24 marked bits, each on a flip-flop of its own. Without the step that
       keeps the marked registers, the copies merge and the report must
       fail.
     - Section 12.6
   * - sys_route_watch_converges, sys_route_watch_catches_divergence,
       sys_route_watch_catches_unparsed, sys_route_watch_catches_overtime
     - flow/route_watch.py on written router2 logs. A run whose overuse
       falls to zero ends by itself and the watch passes; a run whose
       overuse has grown to 1,500 wires and four times its least, 30
       iterations after the least, is stopped, as is a run past its time
       limit, and an iteration line of another form fails the watch.
     - Section 14.7
   * - sys_run_tests_listed_miss, sys_run_tests_catches_other_failure,
       sys_run_tests_catches_rejected_line,
       sys_run_tests_catches_unparsed_list
     - scripts/run_tests.py on three written tests that fail. A listed
       test whose output holds its expected line is a listed miss and the
       run passes. A listed test without that line or with a rejected line
       fails the run, and so does a list of misses with a line of another
       form.
     - Section 16.1
   * - postroute_cdc_fixture_clean, postroute_cdc_catches_unsync,
       postroute_cdc_catches_logic, postroute_cdc_catches_tick_skew,
       postroute_cdc_fails_without_dump
     - Routed crossing check on a small fixture. The clean case passes and
       each planted fault fails.
     - Section 4
   * - postroute_io_budget_fixture, postroute_io_budget_catches_no_delay,
       postroute_io_budget_catches_missing_pin,
       postroute_io_budget_catches_no_path,
       postroute_io_budget_fails_without_dump,
       postroute_io_budget_catches_slow_network
     - scripts/io_budget.py on a routed fixture with one RGMII port, SPI,
       MDIO, PPS and reset on their device pins. The fixture with the input
       delay passes. Without the delay the receive hold margin must fail,
       and a dump without a data pin's I/O cell, without the route from a
       data pin to its IDDR, or no dump at all must each fail. A dump whose
       pips from RXC's DCC (3 ns) and TXC's DCC (1 ns beyond the data's)
       exceed the assumed network and its skew must fail both budgets.
     - Section 13
   * - postroute_route_globals
     - Ten clocks that clock EBRs: nextpnr leaves two of them unrouted,
       flow/route_globals.py routes them, the bitstream packs, nets that
       nextpnr routed are routed again with the same wires, and a wrong
       tap table is caught.
     - Section 12
   * - postroute_retime_clean, postroute_retime_catches_unparsed_line,
       postroute_retime_catches_stale_report,
       postroute_retime_catches_missing_clock,
       postroute_retime_catches_unrouted, postroute_retime_catches_changed,
       postroute_retime_catches_no_file
     - Second timing analysis of the same fixture by flow/retime.py. Every
       sink is walked back to its driver, global networks included, the
       second analysis leaves the routing unchanged and the written design
       holds the routing of the skipped clocks. The report check must fail
       on a frequency line that does not parse, a report that is not the
       second analysis, a clock missing from the report, the skipped
       clocks left unrouted, a reloaded design that router2 reroutes and a
       design with clock buffers checked without the file of retime.py.
     - Section 14.7
   * - postroute_floorplan_held, postroute_floorplan_catches_free
     - Three lanes and a time base named as in the device, placed out of
       context with the floorplan of flow/floorplan.py: every EBR and the
       multiplier are in their regions before routing and in the written
       design. Placed without the floorplan, the check of the written
       design must fail.
     - Section 12.1
   * - doc_check, doc_check_self_test, doc_pins
     - Documents parse without warnings, every registered test is planned
       and every planned test registered, and the pin list matches the
       constraints. The self-test must see the check fail on an unplanned
       and an unregistered test.
     - Documents

16.2 Release Runs
-----------------

The release suite adds the rel\_ tests above and the runs of the following
table, which take too long for CI.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Test
     - Checks
     - Covers
   * - sys_timebase_phase_7ns, sys_timebase_phase_9ns,
       sys_timebase_phase_12ns
     - Core copy of time at the remaining core clock phases
     - Section 11.2
   * - sys_ooc_timebase, sys_ooc_registers
     - Out-of-context place and route of the time base and register path
       at a third above their clocks
     - Section 14.7

17 Figures to Be Measured
=========================

Figures that only a run can give are produced by the runs in the following
table. Where this document states such a figure it names the run, and
runs/ keeps the records of the synthesis, place-and-route and
out-of-context runs. The last column gives the latest result at the time
of writing.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Figure
     - Produced by
     - Latest result
   * - LUTs, EBRs and multipliers of each unit
     - make area
     - 61,944 LUT sites, 36,717 flip-flops, 204 EBRs and 2 multipliers
       summed over the units at commit 7945663, without the logic between
       them (section 14.5)
   * - LUTs, EBRs and multipliers of the whole design
     - make synth
     - 62,032 LUT sites (74.2 %), 37,821 flip-flops and 204 of 208 EBRs at
       commit 7945663, from the same synthesis commands run on palomar_top
       by scripts/unit_area.sh (section 14.5)
   * - Maximum frequency of each clock, setup and hold, four seeds
     - make seeds
     - Not run at 7945663, because the whole design has not been placed
   * - Out-of-context maximum frequency of each unit
     - flow/ooc.sh, per unit
     - Met by the scheduler at e58bc38 merged with the gate engine of
       09cf0b1 (seeds 1 and 2, 116.10 and 114.38 MHz), recovery at c726171
       (seeds 1 to 4, 110.75 to 115.34 MHz), both queues at 4f323a1 (seeds
       1 and 2), the time base at 41368d5 and the tagger at a9f36de (seeds
       1 to 3), and both MACs on every clock at fe8bc48 (seeds 1 to 3). On
       seed 4 at fe8bc48 the network MAC's RX clock reached 165.51 MHz and
       the host MAC's tx clock 161.24 MHz, both below 166 MHz. None of the
       units was run at a0774bd
   * - Timestamp transfer error of each network port (section 11.6)
     - make pnr or flow/postroute.sh, through scripts/cdc_check.py
     - 9.30 to 9.66 ns on A0 and B0 in the two routed cuts that passed
       (section 4), limit 16 ns. The whole device is not routed
   * - TXC pattern path delay and tx to txc skew (section 4.1)
     - As above
     - Worst setup and hold slack 3.73 and 2.60 ns in the two cuts
   * - Bit skew of each Gray bus and held-register path (section 4)
     - As above
     - Gray bus skew at most 0.75 ns, held-register paths at most 3.44 ns
   * - RGMII receive clock insertion less data delay *k* (section 13.1)
     - scripts/io_budget.py on the dump of make pnr or flow/postroute.sh
     - RXC pin to DCC 0.25 ns and data pin to IDDR 0.05 ns on all nine
       ports of the netlist of 25ea0e7 (seed 2), which has no input delay,
       hold margin -1.87 ns. With the 81-step delay, on the routed fixture
       at 45d945a, *k* -0.68 to 0.83 ns and margins 0.07 and 0.06 ns. The
       primary clock network is assumed
   * - TX timestamp and PPS output delays
     - As above
     - TXD 4.1 to 5.5 ns after the tx edge at the PLL output (section
       13.2), PPS 12.1 to 13.1 ns after its register's edge (section 13.5),
       netlist of 25ea0e7, seed 2
   * - Latency and copy spread
     - top_latency_limits
     - Section 14.3
   * - CBS accuracy over 10 ms
     - rel_cbs_accuracy_10ms (make test-release)
     - Section 14.4
   * - Line coverage of the RTL by the testbench
     - rel_top_line_coverage (make test-release)
     - 91.00 % (3,370 of 3,693 lines) on an export of commit 7e11281,
       whose RTL is that of a0774bd

.. include:: recovery_model.rst
