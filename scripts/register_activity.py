#!/usr/bin/env python3
# ============================================================================
# register_activity.py  Register and SRAM activity of a bench case
# ============================================================================
# Usage: python3 scripts/register_activity.py [CASE] [--out DIR] [--threads N]

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = json.load(open(os.path.join(ROOT, "design.json")))
RTL = [os.path.join(ROOT, path) for path in DESIGN["files"]]
BENCH = [os.path.join(ROOT, path) for path in DESIGN["bench"]["files"]]
MACRO_MODEL = os.path.join(ROOT, "tb", "models", "fakeram_256x64.sv")

DUT = "u_bench.dut"
CORE_CLOCK = "clk"
RING_CLOCK = "ring_clk"
MACROS = ["u_est.u_ref0", "u_est.u_ref1", "u_est.u_ref2", "u_est.u_ref3",
          "u_est.u_fb0", "u_est.u_fb1", "u_est.u_fb2", "u_est.u_fb3"]

# Groups and gates that the table must contain
EXPECTED = [
    "u_coef_bank.g3_shadow", "u_coef_bank.weight_shadow", "u_forward.u_axis_in.st00_amplitude",
    "u_est.u_capture_gate", "u_est.u_readout_gate", "u_est.u_update_gate",
    "u_est.u_seq.state", "u_est.u_lms.delay_estimate", "u_ring_regs.weight",
] + [macro + ".u_clock_gate" for macro in MACROS]

SIMULATION_SECONDS = 3600
LOW_LOAD = (0.10, 0.50)


class ActivityError(Exception):
    pass


def fail(message):
    raise ActivityError(message)


# ============================================================================
# Register groups from the elaborated RTL
# ============================================================================

def elaborate(out):
    """Flattened word-level netlist, with the clock gates and macros kept as cells."""
    netlist = os.path.join(out, "netlist.json")
    log = os.path.join(out, "yosys.log")
    script = "read_slang --top hrpd --blackboxed-module fakeram_256x64 --blackboxed-module hrpd_clock_gate " + \
             " ".join([MACRO_MODEL] + RTL) + "; hierarchy -top hrpd; proc; opt_clean; write_json " + netlist
    if os.path.exists(netlist):
        os.remove(netlist)
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail("elaboration failed, see %s\n%s" % (log, result.stderr[-2000:]))
    return json.load(open(netlist))["modules"]["hrpd"]


def register_groups(top):
    nets = top["netnames"]
    clock_of_bit = {}
    for port in (CORE_CLOCK, RING_CLOCK):
        clock_of_bit[nets[port]["bits"][0]] = port
    gates = []
    for name, cell in top["cells"].items():
        if cell["type"] == "hrpd_clock_gate":
            clock_of_bit[cell["connections"]["gated_clk"][0]] = name
            gates.append(name)

    groups = {}

    def add(name, elements, width, clock_bit):
        clock = clock_of_bit.get(clock_bit)
        if clock is None:
            fail("register %s has a clock that is neither a port nor a clock gate" % name)
        group = groups.setdefault(name, {"name": name, "elements": [], "width": width, "clock": clock})
        if group["clock"] != clock or group["width"] != width:
            fail("register %s mixes clocks or widths" % name)
        group["elements"] += elements

    # Vector registers, and single elements of unpacked arrays
    element = re.compile(r"^(.*)\[(\d+)\]$")
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        if kind == "$dff":
            if not cell_name.startswith("$driver$"):
                fail("flop %s carries no register name" % cell_name)
            name = cell_name[len("$driver$"):]
            width = len(cell["connections"]["Q"])
            match = element.match(name)
            if name not in nets and match:
                add(match.group(1), [int(match.group(2))], width, cell["connections"]["CLK"][0])
            elif name in nets and nets[name]["bits"] == cell["connections"]["Q"]:
                add(name, [None], width, cell["connections"]["CLK"][0])
            else:
                fail("flop %s does not drive the whole of its register" % cell_name)
        elif kind not in ("$memrd_v2", "$memwr_v2") and kind.startswith("$") and \
                re.search(r"dff|latch|sr$", kind):
            fail("cell %s of type %s is not handled" % (cell_name, kind))

    # Unpacked arrays that the front end keeps as memories
    clocks = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] == "$memwr_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            clocks.setdefault(memory, set()).add(cell["connections"]["CLK"][0])
    for memory, info in top.get("memories", {}).items():
        if memory not in clocks or len(clocks[memory]) != 1:
            fail("array %s has no single write clock" % memory)
        offset = int(info["start_offset"])
        add(memory, list(range(offset, offset + int(info["size"]))), int(info["width"]), clocks[memory].pop())

    for group in groups.values():
        if None in group["elements"] and len(group["elements"]) > 1:
            fail("register %s appears twice" % group["name"])
        group["elements"].sort(key=lambda index: -1 if index is None else index)
        group["bits"] = group["width"] * len(group["elements"])
    return sorted(groups.values(), key=lambda group: group["name"]), sorted(gates)


