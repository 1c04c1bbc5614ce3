#!/usr/bin/env python3
# GDS layers above the top metal

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

# Run with the Python that has KLayout's module, which the plain python3 may lack
try:
    import klayout.db as db
except ImportError:
    db = None


class CheckError(Exception):
    pass


def say(message):
    print(f"check_gds_layers: {message}", flush=True)


def read_layer_names(lyt):
    # Returns the names that the KLayout technology gives each GDS layer number
    names = defaultdict(set)
    root = ElementTree.parse(lyt).getroot()
    entries = []
    for element in root.iter("layer-map"):
        entries += re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", element.text or "")
    for element in root.iter("symbols"):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*", element.text or "")
        if match:
            entries.append(match.groups())
    for name, layer, datatype in entries:
        names[int(layer)].add(name.split(".")[0])
    if not names:
        raise CheckError(f"{lyt} maps no layers")
    return names


def read_purposes(lyp):
    # Returns the layer-properties name of each layer and datatype, such as "M8 drawing"
    purposes = {}
    if not lyp:
        return purposes
    for properties in ElementTree.parse(lyp).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        text = re.match(r"\s*\d+\s*/\s*\d+\s+(.*)$", name)
        if match and text:
            purposes[(int(match.group(1)), int(match.group(2)))] = text.group(1).strip()
    return purposes


def level(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def main():
    parser = argparse.ArgumentParser(description="Holds a GDS to the metal stack: no shape or via above the top metal.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the installed kit's KLayout technology, with every metal of the full stack")
    parser.add_argument("--lyp", help="the kit's layer properties, for the names of the layers listed")
    parser.add_argument("--top-metal", default="M7")
    args = parser.parse_args()
    try:
        if db is None:
            raise CheckError("this Python has no klayout module")
        kind, top = level(args.top_metal)
        if kind != "M":
            raise CheckError(f"{args.top_metal} is no metal name")

        # Find the layer numbers above the top metal
        say(f"reading the layer map of {args.lyt}")
        names = read_layer_names(args.lyt)
        purposes = read_purposes(args.lyp)
        forbidden = {}
        for number, found in names.items():
            for name in found:
                kind, index = level(name)
                if (kind == "M" and index > top) or (kind == "V" and index >= top):
                    forbidden[number] = name
        stack = {name for found in names.values() for name in found}
        expected = {f"M{top + 1}", f"M{top + 2}", f"V{top}", f"V{top + 1}"}
        if not expected <= stack:
            raise CheckError(f"the map names no {' '.join(sorted(expected - stack))}, so it is not the full stack's map")
        listed = " ".join(f"{forbidden[number]} {number}" for number in sorted(forbidden))
        say(f"layers above {args.top_metal}: {listed}")

        # Count the shapes on each layer
        say(f"reading {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        if len(tops) != 1:
            raise CheckError(f"{args.gds} has {len(tops)} top cells: {' '.join(tops[:5])}")
        top_cell = layout.top_cell()
        used = set(top_cell.called_cells()) | {top_cell.cell_index()}
        counts = {}
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            placed = 0
            unplaced = 0
            for cell in layout.each_cell():
                size = cell.shapes(layer_index).size()
                if cell.cell_index() in used:
                    placed += size
                else:
                    unplaced += size
            if placed or unplaced:
                counts[(info.layer, info.datatype)] = (placed, unplaced)
        say(f"top cell {tops[0]}, {layout.cells()} cells, {len(counts)} layers with shapes")

        # List the layers present
        say(f"{'layer':>8}  {'name':24} {'shapes':>10}  (once per cell definition)")
        for (number, datatype), (placed, unplaced) in sorted(counts.items()):
            name = purposes.get((number, datatype)) or "/".join(sorted(names.get(number, {"unnamed"})))
            extra = f", {unplaced} in cells that the top does not use" if unplaced else ""
            say(f"{number:>5}/{datatype:<3} {name:24} {placed:>10}{extra}")

        # Judge the layers above the top metal
        high = {key: sum(value) for key, value in counts.items() if key[0] in forbidden}
        if high:
            found = ", ".join(f"{count} on {forbidden[number]} ({number}/{datatype})" for (number, datatype), count in sorted(high.items()))
            say(f"FAIL {sum(high.values())} shapes above {args.top_metal}: {found}")
            return 1
        say(f"PASS no shape above {args.top_metal} on {len(counts)} layers")
        return 0
    except (CheckError, OSError, RuntimeError, ElementTree.ParseError) as error:
        say(f"FAIL the check could not run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
