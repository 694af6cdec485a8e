#!/usr/bin/env python3
# ============================================================================
# power_profile.py  Net activity from SAIF, and the power tables
# ============================================================================
# Usage: power_profile.py activity SAIF OUT
#        power_profile.py tables RESULTS CASE DATABASE

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_picture import OTHER, UNITS  # noqa: E402

DUT_SCOPE = ["power_profile_tb", "bench", "dut"]
MACRO_MW = 3.0
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


class ProfileError(Exception):
    pass


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------

def parse_saif(text):
    stack = [[]]
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip() and not gap.lstrip().startswith("//"):
            raise ProfileError("unparsed text in SAIF: %r" % gap.strip()[:60])
        position = match.end()
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ProfileError("unbalanced ')' in SAIF")
            closed = stack.pop()
            stack[-1].append(closed)
        else:
            stack[-1].append(token)
    tail = text[position:].strip()
    if len(stack) != 1 or (tail and not tail.startswith("//")):
        raise ProfileError("SAIF ends inside an open group")
    groups = [item for item in stack[0] if isinstance(item, list)]
    if len(groups) != 1 or groups[0][:1] != ["SAIFILE"]:
        raise ProfileError("no SAIFILE group")
    return groups[0]


def field(group, key):
    for item in group:
        if isinstance(item, list) and item and item[0] == key:
            return item
    return None


def saif_activity(path):
    with open(path) as handle:
        saif = parse_saif(handle.read())

    duration = field(saif, "DURATION")
    timescale = field(saif, "TIMESCALE")
    if duration is None or timescale is None:
        raise ProfileError("no DURATION or TIMESCALE in %s" % path)
    if "".join(timescale[1:]) != "1ps":
        raise ProfileError("timescale %s, expected 1ps" % "".join(timescale[1:]))
    duration_ps = int(duration[1])

    scope = saif
    for name in DUT_SCOPE:
        found = None
        for item in scope:
            if isinstance(item, list) and item[:2] == ["INSTANCE", name]:
                found = item
        if found is None:
            raise ProfileError("no instance %s in %s" % ("/".join(DUT_SCOPE), path))
        scope = found

    nets = field(scope, "NET")
    if nets is None:
        raise ProfileError("no nets under %s" % "/".join(DUT_SCOPE))
    activity = {}
    for entry in nets[1:]:
        if not isinstance(entry, list) or len(entry) < 2 or not isinstance(entry[0], str):
            raise ProfileError("unparsed net entry %r" % (entry,))
        name = entry[0].replace("\\", "")
        counts = {}
        for item in entry[1:]:
            if not isinstance(item, list) or len(item) != 2 or not item[1].isdigit():
                raise ProfileError("unparsed field of net %s: %r" % (name, item))
            counts[item[0]] = int(item[1])
        if not {"T0", "T1", "TC"} <= counts.keys():
            raise ProfileError("net %s lacks T0, T1 or TC" % name)
        if counts["T0"] + counts["T1"] != duration_ps:
            raise ProfileError("net %s: T0 + T1 is not the duration" % name)
        if name in activity:
            raise ProfileError("net %s appears twice" % name)
        activity[name] = (counts["TC"], counts["T1"])
    return duration_ps, activity


def write_activity(saif_path, out_path):
    duration_ps, activity = saif_activity(saif_path)
    with open(out_path, "w") as out:
        out.write("duration_ps %d\n" % duration_ps)
        for name in sorted(activity):
            toggles, high_ps = activity[name]
            out.write("%s %d %d\n" % (name, toggles, high_ps))
    print("power_profile: %d nets over %.1f us" % (len(activity), duration_ps / 1e6))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def read_tsv(path):
    if not os.path.isfile(path):
        raise ProfileError("no table %s" % path)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(handle, 2):
            values = line.rstrip("\n").split("\t")
            if len(values) != len(header):
                raise ProfileError("%s line %d has %d fields" % (path, number, len(values)))
            rows.append(dict(zip(header, values)))
    return rows


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.rstrip("\n").split("\t")
            settings[key] = value
    return settings


