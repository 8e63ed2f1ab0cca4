# pnr_full_3ffb535.md - placement and routing of the final RTL

The netlist of `make synth` at 3ffb535 (62,032 LUT sites, 74.2 %, 37,821
flip-flops, 15 min 46 s) holds the RTL of every later commit of this
record except one constant of the selection unit (622f520, the refill wait
of four cycles instead of three). It differs from the first attempts
(pnr_full_557ebc1.md) by each MAC's own tx reset synchronizer and the gate
engine's second area pass. Five runs were made on it side by side, with the
machine also running tests and the first attempts at a load of 15 to 28.

| Run | Placer                      | Timing-driven | Seed | clk_core estimate | clk_tx estimate |
|-----|-----------------------------|---------------|-----:|------------------:|----------------:|
| A   | static (flow/pnr.sh)        | yes           | 1    | 44.45 MHz         | 75.15 MHz       |
| B   | static, router2 heat map    | no            | 1    | 39.69 MHz         | 74.76 MHz       |
| C   | heap, density 0.65          | yes           | 1    | 48.09 MHz         | 67.58 MHz       |
| D   | heap, density 0.65          | yes           | 2    | 47.77 MHz         | 69.24 MHz       |
| E   | static, placement only      | yes           | 1    | 44.45 MHz         | 75.15 MHz       |

Run E wrote the placed design, from which the picture below was drawn with
scripts/placement_png.py (lane 0 green, lane 1 blue, lane 2 orange, time
base cyan, reset, SPI, system registers and MDIO near the centre). Its
placer estimates for every clock were:

    clk_core 44.45 (78.12)  clk_tx 75.15 (125)  clk_ref 61.39 (25)
    a_rxc[0] 117.94  a_rxc[1] 163.53  a_rxc[2] 116.21   (125)
    b_rxc[0] 160.36  b_rxc[1] 110.73  b_rxc[2] 143.33   (125)
    h_rxc[0] 154.44  h_rxc[1]  90.13  h_rxc[2] 194.40   (125)

![placement of run E](pnr_full_3ffb535.png)

## Routing

The overused wires of each run are given in the following table, at the
lowest point and where the runs were stopped together, after about 40
minutes of routing for run A, 20 for run B and 15 for runs C and D.

| Run | Lowest overuse (iteration) | Last overuse (iteration) |
|-----|---------------------------:|-------------------------:|
| A   | 4,479 (17)                 | 15,179 (31)              |
| B   | 3,687 (17)                 | 10,517 (29)              |
| C   | 9,081 (12)                 | 10,733 (17)              |
| D   | 6,199 (14)                 | 8,030 (20)               |

Every run turned upward after its lowest point, as in the first attempts,
and the lower density of runs C and D left more overuse at each iteration,
not less. Run A, the committed flow, did worse than the same seed on the
netlist of 557ebc1 (684 overused wires at iteration 32).

## Congestion

Run B wrote router2's congestion maps. At its 19th iteration 7,944 units of
overuse were spread over 4,838 nets, so the congestion is broad rather than
one net's. The largest single share, 74, was the core reset after its
inverting LUT, which drives the reset of most of the core's 30,000
flip-flops as one net. The time base's handshake reset, the lane decoder's
read data and the gate engine's carry chains followed with 13 to 16 each.
Summed over blocks of the die the overuse sat in one band left of the
centre, where the three lanes interleave.

The picture shows why. Each lane spans the die from its A ports on the left
to its B ports on the right, and the placer has broken the three lanes into
interleaved patches, so the nets of one lane cross the patches of the
others. Nothing in the flow constrains a lane to a region.

## Causes and next steps

The logic fills 82 % of the TRELLIS_COMB cells after packing against the
architecture's 61 %, and 204 of 208 EBRs. Neither a timing-blind router
(run B) nor a lower placement density (runs C and D) made router2 converge
in the time given. The next steps follow from the figures:

1. Logic toward the estimates: the scheduler (3,878 LUT sites per port
   against 1,700) and recovery (2,356 against 1,600) first.
2. A floorplan that gives each lane a horizontal band from its A bank to its
   B bank, through nextpnr's region constraints.
3. A reset tree: a synchronizer per unit in the core domain, as each MAC
   already has for tx, so no reset net spans the die.
4. The paths behind the placer's estimates of 40 to 48 MHz for the core
   clock, which nextpnr reports only after routing.

## Not checked

No run routed, so there is no routed Fmax, hold figure, routed crossing
check or bitstream, and the critical paths were not printed.

## Lane cut on the final RTL

The cut of the device to lane 0, the time base and the system block
(`rel_postroute_lane`, tests/cases/postroute/lane_top.sv) routed at 892a905
with the final RTL, about a third of the design. Its routed clocks were:

    ERROR: Max frequency for clock                '$glbnet$clk_tx': 124.38 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock              '$glbnet$clk_core': 61.32 MHz (FAIL at 78.12 MHz)

The core clock was 49.63 MHz on the same cut at 5f8b18f, before the
register decoders copied the request per target. Its worst path now runs
from recovery's output stage through the frame length arithmetic into the
host queue's page-count RAM, 3.53 ns of logic and 12.77 ns of routing, so
the interface from recovery to the host queue needs a register. The
routed crossing check failed on this cut as on the partial one, with the
same 122 time-base crossings and the snapshot path at 25.29 ns. The
timestamp transfer error was 10.06 ns on rx_a0 and 9.67 ns on rx_b0,
within 16 ns.
