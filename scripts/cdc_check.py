#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cdc_check.py  -  routed clock crossings and timestamp transfer error
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from collections import defaultdict

# ============================================================================
# Device figures (ns)
# ============================================================================
# Cell delays are not reachable from the nextpnr Python API, so the speed-7
# figures from the critical-path report of nextpnr-ecp5 0.11.1 are used.
# COMB is the slowest slice step seen there (CCU2 carry in). That timer has
# no I/O register timing, so ODDRX1F setup and hold are taken as zero.
CLK_TO_Q   = 0.46
COMB       = 0.40
ODDR_SETUP = 0.0
ODDR_HOLD  = 0.0

TICK       = 8.0
TS_LIMIT   = 16.0
TXC_WINDOW = 6.0
TXC_HOLD   = 2.0

PERIOD = {"tx": 8.0, "txc": 8.0, "core": 12.8, "ref": 40.0}
RX_PERIOD = 8.0

# ============================================================================
# Clock roots and domains
# ============================================================================
DOMAIN_RULES = [
    (r"^pll:.*\.CLKOP$",                 "tx"),
    (r"^pll:.*\.CLKOS$",                 "txc"),
    (r"^pll:.*\.CLKOS2$",                "core"),
    (r"^(pin|port):clk_ref$",            "ref"),
    (r"^(pin|port):([ab])_rxc\[(\d)\]$", r"rx_\2\3"),
    (r"^(pin|port):([ab])_rxc$",         r"rx_\g<2>0"),
    (r"^(pin|port):h_rxc\[(\d)\]$",      r"rx_h\2"),
    (r"^(pin|port):h_rxc$",              r"rx_h0"),
]

ASYNC = "async"

# ============================================================================
# Crossing list
# ============================================================================
# Synchronizers by the name of their first stage. A "gray" group must keep
# its bit skew under its bound and under one period of the faster clock.
# A "level" group carries levels or toggles that are sampled long after
# they settle. The "tick" group also sets the timestamp transfer error.
SYNC_GROUPS = [
    (r"(^|\.)u_[wr]ptr_sync\.meta$",         "gray",  8.0,   "Async FIFO Gray pointer"),
    (r"(^|\.)g_tick\.u_tick_sync\.meta$",    "tick",  8.0,   "Tick, 16-bit Gray code"),
    (r"(^|\.)u_monitor\.u_sample\.meta$",    "gray",  40.0,  "Clock monitor event counter"),
    (r"(^|\.)u_overflow_sync\.meta$",        "gray",  8.0,   "RX overflow event counter"),
    (r"(^|\.)u_[wr]_far\.meta$",             "gray",  8.0,   "FIFO link state, 2-bit Gray code"),
    (r"(^|\.)u_open_sync\.meta$",            "level", None,  "FIFO write side frame open"),
    (r"(^|\.)u_[wr]_beat\.meta$",            "level", None,  "FIFO far-side beat toggle"),
    (r"(^|\.)u_(ref|rx|tx)_settings\.meta$", "level", None,  "Port settings"),
    (r"(^|\.)u_tx_answer\.meta$",            "level", None,  "Scheduler answers to the TX MAC"),
    (r"(^|\.)u_status_sync\.meta$",          "level", None,  "Port status"),
    (r"(^|\.)u_time\.u_tx\.u_sync\.meta$",   "level", None,  "Time handshake toggle"),
    (r"(^|\.)u_time\.u_core\.u_sync\.meta$", "level", None,  "Time handshake toggle"),
    (r"(^|\.)u_time\.u_command_ack\.meta$",  "level", None,  "Time handshake toggle"),
    (r"(^|\.)u_reset\.u_in_sync\.meta$",     "level", None,  "Soft reset requests, PLL lock"),
    (r"(^|\.)u_sys\.u_in_sync\.meta$",       "level", None,  "PLL lock, PPS, PHY interrupts"),
    (r"(^|\.)u_mdio\..*u_in_sync\.meta$",    "level", None,  "MDIO in"),
    (r"(^|\.)u_spi\.pin_meta$",              "level", None,  "SPI pins"),
]

