#!/usr/bin/env python3
# ============================================================================
# est_cut.py  Copy of hrpd_est with the macros cut out, for proofs
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes hrpd_est with its macros replaced by ports.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--name", default="hrpd_est_cut", help="module name of the copy")
    parser.add_argument("--use", action="append", default=[], metavar="OLD=NEW",
                        help="instantiate module NEW in place of OLD")
    arguments = parser.parse_args()
    text = open(arguments.source).read()

    # Macros out: their read data becomes an input and their pins outputs
    text, count = re.subn(r"\n  hrpd_sram_256x64 u_\w+ \(.*?\n  \);\n", "\n", text, flags=re.S)
    if count != 8:
        sys.exit("est_cut: %d macro instances found, 8 expected" % count)
    ports = ("  input  logic [511:0]     ram_data_in,\n"
             "  output logic [7:0]       macro_chip_enable,\n"
             "  output logic [7:0]       macro_write,\n"
             "  output logic [63:0]      macro_address,\n"
             "  output logic [127:0]     macro_data,\n")
    header = "module hrpd_est #(\n  parameter int N_LAG = 3\n) (\n"
    if text.count(header) != 1:
        sys.exit("est_cut: module header not found")
    text = text.replace(header, header.replace("hrpd_est", arguments.name) + ports)
    probes = ("  assign ram_read_data     = ram_data_in;\n"
              "  assign macro_chip_enable = ram_chip_enable;\n"
              "  assign macro_write       = capture_write;\n"
              "  assign macro_data        = capture_data;\n\n"
              "  always_comb begin\n"
              "    for (int macro = 0; macro < 8; macro++)\n"
              "      macro_address[8*macro +: 8] = ram_address[macro];\n"
              "  end\n\nendmodule")
    if not text.rstrip().endswith("endmodule"):
        sys.exit("est_cut: no endmodule at the end")
    text = text.rstrip()[:-len("endmodule")] + probes + "\n"

    for pair in arguments.use:
        old, new = pair.split("=")
        pattern = "\n  %s " % old
        if text.count(pattern) != 1:
            sys.exit("est_cut: no single instance of %s" % old)
        text = text.replace(pattern, "\n  %s " % new)

    with open(arguments.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
