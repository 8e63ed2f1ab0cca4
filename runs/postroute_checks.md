# Post-route crossing checks and four-state run

## 1 Checks

nextpnr-ecp5 does not time paths between unrelated clocks, and its
set_false_path has no effect, so every crossing is checked by the project's
own scripts after routing. `flow/postroute_dump.py` runs inside nextpnr
with `--post-route` and writes the packed cells, every net and the routed
delay to each sink. `scripts/cdc_check.py` reads that dump with the
synthesized netlist, which supplies the async_reg flags and the register
names that packing drops.

The clock of every capturing pin is traced back through the DCCA buffers to
a PLL output, an input pin or an undriven port, and named by the domain
table of the specification (tx, txc, core, ref, rx_a0 and so on). Launch
domains are propagated through combinational cells and LUT RAM read ports.
A capturing pin with a source from another domain must match one of the
methods in the following table, or the check fails with "unlisted
crossing".

| Method | Accepted when | Bound checked |
|---|---|---|
| Two-flop synchronizer | First stage flagged async_reg, fed by exactly one register or pin (an inverter is allowed), no merging logic | Named groups only, see below |
| Gray bus (FIFO pointers, clock monitor, RX overflow) | As above, group named in the crossing list | Bit skew below the listed bound and below one period of the faster clock |
| Tick | As above, `g_tick.u_tick_sync` | Transfer error E within 16 ns, 16 bits present |
| Domain reset | Asynchronous LSR of a reset synchronizer stage | None here |
| Async FIFO memory | LUT RAM or EBR inside an instance whose name ends in `_fifo` | None (pointer skew covers it) |
| Held register | Every source is a `u_time.snap_*` (tx to core) or `u_time.command_*` (core to tx) register | Data path below 25 ns or 16 ns |
| TXC pattern | tx falling-edge `u_tx.pattern_fall` register straight into the txc ODDRX1F | Setup and hold in the 6 ns window |

Skew and transfer error use the routed clock delay from the PLL output or
RXC pin to each flop, the routed data delay and a clock-to-output of
0.46 ns. For port p the transfer error is E = 8 ns + max over bits b of
|c - a_b|, as the specification defines it. A missing dump, an unrouted
net, a netlist without async_reg flags, a tick synchronizer of other than
16 bits or a count of tick ports or TXC paths other than the one given on
the command line is a failure.

The four-state run (`tb/fourstate/run.sh`) reads the RTL with read_slang as
synthesis does, writes it out after `proc` and simulates it in Icarus with
behavioural EHXPLLL, ODDRX1F and IDDRX1F models. After 8 us (PLL lock at
2 us, release 2.56 us later) every output pin is sampled each nanosecond
to 40 us and any X or Z fails. An SPI read of the ID register must return
0x50544E31. The same build is run once more with the reset pin never
asserted, and the script fails unless that run is caught with unknown
outputs.

## 2 Runs

The fixture self-tests run in CI (`tests/ci.d/postroute.list`), five
seconds each. The clean fixture (a Gray tick bus, a level pair and a
512 x 36 EBR between two clocks) passes, and a planted unsynchronized
register, an AND gate ahead of a synchronizer, a tick bus routed 20 ns
slower and a missing dump each fail with the expected message.

The whole design could not be placed. A first synthesis gave 88,496 LUT4
and 21,166 CCU2C, and nextpnr reported TRELLIS_COMB at 169 % of the device
before placement, so the run was stopped. A second synthesis of a later
checkout gave 85,591 LUT4, 17,285 CCU2C and 207 DP16KD, and TRELLIS_COMB at
160 %, and that run was stopped as well. The checks
were therefore run on two cuts of the device with the real PLL, pins and
PCLK inputs. `partial_top` holds the PLL, reset control, SPI, time base and
ports A0 and B0 looped through the core. `lane_top` is the device top with
lanes 1 and 2 removed.

The partial run (`tests/cases/postroute/selftest.sh partial`, seed 1, 5 to
6 minutes) accepted 56 crossing groups, among them 12 FIFO pointers, 6
FIFO memories, 11 domain resets and the two tick buses. It was run with
nextpnr's default router and again with router2, which `flow/postroute.sh`
now uses (section 3). The figures of both runs are given in the following
table.

| Figure | router1 | router2 |
|---|---|---|
| c, RXC pin to tick synchronizer clock, A0 and B0 (ns) | 0.25, 0.25 | 0.25, 0.25 |
| a, PLL output to tick synchronizer data, A0 (ns) | 1.20 to 1.50 | 1.05 to 1.72 |
| a, PLL output to tick synchronizer data, B0 (ns) | 1.05 to 1.45 | 1.23 to 1.75 |
| Transfer error E, A0 and B0 (ns, limit 16) | 9.25, 9.20 | 9.47, 9.50 |
| Worst Gray bus skew (ns, limit 8) | 0.68 | 0.71 |
| TXC pattern data delay (ns) | 1.27 to 1.50 | 1.37 to 1.72 |
| Worst TXC setup and hold slack (ns) | 4.50, 3.27 | 4.28, 3.37 |
| Time snapshot data path (ns, limit 25) | 2.06 | 2.05 |
| Time command data path (ns, limit 16) | 1.89 | 1.79 |

