#!/usr/bin/env python3
# Frozen exceptions of a functional ECO

"""Write the [frozen] exceptions of an ECO's sign-off configuration.

The exceptions are the released gates that the patch removes (its "remove" records). The filler and decap
cells that the layout script removed under the new cells (its record's "fill_removed" lines) are counted
and printed, but not listed, because the frozen placement check leaves fill out and fails on an exception
that matches no change. The configuration's except line is replaced, and nothing else in it changes.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="patch written by eco_patch.py")
    parser.add_argument("--record", required=True, help="record written by the layout script")
    parser.add_argument("--toml", required=True, help="sign-off configuration to update")
    arguments = parser.parse_args()

    names = []
    with open(arguments.patch) as handle:
        for line in handle:
            match = re.match(r"remove \{([^}]*)\} ", line)
            if match:
                names.append(match.group(1))
    fills = []
    with open(arguments.record) as handle:
        for line in handle:
            if line.startswith("fill_removed "):
                fills.append(line.split(None, 1)[1].strip())
    if not fills and not names:
        sys.exit("eco_frozen: FAIL the patch removes nothing and the record names no filler")

    with open(arguments.toml) as handle:
        text = handle.read()
    start = text.find("\n[frozen]\n")
    if start < 0:
        sys.exit(f"eco_frozen: FAIL {arguments.toml} has no [frozen] table")
    match = re.compile(r"^except = \[[^\]]*\]$", re.M).search(text, start)
    if not match:
        sys.exit(f"eco_frozen: FAIL the [frozen] table of {arguments.toml} has no except line")
    quoted = ", ".join('"' + name.replace("\\", "\\\\") + '"' for name in names)
    text = text[:match.start()] + f"except = [{quoted}]" + text[match.end():]
    with open(arguments.toml, "w") as handle:
        handle.write(text)
    print(f"eco_frozen: {len(names)} removed gates listed in {arguments.toml}; "
          f"{len(fills)} filler and decap cells removed under new cells, not listed")


if __name__ == "__main__":
    main()
