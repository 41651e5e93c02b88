#!/usr/bin/env python3
# ============================================================================
# canonical_netlist.py : fixed cell order for the synthesized netlist
# ============================================================================
"""Usage: canonical_netlist.py NETLIST [--check OTHER]

Yosys hands its pass-through buffers (insbuf) their numbered names in an
order that changes from run to run: two syntheses of one RTL gave the same
lines in another order, some 2,700 buffers trading their pins. The placer
takes cells in file order, so each run placed and routed another design.
Here the numbered cells of each master take the sorted list of their pin
lists, in the order in which they stand in the file. Cells of one master
compute the same function, so this renames instances and changes no
logic. Named cells (registers, macros) keep their pins. The file is
rewritten in place.

--check OTHER compares the result with another netlist written by this
script and exits 1 if they differ. The script exits 1 on a cell block
that it cannot parse.
"""

import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------
CELL = re.compile(r"^  (\S+) (\S+) \($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
AUTO = re.compile(r"^_(\d+)_$")


def read_blocks(lines):
    """Cell blocks: {start, end, master, name, pins [(pin, net, line)]}"""
    blocks = []
    index = 0
    while index < len(lines):
        head = CELL.match(lines[index])
        if not head or head.group(1) in ("module", "input", "output", "wire"):
            index += 1
            continue
        block = {"start": index, "master": head.group(1),
                 "name": head.group(2), "pins": []}
        index += 1
        while lines[index] != "  );":
            pin = PIN.match(lines[index])
            if not pin:
                sys.exit(f"canonical_netlist: cannot parse line {index + 1}: "
                         f"{lines[index]!r}")
            block["pins"].append((pin.group(1), pin.group(2), index))
            index += 1
        block["end"] = index
        blocks.append(block)
        index += 1
    return blocks


# ----------------------------------------------------------------------------
# Canonical order
# ----------------------------------------------------------------------------
def canonical(lines):
    """Pin lists of numbered cells sorted within each master"""
    by_master = defaultdict(list)
    for block in read_blocks(lines):
        if AUTO.match(block["name"]):
            by_master[block["master"]].append(block)

    out = []
    moved = 0
    replacement = {}
    for master, blocks in by_master.items():
        pins = sorted(tuple(lines[p[2]].rstrip(",") for p in b["pins"])
                      for b in blocks)
        for block, new in zip(blocks, pins):
            old = tuple(lines[p[2]].rstrip(",") for p in block["pins"])
            moved += old != new
            replacement[block["start"]] = (block["end"], new)
    index = 0
    while index < len(lines):
        if index in replacement:
            end, new = replacement[index]
            out.append(lines[index])
            out.extend(line + ("," if k < len(new) - 1 else "")
                       for k, line in enumerate(new))
            index = end
            continue
        out.append(lines[index])
        index += 1
    lines[:] = out
    return moved, len(replacement)


def main():
    args = sys.argv[1:]
    if len(args) not in (1, 3) or (len(args) == 3 and args[1] != "--check"):
        sys.exit(__doc__)
    path = args[0]
    with open(path) as handle:
        lines = handle.read().split("\n")
    moved, grouped = canonical(lines)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"canonical_netlist: {grouped} numbered cells, {moved} given "
          f"another cell's pins")
    if len(args) == 3:
        with open(args[2]) as handle:
            other = handle.read().split("\n")
        if other != lines:
            first = next(i for i, (a, b) in enumerate(zip(lines, other)) if a != b) \
                if len(other) == len(lines) else min(len(other), len(lines))
            print(f"canonical_netlist: FAIL, differs from {args[2]} at line {first + 1}")
            sys.exit(1)
        print(f"canonical_netlist: PASS, equal to {args[2]}")


if __name__ == "__main__":
    main()