# ============================================================================
# Probe top
# ============================================================================

def reference(group, index):
    path = "%s.%s" % (DUT, group["name"])
    return path if index is None else "%s[%d]" % (path, index)


def probe_source(groups, gates):
    lines = ["// Generated by scripts/register_activity.py, do not edit", "",
             "module hrpd_activity;", "", "  hrpd_tb u_bench ();", ""]
    lines += ["  longint unsigned core_edges = 0;", "  longint unsigned ring_edges = 0;",
              "  longint unsigned load_count [%d];" % len(groups),
              "  longint unsigned toggle_count [%d];" % len(groups),
              "  longint unsigned gate_count [%d];" % len(gates),
              "  longint unsigned macro_count [%d][6];" % len(MACROS), ""]
    for number, group in enumerate(groups):
        size = "" if group["elements"] == [None] else " [%d]" % (max(group["elements"]) + 1)
        lines.append("  logic [%d:0] last_%d%s;" % (group["width"] - 1, number, size))
    lines.append("")

    # Loads, sampled half a period after the edge of the group's own clock
    for domain, counter in ((CORE_CLOCK, "core_edges"), (RING_CLOCK, "ring_edges")):
        lines += ["  always @(negedge %s.%s) begin" % (DUT, domain), "    %s++;" % counter]
        for number, group in enumerate(groups):
            if (group["clock"] == RING_CLOCK) != (domain == RING_CLOCK):
                continue
            pairs = []
            for index in group["elements"]:
                last = "last_%d" % number if index is None else "last_%d[%d]" % (number, index)
                pairs.append((reference(group, index), last))
            changed = " || ".join("%s != %s" % pair for pair in pairs)
            lines.append("    if (%s) load_count[%d]++;" % (changed, number))
            toggles = " + ".join("$countones(%s ^ %s)" % pair for pair in pairs)
            lines.append("    toggle_count[%d] += longint'(%s);" % (number, toggles))
            lines += ["    %s = %s;" % (last, value) for value, last in pairs]
        lines += ["  end", ""]

    # Edges through each clock gate
    for number, gate in enumerate(gates):
        lines.append("  always @(posedge %s.%s.gated_clk) gate_count[%d]++;" % (DUT, gate, number))
    lines.append("")

    # Macro requests, read half a period ahead of the edge that takes them
    lines.append("  always @(negedge %s.%s) begin" % (DUT, CORE_CLOCK))
    for number, macro in enumerate(MACROS):
        path = "%s.%s" % (DUT, macro)
        conditions = ["{0}.enable",
                      "{0}.chip_enable",
                      "{0}.chip_enable && {0}.write_enable",
                      "{0}.chip_enable && !{0}.write_enable",
                      "{0}.enable && !{0}.chip_enable",
                      "{0}.chip_enable && !({0}.enable || {0}.rst || {0}.test_enable)"]
        for column, condition in enumerate(conditions):
            lines.append("    if (%s) macro_count[%d][%d]++;" % (condition.format(path), number, column))
    lines += ["  end", ""]

    # Counts after the bench's verdict
    lines += ["  final begin",
              "    $display(\"ACTIVITY edges %0d %0d\", core_edges, ring_edges);",
              "    for (int number = 0; number < %d; number++)" % len(groups),
              "      $display(\"ACTIVITY load %0d %0d %0d\", number, load_count[number], toggle_count[number]);",
              "    for (int number = 0; number < %d; number++)" % len(gates),
              "      $display(\"ACTIVITY gate %0d %0d\", number, gate_count[number]);",
              "    for (int number = 0; number < %d; number++)" % len(MACROS),
              "      $display(\"ACTIVITY macro %0d %0d %0d %0d %0d %0d %0d\", number, macro_count[number][0],",
              "               macro_count[number][1], macro_count[number][2], macro_count[number][3],",
              "               macro_count[number][4], macro_count[number][5]);",
              "    $display(\"ACTIVITY end\");",
              "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


# ============================================================================
# Build and run
# ============================================================================

def build(out, source, threads):
    probe = os.path.join(out, "hrpd_activity.sv")
    binary = os.path.join(out, "obj", "activity")
    stamp = os.path.join(out, "obj", "sources.sha256")
    digest = hashlib.sha256(source.encode())
    for path in RTL + BENCH:
        digest.update(open(path, "rb").read())
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary
    with open(probe, "w") as handle:
        handle.write(source)
    log = os.path.join(out, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "--top-module", "hrpd_activity", "--Mdir", os.path.join(out, "obj"),
               "-o", "activity"] + RTL + BENCH + [probe]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        fail("Verilator build failed, see %s:\n%s" % (log, "".join(open(log).readlines()[-15:])))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def simulate(out, binary, case, cases):
    """Runs the bench from a folder whose tests/cases is the chosen case folder."""
    if not os.path.isdir(os.path.join(cases, case)):
        fail("no case folder %s in %s" % (case, cases))
    folder = os.path.join(out, "run_" + case)
    os.makedirs(os.path.join(folder, "tests"), exist_ok=True)
    link = os.path.join(folder, "tests", "cases")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(cases), link)
    log = os.path.join(out, case + ".log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run([binary, "+test=" + case, "+period_ns=1"], cwd=folder, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        fail("simulation of %s ran past %d s, see %s" % (case, SIMULATION_SECONDS, log))
    text = open(log).read()
    if result.returncode != 0:
        fail("simulation of %s exited with %d, see %s" % (case, result.returncode, log))
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        fail("bench did not pass %s (%s), see %s" % (case, "; ".join(verdicts) or "no verdict", log))
    return text, log


def read_counts(text, log, groups, gates):
    edges = None
    loads, opens, macros = {}, {}, {}
    finished = False
    for line in text.splitlines():
        if not line.startswith("ACTIVITY "):
            continue
        fields = line.split()
        try:
            if fields[1] == "edges" and len(fields) == 4:
                edges = (int(fields[2]), int(fields[3]))
            elif fields[1] == "load" and len(fields) == 5:
                loads[int(fields[2])] = (int(fields[3]), int(fields[4]))
            elif fields[1] == "gate" and len(fields) == 4:
                opens[int(fields[2])] = int(fields[3])
            elif fields[1] == "macro" and len(fields) == 9:
                macros[int(fields[2])] = [int(value) for value in fields[3:]]
            elif fields[1] == "end" and len(fields) == 2:
                finished = True
            else:
                fail("unparsed line in %s: %s" % (log, line))
        except ValueError:
            fail("unparsed line in %s: %s" % (log, line))
    if not finished or edges is None or edges[0] == 0:
        fail("no activity counts in %s" % log)
    for name, counts, size in (("register", loads, len(groups)), ("gate", opens, len(gates)),
                               ("macro", macros, len(MACROS))):
        if sorted(counts) != list(range(size)):
            fail("%s counts missing in %s" % (name, log))
    return edges, loads, opens, macros


# ============================================================================
# Tables
# ============================================================================

def share(count, total):
    return count / total if total else 0.0


def tables(case, groups, gates, edges, loads, opens, macros, rows):
    core, ring = edges
    clock_share = {CORE_CLOCK: 1.0, RING_CLOCK: share(ring, core)}
    for number, gate in enumerate(gates):
        clock_share[gate] = share(opens[number], core)
    for number, group in enumerate(groups):
        group["clock_share"] = clock_share[group["clock"]]
        group["loads"], toggles = loads[number]
        group["load_share"] = share(group["loads"], core)
        group["toggle_share"] = share(toggles, core * group["bits"])
        group["idle_share"] = group["clock_share"] - group["load_share"]

    # Idle share in whole percent first, so that wide groups lead among equals
    ordered = sorted(groups, key=lambda group: (-round(100 * group["idle_share"]), -group["bits"], group["name"]))

    text = ["Register activity of case %s: %d core cycles, %d ring cycles" % (case, core, ring), ""]
    text.append("%-4s %-54s %5s %-22s %8s %7s %8s %8s %8s" %
                ("Rank", "Group", "Bits", "Clock", "Clock %", "Loads", "Load %", "Idle %", "Toggle %"))
    for rank, group in enumerate(ordered[:rows] if rows else ordered, 1):
        text.append("%-4d %-54s %5d %-22s %8.2f %7d %8.2f %8.2f %8.2f" %
                    (rank, group["name"], group["bits"], group["clock"], 100 * group["clock_share"],
                     group["loads"], 100 * group["load_share"], 100 * group["idle_share"],
                     100 * group["toggle_share"]))

    # Bit-weighted summary by clock
    text += ["", "Flop bits by clock, weighted by bits", ""]
    text.append("%-26s %6s %8s %8s %8s %8s %10s %10s" %
                ("Clock", "Bits", "Clock %", "Load %", "Idle %", "Toggle %", "Load <10%", "Load <50%"))
    total_bits = sum(group["bits"] for group in groups)
    for clock in [CORE_CLOCK, RING_CLOCK] + gates:
        members = [group for group in groups if group["clock"] == clock]
        if not members:
            continue
        bits = sum(group["bits"] for group in members)
        load = sum(group["bits"] * group["load_share"] for group in members) / bits
        toggle = sum(group["bits"] * group["toggle_share"] for group in members) / bits
        low = [sum(group["bits"] for group in members if group["load_share"] < limit) for limit in LOW_LOAD]
        text.append("%-26s %6d %8.2f %8.2f %8.2f %8.2f %10d %10d" %
                    (clock, bits, 100 * clock_share[clock], 100 * load, 100 * (clock_share[clock] - load),
                     100 * toggle, low[0], low[1]))
    text.append("%-26s %6d" % ("all", total_bits))
    ungated = [group for group in groups if group["clock"] == CORE_CLOCK]
    ungated_bits = sum(group["bits"] for group in ungated)
    for limit in LOW_LOAD:
        bits = sum(group["bits"] for group in ungated if group["load_share"] < limit)
        text.append("Ungated clk bits loading in fewer than %d%% of cycles: %d of %d (%.1f%%), %.1f%% of all flop bits"
                    % (100 * limit, bits, ungated_bits, 100 * share(bits, ungated_bits), 100 * share(bits, total_bits)))

    # Macros
    text += ["", "SRAM macros, cycles out of %d core cycles" % core, ""]
    text.append("%-14s %8s %8s %8s %8s %8s %10s %8s" %
                ("Macro", "Gate on", "Clocked", "ce_in", "Write", "Read", "On, no ce", "ce, off"))
    gate_number = {gate: number for number, gate in enumerate(gates)}
    for number, macro in enumerate(MACROS):
        enable, chip, write, read, wasted, unclocked = macros[number]
        clocked = opens[gate_number[macro + ".u_clock_gate"]]
        text.append("%-14s %8d %8d %8d %8d %8d %10d %8d" %
                    (macro, enable, clocked, chip, write, read, wasted, unclocked))
    return ordered, "\n".join(text) + "\n"


def write_csv(path, ordered):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "bits", "clock", "clock_share", "loads", "load_share", "idle_share",
                         "toggle_share"])
        for group in ordered:
            writer.writerow([group["name"], group["bits"], group["clock"], "%.6f" % group["clock_share"],
                             group["loads"], "%.6f" % group["load_share"], "%.6f" % group["idle_share"],
                             "%.6f" % group["toggle_share"]])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Register and SRAM activity of one bench case.")
    parser.add_argument("case", nargs="?", default="workload", help="case name (default: workload)")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"), help="folder of the case folders")
    parser.add_argument("--out", default=os.environ.get("ACTIVITY_OUT", os.path.join(ROOT, "build", "activity")),
                        help="work folder (default: $ACTIVITY_OUT or build/activity)")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")),
                        help="Verilator build jobs (default: $THREADS or 2)")
    parser.add_argument("--expect", action="append", default=[], help="a further group or gate that must exist")
    parser.add_argument("--rows", type=int, default=0, help="rows of the printed table (default: all)")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    try:
        groups, gates = register_groups(elaborate(out))
        names = {group["name"] for group in groups} | set(gates)
        missing = [name for name in EXPECTED + arguments.expect if name not in names]
        if missing:
            fail("expected groups not in the design: %s" % ", ".join(missing))
        binary = build(out, probe_source(groups, gates), arguments.threads)
        text, log = simulate(out, binary, arguments.case, arguments.cases)
        edges, loads, opens, macros = read_counts(text, log, groups, gates)
        ordered, report = tables(arguments.case, groups, gates, edges, loads, opens, macros, arguments.rows)
    except ActivityError as error:
        sys.exit("register_activity: FAIL: %s" % error)
    except OSError as error:
        sys.exit("register_activity: FAIL: %s" % error)

    write_csv(os.path.join(out, "activity_%s.csv" % arguments.case), ordered)
    with open(os.path.join(out, "activity_%s.txt" % arguments.case), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    print("register_activity: %s passed the bench, %d groups, %d flop bits" %
          (arguments.case, len(groups), sum(group["bits"] for group in groups)))


if __name__ == "__main__":
    main()
