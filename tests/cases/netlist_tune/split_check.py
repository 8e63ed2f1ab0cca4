#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# split_check.py  -  reset net copies made by the netlist pass
# ----------------------------------------------------------------------------
# usage: split_check.py copies MAPPED.json TUNED.json TUNE.txt
#        split_check.py fresh_nets MAPPED.json TUNED.json
#        split_check.py fault IN.json OUT.json
import json
import os
import re
import sys

GROUP_DEPTH = 3
SUMMARY = re.compile(r"netlist_tune: (\d+) reset nets of more than (\d+) LSR loads split, "
                     r"(\d+) driver copies")


def fail(msg):
    print(f"split_check: {msg}")
    sys.exit(1)


def top_of(path):
    design = json.load(open(path))
    tops = [m for m in design["modules"].values()
            if int(str(m.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        fail(f"{path}: expected one top module, found {len(tops)}")
    return design, tops[0]


def output_port(name, cell):
    ports = [p for p, d in cell["port_directions"].items() if d == "output"]
    if len(ports) != 1 or len(cell["connections"][ports[0]]) != 1:
        fail(f"{name}: expected one one-bit output")
    return ports[0]


def drivers(module):
    found = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for b in bits:
                    if isinstance(b, int):
                        found[b] = name
    return found


def group(name):
    return ".".join(name.split(".")[:-1][:GROUP_DEPTH])


def copies_of(module):
    return {name: cell for name, cell in module["cells"].items() if "$split$" in name}


# ============================================================================
# Copies, inputs, moved loads and groups
# ============================================================================
def copies(mapped_path, tuned_path, summary_path):
    if "NETLIST_TUNE_GROUP_LOADS" not in os.environ:
        fail("NETLIST_TUNE_GROUP_LOADS is not set")
    group_loads = int(os.environ["NETLIST_TUNE_GROUP_LOADS"])
    _, before = top_of(mapped_path)
    _, after = top_of(tuned_path)

    lines = [line for line in open(summary_path).read().splitlines() if SUMMARY.fullmatch(line)]
    match = SUMMARY.fullmatch(lines[0]) if len(lines) == 1 else None
    if match is None:
        fail(f"{summary_path}: no single reset split summary line")
    nets, count = int(match[1]), int(match[3])
    clones = copies_of(after)
    if count == 0:
        fail("the pass made no copies")
    if len(clones) != count:
        fail(f"the pass reports {count} copies, the netlist holds {len(clones)}")

    # same cell, same inputs
    originals = {}
    for name, clone in sorted(clones.items()):
        original_name = name.split("$split$")[0]
        original = after["cells"].get(original_name)
        if original is None or original_name not in before["cells"]:
            fail(f"{name}: no original {original_name}")
        if clone["type"] != original["type"] or clone["parameters"] != original["parameters"]:
            fail(f"{name}: type or parameters differ from {original_name}")
        out = output_port(original_name, original)
        if set(clone["connections"]) != set(original["connections"]):
            fail(f"{name}: pins differ from {original_name}")
        for port, bits in original["connections"].items():
            if port != out and clone["connections"][port] != bits:
                fail(f"{name}: inputs differ from {original_name} on {port}: "
                     f"{clone['connections'][port]} against {bits}")
        originals.setdefault(original_name, []).append(name)
    if len(originals) != nets:
        fail(f"the pass reports {nets} split nets, the copies have {len(originals)} originals")

    # every LSR pin on its old driver or on a copy of it
    old_drivers = drivers(before)
    new_drivers = drivers(after)
    moved = {name: [] for name in clones}
    stayed = {name: [] for name in originals}
    for name, cell in before["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        now = after["cells"].get(name)
        if now is None:
            fail(f"{name}: flip-flop missing after the pass")
        for port, bits in cell["connections"].items():
            if port == "LSR" or now["connections"][port] == bits:
                continue
            # a clock moves behind the clock buffer that the pass inserts
            buffered = [c for c in after["cells"].values() if c["type"] == "DCCA"
                        and c["connections"]["CLKI"] == bits and c["connections"]["CLKO"] == now["connections"][port]]
            if port != "CLK" or not buffered:
                fail(f"{name}: {port} changed")
        old = cell["connections"]["LSR"][0]
        new = now["connections"]["LSR"][0]
        if new == old:
            if old_drivers.get(old) in stayed:
                stayed[old_drivers[old]].append(name)
            continue
        source = new_drivers.get(new)
        if source not in clones or source.split("$split$")[0] != old_drivers.get(old):
            fail(f"{name}: LSR moved from {old_drivers.get(old)} to {source}")
        moved[source].append(name)

    # copy nets reach LSR pins alone
    port_bits = {b for port in after["ports"].values() for b in port["bits"]}
    for name, clone in clones.items():
        bit = clone["connections"][output_port(name, clone)][0]
        if bit in port_bits:
            fail(f"{name}: output drives a module port")
        for user_name, user in after["cells"].items():
            for port, bits in user["connections"].items():
                if bit in bits and user["port_directions"].get(port) != "output" \
                   and (user["type"] != "TRELLIS_FF" or port != "LSR"):
                    fail(f"{name}: output drives {user_name}.{port}")

    # one whole group of at least the threshold on each copy
    for name, users in sorted(moved.items()):
        groups = {group(user) for user in users}
        if len(groups) != 1 or "" in groups:
            fail(f"{name}: loads from groups {sorted(groups)}")
        if len(users) < group_loads:
            fail(f"{name}: {len(users)} loads, fewer than {group_loads}")
        left = [user for user in stayed[name.split("$split$")[0]] if group(user) in groups]
        if left:
            fail(f"{name}: {left[0]} of its group stays on the original net")
        print(f"split_check: {name} takes {len(users)} LSR pins")
    print(f"split_check: {count} copies of {nets} drivers, same inputs, "
          f"{sum(len(u) for u in moved.values())} LSR pins moved in whole groups")


# ============================================================================
# Fresh nets
# ============================================================================
# A copy's net must take a bit that the input netlist does not use, named
# nets included, or it inherits the name of an unrelated net.
def fresh_nets(mapped_path, tuned_path):
    _, before = top_of(mapped_path)
    _, after = top_of(tuned_path)
    used = {}
    for net_name, net in before["netnames"].items():
        for b in net["bits"]:
            used.setdefault(b, net_name)
    for cell in before["cells"].values():
        for bits in cell["connections"].values():
            for b in bits:
                used.setdefault(b, "a cell pin")
    clones = copies_of(after)
    if not clones:
        fail("the pass made no copies")
    shared = 0
    for name, clone in sorted(clones.items()):
        bit = clone["connections"][output_port(name, clone)][0]
        if bit in used:
            print(f"split_check: {name} drives bit {bit}, already {used[bit]} in the input netlist")
            shared += 1
    if shared:
        fail(f"{shared} of {len(clones)} copies drive a bit of the input netlist")
    print(f"split_check: {len(clones)} copies drive new nets")


# ============================================================================
# Planted fault
# ============================================================================
# A copy of the synchronizer's last stage takes a constant 0, so its group
# leaves reset one cycle before the others.
def fault(in_path, out_path):
    design, top = top_of(in_path)
    for name in sorted(top["cells"]):
        cell = top["cells"][name]
        if "$split$" in name and cell["type"] == "TRELLIS_FF":
            cell["connections"]["DI"] = ["0"]
            json.dump(design, open(out_path, "w"))
            print(f"split_check: {name}.DI tied to 0")
            return
    fail("no copied flip-flop for the fault")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "copies":
        copies(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "fresh_nets":
        fresh_nets(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "fault":
        fault(*sys.argv[2:])
    else:
        fail("usage: split_check.py copies MAPPED TUNED TUNE.txt | fresh_nets MAPPED TUNED | fault IN OUT")


if __name__ == "__main__":
    main()