def unit_of(name):
    for pattern, _, label in UNITS:
        if re.search(pattern, name):
            return label
    return OTHER[1]


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    return match.group(1) if match else "macro"


def buffer_size(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class Sum:
    def __init__(self):
        self.count = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, row):
        self.count += 1
        self.internal += row["internal"]
        self.switching += row["switching"]
        self.leakage += row["leakage"]

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def mw(watts):
    return "%.3f" % (watts * 1e3)


def write_table(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")


def sum_rows(label, group, total):
    share = 100.0 * group.total / total if total else 0.0
    return [label, group.count, mw(group.internal), mw(group.switching), mw(group.leakage),
            mw(group.total), "%.1f" % share]


def format_table(title, header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    lines = [title]
    for row in [header] + rows:
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[index]) if index == 0 else text.rjust(widths[index]))
        lines.append("  " + "  ".join(cells))
    return "\n".join(lines)


def write_tables(results, case, database):
    settings = read_settings(os.path.join(results, "design.tsv"))
    instances = read_tsv(os.path.join(results, "instances.tsv"))
    clock_pins = read_tsv(os.path.join(results, "register_clock.tsv"))
    if not instances:
        raise ProfileError("no instances in %s" % results)
    for row in instances:
        for kind in ("internal", "switching", "leakage"):
            row[kind] = float(row[kind + "_w"])

    total = Sum()
    for row in instances:
        total.add(row)
    header = ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"]
    summary = []

    # Classes
    classes = [("clock tree buffers", "clock_buffer"), ("clock gates", "clock_gate"),
               ("sequential", "sequential"), ("combinational", "combinational"),
               ("SRAM macros (Liberty)", "macro")]
    sums = collections.OrderedDict((label, Sum()) for label, _ in classes)
    names = dict((key, label) for label, key in classes)
    for row in instances:
        sums[names[row["class"]]].add(row)
    rows = [sum_rows(label, group, total.total) for label, group in sums.items()]
    rows.append(sum_rows("total", total, total.total))
    write_table(os.path.join(results, "by_class.tsv"), header, rows)
    summary.append(format_table("Power by class", header, rows))

    # Kinds
    kind_header = ["kind", "power_mw", "share_pct"]
    kind_rows = [[kind, mw(value), "%.1f" % (100.0 * value / total.total)]
                 for kind, value in (("internal", total.internal), ("switching", total.switching),
                                     ("leakage", total.leakage))]
    write_table(os.path.join(results, "by_kind.tsv"), kind_header, kind_rows)
    summary.append(format_table("Power by kind", kind_header, kind_rows))

    # Threshold voltages
    vts = collections.OrderedDict((vt, Sum()) for vt in ("L", "R", "SL", "macro"))
    for row in instances:
        vts[vt_of(row["master"])].add(row)
    rows = [sum_rows(vt, group, total.total) for vt, group in vts.items()]
    write_table(os.path.join(results, "by_vt.tsv"), header, rows)
    summary.append(format_table("Power by threshold voltage", header, rows))

    # Units
    labels = [label for _, _, label in UNITS] + [OTHER[1]]
    units = collections.OrderedDict((label, Sum()) for label in labels)
    for row in instances:
        units[unit_of(row["instance"])].add(row)
    rows = [sum_rows(label, group, total.total) for label, group in units.items()]
    write_table(os.path.join(results, "by_unit.tsv"), header, rows)
    summary.append(format_table("Power by unit", header, rows))

    # Clock network
    registers = Sum()
    for row in clock_pins:
        registers.count += 1
        registers.internal += float(row["internal_w"])
    network = [("tree buffers and inverters", sums["clock tree buffers"]),
               ("clock gates", sums["clock gates"]),
               ("register clock pins", registers)]
    rows = [sum_rows(label, group, total.total) for label, group in network]
    network_total = sum(group.total for _, group in network)
    rows.append(["clock network", sum(group.count for _, group in network), "", "", "",
                 mw(network_total), "%.1f" % (100.0 * network_total / total.total)])
    write_table(os.path.join(results, "clock_network.tsv"), header, rows)
    summary.append(format_table("Clock network (register clock pins: internal power with data still)",
                                header, rows))

    levels = collections.OrderedDict()
    for row in instances:
        if row["class"] in ("clock_buffer", "clock_gate"):
            key = (row["root"], int(row["level"]))
            levels.setdefault(key, [0, 0, Sum()])
            levels[key][0 if row["class"] == "clock_buffer" else 1] += 1
            levels[key][2].add(row)
    level_header = ["root", "level", "buffers", "gates", "power_mw"]
    rows = [[root, level, buffers, gates, mw(group.total)]
            for (root, level), (buffers, gates, group) in sorted(levels.items())]
    write_table(os.path.join(results, "clock_levels.tsv"), level_header, rows)
    summary.append(format_table("Clock tree levels from each root", level_header, rows))

    masters = collections.OrderedDict()
    for row in sorted(instances, key=lambda item: item["master"]):
        if row["class"] in ("clock_buffer", "clock_gate"):
            masters.setdefault(buffer_size(row["master"]), Sum()).add(row)
    master_header = ["master", "count", "power_mw", "per_cell_uw"]
    rows = [[master, group.count, mw(group.total), "%.2f" % (group.total * 1e6 / group.count)]
            for master, group in masters.items()]
    write_table(os.path.join(results, "clock_masters.tsv"), master_header, rows)
    summary.append(format_table("Clock buffer and gate sizes", master_header, rows))

    # SRAM macros
    macros = [row for row in instances if row["class"] == "macro"]
    macro_header = ["instance", "internal_mw", "switching_mw", "leakage_mw", "liberty_mw",
                    "specification_mw"]
    rows = [[row["instance"], mw(row["internal"]), mw(row["switching"]), mw(row["leakage"]),
             mw(row["internal"] + row["switching"] + row["leakage"]), "%.3f" % MACRO_MW]
            for row in sorted(macros, key=lambda item: item["instance"])]
    write_table(os.path.join(results, "sram.tsv"), macro_header, rows)
    summary.append(format_table("SRAM macros, Liberty power and the specification's figure",
                                macro_header, rows))

    liberty_macro = sums["SRAM macros (Liberty)"].total
    with_specification = total.total + MACRO_MW * 1e-3 * len(macros)
    head = [
        "Power profile of %s, case %s, at TT" % (os.path.basename(database), case),
        "  parasitics %s, clock tree %s" % (settings["parasitics"], settings["clock_tree"]),
        "  %.1f us simulated, %s of %s pins unannotated"
        % (int(settings["duration_ps"]) / 1e6, settings["unannotated_pins"], settings["pins"]),
        "  total %.3f mW with the macros' Liberty power (%.3f mW)" % (total.total * 1e3,
                                                                     liberty_macro * 1e3),
        "  total %.3f mW with the specification's %.1f mW per macro added, as sign-off adds it"
        % (with_specification * 1e3, MACRO_MW),
    ]
    text = "\n".join(head) + "\n\n" + "\n\n".join(summary) + "\n"
    with open(os.path.join(results, "summary.txt"), "w") as out:
        out.write(text)


def main():
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "activity":
            write_activity(sys.argv[2], sys.argv[3])
        elif len(sys.argv) == 5 and sys.argv[1] == "tables":
            write_tables(sys.argv[2], sys.argv[3], sys.argv[4])
        else:
            raise ProfileError("usage: power_profile.py activity SAIF OUT | tables RESULTS CASE DATABASE")
    except (ProfileError, OSError, ValueError, KeyError) as error:
        print("power_profile: FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