Both runs fail with the same ten findings of one kind, of which two are
quoted here:

    FAIL logic ahead of synchronizer: u_port_a.u_mac.u_rx_fifo.u_r_far.meta.DI (core) from rx_a0
      merges 3 registers (u_port_a.u_mac.u_rx_fifo.u_r_far.d_LUT4_Z_C[1], u_port_a.u_mac.u_rx_fifo.w_lost,
      u_port_a.u_mac.u_rx_fifo.w_up_q)
    FAIL logic ahead of synchronizer: u_port_a.u_mac.u_tx_fifo.u_w_far.meta.DI (core) from tx
      merges 2 registers (u_port_a.u_mac.u_tx_fifo.fetch_LUT4_Z_D_LUT4_Z_1_D[0], ...[1])

In `tsn_async_fifo` the far-side release flags are synchronized from
combinational terms, `w_released = w_armed & ~w_lost & w_up_q` and
`r_accepting = (rstate == R_RUN)`. Both can glitch while their inputs
change together, and a glitch that is sampled releases the far side early.
The fix is a register for each term in its own domain ahead of `u_r_far`
and `u_w_far`. It is left to the owner of that file, so the test is listed
in the known failures.

Both runs also missed timing, which is outside these checks but was seen
in the logs. The router2 run gave:

    ERROR: Max frequency for clock   '$glbnet$a_rxc$TRELLIS_IO_IN': 61.98 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock                '$glbnet$clk_tx': 78.31 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock              '$glbnet$clk_core': 72.98 MHz (FAIL at 78.12 MHz)

The lane run (`tests/cases/postroute/selftest.sh lane`, router2, 36
minutes, TRELLIS_COMB at 51 %) first failed with 402 findings, 388 of them
"unlisted crossing" from the host RX FIFO into the tagger. The host FIFO is
one EBR in 36-bit mode, where port B reads all 36 bits on DOA and DOB, and
the checker had taken DOA as launched by the write clock on port A. The
checker now takes every DO pin of a 36-bit EBR from port B, and the fixture
gained a 512 x 36 EBR between two clocks, which the old checker reports as
an unlisted crossing. The lane run before and after that fix is compared in
the following table.

| Figure | Before | After |
|---|---|---|
| Crossing groups accepted | 79 | 79 |
| Unlisted crossings | 388 | 0 |
| Logic ahead of synchronizer | 14 | 14 |
| Transfer error E, A0 and B0 (ns) | 9.46, 9.26 | 9.46, 9.26 |
| Worst Gray bus skew (ns) | 1.75 | 1.75 |
| Worst TXC setup and hold slack, three ports (ns) | 4.38, 3.08 | 4.38, 3.08 |
| Time snapshot and command data paths (ns) | 2.96, 1.73 | 2.96, 1.73 |

The fourteen remaining findings all sit at the far-side release flags
(`u_r_far`, `u_w_far`) of the nine FIFOs of lane 0. Every clock but
ref missed its target in the lane run, tx at 52.16 MHz and core at 50.51 MHz.

The four-state run passed: 32,000 samples from 8 us, no unknown output, ID
0x50544E31. The run without reset was caught (a_led and b_led unknown in
every sample). The build and both runs take 9 to 11 minutes, most of it
in the Icarus compile, so the test is in the release suite only.

## 3 Limits

The following are not covered or are approximate.

- `flow/postroute.sh` places and routes on its own, with router2, because
  router1 still had 170,000 arcs to route after 9 minutes on the lane cut.
  Its routing is therefore not that of the release run in `flow/pnr.sh`.
  Checking the release routing needs the dump hook in that script.

- Cell delays come from constants, not from the timer: 0.46 ns clock to
  output and 0.40 ns per combinational cell. ODDRX1F setup and hold are
  taken as zero, as in nextpnr's model, which has no I/O timing.
- c excludes the input buffer from the RXC pad and a excludes the PLL
  output delay and phase compensation. nextpnr models the global network
  with near-constant delays, so c is 0.25 ns on every port. E is exact only
  to the accuracy of that model.
- A held-register crossing is accepted by the names of its sources. That
  its capture is enabled only by the synchronized toggle is not checked.
- The clock monitor event counter is held to 8 ns of bit skew, not the
  specification's 40 ns. Its code changes every RX cycle, so a skew longer
  than one RX period can put two changing bits into one ref sample.
- Level synchronizers carry no bound. That the levels change only while a
  port is disabled is a rule of the specification and is not checked here.
- The FIFO memory read is accepted by instance name. The pointer logic
  that keeps reads clear of the word being written is covered by the FIFO
  testbench, not by this check.
- Two synchronized crossings that the specification's crossing table does
  not list were found and accepted: the RX overflow event counter
  (`u_overflow_sync`, rx to core, Gray) and the FIFO write-side state
  (`u_open_sync`, `u_lost_sync`, `u_w_up`).
- The whole device and lanes 1 and 2 were not routed. The full run is in
  the release suite and fails until the design fits.
