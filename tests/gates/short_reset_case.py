#!/usr/bin/env python3
# ============================================================================
# short_reset_case.py  Case stimulus with a one-cycle core reset added
# ============================================================================

import argparse
import os
import shutil
import sys

RST_N_BIT = 63


def main():
    parser = argparse.ArgumentParser(description="Copies a case's stimulus and pulls rst_n low for one cycle.")
    parser.add_argument("source", help="case folder to copy")
    parser.add_argument("copy", help="case folder to write")
    parser.add_argument("cycle", type=int, help="core cycle in which rst_n is low")
    arguments = parser.parse_args()

    cycles = int(open(os.path.join(arguments.source, "length.hex")).read().split()[0], 16)
    lines = open(os.path.join(arguments.source, "stim_core.hex")).read().split()
    if len(lines) < cycles:
        sys.exit("short_reset_case: stim_core.hex has %d of %d cycles" % (len(lines), cycles))
    if not 0 < arguments.cycle < cycles - 1:
        sys.exit("short_reset_case: cycle %d is outside the case" % arguments.cycle)

    # The pulse must stand alone, so that the synchronized reset lasts one cycle
    words = [int(line, 16) for line in lines[:cycles]]
    for cycle in (arguments.cycle - 1, arguments.cycle, arguments.cycle + 1):
        if not words[cycle] >> RST_N_BIT & 1:
            sys.exit("short_reset_case: rst_n is already low near cycle %d" % arguments.cycle)
    words[arguments.cycle] &= ~(1 << RST_N_BIT)

    os.makedirs(arguments.copy, exist_ok=True)
    for name in ("length.hex", "stim_ring.hex"):
        shutil.copy(os.path.join(arguments.source, name), os.path.join(arguments.copy, name))
    with open(os.path.join(arguments.copy, "stim_core.hex"), "w") as handle:
        handle.write("".join("%016x\n" % word for word in words))


if __name__ == "__main__":
    main()
