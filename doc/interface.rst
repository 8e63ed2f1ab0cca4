.. ----------------------------------------------------------------------------
.. interface.rst  -  pins, host link, SPI, registers and counters
.. ----------------------------------------------------------------------------

=====================
palomar-tsn Interface
=====================

1 Device Interfaces
===================

The device is seen from outside through nine RGMII links, two MDIO buses,
the SPI port of the system MCU, a PPS output and status LEDs. Each host
processor has one RGMII link, MAC to MAC, and its frames reach the network
on the lane's two network RGMII links to PHYs. The MCU reaches every
register over SPI. The pin groups are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Group
     - Pins
     - Side
     - Signals
   * - Host links H0 to H2
     - 3 x 12
     - Top
     - h_rxc, h_rx_ctl, h_rxd[3:0] in, h_txc, h_tx_ctl, h_txd[3:0] out
   * - Network links A0 to A2
     - 3 x 12
     - Left
     - a_rxc, a_rx_ctl, a_rxd[3:0] in, a_txc, a_tx_ctl, a_txd[3:0] out
   * - Network links B0 to B2
     - 3 x 12
     - Right
     - b_rxc, b_rx_ctl, b_rxd[3:0] in, b_txc, b_tx_ctl, b_txd[3:0] out
   * - PHY management A and B
     - 2 x 8
     - Left, right
     - MDC, MDIO, three PHY resets and three PHY interrupts per side
   * - LEDs
     - 9 + 1
     - All
     - One per RGMII link on its side, sys_led on the bottom
   * - MCU and system
     - 7
     - Bottom
     - spi_sck, spi_cs_n, spi_mosi, spi_miso, mcu_irq_n, pps_out, rst_n
   * - Reference clock
     - 1
     - Top
     - clk_ref, 25 MHz, on a PLL input pin

2 Pins
======

Every pin, its bank, direction, I/O standard and special function is listed
below. The tables are generated from the constraint file (flow/palomar.lpf)
and the device database by scripts/doc_pins.py, which also checks that
every top-level port has a pin, no bank mixes voltages and bank 8 stays
free.

2.1 Pin List
------------

.. include:: pins.rst

3 Ethernet Links
================

3.1 Link Behaviour
------------------

Every RGMII link runs at 1000 or 100 Mb/s, set by its MAC register while the
link is disabled. The device sends preamble, SFD, the frame padded to 60
bytes, its FCS and at least a 12-byte interframe gap. It accepts frames of
64 bytes up to the maximum length register of the receiving MAC, FCS
included, and drops and counts bad FCS, runts and oversize frames. A frame
with RX_ER asserted inside it counts as a bad FCS.

A host frame of up to 1522 bytes is carried as specified. The lengths that
set the default of the maximum length register, the same for network and
host MACs, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Frame
     - Bytes
     - Accepted by default
   * - Longest host frame, FCS included
     - 1522
     - Yes
   * - The same with a management tag, on the host link
     - 1526
     - Yes
   * - The same with an R-TAG, on a network link
     - 1528
     - Yes
   * - Default of the maximum length register
     - 1528
     -

A partner that keeps the default accepts every tagged frame of a host
frame of up to 1522 bytes. A host frame of 1523 to 1528 bytes is also
accepted by the host MAC, but once tagged it is above 1528 bytes and such a
partner drops it as oversize. Where hosts may send such frames, the MCU
sets the host MAC's limit to 1522, which leaves 1518 bytes for a frame with
a management tag.

The device sends TXC delayed by 2 ns (90 degrees at 125 MHz) against the
data, so a PHY must not delay its transmit input and a host MAC must not
delay the TXC it receives. It expects RXC delayed by the sender (RGMII-ID):
a PHY delays its RXC, and a host MAC delays its own transmit clock. A
sender without that delay is not supported by this build. Section 13 of the
specification gives the timing budgets.

3.2 Management Tag, Host to Device
----------------------------------

A host marks a frame for one port, or asks for its transmit timestamp, with
a 4-byte management tag after the source address. The tag is laid out as in
the following table, with byte offsets counted from the first byte of the
destination address.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Offset
     - Field
     - Meaning
   * - 12, 13
     - EtherType
     - Value of the management EtherType register (default 0x88B5)
   * - 14, 15 bits 15:14
     - Port select
     - 00 lane default port, 01 A, 10 B, 11 both
   * - 14, 15 bit 13
     - Timestamp request
     - Report the transmit time of every copy
   * - 14, 15 bits 12:8
     - Reserved
     - Zero
   * - 14, 15 bits 7:0
     - Cookie
     - Returned in each report

