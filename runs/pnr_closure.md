# pnr_closure.md - whole-device timing closure attempts

Each attempt below is a netlist of `make synth` placed and routed by
`flow/pnr.sh` (static placer, router2, the floorplan of flow/floorplan.py,
route_globals.py and the second analysis of retime.py), with its cause, its
fix and its result. The targets are clk_core 78.125 MHz, clk_tx 125 MHz and
the nine RX clocks 125 MHz, on the committed seed (2) and one of seeds 1, 3
and 4, setup and hold.

## Starting point

With the merged core reset on a primary network and the floorplan, the RTL
of f143d26 routed on seeds 1 to 4 at clk_core 61.39 to 63.07 MHz and clk_tx
88.15 to 96.45 MHz (runs/pnr_floorplan.md). Its worst paths crossed from one
lane's band to another through registers that Yosys had merged across the
lanes (a scheduler's copy of the time, a completion FIFO's reset
synchronizer). That core reset drove 23,070 LSR pins from one net.

## Attempt 1: local reset registers and clock buffers in the RTL

Cause addressed: merged reset synchronizers, one of which was the tx
clock's worst path, and a core reset that routed only on a primary network
placed there by a netlist pass.

Fix: every unit takes each domain reset through a local register of its
own, kept apart in synthesis (1153a08), the DCCAs are instantiated in the
RTL, and the data registers of the MACs, time base, register decoders, gate
engine, report generator and SPI slave lost their reset (2e60ee4). The
netlist of make synth at 238e4e5 also holds the EBR moves (6051ee9) and the
gate engine fix (ee7901d), but not the new selection.

| Figure | 238e4e5 |
|---|---:|
| LUT sites (make synth) | 58,931 (70.5 %) |
| Flip-flops | 39,675 |
| DP16KD | 195 |
| Placement estimate, clk_core, seed 1 / 2 | 57.24 / 57.94 MHz |
| Placement estimate, clk_tx, seed 1 / 2 | 94.26 / 94.59 MHz |
| Wirelength after placement, seed 1 / 2 | 429,412 / 433,696 |

Result: router2 converged on neither seed.

    seed 1  least overuse 19 wires at iteration 211, 2,811 at iteration 390, stopped
    seed 2  least overuse 101 wires at iteration 63, 2,160 at iteration 115, stopped

This repeats what runs/reset_local_2e60ee4.md saw without the floorplan
(least overuse 574, then rising) and what runs/pnr_full_25ea0e7.md saw for
every run with the core reset on fabric routing (0 of 8). The one
difference from the floorplan runs of f143d26, which converged on four
seeds of four, is that about 28,000 flip-flops now take their reset from
376 fabric nets instead of one primary network. The next attempt removes
the reset from the data registers of the remaining units, which hold most
of the pins on the local nets.

## Attempt 2: data registers without reset in every unit, new selection

Cause addressed: the pins on the local reset nets. After attempt 1 the
schedulers, queues, recovery and tagger still reset about 14,800 data
registers.

Fix: the queues, recovery and tagger reset only their control registers
(74c7a55), and the new selection (bf8bdb3) gives its data registers no
reset. The netlist of make synth at 72205a0 also holds the selection that
ranks every class in every core cycle, which grew each scheduler by about
1,150 LUT sites.

| Figure | 238e4e5 (attempt 1) | 72205a0 (attempt 2) |
|---|---:|---:|
| LUT sites (make synth) | 58,931 (70.5 %) | 65,349 (78.1 %) |
| TRELLIS_COMB after packing | not packed | 68,365 |
| Flip-flops | 39,675 | 43,368 |
| Flip-flops on LSR nets | 28,126 | 23,359 |
| Of those, on local reset nets | 19,719 | 13,809 |
| LSR nets | 364 | 592 |
| Placement estimate, clk_core, seeds 1 to 4 | 57.24, 57.94 (1, 2) | 56.31, 54.78, 52.14, 52.73 |
| Placement estimate, clk_tx, seeds 1 to 4 | 94.26, 94.59 (1, 2) | 90.04, 84.13, 89.47, 88.90 |
| Wires in use at router2's first iterations | about 1.28 million | about 1.39 million |

Result: router2 did not converge on seeds 1, 3 and 4, which were stopped
once their overuse had passed 1,500 wires and was still rising. Seed 2 was
still running when this record was written.

    seed 1  least overuse 612 at iteration 39, 1,847 at iteration 66
    seed 3  least overuse 373 at iteration 50, 1,554 at iteration 76
    seed 4  least overuse 328 at iteration 59, 1,619 at iteration 88
    seed 2  60 at iteration 120, falling slowly

