.. ----------------------------------------------------------------------------
.. mac.rst  -  network and host MAC registers
.. ----------------------------------------------------------------------------

MAC Registers
=============

Each network port has its MAC registers at P_MAC (port + 0x000) and each
lane its host MAC registers at L_HOST_MAC (lane + 0x000). Both windows are
256 words in the core domain, and the two MACs share one layout. Offsets
count 32-bit words, and unlisted offsets read zero. Counters are 32 bits
and wrap. A read in the same cycle as an increment returns the old value and
the increment is kept. The registers are listed in the following table.

The counters are held in distributed RAM. Events collect in narrow pending
counts, and a walker adds one pending count per core cycle to its counter.
A counter read takes the RAM for one cycle, holds the walker in it and is
acknowledged a cycle later than other accesses. Every counter is therefore
updated at least once in 14 core cycles, and a read shows every event
counted at least 14 core cycles before the request. After a core reset the
first walk clears the RAM, and an access waits up to 10 core cycles for it.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 8 50

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
     - Description
   * - 0x00
     - CONTROL
     - 2:0
     - 0x3
     - RW
     - Bit 0 enable, bit 1 speed (1 for 1000 Mb/s, 0 for 100 Mb/s), bit 2
       RX domain reset (held while set)
   * - 0x01
     - MAX_LENGTH
     - 10:0
     - 1528
     - RW
     - Longest frame accepted, in bytes with the FCS. The default takes a
       1522-byte frame with its R-TAG on a network port and with a
       management tag on the host port
   * - 0x02
     - STABLE_TIME
     - 23:0
     - 25000
     - RW
     - Time the RX clock must pass every rate check before the RX domain
       leaves reset, in 40 ns ref cycles (1 ms)
   * - 0x03
     - STATUS
     - 2:0
     - 0x2
     - RO
     - Bit 0 RX clock present at the configured rate, bit 1 RX domain held
       in reset, bit 2 port_up
   * - 0x10
     - RX_FRAMES
     - 31:0
     - 0
     - RO
     - Good frames delivered to the core
   * - 0x11
     - RX_BYTES
     - 31:0
     - 0
     - RO
     - Bytes of good frames, without FCS
   * - 0x12
     - RX_FCS_ERRORS
     - 31:0
     - 0
     - RO
     - Frames with a bad FCS or with RX_ER asserted inside the frame
   * - 0x13
     - RX_RUNTS
     - 31:0
     - 0
     - RO
     - Frames shorter than 64 bytes with the FCS
   * - 0x14
     - RX_OVERSIZE
     - 31:0
     - 0
     - RO
     - Frames longer than MAX_LENGTH
   * - 0x15
     - RX_OVERFLOW
     - 31:0
     - 0
     - RO
     - Frames dropped because the RX FIFO was full
   * - 0x16
     - RX_TRUNCATED
     - 31:0
     - 0
     - RO
     - Frames cut by RX clock loss or an RX domain reset after their first
       word was written (section 4)
   * - 0x17
     - TX_FRAMES
     - 31:0
     - 0
     - RO
     - Frames sent whole
   * - 0x18
     - TX_BYTES
     - 31:0
     - 0
     - RO
     - Bytes of frames sent whole, as given in their metadata (without pad
       and FCS)
   * - 0x19
     - TX_UNDERRUNS
     - 31:0
     - 0
     - RO
     - Frames ended with TX_ER because a word was missing when it was due

Speed, enable and MAX_LENGTH cross to the RX and TX domains as static
levels and must be changed only while the port is disabled. The TX side
takes speed only on an idle line after the interframe gap and starts a
frame only while the port is enabled, so a change never cuts a frame short
and a disable holds the next frame until the enable. A core reset returns every register to its
reset value, so a port at 100 Mb/s must be set again after it. port_up is
high when the port is enabled, its RX clock is present at the configured
rate and its RX FIFO is running. A reset of the TX path (tx domain reset or
TX FIFO in reset) leaves it high. It drives STATUS bit 2, the link LED, the
queue STATUS registers and the host queue's discard rule, and it is
registered, so it follows its sources one core cycle later.

1 Receive
---------

The network RX FIFO holds 1024 words (4 KB, two EBRs). At the SFD a slot is
reserved for the metadata word, and it is filled when the frame ends. Each
data word is written when the next one is complete, so the last word takes
its eof flag when it is written. A good frame is then committed whole. A bad frame is rewound and replaced by one
status record (sof and eof set, status FCS, RUNT, OVERSIZE or OVERFLOW). Data
words are written only while two entries are free, so the closing record
always fits. A frame that finds no free slot at its SFD is dropped without a
record. Both kinds of overflow count in RX_OVERFLOW.