The device removes the 4 bytes and pads the frame if it becomes shorter than
60 bytes. The frame bypasses stream identification and gets no R-TAG. Its
class is the PCP of a C-TAG that follows the tag, else the lane's management
class register (default 7).

3.3 Receive Tag, Device to Host
-------------------------------

Every gPTP frame (EtherType 0x88F7 at offset 12, or at offset 16 after a
C-TAG) reaches the host with a 14-byte receive tag inserted at offset 12. A
lane register option adds the tag to every frame delivered to its host. The
tag is laid out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Offset
     - Field
     - Meaning
   * - 12, 13
     - EtherType
     - Value of the management EtherType register
   * - 14, 15 bits 15:14
     - Port
     - 01 A, 10 B
   * - 14, 15 bits 13:12
     - Type
     - 00 receive timestamp, 01 transmit report
   * - 14, 15 bits 11:8
     - Reserved
     - Zero
   * - 14, 15 bits 7:0
     - Cookie
     - The host's cookie in a report, zero in a receive tag
   * - 16 to 21
     - Seconds
     - 48-bit PTP seconds
   * - 22 to 25
     - Nanoseconds
     - 32-bit PTP nanoseconds, 0 to 999,999,999

The original bytes from offset 12 onward follow the tag. The time is that of
the RXC edge that captured the SFD's first nibble at the device's RX pins,
less the fixed ingress offset of the specification (section 11.3), within
the transfer error of its section 11.6. It is on the time scale in force
when the frame's tick was converted.

3.4 Transmit Timestamp Report
-----------------------------

For every copy of a frame sent with a timestamp request, the lane sends its
host a report frame of class 7, laid out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Offset
     - Contents
   * - 0 to 5
     - Lane report address register (default FF-FF-FF-FF-FF-FF)
   * - 6 to 11
     - Lane source address register (default 02-00-00-00-00-0\ *L*, *L* the
       lane number)
   * - 12 to 25
     - The tag of section 3.3 with type 01, the egress port, the cookie and
       the PTP time of the frame's SFD

The report holds nothing else and leaves the host TX MAC padded to 64 bytes
with its FCS. The time is that of the tx clock edge one cycle before the
SFD is loaded for output, on the time scale in force then. The reported
time lies 24 ns before the first SFD nibble at the TXD pins at 1000 Mb/s
and 24 ns at 100 Mb/s, and the output path of specification section 13.2
adds its delay to both. A frame sent to both ports yields two reports.

3.5 Network Frames
------------------

A frame of a known stream leaves both ports of its lane with an R-TAG
(IEEE 802.1CB, clause 7.8) after the source address, or after the C-TAG if
there is one. The R-TAG is EtherType 0xF1C1, 16 reserved bits of zero and
the 16-bit sequence number. Successive frames of one stream carry
consecutive numbers, both copies carry the same number, and a frame that
neither port admitted spends none. On receive, the device delivers one copy
of each sequence number to the host with the R-TAG removed.

4 SPI
=====

4.1 Transactions
----------------

The MCU is the SPI master in mode 0 (SCK idle low, data sampled on the
rising edge), with SCK up to 10 MHz and the most significant bit first. A
transaction starts with CS_N low and ends with CS_N high. Its bytes are
laid out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Transaction
     - MOSI bytes
     - MISO
   * - Write
     - 0x02, address (2 bytes, big endian), then 4 data bytes per word
     - Not defined
   * - Read
     - 0x03, address (2 bytes, big endian), one dummy byte, then 4 bytes
       per word of any value
     - 4 data bytes per word, after the dummy byte
   * - Any other command byte
     - Ignored until CS_N rises
     - Not defined

Addresses count 32-bit words, and the address increments after each word
and wraps from 0xFFFF to 0x0000, so one transaction reads or writes any
number of consecutive words. A write
takes effect when the last bit of its word has been received, and a word cut
short by CS_N is discarded. Reads fetch one word ahead, as the system
register table describes, and no register has a read side effect.

4.2 Time-Out and Errors
-----------------------

