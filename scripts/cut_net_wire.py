# ============================================================================
# cut_net_wire.py  Routed copy with one wire segment removed
# ============================================================================

# Run inside OpenROAD:
#   openroad -no_init -no_splash -python scripts/cut_net_wire.py INPUT NET OUTPUT
# The longest straight segment of the net's wire is dropped, so the copy has
# an open that the router never reported.

import os
import sys
import traceback

import odb


def finish(status):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def shape_boxes(wire):
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            boxes.append((path_shape.layer.getName(), shape.isVia(),
                          shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(boxes)


def raw_rects(wire):
    # The binding cannot return a patch rectangle from the decoder, so the
    # four offsets are read from the wire data (opcode 14 and its operands)
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            rects.append([wire.getData(index + offset) for offset in range(4)])
    return rects


# ----------------------------------------------------------------------------
# Decode into paths
# ----------------------------------------------------------------------------

def decode(wire):
    # Junctions would need their ids renumbered on encoding, and the router
    # writes none, so they are refused
    rects = raw_rects(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            if rects:
                raise RuntimeError("patch rectangles left over in the wire data")
            return paths
        if opcode == odb.dbWireDecoder.PATH:
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = decoder.getRule()
            paths.append({"layer": decoder.getLayer(), "type": decoder.getWireType(),
                          "rule": rule, "steps": []})
        elif opcode == odb.dbWireDecoder.POINT:
            paths[-1]["steps"].append(("point", decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            paths[-1]["steps"].append(("point_ext", decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            paths[-1]["steps"].append(("tech_via", decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            paths[-1]["steps"].append(("via", decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            if not rects:
                raise RuntimeError("patch rectangle missing from the wire data")
            paths[-1]["steps"].append(("rect", rects.pop(0)))
        elif opcode == odb.dbWireDecoder.ITERM:
            paths[-1]["steps"].append(("iterm", decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            paths[-1]["steps"].append(("bterm", decoder.getBTerm()))
        else:
            raise RuntimeError(f"wire opcode {opcode} is not handled")


def encode(wire, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        if path["rule"] is None:
            encoder.newPath(path["layer"], path["type"])
        else:
            encoder.newPath(path["layer"], path["type"], path["rule"])
        for kind, value in path["steps"]:
            if kind == "point":
                encoder.addPoint(value[0], value[1])
            elif kind == "point_ext":
                encoder.addPoint(value[0], value[1], value[2])
            elif kind == "tech_via":
                encoder.addTechVia(value)
            elif kind == "via":
                encoder.addVia(value)
            elif kind == "rect":
                encoder.addRect(*value)
            elif kind == "iterm":
                encoder.addITerm(value)
            elif kind == "bterm":
                encoder.addBTerm(value)
    encoder.end()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 4:
        print("usage: openroad -no_init -no_splash -python cut_net_wire.py INPUT NET OUTPUT")
        return 2
    source, net_name, target = sys.argv[1:]

    db = odb.read_db(odb.dbDatabase.create(), source)
    if db is None or db.getChip() is None:
        print(f"cut_net_wire: error: cannot read {source}")
        return 2
    block = db.getChip().getBlock()
    net = block.findNet(net_name)
    if net is None or net.getWire() is None:
        print(f"cut_net_wire: error: no routed net {net_name} in {source}")
        return 2
    terminals = len(net.getITerms()) + len(net.getBTerms())
    if terminals < 3:
        print(f"cut_net_wire: error: {net_name} has {terminals} terminals, at least 3 are needed")
        return 2

    # Longest path made of one straight segment
    wire = net.getWire()
    before = shape_boxes(wire)
    paths = decode(wire)
    best = None
    best_length = 0
    for index, path in enumerate(paths):
        steps = path["steps"]
        if len(steps) != 2 or any(kind not in ("point", "point_ext") for kind, value in steps):
            continue
        start, end = steps[0][1], steps[1][1]
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        if length > best_length:
            best, best_length = index, length
    if best is None:
        print(f"cut_net_wire: error: {net_name} has no single-segment path")
        return 2
    removed = paths.pop(best)

    # The copy must hold every other shape exactly
    encode(wire, paths)
    after = shape_boxes(wire)
    missing = list(before)
    for box in after:
        if box not in missing:
            print(f"cut_net_wire: error: {net_name} gained shape {box} in the copy")
            return 2
        missing.remove(box)
    if len(missing) != 1:
        print(f"cut_net_wire: error: {net_name} lost {len(missing)} shapes, not one")
        return 2

    start, end = removed["steps"][0][1], removed["steps"][1][1]
    print(f"cut_net_wire: {net_name}: removed {removed['layer'].getName()} segment"
          f" ({start[0]} {start[1]}) to ({end[0]} {end[1]}), {len(after)} shapes left")
    odb.write_db(db, target)
    return 0


try:
    status = main()
except BaseException:
    traceback.print_exc()
    status = 2
finish(status)
