#!/usr/bin/env python3
# ============================================================================
# open_copy.py  Ungated copy of the RTL with renamed modules
# ============================================================================

import argparse
import os
import re
import sys

GATE_MODULE = "hrpd_clock_gate"
SUFFIX = "_open"


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of the RTL whose clock gates are held open.")
    parser.add_argument("folder", help="folder for the copy")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--gate-module", default=GATE_MODULE + SUFFIX, help="module that replaces the gate")
    arguments = parser.parse_args()

    texts = {path: open(path).read() for path in arguments.sources}
    declared = re.compile(r"^\s*module\s+(\w+)", re.M)
    modules = {}
    for path, text in texts.items():
        for name in declared.findall(text):
            if name in modules:
                sys.exit("open_copy: module %s is declared twice" % name)
            modules[name] = path
    if GATE_MODULE not in modules:
        sys.exit("open_copy: no module %s among the sources" % GATE_MODULE)

    # The gate's own file is left out, and its instances take the open gate
    renames = {name: name + SUFFIX for name in modules}
    renames[GATE_MODULE] = arguments.gate_module
    pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(modules, key=len, reverse=True)))
    os.makedirs(arguments.folder, exist_ok=True)
    written = []
    for path, text in texts.items():
        if path == modules[GATE_MODULE]:
            continue
        renamed, count = pattern.subn(lambda match: renames[match.group(1)], text)
        if count == 0:
            sys.exit("open_copy: nothing renamed in %s" % path)
        copy = os.path.join(arguments.folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(renamed)
        written.append(copy)
    print("\n".join(written))


if __name__ == "__main__":
    main()
