#!/usr/bin/env python3
# ============================================================================
# edit_copy.py  Replaces one text in a copied RTL file
# ============================================================================

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: edit_copy.py FILE BEFORE AFTER")
    path, before, after = sys.argv[1:4]
    text = open(path).read()

    # A changed source stops here instead of giving an unedited copy
    if text.count(before) != 1:
        sys.exit("edit_copy: the text to replace occurs %d times in %s" % (text.count(before), path))
    with open(path, "w") as handle:
        handle.write(text.replace(before, after))


if __name__ == "__main__":
    main()
