# io_budget_da950aa.md - RGMII receive budget of the routed fixture again

postroute_io_budget_fixture (tests/cases/io_budget/run.sh good) routes a
fixture with one RGMII port, the SPI, MDIO and PPS pins and the 81-step
input delay, and runs scripts/io_budget.py on its post-route dump. It is
the only check of RGMII receive timing. It passed at 45d945a and failed
from aa91e7d on, listed as a miss. It passes again at da950aa.

## Cause

The fixture, the RTL files that its run.sh reads and flow/palomar.lpf did
not change between 45d945a and f314193, and the fixture instantiates no
clock buffer of its own. scripts/io_budget.py changed only in its transmit
skew (7be30e9). What changed is flow/postroute_dump.py at aa91e7d. It now walks the
routing of every net driven by a DCC and gives each sink the sum of its
pips, where nextpnr gave 0. scripts/io_budget.py still took the routed
figure as 0 and added its assumed 1.5 to 2.5 ns for the DCC and primary
network on top, so the network was counted twice and *k* rose by the
0.30 ns of pips to the IDDRs. At f314193 the run gave:

    Port    Pin-DCC  Pin-IDDR data    Taps                k    Setup     Hold  Aligned sender
    a0         0.25   0.15 to  0.15      81   -0.38 to   1.13     0.37    -0.24   -1.33/   2.06
    FAIL RGMII receive a0: setup margin 0.37 ns, hold margin -0.24 ns at the IDDR (delay code 81)

The same pips entered the transmit arrivals (TXC and data 0.55 ns, equal)
and the slow-pin output paths (0.34 ns more than at da950aa, such as
spi_miso 4.62 against 4.28 ns).

## Fix

The pips from a DCC are a part of the assumed network delay, so
scripts/io_budget.py no longer adds them. Where they exceed the assumed
figures they raise them: the low and high ends of the network range for
receive, and the assumed 0.3 ns skew between the tx and txc networks for
transmit. Slow-pin paths again stop at the DCC. At da950aa:

    Port    Pin-DCC  DCC pips  Pin-IDDR data    Taps                k    Setup     Hold  Aligned sender
    a0         0.25      0.30   0.15 to  0.15      81   -0.68 to   0.83     0.07     0.06   -1.63/   2.36
    io_budget: 1 RGMII ports and 10 pin paths within their budgets

| Run | *k* (ns) | Setup margin (ns) | Hold margin (ns) | Transmit TXC, data (ns) | Result |
|---|---|---:|---:|---|---|
| Fixture at 45d945a | -0.68 to 0.83 | 0.07 | 0.06 | | pass |
| Fixture at f314193 | -0.38 to 1.13 | 0.37 | -0.24 | 0.55, 0.55 | fail |
| Fixture at da950aa | -0.68 to 0.83 | 0.07 (0.0695) | 0.06 (0.0575) | 0.25, 0.25 | pass |

postroute_io_budget_catches_no_delay still fails on hold with -1.87 ns.
postroute_io_budget_catches_slow_network gives a copy of the dump 3 ns of
pips to the IDDRs and 1 ns to the TXC register, and the budget fails on
both (hold -0.44 ns, transmit setup and hold -0.20 ns). A copy of the
script that drops the pips altogether passes that dump and fails the test.

## Not checked

The whole device has not been routed with the input delay, so the nine
ports of the device are still taken from the netlist of 25ea0e7 without
it. The network range, the delay step and its spread remain assumed, and
the margins of 0.07 and 0.06 ns hold only within them. Nothing was
measured on hardware.
