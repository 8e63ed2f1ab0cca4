#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_blocks.py  -  Verilator hierarchical blocks of a netlist
# ----------------------------------------------------------------------------
"""Writes a Verilator configuration that makes each large repeated module
of a Yosys netlist a hierarchical block. Verilator then converts and
compiles such a module once for all of its instances, and the blocks in
parallel. A module counts as large from MIN_CELLS cells, its submodules
included, and only the outermost large repeated modules become blocks."""
import collections
import re
import sys

MIN_CELLS = 3000


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: netlist_blocks.py NETLIST.v TOP OUTPUT.vlt")
    text = open(sys.argv[1]).read()
    top = sys.argv[2]
    modules = {m.group(1): m.group(2) for m in
               re.finditer(r"^module (\S+)\(.*?\);\n(.*?)^endmodule$", text, re.S | re.M)}
    if top not in modules:
        sys.exit(f"netlist_blocks: no module {top} in {sys.argv[1]}")

    children, cells = {}, {}
    for name, body in modules.items():
        types = re.findall(r"^  (\S+) +\S+ *\($", body, re.M)
        children[name] = [t for t in types if t in modules]
        cells[name] = len(types) - len(children[name])

    size = {}

    def total(name):
        if name not in size:
            size[name] = cells[name] + sum(total(child) for child in children[name])
        return size[name]

    instances = collections.Counter()

    def count(name):
        for child in children[name]:
            instances[child] += 1
            count(child)

    count(top)
    blocks = []

    def choose(name):
        for child in dict.fromkeys(children[name]):
            if instances[child] > 1 and total(child) >= MIN_CELLS:
                blocks.append(child)
            else:
                choose(child)

    choose(top)
    if not blocks:
        sys.exit("netlist_blocks: no repeated module is large enough to be a block")
    with open(sys.argv[3], "w") as handle:
        handle.write("`verilator_config\n")
        for block in sorted(set(blocks)):
            handle.write(f'hier_block -module "{block}"\n')
    for block in sorted(set(blocks)):
        print(f"netlist block {block:24s} {instances[block]} instances, {total(block)} cells")


if __name__ == "__main__":
    main()
