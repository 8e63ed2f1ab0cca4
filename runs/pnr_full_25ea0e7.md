# pnr_full_25ea0e7.md - whole device after the area passes and the carry mapping

The netlist of `make synth` at 25ea0e7 holds the third area passes of the
scheduler and recovery, the time base's new crossings and the carry-chain
mapping of flow/carry_map.v, with the core reset back in the RTL as a plain
fabric net. It was placed and routed with `flow/pnr.sh` (static placer,
router2) on the band pin plan of 174806b, with four versions of the netlist
pass (scripts/netlist_tune.py) applied to the same mapped netlist.

## Packing

| Netlist | LUT sites (Yosys) | TRELLIS_COMB after packing |
|---|---:|---:|
| 3ffb535, start of the routing work | 62,032 | 68,582 (82 %) |
| cd3490b (runs/pnr_full_174806b.md) | 62,019 | 67,287 (80 %) |
| 25ea0e7, carry mapping and its netlist pass | 57,818 | 60,690 (72 %) |

The carry mapping starts every chain on a half that generates its own carry
and ends odd-width chains on a spare half, so nextpnr adds 9 feed-in and 109
feed-out carry cells instead of 917 of each (runs/carry_chains.md).

## Routing

| Runs | Core reset | Seeds | Result |
|---|---|---|---|
| m4 | one fabric net, 23,571 LSR loads | 1 to 4 | no run converged: least overuse 70, 277, 169 and 197 wires, then rising |
| m4s | split by the netlist pass into 30 nets (and the tx reset into 9) | 1 to 4 | no run converged: least overuse 488, 553, 741 and 318, then rising |
| m4d | on a DCC inserted by the netlist pass | 1, 2 | seed 2 converged at iteration 141; seed 1 rose to 458 at iteration 177 |
| m5d | as m4d, RTL with the host-path register slice (f143d26) | 1, 2 | neither converged: 1,106 and 2,105 overused wires at iterations 80 and 90 |

Together with runs/pnr_full_174806b.md, routing has converged on four of
eight runs with the core reset on a primary network and on none of eight
with it on fabric routing, split or not. Fewer logic cells (72 % against
80 %) did not make up for the fabric reset.

## The core reset on a primary network

nextpnr-ecp5 takes its global nets in the order of an internal table, gives
networks 0 to 7 to the first eight and skips the rest when they also drive
logic or EBR pins. Only networks 0 to 7 reach LSR pins in every tile. The
netlist pass inserts the DCCs itself and writes the reset's last, which
should have put it first; in run m4d seed 2 nextpnr routed ten nets on
networks 0 to 9 and skipped the reset and the A and B receive clocks, because
the packer reorders the table as it removes cells. flow/route_globals.py
routed the receive clocks on networks 15 and 14 and found no path to the
reset's LSR pins from networks 10 to 13, so the run stopped without a
routed design. Run m4d seed 2 showed:

    routing clock net $frontend$122764 using global 0
    ...
    routing clock net clk_tx$global using global 9
    route_globals: b_rxc$global routed on network 15, 796 pips
    route_globals: a_rxc$global routed on network 14, 823 pips
    route_globals: u_reset...$global cannot be routed on any free network [13, 12, 11, 10]

The estimates of that run, with the skipped nets unrouted, were clk_core
49.96 MHz (78.125), clk_tx 82.76 MHz (125), and 117.73 to 124.04 MHz on
three RX clocks (125).

route_globals.py now moves a clock from one of networks 0 to 7 to a free
network, which reaches its EBR and flip-flop clock pins, and routes the
reset there (2ab1988).

## Routed device

The same netlist and seed were routed again with that script (run m4d seed
2 again, deterministic: router2 converged at iteration 141 as before).
Placement took about 24 minutes, router2 582 s and the whole run 35
minutes, with one other run beside it. Seed 2 is now the committed seed of
`make pnr`. The script routed the four skipped nets:

    route_globals: b_rxc$global routed on network 15, 796 pips
    route_globals: a_rxc$global routed on network 14, 823 pips
    route_globals: g_lane[2].u_lane.h_rxc$global moved from network 4 to 13, 574 pips
    route_globals: u_reset.u_core_sync.chain_TRELLIS_FF_DI_Q_LUT4_D_Z$global routed on network 4, 38033 pips
    route_globals: clk_core$global routed on network 12, 53710 pips

No net is left unrouted, ecppack packed the bitstream, no hold violation
was reported, and the routed crossing check passed: 247 crossing groups
listed, all within their bounds, the time command and snapshot paths at
2.05 ns and below against 16 and 25 ns, and the TXC pattern of all nine
ports within its window. The timestamp transfer error was 9.42 to 11.21 ns
against 16 ns.

| Clock | Target MHz | Routed MHz |
|---|---:|---:|
| clk_core | 78.125 | 49.96 |
| clk_tx | 125 | 82.76 |
| b_rxc[0] | 125 | 117.73 |
| h_rxc[0] | 125 | 124.04 |
| a_rxc[0], a_rxc[1], a_rxc[2] | 125 | 136.78, 138.16, 161.97 |
| b_rxc[1], b_rxc[2] | 125 | 137.46, 134.25 |
| h_rxc[1], h_rxc[2] | 125 | 142.43, 164.53 |
| clk_ref | 25 | 65.60 |

| Resource | Used | Of |
|---|---:|---:|
| TRELLIS_COMB | 60,698 | 83,640 |
| TRELLIS_FF | 38,587 | 83,640 |
| TRELLIS_RAMW | 1,361 | 10,455 |
| DP16KD | 204 | 208 |
| MULT18X18D | 2 | 156 |
| DCCA | 14 | 56 |
| TRELLIS_IO | 142 | 365 |

![placement of the routed run](pnr_full_25ea0e7.png)

The core clock's worst path (20.02 ns, 3.00 ns of logic) runs from lane
0's recovery output through the host-path merge into the host queue's page
counters, with 8.44 ns on one detoured net; f143d26 puts a register slice
there, which raised the lane cut from 63.89 to 73.46 MHz, but it is not in
this netlist. The tx clock's worst path (12.08 ns, 11.06 of routing) is a
completion FIFO's write-side reset: Yosys merges the nine MACs' identical
synchronizers into one that reaches the LSR pins of every MAC.

## Not checked

Only seed 2 of this netlist was routed to the end; seeds 1, 3 and 4 of the
release requirement are not reported for it, and the RTL with the register
slice (f143d26) has not been routed on the whole device (its two runs did
not converge).
