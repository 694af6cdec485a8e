# ============================================================================
# check_opens.py  Open signal nets in a routed database
# ============================================================================

# Run inside OpenROAD, which provides the odb module:
#   openroad -no_init -no_splash -python scripts/check_opens.py DATABASE
# Exit status is 0 when every net is whole, 1 on an open net and 2 when the
# check cannot run.

import os
import sys
import time
import traceback

import odb


def finish(status):
    # OpenROAD reports every SystemExit as status 1, so leave through _exit
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


# ----------------------------------------------------------------------------
# Connected groups
# ----------------------------------------------------------------------------

class Groups:
    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        parent = self.parent
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first


def join_touching(groups, boxes):
    # Boxes are (xmin, ymin, xmax, ymax, node) on one layer. A sweep in x
    # compares each box only with those that start before it ends.
    boxes.sort()
    count = len(boxes)
    for i in range(count):
        xmin, ymin, xmax, ymax, node = boxes[i]
        j = i + 1
        while j < count and boxes[j][0] <= xmax:
            other = boxes[j]
            if other[1] <= ymax and ymin <= other[3]:
                groups.join(node, other[4])
            j += 1


# ----------------------------------------------------------------------------
# Shapes of a net
# ----------------------------------------------------------------------------

via_cache = {}


def via_boxes(via):
    key = via.getName()
    if key not in via_cache:
        via_cache[key] = [(box.getTechLayer().getName(),
                           box.xMin(), box.yMin(), box.xMax(), box.yMax())
                          for box in via.getBoxes()]
    return via_cache[key]


def add_via(groups, layers, via, x, y):
    node = groups.add()
    for layer, xmin, ymin, xmax, ymax in via_boxes(via):
        layers.setdefault(layer, []).append((x + xmin, y + ymin, x + xmax, y + ymax, node))


def add_box(groups, layers, layer, rect, node=None):
    if node is None:
        node = groups.add()
    layers.setdefault(layer.getName(), []).append(
        (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), node))
    return node


def add_wire(groups, layers, wire):
    count = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            count += 1
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                add_via(groups, layers, via, x, y)
            else:
                add_box(groups, layers, shape.getTechLayer(), shape)
    return count


def add_special_wires(groups, layers, net):
    count = 0
    for special in net.getSWires():
        for box in special.getWires():
            count += 1
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                add_via(groups, layers, via, x, y)
            else:
                add_box(groups, layers, box.getTechLayer(), box)
    return count


# ----------------------------------------------------------------------------
# Terminals
# ----------------------------------------------------------------------------

def terminals_of(net):
    terminals = []
    for bterm in net.getBTerms():
        boxes = [(box.getTechLayer(), box)
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        driver = bterm.getIoType() in ("INPUT", "INOUT")
        terminals.append((bterm.getName() + " (port)", driver, boxes))
    for iterm in net.getITerms():
        name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
        terminals.append((name, iterm.isOutputSignal(), iterm.getGeometries()))
    return terminals


# ----------------------------------------------------------------------------
# Check one net
# ----------------------------------------------------------------------------

def check_net(net):
    groups = Groups()
    layers = {}

    terminals = terminals_of(net)
    nodes = []
    for name, driver, boxes in terminals:
        node = groups.add()
        nodes.append(node)
        for layer, rect in boxes:
            add_box(groups, layers, layer, rect, node)

    shapes = 0
    wire = net.getWire()
    if wire is not None:
        shapes += add_wire(groups, layers, wire)
    shapes += add_special_wires(groups, layers, net)

    for boxes in layers.values():
        join_touching(groups, boxes)

    # Unreached terminals are counted from the driver where there is one
    start = next((k for k, terminal in enumerate(terminals) if terminal[1]), 0)
    root = groups.find(nodes[start])
    unreached = [terminals[k][0] for k in range(len(terminals))
                 if groups.find(nodes[k]) != root]
    pinless = [terminal[0] for terminal in terminals if not terminal[2]]
    return terminals[start][0], unreached, shapes, pinless


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        print("usage: openroad -no_init -no_splash -python check_opens.py DATABASE")
        return 2
    path = sys.argv[1]
    if not os.path.isfile(path):
        print(f"check_opens: error: no database {path}")
        return 2

    started = time.time()
    db = odb.read_db(odb.dbDatabase.create(), path)
    chip = db.getChip() if db is not None else None
    block = chip.getBlock() if chip is not None else None
    if block is None:
        print(f"check_opens: error: no block in {path}")
        return 2

    checked = 0
    opens = []
    pin_joined = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        checked += 1
        start, unreached, shapes, pinless = check_net(net)
        if pinless:
            # A terminal without pin shapes cannot be reached, so the net is
            # reported as open rather than passed
            print(f"check_opens: warning: {net.getName()}: no pin shapes on {' '.join(pinless)}")
        if unreached:
            opens.append((net.getName(), start, unreached, shapes))
        elif shapes == 0:
            pin_joined.append(net.getName())

    for name, start, unreached, shapes in opens:
        wiring = f"{shapes} shapes" if shapes else "no wire"
        print(f"open {name} ({wiring}): from {start} not reached: {' '.join(unreached)}")
    for name in pin_joined:
        print(f"pin overlap {name}: no wire, terminals joined by pin shapes alone")
    print(f"check_opens: {checked} signal nets checked, {len(opens)} open"
          f" ({path}, {time.time() - started:.0f} s)")

    if checked == 0:
        print("check_opens: error: no signal net to check")
        return 2
    return 1 if opens else 0


try:
    status = main()
except BaseException:
    traceback.print_exc()
    status = 2
finish(status)
