#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_dedup.py  -  merge identical module copies in an RTLIL design
# ----------------------------------------------------------------------------
"""read_slang --keep-hierarchy gives every instance a module of its own,
named after its instance path. Copies of one module body differ only in
the numbers of generated names, so each module is compared with those
numbers replaced by their rank and its statements sorted. Identical copies
become one module named after the source module, and every instance refers
to it. The first copy is written unchanged apart from names. With
--compare, two flattened designs are checked to be equal in the same way."""
import collections
import re
import sys

COUNTER = re.compile(r"\$(\d+)")
TOKEN_START = re.compile(r"[\s\"]")


def parse(text):
    """Splits RTLIL text into the header and modules with their attributes."""
    header, modules, pending = [], [], []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("attribute "):
            pending.append(line)
        elif line.startswith("module "):
            name = line.split()[1]
            body = []
            index += 1
            while lines[index] != "end\n":
                body.append(lines[index])
                index += 1
            modules.append({"name": name, "attributes": pending, "body": body})
            pending = []
        elif line.strip():
            if pending:
                sys.exit(f"netlist_dedup: attribute without module before line {index + 1}")
            header.append(line)
        index += 1
    if pending:
        sys.exit("netlist_dedup: attribute at the end of the file")
    return header, modules


def statements(body):
    """Groups a module body into statements: an indented line with its
    attributes and, for a cell, memory or process, its inner lines."""
    groups, current, attributes = [], None, []
    for line in body:
        if line.startswith("  attribute "):
            attributes.append(line)
        elif line.startswith("    ") or line == "  end\n":
            if current is None:
                sys.exit(f"netlist_dedup: unexpected line {line!r}")
            current.append(line)
        elif line.startswith("  "):
            current = attributes + [line]
            attributes = []
            groups.append(current)
        else:
            sys.exit(f"netlist_dedup: unexpected line {line!r}")
    if attributes:
        sys.exit("netlist_dedup: attribute at the end of a module")
    return ["".join(group) for group in groups]


def rank_counters(text):
    """Replaces each generated number by its rank among the numbers that
    follow the same prefix in this module."""
    families = collections.defaultdict(set)
    found = []
    for match in COUNTER.finditer(text):
        start = match.start()
        while start > 0 and not TOKEN_START.match(text[start - 1]):
            start -= 1
        prefix = text[start:match.start() + 1]
        number = int(match.group(1))
        families[prefix].add(number)
        found.append((match.start(1), match.end(1), prefix, number))
    ranks = {prefix: {n: r for r, n in enumerate(sorted(numbers))} for prefix, numbers in families.items()}
    pieces, last = [], 0
    for begin, end, prefix, number in found:
        pieces.append(text[last:begin])
        pieces.append(f"#{ranks[prefix][number]}")
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def cell_type_rewrite(statement, mapping):
    match = re.match(r"(\s*(?:attribute [^\n]*\n\s*)*cell )(\S+)( )", statement)
    if match and match.group(2) in mapping:
        return statement[:match.start(2)] + mapping[match.group(2)] + statement[match.end(2):]
    return statement


# Flattening names each scope after its module, which the merge renames
def compare(first, second):
    keys = []
    for path in (first, second):
        text = re.sub(r'^  attribute \\module "[^"]*"\n', "", open(path).read(), flags=re.M)
        _, modules = parse(text)
        keys.append({m["name"]: sorted(rank_counters(s) for s in statements(m["body"])) for m in modules})
    if keys[0].keys() != keys[1].keys():
        sys.exit(f"netlist_dedup: {first} and {second} hold different modules")
    for name in keys[0]:
        if keys[0][name] != keys[1][name]:
            missing = len(set(keys[0][name]) - set(keys[1][name]))
            sys.exit(f"netlist_dedup: {name} differs in {missing} statements between {first} and {second}")
    print(f"netlist_dedup: {first} and {second} are equal up to generated names")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--compare":
        compare(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_dedup.py INPUT.il OUTPUT.il | --compare FLAT1.il FLAT2.il")
    header, modules = parse(open(sys.argv[1]).read())
    by_name = {module["name"]: module for module in modules}
    if len(by_name) != len(modules):
        sys.exit("netlist_dedup: a module name appears twice")

    # classes are formed children first, so a parent compares by class names
    class_of, classes = {}, {}

    def children(module):
        return [m.group(1) for m in re.finditer(r"^  cell (\S+) ", "".join(module["body"]), re.M)
                if m.group(1) in by_name]

    def classify(name, depth=0):
        if name in class_of:
            return class_of[name]
        if depth > 100:
            sys.exit("netlist_dedup: hierarchy too deep or recursive")
        module = by_name[name]
        for child in children(module):
            classify(child, depth + 1)
        body = [cell_type_rewrite(s, class_of) for s in statements(module["body"])]
        key = "".join(module["attributes"]) + "".join(sorted(rank_counters(s) for s in body))
        if key not in classes:
            classes[key] = {"members": [], "source": name.split("$")[0]}
        classes[key]["members"].append(name)
        class_of[name] = key
        return key

    for module in modules:
        classify(module["name"])

    # one name per class, after the source module
    names, per_source = {}, collections.Counter()
    for key, entry in classes.items():
        source = entry["source"]
        names[key] = source if per_source[source] == 0 else f"{source}_{per_source[source]}"
        per_source[source] += 1
    if len(set(names.values())) != len(names) or any(
            n in by_name and class_of[n] != k for k, n in names.items()):
        sys.exit("netlist_dedup: class names collide with module names")
    rename = {name: names[key] for name, key in class_of.items()}

    out = list(header)
    for key, entry in classes.items():
        module = by_name[entry["members"][0]]
        out.extend(module["attributes"])
        out.append(f"module {names[key]}\n")
        out.extend(cell_type_rewrite(s, rename) for s in statements(module["body"]))
        out.append("end\n")
    with open(sys.argv[2], "w") as handle:
        handle.write("".join(out))

    counts = collections.Counter(names[class_of[m["name"]]] for m in modules)
    shared = sorted((n, c) for n, c in counts.items() if c > 1)
    print(f"netlist_dedup: {len(modules)} modules merged into {len(classes)}")
    for name, count in shared:
        print(f"  {name[1:] if name.startswith(chr(92)) else name:32s} {count} copies")


if __name__ == "__main__":
    main()
