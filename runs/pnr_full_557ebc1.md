# pnr_full_557ebc1.md - first placement and routing attempts of the whole device

After the unit rewrites (runs/area_557ebc1.md) the design fits the
LFE5U-85F. The netlist of `make synth` at 557ebc1 (62,657 LUT sites, 74.9 %)
was placed and routed with the committed flow on seeds 1 to 4 side by side:

    bash flow/pnr.sh build/pnr/seedN N NETLIST

The flow runs nextpnr-ecp5 0.11.1 with the static placer and router2. The
machine carried other work at a load of 15 to 28 during the runs, so the
times below are long.

## Packing and placement

nextpnr packed the design into the cells below.

    Info: 	              DP16KD:     204/    208    98%
    Info: 	          MULT18X18D:       2/    156     1%
    Info: 	             EHXPLLL:       1/      4    25%
    Info: 	                DCCA:      13/     56    23%
    Info: 	          TRELLIS_IO:     142/    365    38%
    Info: 	          TRELLIS_FF:   39325/  83640    47%
    Info: 	        TRELLIS_COMB:   69239/  83640    82%
    Info: 	        TRELLIS_RAMW:    1439/  10455    13%

The static placer found the logic above its own density target:

    Info: ⌁   group COMB pre-spacer utilisation 82.78% (target 70.00%)

Placement took about 36 minutes on each seed. Thirteen global clocks were
promoted, as planned. The placer's estimate of each clock is given in the
following table, in MHz.

| Clock        | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------------|-------:|-------:|-------:|-------:|-------:|
| clk_core     | 78.125 | 54.59  | 47.77  | 43.10  | 44.17  |
| clk_tx       | 125    | 78.06  | 63.90  | 61.12  | 64.48  |
| clk_ref      | 25     | 60.08  | 64.78  | 61.39  | 71.05  |
| a_rxc[0]     | 125    | 154.06 | 157.51 | 140.25 | 133.60 |
| a_rxc[1]     | 125    | 135.26 | 172.98 | 145.01 | 167.28 |
| a_rxc[2]     | 125    | 144.43 | 127.44 | 163.27 | 116.21 |
| b_rxc[0]     | 125    | 126.41 | 134.88 | 128.32 | 125.28 |
| b_rxc[1]     | 125    | 115.05 | 114.26 | 114.12 | 123.26 |
| b_rxc[2]     | 125    | 153.89 | 150.49 | 133.89 | 148.63 |
| h_rxc[0]     | 125    | 197.63 | 163.40 | 149.52 | 161.39 |
| h_rxc[1]     | 125    | 82.24  | 128.52 | 132.54 | 177.68 |
| h_rxc[2]     | 125    | 129.90 | 147.95 | 130.17 | 90.21  |

## Routing

router2 brought the overused wires down from about 54,000 to a few hundred
and then lost them again. Seed 1 reached 684 at iteration 32 and seed 4
1,161 at iteration 27:

    seed 1  iter=2 overused=54382  iter=12 overused=2796  iter=22 overused=859
            iter=32 overused=684   iter=42 overused=824   iter=52 overused=2593
            iter=59 overused=5301
    seed 4  iter=2 overused=54267  iter=12 overused=3444  iter=22 overused=1212
            iter=27 overused=1161  iter=37 overused=1955  iter=47 overused=5807

Seeds 2 and 3 followed the same course more slowly and were stopped at
iterations 19 and 30 to give the machine to seeds 1 and 4. Seeds 1 and 4
were stopped after about 40 minutes of routing, at iterations 59 and 48,
with the overuse still rising. No routed timing, hold check, crossing check,
picture or bitstream came from these runs.

## Cause

The logic is at 82 % of the TRELLIS_COMB cells after packing, against the
architecture's 61 %, and 204 of the 208 block RAMs are used, so every EBR row
carries its full set of address and data nets. The placer could not reach
its 70 % density target. In router2 the cost of an arc weighs congestion
against delay by the arc's criticality, and with the core clock at about
55 MHz against 78 MHz most arcs of the core domain are critical, so their
congestion weighs little. The overuse grew in the iterations after the
first low point, which fits that reading. It was not confirmed by a heat
map.

The placer's critical paths were not printed, because nextpnr prints them
only after routing. The earlier cut of lane 0 (runs/postroute_checks.md)
showed two full-device paths that were fixed before these runs: the
register bus from the SPI slave to the units (now registered at each
decoder, with a copy of the request per target) and the tx reset release
(now a synchronizer in each MAC, after 557ebc1).

## What followed

The runs on the netlist of the final RTL, with the committed flow, with
timing-driven placement and routing turned off, and with the heap placer at
a 65 % density, are recorded in pnr_full_3ffb535.md. None of them routed
either.
