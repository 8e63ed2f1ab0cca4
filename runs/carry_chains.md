# carry_chains.md - carry chains without feed-in cells, compares in LUTs

## 1. Cause

nextpnr-ecp5 0.11.1 packs constants before carries. A CIN that Yosys ties
to 0 or 1 is then a pin on the ground or supply net, and the chain splitter
treats every chain start with a connected CIN as fed from fabric: it puts a
feed-in CCU2C in front of it (INIT0 0x000A, INIT1 0xFFFF, INJECT1_0 NO,
INJECT1_1 YES, the carry entering on A0). A chain whose last COUT has a
load, or whose COUT inside the chain also feeds logic, gets a feed-out
CCU2C that brings the carry out on S0. Each costs two TRELLIS_COMB cells.

The stock $alu mapping of Yosys 0.69 gives every subtraction and compare a
CIN of 1 and every addition a CIN of 0. It also reads an odd-width compare
result from a LUT4 behind the COUT of the second-to-last CCU2C, so such a
chain needs a feed-out as well. On the netlist of `make synth` at cd3490b,
911 of 917 chains started on a constant CIN and 276 had a COUT read by
logic.

## 2. Fix

The feed-in that nextpnr adds relies on one property of the slice. With
INJECT1_0 at NO and LUT4_0 at 0 for the inputs applied, the carry out of
the first half is LUT2_0 of A0 and B0 and does not depend on the incoming
FCI. flow/carry_map.v uses this half for bit 0 itself. For a $alu with a
constant CI and BI and more than four bits, the first half of the chain
produces the carry out of bit 0 as a LUT2 of A0 and B0, with CI and BI
folded into its INIT, and sum bit 0 goes to fabric logic. Bits 1 and up
take one half each, as in the stock mapping. When the width is odd, the
spare last half has LUT4 at 0, so its S output is the final carry and no
COUT is read. Every other carry out of the $alu is recovered from the sum
above it (Y[i+1] xor X[i+1]), so no COUT inside a chain feeds logic.
flow/synth.tcl runs the map between the `begin:map_gates` and `map_gates:`
parts of synth_ecp5. A live CI or BI, and four bits or fewer, keep the
stock mapping.

scripts/netlist_tune.py then disconnects a constant CIN where INJECT1_0 is
NO, S0 has no load and LUT4_0 is 0 for every value of its live inputs.
nextpnr sees no net on CIN and adds no feed-in. The check works on the
INIT values, not on cell names, so a stock chain is left alone (the test
below checks that it cuts none).

An unsigned compare with a constant needs no chain at all. With
-cmp2softlogic, synth_ecp5 maps it to a ripple of two-input gates that
abc9 packs into LUT4s, about three bits each, where a chain spends one LUT
site per bit and often a feed-out as well. flow/synth.tcl sets this option
from 733d448 on.

## 3. Checks

tests/cases/netlist_tune/run.sh (`sys_netlist_tune` in tests/ci.d/flow.list)
synthesizes a small design with flow/synth.tcl. The design contains
distributed RAMs of 8 and 4 words, a 4-word RAM with initial contents, and
adders, subtractors and signed and unsigned compares, also with a
constant, of 5, 6, 7, 8, 9, 12, 13 and 16 bits, among them sums whose
carry out is unused. The RTL as
elaborated by Yosys, the mapped netlist and the tuned netlist run side by
side in Icarus for 150 cycles of random stimulus. The arithmetic alone,
with widths of 24, 32 and 33 bits added, is proved equal to the RTL with
`miter -equiv` and `sat -prove`, once with every disconnected CIN at 0 and
once at 1. Three planted faults must each be caught, in the listed tests
`sys_netlist_tune_catches_*`.

| Planted fault                                         | Caught by              |
|-------------------------------------------------------|------------------------|
| RAM write address bit tied to another bit than read   | simulation             |
| RAM INITVAL left in the untied order                  | simulation             |
| subtractor's first carry computed as for an adder     | simulation and proof   |

The packed cell counts of the test design (nextpnr --pack-only) are given
in the following table, for the runs of 595afef and 733d448.

