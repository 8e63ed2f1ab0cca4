# ooc_mac.md - out-of-context timing of the network MAC

The network MAC (tsn_net_mac with tsn_mac, tsn_mac_rx, tsn_mac_tx,
tsn_rgmii_rx, tsn_clock_monitor, tsn_mac_regs, tsn_crc32 and three
tsn_async_fifo) was placed and routed out of context on the LFE5U-85F-7
CABGA554. The RX, tx and txc clocks were held to 166 MHz, the core clock
to 104 MHz and the ref clock to 40 MHz, each 1.33 times its clock or more.

flow/ooc.sh stops in nextpnr with "ODDRX1F ... Q output must be connected
only to a top level output", because an I/O register cannot be packed
without its pin out of context. The runs therefore used the same Yosys and
nextpnr commands as flow/ooc.sh with TSN_OOC defined, under which the DDR
wrappers put fabric registers in place of IDDRX1F and ODDRX1F:

    read_slang -D SYNTHESIS -D TSN_OOC cells_bb.v tsn_pkg.sv <common, ecp5 and mac files> --top tsn_net_mac
    synth_ecp5 -top tsn_net_mac -nowidelut -json tsn_net_mac.json
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json tsn_net_mac.json \
      --pre-pack clocks.py --freq 166 --placer static --seed 1 --report report.json

with clocks.py adding clk_core 104, clk_tx 166, clk_txc 166, rgmii_rxc 166
and clk_ref 40. The paths into and out of the real I/O cells are not timed
by these runs. The host MAC was not run.

## Runs

The following table lists every run, in order, on seed 1.

| Run | Change before the run                                        | rgmii_rxc MHz | clk_tx MHz | clk_core MHz | LUT4  | FF    | EBR | DPR16X4 |
|-----|--------------------------------------------------------------|--------------:|-----------:|-------------:|------:|------:|----:|--------:|
| 0   | flow/ooc.sh as it stands                                     | failed        |            |              |       |       |     |         |
| 1   | First complete RTL, TSN_OOC stand-ins                         | 71.65         | 108.13     | 87.16        | n/a   | n/a   | 2   | 44      |
| 2   | Pointer decode registered, free count a cycle ahead, TX word count kept, counter increments registered | 89.96 | 113.47 | 101.93 | 1,376 | 1,646 | 2 | 44 |
| 3   | Open-frame flag from the write controls                       | 88.94         | 111.51     | 104.34       | 1,358 | 1,646 | 2   | 44      |
| 4   | Write ready from a registered space flag (not kept)           | 96.72         | 107.47     | 97.83        | n/a   | n/a   | 2   | 44      |

The core clock met 104 MHz in run 3. The RX and tx clocks failed 166 MHz in
every run. CCU2C carry cells (324 in run 2) come on top of the LUT4 count.
The summary of run 3 reads:

    Info: Max frequency for clock  'clk_core': 104.34 MHz (PASS at 104.00 MHz)
    ERROR: Max frequency for clock 'rgmii_rxc': 88.94 MHz (FAIL at 166.00 MHz)
    ERROR: Max frequency for clock    'clk_tx': 111.51 MHz (FAIL at 166.00 MHz)
    Info: Max delay negedge clk_tx    -> posedge clk_txc  : 1.56 ns

## Causes

Run 1 was limited on the RX clock by the FIFO write step in one cycle: the
free count from the write pointer and the synchronized read pointer, the
room compare in the receiver, the push, the next write pointer and the
commit mux, with the Gray decode of the read pointer in front. On the core
clock the RX FIFO's EBR data (5.05 ns clock to out, no output register)
ran through the counter events into the 32-bit counter adders. On the tx
clock the frame start compare took the word count through an adder.

In run 2 the RX clock was limited by the compare of the next write pointer
with the next commit pointer for the open-frame flag (3.18 ns logic, 7.47
ns routing), the tx clock by the TX FIFO's far-side flag through the fetch
into the clock enables of the output stage (2.91 ns logic, 5.43 ns
routing) and the core clock by the EBR data into rx_valid, rx_good and the
completion handshake (0.84 ns logic after the 5.05 ns clock to out, 3.93 ns
routing). Routing is two thirds of every critical path.

