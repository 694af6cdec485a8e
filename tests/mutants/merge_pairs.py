#!/usr/bin/env python3
# ============================================================================
# merge_pairs.py  Shares equal registers of a two-copy miter in RTLIL
# ============================================================================

import argparse
import re
import sys

CELL = re.compile(r"\n((?:  attribute [^\n]*\n)*)  cell (\S+) (\S+)\n(.*?)\n  end(?=\n)", re.S)


def connection(body, port):
    match = re.search(r"connect \\%s ([^\n]+)" % port, body)
    return match.group(1).strip() if match else None


def parameter(body, name):
    return int(re.search(r"parameter \\%s (\d+)" % name, body).group(1))


def main():
    parser = argparse.ArgumentParser(description="Merges register pairs of u_design and u_mutant.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--keep", action="append", default=[], metavar="REGEX=TICK",
                        help="registers kept in both copies, equal while running from TICK on")
    parser.add_argument("--free", action="append", default=[], metavar="REGEX",
                        help="merged registers whose shared value is left free")
    parser.add_argument("--follow", action="append", default=[], metavar="REGEX=TICK",
                        help="mutant registers that take the design's value from TICK on and any value before")
    parser.add_argument("--state", default="u_design.u_seq.state")
    parser.add_argument("--tick", default="u_design.u_seq.tick")
    parser.add_argument("--run-state", type=int, default=2)
    arguments = parser.parse_args()
    frees = [re.compile(pattern) for pattern in arguments.free]
    follows = []
    for item in arguments.follow:
        pattern, tick = item.rsplit("=", 1)
        follows.append((re.compile(pattern), int(tick)))
    keeps = []
    for item in arguments.keep:
        pattern, tick = item.rsplit("=", 1)
        keeps.append((re.compile(pattern), int(tick)))

    text = open(arguments.source).read()
    flops = {}
    for match in CELL.finditer(text):
        kind, name, body = match.group(2), match.group(3), match.group(4)
        if kind not in ("$dff", "$dffe"):
            continue
        q = connection(body, "Q")
        for copy in ("u_design", "u_mutant"):
            prefix = "\\%s." % copy
            if q.startswith(prefix):
                flops[(copy, q[len(prefix):])] = (kind, name, body)
    names = sorted(key for copy, key in flops if copy == "u_design")
    if not names or any(("u_mutant", key) not in flops for key in names):
        sys.exit("merge_pairs: the two copies do not pair up")

    wires = []
    cells = []
    connects = []
    removed = set()
    freed = {}
    followed = {}
    serial = [0]

    def new_wire(width=1):
        serial[0] += 1
        wire = "$merge$%d" % serial[0]
        wires.append("  wire width %d %s\n" % (width, wire))
        return wire

    def new_cell():
        serial[0] += 1
        return "$merge_cell$%d" % serial[0]

    def binary(kind, a, b, width):
        y = new_wire()
        cells.append("  cell %s %s\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH %d\n"
                     "    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH %d\n    parameter \\Y_WIDTH 1\n"
                     "    connect \\A %s\n    connect \\B %s\n    connect \\Y %s\n  end\n"
                     % (kind, new_cell(), width, width, a, b, y))
        return y

    def check(condition, enable):
        cells.append("  cell $assert %s\n    connect \\A %s\n    connect \\EN %s\n  end\n"
                     % (new_cell(), condition, enable))

    # Running from a given tick on
    running = binary("$eq", "\\" + arguments.state, "2'%s" % format(arguments.run_state, "02b"), 2)
    conditions = {}

    def from_tick(tick):
        if tick not in conditions:
            late = binary("$ge", "\\" + arguments.tick, "13'%s" % format(tick, "013b"), 13)
            y = new_wire()
            cells.append("  cell $logic_and %s\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n"
                         "    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
                         "    connect \\A %s\n    connect \\B %s\n    connect \\Y %s\n  end\n"
                         % (new_cell(), running, late, y))
            conditions[tick] = y
        return conditions[tick]

    kept = merged = 0
    for key in names:
        kind, _, design = flops[("u_design", key)]
        mutant_kind, mutant_name, mutant = flops[("u_mutant", key)]
        width = parameter(design, "WIDTH")
        tick = next((tick for pattern, tick in follows if pattern.search(key)), None)
        if tick is not None:
            # Followed: an enable-free pipeline of registers that the lemmas
            # show equal upstream, so the mutant's copy equals the design's
            # from the given tick on and is left free before it
            followed[mutant_name] = (width, connection(design, "Q"), from_tick(tick))
            if any(pattern.search(key) for pattern in frees):
                freed[flops[("u_design", key)][1]] = width
            continue
        tick = next((tick for pattern, tick in keeps if pattern.search(key)), None)
        if tick is not None:
            # Kept: both copies equal once the lemma's tick is reached
            check(binary("$eq", connection(design, "Q"), connection(mutant, "Q"), width), from_tick(tick))
            kept += 1
            continue

        # Merged: the mutant copy reads the design's register, and both must
        # load the same value in every cycle. A freed register keeps that
        # check but gives any value, which only widens what is proved.
        if any(pattern.search(key) for pattern in frees):
            freed[flops[("u_design", key)][1]] = width
        removed.add(mutant_name)
        connects.append("  connect %s %s\n" % (connection(mutant, "Q"), connection(design, "Q")))
        if kind == "$dffe":
            enable = connection(design, "EN")
            check(binary("$eq", enable, connection(mutant, "EN"), 1), "1'1")
        else:
            enable = "1'1"
        check(binary("$eq", connection(design, "D"), connection(mutant, "D"), width), enable)
        merged += 1

    def drop(match):
        kind, name, body = match.group(2), match.group(3), match.group(4)
        if kind not in ("$dff", "$dffe"):
            return match.group(0)
        if name in removed:
            return ""
        if name in followed:
            width, design_q, condition = followed[name]
            free = "%s$free" % name
            return ("\n  wire width %d %s\n  cell $anyseq %s$any\n    parameter \\WIDTH %d\n    connect \\Y %s\n  end\n"
                    "  cell $mux %s\n    parameter \\WIDTH %d\n    connect \\A %s\n    connect \\B %s\n"
                    "    connect \\S %s\n    connect \\Y %s\n  end") % (
                width, free, name, width, free, name, width, free, design_q, condition, connection(body, "Q"))
        if name in freed:
            return "\n  cell $anyseq %s\n    parameter \\WIDTH %d\n    connect \\Y %s\n  end" % (
                name, freed[name], connection(body, "Q"))
        return match.group(0)

    text = CELL.sub(drop, text)
    header = re.search(r"\nmodule \\est_miter\n", text)
    if not header:
        sys.exit("merge_pairs: no module est_miter")
    end = text.index("\nend\n", header.end())
    text = text[:header.end()] + "".join(wires) + text[header.end():end] + "\n" + "".join(cells) + \
        "".join(connects) + text[end:]
    print("merge_pairs: %d register pairs merged, %d kept with lemmas, %d followed, %d free"
          % (merged, kept, len(followed), len(freed)))
    with open(arguments.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
