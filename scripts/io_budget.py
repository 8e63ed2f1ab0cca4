#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# io_budget.py  -  external interface timing budgets from a routed design
# ----------------------------------------------------------------------------
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"

# ============================================================================
# Assumed figures (ns)
# ============================================================================
# Neither the routed design nor the device database gives these. The DCC
# and its primary network are the range CLOCK_NETWORK, the same for every
# clock, and the two networks at one I/O tile differ by CLOCK_SKEW. The dump
# gives a sink of a DCC only the pips walked from the DCC, a part of that
# range, so a routed figure from a DCC is never added to it and only
# raises the range where it exceeds it.
SENDER_WINDOW  = 1.2          # RGMII v2.0 TsetupT and TholdT, internal delay on
SENDER_SKEW    = 0.5          # RGMII v2.0 TskewT, sender without internal delay
RECEIVER_SETUP = 1.0          # RGMII v2.0 TsetupR and TholdR
BOARD_SKEW     = 0.1          # between a clock and its data lines
CLOCK_NETWORK  = (1.5, 2.5)   # DCC and primary network to any clock pin
TAP            = 0.025        # input delay step
TAP_SPREAD     = 0.10         # of the delay line over process, voltage, temperature
IN_MISMATCH    = 0.05         # input buffer of RXC against data, same standard and die
OUT_MISMATCH   = 0.2          # output buffers of TXC against data
CLOCK_SKEW     = 0.3          # tx and txc primary networks at one I/O tile
PLL_PHASE      = 0.2          # CLKOS phase error and duty-cycle distortion
TXC_PHASE      = 2.0          # CLKOS after CLKOP
CLK_TO_Q       = 0.46         # slice flip-flop, as in cdc_check.py
COMB           = 0.40         # one slice LUT, as in cdc_check.py
HALF_PERIOD    = 4.0          # one data nibble at 1000 Mb/s

# TXC edge after a data change and the next change after it: 90 degrees at
# 1000 Mb/s, and at 100 Mb/s the pattern's edge two tx cycles after the
# change plus the phase of CLKOS
TXC_LEAD = {"1000 Mb/s": (TXC_PHASE, HALF_PERIOD - TXC_PHASE), "100 Mb/s": (18.0, 22.0)}

RGMII_PORTS = ["h0", "h1", "h2", "a0", "a1", "a2", "b0", "b1", "b2"]
SLOW_PINS = ["rst_n", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso",
             "a_mdc", "a_mdio", "b_mdc", "b_mdio", "pps_out"]