In run 3 the RX clock is still limited by the push decision: the
synchronized read pointer through the next write pointer and the commit
mux into the Gray commit register (3.42 ns logic, 7.36 ns routing).

Run 4 took the pointer subtraction out of the push with a registered space
flag. It gained 8 MHz on the RX clock, the core clock fell below its target
on the new placement, and a FIFO seed sweep failed with it at a time when
the FIFO testbench still let a reset land on a clock edge. The change was
reverted rather than retested, so the committed RTL is that of run 3.

## Not done

The RX and tx targets are not met. The next steps are an output register on the RX
FIFO's EBR (a second prefetch stage, so the core never sees the 5 ns clock
to out), a registered ready on the TX FIFO's read side, and a registered
push decision in the receiver. The 100 Mb/s TXC path from the falling-edge
tx registers into the TXC ODDR on clk_txc (6 ns budget) shows in the
nextpnr log as the cross-domain path 'negedge clk_tx' -> 'posedge clk_txc'
(1.24 ns in run 1, 1.56 ns in run 3). nextpnr does not constrain it, so it is checked only by
reading that line. With the stand-in registers it is not the routed delay
into the real ODDR, which must be read from a full place and route.

## Closure runs

The later runs use flow/ooc.sh itself, which now passes extra defines to
read_slang. The recipe for the network MAC is below, and the host MAC runs
the same command with tsn_host_mac as the top.

    DEFINES="TSN_OOC" SEED=1 \
      CLOCKS="clk_core=104 clk_tx=166 clk_txc=166 rgmii_rxc=166 clk_ref=40" \
      bash flow/ooc.sh tsn_net_mac 166 build/mac/ooc/net \
        rtl/common/tsn_sync.sv rtl/common/tsn_reset_sync.sv rtl/common/tsn_ram_sdp.sv \
        rtl/common/tsn_async_fifo.sv rtl/ecp5/tsn_iddr.sv rtl/ecp5/tsn_oddr.sv rtl/mac/*.sv

The IDDR stand-in was changed before run 6 to retime its falling-edge bit to
the rising edge, as IDDRX1F does. It had fed the falling-edge register
straight into fabric logic, which put that logic in a half RX cycle that
the real cell does not have.

### Causes and fixes

On the RX clock the receiver decided a FIFO write and the FIFO applied it in
the same cycle. The SFD compare, the end-of-frame status (a 32-bit residue
compare and the runt and oversize checks), the end action and the word mux
ran into the push, the pointer adder, the commit mux and the Gray commit
register. Every FIFO control now leaves the receiver through a register.
The status is registered in the first idle cycle after a frame (S_END) and
the end action from it in the next (S_WRITE), so S_WRITE acts on registers
alone. The receiver state is one-hot. The SFD and preamble compares and a
byte-in-carrier flag are registered with the byte in tsn_rgmii_rx. The
patch address is captured at the last data write instead of subtracted from
the write pointer. Both room checks (two free entries for the FIFO's own
ready, three for the receiver) are one subtraction from a stored limit, the
read pointer plus the free entries asked for, and its top bit. The running
flag is a register cleared directly by the write-domain reset, and the Gray
commit pointer is muxed from the Gray code of the next write pointer. The
tick's Gray decode was still mapped as a seven-LUT chain although it is
written as reductions, so it now runs over two register stages (nibble
suffixes, then the parities above). Those stages plus one register replace
the offset subtraction, since 2 RX cycles are 2 ticks at 1000 Mb/s and
10 ticks at 100 Mb/s. The unit testbench still reads 2 and 5 ticks below
the tick at the SFD edge, with no spread.

On the core clock the RX FIFO's EBR output (5.05 ns clock to out) reached
the counters and the core directly. The FIFO now has a fabric output
register behind the EBR, with the RAM output as a first prefetch stage.

On the tx clock the start rule took the FIFO level through two adders into
a compare, and the byte engine's ready went straight into the FIFO fetch.
One word now waits in a buffer ahead of the byte engine, so the FIFO sees a
registered ready. The FIFO level is registered, and the start check is a
register that is two cycles old and can only be low. The frame state is
one-hot, the strobe is registered, and the word-due, remaining-data and
minimum-length flags are kept a byte ahead. The CRC is folded in from the
output byte, so the FCS bytes shift out of the CRC register.

Two behaviours change. A frame starts two tx cycles later (16 ns at
1000 Mb/s), so the start bound in the register document is 261 ns and the
unit testbench measures 263.6 ns (247.6 ns before). The start-delay
derivation in the specification carries the 2 extra tx cycles. The receiver
closes a frame two RX cycles later, and the core sees a word one core cycle
later through the EBR output register.
The FIFO frame test now runs 150 resets, because its floor of 1000 words
depends on run length and the changed timing left 832 words at 100 resets.

### Runs

The following table lists every run on seed 1 in MHz, with the network
MAC's cells. The RTL of runs 6, 9, 15, 16 and 17 was committed, and the
other runs are steps between them.

| Run | Change before the run | Net RX | Net tx | Net core | Host RX | Host tx | Host core | LUT4 | FF |
|-----|-----------------------|-------:|-------:|---------:|--------:|--------:|----------:|-----:|---:|
| 5  | RTL of run 3 through flow/ooc.sh | 88.94 | 111.51 | 104.34 | 107.39 | 109.18 | 96.11 | 1,358 | 1,646 |
| 6  | Registered RX FIFO controls, status and tick decode; EBR output register; TX word buffer, registered level and start; registered FIFO ready | 145.03 | 135.14 | 135.63 | 159.54 | 131.68 | 156.23 | 1,411 | 1,851 |
| 7  | One-hot TX engine, CRC from the output byte, registered running and release flags, Gray decodes as reductions | 150.20 | 145.58 | 155.26 | 165.07 | 156.32 | 165.43 | 1,380 | 1,866 |
| 8  | Running flag gated by the write reset; SFD compare with the byte; word mux by state only; TX meta load and start off the shared take | 152.84 | 168.66 | 160.82 | 159.11 | 181.03 | 141.60 | 1,383 | 1,867 |
| 9  | Last partial word and status flag registered | 142.86 | 166.94 | 152.56 | 161.58 | 179.66 | 154.54 | 1,415 | 1,892 |
| 10 | End action taken a cycle ahead | 151.81 | 189.21 | 156.05 | 156.69 | 160.88 | 157.46 | 1,410 | 1,895 |
| 11 | Patch address from the last write; TX word-due flag a byte ahead | 165.65 | 173.82 | 165.34 | 164.93 | 184.09 | 159.74 | 1,418 | 1,906 |
| 12 | Room checks from a stored limit; tick decode in two stages | 154.32 | 184.23 | 160.64 | 152.51 | 194.25 | 148.68 | 1,396 | 1,933 |
| 13 | Limits from the registered read pointer | 161.19 | 178.03 | 155.84 | 185.70 | 181.75 | 153.78 | 1,370 | 1,954 |
| 14 | One-hot receive state | 161.03 | 180.44 | 162.68 | 156.81 | 195.73 | 163.59 | 1,390 | 1,954 |
| 15 | Byte-in-carrier flag; status and end action in separate idle cycles | 173.67 | 188.64 | 157.58 | 180.02 | 176.65 | 156.69 | 1,394 | 1,956 |
| 16 | Running flag cleared by the write reset; Gray commit pointer muxed | 199.44 | 171.32 | 163.08 | 180.12 | 193.05 | 162.92 | 1,367 | 1,956 |
| 17 | Receiver words and controls selected by AND and OR of state bits | 190.91 | 181.03 | 161.39 | 207.90 | 181.85 | 162.92 | 1,396 | 1,956 |

Run 7 had the running flag fully registered, so write ready stayed high for
a cycle into a write-domain reset. Two drain tests of the FIFO failed on it,
and run 8 gated the flag with the domain's reset flag. The frame test of
the FIFO failed at the same step on its word floor, as described above.
Run 15 met every clock on seed 1 but missed the RX clock on seeds 2 to 4
(165.18, 153.40 and 158.60 MHz), all on the path from the running flag
through the push and pointer adder to the Gray commit register, which
run 16 shortened. Run 16 met every clock of both MACs on seeds 1 to 4.

The one-hot receive state of runs 14 to 16 was decoded by unique case
statements. With a random initial state the state is not one-hot before
reset, so the top-level testbench stopped at time zero on a unique-case
assertion. Run 17 selects the receiver's words and FIFO controls by AND and
OR of the state bits and uses a priority case for the state register. A unit
test with random initial state now covers this, and it fails on the
receiver of run 16. The run 17 summary of the network MAC reads:

    Info: Max frequency for clock   'clk_ref': 81.31 MHz (PASS at 40.00 MHz)
    Info: Max frequency for clock 'rgmii_rxc': 190.91 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock    'clk_tx': 181.03 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock  'clk_core': 161.39 MHz (PASS at 104.00 MHz)

The RTL of run 17 was placed and routed on four seeds. The following table
gives the achieved frequencies in MHz. Every clock met its target on every
seed, and no hold violation was reported.

| Unit | Seed | RX | tx | core | ref |
|------|-----:|---:|---:|-----:|----:|
| Network MAC | 1 | 190.91 | 181.03 | 161.39 | 81.31 |
| Network MAC | 2 | 189.00 | 178.86 | 160.31 | 82.77 |
| Network MAC | 3 | 173.13 | 193.54 | 154.75 | 83.70 |
| Network MAC | 4 | 189.11 | 174.95 | 158.40 | 84.91 |
| Host MAC    | 1 | 207.90 | 181.85 | 162.92 | 84.57 |
| Host MAC    | 2 | 190.69 | 199.28 | 156.72 | 87.40 |
| Host MAC    | 3 | 208.46 | 198.61 | 150.31 | 86.79 |
| Host MAC    | 4 | 184.81 | 190.66 | 156.23 | 89.20 |

The network MAC uses 1,396 LUT4, 325 CCU2C, 1,956 FF, 44 DPR16X4 and
2 DP16KD in run 17 (1,358, 319, 1,646, 44 and 2 in run 5). The host MAC
uses 1,214 LUT4, 315 CCU2C, 1,490 FF, 22 DPR16X4 and 1 DP16KD (1,196, 308,
1,283, 22 and 1). The 310 extra flip-flops of the network MAC are the
pipeline registers, the TX word buffer and the stored room limits.

### Not checked

The smallest margin in run 17 is the network MAC's RX clock on seed 3
(173.13 MHz). The paths into and out of the real I/O cells are not timed
out of context. The falling-edge TXC path reads 1.56 ns in run 17 against
its 6 ns budget, from the same unconstrained log line as before. The host MAC was run with the
same clocks as the network MAC. The MAC unit tests pass on every committed
step. No whole-device run was made with this RTL.

## Area reduction

The MACs were cut in area after the rest of the design had been halved.
Figures come from scripts/unit_area.sh (Yosys read_slang and synth_ecp5
-nowidelut of the unit alone), where a LUT site counts a LUT4 as one, a
CCU2C as two and a DPR16X4 as four. The targets were 1,500 LUT sites and
1,100 FF per network MAC and 1,300 and 900 per host MAC.

### Causes and fixes

The ten 32-bit counters took about 640 LUT sites and 510 FF per MAC, one
adder and one register set each. They now sit in a 16 x 32 distributed RAM.
Events collect in pending counts (4 bits, or 16 bits for the two byte
counters), and a walker adds one pending count per core cycle through a
single adder. A counter read takes the RAM read port for a cycle. Bus
accesses are at least three cycles apart, so every counter is visited
within 15 cycles, and a simulation assertion fails if a pending count would
overflow. The first walk after a core reset reads an entry that is never
written, so the adder needs no clear gate.

The completion path held the SFD time three times (a register in the TX
MAC, the FIFO and a register for tx_report), each 80 bits wide. The time is
now written into the completion FIFO slot at the SFD, and the rest of the
entry fills the same slot a cycle after the frame end. tx_report is driven
straight from the FIFO head. Distributed FIFOs read their RAM at the read
pointer without an output register, since the TX MAC and the core register
the word anyway. The receiver holds each data word back by one word, so the
last word takes its eof flag when it is written and the patch of the last
word (32-bit copy, address and data registers) is gone. Bytes land in their
final lanes, which removes the shifted last-word register. The truncation
record is ORed onto the RX FIFO output, which the FIFO reset holds at zero
until the record has been taken, instead of a 36-bit mux. The drain target
register is the frozen pointer copy itself. The FIFO empty test compares
the Gray codes, so the RX and completion FIFOs keep no binary copy of the
write pointer. The clock monitor counts down within each window and keeps
the stable time in whole windows, which takes four bits off its crossing.

Run 21 below failed the tx clock of the host MAC on seed 2 at 160.49 MHz.
The path ran from the TX FIFO read pointer through the binary empty compare
into the word buffer of the TX MAC. The Gray compare and a registered
completion push fixed it in run 22. The push was also on the network MAC's
worst tx path in runs 20 and 21, from the underrun decision into the
completion FIFO pointer. After run 23 the core clock was limited by the
counter walker, from the bus acknowledge through the read decode into the
counter RAM address, the 32-bit adder and the RAM write. Counter reads are
now answered a cycle later from a registered read index (run 24).

### Area

The following table gives the cells of each unit before and after, from
bash scripts/unit_area.sh tsn_net_mac (and tsn_host_mac) at main 03c553e
and at fe8bc48.

| Unit        | Commit  | LUT4  | CCU2C | LUT sites | FF    | DPR16X4 | DP16KD |
|-------------|---------|------:|------:|----------:|------:|--------:|-------:|
| Network MAC | 03c553e | 1,382 |   325 |     2,208 | 1,930 |      44 |      2 |
| Network MAC | fe8bc48 | 1,121 |   178 |     1,685 | 1,205 |      52 |      2 |
| Host MAC    | 03c553e | 1,215 |   315 |     1,933 | 1,464 |      22 |      1 |
| Host MAC    | fe8bc48 | 1,036 |   169 |     1,490 | 1,061 |      29 |      1 |

The steps are listed in the following table, in LUT sites and FF.

| Commit  | Change                                                              | Net sites | Net FF | Host sites | Host FF |
|---------|---------------------------------------------------------------------|----------:|-------:|-----------:|--------:|
| 341471c | Counter RAM, reports from the FIFO, unregistered distributed reads, held RX words | 1,793 | 1,331 | 1,597 | 1,098 |
| 9cd9172 | SFD time written into the completion FIFO at the SFD                 |     1,799 |  1,230 |      1,596 |   1,085 |
| 389f757 | Zero entry for the counter clear, clock monitor windows              |     1,748 |  1,223 |      1,553 |   1,078 |
| 1c7bdd9 | Drain without a target register, truncation record ORed              |     1,699 |  1,212 |      1,506 |   1,068 |
| f151e87 | Host completion entries without cookie and timestamp request         | not run   |        |      1,507 |   1,067 |
| c8167a1 | Registered completion push, Gray empty compare                       |     1,687 |  1,199 |      1,488 |   1,055 |
| a0c5bd5 | Part-window flag registered ahead of u_ref_settings                  |     1,688 |  1,200 |      1,485 |   1,056 |
| fe8bc48 | Counter reads answered a cycle later from a registered index         |     1,685 |  1,205 |      1,490 |   1,061 |

### Runs

The runs used the closure recipe above (flow/ooc.sh with TSN_OOC, clk_core
104, clk_tx and clk_txc 166, rgmii_rxc 166 and clk_ref 40 MHz). The
following table gives the achieved frequencies in MHz.

| Run | Commit  | Unit        | Seed | RX     | tx     | core   | ref    |
|-----|---------|-------------|-----:|-------:|-------:|-------:|-------:|
| 18  | 9cd9172 | Network MAC |    1 | 177.65 | 175.47 | 115.90 |  86.11 |
| 19  | 9cd9172 | Host MAC    |    1 | 184.54 | 170.91 | 110.69 |  88.18 |
| 20  | f151e87 | Network MAC |    1 | 190.33 | 168.58 | 123.66 | 101.16 |
| 20  | f151e87 | Network MAC |    2 | 189.79 | 170.42 | 120.35 |  98.45 |
| 21  | f151e87 | Host MAC    |    1 | 207.04 | 170.77 | 124.21 |  93.17 |
| 21  | f151e87 | Host MAC    |    2 | failed | 160.49 |        |        |
| 22  | c8167a1 | Network MAC |    1 | 201.82 | 199.24 | 113.92 | 103.43 |
| 22  | c8167a1 | Network MAC |    2 | 190.66 | 171.38 | 116.23 |  95.27 |
| 22  | c8167a1 | Host MAC    |    1 | 194.63 | 174.79 | 119.20 |  94.39 |
| 22  | c8167a1 | Host MAC    |    2 | 214.55 | 172.38 | 123.15 | 101.09 |
| 23  | a0c5bd5 | Network MAC |    1 | 190.01 | 174.13 | 118.74 |  97.64 |
| 23  | a0c5bd5 | Network MAC |    2 | 166.33 | 173.22 | 119.55 | 103.83 |
| 23  | a0c5bd5 | Network MAC |    3 | 191.13 | 167.70 | 115.50 |  98.01 |
| 23  | a0c5bd5 | Network MAC |    4 | 193.12 | 170.77 | 122.13 | 101.27 |
| 23  | a0c5bd5 | Host MAC    |    1 | 200.00 | 187.51 | 120.89 | 103.48 |
| 23  | a0c5bd5 | Host MAC    |    2 | 192.49 | 175.78 | 126.71 | 102.23 |
| 23  | a0c5bd5 | Host MAC    |    3 | 214.41 | 200.00 | 124.05 | 103.35 |
| 23  | a0c5bd5 | Host MAC    |    4 | 218.15 | 188.01 | 120.50 | 104.23 |
| 24  | fe8bc48 | Network MAC |    1 | 178.38 | 184.43 | 132.71 |  99.11 |
| 24  | fe8bc48 | Network MAC |    2 | 188.54 | 180.44 | 135.06 | 104.76 |
| 24  | fe8bc48 | Host MAC    |    1 | 203.46 | 187.34 | 129.53 |  99.39 |
| 24  | fe8bc48 | Host MAC    |    2 | 195.01 | 182.55 | 130.40 | 102.74 |
| 24  | fe8bc48 | Network MAC |    3 | 167.25 | 185.32 | 127.71 | 102.10 |
| 24  | fe8bc48 | Network MAC |    4 | 165.51 | 185.63 | 129.60 |  98.30 |
| 24  | fe8bc48 | Host MAC    |    3 | 209.38 | 177.24 | 125.41 | 102.72 |
| 24  | fe8bc48 | Host MAC    |    4 | 197.63 | 161.24 | 125.66 |  95.31 |

Every clock met its target in run 23 on all four seeds and in run 24 on
seeds 1 to 3, and no hold violation was reported. Run 24 failed on seed 4:
the network MAC's RX clock at 165.51 MHz and the host MAC's tx clock at
161.24 MHz. The RX path is the Gray decode of the synchronized read pointer
into its binary register, which Yosys maps as a chain of six LUTs, and the
tx path runs from the byte strobe register into the byte engine of the TX
MAC. This work changed neither the decode nor the byte engine. The network
MAC of run 24 on seed 1 reads:

    Info: Max frequency for clock   'clk_ref': 99.11 MHz (PASS at 40.00 MHz)
    Info: Max frequency for clock 'rgmii_rxc': 178.38 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock    'clk_tx': 184.43 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock  'clk_core': 132.71 MHz (PASS at 104.00 MHz)

### Not met and not checked

Neither unit meets its area target. At fe8bc48 the network MAC is 185 LUT
sites and 105 FF above it, and the host MAC 190 LUT sites and 161 FF. The
tx margin of run 23 was thin on the network MAC (167.70 MHz on seed 3, from
the TX FIFO read pointer through the empty compare into the word buffer of
the TX MAC), and the RX margin on seed 2 (166.33 MHz, a receiver path
through a carry chain into a FIFO control register). The core clock is
limited by the counter walker (132.71 MHz, from a pending count through the
32-bit adder into the RAM write), against about 160 MHz before. No
whole-device run and no routed CDC check were made with this RTL. The MAC
unit tests, unit_lane_regs and the top-level tests top_smoke,
top_line_rate_64, top_line_rate_1522, top_rx_errors, top_gptp_timestamps,
top_domain_reset_rx_a, top_domain_reset_rx_b, top_domain_reset_rx_h,
top_domain_reset_tx, top_domain_reset_core, top_cut_port_mid_merge,
top_txc_100m_pattern, top_min_frames_padded and top_mdio_phy_access pass at
fe8bc48.

## Registered words-available flag and the held-frame question

At 3d45846 the network MAC missed its tx target out of context, 161.81 and
151.49 MHz on seeds 1 and 2 against 166, where fe8bc48 had reached 187.30
and 195.12 MHz with the same recipe. The path of seed 1 ran from the TX
FIFO's pointer registers through the Gray compare of the read pointer with
the synchronized write pointer, the decode of the read mode (r_active,
r_running) and the fetch, into the clock enable of the TX MAC's word
buffer, six LUT levels (1.92 ns logic, 4.26 ns routing). The reset
handshake of 2576761 had put the mode decode into that compare.

Commit d0ab8fa makes r_running a register that is set and cleared with the
read mode, and keeps a registered flag of words left. The flag compares
the pointer that the cycle's fetch leaves, whose Gray code is kept a step
ahead, with the cycle's pointer copy, so the fetch and the reader's
enables start at flops and a word is seen one read cycle later. Commits
519311f to 3ee0dd1 then added the question and answer of a held frame to
the TX MAC (specification section 9.2) and moved the completion FIFO's
early write a cycle after the SFD.

Every run used the recipe of the closure runs above on an export of the
commit named, seeds 1 and 2.

| Unit         | Commit  | Seed | clk_tx MHz | rgmii_rxc MHz | clk_core MHz | TRELLIS_COMB | FF    |
|--------------|---------|-----:|-----------:|--------------:|-------------:|-------------:|------:|
| tsn_net_mac  | 3d45846 | 1    | 161.81     | 176.49        | 120.92       | 2,020        | 1,286 |
| tsn_net_mac  | 3d45846 | 2    | 151.49     | 176.58        | 123.43       | 2,020        | 1,286 |
| tsn_net_mac  | d0ab8fa | 1    | 180.05     | 176.03        | 131.20       | 2,080        | 1,316 |
| tsn_net_mac  | d0ab8fa | 2    | 187.34     | 171.29        | 135.30       | 2,080        | 1,316 |
| tsn_net_mac  | 3ee0dd1 | 1    | 179.44     | 181.46        | 118.34       | 2,099        | 1,408 |
| tsn_net_mac  | 3ee0dd1 | 2    | 195.47     | 178.89        | 127.57       | 2,099        | 1,408 |
| tsn_host_mac | 3ee0dd1 | 1    | 189.21     | 192.86        | 124.22       | 1,918        | 1,157 |
| tsn_host_mac | 3ee0dd1 | 2    | 196.89     | 191.86        | 125.98       | 1,918        | 1,157 |
| tsn_net_mac  | ac3e07d | 1    | 176.90     | 191.39        | 127.63       | 2,092        | 1,408 |
| tsn_net_mac  | ac3e07d | 2    | 185.01     | 176.03        | 130.07       | 2,092        | 1,408 |
| tsn_host_mac | ac3e07d | 1    | 198.85     | 184.20        | 128.90       | 1,903        | 1,157 |
| tsn_host_mac | ac3e07d | 2    | 196.23     | 198.77        | 126.28       | 1,903        | 1,157 |

Every clock meets its target on both seeds at 3ee0dd1 and at ac3e07d, whose
MAC writes the SFD time from a free-running copy of tx_time, and no hold
violation was reported. The d0ab8fa rows were run on the working copy with
that commit's FIFO and the MACs of 3d45846. The worst tx path of
3ee0dd1 on seed 1 now runs from the word buffer through the start decision,
which takes the synchronized answer, into the CRC register (1.71 ns logic,
3.87 ns routing). The network MAC reads:

    clk_core                                              -       118.34     104.00  met
    clk_ref                                               -       100.44      40.00  met
    clk_tx                                                -       179.44     166.00  met
    rgmii_rxc                                             -       181.46     166.00  met
    hold: no violation reported

The question and answer add 12 to 19 LUTs and 92 FFs to the network MAC,
most of them the copy of the SFD time for the early write. The figures are out of context
only. The whole design's routed figures are in runs/release_3ee0dd1.md.
