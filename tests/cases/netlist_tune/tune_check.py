#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tune_check.py  -  netlist edits and pack counts for the tune test
# ----------------------------------------------------------------------------
# usage: tune_check.py fault NAME IN.json OUT.json
#        tune_check.py outputs IN.json OUT.json
#        tune_check.py pack LOG
import json
import re
import sys


def fail(msg):
    print(f"tune_check: {msg}")
    sys.exit(1)


def top_of(design):
    tops = [m for m in design["modules"].values()
            if int(str(m.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        fail(f"expected one top module, found {len(tops)}")
    return tops[0]


# ============================================================================
# Planted faults
# ============================================================================
def fault(name, cells):
    if name == "rad_wad":
        # the 8-word RAM writes with bit 0 where it reads with bit 2
        for cell in cells.values():
            conn = cell["connections"]
            if cell["type"] == "TRELLIS_DPR16X4" and conn["RAD"][3] == conn["RAD"][2] \
               and conn["RAD"][1] != conn["RAD"][2]:
                conn["WAD"][3] = conn["WAD"][0]
                return
    elif name == "initval":
        # contents left in the order of the untied address
        for cell in cells.values():
            init = cell["parameters"].get("INITVAL", "")
            if cell["type"] == "TRELLIS_DPR16X4" and "1" in init:
                cell["parameters"]["INITVAL"] = init[-16:].rjust(64, "0")
                return
    elif name == "generate":
        # a subtractor's first carry computed as for an adder
        for cell in cells.values():
            params = cell["parameters"]
            conn = cell["connections"]
            if cell["type"] == "CCU2C" and conn["CIN"] == ["x"] and params["INIT0"][-4:] == "1011" \
               and isinstance(conn["A0"][0], int) and isinstance(conn["B0"][0], int):
                params["INIT0"] = params["INIT0"][:-4] + "1000"
                return
    else:
        fail(f"unknown fault {name}")
    fail(f"no place for fault {name}")


# ============================================================================
# Loose outputs
# ============================================================================
# Icarus rejects a constant on an output port, so each unconnected output bit
# gets a net of its own before the netlist is simulated or proved.
def outputs(module):
    used = [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            used += [b for b in bits if isinstance(b, int)]
    fresh = max(used, default=1) + 1
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for i, b in enumerate(bits):
                    if not isinstance(b, int):
                        bits[i] = fresh
                        fresh += 1


# ============================================================================
# Packed cells
# ============================================================================
def pack(log):
    found = re.findall(r"TRELLIS_COMB:\s+(\d+)/", open(log).read())
    if not found:
        fail(f"{log}: no TRELLIS_COMB line")
    print(found[-1])


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "fault":
        design = json.load(open(sys.argv[3]))
        fault(sys.argv[2], top_of(design)["cells"])
        json.dump(design, open(sys.argv[4], "w"))
    elif len(sys.argv) == 4 and sys.argv[1] == "outputs":
        design = json.load(open(sys.argv[2]))
        top = top_of(design)
        outputs(top)
        # cell models come from the simulation library alone
        design["modules"] = {name: module for name, module in design["modules"].items() if module is top}
        json.dump(design, open(sys.argv[3], "w"))
    elif len(sys.argv) == 3 and sys.argv[1] == "pack":
        pack(sys.argv[2])
    else:
        fail("usage: tune_check.py fault NAME IN OUT | outputs IN OUT | pack LOG")


if __name__ == "__main__":
    main()
