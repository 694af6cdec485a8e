#!/usr/bin/env python3
# ============================================================================
# gate_to_enable.py  Turns latch clock gates into flop enables in RTLIL
# ============================================================================

import re
import sys

CELL = re.compile(r"(\n  cell (\S+) (\S+)\n)(.*?)(\n  end)", re.S)


def connection(body, port):
    match = re.search(r"connect \\%s (\S+)" % port, body)
    return match.group(1) if match else None


def main():
    source, copy = sys.argv[1:3]
    text = open(source).read()
    cells = CELL.findall(text)

    # Gate: a latch open while its clock is low, ANDed with that clock
    latches = {}
    for _, kind, _, body, _ in cells:
        if kind == "$dlatch" and "EN_POLARITY 0" in body:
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
        sys.exit("gate_to_enable: no clock gate found")

    # A flop on a gated clock takes the ungated clock and the gate's enable,
    # which the latch holds at the rising edge
    converted = 0

    def convert(match):
        nonlocal converted
        head, kind, name, body, tail = match.groups()
        clock = connection(body, "CLK")
        if clock not in gates:
            return match.group(0)
        if kind != "$dff":
            sys.exit("gate_to_enable: %s %s on a gated clock" % (kind, name))
        ungated, enable = gates[clock]
        body = body.replace("connect \\CLK %s" % clock, "connect \\CLK %s\n    connect \\EN %s" % (ungated, enable))
        body = "    parameter \\EN_POLARITY 1\n" + body.lstrip("\n")
        converted += 1
        return "\n  cell $dffe %s\n%s%s" % (name, body, tail)

    text = CELL.sub(convert, text)
    for gated in gates:
        if re.search(r"connect \\CLK %s\n" % re.escape(gated), text):
            sys.exit("gate_to_enable: a cell still uses %s" % gated)
    print("gate_to_enable: %d gates, %d flops converted" % (len(gates), converted))
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
