#!/usr/bin/env python3
# ============================================================================
# port_agreement.py  Port endpoint slack, ECO view against sign-off
# ============================================================================
"""Usage: port_agreement.py ECO_PORTS_TSV SIGNOFF_TIMING_DIR [TOLERANCE_PS]"""

import csv
import sys
from pathlib import Path


def eco_slacks(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) != 4:
                sys.exit(f"port_agreement: unparsed line in {path}: {row}")
            check, corner, endpoint, slack = row
            key = (check, corner.upper(), endpoint)
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    return slacks


# Sign-off's endpoint rows: slack, min or max, check, flag, slack in ns,
# endpoint and startpoint. A port has no hierarchy separator.
def signoff_slacks(timing_dir, corner):
    table = Path(timing_dir) / "func" / corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"port_agreement: no {table}")
    slacks = {}
    with open(table) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row[0] != "slack" or row[2] not in ("setup", "hold"):
                continue
            if len(row) < 7:
                sys.exit(f"port_agreement: unparsed sign-off row in {table}: {row}")
            endpoint, startpoint = row[5], row[6]
            if "/" in startpoint and "/" in endpoint:
                continue
            slacks[(row[2], corner, endpoint)] = float(row[4]) * 1000.0
    return slacks


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 5.0
    eco = eco_slacks(sys.argv[1])
    signoff = {}
    for corner in ("SS", "FF"):
        signoff.update(signoff_slacks(sys.argv[2], corner))

    compared = 0
    differ = []
    for key, signed in sorted(signoff.items()):
        if key not in eco:
            continue
        compared += 1
        if abs(eco[key] - signed) > tolerance:
            differ.append((key, eco[key], signed))
    if not compared:
        sys.exit("port_agreement: no port endpoint found in both")

    worst = max((abs(eco[k] - s) for k, s in signoff.items() if k in eco), default=0.0)
    print(f"port_agreement: {compared} port endpoints compared, largest difference {worst:.1f} ps, "
          f"{len(differ)} beyond {tolerance:.1f} ps")
    for (check, corner, endpoint), view, signed in differ:
        print(f"  {check:5s} {corner} {endpoint:56s} view {view:8.1f} sign-off {signed:8.1f}")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