Fewer reset pins did not make up for a design 6,400 LUT sites larger. The
placement estimates fell with it, and router2 started from about 110,000
more wires in use than in attempt 1. Yosys also turned the zeroing that the
data registers lost into synchronous resets on LSR pins driven by unit
logic, so the LSR nets rose from 364 to 592. Two flip-flops of a slice
share one clock, clock enable and LSR, so each new LSR net splits slices.

## Attempt 3: register copies and small synchronous clears, release run

Cause addressed: registers that one source drove into several lane bands
(the worst core and tx paths of every routed run of f143d26), and the
LSR nets that Yosys made from the data registers' clears. nextpnr-ecp5
places the eight flip-flops of a logic tile only with one clock and one
LSR signal, so each of the 592 LSR nets of attempt 2 took whole tiles'
flip-flop sites, and 258 of the synchronous ones held fewer than eight
flip-flops.

Fix: the per-unit register copies (2ae81e3 to ff28cb6: the tick bus per
MAC, the converted time per lane, the tagger's word per port, each
scheduler's time), and flow/synth.tcl building the clears of synchronous
reset nets under eight flip-flops into the logic (0abc334). This attempt
is the place-and-route part of the release run of 0abc334: make release
from a clean clone, seeds 1 to 4 and the seed 2 of rel_postroute_full side
by side with the other release tests, each watched by flow/route_watch.py.

| Figure | 72205a0 (attempt 2) | 0abc334 (attempt 3) |
|---|---:|---:|
| LUT sites (make synth) | 65,349 (78.1 %) | 65,816 (78.7 %) |
| TRELLIS_COMB after packing | 68,365 | 68,832 (82 %) |
| Flip-flops | 43,368 | 43,716 |
| LSR nets | 592 | 337 (63 local, 157 synchronous of 8 or more flip-flops) |
| Flip-flops paired with a LUT by the packer | not read | 22,187 of 43,716 |
| Placement estimate, clk_core, seeds 1 to 4 | 56.31, 54.78, 52.14, 52.73 | 63.56, 64.57, 52.41, 63.41 |
| Placement estimate, clk_tx, seeds 1 to 4 | 90.04, 84.13, 89.47, 88.90 | 89.47, 85.14, 86.18, 86.19 |
| Placer wirelength before and after legalising, seed 2 | not read | 426,990 and 561,965 (final 481,733) |
| Wires in use at router2's first iteration, seed 2 | about 1.39 million | 1,292,852 |
| Lane logic inside its band, seed 2 (lane 0, 1, 2) | not read | 90.5, 80.3, 93.6 % |

Result: router2 converged on no seed. route_watch.py stopped each run once
its overuse had grown past four times its least:

    seed 1  least overuse 779 at iteration 40, 3,332 at iteration 77, stopped
    seed 2  least overuse 823 at iteration 35, 3,441 at iteration 65, stopped
    seed 3  least overuse 789 at iteration 49, 3,230 at iteration 83, stopped
    seed 4  least overuse 1,375 at iteration 34, 6,027 at iteration 65, stopped

The seed 2 run of rel_postroute_full, on the same netlist and seed,
followed the same course and was stopped at the same iteration. The
placement estimates rose by about 10 MHz for clk_core on three seeds, so
the copies shortened the paths that crossed the bands, but the routing
started from about as many wires as attempt 1 and its least overuse was
higher than in attempts 1 and 2. Legalising raised the placer's
wirelength by 129,199 to 134,975 (about 31 %), and half the flip-flops are
not paired with the LUT that drives them, so their D inputs take general
routing. The cuts of the release run route: the partial cut meets every
clock (clk_core 86.14, clk_tx 135.35 MHz, 66 crossing groups within
bounds, timestamp error 9.45 and 10.13 ns), and the lane cut meets every
clock but clk_core (69.57 MHz against 78.125; clk_tx 133.26 MHz, 95
crossing groups within bounds). The lane cut's worst core path is the
port status: port_up of tsn_mac is the AND of the port enable, the RX
FIFO's read side running and the TX FIFO's write side running, unregistered,
and it runs from the MAC at X93 through two LUTs into the egress page
pool's pop logic at X30 (14.37 ns, 12.25 of them routing).

![placement of attempt 3, seed 2](pnr_closure_0abc334.png)

The picture is seed 2 of the same netlist placed again outside the release
run, from the placement that flow/floorplan.py now writes before routing
(the placer's wirelength after legalising, 561,965, is the same). Lane 0
(red) holds the top band, lane 1 (green) the middle and lane 2 (blue) the
bottom; the time base (purple) sits in and below the central region.

Where the routing failed: router2's congestion maps of seed 2 (the same
netlist and seed placed and routed again with `--router2-heatmap`, which
followed the same course to 3,441 wires at iteration 65) put 703 of 1,646
overused wire counts at iteration 35, and 4,897 of 6,470 (76 %) at
iteration 64, in the scheduler and egress queue of lane2's B port. The
hottest tiles lie in columns 101 to 117 and rows 65 to 75, the bottom right
corner of the die. flow/floorplan.py placed each lane's EBRs from left to
right in name order, the A port's first and the B port's last, so the A
port's MAC FIFOs took the outermost sites and its gate lists the innermost,
but the B port's gate lists took the outermost sites at column 116 and its
MAC FIFOs the innermost. Each B scheduler, about 4,550 LUTs, was pulled
against the right edge of the die.

## Attempt 4: B port's EBRs mirrored, release run

Cause addressed: the B schedulers pressed into the right edge of the die by
their gate-list EBRs on the outermost sites, where attempt 3's routing
congestion lay.

Fix: flow/floorplan.py orders the B port's EBRs from the right edge inwards
(MAC FIFOs, egress queue, gate lists), the mirror of the A port's (03cfd99).
The netlist is that of attempt 3; only the floorplan changed. This attempt
is the place-and-route part of the release run of 03cfd99, as in attempt 3.

| Figure | 0abc334 (attempt 3) | 03cfd99 (attempt 4) |
|---|---:|---:|
| Placement estimate, clk_core, seeds 1 to 4 | 63.56, 64.57, 52.41, 63.41 | 66.72, 61.21, 62.02, 61.72 |
| Placement estimate, clk_tx, seeds 1 to 4 | 89.47, 85.14, 86.18, 86.19 | 90.04, 87.80, 90.04, 82.65 |
| Placer wirelength after legalising, seeds 1 to 4 | 561,725, 561,965, 558,634, 556,582 | 557,029, 556,084, 555,774, 556,807 |
| Wires in use at router2's first iteration, seed 2 | 1,292,852 | 1,290,720 |
| Least overuse (iteration), seeds 1 to 4 | 779 (40), 823 (35), 789 (49), 1,375 (34) | 604 (53), 290 (73), 985 (32), 688 (43) |
| Lane logic inside its band, seed 2 (lane 0, 1, 2) | 90.5, 80.3, 93.6 % | 90.1, 80.8, 92.3 % |

Result: router2 converged on no seed. route_watch.py stopped each run:

    seed 1  least overuse 604 at iteration 53, 2,436 at iteration 93, stopped
    seed 2  least overuse 290 at iteration 73, 1,578 at iteration 130, stopped
    seed 3  least overuse 985 at iteration 32, 4,271 at iteration 74, stopped
    seed 4  least overuse 688 at iteration 43, 2,778 at iteration 82, stopped

The least overuse fell on three seeds of four, and seed 2 came within 290
wires, the closest of any run since the local resets; the placement and
the wirelength changed little. The seed 2 run of rel_postroute_full
followed the same course. No heatmap of this attempt was taken.

![placement of attempt 4, seed 2](pnr_closure_03cfd99.png)

The picture is seed 2 of the release run, drawn from the placement written
before routing.

## Next attempt

Four attempts are recorded, and the release goes on with the clocks missed
(README known issue 1). The causes found and not yet fixed:

- The design is 82 % of the device's LUT sites after packing, 7,855 LUT
  sites more than the RTL of f143d26, which routed on four seeds of four.
  The selection rework took about 6,900 of them; narrower compares against
  a saturated slack would return part of it. The congestion of attempt 3
  lay in a scheduler, the largest unit of a port.
- The control registers still reset from 63 fabric nets of up to 1,141
  pins, and the schedulers' selection and accounting still reset some data
  registers. Attempt 1 did not converge at f143d26's size once the reset
  left the primary network.
- Half the flip-flops are not paired with the LUT that drives them after
  packing, and legalising adds about 31 % to the placer's wirelength.
- port_up left each MAC unregistered and reached the queue, scheduler and
  host queue of its lane. It is registered in the MAC since 9b2e77b, and
  the lane cut of 12f6bb1 is limited elsewhere (runs/release_12f6bb1.md).

## Not checked

No attempt produced a routed whole device, so no clock figure, hold check,
crossing check or timestamp error of the whole device exists for the RTL of
238e4e5 or later; the cuts of 0abc334 above are the routed figures of the
current RTL.
The floorplan runs of f143d26 (runs/pnr_floorplan.md) remain the latest
routed whole device. The runs have no placement picture, because
flow/pnr.sh writes the design only after routing.
