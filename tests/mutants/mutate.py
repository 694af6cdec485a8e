#!/usr/bin/env python3
# ============================================================================
# mutate.py  Writes a copy of an RTL file with one mutation
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a mutated copy of an RTL file.")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("before", help="text to replace, which must occur exactly once")
    parser.add_argument("after")
    parser.add_argument("--rename", help="module to rename with the suffix _mutant")
    arguments = parser.parse_args()

    text = open(arguments.source).read()

    # A changed source stops here instead of giving an unmutated copy
    count = text.count(arguments.before)
    if count != 1:
        sys.exit("mutate: the text to replace occurs %d times in %s" % (count, arguments.source))
    text = text.replace(arguments.before, arguments.after)

    if arguments.rename:
        header = "module %s " % arguments.rename
        if text.count(header) != 1:
            sys.exit("mutate: no single module %s in %s" % (arguments.rename, arguments.source))
        text = text.replace(header, "module %s_mutant " % arguments.rename)

    with open(arguments.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