The SPI slave waits REG_TIMEOUT (64) core cycles for an answer. The
top-level and lane decoders register the request and the answer, two cycles
each, so a unit of the system block must answer within 62 cycles of its
request and a unit of a lane within 60. If none
answers, the read returns 0xDEADBEEF, the time-out counter in the system
block is incremented and the address is held in its register. Every answer
within 63 cycles reaches MISO in time for the first data bit at 10 MHz.
The time-out answer itself reaches MISO 1.8 ns after the MCU's setup point
at 10 MHz in the routed design, and in time at an SCK of 9.98 MHz or less
(specification, section 13.3). Every target of this design answers within
a few cycles. An address that no target decodes reads as zero and ignores
writes.

4.3 After a Soft Reset
----------------------

A soft core reset resets the SPI slave with the rest of the core. The MCU
must keep CS_N high for the wait stated in the system register table below
before the next transaction. A transaction already running when the slave
leaves reset is ignored until CS_N rises.

5 Registers
===========

5.1 Address Map
---------------

The register space holds 65,536 words. It is divided as in the following
table, where lane *L* (0 to 2) starts at (*L* + 1) x 0x4000 and port
windows start at the lane base plus the port offset.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Window
     - Word address
     - Contents
   * - System
     - 0x0000 to 0x00FF
     - ID (0x50544E31 at 0x0000), version, scratch, management EtherType,
       soft resets, status, interrupts, PHY resets, LEDs, bus time-outs
   * - Time
     - 0x0100 to 0x01FF
     - PTP time, rate, set, step, PPS, snapshot
   * - MDIO
     - 0x0200 to 0x02FF
     - Two clause 22 masters
   * - Host MAC
     - Lane + 0x0000
     - Host link MAC, 256 words
   * - Tagger
     - Lane + 0x0100
     - Tagger controls, transmit table count and swap, counters, report
       frame addresses
   * - Recovery
     - Lane + 0x0200
     - Recovery controls, receive table count and swap, lane counters
   * - Host queue
     - Lane + 0x0300
     - Host pool reserves, caps and counters
   * - Transmit stream table
     - Lane + 0x0800 to 0x0FFF
     - 512 entries of 4 words, inactive bank
   * - Receive stream table
     - Lane + 0x1000 to 0x17FF
     - 512 entries of 4 words, inactive bank
   * - Recovery state and counters
     - Lane + 0x1800 to 0x1FFF
     - 512 handles of 4 words
   * - Port A, port B
     - Lane + 0x2000, lane + 0x3000
     - Port windows, below
   * - Port MAC
     - Port + 0x000
     - Network MAC, 256 words
   * - Port queue
     - Port + 0x100
     - Egress pool reserves, caps and counters
   * - Port scheduler
     - Port + 0x200 to 0x3FF
     - Gate parameters, CBS, start delay, guard band, counters
   * - Admin gate list
     - Port + 0x400 to 0x5FF
     - 256 entries of 2 words
   * - Oper gate list
     - Port + 0x600 to 0x7FF
     - 256 entries of 2 words, read only

5.2 Stream Table Entries
------------------------

Both stream tables hold entry *i* at words 4\ *i* to 4\ *i* + 3 of their
window, laid out as in the following table. Entries 0 to count-1 of a bank
must be sorted in ascending order of {DA, VID}.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Word
     - Contents
   * - 0
     - DA[47:16]
   * - 1
     - DA[15:0] in bits 31:16, zero in bits 15:12, VID in bits 11:0
   * - 2
     - Stream handle in bits 8:0, zero above
   * - 3
     - Reserved, reads zero

5.3 Gate Control List Entries
-----------------------------

Entry *e* of a gate list occupies words 2\ *e* and 2\ *e* + 1 of its window,
laid out as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Word
     - Contents
   * - 2\ *e*
     - Gate states of classes 7 to 0 in bits 7:0 (1 open), operation in
       bits 9:8 (00 SetGateStates), zero above
   * - 2\ *e* + 1
     - Interval in ns, 32 bits

5.4 Register Tables
-------------------

Each block documents its registers as a table of word offset, name, bits,
reset value, access (RW, RO, W1C or WO) and description. The tables follow.

System Block
^^^^^^^^^^^^

.. include:: registers/sys.rst

Time Base
^^^^^^^^^

.. include:: registers/time.rst

MDIO Masters
^^^^^^^^^^^^

.. include:: registers/mdio.rst

MACs
^^^^

.. include:: registers/mac.rst

Tagger
^^^^^^

.. include:: registers/tagger.rst

Queues
^^^^^^

.. include:: registers/queue.rst

