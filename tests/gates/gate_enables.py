#!/usr/bin/env python3
# ============================================================================
# gate_enables.py  Latch clock gates as load enables, for the proofs
# ============================================================================

import re
import sys

CELL = re.compile(r"(\n  cell (\S+) (\S+)\n)(.*?)(\n  end)", re.S)


def fail(message):
    sys.exit("gate_enables: " + message)


def connection(body, port):
    match = re.search(r"connect \\%s (\S+)" % port, body)
    return match.group(1) if match else None


def parameter(body, name):
    match = re.search(r"parameter \\%s (\S+)" % name, body)
    return match.group(1) if match else None


def main():
    source, copy = sys.argv[1:3]
    text = open(source).read()
    if text.count("\nmodule ") != 1:
        fail("%s must hold one flattened module" % source)
    cells = CELL.findall(text)

    # A gate is a latch that is open while its clock is low, ANDed with that clock
    latches = {}
    for _, kind, _, body, _ in cells:
        if kind == "$dlatch" and parameter(body, "EN_POLARITY") == "0":
            latches[connection(body, "Q")] = (connection(body, "EN"), connection(body, "D"))
    gates = {}
    for _, kind, _, body, _ in cells:
        if kind != "$and":
            continue
        inputs = (connection(body, "A"), connection(body, "B"))
        for clock, latched in (inputs, inputs[::-1]):
            if latched in latches and latches[latched][0] == clock:
                gates[connection(body, "Y")] = (clock, latches[latched][1])
    if not gates:
        fail("no clock gate found")

    # The latch holds the enable of the low phase, so an edge of the gated
    # clock is an edge of the clock with that enable high
    wires = []
    added = []
    counts = {"$dff": 0, "$memwr_v2": 0}

    def convert(match):
        head, kind, name, body, tail = match.groups()
        clock = connection(body, "CLK")
        if clock not in gates:
            return match.group(0)
        ungated, enable = gates[clock]
        body = body.replace("connect \\CLK %s" % clock, "connect \\CLK %s" % ungated)
        if kind == "$dff":
            body = "    parameter \\EN_POLARITY 1\n" + body.lstrip("\n") + "\n    connect \\EN %s" % enable
            counts[kind] += 1
            return "\n  cell $dffe %s\n%s%s" % (name, body, tail)
        if kind == "$memwr_v2":
            width = int(parameter(body, "WIDTH"))
            old = connection(body, "EN")
            new = "\\gate_enables_%d" % len(added)
            wires.append("  wire width %d %s\n" % (width, new))
            added.append("  cell $and %s_cell\n"
                         "    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                         "    parameter \\A_WIDTH %d\n    parameter \\B_WIDTH %d\n    parameter \\Y_WIDTH %d\n"
                         "    connect \\A %s\n    connect \\B { %s }\n    connect \\Y %s\n  end\n"
                         % (new, width, width, width, old, " ".join([enable] * width), new))
            body = body.replace("connect \\EN %s" % old, "connect \\EN %s" % new)
            counts[kind] += 1
            return "%s%s%s" % (head, body, tail)
        fail("%s %s on a gated clock" % (kind, name))

    text = CELL.sub(convert, text)
    for gated in gates:
        if re.search(r"connect \\(CLK|RD_CLK|WR_CLK) %s\n" % re.escape(gated), text):
            fail("a cell still uses %s" % gated)
    # Wires go ahead of every cell, and the new cells at the end of the module
    position = text.rstrip().rfind("\nend")
    text = text[:position + 1] + "".join(added) + text[position + 1:]
    header = re.search(r"\nmodule \S+\n", text).end()
    text = text[:header] + "".join(wires) + text[header:]
    print("gate_enables: %d gates, %d flops and %d memory write ports converted"
          % (len(gates), counts["$dff"], counts["$memwr_v2"]))
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
