import re
import sys

failures = 0


def report(state, check, text):
    global failures
    if state == "FAIL":
        failures += 1
    print(f"CHECK VIEWS {state} {check} {text}")


def finish():
    print(f"CHECK VIEWS DONE gds {failures} failed")
    sys.exit(0)


def listed(items, count=8):
    return ", ".join(items[:count]) + (" ..." if len(items) > count else "")


if len(sys.argv) != 4:
    report("FAIL", "gds", "usage: check_views_gds.py GDS LEF_PIN_TABLE LAYER_TECH")
    finish()
gds_path, table_path, tech_path = sys.argv[1:]

try:
    import klayout.db as db
except ImportError as error:
    report("FAIL", "gds", f"no KLayout module in {sys.executable}: {error}")
    finish()

# LEF PINS
# Written by the abstract part of check_views.tcl from the LEF as OpenROAD
# reads it: name, use, layer and box in um.
size = None
pins = {}
try:
    with open(table_path) as table:
        for line in table:
            fields = line.split()
            if fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[2]))
            else:
                name, use, layer = fields[:3]
                box = tuple(float(value) for value in fields[3:7])
                pins.setdefault(name, []).append((layer, box))
except (OSError, ValueError, IndexError) as error:
    report("FAIL", "gds", f"cannot read the LEF pin table {table_path}: {error}")
    finish()
if size is None or not pins:
    report("FAIL", "gds", f"the LEF pin table {table_path} has no SIZE or no pins")
    finish()

# LAYER NUMBERS
# Pin and label purposes as the flow's GDS writer maps them.
try:
    with open(tech_path) as tech:
        mapping = re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", tech.read())
except OSError as error:
    report("FAIL", "gds", f"cannot read the layer map {tech_path}: {error}")
    finish()
purposes = {(layer, purpose): (int(number), int(datatype)) for layer, purpose, number, datatype in mapping}
needed = sorted({layer for boxes in pins.values() for layer, box in boxes})
unmapped = [layer for layer in needed if (layer, "PIN") not in purposes or (layer, "LABEL") not in purposes]
if unmapped:
    report("FAIL", "gds", f"no pin or label layer in {tech_path} for {unmapped}")
    finish()

# LAYOUT
layout = db.Layout()
try:
    layout.read(gds_path)
except Exception as error:
    report("FAIL", "gds_read", f"KLayout cannot read {gds_path}: {error}")
    finish()
report("PASS", "gds_read", f"{gds_path}, {layout.cells()} cells, dbu {layout.dbu} um")

tops = [cell.name for cell in layout.top_cells()]
if tops != ["pilaster_icu"]:
    report("FAIL", "gds_top", f"top cells {tops}, expected pilaster_icu alone")
    finish()
top = layout.top_cell()
report("PASS", "gds_top", "one top cell, pilaster_icu")

# Bounding box of every shape in the hierarchy against the LEF SIZE.
step = 0.001
box = top.dbbox()
expected = (0.0, 0.0) + size
found = (box.left, box.bottom, box.right, box.top)
text = "(" + " ".join(f"{value:.4f}" for value in found) + ") um"
if all(abs(a - b) <= step for a, b in zip(found, expected)):
    report("PASS", "gds_bbox", f"{text} equals the LEF SIZE {size[0]:.3f} by {size[1]:.3f}")
else:
    report("FAIL", "gds_bbox", f"{text}, LEF SIZE {size[0]:.3f} by {size[1]:.3f} at the origin")

# PIN SHAPES AND LABELS
# Every LEF pin box must have a shape of exactly that box on the layer's pin
# purpose in the top cell, named for the pin where the shape carries a net
# name, and every pin a label of its name on the layer's label purpose inside
# one of its boxes. Pin shapes and labels of names that are not LEF pins are
# misses too.
def same_box(a, b):
    return all(abs(x - y) <= step for x, y in zip(a, b))


def inside(point, box):
    return box[0] - step <= point[0] <= box[2] + step and box[1] - step <= point[1] <= box[3] + step


shapes = {}
labels = {}
for layer in needed:
    for purpose, store in (("PIN", shapes), ("LABEL", labels)):
        index = layout.find_layer(*purposes[(layer, purpose)])
        store[layer] = []
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if purpose == "LABEL" and shape.is_text():
                text_object = shape.dtext
                store[layer].append((text_object.string, (text_object.x, text_object.y)))
            elif purpose == "PIN" and not shape.is_text():
                bound = shape.dbbox()
                name = shape.property(1)
                store[layer].append((None if name is None else str(name),
                                     (bound.left, bound.bottom, bound.right, bound.top)))

missing_shapes = []
wrong_names = []
missing_labels = []
box_count = 0
for name, boxes in sorted(pins.items()):
    for layer, lef_box in boxes:
        box_count += 1
        matches = [shape_name for shape_name, shape_box in shapes[layer] if same_box(shape_box, lef_box)]
        if not matches:
            missing_shapes.append(f"{name} ({layer})")
        elif all(shape_name not in (None, name) for shape_name in matches):
            wrong_names.append(f"{name} ({layer}, named {matches[0]})")
    if not any(text == name and inside(point, lef_box)
               for layer, lef_box in boxes for text, point in labels[layer]):
        missing_labels.append(name)

extra = sorted({shape_name for layer in needed for shape_name, shape_box in shapes[layer]
                if shape_name is not None and shape_name not in pins}
               | {text for layer in needed for text, point in labels[layer] if text not in pins})
shape_total = sum(len(items) for items in shapes.values())
label_total = sum(len(items) for items in labels.values())
if missing_shapes or wrong_names:
    report("FAIL", "gds_pins", f"{len(missing_shapes)} of {box_count} LEF pin boxes without a GDS pin shape "
           f"({listed(missing_shapes)}), {len(wrong_names)} named for another net ({listed(wrong_names)})")
else:
    report("PASS", "gds_pins", f"all {box_count} LEF pin boxes of {len(pins)} pins have a pin shape of the same box "
           f"({shape_total} pin shapes on {', '.join(needed)})")
if missing_labels:
    report("FAIL", "gds_labels", f"{len(missing_labels)} of {len(pins)} pins without a label inside their shape "
           f"({listed(missing_labels)})")
else:
    report("PASS", "gds_labels", f"all {len(pins)} pins labelled inside their shape ({label_total} labels)")
if extra:
    report("FAIL", "gds_extra", f"{len(extra)} pin shapes or labels of names that are not LEF pins ({listed(extra)})")
else:
    report("PASS", "gds_extra", "no pin shape or label of another name")
finish()
