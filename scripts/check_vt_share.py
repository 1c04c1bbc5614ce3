#!/usr/bin/env python3
# Threshold-voltage mix of a netlist

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


class CheckError(Exception):
    pass


def say(message):
    print(f"check_vt_share: {message}", flush=True)


def read_instances(path):
    # Returns the module name and the master of every instance in a flat netlist
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, expected one flat module")
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\)\s*;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise CheckError(f"cannot find the body of module {modules[0]}")
    masters = Counter()
    instance = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(.*\)$", re.S)
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS:
            continue
        match = instance.match(statement)
        if not match:
            raise CheckError(f"unparsed statement: {' '.join(statement.split())[:100]}")
        masters[match.group(1)] += 1
    return modules[0], masters


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a netlist by threshold voltage and holds SLVT to its share.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share of cells, in percent")
    parser.add_argument("--macros", nargs="*", default=["fakeram7_64x256", "fakeregfile_128x64"],
                        help="masters that are macros, not standard cells")
    args = parser.parse_args()
    try:
        # Read the netlist
        say(f"reading {args.netlist}")
        module, masters = read_instances(args.netlist)
        say(f"module {module}: {sum(masters.values())} instances of {len(masters)} masters")

        # Sort the masters
        flavours = Counter()
        macros = Counter()
        physical = Counter()
        unknown = []
        for master, count in masters.items():
            match = CELL_NAME.match(master)
            if master in args.macros:
                macros[master] += count
            elif match and PHYSICAL_ONLY.match(master):
                physical[master] += count
            elif match:
                flavours[match.group(1)] += count
            else:
                unknown.append(master)
        if unknown:
            raise CheckError(f"{len(unknown)} masters are neither ASAP7 cells nor listed macros: {' '.join(sorted(unknown)[:8])}")
        cells = sum(flavours.values())
        if cells == 0:
            raise CheckError("the netlist has no standard cells")

        # Count by flavour
        say(f"{'flavour':8} {'cells':>8} {'share':>8}")
        for suffix, name in FLAVOURS.items():
            say(f"{name:8} {flavours[suffix]:>8} {100 * flavours[suffix] / cells:>7.2f}%")
        say(f"{'total':8} {cells:>8}")
        macro_list = ", ".join(f"{name} {count}" for name, count in sorted(macros.items())) or "none"
        say(f"left out: macros ({macro_list}), {sum(physical.values())} tap, fill and decap cells")

        # Judge the SLVT share
        share = 100 * flavours["SL"] / cells
        if share > args.limit:
            say(f"FAIL SLVT on {share:.2f}% of {cells} cells, limit {args.limit:g}%")
            return 1
        say(f"PASS SLVT on {share:.2f}% of {cells} cells, limit {args.limit:g}%")
        return 0
    except (CheckError, OSError) as error:
        say(f"FAIL the check could not run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