# Held registers read under a toggle handshake, by their own names (names
# that Yosys makes up from a neighbouring net do not count). Each one is
# copied into a register of the far side with no logic between (a clock
# enable is allowed), so the fifth column is the most cells on the path.
HELD = [
    (r"(^|\.)u_time\.(u_tx\.)?snap_[a-z_]+(\[\d+\])?$", "tx",   "core", 25.0, 0, "Time snapshot"),
    (r"(^|\.)u_time\.command_[a-z_]+(\[\d+\])?$",       "core", "tx",   16.0, 0, "Time set, step and rate"),
]

FIFO_MEMORY = r"_fifo\.(g_distributed\.mem|g_block\.u_ram)"
TXC_SOURCE  = r"\.u_tx\.pattern_fall"

FF_DATA_PINS = ("DI", "M", "CE")

# Names that Yosys makes up for mapped cells, ranked after source names
GENERATED = r"_(TRELLIS_FF|LUT4|CCU2C|L6MUX21|PFUMX|TRELLIS_DPR16X4|DP16KD)_"


def fail(message):
    print("cdc_check: error: " + message, file=sys.stderr)
    sys.exit(2)


def domain_of_root(root):
    root = root.replace("$tr_io", "")
    for pattern, name in DOMAIN_RULES:
        if re.match(pattern, root):
            return re.sub(pattern, name, root)
    return root


def is_dpram(cell):
    return cell["type"] == "TRELLIS_COMB" and cell["params"].get("MODE") == "DPRAM"


