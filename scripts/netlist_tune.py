#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_tune.py  -  routing and packing savings on the Yosys netlist
# ----------------------------------------------------------------------------
# usage: netlist_tune.py IN.json OUT.json
#
# 1. Carry-out of a CCU2C chain that nothing reads. Yosys leaves the last
#    COUT of many chains on a named wire without loads; nextpnr-ecp5 then
#    adds a feed-out CCU2C (two LUT sites) to each of them. The pass
#    disconnects a COUT whose bits have no load and are no module port.
#
# 2. Constant address bits of distributed RAM. A TRELLIS_DPR16X4 that holds
#    fewer than 16 words has its upper read and write address bits tied to
#    0, and each such pin is routed from the one ground net of the device.
#    The pass drives such a bit k, on both ports alike, with the highest
#    address bit j < k that is not constant. Word a is then stored at
#    a | (a[j] << k), the same place for writes and reads, and no two words
#    share a place because a[k] was 0 for every word. INITVAL is permuted
#    to match.
#
# 3. Constant carry-in that the first half of a chain ignores. nextpnr-ecp5
#    adds a feed-in CCU2C to every chain whose CIN is connected, constants
#    included. flow/carry_map.v starts a chain with a half whose LUT4 is 0,
#    so its carry out is the LUT2 of A0 and B0 alone. The pass disconnects
#    CIN where INJECT1_0 is NO, S0 has no load and LUT4_0 is 0 for every
#    value of its live inputs, so nothing read depends on CIN.
#
# 4. Reset nets that span the die. Yosys merges the identical reset
#    synchronizers of the units into one, so a single net reaches the LSR
#    pins of every core (or tx) register on the die. The pass copies the
#    cell that drives such a net, with the same inputs, once for each unit
#    instance (a port's scheduler, a lane's recovery) that holds a share of
#    its LSR loads, and moves those loads to the copy. Copies of one cell
#    with the same inputs give the same output, and each copy's net then
#    stays within its unit's part of the die.
#
# 5. Primary clock buffers. nextpnr-ecp5 routes its global nets in the
#    reverse of the order in which their DCCs were made, gives networks 0
#    to 7 (the only ones that reach LSR pins in every tile) to the first
#    eight, and makes its own DCCs after reading the netlist. The pass
#    therefore inserts a DCCA itself on every net with five or more clock
#    loads and on the core reset (at least 10,000 LSR loads), and writes
#    them last, the reset last of all, so that the reset is routed first,
#    on network 0. The PLL input stays on the reference pin's own net. The
#    tx reset is split as in step 4. Clock nets that nextpnr then skips are
#    routed by flow/route_globals.py.
#
# All five changes keep the function of the netlist. The pass prints what
# it changed and fails on anything it does not expect.
import copy
import json
import os
import sys

# an LSR net is split above this many loads, one copy for each instance
# three levels deep (a port's scheduler, a lane's recovery) that holds at
# least GROUP_LOADS of them
SPLIT_LOADS = int(os.environ.get("NETLIST_TUNE_SPLIT_LOADS", "1000"))
GROUP_LOADS = int(os.environ.get("NETLIST_TUNE_GROUP_LOADS", "150"))
GROUP_DEPTH = 3
# a reset net with this many LSR loads goes to a primary clock network
GLOBAL_RESET_LOADS = int(os.environ.get("NETLIST_TUNE_GLOBAL_RESET_LOADS", "10000"))


def fail(msg):
    print(f"netlist_tune: {msg}")
    sys.exit(1)


def lut_is_zero(name, init, pins):
    """True if a LUT4 gives 0 for every value of its live inputs."""
    if len(init) != 16 or any(c not in "01" for c in init):
        fail(f"{name}: INIT {init!r} not 16 binary digits")
    for index in range(16):
        if init[15 - index] == "0":
            continue
        if all(isinstance(p, int) or p not in ("0", "1") or int(p) == (index >> k) & 1
               for k, p in enumerate(pins)):
            return False
    return True