- The four-state run sees what Icarus sees: an X in an `if` condition takes
  the else branch, so X-optimism can hide an unknown inside the design. It
  checks the pins only, with the receive ports idle and all RX domains
  still held by their clock monitors (1 ms stable time).

## 4 Time base crossings

After the area cut of the time base (892a905) both cuts failed in the time
base. Its tx side read the core's set, step and seconds fields straight
into its adders under the command handshake, and Yosys had dropped the
names of most of those core registers, so the check could not match them
to the held-register rule:

    FAIL unlisted crossing: u_time.u_tx.entering_step.DI (tx) from core via
      u_time.want_set_TRELLIS_FF_DI_Q[2], u_time.want_set_TRELLIS_FF_DI_Q[3]
    FAIL Time snapshot data path 25.33 ns reaches 25.0 ns at
      u_time.u_core.state_TRELLIS_FF_Q_DI_..._CCU2C_S0_B0

The snapshot path ran from the held seconds through the 55-bit
shift-and-add of the core copy. Every held field is now copied into a
register of the far side with no logic between. The tx side copies set,
step and the set time in the cycle that finds the command toggle changed,
and the core copies the seconds and the restart flag at its latch. The
core's elapsed time starts at the latch age and takes the captured
nanoseconds from the conversion pair six cycles later, in place of that
cycle's increment, so the latch age grows to 65.6 ns. The held registers
carry keep, and the check now takes them only by their own names and fails
any held field read through a cell (`tb/unit/sys/held_check.sh`, which
passes on direct copies and catches an adder in front of the copy). The
elapsed time, seconds and product of the core copy lost their reset, so
their loads map onto the flops' synchronous set and reset.

Both cuts were routed again at be0fb14 with seed 1. The figures are given
in the following table, the earlier ones from the runs at cd3490b.

| Figure | partial, before | partial, after | lane, before | lane, after |
|---|---|---|---|---|
| Unlisted time base crossings | 122 | 0 | 122 | 0 |
| Time command path (ns, bound 16) | 2.01 | 2.01 | 2.06 | 2.84 |
| Time snapshot path (ns, bound 25) | 25.33 | 1.84 | 25.29 | 2.58 |
| Held registers checked, command and snapshot | 64, 231 | 178, 177 | 64, 231 | 178, 177 |
| Transfer error E, A0 and B0 (ns, limit 16) | 9.40, 9.28 | 9.77, 9.69 | 10.06, 9.67 | 9.52, 9.89 |
| clk_tx and clk_core (MHz, 125 and 78.125) | 128.55, 96.44 | 126.10, 103.34 | 124.38, 61.32 | 129.99, 62.13 |
| Other findings | 1 (snapshot) | 1,379 (core reset) | 1 (snapshot) | 8,856 (core reset) |

Neither test passes yet. Since 1860ba1 the core reset reaches its loads
through a DCCA, and the check takes every DCCA output for a clock, so the
asynchronous reset of each core register is reported:

    FAIL asynchronous reset crossing into a register outside a reset
      synchronizer: u_time.u_cvt.valid[0].LSR (core) from clock

With the DCCA read as a buffer when its input is driven by a slice cell, a
change that belongs to the owner of the check and is not committed here,
the same dumps give "68 crossing groups listed, all within bounds" and 95
for the lane cut, with Gray bus skew at most 0.93 ns and TXC setup and hold
slack at least 4.49 and 3.20 ns. Both tests stay in the known failures
for that reason. The lane cut's clk_core path runs from recovery into the
host queue's page pool, outside the time base.

`bash scripts/unit_area.sh` gave the following figures.

| Unit | LUT4 | CCU2C | LUT sites | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| tsn_timebase, cd3490b | 812 | 440 | 1,724 | 1,637 | 8 | 0 |
| tsn_timebase, be0fb14 | 714 | 440 | 1,626 | 1,800 | 8 | 0 |
| tsn_time_tx, cd3490b | 239 | 139 | 517 | 512 | 0 | 0 |
| tsn_time_tx, be0fb14 | 239 | 139 | 517 | 626 | 0 | 0 |
| tsn_time_core, cd3490b | 276 | 152 | 580 | 391 | 0 | 0 |
| tsn_time_core, be0fb14 | 199 | 152 | 503 | 440 | 0 | 0 |

Out of context (`flow/ooc.sh`, tx at 166 MHz and core at 104 MHz) the time
base at be0fb14 reached 183.55, 179.47 and 172.86 MHz tx and 146.89,
147.56 and 135.52 MHz core with seeds 1 to 3. Its cross-domain paths were
1.45 to 1.64 ns, against 4.16 and 5.47 ns at 41368d5.

Not covered: seeds other than 1 for the cuts and the whole device. The
four-state run (rel_fourstate_after_reset) fails at be0fb14 before it
simulates, because its cell models have no DCCA since 1860ba1. With a
DCCA model that passes CLKI when CE is high added to the models in a local
copy of the script, not committed, it passed at be0fb14 with the core
copy's unreset registers: 32,000 samples from 8 us, no unknown output, ID
0x50544E31, and the run without reset was caught.
