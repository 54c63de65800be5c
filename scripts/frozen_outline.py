import math
import os
import sys

from openroad import Design, Tech

# The outline is a rectangle of the given width to height ratio whose core,
# less the macros and the halo parts inside it, holds the placed cell area at
# the target utilization. The core keeps the floorplan's grid: a height of
# whole eight-row steps (2.16 um) and a width on the 0.432 um grid.
ROW_STEP = 2.16
WIDTH_STEP = 0.432


def setting(name):
    if name not in os.environ:
        raise KeyError(f"setting {name} is not in the environment")
    return os.environ[name]


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top = None
        covered = 0.0
        for low, high in spans:
            if top is not None:
                low = max(low, top)
            if high > low:
                covered += high - low
                top = high
        area += covered * (right - left)
    return area


def main():
    path = setting("ICU_CHECK_INPUT")
    if not os.path.exists(path):
        print(f"FAIL placed database {path} not found")
        sys.exit(1)
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()

    # MEASURED AREAS
    core = block.getCoreArea()
    halo = round(float(setting("ICU_MACRO_HALO")) * scale)
    cells = 0.0
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            boxes.append((max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                          min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo)))
        elif master.getType().startswith("CORE") and master.getType() != "CORE_SPACER":
            cells += master.getWidth() * master.getHeight()
    cells /= scale * scale
    blocked = union_area(boxes) / (scale * scale)
    if cells <= 0 or len(boxes) != 9:
        print(f"FAIL expected placed cells and nine macros, found {cells:.1f} um2 and {len(boxes)} macros")
        sys.exit(1)

    # OUTLINE
    aspect = float(setting("ICU_ASPECT_RATIO"))
    utilization = float(setting("ICU_UTILIZATION"))
    margin = float(setting("ICU_CORE_MARGIN"))
    core_area = cells / utilization + blocked
    # (aspect * H - 2m)(H - 2m) = core_area, solved for the die height H
    a = aspect
    b = -2 * margin * (aspect + 1)
    c = 4 * margin * margin - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = round((die_height - 2 * margin) / ROW_STEP) * ROW_STEP
    die_height = core_height + 2 * margin
    core_width = round((aspect * die_height - 2 * margin) / WIDTH_STEP) * WIDTH_STEP
    die_width = core_width + 2 * margin
    expected = cells / (core_width * core_height - blocked)

    print(f"OUTLINE placed_cells_um2 {cells:.1f}")
    print(f"OUTLINE macros_and_halos_um2 {blocked:.1f}")
    print(f"OUTLINE core_um {core_width:.3f} {core_height:.3f}")
    print(f"OUTLINE die_um {die_width:.3f} {die_height:.3f}")
    print(f"OUTLINE die_area_um2 {die_width * die_height:.1f}")
    print(f"OUTLINE width_to_height {die_width / die_height:.4f}")
    print(f"OUTLINE expected_utilization {100 * expected:.2f}%")


main()
