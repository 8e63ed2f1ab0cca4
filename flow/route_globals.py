# ----------------------------------------------------------------------------
# route_globals.py  -  primary clock nets that nextpnr left unrouted
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 with --post-route, before postroute_dump.py.
#
# nextpnr-ecp5 0.11 routes each promoted clock on one of the 16 primary
# networks, but a net with any load other than a flip-flop clock, a
# distributed-RAM write clock or an I/O register clock (an EBR clock, a PLL
# input, an LSR pin) may only take networks 0 to 7, and a net that finds
# none of those free is skipped without a message. router2 skips it too, as
# a global, so it stays unrouted. This script routes every such net on a
# network that is still free, in the same way as nextpnr's own global
# router: down from the DCC to the four quadrant clocks, and up from each
# load to the row clock (HPBX) of its tile, with the tap and spine of that
# row segment taken from the Trellis database. It fails when a load cannot
# be reached.
#
# With ROUTE_GLOBALS_SELFTEST=NET it instead rips up that net, as routed by
# nextpnr, routes it again on the same network and fails unless the wires
# and pips are exactly those that nextpnr chose. ROUTE_GLOBALS_LAYOUT names
# another globals.json, for the test that a wrong table is caught.
import json
import os
import re

TRELLIS = "/usr/local/share/trellis/database/ECP5"
QUADS = ("UL", "UR", "LL", "LR")


def fail(message):
    raise SystemExit("route_globals: " + message)


# ============================================================================
# Device globals
# ============================================================================
chip = ctx.getChipName()
device = re.match(r"(LFE5UM?5?G?-\d+F)", chip)
if device is None:
    fail("unknown chip %s" % chip)
layout_path = os.environ.get("ROUTE_GLOBALS_LAYOUT",
                             os.path.join(TRELLIS, device.group(1), "globals.json"))
with open(layout_path) as handle:
    layout = json.load(handle)


def basename(wire):
    return wire.rsplit("/", 1)[1]


def location(wire):
    found = re.match(r"X(\d+)/Y(\d+)/", wire)
    return int(found.group(1)), int(found.group(2))


def quadrant(x, y):
    for name, box in layout["quadrants"].items():
        if box["x0"] <= x <= box["x1"] and box["y0"] <= y <= box["y1"]:
            return name
    fail("no quadrant holds X%d/Y%d" % (x, y))


def tap_of(x):
    for name, tap in layout["taps"].items():
        column = int(name[1:])
        if tap["lx0"] <= x <= tap["lx1"]:
            return column, "L"
        if tap["rx0"] <= x <= tap["rx1"]:
            return column, "R"
    fail("no tap serves column %d" % x)


def spine_of(column, y):
    key = quadrant(column, y) + str(column)
    if key not in layout["spines"]:
        fail("no spine %s" % key)
    spine = layout["spines"][key]
    return spine["x"], spine["y"]


def first_uphill(wire):
    pips = list(ctx.getPipsUphill(wire))
    if not pips:
        fail("no pip drives %s" % wire)
    return pips[0]


# ============================================================================
# Routing of one net on one network
# ============================================================================
class Binder:
    def __init__(self, net):
        self.net = net
        self.pips = []
        self.wires = []

    def wire(self, wire):
        ctx.bindWire(wire, self.net, STRENGTH_LOCKED)
        self.wires.append(wire)

    def pip(self, pip):
        ctx.bindPip(pip, self.net, STRENGTH_LOCKED)
        self.pips.append(pip)

    def undo(self):
        for pip in reversed(self.pips):
            ctx.unbindPip(pip)
        for wire in reversed(self.wires):
            ctx.unbindWire(wire)


def owner(wire):
    bound = ctx.getBoundWireNet(wire)
    return None if bound is None else bound.name


def onto_network(binder, source, network):
    """DCC output down to the four quadrant clocks of the network."""
    for quad in QUADS:
        target = "X0/Y0/G_%sPCLK%d" % (quad, network)
        back = {}
        queue = [source]
        seen = {source}
        found = None
        while queue:
            wire = queue.pop(0)
            holder = owner(wire)
            if holder is not None and holder != binder.net.name:
                continue
            if wire == target:
                found = wire
                break
            if len(seen) > 50000:
                break
            for pip in ctx.getPipsDownhill(wire):
                dest = ctx.getPipDstWire(pip)
                if dest not in seen:
                    seen.add(dest)
                    back[dest] = pip
                    queue.append(dest)
        if found is None:
            return False
        cursor = found
        while cursor in back and owner(cursor) is None:
            pip = back[cursor]
            binder.pip(pip)
            cursor = ctx.getPipSrcWire(pip)
        if owner(source) is None:
            binder.wire(source)
    return True


