#!/usr/bin/env python3
# ============================================================================
# gate_proof_miter.py  Miter of a gated unit and its ungated copy
# ============================================================================

import argparse
import fnmatch
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_registers import flop_name  # noqa: E402


def fail(message):
    sys.exit("gate_proof_miter: " + message)


def main():
    parser = argparse.ArgumentParser(description="Writes a formal miter of a unit against its ungated copy.")
    parser.add_argument("ports", help="JSON netlist of the unit, for its ports")
    parser.add_argument("unit")
    parser.add_argument("miter", help="SystemVerilog file to write")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", action="append", default=[], help="input asserted in the first cycle")
    parser.add_argument("--after", action="append", default=[],
                        help="OUTPUT=INPUT: the output is compared only after an edge with the input high")
    parser.add_argument("--loaded", action="append", default=[],
                        help="PATTERN=GATE: registers compared only after an open edge of their gate")
    parser.add_argument("--skip", action="append", default=[], help="registers compared through an output")
    parser.add_argument("--watch", help="MEMORY=ADDRESS: the memory is compared at one free address, and "
                        "the --after outputs only after an access there")
    arguments = parser.parse_args()

    modules = json.load(open(arguments.ports))["modules"]
    if arguments.unit not in modules:
        fail("no module %s in %s" % (arguments.unit, arguments.ports))
    module = modules[arguments.unit]
    ports = module["ports"]
    for name in [arguments.clock] + arguments.reset:
        if ports.get(name, {}).get("direction") != "input":
            fail("%s is not an input of %s" % (name, arguments.unit))
    after = dict(item.split("=", 1) for item in arguments.after)
    for output, pin in after.items():
        if ports.get(output, {}).get("direction") != "output" or ports.get(pin, {}).get("direction") != "input":
            fail("%s=%s is not an output and an input of %s" % (output, pin, arguments.unit))

    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "output"]
    if not outputs:
        fail("%s has no output" % arguments.unit)

    # Every register of the two copies is asserted equal as well, which makes
    # the property inductive
    registers = set()
    for cell_name, cell in module["cells"].items():
        if "CLK" in cell["connections"] and not cell["type"].startswith("$mem"):
            name = flop_name(cell_name)
            if name is None:
                fail("flop %s has no declared name" % cell_name)
            registers.add(name)
    memories = {name: record for name, record in module.get("memories", {}).items()}
    loaded = dict(item.split("=", 1) for item in arguments.loaded)
    matched = {pattern: 0 for pattern in list(loaded) + arguments.skip}

    def rule(name):
        for pattern in arguments.skip:
            if fnmatch.fnmatchcase(name, pattern):
                matched[pattern] += 1
                return "skip"
        for pattern, gate in loaded.items():
            if fnmatch.fnmatchcase(name, pattern):
                matched[pattern] += 1
                return gate
        return None

    # Flops start at zero, and memories, which have no reset, start alike
    lemmas = []
    starts = []
    for name in sorted(registers):
        lemmas.append((rule(name), "u_gated.%s == u_open.%s" % (name, name)))
    watched = arguments.watch.split("=", 1)[0] if arguments.watch else None
    if watched is not None and watched not in memories:
        fail("%s is not a memory of %s" % (watched, arguments.unit))
    for name, record in sorted(memories.items()):
        where = rule(name)
        if name == watched:
            lemmas.append((where, "u_gated.%s[watched] == u_open.%s[watched]" % (name, name)))
            starts.append("u_gated.%s[watched] == u_open.%s[watched]" % (name, name))
            continue
        for index in range(record["start_offset"], record["start_offset"] + record["size"]):
            lemmas.append((where, "u_gated.%s[%d] == u_open.%s[%d]" % (name, index, name, index)))
            starts.append("u_gated.%s[%d] == u_open.%s[%d]" % (name, index, name, index))
    for pattern, count in matched.items():
        if count == 0:
            fail("pattern %s matches no register of %s" % (pattern, arguments.unit))
    gates = sorted(set(loaded.values()))

    lines = []
    emit = lines.append
    emit("// Written by tests/gates/gate_proof_miter.py")
    emit("")
    watched, address = arguments.watch.split("=", 1) if arguments.watch else (None, None)
    miter_inputs = list(inputs)
    if watched is not None:
        if ports.get(address, {}).get("direction") != "input":
            fail("%s is not an input of %s" % (address, arguments.unit))
        miter_inputs.append(("watched", len(ports[address]["bits"])))
    emit("module %s_miter (" % arguments.unit)
    emit(",\n".join("  input logic [%d:0] %s" % (width - 1, name) for name, width in miter_inputs))
    emit(");")
    emit("")
    for name, width in outputs:
        emit("  logic [%d:0] gated_%s, open_%s;" % (width - 1, name, name))
    emit("")
    for copy, module in (("gated", arguments.unit), ("open", arguments.unit + "_open")):
        connections = ["    .%s (%s)" % (name, name) for name, _ in inputs]
        connections += ["    .%s (%s_%s)" % (name, copy, name) for name, _ in outputs]
        emit("  %s u_%s (" % (module, copy))
        emit(",\n".join(connections))
        emit("  );")
        emit("")

    # The first cycle is a reset
    emit("  logic started = 1'b0;")
    if watched is not None:
        width = len(ports[address]["bits"])
        emit("")
        emit("  // A free address that holds for the whole trace stands for every address")
        emit("  logic [%d:0] watched_previous;" % (width - 1))
        emit("  logic watched_seen = 1'b0;")
    for pin in sorted(set(after.values())):
        emit("  logic %s_seen = 1'b0;" % pin)
    for number, gate in enumerate(gates):
        emit("  logic gate_%d_open = 1'b0;" % number)
    emit("")
    emit("  always_ff @(posedge %s) begin" % arguments.clock)
    emit("    started <= 1'b1;")
    if watched is not None:
        emit("    watched_previous <= watched;")
        emit("    watched_seen <= %s == watched;" % address)
    for pin in sorted(set(after.values())):
        emit("    %s_seen <= %s;" % (pin, pin))
    for number, gate in enumerate(gates):
        emit("    gate_%d_open <= u_gated.%s.enable | u_gated.%s.test_enable;" % (number, gate, gate))
    emit("  end")
    emit("")
    emit("  always_comb begin")
    emit("    if (!started) begin")
    for name in arguments.reset:
        emit("      assume (%s);" % name)
    for condition in starts:
        emit("      assume (%s);" % condition)
    emit("    end")
    emit("    if (started) begin")
    if watched is not None:
        emit("      assume (watched == watched_previous);")
    for name, _ in outputs:
        if name in after:
            emit("      if (%s_seen%s)" % (after[name], " && watched_seen" if watched is not None else ""))
            emit("        assert (gated_%s == open_%s);" % (name, name))
        else:
            emit("      assert (gated_%s == open_%s);" % (name, name))
    for where, condition in lemmas:
        if where is None:
            emit("      assert (%s);" % condition)
        elif where != "skip":
            emit("      if (gate_%d_open)" % gates.index(where))
            emit("        assert (%s);" % condition)
    emit("    end")
    emit("  end")
    emit("")
    emit("endmodule")
    with open(arguments.miter, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
