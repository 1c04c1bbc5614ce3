# Hand-off GDS read-back

import re
import sys

import pya


def fail(text):
    print(f"readback: FAIL {text}")
    sys.exit(1)


def layer_map(path):
    """Map each layer name of a KLayout technology file to its GDS layer and datatype."""
    found = {}
    with open(path) as technology:
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read()):
            found.setdefault(name, (int(layer), int(datatype)))
    return found


# Read the die, the keep-out and its open layers from the layout session
facts = {}
with open(layout_facts) as lines:
    for line in lines:
        key, *values = line.split()
        facts[key] = values
die_width, die_height = (float(value) for value in facts["die"])
keepout = [float(value) for value in facts["keepout"]]
open_layers = facts["open"]

# Find the GDS layers above the top layer: those that the full stack maps and the seven-metal one does not
seven = layer_map(seven_metal_map)
full = layer_map(full_map)
above = sorted(name for name in full if name not in seven and "." not in name)
above_numbers = {full[name][0] for name in above}
open_numbers = {seven[name][0] for name in open_layers}
if not above or len(open_numbers) != len(open_layers):
    fail(f"the layer maps name no layer above the top one, or lack one of {', '.join(open_layers)}")

# Read the GDS and find its top cell
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["allier_ecm"]:
    fail(f"the GDS has the top cells {', '.join(tops) or 'none'}, where allier_ecm alone should be")
top = layout.top_cell()
box = top.dbbox()
die = pya.DBox(0, 0, die_width, die_height)
if not die.contains(box.p1) or not die.contains(box.p2):
    fail(f"the GDS reaches out of the die to {box}")

# Count the shapes on the layers above the top layer and on the open layers in the keep-out
keepout_box = pya.Box(pya.DBox(*keepout).to_itype(layout.dbu))
high = 0
inside = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in above_numbers:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            high += 1
            shapes.next()
    if info.layer in open_numbers:
        region = pya.Region(top.begin_shapes_rec_overlapping(index, keepout_box)) & pya.Region(keepout_box)
        if not region.is_empty():
            inside[str(info)] = region.count()
if high:
    fail(f"the GDS has {high} shapes on the layers above the top layer ({', '.join(above)})")
if inside:
    fail("the GDS has shapes in the keep-out: " + ", ".join(f"{count} on {name}" for name, count in inside.items()))

note = (
    f"GDS {gds.split('/')[-1]}: top cell allier_ecm over {layout.cells()} cells, shapes within the die"
    f" ({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um), none on {', '.join(above)}, and none on"
    f" {', '.join(open_layers)} in the keep-out"
)
print(f"readback: {note}")
with open(output, "w") as report:
    report.write(note + "\n")