class CannotRun(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as problem:
        raise CannotRun("cannot read %s %s: %s" % (what, path, problem))


def load_lpf(path):
    types = {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as problem:
        raise CannotRun("cannot read %s: %s" % (path, problem))
    for line in text.splitlines():
        found = re.match(r'\s*IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', line)
        if found:
            types[found.group(1)] = found.group(2)
    if not types:
        raise CannotRun("no IOBUF line in %s" % path)
    return types


def load_device(path):
    cells = load_json(path, "timing database")

    def entry(cell, kind, **match):
        for item in cells.get(cell, []):
            if item["type"] == kind and all(item.get(k) == v for k, v in match.items()):
                return item
        raise CannotRun("%s has no %s %s in %s" % (cell, kind, match, path))

    # minimum, typical and maximum corner
    def span(item, field):
        return tuple(v / 1000.0 for v in item[field])

    device = {"in": {}, "out": {}}
    for name in cells:
        found = re.match(r"PIO:IOTYPE=(\w+)$", name)
        if found:
            device["in"][found.group(1)] = span(entry(name, "IOPath", from_pin="PAD", to_pin="PADDI"), "rising")
            device["out"][found.group(1)] = span(entry(name, "IOPath", from_pin="PADDO", to_pin="PAD"), "rising")
    iddr = entry("IOLOGIC:MODE=IDDRX1F", "SetupHold", pin="DI")
    device["iddr_setup"] = max(iddr["setup"]) / 1000.0
    device["iddr_hold"] = max(iddr["hold"]) / 1000.0
    return device


# ============================================================================
# Routed netlist
# ============================================================================
class Design:
    def __init__(self, dump, types):
        if dump.get("format") != "palomar-postroute-1":
            raise CannotRun("not a post-route dump")
        if dump.get("unrouted"):
            raise CannotRun("%d nets are not routed" % dump["unrouted"])
        self.cells = dump["cells"]
        self.nets = dump["nets"]
        self.types = types

    def port_name(self, signal):
        """The dump's name of a device port; a cut names bit 0 without its index."""
        candidates = [signal]
        bare = re.match(r"(\w+)\[0\]$", signal)
        if bare:
            candidates.append(bare.group(1))
        for name in candidates:
            if name + "$tr_io" in self.cells:
                return name
        return None

    def io_type(self, name):
        if name not in self.types:
            raise CannotRun("%s has no I/O standard in the constraints" % name)
        return self.types[name]

    def sink_delay(self, net_name, cell, pin):
        for user in self.nets.get(net_name, {}).get("users", []):
            if user[0] == cell and user[1] == pin:
                if user[2] is None:
                    return None
                return user[2] / 1000.0
        return None

    def clock_root(self, net_name):
        """(root, routed delay from the root) of a clock net through its DCCs."""
        delay = 0.0
        for _ in range(8):
            net = self.nets.get(net_name)
            if net is None or net["driver"] is None:
                return None, delay
            cell_name, pin = net["driver"]
            cell = self.cells[cell_name]
            if cell["type"] in ("DCCA", "DCSC"):
                upstream = cell["ports"].get("CLKI")
                step = self.sink_delay(upstream, cell_name, "CLKI") if upstream else None
                if step is None:
                    return None, delay
                delay += step
                net_name = upstream
                continue
            if cell["type"] == "EHXPLLL":
                return "pll." + pin, delay
            if cell["type"] == "TRELLIS_IO":
                return "pin." + cell_name[:-len("$tr_io")], delay
            return "logic." + cell_name, delay
        return None, delay

    def on_network(self, net_name):
        driver = self.nets.get(net_name, {}).get("driver")
        return driver is not None and self.cells[driver[0]]["type"] in ("DCCA", "DCSC")

    def insertion(self, cell_name, pin="CLK"):
        """(root, routed delay up to the last DCC, routed pips from that DCC)."""
        net = self.cells[cell_name]["ports"].get(pin)
        if net is None:
            return None, None, None
        root, upstream = self.clock_root(net)
        last = self.sink_delay(net, cell_name, pin)
        if root is None or last is None:
            return None, None, None
        if self.on_network(net):
            return root, upstream, last
        return root, upstream + last, 0.0

    # ------------------------------------------------------------------------
    # Paths between pins and registers
    # ------------------------------------------------------------------------
    def to_registers(self, net_name, depth=0):
        """(delay, LUTs, register pin) for every register that a pin's net reaches."""
        found = []
        if depth > 4 or net_name not in self.nets:
            return found
        for cell_name, pin, delay in self.nets[net_name]["users"]:
            if delay is None:
                continue
            delay /= 1000.0
            kind = self.cells[cell_name]["type"]
            if kind == "TRELLIS_FF" or kind in ("IOLOGIC", "SIOLOGIC"):
                found.append((delay, depth, "%s.%s" % (cell_name, pin)))
            elif kind == "TRELLIS_COMB":
                for out_pin, out_net in self.cells[cell_name]["ports"].items():
                    driver = self.nets.get(out_net, {}).get("driver")
                    if driver and driver[0] == cell_name and driver[1] == out_pin:
                        for item in self.to_registers(out_net, depth + 1):
                            found.append((delay + COMB + item[0], item[1], item[2]))
        return found

    def from_registers(self, net_name, depth=0):
        """(clock insertion, delay, LUTs, register) for every register driving a pin's net."""
        found = []
        net = self.nets.get(net_name)
        if depth > 4 or net is None or net["driver"] is None:
            return found
        cell_name, out_pin = net["driver"]
        kind = self.cells[cell_name]["type"]
        if kind == "TRELLIS_FF" or kind in ("IOLOGIC", "SIOLOGIC"):
            root, clock, _ = self.insertion(cell_name)
            if root is not None:
                found.append((clock, CLK_TO_Q, depth, cell_name, root))
        elif kind == "TRELLIS_COMB":
            for pin, in_net in self.cells[cell_name]["ports"].items():
                if pin == out_pin or self.nets.get(in_net, {}).get("driver") in (None, [cell_name, pin]):
                    continue
                step = self.sink_delay(in_net, cell_name, pin)
                if step is None:
                    continue
                for item in self.from_registers(in_net, depth + 1):
                    found.append((item[0], item[1] + step + COMB, item[2], item[3], item[4]))
        return found


# ============================================================================
# Budgets
# ============================================================================
class Budget:
    def __init__(self, design, device):
        self.design = design
        self.device = device
        self.errors = []
        self.lines = []

    def fail(self, text):
        self.errors.append(text)

    def out(self, text=""):
        self.lines.append(text)

    def rgmii_names(self, port):
        prefix, index = port[0], int(port[1:])
        rx = ["%s_rx_ctl[%d]" % (prefix, index)] + ["%s_rxd[%d]" % (prefix, 4 * index + b) for b in range(4)]
        tx = ["%s_tx_ctl[%d]" % (prefix, index)] + ["%s_txd[%d]" % (prefix, 4 * index + b) for b in range(4)]
        return "%s_rxc[%d]" % (prefix, index), rx, "%s_txc[%d]" % (prefix, index), tx

    def cell_of(self, signal, where):
        name = self.design.port_name(signal)
        if name is None:
            self.fail("%s: %s I/O cell missing from the routed design" % (where, signal))
        return name

    # ------------------------------------------------------------------------
    # RGMII receive: data against RXC at each IDDRX1F
    # ------------------------------------------------------------------------
    def rgmii_receive(self, port):
        design, device = self.design, self.device
        clock_signal, data_signals, _, _ = self.rgmii_names(port)
        where = "RGMII receive %s" % port
        clock = self.cell_of(clock_signal, where)
        if clock is None:
            return None
        clock_net = design.cells[clock + "$tr_io"]["ports"].get("O")
        users = design.nets.get(clock_net, {}).get("users", []) if clock_net else []
        if len(users) != 1 or design.cells[users[0][0]]["type"] != "DCCA" or users[0][1] != "CLKI":
            self.fail("%s: %s does not drive a DCC alone" % (where, clock_signal))
            return None
        buffer = users[0][0]
        to_buffer = users[0][2] / 1000.0
        global_net = design.cells[buffer]["ports"]["CLKO"]
        clock_in = device["in"][design.io_type(clock)]
        if design.cells[buffer]["ports"].get("CLKI") != clock_net:
            self.fail("%s: %s does not drive its DCC" % (where, clock_signal))
            return None

        rows = []
        for signal in data_signals:
            name = self.cell_of(signal, where)
            if name is None:
                continue
            iol = name + "$tr_io$IOL"
            pad_net = design.cells[name + "$tr_io"]["ports"].get("O")
            to_iol = design.sink_delay(pad_net, iol, "PADDI") if pad_net and iol in design.cells else None
            if to_iol is None:
                self.fail("%s: %s has no route from the pin to its IDDR" % (where, signal))
                continue
            ports = design.cells[iol]["ports"]
            taps = 0
            if ports.get("DI") is not None and ports.get("DI") == ports.get("INDD"):
                hop = design.sink_delay(ports["DI"], iol, "DI")
                if hop is None:
                    self.fail("%s: %s has no route from its input delay to the IDDR" % (where, signal))
                    continue
                to_iol += hop
                taps = int(design.cells[iol]["params"].get("DELAY.DEL_VALUE", "0"), 2)
            if ports.get("CLK") != global_net:
                self.fail("%s: the IDDR of %s is not clocked from %s's DCC" % (where, signal, clock_signal))
                continue
            clock_last = design.sink_delay(global_net, iol, "CLK")
            if clock_last is None:
                self.fail("%s: the IDDR of %s has no route from %s's DCC" % (where, signal, clock_signal))
                continue
            # Both input buffers are on one die, so they are taken at the
            # same corner and differ by IN_MISMATCH at most
            data_in = device["in"][design.io_type(name)]
            buffers = [c - d for c, d in zip(clock_in, data_in)]
            line = (taps * TAP * (1 - TAP_SPREAD), taps * TAP * (1 + TAP_SPREAD))
            network = [max(bound, clock_last) for bound in CLOCK_NETWORK]
            k_low = min(buffers) - IN_MISMATCH + to_buffer + network[0] - to_iol - line[1]
            k_high = max(buffers) + IN_MISMATCH + to_buffer + network[1] - to_iol - line[0]
            rows.append((signal, to_iol, taps, k_low, k_high, clock_last))
        if not rows:
            return None

        # Window of the sender at the device pins, against the RXC edge
        setup_t = device["iddr_setup"]
        hold_t = device["iddr_hold"]
        k_low = min(r[3] for r in rows)
        k_high = max(r[4] for r in rows)
        window = SENDER_WINDOW - BOARD_SKEW
        setup = window + k_low - setup_t
        hold = window - k_high - hold_t
        aligned_setup = k_low - SENDER_SKEW - BOARD_SKEW - setup_t
        aligned_hold = HALF_PERIOD - SENDER_SKEW - BOARD_SKEW - k_high - hold_t
        taps = sorted(set(r[2] for r in rows))
        result = (port, to_buffer, max(r[5] for r in rows), min(r[1] for r in rows), max(r[1] for r in rows),
                  "/".join(str(t) for t in taps), k_low, k_high, setup, hold, aligned_setup, aligned_hold)
        if len(rows) != len(data_signals):
            return result
        if setup < 0 or hold < 0:
            self.fail("%s: setup margin %.2f ns, hold margin %.2f ns at the IDDR (delay code %s)"
                      % (where, setup, hold, result[5]))
        return result

    # ------------------------------------------------------------------------
    # RGMII transmit: data against TXC at the pins
    # ------------------------------------------------------------------------
    def rgmii_transmit(self, port):
        design = self.design
        _, _, clock_signal, data_signals = self.rgmii_names(port)
        where = "RGMII transmit %s" % port
        arrivals = {}
        walked = {}
        for signal, root_wanted in [(clock_signal, "pll.CLKOS")] + [(s, "pll.CLKOP") for s in data_signals]:
            name = self.cell_of(signal, where)
            if name is None:
                continue
            iol = name + "$tr_io$IOL"
            if iol not in design.cells:
                self.fail("%s: %s has no output DDR register" % (where, signal))
                continue
            root, clock, network = design.insertion(iol)
            if root != root_wanted:
                self.fail("%s: %s is clocked from %s, not %s" % (where, signal, root, root_wanted))
                continue
            out_net = design.cells[iol]["ports"].get("IOLDO")
            to_pin = design.sink_delay(out_net, name + "$tr_io", "IOLDO") if out_net else None
            if to_pin is None:
                self.fail("%s: %s has no route from its output DDR register to the pin" % (where, signal))
                continue
            arrivals[signal] = clock + to_pin
            walked[signal] = network
        if clock_signal not in arrivals or len(arrivals) != 1 + len(data_signals):
            return None

        # TXC edge after each data change, less the nominal 90 degrees
        skews = [arrivals[clock_signal] - arrivals[s] for s in data_signals]
        network_skew = max([CLOCK_SKEW] + [abs(walked[clock_signal] - walked[s]) for s in data_signals])
        loss = network_skew + OUT_MISMATCH + PLL_PHASE + BOARD_SKEW
        margins = {}
        for speed, (lead, trail) in TXC_LEAD.items():
            margins[speed] = (lead + min(skews) - loss - RECEIVER_SETUP,
                              trail - max(skews) - loss - RECEIVER_SETUP)
        for speed, (setup, hold) in margins.items():
            if setup < 0 or hold < 0:
                self.fail("%s at %s: setup margin %.2f ns, hold margin %.2f ns at the PHY"
                          % (where, speed, setup, hold))
        return (port, arrivals[clock_signal], min(arrivals[s] for s in data_signals),
                max(arrivals[s] for s in data_signals), min(skews), max(skews),
                margins["1000 Mb/s"][0], margins["1000 Mb/s"][1])

    # ------------------------------------------------------------------------
    # Slow pins: pin to first register, register to pin
    # ------------------------------------------------------------------------
    def slow_pin(self, signal):
        design, device = self.design, self.device
        name = self.cell_of(signal, "Pin")
        if name is None:
            return []
        cell = design.cells[name + "$tr_io"]
        rows = []
        if "O" in cell["ports"]:
            reached = design.to_registers(cell["ports"]["O"])
            if not reached:
                self.fail("Pin %s: no route from the pin to a register" % signal)
            else:
                delay, luts, target = max(reached)
                buffer = max(device["in"][design.io_type(name)])
                rows.append((signal, "in", buffer + delay, luts, target))
        for pin in ("I", "T"):
            if pin not in cell["ports"]:
                continue
            drivers = design.from_registers(cell["ports"][pin])
            last = design.sink_delay(cell["ports"][pin], name + "$tr_io", pin)
            if not drivers or last is None:
                self.fail("Pin %s: no route from a register to the pin's %s input" % (signal, pin))
                continue
            clock, delay, luts, source, root = max(drivers, key=lambda d: d[0] + d[1])
            buffer = max(device["out"][design.io_type(name)])
            rows.append((signal, "out" if pin == "I" else "enable", clock + delay + last + buffer, luts,
                         "%s (%s)" % (source, root)))
        if not rows:
            self.fail("Pin %s: neither an input nor an output path" % signal)
        return rows


# ============================================================================
# Report
# ============================================================================
def report(budget, receive, transmit, slow):
    device = budget.device
    out = budget.out
    out("Assumed (ns): sender window %.2f, sender skew %.2f, receiver setup/hold %.2f, board skew %.2f,"
        % (SENDER_WINDOW, SENDER_SKEW, RECEIVER_SETUP, BOARD_SKEW))
    out("  DCC and primary network %.2f to %.2f, input delay step %.3f +-%d %%, input buffer mismatch %.2f,"
        % (CLOCK_NETWORK[0], CLOCK_NETWORK[1], TAP, round(TAP_SPREAD * 100), IN_MISMATCH))
    out("  tx to txc network skew %.2f, output mismatch %.2f, PLL phase %.2f" % (CLOCK_SKEW, OUT_MISMATCH, PLL_PHASE))
    out("Device database (ns): IDDRX1F setup %.3f hold %.3f; input buffers %s"
        % (device["iddr_setup"], device["iddr_hold"],
           ", ".join("%s %.3f-%.3f" % (t, min(device["in"][t]), max(device["in"][t]))
                     for t in ("LVCMOS18", "LVCMOS25", "LVCMOS33"))))
    out()
    out("RGMII receive at the IDDR (ns; k = RXC arrival less data arrival, both from the pins;")
    out("  DCC pips, the routed part of the assumed network, are not added to it)")
    out("%-6s %8s %9s %14s %7s %16s %8s %8s %15s" % ("Port", "Pin-DCC", "DCC pips", "Pin-IDDR data", "Taps", "k",
                                                     "Setup", "Hold", "Aligned sender"))
    for r in receive:
        out("%-6s %8.2f %9.2f %6.2f to %5.2f %7s %7.2f to %6.2f %8.2f %8.2f %7.2f/%7.2f" % r)
    out()
    out("RGMII transmit at the pins (ns, routed part from the PLL output; TXC less data, 2.0 ns nominal aside)")
    out("%-6s %8s %16s %16s %8s %8s" % ("Port", "TXC", "Data", "Skew", "Setup", "Hold"))
    for r in transmit:
        out("%-6s %8.2f %7.2f to %6.2f %7.2f to %6.2f %8.2f %8.2f" % r)
    out()
    out("Slow pins (ns; without the DCC and primary network of the register's clock)")
    out("%-12s %-7s %8s %5s  %s" % ("Pin", "Path", "Delay", "LUTs", "Register"))
    for r in slow:
        out("%-12s %-7s %8.2f %5d  %s" % r)
    out()


def main():
    parser = argparse.ArgumentParser(description="External interface budgets from a routed design")
    parser.add_argument("dump", help="post-route dump written by flow/postroute_dump.py")
    parser.add_argument("--lpf", default=str(ROOT / "flow" / "palomar.lpf"))
    parser.add_argument("--timing", default=TIMING, help="Trellis cell timing of the speed grade")
    parser.add_argument("--rgmii", default=",".join(RGMII_PORTS), help="RGMII ports, such as a0,b0")
    parser.add_argument("--pins", default=",".join(SLOW_PINS), help="other pins with a budget")
    args = parser.parse_args()

    try:
        device = load_device(args.timing)
        design = Design(load_json(args.dump, "post-route dump"), load_lpf(args.lpf))
        budget = Budget(design, device)
        ports = [p for p in args.rgmii.split(",") if p]
        for port in ports:
            if not re.match(r"^[abh]\d$", port):
                raise CannotRun("bad RGMII port name %s" % port)
        receive = [r for r in (budget.rgmii_receive(p) for p in ports) if r]
        transmit = [r for r in (budget.rgmii_transmit(p) for p in ports) if r]
        slow = [row for pin in args.pins.split(",") if pin for row in budget.slow_pin(pin)]
    except CannotRun as problem:
        print("io_budget: error: %s" % problem, file=sys.stderr)
        return 2

    report(budget, receive, transmit, slow)
    print("\n".join(budget.lines))
    for text in budget.errors:
        print("FAIL " + text)
    if budget.errors:
        print("io_budget: %d failures" % len(budget.errors))
        return 1
    print("io_budget: %d RGMII ports and %d pin paths within their budgets" % (len(ports), len(slow)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
