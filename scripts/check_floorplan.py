#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# Port buffers and repair only add cells after the outline is sized, so utilization may rise more than fall.
UTILIZATION_BELOW = 0.01
UTILIZATION_ABOVE = 0.03
# The tree, hold and repair buffers add to the cell area after placement. On the final layout the area may
# exceed the floorplan's by a tenth, relative to the target.
FINAL_GROWTH = 0.10
ASPECT_TOLERANCE = 0.01
KEEPOUT_SHARE_TOLERANCE = 0.005


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1

    def unchecked(self, name, reason):
        print(f"check_floorplan: NOT CHECKED {name}: {reason}", flush=True)


def read_config(paths):
    # A later file's setting replaces an earlier one, as in make
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"the flow settings lack {name}")
    return kind(settings[name])


outputs_of = {}


layer_rules = {}


def read_lefs(paths):
    layers = []
    cells = {}
    vias = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            kind = re.search(r"TYPE\s+(\w+)", match.group(2))
            layers.append((match.group(1), kind.group(1) if kind else ""))
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", match.group(2), re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+\s+(.*?);", match.group(2), re.S)
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", match.group(2), re.M)
            rows = [(float(low), float(space)) for low, space in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))] \
                if table else []
            if direction and width:
                layer_rules[match.group(1)] = (direction.group(1), float(width.group(1)),
                                               float(spacing.group(1)) if spacing else 0.0, rows)
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", match.group(2))
            outputs = re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", match.group(2))
            if size:
                cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
                outputs_of[match.group(1)] = set(outputs)
    return layers, cells, vias


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path} has no units or die area")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        return match.group(1)

    design["rows"] = [
        (int(x), int(y), int(count), int(step))
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;", text, re.M)
    ]
    design["tracks"] = set(re.findall(r"^TRACKS [XY] .*? LAYER (\S+) ;", text, re.M))
    design["track_grid"] = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        design["track_grid"][(layer, axis)].extend(int(start) + index * int(step) for index in range(int(count)))

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = (master, status, int(x), int(y), orient)
        elif entry.strip():
            raise CheckError(f"unplaced or unread component: {entry.strip()[:80]}")
    design["components"] = components

    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        pins[unescape(name.group(1))] = (
            layer.group(1) if layer else None,
            (int(place.group(1)), int(place.group(2))) if place else None,
            special,
        )
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"-\s+(LAYER\s+(\S+)|PLACEMENT)\s.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section("BLOCKAGES")):
        layer = match.group(2) if match.group(2) else "PLACEMENT"
        blockages.append((layer, tuple(int(value) for value in match.groups()[2:])))
    design["blockages"] = blockages

    via_layers = {}
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    for entry in (vias.group(1) if vias else "").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            found = set(re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry))
            layers = {layer for group in found for layer in group}
            layers |= set(re.findall(r"\+\s+RECT\s+(\S+)", entry))
            via_layers[name.group(1)] = layers
    design["via_layers"] = via_layers

    design["special"] = read_wiring(section("SPECIALNETS"))
    design["stripes"] = []
    for block in re.split(r"^\s*- ", section("SPECIALNETS"), flags=re.M)[1:]:
        net = block.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            x2 = int(x1) if x2 == "*" else int(x2)
            y2 = int(y1) if y2 == "*" else int(y2)
            design["stripes"].append((net, layer, int(width), int(x1), int(y1), x2, y2))
    nets = {}
    wiring = []
    for entry in section("NETS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        terminals = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry.split("+")[0])
        nets[unescape(name.group(1))] = [(unescape(owner), pin) for owner, pin in terminals]
        if "ROUTED" in entry:
            wiring.extend(read_wiring(entry + ";"))
    design["nets"] = nets
    design["wiring"] = wiring
    return design


def read_wiring(text):
    # Returns (layer, width, points, via name) for each routed segment or via of the nets in the text
    shapes = []
    for entry in text.split(";"):
        start = entry.find("ROUTED")
        if start < 0:
            continue
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry[start:])[1:]:
            match = re.match(r"\s*(\S+)\s+(\d+)?", segment)
            if not match:
                continue
            points = []
            last = None
            for point in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                x = last[0] if point.group(1) == "*" else int(point.group(1))
                y = last[1] if point.group(2) == "*" else int(point.group(2))
                last = (x, y)
                points.append(last)
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", segment.strip())
            shapes.append((match.group(1), int(match.group(2) or 0), points, via.group(1) if via else None))
    return shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_box(component, cells, dbu):
    master, status, x, y, orient = component
    width, height, kind = cells[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def phy_pins(phy):
    names = [f"rx_valid[{phy}]"]
    names += [f"rx_data[{bit}]" for bit in range(32 * phy + 31, 32 * phy - 1, -1)]
    names += [f"rx_tag[{bit}]" for bit in (2 * phy + 1, 2 * phy)]
    names += [f"rx_ready[{phy}]", f"tx_valid[{phy}]"]
    names += [f"tx_data[{bit}]" for bit in range(32 * phy + 31, 32 * phy - 1, -1)]
    names += [f"tx_tag[{bit}]" for bit in (2 * phy + 1, 2 * phy)]
    names += [f"tx_ready[{phy}]"]
    return names


def bus(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def check_outline(report, design, settings):
    x1, y1, x2, y2 = design["die"]
    aspect = (x2 - x1) / (y2 - y1)
    target = setting(settings, "DIE_ASPECT_RATIO", float)
    report.item("outline", abs(aspect - target) <= ASPECT_TOLERANCE,
                f"die {(x2 - x1) / design['dbu']:.3f} x {(y2 - y1) / design['dbu']:.3f} um, {aspect:.3f}:1 against {target}:1")

    # A derived outline is held to its area limit, a frozen one to its size
    if not setting(settings, "FROZEN_DIE_SIZE").strip():
        area = (x2 - x1) * (y2 - y1) / design["dbu"] ** 2
        limit = setting(settings, "DIE_AREA_LIMIT", float)
        report.item("derived outline", area <= limit, f"die area {area:.1f} um2, limit {limit:g} um2")
        return
    frozen = [round(float(value) * design["dbu"]) for value in setting(settings, "FROZEN_DIE_SIZE").split()]
    frozen_text = " x ".join(f"{value / design['dbu']:.3f}" for value in frozen)
    report.item("frozen outline", frozen == [x2 - x1, y2 - y1],
                f"die {(x2 - x1) / design['dbu']:.3f} x {(y2 - y1) / design['dbu']:.3f} um against the frozen "
                f"{frozen_text} um")


def find_keepout(design):
    x1, y1, x2, y2 = design["die"]
    found = [box for layer, box in design["blockages"] if layer == "PLACEMENT" and box[3] == y2]
    if len(found) != 1:
        raise CheckError(f"expected one placement blockage on the north edge, found {len(found)}")
    return found[0]


def check_keepout(report, design, settings, cells, layers, via_lef, final):
    dbu = design["dbu"]
    die = design["die"]
    keepout = find_keepout(design)
    share = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) / ((die[2] - die[0]) * (die[3] - die[1]))
    target = setting(settings, "KEEPOUT_AREA_SHARE", float)
    site = min(step for x, y, count, step in design["rows"])
    offset = abs((keepout[0] + keepout[2]) - (die[0] + die[2])) / 2
    report.item("keep-out size", target <= share <= target + KEEPOUT_SHARE_TOLERANCE,
                f"{share * 100:.2f}% of the die, at least {target * 100:.0f}%")
    report.item("keep-out place", keepout[3] == die[3] and offset <= site,
                f"on the north edge, {offset / dbu:.3f} um from the centre")

    # Routing blockages on every layer below the lowest one that may cross
    open_layer = setting(settings, "KEEPOUT_LOWEST_OPEN_LAYER")
    first = next(index for index, (name, kind) in enumerate(layers) if kind == "ROUTING")
    stack = [name for name, kind in layers[first:] if kind in ("ROUTING", "CUT")]
    if open_layer not in stack:
        raise CheckError(f"{open_layer} is no layer of the technology")
    blocked = stack[:stack.index(open_layer)]
    crossing = stack[stack.index(open_layer):]
    have = {layer for layer, box in design["blockages"] if box == keepout and layer != "PLACEMENT"}
    missing = [layer for layer in blocked if layer not in have]
    extra = [layer for layer in crossing if layer in have]
    if final and not have:
        report.unchecked("keep-out routing blockages", "the final DEF keeps no routing blockages, so the wiring inside"
                         " the keep-out is checked instead (keep-out shapes)")
    else:
        report.item("keep-out routing blockages", not missing and not extra,
                    f"blocked {' '.join(layer for layer in blocked if layer in have)}"
                    + (f", missing {' '.join(missing)}" if missing else "")
                    + (f", wrongly blocked {' '.join(extra)}" if extra else ""))

    # No cell inside
    inside = [name for name, component in design["components"].items()
              if overlaps(cell_box(component, cells, dbu), keepout)]
    report.item("keep-out cells", not inside, f"{len(inside)} cells inside" + (f", such as {inside[:3]}" if inside else ""))

    # No shape on a blocked layer inside, and supply straps crossing on the open layers
    def shape_boxes(layer, width, points, via):
        boxes = []
        if via:
            via_layers = design["via_layers"].get(via, via_lef.get(via, set()))
            for point in points[-1:]:
                boxes.extend((via_layer, (point[0], point[1], point[0] + 1, point[1] + 1)) for via_layer in via_layers)
        half = width // 2
        for start, end in zip(points, points[1:]):
            boxes.append((layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                  max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
        return boxes

    intruders = defaultdict(int)
    crossings = defaultdict(int)
    for layer, width, points, via in design["special"] + design["wiring"]:
        for shape_layer, box in shape_boxes(layer, width, points, via):
            if overlaps(box, keepout):
                if shape_layer in blocked:
                    intruders[shape_layer] += 1
                elif shape_layer in crossing:
                    crossings[shape_layer] += 1
    metals = [name for name, kind in layers if kind == "ROUTING" and name in blocked]
    report.item("keep-out shapes", not intruders,
                f"{sum(intruders.values())} shapes on {' '.join(metals)} and their vias inside"
                + (f" ({dict(intruders)})" if intruders else "")
                + f", {dict(crossings)} crossing on the open layers")


def check_utilization(report, design, settings, cells, final):
    dbu = design["dbu"]
    die = design["die"]
    margin = round(setting(settings, "CORE_MARGIN", float) * dbu)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    keepout = find_keepout(design)
    keepout_in_core = (keepout[2] - keepout[0]) * (core[3] - keepout[1]) / dbu ** 2
    usable = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2 - keepout_in_core
    area = 0.0
    for component in design["components"].values():
        width, height, kind = cells[component[0]]
        if "WELLTAP" not in kind and "ENDCAP" not in kind and "SPACER" not in kind:
            area += width * height
    utilization = area / usable
    # A frozen outline is held to the share of its core that the current netlist takes at the floorplan
    if setting(settings, "FROZEN_DIE_SIZE").strip():
        target = setting(settings, "FROZEN_UTILIZATION", float)
    else:
        target = setting(settings, "CORE_TARGET_UTILIZATION", float)
    if final:
        report.item("utilization", target - UTILIZATION_BELOW <= utilization <= target * (1 + FINAL_GROWTH),
                    f"{utilization * 100:.1f}% of the core beside the keep-out ({area:.0f} of {usable:.0f} um2),"
                    f" target {target * 100:.1f}% less {UTILIZATION_BELOW * 100:.0f} points or more {FINAL_GROWTH * 100:.0f}%"
                    f" after the tree and repair")
    else:
        report.item("utilization", target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
                    f"{utilization * 100:.1f}% of the core beside the keep-out ({area:.0f} of {usable:.0f} um2),"
                    f" target {target * 100:.1f}% less {UTILIZATION_BELOW * 100:.0f} or more {UTILIZATION_ABOVE * 100:.0f} points")
    narrow = [(x, y) for x, y, count, step in design["rows"] if count * step < setting(settings, "ROW_MIN_WIDTH", float) * dbu]
    report.item("rows", not narrow, f"{len(design['rows'])} rows, {len(narrow)} narrower than {settings['ROW_MIN_WIDTH']} um")


def pin_side(design, name):
    layer, place, special = design["pins"][name]
    if place is None:
        return None, None
    die = design["die"]
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), place


def check_pins(report, design, settings, cells, pin_file):
    signal = sorted(name for name, (layer, place, special) in design["pins"].items() if not special)
    unplaced = [name for name in signal if design["pins"][name][1] is None]
    report.item("pins placed", not unplaced, f"{len(signal) - len(unplaced)} of {len(signal)} signal pins")
    edges = defaultdict(list)
    for name in signal:
        side, place = pin_side(design, name)
        if side:
            edges[side].append((place, name))
    west = [name for place, name in sorted(edges["west"], key=lambda item: -item[0][1])]
    east = [name for place, name in sorted(edges["east"], key=lambda item: -item[0][1])]
    south = [name for place, name in sorted(edges["south"], key=lambda item: item[0][0])]
    expected_west = [pin for phy in range(8) for pin in phy_pins(phy)]
    expected_east = [pin for phy in range(8, 16) for pin in phy_pins(phy)]
    report.item("west pins", west == expected_west, f"{len(west)} pins, phys 0 to 7 north to south"
                + ("" if west == expected_west else ", order differs"))
    report.item("east pins", east == expected_east, f"{len(east)} pins, phys 8 to 15 north to south"
                + ("" if east == expected_east else ", order differs"))
    report.item("north pins", not edges["north"], f"{len(edges['north'])} pins on the north edge")

    # South edge: OPEN bus under the frame SRAM, then test, response and APB pins west to east
    groups = {
        "open": ["open_valid", *bus("open_data", 0, 63), "open_last", *bus("open_src_phy", 0, 3),
                 *bus("open_dst_port", 0, 3), "open_ready"],
        "test": ["clk", "rst_n", "scan_en", "test_mode", *bus("scan_in", 0, 7), *bus("scan_out", 0, 7)],
        "response": ["resp_valid", *bus("resp_data", 0, 15), "resp_ready"],
        "apb": ["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite", *bus("apb_paddr", 0, 11),
                *bus("apb_pwdata", 0, 31), *bus("apb_prdata", 0, 31), "apb_pready", "apb_pslverr"],
    }
    expected_south = groups["open"] + groups["test"] + groups["response"] + groups["apb"]
    report.item("south pins", south == expected_south, f"{len(south)} pins, OPEN, test, response and APB west to east"
                + ("" if south == expected_south else ", order differs"))
    frame = [component for component in design["components"].values() if component[0] == "fakeram7_64x256"]
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    if len(frame) == 1:
        frame_x = frame[0][2]
        frame_width = round(cells["fakeram7_64x256"][0] * design["dbu"])
        open_x = [design["pins"][name][1][0] for name in groups["open"] if design["pins"][name][1]]
        under = open_x and min(open_x) >= frame_x and max(open_x) <= frame_x + frame_width
        report.item("OPEN bus pins", bool(under), "under the frame SRAM" if under else "outside the frame SRAM's width")
    response_x = [design["pins"][name][1][0] for name in groups["response"] if design["pins"][name][1]]
    report.item("response pins", bool(response_x) and min(response_x) > centre, "right of the centre")

    # Layers
    wrong = [name for name in west + east if design["pins"][name][0] != settings.get("LINK_PIN_LAYER")]
    wrong += [name for name in south if design["pins"][name][0] != settings.get("SOUTH_PIN_LAYER")]
    report.item("pin layers", not wrong, f"{len(wrong)} pins off {settings.get('LINK_PIN_LAYER')} (west, east)"
                f" and {settings.get('SOUTH_PIN_LAYER')} (south)")

    # The pin order handed to chip integration matches the layout
    if pin_file:
        with open(pin_file) as handle:
            rows = list(csv.DictReader(handle))
        listed = {edge: [row["pin"] for row in rows if row["edge"] == edge] for edge in ("west", "east", "south")}
        same = listed["west"] == west and listed["east"] == east and listed["south"] == south
        report.item("pin order file", same, f"{len(rows)} pins in {Path(pin_file).name}"
                    + ("" if same else ", not the order of the layout"))


def check_macros(report, design, cells):
    dbu = design["dbu"]
    die = design["die"]
    macros = {name: component for name, component in design["components"].items()
              if "BLOCK" in cells[component[0]][2]}
    matchers = {}
    for name, component in macros.items():
        match = re.match(r"u_matcher_pair\[(\d)\]\..*u_sram\.u_macro$", name)
        if match and component[0] == "fakeregfile_128x64":
            matchers[int(match.group(1))] = component
    frames = [component for component in macros.values() if component[0] == "fakeram7_64x256"]
    report.item("macro count", len(matchers) == 8 and len(frames) == 1 and len(macros) == 9,
                f"{len(matchers)} matcher SRAMs, {len(frames)} frame SRAM, {len(macros)} macros")
    if len(matchers) != 8 or len(frames) != 1:
        return
    fixed = [name for name, component in macros.items() if component[1] != "FIXED"]
    report.item("macros fixed", not fixed, f"{len(macros) - len(fixed)} of {len(macros)} fixed")
    boxes = {name: cell_box(component, cells, dbu) for name, component in macros.items()}
    clash = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    report.item("macro overlap", not clash, f"{len(clash)} overlapping pairs")

    # Pins of the matcher SRAMs lie on their west edge in N and FS, and on the east edge when mirrored
    def pins_face(component):
        return "west" if component[4] in ("N", "FS") else "east"

    faults = []
    centre = (die[0] + die[2]) / 2
    for side, pairs in (("west", (0, 1, 2, 3)), ("east", (4, 5, 6, 7))):
        for row in ((pairs[0], pairs[1]), (pairs[2], pairs[3])):
            places = [matchers[pair] for pair in row]
            if any((component[2] < centre) != (side == "west") for component in places):
                faults.append(f"pairs {row} not on the {side} side")
            outer, inner = sorted(row, key=lambda pair: matchers[pair][2], reverse=(side == "east"))
            if pins_face(matchers[outer]) != side:
                faults.append(f"pair {outer} in the outer column faces {pins_face(matchers[outer])}")
            if pins_face(matchers[inner]) == side:
                faults.append(f"pair {inner} in the inner column faces the die edge")
        north = min(matchers[pair][3] for pair in pairs[:2])
        south = max(matchers[pair][3] for pair in pairs[2:])
        if north <= south:
            faults.append(f"pairs {pairs[:2]} are not north of {pairs[2:]}")
    report.item("matcher SRAMs", not faults, "; ".join(faults) if faults else
                "two columns of two a side in link-layer order, outer pins to the die edge, inner pins to the core")

    # Routing-only gap between the columns
    in_gap = 0
    for side, pairs in (("west", (0, 1, 2, 3)), ("east", (4, 5, 6, 7))):
        columns = sorted({matchers[pair][2] for pair in pairs})
        width = round(cells["fakeregfile_128x64"][0] * dbu)
        gap = (columns[0] + width, min(matchers[pair][3] for pair in pairs), columns[1],
               max(matchers[pair][3] for pair in pairs) + round(cells["fakeregfile_128x64"][1] * dbu))
        for component in design["components"].values():
            if "BLOCK" not in cells[component[0]][2] and overlaps(cell_box(component, cells, dbu), gap):
                in_gap += 1
    report.item("column gap", in_gap == 0, f"{in_gap} cells between the columns")

    frame = frames[0]
    frame_box = cell_box(frame, cells, dbu)
    flush = all(frame_box[1] <= y for x, y, count, step in design["rows"])
    report.item("frame SRAM", frame_box[2] <= centre and pins_face(frame) == "east" and flush,
                f"at x {frame_box[0] / dbu:.3f} to {frame_box[2] / dbu:.3f} um (centre {centre / dbu:.3f}),"
                f" pins facing {pins_face(frame)}, {'flush with' if flush else 'above'} the south rows")


def trace_chains(design):
    loads = defaultdict(list)
    driver_of = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            loads[net].append((owner, pin))
            driver_of[(owner, pin)] = net
    components = design["components"]

    def pin_net(owner, pin):
        return driver_of.get((owner, pin))

    def next_scan(net, seen):
        # Follow buffers, inverters and delay cells from a net to the scan input or scan output port that it
        # reaches. Repair after placement puts inverter pairs and hold delay cells on scan paths.
        found = []
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                continue
            master = components[owner][0]
            if pin == "SI" and master.startswith("SDFH"):
                found.append((owner, pin))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and owner not in seen:
                seen.add(owner)
                found.extend(next_scan(pin_net(owner, "Y"), seen))
        return found

    chains = {}
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in[")):
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        order = []
        net = pin_net("PIN", port)
        while True:
            reached = next_scan(net, set())
            if len(reached) != 1:
                raise CheckError(f"chain {index} reaches {len(reached)} scan inputs after {len(order)} flip-flops")
            owner, pin = reached[0]
            if owner == "PIN":
                chains[index] = (order, pin)
                break
            order.append(owner)
            if len(order) > len(components):
                raise CheckError(f"chain {index} loops")
            net = pin_net(owner, "QN")
    return chains


def net_drivers(design):
    drivers = {}
    pins_of = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            pins_of[(owner, pin)] = net
            if owner == "PIN" or pin in outputs_of.get(design["components"][owner][0], ()):
                drivers[net] = (owner, pin)
    return drivers, pins_of


def clock_port(design, flop, drivers, pins_of):
    # Follow a clock pin back through buffers, inverters and clock gates to its port
    owner, pin = flop, "CLK"
    for step in range(64):
        source = drivers.get(pins_of.get((owner, pin)))
        if source is None:
            return None
        owner, output = source
        if owner == "PIN":
            return output
        master = design["components"][owner][0]
        if master.startswith("ICG"):
            pin = "CLK"
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            pin = "A"
        else:
            return None
    return None


def check_chains(report, design, settings, chain_file):
    chains = trace_chains(design)
    count = setting(settings, "SCAN_CHAINS", int)
    scan_flops = {name for name, component in design["components"].items() if component[0].startswith("SDFH")}
    ends = {index: end for index, (order, end) in chains.items()}
    wrong_end = [index for index, end in ends.items() if end != f"scan_out[{index}]"]
    report.item("chains present", len(chains) == count and not wrong_end,
                f"{len(chains)} chains from scan_in to scan_out, {count} planned" + (f", misrouted {wrong_end}" if wrong_end else ""))
    covered = [flop for order, end in chains.values() for flop in order]
    report.item("chains cover the flip-flops", len(covered) == len(set(covered)) and set(covered) == scan_flops,
                f"{len(set(covered))} of {len(scan_flops)} scan flip-flops on a chain, {len(covered) - len(set(covered))} twice")
    lengths = {index: len(order) for index, (order, end) in chains.items()}
    core_lengths = [lengths[index] for index in range(count - 1) if index in lengths]
    report.item("chain balance", bool(core_lengths) and max(core_lengths) - min(core_lengths) <= 1,
                f"lengths {[lengths[index] for index in sorted(lengths)]}")
    drivers, pins_of = net_drivers(design)
    clocks = {index: {clock_port(design, flop, drivers, pins_of) for flop in order} for index, (order, end) in chains.items()}
    mixed = {index: sorted(str(clock) for clock in found) for index, found in clocks.items()
             if found != ({"pclk"} if index == count - 1 else {"clk"})}
    report.item("chain clocks", not mixed, f"chains 0 to {count - 2} on clk, chain {count - 1} on pclk"
                + (f", wrong: {mixed}" if mixed else ""))
    bad_ends = [index for index, (order, end) in chains.items() if order and "stage1_q" in order[-1]]
    report.item("chain ends", not bad_ends, f"{len(bad_ends)} chains end on a synchronizer's first stage")
    if chain_file:
        listed = defaultdict(list)
        for line in Path(chain_file).read_text().splitlines():
            index, position, name = line.split(" ", 2)
            listed[int(index)].append(name)
        same = all(listed[index] == order for index, (order, end) in chains.items())
        report.item("chain file", same and len(listed) == len(chains), f"{Path(chain_file).name} lists the stitched order"
                    if same else f"{Path(chain_file).name} differs from the layout")


def strap_spacing(layer, width):
    direction, least, spacing, rows = layer_rules[layer]
    for low, space in rows:
        if width >= low:
            spacing = space
    return spacing


def check_straps(report, design, settings):
    # Share of each counted layer's tracks over the core that the supply straps take, by length
    dbu = design["dbu"]
    die = design["die"]
    margin = round(setting(settings, "CORE_MARGIN", float) * dbu)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    limit = setting(settings, "PDN_TRACK_SHARE_LIMIT", float)
    for layer in setting(settings, "PDN_COUNTED_LAYERS").split():
        if layer not in layer_rules:
            raise CheckError(f"the technology LEF gives no direction or width for {layer}")
        direction, least, spacing, rows = layer_rules[layer]
        horizontal = direction == "HORIZONTAL"
        tracks = design["track_grid"].get((layer, "Y" if horizontal else "X"), [])
        low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
        length = (core[2] - core[0]) if horizontal else (core[3] - core[1])
        straps = []
        for net, strap_layer, width, x1, y1, x2, y2 in design["stripes"]:
            if strap_layer != layer or (y1 == y2) != horizontal:
                continue
            keep = round((strap_spacing(layer, width / dbu) + least / 2) * dbu) + width // 2
            if horizontal:
                along = min(max(x1, x2), core[2]) - max(min(x1, x2), core[0])
                straps.append((y1 - keep, y1 + keep, along))
            else:
                along = min(max(y1, y2), core[3]) - max(min(y1, y2), core[1])
                straps.append((x1 - keep, x1 + keep, along))
        counted = [track for track in tracks if low <= track <= high]
        if not counted or not straps:
            raise CheckError(f"no {layer} tracks or straps over the core")
        taken = 0.0
        for track in counted:
            blocked = sum(along for start, end, along in straps if start < track < end and along > 0)
            taken += min(1.0, blocked / length)
        share = taken / len(counted)
        report.item(f"{layer} strap tracks", share <= limit,
                    f"{len(straps)} straps take {taken:.1f} of {len(counted)} tracks over the core, {share * 100:.1f}%"
                    f" (limit {limit * 100:.0f}%)")


def check_block_straps(report, design, settings, cells):
    # Pitch of each net's M6 straps across the rows of the matcher SRAM blocks, which the crossing signals share
    dbu = design["dbu"]
    least = setting(settings, "PDN_BLOCK_M6_PITCH_MIN", float)
    height = round(cells["fakeregfile_128x64"][1] * dbu)
    blocks = [component for component in design["components"].values() if component[0] == "fakeregfile_128x64"]
    if not blocks:
        raise CheckError("no matcher SRAM to hold the M6 strap pitch to")
    band = (min(component[3] for component in blocks), max(component[3] for component in blocks) + height)
    pitches = {}
    for net in ("VDD", "VSS"):
        levels = sorted({y1 for strap_net, layer, width, x1, y1, x2, y2 in design["stripes"]
                         if strap_net == net and layer == "M6" and y1 == y2 and band[0] <= y1 <= band[1]})
        if len(levels) < 2:
            raise CheckError(f"fewer than two {net} M6 straps cross the matcher SRAM blocks")
        pitches[net] = min(b - a for a, b in zip(levels, levels[1:])) / dbu
    report.item("M6 pitch over the SRAM blocks", min(pitches.values()) >= least - 1e-6,
                ", ".join(f"{net} {pitch:.2f} um" for net, pitch in pitches.items()) + f", at least {least:g} um")


def check_layers(report, design, layers, platform):
    routing = [name for name, kind in layers if kind == "ROUTING"]
    top = routing.index("M7") if "M7" in routing else None
    above = routing[top + 1:] if top is not None else routing
    report.item("technology layers", top is not None and not above,
                f"routing layers {' '.join(routing)}" + (f", above M7: {' '.join(above)}" if above else ""))
    order = [name for name, kind in layers]
    allowed = set(order[:order.index("M7") + 1]) if "M7" in order else set()
    used = set(design["tracks"])
    used |= {layer for layer, place, special in design["pins"].values() if layer}
    used |= {layer for layer, box in design["blockages"] if layer != "PLACEMENT"}
    for layer, width, points, via in design["special"] + design["wiring"]:
        used.add(layer)
        if via:
            used |= design["via_layers"].get(via, set())
    for layers_of_via in design["via_layers"].values():
        used |= layers_of_via
    high = sorted(layer for layer in used if layer not in allowed)
    report.item("layout layers", not high, f"uses {' '.join(sorted(used))}" + (f"; above M7: {high}" if high else ""))
    config = Path(platform, "config.mk").read_text()
    limit = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", config)
    fastroute = Path(platform, "fastroute.tcl").read_text()
    limits = set(re.findall(r"-(?:signal|clock)\s+\S+-(\S+)", fastroute))
    report.item("router limits", bool(limit) and limit.group(1) == "M7" and limits == {"M7"},
                f"MAX_ROUTING_LAYER {limit.group(1) if limit else 'unset'}, router set-up up to {' '.join(sorted(limits))}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or final DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="flow settings, later files replacing earlier ones")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="the layout's stage: the final one has the tree and repair buffers and no routing blockages")
    parser.add_argument("--pins")
    parser.add_argument("--chains")
    args = parser.parse_args()
    report = Report()
    try:
        print(f"check_floorplan: reading {args.def_file}", flush=True)
        settings = read_config(args.config)
        lef_dir = Path(args.platform, "lef")
        tech = sorted(lef_dir.glob("*_tech_*.lef"))
        if len(tech) != 1:
            raise CheckError(f"expected one technology LEF in {lef_dir}")
        layers, cells, via_lef = read_lefs(tech + sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
                                           + [lef_dir / "fakeram7_64x256.lef", lef_dir / "fakeregfile_128x64.lef"])
        design = read_def(args.def_file)
        unknown = sorted({component[0] for component in design["components"].values() if component[0] not in cells})
        if unknown:
            raise CheckError(f"no LEF for {unknown[:5]}")
        check_outline(report, design, settings)
        final = args.stage == "final"
        check_utilization(report, design, settings, cells, final)
        check_keepout(report, design, settings, cells, layers, via_lef, final)
        check_pins(report, design, settings, cells, args.pins)
        check_macros(report, design, cells)
        check_chains(report, design, settings, args.chains)
        check_straps(report, design, settings)
        check_block_straps(report, design, settings, cells)
        check_layers(report, design, layers, args.platform)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: FAIL the check could not run: {error}", flush=True)
        return 2
    if report.failures:
        print(f"check_floorplan: FAIL {report.failures} items", flush=True)
        return 1
    print("check_floorplan: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
