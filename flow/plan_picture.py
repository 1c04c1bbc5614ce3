# Floorplan picture

import re
import sys
import time

import pya

started = time.monotonic()


def progress(text):
    print(f"plan: {text}", flush=True)


def fail(text):
    print(f"plan: FAIL {text}", flush=True)
    sys.exit(1)


def read_sizes(paths):
    """Return the size in microns and the class of every macro in the LEF files."""
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    classes.setdefault(name, words[1])
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return sizes, classes


def points(words):
    """Return the (x, y) pairs that follow each opening parenthesis."""
    found = []
    for index, word in enumerate(words):
        if word == "(" and words[index + 1] != "*":
            found.append((int(words[index + 1]), int(words[index + 2])))
    return found


def placement(words):
    """Return the location and orientation of a placed component or pin, or None."""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_def(path):
    """Read the die, components, pins and blockages, and stop before the wiring where possible."""
    plan = {"units": None, "die": None, "components": [], "pins": [], "blockages": []}
    wanted = {"COMPONENTS", "PINS", "BLOCKAGES"}
    sections = wanted | {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES",
                         "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "SLOTS", "FILLS", "BEGINEXT"}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue

            # Header statements and section starts
            if section is None:
                if words[0] == "UNITS":
                    plan["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = points(words)
                    plan["die"] = (min(x for x, _ in corners), min(y for _, y in corners),
                                   max(x for x, _ in corners), max(y for _, y in corners))
                elif words[0] in sections:
                    section = words[0]
                continue

            # Section ends
            if words[0] == "END" and words[1:2] == [section]:
                wanted.discard(section)
                section = None
                if not wanted:
                    break
                continue
            if section not in ("COMPONENTS", "PINS", "BLOCKAGES"):
                continue

            # Statements, which can span lines
            statement.extend(words)
            if not statement[-1].endswith(";"):
                continue
            if section == "COMPONENTS":
                plan["components"].append((statement[1].replace("\\", ""), statement[2], placement(statement)))
            elif section == "PINS":
                use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                plan["pins"].append((statement[1].replace("\\", ""), use, placement(statement)))
            elif statement[1] == "PLACEMENT":
                for index, word in enumerate(statement):
                    if word == "RECT":
                        (x1, y1), (x2, y2) = points(statement[index:index + 9])
                        plan["blockages"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            statement = []
    return plan


def pin_group(name):
    """Return the interface that a top-level pin belongs to."""
    groups = (
        ("link", r"(rx|tx)_"),
        ("OPEN", r"open_"),
        ("response", r"resp_"),
        ("APB", r"(apb_|pclk$|presetn$)"),
        ("test", r"(scan_|test_mode$)"),
        ("clock and reset", r"(clk|rst_n)$"),
    )
    for group, pattern in groups:
        if re.match(pattern, name):
            return group
    return "other"


def macro_label(instance):
    """Name a macro after the instance that holds it."""
    pair = re.search(r"matcher_pair\[(\d+)\]", instance)
    if pair:
        return f"matcher SRAM {pair.group(1)}"
    if "frame_sram" in instance:
        return "frame SRAM"
    return instance.split(".")[0]


# Read the inputs given on the command line
for variable in ("def_file", "lefs", "picture"):
    if variable not in globals():
        fail(f"no {variable} given (-rd {variable}=...)")
picture_width = int(globals().get("picture_width", 900))

progress(f"reading {len(lefs.split())} LEF files")
sizes, classes = read_sizes(lefs.split())
macro_masters = {name for name, kind in classes.items() if kind == "BLOCK"}
if not macro_masters:
    fail("the LEF files define no block macros")

progress(f"reading {def_file}")
plan = read_def(def_file)
if plan["units"] is None or plan["die"] is None:
    fail("the DEF has no UNITS or DIEAREA")
units = plan["units"]
die_left, die_bottom, die_right, die_top = plan["die"]
die_width, die_height = die_right - die_left, die_top - die_bottom


def box_of(master, x, y, orient):
    """Return the bounding box of a placed master in DEF units."""
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


# Split the components into macros and standard cells, and pick out the marked cells
marked_pattern = re.compile(globals()["highlight"]) if globals().get("highlight") else None
macros = []
cells = []
marked = []
missing = set()
for instance, master, location in plan["components"]:
    if location is None:
        continue
    if master not in sizes:
        missing.add(master)
        continue
    if master in macro_masters:
        macros.append((instance, master, box_of(master, *location)))
    elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        cells.append(box_of(master, *location))
        if marked_pattern and marked_pattern.search(instance):
            marked.append(box_of(master, *location))
if marked_pattern and not marked:
    fail(f"no cell matches {marked_pattern.pattern}")
signal_pins = [(name, location) for name, use, location in plan["pins"]
               if use not in ("POWER", "GROUND") and location is not None]
progress(f"die {die_width / units:.3f} x {die_height / units:.3f} um, {len(macros)} macros, "
         f"{len(cells)} standard cells, {len(plan['blockages'])} placement blockages, {len(signal_pins)} signal pins")
if missing:
    fail(f"no LEF size for {', '.join(sorted(missing)[:5])}")
if not macros:
    fail("the DEF places no block macros")
if not plan["blockages"]:
    fail("the DEF has no placement blockage for the keep-out")
if not signal_pins:
    fail("the DEF has no placed signal pins")
if not cells:
    fail("the DEF places no standard cells")

# Set up the layers, drawn in this order
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("allier_ecm_plan")
styles = {}
pin_colors = {
    "link": 0x0072B2, "OPEN": 0xE69F00, "response": 0x009E73, "APB": 0xCC79A7,
    "test": 0x6A3D9A, "clock and reset": 0x000000, "other": 0x999999,
}
density_greys = (0xEEEEEE, 0xE0E0E0, 0xD2D2D2, 0xC4C4C4, 0xB6B6B6)


def add_layer(name, fill, frame, pattern=0, line_width=1):
    styles[name] = (len(styles) + 1, fill, frame, pattern, line_width)
    return top.shapes(layout.layer(len(styles), 0))


density_layers = [add_layer(f"density {level}", grey, grey) for level, grey in enumerate(density_greys)]
die_layer = add_layer("die", 0xFFFFFF, 0x333333, 1, 2)
keepout_layer = add_layer("keep-out", 0xC0392B, 0xC0392B, 5, 2)
macro_layer = add_layer("macro", 0xA9C4DE, 0x1F4E79, 0, 2)
pin_layers = {group: add_layer(f"pins {group}", color, color) for group, color in pin_colors.items()}
marked_layer = add_layer("marked cells", 0xD62728, 0xD62728, 0, 1)
backing_layer = add_layer("label backing", 0xFFFFFF, 0xFFFFFF)
label_layer = add_layer("label", 0x202020, 0x202020)

# Draw text as polygons, so that it scales with the layout
font = pya.TextGenerator.default_generator()
cell_height = font.height() * font.dbu()


def text_region(text, height, x, y, rotate=False):
    """Return text of the given cell height in microns with its lower left corner at (x, y) in DEF units."""
    region = font.text(text, layout.dbu, height / cell_height)
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90))
    box = region.bbox()
    return region.moved(x - box.left, y - box.bottom)


def text_size(text, height):
    box = font.text(text, layout.dbu, height / cell_height).bbox()
    return box.width(), box.height()


# Shade the standard-cell area by cell density
progress("binning standard-cell density")
bin_size = round(2.0 * units)
columns = (die_width + bin_size - 1) // bin_size
rows = (die_height + bin_size - 1) // bin_size
area = [[0] * columns for _ in range(rows)]
for cell in cells:
    center = cell.center()
    column = min((center.x - die_left) // bin_size, columns - 1)
    row = min((center.y - die_bottom) // bin_size, rows - 1)
    area[row][column] += cell.area()
for row in range(rows):
    for column in range(columns):
        if area[row][column] == 0:
            continue
        density = min(area[row][column] / (bin_size * bin_size), 1.0)
        level = min(int(density * len(density_layers)), len(density_layers) - 1)
        left, bottom = die_left + column * bin_size, die_bottom + row * bin_size
        right, top_edge = min(left + bin_size, die_right), min(bottom + bin_size, die_top)
        density_layers[level].insert(pya.Box(left, bottom, right, top_edge))

# Draw the marked cells a little larger than they are, so that each one shows
for box in marked:
    marked_layer.insert(box.enlarged(round(0.5 * units), round(0.5 * units)))
if marked:
    progress(f"{len(marked)} marked cells")

# Draw the die outline and the keep-out
die_layer.insert(pya.Path([pya.Point(die_left, die_bottom), pya.Point(die_left, die_top), pya.Point(die_right, die_top),
                           pya.Point(die_right, die_bottom), pya.Point(die_left, die_bottom)], round(0.4 * units)))
keepout = pya.Region()
for rectangle in plan["blockages"]:
    keepout.insert(pya.Box(*rectangle))
keepout.merge()
keepout_layer.insert(keepout)

# Label the keep-out on a white patch
label_height = 3.2
keepout_box = keepout.bbox()
share = 100.0 * keepout.area() / (die_width * die_height)
progress(f"keep-out {keepout_box.width() / units:.3f} x {keepout_box.height() / units:.3f} um, {share:.1f}% of the die")
for number, line in enumerate(("keep-out", f"placement blockage, {share:.1f}% of die")):
    size = label_height * (1.0 if number == 0 else 0.8)
    width, height = text_size(line, size)
    x = keepout_box.center().x - width // 2
    y = keepout_box.center().y - number * round(label_height * 1.5 * units)
    label = text_region(line, size, x, y)
    backing_layer.insert(label.bbox().enlarged(round(0.8 * units), round(0.8 * units)))
    label_layer.insert(label)

# Draw and label the macros, turning the label where the macro is tall and narrow
for instance, master, box in macros:
    macro_layer.insert(box)
    text = macro_label(instance)
    width, height = text_size(text, label_height)
    rotate = width > 0.85 * box.width() and box.height() > box.width()
    room = 0.85 * (box.height() if rotate else box.width())
    size = label_height * min(1.0, room / max(width, 1))
    width, height = text_size(text, size)
    if rotate:
        width, height = height, width
    label_layer.insert(text_region(text, size, box.center().x - width // 2, box.center().y - height // 2, rotate))
progress(f"labelled macros: {', '.join(sorted(macro_label(instance) for instance, _, _ in macros))}")

# Mark the pins outside the die edge that holds them
mark_length = round(4.0 * units)
mark_width = round(0.5 * units)
groups_found = {}
for name, (x, y, _) in signal_pins:
    group = pin_group(name)
    groups_found[group] = groups_found.get(group, 0) + 1
    distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
    edge = min(distances, key=distances.get)
    if edge == "west":
        mark = pya.Box(die_left - mark_length, y - mark_width // 2, die_left, y + mark_width // 2)
    elif edge == "east":
        mark = pya.Box(die_right, y - mark_width // 2, die_right + mark_length, y + mark_width // 2)
    elif edge == "south":
        mark = pya.Box(x - mark_width // 2, die_bottom - mark_length, x + mark_width // 2, die_bottom)
    else:
        mark = pya.Box(x - mark_width // 2, die_top, x + mark_width // 2, die_top + mark_length)
    pin_layers[group].insert(mark)
progress("pin groups: " + ", ".join(f"{group} {count}" for group, count in groups_found.items()))

# Lay out the legend below the die, in rows of swatches and names
margin = round(6.0 * units)
legend_height = 3.0
swatch = round(legend_height * units)
gap = round(2.0 * units)
row_pitch = round(legend_height * 1.9 * units)
legend_top = die_bottom - mark_length - margin
y = legend_top - swatch
pin_entries = [(group, pin_layers[group]) for group in pin_colors if group in groups_found]
plan_entries = [("SRAM macro", macro_layer), ("keep-out", keepout_layer), ("standard-cell density", density_layers[2])]
if marked:
    plan_entries.append((globals().get("highlight_label", "marked cells"), marked_layer))
for entries in ([("pins:", None)] + pin_entries, plan_entries):
    x = die_left
    for name, layer in entries:
        if layer is not None:
            layer.insert(pya.Box(x, y, x + swatch, y + swatch))
            x += swatch + gap // 2
        label = text_region(name, legend_height, x, y)
        label_layer.insert(label)
        x = label.bbox().right + 2 * gap
    y -= row_pitch

# Draw a scale bar of a round length near a quarter of the die width, and the die size
scale_choices = [length for length in (10, 20, 50, 100, 200, 500, 1000) if length * units <= die_width / 4]
scale_microns = max(scale_choices, default=10)
scale_length = scale_microns * units
label_layer.insert(pya.Box(die_left, y + swatch // 3, die_left + scale_length, y + 2 * swatch // 3))
for tick in (die_left, die_left + scale_length):
    label_layer.insert(pya.Box(tick - mark_width // 2, y, tick + mark_width // 2, y + swatch))
label = text_region(f"{scale_microns} um", legend_height, die_left + scale_length + gap, y)
label_layer.insert(label)
caption = f"die {die_width / units:.3f} x {die_height / units:.3f} um, routing not shown"
label_layer.insert(text_region(caption, legend_height, label.bbox().right + 6 * gap, y))
bottom = y - margin

# Render the layers and save the picture
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.clear_layers()
for name, (number, fill, frame, pattern, line_width) in styles.items():
    node = pya.LayerPropertiesNode()
    node.name = name
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
extent = top.bbox().enlarged(margin, margin)
extent = pya.Box(extent.left, bottom, extent.right, extent.top)
target = extent.to_dtype(layout.dbu)
picture_height = round(picture_width * target.height() / target.width())
progress(f"writing {picture} ({picture_width} x {picture_height} px)")
view.save_image_with_options(picture, picture_width, picture_height, 0, 3, 0, target, False)
progress(f"done in {time.monotonic() - started:.1f} s")