# ============================================================================
# Routed netlist
# ============================================================================
class Design:
    def __init__(self, dump, netlist, port_domains):
        self.cells = dump["cells"]
        self.nets = dump["nets"]
        self.port_domains = port_domains
        self.sync_cells = {}
        self.aliases = {}
        self.clock_cache = {}
        self.domain_cache = {}
        self.cone_cache = {}
        self.load_names(netlist)

    # Packed cells keep their synthesized names but lose the net attributes,
    # so async_reg flags and register names are read from the netlist.
    def load_names(self, netlist):
        tops = [m for m in netlist.get("modules", {}).values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail("netlist has %d top modules" % len(tops))
        top = tops[0]
        bit_names = defaultdict(list)
        for name, net in top["netnames"].items():
            bits = net["bits"]
            flagged = "async_reg" in net.get("attributes", {})
            for index, bit in enumerate(bits):
                label = name if len(bits) == 1 else "%s[%d]" % (name, index)
                bit_names[bit].append((flagged, name, label))
        found = 0
        for cell_name, cell in top["cells"].items():
            if cell["type"] != "TRELLIS_FF" or not cell["connections"].get("Q"):
                continue
            candidates = bit_names.get(cell["connections"]["Q"][0], [])
            flagged = [c for c in candidates if c[0]]
            public = sorted((c for c in candidates if "$" not in c[1]),
                            key=lambda c: (bool(re.search(GENERATED, c[2])), len(c[2]), c[2]))
            if flagged:
                self.sync_cells[cell_name] = flagged[0][1]
                found += 1
            names = [c[2] for c in flagged] + [c[2] for c in public]
            if names:
                self.aliases[cell_name] = names
        self.flagged = found

    def label(self, cell):
        names = self.aliases.get(cell)
        return names[0] if names else cell

    def matches(self, cell, pattern):
        return any(re.search(pattern, name) for name in self.aliases.get(cell, [cell]))

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------
    def clock_root(self, net_name):
        """Root of a clock net and the routed delay from the root to the net."""
        if net_name in self.clock_cache:
            return self.clock_cache[net_name]
        name = net_name
        upstream = 0.0
        seen = set()
        while True:
            if name in seen:
                fail("clock loop at net %s" % name)
            seen.add(name)
            net = self.nets.get(name)
            if net is None:
                fail("clock net %s missing from the dump" % name)
            driver = net["driver"]
            if driver is None:
                root = "port:" + name
                break
            cell = self.cells[driver[0]]
            if cell["type"] in ("DCCA", "DCSC"):
                previous = cell["ports"].get("CLKI")
                if previous is None:
                    fail("clock buffer %s has no input" % driver[0])
                upstream += self.sink_delay(previous, driver[0], "CLKI")
                name = previous
                continue
            if cell["type"] == "TRELLIS_IO":
                root = "pin:" + driver[0]
            elif cell["type"] == "EHXPLLL":
                root = "pll:%s.%s" % (driver[0], driver[1])
            else:
                root = "gen:" + name
            break
        self.clock_cache[net_name] = (root, upstream)
        return self.clock_cache[net_name]

    def clock_domain(self, net_name):
        if net_name in self.port_domains:
            return self.port_domains[net_name]
        return domain_of_root(self.clock_root(net_name)[0])

    def insertion(self, cell_name, pin):
        """Routed clock delay from its root to a clock pin."""
        net = self.cells[cell_name]["ports"].get(pin)
        if net is None:
            fail("%s has no %s net" % (cell_name, pin))
        return self.clock_root(net)[1] + self.sink_delay(net, cell_name, pin)

    def sink_delay(self, net_name, cell_name, pin):
        # An out-of-context input has no driver and no routing
        if self.nets[net_name]["driver"] is None:
            return 0.0
        for user in self.nets[net_name]["users"]:
            if user[0] == cell_name and user[1] == pin:
                if user[2] is None:
                    fail("net %s is not routed to %s.%s" % (net_name, cell_name, pin))
                return user[2] / 1000.0
        fail("net %s has no sink %s.%s" % (net_name, cell_name, pin))

    # ------------------------------------------------------------------------
    # Cell roles
    # ------------------------------------------------------------------------
    def capture_pins(self, cell_name):
        """(data pin, clock pin) pairs at which a cell captures."""
        cell = self.cells[cell_name]
        ports = cell["ports"]
        if cell["type"] == "TRELLIS_FF":
            return [(p, "CLK") for p in FF_DATA_PINS + ("LSR",) if p in ports]
        if is_dpram(cell):
            return [(p, "WCK") for p in ports if re.match(r"^(WAD\d|WD|WRE)$", p)]
        if cell["type"] == "DP16KD":
            pins = []
            for p in ports:
                found = re.match(r"^(AD|DI|CE|OCE|WE|CS|RST)([AB])\d*$", p)
                if found:
                    port = "A" if found.group(1) == "DI" and self.wide_ebr(cell) else found.group(2)
                    pins.append((p, "CLK" + port))
            return pins
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            return [(p, "CLK") for p in ports if p.startswith("TXDATA") or p.startswith("TSDATA")]
        return []

    @staticmethod
    def wide_ebr(cell):
        """36-bit mode: port A writes all 36 bits and port B reads them."""
        width = cell["params"].get("DATA_WIDTH_A", "0")
        return int(width, 2 if set(width) <= {"0", "1"} and len(width) > 8 else 10) == 36

    def launch(self, cell_name, pin):
        """Kind and clock pin of a launching output, or None if combinational."""
        kind = self.cells[cell_name]["type"]
        if kind == "TRELLIS_FF" and pin == "Q":
            return ("ff", "CLK")
        if kind == "DP16KD" and pin.startswith("DO"):
            return ("ebr", "CLKB" if self.wide_ebr(self.cells[cell_name]) else "CLK" + pin[2])
        if kind in ("IOLOGIC", "SIOLOGIC") and pin.startswith("RXDATA"):
            return ("iologic", "CLK")
        if kind == "TRELLIS_IO":
            return ("pin", None)
        if kind == "EHXPLLL":
            return ("lock", None)
        if kind in ("DCCA", "DCSC"):
            # a DCC fed by logic carries a high-fanout data net (the core
            # reset), not a clock, so the net keeps its source's domain
            source = self.nets[self.cells[cell_name]["ports"]["CLKI"]]["driver"]
            if source and self.cells[source[0]]["type"] in ("TRELLIS_FF", "TRELLIS_COMB"):
                return None
            return ("clock", None)
        return None

    def launch_domain(self, cell_name, kind, clock_pin):
        if kind in ("pin", "lock"):
            return ASYNC
        if kind == "clock":
            return "clock"
        net = self.cells[cell_name]["ports"].get(clock_pin)
        return self.clock_domain(net) if net else "const"

    def comb_inputs(self, cell_name):
        cell = self.cells[cell_name]
        if is_dpram(cell):
            return [(p, n) for p, n in cell["ports"].items() if p in ("A", "B", "C", "D")]
        inputs = []
        for pin, net in cell["ports"].items():
            driver = self.nets[net]["driver"]
            if not (driver and driver[0] == cell_name and driver[1] == pin):
                inputs.append((pin, net))
        return inputs

    # ------------------------------------------------------------------------
    # Launch domains per net, for the sweep
    # ------------------------------------------------------------------------
    def net_domains(self, net_name):
        stack = [(net_name, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in self.domain_cache and not expanded:
                continue
            net = self.nets[name]
            if net["driver"] is None:
                self.domain_cache[name] = frozenset([self.port_domains.get(name, ASYNC)])
                continue
            cell_name, pin = net["driver"]
            started = self.launch(cell_name, pin)
            if started is not None:
                self.domain_cache[name] = frozenset([self.launch_domain(cell_name, *started)])
                continue
            inputs = [n for _, n in self.comb_inputs(cell_name)]
            if expanded:
                active.discard(name)
                domains = set()
                for upstream in inputs:
                    domains |= self.domain_cache.get(upstream, frozenset())
                cell = self.cells[cell_name]
                if is_dpram(cell) and "WCK" in cell["ports"]:
                    domains.add(self.clock_domain(cell["ports"]["WCK"]))
                self.domain_cache[name] = frozenset(domains)
                continue
            if name in active:
                continue
            active.add(name)
            stack.append((name, True))
            stack.extend((n, False) for n in inputs if n not in self.domain_cache)
        return self.domain_cache[net_name]

    # ------------------------------------------------------------------------
    # Cone of one sink
    # ------------------------------------------------------------------------
    def cone(self, net_name):
        """Sources of a net through combinational cells.

        Maps (cell, pin) to (kind, domain, worst delay from the source output
        to the output that drives the net in ns, most cells on the way).
        Memoized per net, so reconvergent logic is walked once.
        """
        stack = [(net_name, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in self.cone_cache and not expanded:
                continue
            net = self.nets[name]
            if net["driver"] is None:
                self.cone_cache[name] = {("port", name): ("port", self.port_domains.get(name, ASYNC), 0.0, 0)}
                continue
            cell_name, pin = net["driver"]
            started = self.launch(cell_name, pin)
            if started is not None:
                domain = self.launch_domain(cell_name, *started)
                self.cone_cache[name] = {(cell_name, pin): (started[0], domain, 0.0, 0)}
                continue
            inputs = self.comb_inputs(cell_name)
            if not expanded:
                if name in active:
                    continue
                active.add(name)
                stack.append((name, True))
                stack.extend((n, False) for _, n in inputs if n not in self.cone_cache)
                continue
            active.discard(name)
            result = {}
            cell = self.cells[cell_name]
            if is_dpram(cell) and "WCK" in cell["ports"]:
                result[(cell_name, "memory")] = ("lutram", self.clock_domain(cell["ports"]["WCK"]), 0.0, 0)
            for user_pin, upstream in inputs:
                step = self.sink_delay(upstream, cell_name, user_pin) + COMB
                for key, value in self.cone_cache.get(upstream, {}).items():
                    old = result.get(key)
                    delay, depth = value[2] + step, value[3] + 1
                    if old is not None:
                        delay, depth = max(delay, old[2]), max(depth, old[3])
                    result[key] = (value[0], value[1], delay, depth)
            self.cone_cache[name] = result
        return self.cone_cache[net_name]


# ============================================================================
# Checks
# ============================================================================
class Checker:
    def __init__(self, design):
        self.design = design
        self.errors = []
        self.rows = []
        self.sync_bits = defaultdict(list)
        self.reset_sinks = defaultdict(int)
        self.memory_sinks = defaultdict(int)
        self.held = defaultdict(list)
        self.txc = []
        self.ts_rows = []
        self.txc_rows = []

    def error(self, text):
        self.errors.append(text)

    def sweep(self):
        design = self.design
        for cell_name in sorted(design.cells):
            ports = design.cells[cell_name]["ports"]
            for pin, clock_pin in design.capture_pins(cell_name):
                if pin not in ports or clock_pin not in ports:
                    continue
                capture = design.clock_domain(ports[clock_pin])
                if design.net_domains(ports[pin]) - {capture, "const"}:
                    self.classify(cell_name, pin, ports[pin], capture)
            if design.cells[cell_name]["type"] == "DP16KD":
                self.check_block_ram(cell_name)

    # ------------------------------------------------------------------------
    # One capturing pin with a foreign source
    # ------------------------------------------------------------------------
    def classify(self, cell_name, pin, net, capture):
        design = self.design
        cone = design.cone(net)
        foreign = {k: v for k, v in cone.items() if v[1] not in (capture, "const")}
        if not foreign:
            return
        cell = design.cells[cell_name]
        label = design.label(cell_name)
        sync_name = design.sync_cells.get(cell_name)
        where = "%s.%s (%s) from %s" % (label, pin, capture, "/".join(sorted(set(v[1] for v in foreign.values()))))

        # Asynchronous assert into a reset synchronizer stage
        if pin == "LSR":
            if cell["params"].get("SRMODE", "ASYNC") == "ASYNC" and (sync_name or self.chain_member(cell_name)):
                self.reset_sinks[(self.reset_group(cell_name), capture)] += 1
                return
            self.error("asynchronous reset crossing into a register outside a reset synchronizer: " + where)
            return

        # Two-flop synchronizer
        if sync_name:
            if pin not in ("DI", "M"):
                self.error("synchronizer clock enable driven across domains: " + where)
                return
            if len(cone) != 1:
                self.error("logic ahead of synchronizer: %s merges %d registers (%s)"
                           % (where, len(cone), ", ".join(sorted(design.label(k[0]) for k in cone))))
                return
            (source, data), = cone.items()
            self.sync_bits[sync_name].append((cell_name, pin, source, data, capture))
            return

        # Distributed RAM of an async FIFO read into the read domain
        if set(v[0] for v in foreign.values()) == {"lutram"}:
            memories = sorted(set(k[0] for k in foreign))
            if all(re.search(FIFO_MEMORY, m) for m in memories):
                for memory in memories:
                    self.memory_sinks[(re.sub(r"\.mem\..*$", ".mem", memory), foreign[(memory, "memory")][1], capture)] += 1
                return
            self.error("distributed RAM read across domains outside a listed FIFO: " + where)
            return

        # Held register under a toggle handshake, copied on the far side
        for pattern, source_domain, sink_domain, bound, cells, title in HELD:
            if capture == sink_domain and all(
                    v[0] == "ff" and v[1] == source_domain and design.matches(k[0], pattern)
                    for k, v in foreign.items()):
                depth = max(v[3] for v in foreign.values())
                if depth > cells or cell["type"] != "TRELLIS_FF":
                    self.error("%s read through %d cells, not copied into a register: %s via %s"
                               % (title, depth, where, ", ".join(sorted(set(design.label(k[0]) for k in foreign)))))
                    return
                last = design.sink_delay(net, cell_name, pin)
                arrival = max(CLK_TO_Q + v[2] + last for v in foreign.values())
                self.held[(title, bound)].append((arrival, label))
                return

        # TXC pattern register into the txc output register
        if cell["type"] in ("IOLOGIC", "SIOLOGIC") and capture == "txc":
            if all(v[0] == "ff" and design.matches(k[0], TXC_SOURCE) for k, v in foreign.items()):
                for key, value in foreign.items():
                    self.txc.append((key[0], cell_name, pin, net, value))
                return

        self.error("unlisted crossing: %s via %s" % (where, ", ".join(sorted(set(design.label(k[0]) for k in foreign)))))

    def chain_member(self, cell_name):
        """A later stage of a reset synchronizer: fed by a flagged stage on the same reset."""
        design = self.design
        ports = design.cells[cell_name]["ports"]
        for pin in ("M", "DI"):
            net = ports.get(pin)
            if net is None:
                continue
            driver = design.nets[net]["driver"]
            if driver and driver[0] in design.sync_cells:
                return design.cells[driver[0]]["ports"].get("LSR") == ports.get("LSR")
        return False

    def reset_group(self, cell_name):
        name = self.design.sync_cells.get(cell_name)
        if name is None:
            net = self.design.cells[cell_name]["ports"]["M" if "M" in self.design.cells[cell_name]["ports"] else "DI"]
            name = self.design.sync_cells[self.design.nets[net]["driver"][0]]
        return name

    def check_block_ram(self, cell_name):
        design = self.design
        ports = design.cells[cell_name]["ports"]
        if "CLKA" not in ports or "CLKB" not in ports:
            return
        write, read = design.clock_domain(ports["CLKA"]), design.clock_domain(ports["CLKB"])
        if write == read:
            return
        if re.search(FIFO_MEMORY, cell_name):
            self.memory_sinks[(re.sub(r"\.mem\..*$", ".mem", cell_name), write, read)] += 1
        else:
            self.error("block RAM clocked from %s and %s outside a listed FIFO: %s" % (write, read, cell_name))

    # ------------------------------------------------------------------------
    # Synchronizer groups, bit skew and the tick
    # ------------------------------------------------------------------------
    def check_groups(self):
        design = self.design
        for group, bits in sorted(self.sync_bits.items()):
            rule = next((r for r in SYNC_GROUPS if re.search(r[0], group)), None)
            sources = sorted(set(b[3][1] for b in bits))
            capture = bits[0][4]
            where = "%s (%s to %s, %d bits)" % (group, "/".join(sources), capture, len(bits))
            if rule is None:
                self.error("synchronizer not in the crossing list: " + where)
                continue
            _, kind, bound, title = rule
            if kind == "level":
                worst = max(CLK_TO_Q + b[3][2] + design.sink_delay(design.cells[b[0]]["ports"][b[1]], b[0], b[1])
                            for b in bits)
                self.rows.append((title, where, "%.2f" % worst, "none"))
                continue

            # Arrival of each bit relative to its capture clock
            offsets = []
            for cell_name, pin, source, data, _ in bits:
                if data[0] != "ff":
                    self.error("%s bit %s is not launched by a register" % (title, design.label(cell_name)))
                    continue
                launch = design.insertion(source[0], "CLK")
                last = design.sink_delay(design.cells[cell_name]["ports"][pin], cell_name, pin)
                arrive = launch + CLK_TO_Q + data[2] + last
                clock = design.insertion(cell_name, "CLK")
                offsets.append((arrive - clock, arrive, clock))
            if not offsets:
                continue
            skew = max(o[0] for o in offsets) - min(o[0] for o in offsets)
            limit = min([bound] + [PERIOD.get(d, RX_PERIOD) for d in sources + [capture]])
            self.rows.append((title, where, "%.2f" % skew, "< %.1f" % limit))
            if skew >= limit:
                self.error("%s bit skew %.2f ns reaches %.1f ns: %s" % (title, skew, limit, group))

            if kind == "tick":
                spread = max(abs(o[2] - o[1]) for o in offsets)
                self.ts_rows.append((capture, group, len(offsets),
                                     "%.2f-%.2f" % (min(o[2] for o in offsets), max(o[2] for o in offsets)),
                                     "%.2f-%.2f" % (min(o[1] for o in offsets), max(o[1] for o in offsets)),
                                     spread, TICK + spread))
                if len(offsets) != 16:
                    self.error("tick synchronizer %s has %d bits, not 16" % (group, len(offsets)))
                if TICK + spread > TS_LIMIT:
                    self.error("timestamp transfer error %.2f ns above %.1f ns at %s"
                               % (TICK + spread, TS_LIMIT, capture))

        for (group, capture), count in sorted(self.reset_sinks.items()):
            self.rows.append(("Domain reset release", "%s (to %s, %d stages)" % (group, capture, count), "-", "-"))
        for (memory, write, read), count in sorted(self.memory_sinks.items()):
            self.rows.append(("Async FIFO memory", "%s (%s to %s, %d cells)" % (memory, write, read, count), "-", "-"))

    def check_held(self):
        for (title, bound), items in sorted(self.held.items()):
            worst, label = max(items)
            self.rows.append((title, "%d registers, worst %s" % (len(items), label), "%.2f" % worst, "< %.1f" % bound))
            if worst >= bound:
                self.error("%s data path %.2f ns reaches %.1f ns at %s" % (title, worst, bound, label))

    # ------------------------------------------------------------------------
    # TXC pattern at 100 Mb/s
    # ------------------------------------------------------------------------
    # Launch at the tx falling edge (4 ns), capture at the txc rising edge
    # 6 ns later. Hold is against the txc edge 2 ns before the launch.
    def check_txc(self):
        design = self.design
        for source, sink, pin, net, data in self.txc:
            label = design.label(source)
            if design.cells[source]["params"].get("CLKMUX") != "INV":
                self.error("TXC pattern register %s is not on the tx falling edge" % label)
                continue
            if data[3] != 0:
                self.error("TXC pattern path from %s has logic before the output register" % label)
                continue
            arrival = CLK_TO_Q + data[2] + design.sink_delay(net, sink, pin)
            skew = design.insertion(sink, "CLK") - design.insertion(source, "CLK")
            setup = TXC_WINDOW + skew - arrival - ODDR_SETUP
            hold = TXC_HOLD + arrival - skew - ODDR_HOLD
            self.txc_rows.append((label, "%s.%s" % (sink, pin), arrival, skew, setup, hold))
            if setup < 0:
                self.error("TXC pattern setup slack %.2f ns at %s.%s" % (setup, sink, pin))
            if hold < 0:
                self.error("TXC pattern hold slack %.2f ns at %s.%s" % (hold, sink, pin))


# ============================================================================
# Report
# ============================================================================
def report(checker):
    print("Clock crossings (ns: bus skew where bounded, else worst data path)")
    print("%-32s %-96s %7s %7s" % ("Method", "Crossing", "ns", "Bound"))
    for method, where, value, bound in sorted(checker.rows):
        print("%-32s %-96s %7s %7s" % (method, where, value, bound))
    print()
    print("Timestamp transfer error (E = 8 ns + max over bits of |c - a|)")
    print("%-8s %-48s %5s %12s %12s %9s %7s" % ("Port", "Synchronizer", "Bits", "c", "a", "|c - a|", "E"))
    for row in sorted(checker.ts_rows):
        print("%-8s %-48s %5d %12s %12s %9.2f %7.2f" % row)
    print()
    print("TXC pattern at 100 Mb/s (ns)")
    print("%-48s %-28s %7s %7s %7s %7s" % ("Launch", "Capture", "Data", "Skew", "Setup", "Hold"))
    for row in sorted(checker.txc_rows):
        print("%-48s %-28s %7.2f %7.2f %7.2f %7.2f" % row)
    print()


def main():
    parser = argparse.ArgumentParser(description="Routed clock-crossing and timestamp checks")
    parser.add_argument("dump", help="post-route dump written by flow/postroute_dump.py")
    parser.add_argument("netlist", help="synthesized netlist that nextpnr read")
    parser.add_argument("--port-domain", action="append", default=[], metavar="NET=DOMAIN",
                        help="domain of an undriven net (out-of-context runs)")
    parser.add_argument("--tick-ports", type=int, required=True,
                        help="network RX ports that must show a tick synchronizer")
    parser.add_argument("--txc-paths", type=int, required=True,
                        help="TXC pattern paths that must be found (two per port)")
    args = parser.parse_args()

    try:
        with open(args.dump) as handle:
            dump = json.load(handle)
        with open(args.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as problem:
        fail(str(problem))
    if dump.get("format") != "palomar-postroute-1":
        fail("%s is not a post-route dump" % args.dump)
    if dump.get("unrouted"):
        fail("%d nets are not routed" % dump["unrouted"])

    port_domains = {}
    for item in args.port_domain:
        net, equals, domain = item.partition("=")
        if not equals or net not in dump["nets"]:
            fail("bad --port-domain %s" % item)
        port_domains[net] = domain

    design = Design(dump, netlist, port_domains)
    if design.flagged == 0:
        fail("no register in the netlist carries async_reg")
    checker = Checker(design)
    checker.sweep()
    checker.check_groups()
    checker.check_held()
    checker.check_txc()
    report(checker)

    if len(checker.ts_rows) != args.tick_ports:
        checker.error("%d tick synchronizers found, %d expected" % (len(checker.ts_rows), args.tick_ports))
    if len(checker.txc_rows) != args.txc_paths:
        checker.error("%d TXC pattern paths found, %d expected" % (len(checker.txc_rows), args.txc_paths))

    for text in checker.errors:
        print("FAIL " + text)
    if checker.errors:
        print("cdc_check: %d failures" % len(checker.errors))
        return 1
    print("cdc_check: %d crossing groups listed, all within bounds" % len(checker.rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