Recovery
^^^^^^^^

The recovery unit answers three windows of each lane.

.. include:: registers/recovery.rst
   :start-after: Vector recovery

Scheduler
^^^^^^^^^

.. include:: registers/sched.rst
   :end-before: 1 Registers

.. include:: registers/sched.rst
   :start-after: 1 Registers
   :end-before: 2 Gate control lists

The scheduler's gate list, list switch, restart, lookahead and selection
rules are those of the specification, sections 8 and 9.

6 Counters
==========

Every counter is 32 bits wide, runs in the core domain and wraps. None is
cleared by a read. A read in the same cycle as an increment returns the
old value, and the increment is kept. A core reset clears every counter.
The counters of the device are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Block
     - Instance
     - Counters
   * - Network MAC
     - Per port
     - RX good frames, RX good bytes, FCS errors, runts, oversize frames,
       RX FIFO overflows, truncated frames, TX frames, TX bytes, TX
       underruns
   * - Host MAC
     - Per lane
     - The same, for the host link
   * - Tagger
     - Per lane
     - Frames tagged and admitted by a port, frames to the default port,
       frames with a management tag, frames aborted by the host MAC, frames
       that neither egress queue admitted, report frames sent to the host
   * - Egress queue
     - Per port and class
     - Frames admitted, frames dropped for want of a page, head frames
       discarded by the scheduler's window rule
   * - Scheduler
     - Per port and class, and per port
     - Frames dequeued, head frames dropped as longer than the window, and
       gate engine restarts
   * - Recovery
     - Per lane
     - Frames taken from A, from B and toward the host, frames discarded,
       gPTP frames, status records and frames too long to handle
   * - Recovery
     - Per handle
     - Passed, discarded as duplicate, out of order, rogue, tagless, and
       recovery resets
   * - Host queue
     - Per lane and class
     - Frames admitted, frames dropped for want of a page, head frames
       discarded while the host link is down
   * - System
     - Device
     - Register bus time-outs

Each block counts what it sees, so one frame can appear in several
counters. A frame that both egress queues drop counts in each queue and
once in the tagger as not admitted, and a frame that recovery passes counts
in its network MAC and in recovery. The offsets are in the register tables
of section 5.4.

7 Concurrent Requests
=====================

