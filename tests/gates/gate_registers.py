#!/usr/bin/env python3
# ============================================================================
# gate_registers.py  Register map of every clock gate, for the miter
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys

GATE_MODULE = "hrpd_clock_gate"
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
FLOPS = {"$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$aldff"}


def fail(message):
    sys.exit("gate_registers: " + message)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        design = json.load(open(path))
        if top not in design["modules"]:
            fail("no flattened module %s in %s" % (top, path))
        module = design["modules"][top]
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.memories = module.get("memories", {})

        # Flattening leaves $buf cells on former port connections
        self.alias = {}
        for cell in self.cells.values():
            if cell["type"] == "$buf":
                for source, sink in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    self.alias[sink] = source

        self.wires = {}
        for name, net in self.nets.items():
            if net.get("hide_name", 0):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.wires.setdefault(bit, []).append(name)

    def root(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def net_bit(self, name):
        net = self.nets.get(name)
        if net is None or len(net["bits"]) != 1:
            fail("no one-bit net %s" % name)
        return self.root(net["bits"][0])


def scopes(netlist):
    found = {}
    for cell in netlist.cells.values():
        if cell["type"] == "$scopeinfo":
            attributes = cell["attributes"]
            found[".".join(attributes["hdlname"].split(" "))] = attributes["module"].split("$")[0]
    if not found:
        fail("no scope records: the design was read without --keep-hierarchy")
    return found


# ----------------------------------------------------------------------------
# Register naming
# ----------------------------------------------------------------------------

def flop_name(cell_name):
    """Declared variable of a flop, from the name that the reader gives it."""
    match = re.match(r"^(?:\$flatten((?:\\[^.]+\.)+))?\$driver\$(.+)$", cell_name)
    if not match:
        return None
    scope = ".".join(part.lstrip("\\") for part in (match.group(1) or "").split(".") if part)
    return (scope + "." if scope else "") + match.group(2)


def register_wire(netlist, cell_name, bits, flop_bits):
    """Public wire that holds a flop's output and nothing but flop outputs."""
    candidates = []
    declared = flop_name(cell_name)
    if declared is not None and declared in netlist.nets:
        candidates.append(declared)
    owners = {}
    for bit in bits:
        for name in netlist.wires.get(bit, []):
            owners[name] = owners.get(name, 0) + 1
    candidates += sorted((name for name, count in owners.items() if count == len(bits)),
                         key=lambda name: (name.count("."), name))
    for name in candidates:
        wire_bits = netlist.nets[name]["bits"]
        if set(bits) <= set(wire_bits) and all(bit in flop_bits for bit in wire_bits):
            return name
    fail("flop %s has no public wire that holds only flop outputs" % cell_name)


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def classify(netlist, clocks, macro_modules, idle_gates, loaded_patterns):
    scope_modules = scopes(netlist)
    gates = sorted(path for path, module in scope_modules.items() if module == GATE_MODULE)
    if not gates:
        fail("no %s instance in the elaborated design" % GATE_MODULE)
    macros = sorted(path for path, module in scope_modules.items() if module in macro_modules)
    for gate in idle_gates:
        if gate not in gates:
            fail("idle gate %s is not in the elaborated design" % gate)

    domains = {netlist.net_bit(clock): clock for clock in clocks}
    for gate in gates:
        domains[netlist.net_bit(gate + ".gated_clk")] = gate

    def domain_of(cell_name, cell):
        bit = netlist.root(cell["connections"]["CLK"][0])
        if bit not in domains:
            fail("%s is clocked by neither a top clock nor a clock gate" % cell_name)
        return domains[bit]

    def macro_of(path):
        for macro in macros:
            if path.startswith(macro + "."):
                return macro
        return None

    # Flops
    flops = []
    latch_outputs = {netlist.net_bit(gate + ".enable_latched") for gate in gates}
    for cell_name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        if kind in LATCHES:
            if netlist.root(cell["connections"]["Q"][0]) not in latch_outputs:
                fail("latch %s is not the latch of a clock gate" % cell_name)
            continue
        if "CLK" not in cell["connections"] or kind.startswith("$mem"):
            continue
        if kind not in FLOPS:
            fail("flop %s of unexpected type %s" % (cell_name, kind))
        bits = cell["connections"]["Q"]
        if not all(isinstance(bit, int) for bit in bits):
            fail("flop %s has constant output bits" % cell_name)
        flops.append((cell_name, bits, domain_of(cell_name, cell)))
    flop_bits = {bit: domain for _, bits, domain in flops for bit in bits}

    # Whole wires are compared, so a wire holds flop outputs of one clock only
    names = set()
    for cell_name, bits, _ in flops:
        names.add(register_wire(netlist, cell_name, bits, flop_bits))
    registers = []
    for name in sorted(names):
        wire_bits = netlist.nets[name]["bits"]
        if len({flop_bits[bit] for bit in wire_bits}) != 1:
            fail("wire %s holds flops of more than one clock" % name)
        registers.append({"name": name.lstrip("\\"), "width": len(wire_bits),
                          "domain": flop_bits[wire_bits[0]], "size": 0})

    # Memories, each written on one clock
    memory_domains = {}
    for cell_name, cell in netlist.cells.items():
        if cell["type"] in ("$memwr", "$memwr_v2"):
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            domain = domain_of(cell_name, cell)
            if memory_domains.setdefault(memory, domain) != domain:
                fail("memory %s is written on two clocks" % memory)
    for memory, domain in sorted(memory_domains.items()):
        record = netlist.memories.get(memory)
        if record is None:
            fail("no record of memory %s" % memory)
        registers.append({"name": ".".join(record["attributes"]["hdlname"].split(" ")),
                          "width": record["width"], "domain": domain,
                          "start": record["start_offset"], "size": record["size"]})

    # How each register is checked: a macro's read data counts after an
    # access, a register that loads only through its gate after an open edge
    matched = {pattern: 0 for pattern in loaded_patterns}
    for register in registers:
        domain = register["domain"]
        register["macro"] = None
        if domain not in gates:
            register["kind"] = "clock"
        elif domain in idle_gates:
            register["kind"] = "idle"
        else:
            register["kind"] = "hold"
        macro = macro_of(register["name"])
        if macro is not None and not register["size"]:
            register["kind"] = "read"
            register["macro"] = macro
        for pattern in loaded_patterns:
            if fnmatch.fnmatchcase(register["name"], pattern):
                if register["kind"] != "hold":
                    fail("%s matches %s but is not behind a checked gate" % (register["name"], pattern))
                register["kind"] = "loaded"
                matched[pattern] += 1
    for pattern, count in matched.items():
        if count == 0:
            fail("gate-loaded pattern %s matches no register" % pattern)

    # A gate that clocks nothing would pass without checking anything
    for gate in gates:
        if not any(register["domain"] == gate for register in registers):
            fail("gate %s clocks no register" % gate)
    return gates, macros, registers


# ----------------------------------------------------------------------------
# Check code
# ----------------------------------------------------------------------------

def write_plan(path, idle_gates):
    lines = [
        "// Written by tests/gates/gate_registers.py from the elaborated design",
        "",
        "package gate_plan_pkg;",
        "",
        "  // Idle gates stay real in the ungated copy unless +open_all is given",
        "  function automatic bit held_open(input string path);",
        "    if ($test$plusargs(\"open_all\")) begin",
        "      return 1'b1;",
        "    end",
    ]
    for gate in idle_gates:
        lines.append("    if (path == \"gate_miter_tb.u_open.%s\") begin" % gate)
        lines.append("      return 1'b0;")
        lines.append("    end")
    lines += ["    return 1'b1;", "  endfunction", "", "endpackage"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_include(path, gates, macros, registers, idle_gates, access_pin):
    gate_index = {gate: index for index, gate in enumerate(gates)}
    macro_index = {macro: index for index, macro in enumerate(macros)}
    lines = []
    emit = lines.append

    emit("// Written by tests/gates/gate_registers.py from the elaborated design")
    emit("")
    emit("localparam int GATE_COUNT  = %d;" % len(gates))
    emit("localparam int MACRO_COUNT = %d;" % max(len(macros), 1))
    emit("localparam int VALUE_WIDTH = %d;" % max(register["width"] for register in registers))
    emit("")
    emit("string gate_name [GATE_COUNT] = '{")
    emit(",\n".join('  "%s"' % gate for gate in gates))
    emit("};")
    emit("bit gate_idle [GATE_COUNT] = '{%s};" % ", ".join(
        "1'b1" if gate in idle_gates else "1'b0" for gate in gates))
    emit("int gate_flops [GATE_COUNT] = '{%s};" % ", ".join(
        str(sum(register["width"] * max(register["size"], 1) for register in registers
                if register["domain"] == gate)) for gate in gates))
    emit("int gate_hold_registers [GATE_COUNT] = '{%s};" % ", ".join(
        str(sum(1 for register in registers if register["domain"] == gate and register["kind"] == "hold"))
        for gate in gates))
    emit("int register_count = %d;" % len(registers))
    emit("")

    # Gate states at the rising edge
    emit("bit gate_latched [GATE_COUNT];")
    emit("bit open_enable  [GATE_COUNT];")
    emit("bit macro_access [MACRO_COUNT];")
    emit("bit held_open    [GATE_COUNT];")
    emit("")
    emit("task automatic sample_gates();")
    for gate in gates:
        index = gate_index[gate]
        emit("  gate_latched[%d] = u_gated.%s.enable_latched;" % (index, gate))
        emit("  open_enable[%d]  = u_open.%s.enable | u_open.%s.test_enable;" % (index, gate, gate))
        emit("  held_open[%d]    = u_open.%s.held_open;" % (index, gate))
    for macro in macros:
        emit("  macro_access[%d] = u_gated.%s.%s;" % (macro_index[macro], macro, access_pin))
    emit("endtask")
    emit("")

    # Flat copies of every register, streamed so that unpacked arrays compare
    # as vectors, and the value that each gated register held
    for number, register in enumerate(registers):
        if register["size"]:
            if register["kind"] == "hold":
                emit("logic [%d:0] held_%d [%d:%d];" % (register["width"] - 1, number, register["start"],
                                                        register["start"] + register["size"] - 1))
        else:
            emit("logic [%d:0] gated_%d, open_%d, held_%d;" % ((register["width"] - 1,) + (number,) * 3))
    emit("")

    emit("task automatic check_registers(input int cycle, input bit clocked);")
    for number, register in enumerate(registers):
        name = register["name"]
        kind = register["kind"]
        domain = register["domain"]
        if kind == "read":
            when = "compare_registers && clocked && macro_access[%d] && " % macro_index[register["macro"]]
        elif kind == "loaded":
            when = "compare_registers && clocked && gate_latched[%d] && " % gate_index[domain]
        else:
            when = "compare_registers && "
        hold = kind == "hold"

        if register["size"]:
            element = "%s[index]" % name
            label = '$sformatf("%s[%%0d]", index)' % name
            emit("  for (int index = %d; index < %d; index++) begin" % (
                register["start"], register["start"] + register["size"]))
            emit("    if (%su_gated.%s !== u_open.%s) miter_fail(cycle, \"%s\", %s, u_gated.%s, u_open.%s);" % (
                when, element, element, domain, label, element, element))
            if hold:
                emit("    if (clocked && !open_enable[%d] && u_open.%s !== held_%d[index]) "
                     "hold_fail(cycle, %d, %s, held_%d[index], u_open.%s);" % (
                         gate_index[domain], element, number, gate_index[domain], label, number, element))
                emit("    held_%d[index] = u_open.%s;" % (number, element))
            emit("  end")
            continue

        emit("  gated_%d = {>>{u_gated.%s}};" % (number, name))
        emit("  open_%d  = {>>{u_open.%s}};" % (number, name))
        emit("  if (%sgated_%d !== open_%d) miter_fail(cycle, \"%s\", \"%s\", gated_%d, open_%d);" % (
            when, number, number, domain, name, number, number))
        if hold:
            emit("  if (clocked && !open_enable[%d] && open_%d !== held_%d) "
                 "hold_fail(cycle, %d, \"%s\", held_%d, open_%d);" % (
                     gate_index[domain], number, number, gate_index[domain], name, number, number))
            emit("  held_%d = open_%d;" % (number, number))
    emit("endtask")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the register checks of the clock-gate miter.")
    parser.add_argument("netlist", help="flattened JSON netlist, read with --keep-hierarchy")
    parser.add_argument("folder", help="folder for gate_registers.svh and gate_plan_pkg.sv")
    parser.add_argument("--top", default="hrpd")
    parser.add_argument("--clock", action="append", default=[], help="top clock port")
    parser.add_argument("--macro", action="append", default=[], help="macro model module")
    parser.add_argument("--access-pin", default="ce_in")
    parser.add_argument("--idle", action="append", default=[], help="gate whose registers may change while closed")
    parser.add_argument("--loaded", action="append", default=[], help="registers that load only through their gate")
    arguments = parser.parse_args()
    if not arguments.clock:
        fail("no top clock given")

    netlist = Netlist(arguments.netlist, arguments.top)
    gates, macros, registers = classify(netlist, arguments.clock, set(arguments.macro),
                                        arguments.idle, arguments.loaded)
    write_plan(arguments.folder + "/gate_plan_pkg.sv", arguments.idle)
    write_include(arguments.folder + "/gate_registers.svh", gates, macros, registers,
                  arguments.idle, arguments.access_pin)

    # Table of clocks and gates
    for domain in arguments.clock + gates:
        own = [register for register in registers if register["domain"] == domain]
        inside = [register for register in own if in_macro(register, macros)]
        flops = sum(register["width"] * max(register["size"], 1) for register in own if register not in inside)
        words = sum(register["size"] for register in inside)
        kinds = " ".join(sorted({register["kind"] for register in own}))
        print("%-40s %5d flops %4d registers %4d macro words  %s" % (domain, flops, len(own), words, kinds))


def in_macro(register, macros):
    return any(register["name"].startswith(macro + ".") for macro in macros)


if __name__ == "__main__":
    main()