def main():
    if len(sys.argv) != 3:
        fail("usage: netlist_tune.py IN.json OUT.json")
    with open(sys.argv[1]) as f:
        design = json.load(f)
    tops = [m for m in design["modules"].values()
            if int(str(m.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        fail(f"expected one top module, found {len(tops)}")
    top = tops[0]
    cells = top["cells"]

    # loads of each bit: cell inputs and module outputs
    loads = {}
    for cell in cells.values():
        dirs = cell.get("port_directions")
        if dirs is None:
            fail("cell without port directions")
        for port, bits in cell["connections"].items():
            if dirs.get(port) != "output":
                for b in bits:
                    if isinstance(b, int):
                        loads[b] = loads.get(b, 0) + 1
    for port in top["ports"].values():
        for b in port["bits"]:
            if isinstance(b, int):
                loads[b] = loads.get(b, 0) + 1

    # ------------------------------------------------------------------------
    # 1. Unread carry-outs
    # ------------------------------------------------------------------------
    cout_cut = 0
    chains = 0
    for cell in cells.values():
        if cell["type"] != "CCU2C":
            continue
        chains += 1
        cout = cell["connections"].get("COUT")
        if cout is None or len(cout) != 1:
            fail("CCU2C without a one-bit COUT")
        b = cout[0]
        if isinstance(b, int) and loads.get(b, 0) == 0:
            cell["connections"]["COUT"] = ["x"]
            cout_cut += 1

    # ------------------------------------------------------------------------
    # 2. Constant address bits of distributed RAM
    # ------------------------------------------------------------------------
    ram_bits = 0
    rams = 0
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_DPR16X4":
            continue
        rams += 1
        rad = cell["connections"]["RAD"]
        wad = cell["connections"]["WAD"]
        if len(rad) != 4 or len(wad) != 4:
            fail(f"{name}: address not four bits")
        live = [isinstance(rad[i], int) and isinstance(wad[i], int) for i in range(4)]
        mapping = list(range(4))      # physical bit k takes logical bit mapping[k]
        changed = False
        for k in range(3, 0, -1):
            if rad[k] == "0" and wad[k] == "0":
                lower = [j for j in range(k) if live[j]]
                if not lower:
                    continue
                j = lower[-1]
                rad[k] = rad[j]
                wad[k] = wad[j]
                mapping[k] = j
                changed = True
                ram_bits += 1
            elif not live[k]:
                fail(f"{name}: address bit {k} is {rad[k]}/{wad[k]}, not handled")
        if changed:
            init = cell["parameters"].get("INITVAL")
            if init is not None:
                if len(init) != 64:
                    fail(f"{name}: INITVAL of {len(init)} bits")
                # INITVAL is MSB first: word w, bit d at string index 63 - (4*w + d)
                old = init[::-1]
                new = ["x"] * 64
                for word in range(16):
                    # logical words have their tied bits at 0
                    if any(((word >> k) & 1) for k in range(4) if mapping[k] != k):
                        continue
                    phys = 0
                    for k in range(4):
                        phys |= ((word >> mapping[k]) & 1) << k
                    for d in range(4):
                        new[4 * phys + d] = old[4 * word + d]
                if all(c == "x" for c in old):
                    new = list(old)
                cell["parameters"]["INITVAL"] = "".join(new)[::-1]

    # ------------------------------------------------------------------------
    # 3. Constant carry-in that the first half ignores
    # ------------------------------------------------------------------------
    cin_cut = 0
    for name, cell in cells.items():
        if cell["type"] != "CCU2C":
            continue
        conn = cell["connections"]
        if conn["CIN"] not in (["0"], ["1"]):
            continue
        s0 = conn["S0"][0]
        if isinstance(s0, int) and loads.get(s0, 0) > 0:
            continue
        if cell["parameters"].get("INJECT1_0", "YES").strip() != "NO":
            continue
        if not lut_is_zero(name, cell["parameters"]["INIT0"],
                           [conn.get(pin, ["1"])[0] for pin in ("A0", "B0", "C0", "D0")]):
            continue
        conn["CIN"] = ["x"]
        cin_cut += 1

    # ------------------------------------------------------------------------
    # 4. Reset nets that span the die
    # ------------------------------------------------------------------------
    drivers = {}
    lsr_loads = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for b in bits:
                if not isinstance(b, int):
                    continue
                if direction == "output":
                    drivers[b] = (name, port)
                elif cell["type"] == "TRELLIS_FF" and port == "LSR":
                    lsr_loads.setdefault(b, []).append(name)
    next_bit = 1 + max([b for port in top["ports"].values() for b in port["bits"] if isinstance(b, int)] +
                       [b for c in cells.values() for bits in c["connections"].values()
                        for b in bits if isinstance(b, int)] +
                       [b for net in top["netnames"].values() for b in net["bits"] if isinstance(b, int)])
    # the largest reset goes to a primary network in step 5 instead
    global_reset = max(lsr_loads, key=lambda b: len(lsr_loads[b]), default=None)
    if global_reset is not None and len(lsr_loads[global_reset]) < GLOBAL_RESET_LOADS:
        global_reset = None
    split_nets = 0
    split_copies = 0
    for bit, users in sorted(lsr_loads.items()):
        if len(users) <= SPLIT_LOADS or bit not in drivers or bit == global_reset:
            continue
        driver, out_port = drivers[bit]
        source = cells[driver]
        if source["type"] not in ("LUT4", "TRELLIS_FF") or len(source["connections"][out_port]) != 1:
            fail(f"{driver}: reset net driven by a {source['type']}, not handled")
        groups = {}
        for user in users:
            parts = user.split(".")[:-1]
            groups.setdefault(".".join(parts[:GROUP_DEPTH]), []).append(user)
        moved = [(g, members) for g, members in sorted(groups.items())
                 if g and len(members) >= GROUP_LOADS]
        if len(moved) < 2:
            continue
        split_nets += 1
        for group, members in moved[1:]:
            clone_name = f"{driver}$split${group}"
            if clone_name in cells:
                fail(f"{clone_name} exists already")
            clone = copy.deepcopy(source)
            clone["connections"][out_port] = [next_bit]
            cells[clone_name] = clone
            top["netnames"][f"{clone_name}$net"] = {"hide_name": 1, "bits": [next_bit], "attributes": {}}
            for member in members:
                cells[member]["connections"]["LSR"] = [next_bit]
            next_bit += 1
            split_copies += 1

    # ------------------------------------------------------------------------
    # 5. Primary clock networks in a chosen order
    # ------------------------------------------------------------------------
    clock_loads = {}
    clock_ports = {"TRELLIS_FF": ("CLK",), "TRELLIS_DPR16X4": ("WCK",), "DP16KD": ("CLKA", "CLKB"),
                   "IDDRX1F": ("SCLK",), "ODDRX1F": ("SCLK",),
                   "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3")}
    for name, cell in cells.items():
        for port in clock_ports.get(cell["type"], ()):
            for b in cell["connections"].get(port, []):
                if isinstance(b, int):
                    clock_loads.setdefault(b, []).append((name, port))
    clocks = [b for b, users in clock_loads.items() if len(users) >= 5]
    if any(c["type"] in ("DCCA", "DCSC") for c in cells.values()):
        fail("the netlist has its own DCC, which the order below would not cover")

    def drives_ebr(bit):
        return any(cells[n]["type"] in ("DP16KD", "MULT18X18D") for n, _ in clock_loads[bit])

    # written last is routed first: the tx clocks, then the EBR clocks, then
    # the reset, so that the reset takes network 0
    plain = sorted([b for b in clocks if not drives_ebr(b)], key=lambda b: -len(clock_loads[b]))
    ebr = sorted([b for b in clocks if drives_ebr(b)], key=lambda b: len(clock_loads[b]))
    order = [(b, "clock") for b in plain + ebr]
    if global_reset is not None:
        order.append((global_reset, "reset"))
    names = {}
    for net_name, net in top["netnames"].items():
        for b in net["bits"]:
            if isinstance(b, int):
                names.setdefault(b, net_name)
    dccs = 0
    for index, (bit, kind) in enumerate(order):
        dcc_name = "~dcc%02d" % index
        out_bit = next_bit
        next_bit += 1
        cells[dcc_name] = {
            "hide_name": 0, "type": "DCCA", "parameters": {}, "attributes": {},
            "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
            "connections": {"CLKI": [bit], "CE": ["1"], "CLKO": [out_bit]},
        }
        top["netnames"][f"{names.get(bit, dcc_name)}$global"] = {"hide_name": 0, "bits": [out_bit],
                                                                  "attributes": {}}
        if kind == "clock":
            for name, port in clock_loads[bit]:
                conn = cells[name]["connections"][port]
                cells[name]["connections"][port] = [out_bit if b == bit else b for b in conn]
        else:
            for name in lsr_loads[bit]:
                cells[name]["connections"]["LSR"] = [out_bit]
        dccs += 1

    with open(sys.argv[2], "w") as f:
        json.dump(design, f)
    print(f"netlist_tune: {cout_cut} of {chains} CCU2C carry-outs without load disconnected")
    print(f"netlist_tune: {cin_cut} constant CCU2C carry-ins that the first half ignores disconnected")
    print(f"netlist_tune: {ram_bits} constant address bits of {rams} TRELLIS_DPR16X4 tied to a live bit")
    print(f"netlist_tune: {split_nets} reset nets of more than {SPLIT_LOADS} LSR loads split, "
          f"{split_copies} driver copies")
    print(f"netlist_tune: {dccs} DCCs inserted, "
          f"{'the reset' if global_reset is not None else 'no reset'} routed first")


if __name__ == "__main__":
    main()
