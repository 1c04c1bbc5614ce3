#!/usr/bin/env python3
# Worst paths of a timing report

import argparse
import re
import sys


def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0].split("/")[0]
    if "/" not in name and "." not in name:
        return "port"
    return "top"


def parse(path):
    paths = []
    current = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "stages": [], "data": False, "done": False}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line and "arrival" not in current:
            current["arrival"] = float(line.split()[0])
            current["data"] = False
            current["done"] = True
        elif not current["done"] and ("input external delay" in line
                                      or re.search(re.escape(current["start"]) + r"/CLK \(", line)):
            # Count stages from the launching clock pin or the input port on
            current["data"] = True
        elif line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")):
            current["slack"] = float(line.split()[0])
        elif current["data"]:
            # Stage lines: fanout, cap, slew, delay, time, edge, pin (cell)
            match = re.match(r"\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+([\d.-]+)\s+([\d.-]+)\s+[v^]\s+(\S+)\s+\((\S+)\)", line)
            if match:
                current["stages"].append((float(match.group(1)), match.group(3), match.group(4)))
    for entry in paths:
        for key in ("end", "group", "slack"):
            if key not in entry:
                raise SystemExit(f"worst_paths: FAIL a path from {entry['start']} has no {key} in {path}")
    return paths


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--groups", default="core,apb")
    arguments = parser.parse_args(argv)
    groups = arguments.groups.split(",")
    paths = [entry for entry in parse(arguments.report) if entry["group"] in groups]
    if not paths:
        print(f"worst_paths: FAIL no path of groups {groups} in {arguments.report}")
        return 1
    paths.sort(key=lambda entry: entry["slack"])
    print(f"worst_paths: {len(paths)} paths of groups {','.join(groups)} read from {arguments.report}")
    for entry in paths[:arguments.count]:
        # Name the three slowest stages of the data path
        slowest = sorted(entry["stages"], key=lambda stage: -stage[0])[:3]
        stages = ", ".join(f"{cell.split('_ASAP7')[0]} {delay * 1000:.0f}" for delay, _, cell in slowest)
        pin = entry["stages"][-1][1].rsplit("/", 1)[-1] if entry["stages"] else "?"
        print(f"{entry['slack'] * 1000:+.1f} ps | {entry['group']} | {entry['start']} -> {entry['end']}/{pin} | "
              f"{unit_of(entry['start'])} -> {unit_of(entry['end'])} | {len(entry['stages'])} stages, "
              f"arrival {entry.get('arrival', 0) * 1000:.0f} ps | slowest: {stages}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