The host RX FIFO holds 32 words in distributed RAM and is cut-through. The
metadata word (length 0) is written at the SFD and each word follows when
the next one is complete. The frame ends with eof, or with an abort record
carrying the reason. The FIFO covers the tagger's lookups at line rate, but
not its wait of 13.1 us after a core reset, in which host frames are lost
and counted in RX_OVERFLOW.

An SFD is accepted only after an unbroken run of preamble from the start of
the carrier, one byte or more at 1000 Mb/s and one nibble or more at
100 Mb/s. After a reset the receiver waits for the carrier to drop before
it looks for a frame, so no frame is taken up in its middle.

After a frame the receiver looks for the next SFD from the sixth RXC cycle
on, counting the first idle cycle as the first, and from the fifth on the
host port. At 100 Mb/s an SFD falls in the cycle of its second nibble. The
receiver therefore takes frames separated by one idle byte or more when
their preamble is at least 4 bytes long, at both speeds. The frame of an
earlier SFD is not received and counts in no counter.

2 Timestamps
------------

The receive tick is the tx tick, synchronized into the RX domain, at the
cycle that decodes the SFD, less 2 ticks at 1000 Mb/s and 10 ticks at
100 Mb/s. The MAC takes off this offset by using the synchronized value of
two RX cycles earlier, which is the same count at the nominal RX clock
rate. In the unit testbench it reads 2 ticks (1000 Mb/s) and 5 ticks
(100 Mb/s) below the tick at the RX clock edge that samples the first SFD
nibble, with no spread over every frame. The transmit timestamp is the
tx_time value that the tx edge loading the SFD byte samples. Section 3.4
gives its delay to the SFD at the pins.

3 Transmit
----------

A frame starts once the TX FIFO holds all of its data words or 16 words,
whichever is fewer, the 12-byte gap after the previous frame has passed
and the port is enabled. The TX FIFO holds 32 words in distributed RAM. From the start the
writer must deliver the remaining words at the line rate, which the egress
queue reader does at three words in four core cycles. A word still missing
when it is due ends the frame with TX_ER, counts an underrun, and the rest
of the frame is dropped up to its eof. When the TX FIFO resets, a frame that the
MAC holds takes no further word and ends the same way.

The first preamble nibble reaches the pins at most 64 ns after the core
clock edge that writes the sixteenth data word (or the last, in a shorter
frame) at 1000 Mb/s: up to one tx cycle to the first pointer synchronizer
stage, then the second stage, the Gray decode, the level register, the
start check, the preamble launch, the output register and the ODDR, one tx
cycle each. At 100 Mb/s the start also waits up to nine tx cycles (72 ns)
for the byte strobe. With the words written at one per core cycle,
mac_net_basic_100m measures 329.2 ns from the core clock edge that writes
the metadata word to the first TXC edge with TX_CTL high.

At 1000 Mb/s TXC comes from an ODDR on clk_txc, 2 ns after the data. At
100 Mb/s the 25 MHz TXC pattern is launched from falling-edge tx registers
into the TXC ODDR on clk_txc, which leaves 6 ns for that path. TXC then
rises 18 ns after each data nibble changes and 22 ns before the next change.

Every finished frame writes one entry (timestamp request, cookie, length,
SFD time, underrun) into an 8-entry completion FIFO to the core. The SFD
time is written into the free slot at the SFD, and the rest of the entry
fills the same slot at the frame end. A frame that finds no free slot at
its SFD, or whose completion FIFO resets before its end, writes no entry.
The core pulses tx_done for each entry. An entry with a timestamp request
is presented on tx_report straight from the FIFO, and the entries behind it
wait until the taker accepts it. The host MAC sends no reports, so its
entries hold only the underrun flag and the length.

4 Clock Monitor
---------------

A 6-bit Gray count of RX clock cycles is sampled in the ref domain. Each
window of 32 ref cycles (1.28 us) must hold 160 counts at 1000 Mb/s or 32
at 100 Mb/s, within 3. A window that fails holds the RX domain in reset at
once. The domain is released at the end of the passing window that follows
STABLE_TIME ref cycles of passing windows, counted in whole windows. The RX
reset bit of CONTROL holds it the same way. The expected count is taken at
the start of each window, so a window that spans a speed change can fail.

When the RX domain resets, the core side of the RX FIFO lets the last commit
cross, freezes its copy of the write pointer, delivers every word below it,
and only then resets the FIFO. The frame being written is discarded and
closed by an RX_TRUNC record (for the host port, only if part of it was
already forwarded). The FIFO stays in reset until the RX domain is released
and the core has taken that record. A frame cut before its first word
(the metadata word or its slot) is written is discarded without a record
and counts in no counter. That word is written at the fourth RXC rising edge after the one that completes the
SFD, which is the edge of the fourth byte after the SFD at 1000 Mb/s and of
the second nibble of the second byte at 100 Mb/s.
