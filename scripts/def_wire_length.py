#!/usr/bin/env python3
# ============================================================================
# def_wire_length.py  Routed length of the trees that net_tree.tcl lists
# ============================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: def_wire_length.py DEF TREES")
def_file, tree_file = sys.argv[1], sys.argv[2]

# Trees
trees = []
length = {}
for line in open(tree_file):
    register, sinks, nets = line.split()
    trees.append((register, int(sinks), nets.split(",")))
    for net in nets.split(","):
        length[net] = 0.0
if not trees:
    sys.exit("def_wire_length: no tree in " + tree_file)

# Routed segments of the listed nets
units = None
in_nets = False
net = None
seen = set()
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    if line.startswith("NETS "):
        in_nets = True
        continue
    if line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    text = line.strip()
    if text.startswith("- "):
        net = text.split()[1]
        net = net if net in length else None
        if net:
            seen.add(net)
        continue
    if net is None or not re.search(r"\b(ROUTED|NEW|FIXED)\b", text):
        continue
    previous = None
    for x, y in point.findall(re.split(r"\b(?:ROUTED|NEW|FIXED)\b", text)[-1]):
        if previous is None:
            previous = (int(x), int(y))
            continue
        current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
        length[net] += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
        previous = current

if units is None:
    sys.exit("def_wire_length: no UNITS line in " + def_file)
missing = set(length) - seen
if missing:
    sys.exit("def_wire_length: %d nets not in the DEF, for example %s" % (len(missing), sorted(missing)[0]))

for register, sinks, nets in trees:
    wire = sum(length[n] for n in nets) / units
    print(f"{register:64s} sinks {sinks:4d} nets {len(nets):3d} wire {wire:8.1f} um")
