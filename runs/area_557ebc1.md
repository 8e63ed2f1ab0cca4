# area_557ebc1.md - whole-design area after the unit rewrites

At af680ab the design synthesized to 116,454 LUT sites, 139 % of the
LFE5U-85F, and could not be placed. The scheduler, recovery, queues, MACs,
time base and tagger were then rewritten one by one for area, each unit
against its own unit tests, the top-level tests that touch it and its
out-of-context timing. Each unit's record holds its steps: ooc_sched.md,
ooc_recovery.md, ooc_lane.md, ooc_mac.md and ooc_sys.md.

## Whole design

`make synth` at 557ebc1 (Yosys read_slang and synth_ecp5 -nowidelut,
16 min 25 s on a loaded machine) reports the following.

| Cell            | af680ab | 557ebc1 | Of     | 557ebc1 |
|-----------------|--------:|--------:|-------:|--------:|
| LUT4            | 77,026  | 43,461  | 83,640 | 52.0 %  |
| CCU2C           | 16,924  | 6,720   | 41,820 | 16.1 %  |
| TRELLIS_DPR16X4 | 1,395   | 1,439   | 20,910 | 6.9 %   |
| LUT sites       | 116,454 | 62,657  | 83,640 | 74.9 %  |
| TRELLIS_FF      | 65,605  | 39,325  | 83,640 | 47.0 %  |
| DP16KD          | 207     | 204     | 208    | 98.1 %  |
| MULT18X18D      | 2       | 2       | 156    | 1.3 %   |

A LUT site counts one LUT4, two per CCU2C and four per TRELLIS_DPR16X4.

## Units

`make area` synthesizes each unit alone in the same way. The table below
gives LUT sites and flip-flops per instance, at 667a4c1 before the rewrites
and at ed57c26 after them, with the architecture's estimate per instance.

| Unit                | Count | Estimate | Sites before | Sites after | FF before | FF after | EBR |
|---------------------|------:|---------:|-------------:|------------:|----------:|---------:|----:|
| tsn_sched           | 6     | 1,700    | 9,985        | 3,985       | 5,220     | 2,522    | 2   |
| tsn_recovery        | 3     | 1,600    | 4,865        | 2,356       | 1,975     | 952      | 19  |
| tsn_egress_queue    | 6     | 1,100    | 1,699        | 1,073       | 599       | 628      | 13  |
| tsn_host_queue      | 3     | 700      | 1,395        | 1,004       | 470       | 449      | 9   |
| tsn_net_mac         | 6     | 2,400    | 2,186        | 1,689       | 1,930     | 1,207    | 2   |
| tsn_host_mac        | 3     | 1,800    | 1,936        | 1,488       | 1,464     | 1,063    | 1   |
| tsn_tagger          | 3     | 1,400    | 1,423        | 1,110       | 1,150     | 500      | 5   |
| tsn_report_gen      | 3     |          | 450          | 450         | 255       | 255      | 0   |
| tsn_timebase        | 1     |          | 2,690        | 1,724       | 3,298     | 1,637    | 0   |
| SPI, registers, MDIO, resets | 1 | 3,000 (with the time base) | 1,009 | 1,009 | 784 | 784 | 0 |

The scheduler, recovery and both queues remain above their estimates. The
scheduler's gate engine keeps 2,203 LUT sites and 2,060 flip-flops, 729 of
them in the fixed ports to the selection unit and the register block.
Recovery needs 19 EBRs for its specified storage, the egress queue 13.

## Not checked

The unit figures are from each unit synthesized alone. In the whole design
Yosys shares and trims logic across units, so the sum of the table
(62,439 LUT sites with the counts above, without the three host merges of
49 sites) differs from the whole-design figure. The unit figures after the
rewrites are from ed57c26, which differs from 557ebc1 only in documents and
in the MAC's local tx reset synchronizer (two flip-flops per MAC).