Where two requests can meet on one address or resource, the outcome is
fixed as in the following table. "Order free" means that either order may
occur and the testbench accepts both. "Cannot meet" means that the design
never lets the two requests coincide. Every register access is one at a
time, because the SPI slave is the only master of the register bus.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - MCU write to a stream table entry and a lookup of the same entry
     - Cannot meet. The table window addresses only the inactive bank, and
       lookups read only the active one.
   * - Bank swap requested while a frame is being looked up or forwarded
     - The frame uses the bank in which its lookup started. The swap takes
       effect before the next frame's lookup.
   * - Bank swap requested while a swap is pending
     - No further effect. The MCU must see the pending bit clear before it
       writes the inactive bank again, because until then that bank is the
       one about to become active. A transmit table request written in the
       cycle in which the pending swap takes effect is kept, and a second
       swap follows. A receive table request in that cycle is lost.
   * - Table entry or entry count written while a swap is pending, or in
       the cycle in which it takes effect
     - The write lands in the bank that the swap makes active.
   * - Counter read and increment in the same cycle
     - The read returns the old value and the increment is kept. A MAC
       counter shows every event counted at least 14 core cycles before the
       read, and a recovery lane counter can move a few cycles after its
       event. Later events appear in the next read.
   * - Register read and a clear on read
     - Cannot meet. No register is cleared by a read, and no read has a side
       effect. Counters are cleared only by a core reset.
   * - IRQ_STATUS written with 1 in the cycle in which the same event
       recurs
     - The bit stays set. PHY interrupt bits follow their pins and are not
       cleared by a write.
   * - Time set or step and a receive timestamp being taken
     - A frame whose tick is converted after the new time reaches the core
       is reported on the new time scale, even if its SFD came before.
   * - Time set or step and a transmit timestamp being taken
     - The timestamp is on the scale in force in the tx cycle that loads
       the SFD byte.
   * - Rate change and a receive timestamp being converted
     - The conversion uses the rate of the cycle in which it is granted,
       also for a tick taken before the change.
   * - Set, step, rate or PPS width written while a time command is in
       flight
     - The write waits until the command in flight has been applied, at
       most about ten core cycles, and then goes with the next command. The
       tx domain applies a command as rate and PPS width, then set, then
       step. The registers that a command carries never change while it is
       in flight, which a testbench check asserts.
   * - Set and step requested in one write of the time control register
     - Both are applied, the set first. A step beyond +-999,999,999 ns is
       refused and flagged, and the set is still applied.
   * - Time status read while a command is in flight
     - Busy reads 1 from the request until the core has seen the command's
       acknowledge (order free at that edge).
   * - Capture of the core copy and conversion pair written while a new
       snapshot is taken over
     - The write waits up to six core cycles until the new pair is
       complete, and the capture holds the copy and pair of one moment.
   * - Time set or step and a snapshot in flight
     - The snapshot in flight is loaded as it was taken. The tx domain
       takes no snapshot while it applies a command, and takes one right
       after it, which carries the new time to the core copy.
   * - Time set or step while PPS is high
     - The pulse goes on while the nanoseconds on the new scale stay below
       the PPS width. A set or step never starts a pulse.
   * - PPS width written while a pulse is high
     - The new width applies once the tx domain takes the command, and the
       running pulse ends when the nanoseconds reach it.
   * - Time command in flight and a reset of the tx or core domain
     - The command and snapshot handshakes reset together, and the command
       is dropped. The MCU writes it again once busy is clear.
   * - Time set or step and a running gate list
     - All gates close, the engine restarts on the new time and reopens
       (specification, section 8.3). A frame already started finishes.
       The restart follows the jump of tx time by the delay of
       time_restart, 0.33 to 0.52 us in the time base testbench
       (specification, section 11.2).
   * - Time set or step and the recovery reset timers
     - No effect. The timers count milliseconds of the core clock, not PTP
       time.
   * - List switch and frames of a class whose gate stays open across it
     - Every gate closes at the change time and reopens within 40 core
       cycles (0.5 us), so no frame starts in that time.
   * - Admin gate list write and a pending list switch
     - The entry written is part of the list that will run, because the
       entries are read from the admin bank at the switch. A write in the
       cycle of the switch itself lands in either list (order free). After
       the switch the admin window holds the previous oper list.
   * - Admin parameter write or a new change request while a switch is
       pending
     - Parameters are captured at the request, so later writes do not
       affect that switch. A new request replaces the pending one and
       computes a new change time.
   * - Admin list write and the oper list window
     - Cannot meet. The oper window is read only and ignores writes.
   * - Oper list read and a list switch
     - The read returns the entry of the list that is oper in the cycle of
       the read (order free).
   * - Handle reset by the MCU and a frame of that handle at the recovery
       state engine
     - The engine takes one operation at a time, and an MCU request goes
       before a waiting frame. A reset issued after the frame's operation
       is applied to the state that the frame leaves. A reset that reaches
       the engine while the frame waits is applied first, and the frame
       then passes on TakeAny.
   * - Reset-timer sweep and a frame of the same handle at the state engine
     - A waiting frame goes before a waiting sweep visit, so the visit
       judges the state that the frame leaves, and a frame that passes also
       restarts the timer. A visit already under way when the frame arrives
       is applied first, and an expiry that it finds makes the frame pass
       on TakeAny.
   * - Copies of one frame from A and B in consecutive recovery operations
     - The second sees the state that the first leaves. The first copy
       passes and the second is discarded as a duplicate.
   * - Frames of different handles from A and B
     - Order free, frame by frame, round robin.
   * - Report frame and recovered frame toward the host
     - Order free at frame boundaries.
   * - Frames of one class on one port
     - Leave in the order they were admitted.
   * - Frames of different classes on one port
     - Order given by gates, credits and strict priority.
   * - Speed, maximum length or stable time written while the port is
       enabled
     - Not allowed. The MCU disables the port at its current speed, waits
       at least 16 core cycles (0.2 us, shorter than any SPI transaction),
       writes the settings with the port disabled, and enables it with a
       write of its own at least 16 core cycles later. A testbench check in
       every MAC asserts this rule. If it is broken, the value reaches the
       port's RX, TX and ref domains through two-flop synchronizers within
       three of their cycles, a multi-bit value can be taken as a mix of
       old and new bits for one cycle, and a frame being received can be
       cut or counted as an error. The TX side takes speed only on an idle
       line and starts no frame while the port is disabled, so no
       transmitted frame is cut.
   * - Enable written while a frame is received or sent
     - The TX side ends the frame on the wire whole and starts no other
       while the port is disabled. A frame already dequeued into the TX
       path of a network port waits there, and after the enable it is
       checked against its gate again, at the port's current speed. It
       leaves only if its gate is open and it ends before the close, as if
       it started one start delay after the check, and is otherwise
       dropped, counted in WINDOW_DROPS of its class and not reported as
       sent, also when it asked for a timestamp. It never waits for
       a later window, because every frame behind it in the TX path would
       wait with it. The scheduler dequeues nothing while the port is
       disabled, nor after the enable until every held frame has left or
       been read out of the TX path. A frame that is due to start while port_up is low for
       a lost RX clock is checked in the same way. A frame toward a host has
       no gate and leaves after the enable. A host queue discards its head frames while its port is
       disabled and counts them in DISCARDED, as while the host link is
       down. A frame being received when the disable arrives may be cut
       and counted as an error.
   * - RX domain reset bit set while a frame is received
     - The frame is cut and counted in RX_TRUNCATED, unless it is cut
       before its first word is written (MAC registers, section 4). Every
       frame complete in the RX FIFO is still delivered.
   * - Idle slope written while the class is shaping
     - Takes effect within a few core cycles, and the credit is kept.
   * - Start delay, guard band or lookahead written, or the port speed
       changed, while the scheduler runs
     - The values of the current speed are reloaded within three core
       cycles, and the fit check uses the old ones until then. A register
       access in those cycles is acknowledged after them.
   * - Scheduler register write while the window pass stores a longest
       window
     - The window store waits for the bus write. Both land, and a read of
       WINDOW returns the stored value.
   * - Class mode changed between strict and CBS
     - The credit of the class is cleared.
   * - Reserve or cap written while the class holds pages
     - Applies to pages taken from about five core cycles later. Pages
       already held are kept even above a new cap.
   * - MDIO command written while the master is busy
     - The command is dropped and the overrun bit is set, also in the
       cycle right after a command was taken. Busy falls in the cycle in
       which done rises, and a command written in any later cycle is taken.
       The MCU polls the busy bit before each command.
   * - MDIO STATUS written with 1 to clear done in the cycle in which a
       frame ends
     - Done stays set.
   * - MDIO DATA read while a read frame runs
     - Returns the bits shifted in so far. DATA holds the frame's data once
       done is set.
   * - MDIO frame to a PHY held in reset by PHY_RESET
     - No PHY answers, and the data of a read are not defined, because the
       weak pull-up on MDIO takes several bit periods to raise the line.
   * - Soft core reset and a running SPI transaction
     - The transaction is lost. The MCU waits as in section 4.3.
   * - Soft tx reset and a frame being sent
     - The frame on the wire is cut. port_up stays high, so the egress and
       host queues keep their frames and send them after the reset, and a
       host queue discards nothing. A network port loses every frame that
       its scheduler dequeued before the reset and that had not ended on
       the wire, at most two frames. None of them
       starts after the reset, also a frame that the egress queue was still
       reading out, and the next frame waits until that read-out ends
       (specification section 3.3). A host port loses the frame on the wire
       and every frame with words in its TX FIFO, up to six short frames,
       and sends a frame that its queue was reading out after the reset,
       whole if none of its words had entered the FIFO. A frame lost in the
       TX path is counted in DEQUEUED but in no MAC counter.
   * - Recovery state read or handle reset and a frame of that handle
     - Ordered by the state engine: a read returns the state after every
       frame decided before it, and a reset applies to every frame decided
       after it.
   * - Two lanes requesting tick conversion at once
     - Served round robin, one grant per cycle, each request answered
       within 9 core cycles.
   * - RX clock loss and a frame being merged from that port
     - The frame is delivered in full, with every other frame complete in
       that FIFO. Only the frame being written is discarded.
   * - Frame SFD and a full network RX FIFO
     - The frame is dropped without a status record and counted as an RX
       FIFO overflow.
   * - Soft core reset and the MAC settings
     - Enable, speed, maximum length and stable time return to their reset
       values. A port at 100 Mb/s must be set again.

8 MDIO
======

Each network side has one MDIO master for IEEE 802.3 clause 22 frames, MDC
at most 2.5 MHz. A command register starts a read or a write of one PHY
register. The busy bit is set until the frame ends, and the done bit is
sticky until written with one. The timing budget is in the specification,
section 13.4, and the register layout in section 5.4.