def to_load(binder, sink, network):
    """Up from a load pin to the row clock of its tile, then tap and spine."""
    row_clock = "G_HPBX%02d00" % network
    back = {}
    queue = [sink]
    seen = {sink}
    found = None
    routed = False
    while queue:
        wire = queue.pop(0)
        holder = owner(wire)
        if holder == binder.net.name:
            found, routed = wire, True
            break
        if basename(wire) == row_clock and holder is None:
            found = wire
            break
        if holder is not None:
            continue
        if len(seen) > 30000:
            return False
        for pip in ctx.getPipsUphill(wire):
            if not ctx.checkPipAvail(pip):
                continue
            source = ctx.getPipSrcWire(pip)
            if source not in seen:
                seen.add(source)
                back[source] = pip
                queue.append(source)
    if found is None:
        return False
    cursor = found
    while cursor in back:
        pip = back[cursor]
        binder.pip(pip)
        cursor = ctx.getPipDstWire(pip)
    if routed:
        return True

    # row clock of the tile, fed from its tap, fed from its spine
    binder.wire(found)
    x, y = location(found)
    column, side = tap_of(x)
    tap_pip = first_uphill("X%d/Y%d/%s_HPBX%02d00" % (column, y, side, network))
    tap_net = ctx.getBoundPipNet(tap_pip)
    if tap_net is None:
        binder.pip(tap_pip)
        spine_x, spine_y = spine_of(column, y)
        spine_wire = "X%d/Y%d/%s" % (spine_x, spine_y, basename(ctx.getPipSrcWire(tap_pip)))
        spine_pip = first_uphill(spine_wire)
        spine_net = ctx.getBoundPipNet(spine_pip)
        if spine_net is None:
            binder.pip(spine_pip)
        elif spine_net.name != binder.net.name:
            return False
    elif tap_net.name != binder.net.name:
        return False
    return True


def route(net, network):
    driver = net.driver.cell
    source = ctx.getBelPinWire(driver.bel, net.driver.port)
    binder = Binder(net)
    if not onto_network(binder, source, network):
        binder.undo()
        return None
    for user in list(net.users):
        sink = ctx.getBelPinWire(user.cell.bel, user.port)
        if not to_load(binder, sink, network):
            binder.undo()
            return None
    return binder


# ============================================================================
# Networks in use
# ============================================================================
def used_networks():
    used = set()
    for network in range(16):
        for quad in QUADS:
            if owner("X0/Y0/G_%sPCLK%d" % (quad, network)) is not None:
                used.add(network)
    return used


def routing_of(net):
    return sorted((item.first, item.second.pip or "") for item in list(net.wires))


selftest = os.environ.get("ROUTE_GLOBALS_SELFTEST")
if selftest:
    # ========================================================================
    # Self-test against nextpnr's own routing of one net
    # ========================================================================
    nets = {}
    for name, net in ctx.nets:
        nets[name] = net
    if selftest not in nets:
        fail("no net %s" % selftest)
    net = nets[selftest]
    before = routing_of(net)
    networks = [n for n in range(16)
                if any(owner("X0/Y0/G_%sPCLK%d" % (q, n)) == selftest for q in QUADS)]
    if len(networks) != 1 or not before:
        fail("%s is not routed on one global network" % selftest)
    for item in list(net.wires):
        if item.second.pip:
            ctx.unbindPip(item.second.pip)
    for wire, _ in before:
        if owner(wire) is not None:
            ctx.unbindWire(wire)
    if route(net, networks[0]) is None:
        fail("%s could not be routed again on network %d" % (selftest, networks[0]))
    after = routing_of(net)
    if after != before:
        missing = sorted(set(before) - set(after))[:5]
        extra = sorted(set(after) - set(before))[:5]
        fail("%s routed differently: missing %s, extra %s" % (selftest, missing, extra))
    print("route_globals: %s routed again on network %d with the same %d wires"
          % (selftest, networks[0], len(after)))
else:
    # ========================================================================
    # Unrouted promoted nets
    # ========================================================================
    # ========================================================================
    # Skipped nets
    # ========================================================================
    # Networks 8 to 15 reach EBR clocks and the PLL input through clock
    # muxes, but LSR pins only in some tiles, so the core reset, when
    # nextpnr skips it, needs one of networks 0 to 7.
    nets = {}
    skipped = []
    for name, net in ctx.nets:
        nets[name] = net
        if (net.driver.cell is not None and net.driver.cell.type == "DCCA"
                and len(list(net.users)) > 0 and len(list(net.wires)) == 0):
            skipped.append(net)

    def holder(network):
        return owner("X0/Y0/G_ULPCLK%d" % network)

    def rip_up(net):
        items = list(net.wires)
        for item in items:
            if item.second.pip:
                ctx.unbindPip(item.second.pip)
        for item in items:
            if owner(item.first) is not None:
                ctx.unbindWire(item.first)

    # Free networks are tried from the top. When none of them reaches a
    # net's loads (LSR pins), a clock that nextpnr put on one of networks 0
    # to 7 is moved to a free network, and the net takes its place.
    free = sorted(set(range(16)) - used_networks(), reverse=True)
    skipped_names = set(net.name for net in skipped)
    for net in sorted(skipped, key=lambda n: len(list(n.users))):
        done = None
        for network in list(free):
            done = route(net, network)
            if done is not None:
                free.remove(network)
                print("route_globals: %s routed on network %d, %d pips"
                      % (net.name, network, len(done.pips)))
                break
        for low in range(8):
            if done is not None:
                break
            other_name = holder(low)
            if other_name is None or other_name in skipped_names:
                continue
            other = nets[other_name]
            rip_up(other)
            moved, moved_to = None, None
            for network in free:
                moved = route(other, network)
                if moved is not None:
                    moved_to = network
                    break
            if moved is not None:
                done = route(net, low)
                if done is not None:
                    free.remove(moved_to)
                    print("route_globals: %s moved from network %d to %d, %d pips"
                          % (other_name, low, moved_to, len(moved.pips)))
                    print("route_globals: %s routed on network %d, %d pips"
                          % (net.name, low, len(done.pips)))
                    break
                moved.undo()
            if route(other, low) is None:
                fail("%s could not be put back on network %d" % (other_name, low))
        if done is None:
            fail("%s cannot be routed on any free network %s, nor on one of 0 to 7 made free"
                 % (net.name, free))
    print("route_globals: %d skipped global nets routed" % len(skipped))