| Netlist                         | 595afef | 733d448 |
|---------------------------------|--------:|--------:|
| stock mapping and netlist pass  |     882 |     882 |
| carry mapping, no netlist pass  |     959 |     869 |
| carry mapping and netlist pass  |     755 |     685 |

## 4. Whole design

`make synth` and `make pack` ran on the RTL of cd3490b with the
flow/synth.tcl and scripts/netlist_tune.py of cd3490b, of b5f3ba5 (carry
mapping) and of 733d448 (carry mapping and compares with a constant in
LUTs). The following table compares them.

| Figure                        | cd3490b | b5f3ba5 | 733d448 |
|-------------------------------|--------:|--------:|--------:|
| LUT4                          |  42,935 |  42,919 |  42,936 |
| CCU2C                         |   6,664 |   6,929 |   6,210 |
| LUT sites (Yosys)             |  62,019 |  62,533 |  61,112 |
| Chains                        |     917 |     964 |     769 |
| Chains with a connected CIN   |     917 |       9 |       9 |
| COUT read by logic            |     276 |     153 |     109 |
| CCU2C carry-outs disconnected |     641 |     811 |     660 |
| Packed TRELLIS_COMB           |  67,287 |  65,739 |  64,230 |
| Packed TRELLIS_COMB of 83,640 |  80.4 % |  78.6 % |  76.8 % |

    Info:          TRELLIS_COMB:   67287/  83640    80%    (cd3490b)
    Info:          TRELLIS_COMB:   65739/  83640    78%    (b5f3ba5)
    Info:          TRELLIS_COMB:   64230/  83640    76%    (733d448)

The carry mapping saves 1,548 packed cells and the compares in LUTs
1,509 more, 3,057 in all. With the carry mapping alone Yosys reports 514
more LUT sites, which come from 265 more CCU2C. A 5-bit compare, which the
stock mapping ended after two CCU2C with a LUT4 behind the COUT, takes
three CCU2C and no LUT4, and 47 more chains start than before, most of
them in the recovery unit's bitmap compares. 733d448 moves the compares
with a constant to LUTs, which leaves 769 chains. Of the 9 chains that still
get a feed-in, 6 have a live carry-in. The other 3, in the recovery unit,
come from the stock map (arith_map_ccu2c.v in their source attribute), so
their $alu had no constant CI and BI yet, or did not exist, when
flow/carry_map.v ran. The feed-outs left are all at the end of even-width
chains whose final carry is read, where a result half would cost the same
CCU2C as the feed-out.

The chain figures were counted in palomar_top.json by a short script that
is not kept, and the recovery unit is named from the hierarchy in the
cell names.

## 5. Scheduler out of context

tsn_sched was synthesized with the synth.tcl of each commit (SYNTH_TOP
set to tsn_sched, netlist pass after each) and then placed and routed with
the nextpnr-ecp5 options of flow/ooc.sh at 104 MHz. The results are given
in the following table. The Fmax changes lie within the spread of the two
seeds.

| Figure               | cd3490b    | b5f3ba5    | 733d448    |
|----------------------|-----------:|-----------:|-----------:|
| CCU2C                |        456 |        453 |        442 |
| Feed-ins cut         |          0 |         36 |         33 |
| TRELLIS_COMB         |      4,071 |      3,976 |      3,937 |
| clk_core Fmax seed 1 | 114.60 MHz | 122.62 MHz | 120.16 MHz |
| clk_core Fmax seed 2 | 114.80 MHz | 115.55 MHz | 114.77 MHz |

## 6. Not checked

The test design is routed only as far as packing. The whole design was
neither placed nor routed with the new mapping, so its effect on router2
convergence and on timing is unknown, and the scheduler was routed with
two seeds only. flow/ooc.sh and scripts/unit_area.sh run synth_ecp5
without flow/synth.tcl, so their unit figures do not include the change,
and flow/netlist.tcl, which makes the netlist of rel_netlist_smoke, still
uses the stock mapping. The Makefile redoes synthesis when flow/synth.tcl
or scripts/netlist_tune.py changes but not when flow/carry_map.v does. The claim that the silicon ignores FCI when
LUT4_0 is 0 rests on the same use in nextpnr's own feed-in cell, not on a
hardware measurement.
