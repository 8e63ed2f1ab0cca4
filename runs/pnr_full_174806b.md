# pnr_full_174806b.md - lane bands in the pin plan, first routed device

The netlist of `make synth` at cd3490b (the RTL of 622f520, the core reset
on a primary clock network and the netlist pass of scripts/netlist_tune.py)
was placed and routed six times side by side with `flow/pnr.sh` (static
placer, router2), four times with the pin plan of the earlier runs and
twice with the pin plan of 174806b, which stacks the lanes in horizontal
bands. Two of the runs set router2's bounding-box margin through the
netlist's `settings` (`router2/bbMargin/x` and `/y`).

## Packing

The netlist pass disconnects 641 CCU2C carry-outs that nothing reads and
ties 983 constant address bits of distributed RAM to live address bits, so
nextpnr adds 641 fewer feed-out carry cells and routes 4,915 fewer ground
pins. The core reset leaves the fabric for a DCCA.

| Netlist | TRELLIS_COMB | Ground pins | Largest fabric net |
|---|---:|---:|---|
| 3ffb535, as before | 68,582 (82 %) | 5,450 | core reset, 23,571 loads |
| cd3490b, pass and DCCA | 67,287 (80 %) | 535 | tx reset, 1,729 loads |

## Routing

In the old pin plan lanes 1 and 2 cross: A1 sits at the bottom left and B1
at the top right, A2 at the top left and B2 at the bottom right. In the new
plan each lane's A and B data pins are at the same height (rows 14 to 20,
50 to 71 and 77 to 83). The placed wirelength fell from 578,595 to 504,793
at the same point of the annealer, and router2 converged on both runs.

| Run | Pins | Seed | Margin | Lowest overuse (iteration) | End |
|---|---|---:|---:|---:|---|
| a | crossing | 1 | 3 | 3,678 (20) | rising, stopped at 21 |
| b | crossing | 1 | 8 | 2,272 (22) | stopped at 22 |
| c | crossing | 1 | 16 | 2,805 (17) | stopped at 17 |
| d | crossing | 2 | 8 | 1,507 (20) | rising, 2,264 at 29 |
| e | bands | 1 | 3 | 0 (146) | routed, router2 973 s |
| f | bands | 1 | 8 | 0 (130) | routed, router2 978 s |

Each run took about 53 minutes with the machine loaded. Run e's overuse
went 84,981, 596, 108, 35, 13 and 3 at iterations 1, 20, 40, 60, 100 and
140. The margin made no clear difference, as router2 widens the box of a
failing net by itself every third failure.

![placement of run e](pnr_full_174806b.png)

Lane 0 (purple) holds the top band, lane 1 (blue) the middle and lower
left, lane 2 (orange) the lower right. The time base (magenta) sits left of
the centre.

Two more runs with the band pins, seeds 2 and 3, followed. Seed 2
converged at iteration 171 (83,201, 55, 4 and 1 overused wires at
iterations 1, 40, 80 and 160) with clk_core at 51.30, clk_tx at 80.48 and
b_rxc[1] at 107.72 MHz. Seed 3 did not: 8,373 overused wires at iteration
60 and rising, and it was stopped.

## Clock nets left unrouted

Run e is not a valid image. Its routed crossing check stopped at once with
"5 nets are not routed": clk_core, clk_ref, a_rxc[0], a_rxc[2] and the core
reset. nextpnr-ecp5 0.11 lets a global net whose loads include anything
other than flip-flop, distributed-RAM or I/O-register clocks take only
primary networks 0 to 7. Here twelve nets qualify (nine RX clocks and
clk_core clock EBRs, clk_ref feeds the PLL, the reset feeds LSR pins), and
nets that do not qualify also take the lowest free network, so eight nets
were routed on networks 0 to 8 and the rest were skipped without a
message. router2 leaves every promoted net to the global router, so they
stayed unrouted, and the timing report did not notice. The runs of the
earlier records had the same thirteen clocks and must be read with this
in mind.

The same placement was routed again as run i with a first version of
flow/route_globals.py, which routed clk_core (53,419 pips), clk_ref,
a_rxc[0] and a_rxc[2] on networks 9 to 12 after routing, but found no path
from networks 13 to 15 to the core reset's LSR pins. Networks 8 to 15 reach
LSR pins only in some tiles (the fixture's reset took network 15, the lane
cut's only network 7), and nextpnr gives networks 0 to 7 to the first eight
clocks it takes, never to a DCC of the design's own. The core reset went
back to fabric routing at 25ea0e7.

flow/route_globals.py now routes skipped nets after routing on a free
network, in the same way as nextpnr's global router, with the taps and
spines of the Trellis database; networks 8 and up reach EBR clock pins. Its
fixture (tests/cases/route_globals) shows nextpnr skipping two of ten EBR
clocks, the script routing them, the bitstream packing, three nets that
nextpnr routed routed again with exactly the same wires, and a wrong tap
table caught.

## Timing of run e

Timing was reported with the five nets unrouted; nextpnr's timing does not
use the global network's delays, so the figures stand as estimates of the
data paths.

| Clock | Target MHz | Run e MHz |
|---|---:|---:|
| clk_core | 78.125 | 49.70 |
| clk_tx | 125 | 92.37 |
| b_rxc[2] | 125 | 121.45 |
| other RX clocks | 125 | 125.87 to 159.39 |
| clk_ref | 25 | 65.20 |

No hold violation was reported. The core's worst path runs from lane 1's
report generator through the host path mux into the host queue's page
count RAM, 2.73 ns of logic and 17.39 ns of routing, 7.97 ns of it on one
net that detours around the congestion.

## Not checked

No crossing check, timestamp check or bitstream of a fully routed device
exists from these runs; the bitstream of run e packed but lacks five clock
nets.
