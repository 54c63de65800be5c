"""Layout picture of a database, cells coloured by unit.

Run in two steps: 'openroad -python' with LAYOUT_DB and LAYOUT_RECTS set dumps
the boxes; 'klayout -zz -r' with LAYOUT_RECTS, LAYOUT_PNG and LAYOUT_WIDTH set
draws them. scripts/layout_picture.sh runs both. If LAYOUT_MARK names a file of
instance names, one a line, those instances are drawn in black over faded units.
"""
import os
import re

UNITS = [
    ("macro", 0x808080), ("tap", 0xdddddd), ("other", 0xbbbbbb), ("bank", 0x8c564b),
    ("atom", 0xd62728), ("seq", 0x2ca02c), ("reset", 0xff00ff),
    ("lane0", 0x1f77b4), ("lane1", 0xff7f0e), ("lane2", 0x9467bd), ("lane3", 0x17becf),
    ("lane4", 0xbcbd22), ("lane5", 0xe377c2), ("lane6", 0x7f7f7f), ("lane7", 0x2ca0a0),
    ("xbar", 0x000000), ("pin", 0x0000ff), ("die", 0x000000), ("mark", 0x000000),
]
PREFIXES = [("u_atom", "atom"), ("u_seq", "seq"), ("u_xbar", "xbar"), ("g_bank", "bank"), ("u_reset", "reset")]


def unit_of(name, master):
    if master.isBlock():
        return "macro"
    if master.getName().startswith("TAPCELL"):
        return "tap"
    lane = re.match(r"g_lane\\?\[(\d)", name)
    if lane:
        return "lane" + lane.group(1)
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    return "other"


def fade(colour, share=0.6):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(channel + (0xff - channel) * share) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def dump(database, rects, marks=None):
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    marked = {}
    with open(rects, "w") as out:
        die = block.getDieArea()
        out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for inst in block.getInsts():
            box = inst.getBBox()
            unit = unit_of(inst.getName(), inst.getMaster())
            out.write(f"{unit} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
            # The database escapes brackets in instance names and timing reports do not.
            name = inst.getName().replace("\\", "")
            if marks and name in marks:
                marked[name] = box
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    out.write(f"pin {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for box in marked.values():
            out.write(f"mark {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    if marks and len(marked) != len(marks):
        missing = sorted(marks - marked.keys())
        raise SystemExit(f"layout_picture: {len(missing)} marked instances not in {database}, first {missing[0]}")


def draw(rects, png, width):
    import pya
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(UNITS)}
    boxes = [line.split() for line in open(rects)]
    for unit, *corners in boxes:
        top.shapes(layers[unit]).insert(pya.Box(*map(int, corners)))
    die = next(corners for unit, *corners in boxes if unit == "die")
    aspect = (int(die[3]) - int(die[1])) / (int(die[2]) - int(die[0]))
    marking = any(unit == "mark" for unit, *_ in boxes)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("top").cell_index(), index)
    for number, (unit, colour) in enumerate(UNITS):
        if marking and unit not in ("mark", "die", "pin"):
            colour = fade(colour)
        node = pya.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = {"die": 1, "macro": 2}.get(unit, 0)
        node.width = 2 if unit == "mark" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, int(width * aspect))


if "LAYOUT_PNG" in os.environ:
    draw(os.environ["LAYOUT_RECTS"], os.environ["LAYOUT_PNG"], int(os.environ.get("LAYOUT_WIDTH", "700")))
else:
    marks = None
    if os.environ.get("LAYOUT_MARK"):
        marks = {line.strip() for line in open(os.environ["LAYOUT_MARK"]) if line.strip()}
        if not marks:
            raise SystemExit(f"layout_picture: no instance names in {os.environ['LAYOUT_MARK']}")
    dump(os.environ["LAYOUT_DB"], os.environ["LAYOUT_RECTS"], marks)
