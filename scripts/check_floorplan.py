import os
import re
import sys

from openroad import Design, Tech

CHECKS = ["outline", "utilization", "macros", "halos", "pins", "scan", "layers"]
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|DFFASR)")

results = []
# The database lives as long as these two, so they are kept for the whole run.
session = {}


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def setting(name):
    if name not in os.environ:
        raise KeyError(f"setting {name} is not in the environment")
    return os.environ[name]


def load():
    path = setting("ICU_CHECK_INPUT")
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    tech = Tech()
    design = Design(tech)
    session.update(tech=tech, design=design)
    if path.endswith(".odb"):
        design.readDb(path)
    else:
        tech.readLef(setting("TECH_LEF"))
        for lef in [setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split():
            tech.readLef(lef)
        design.readDef(path)
    return design.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def union_area(boxes):
    """Area of the union of (x1, y1, x2, y2) boxes."""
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


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def halo_boxes(block, core):
    """Macro boxes grown by the required halo and clipped to the core, in dbu."""
    halo = round(float(setting("ICU_MACRO_HALO")) * block.getDbUnitsPerMicron())
    boxes = []
    for inst in macros_of(block):
        box = inst.getBBox()
        boxes.append((max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
                      min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo)))
    return boxes


def is_standard_cell(inst):
    kind = inst.getMaster().getType()
    return kind.startswith("CORE") and kind != "CORE_SPACER"


def check_outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    target = float(setting("ICU_ASPECT_RATIO"))
    ratio = die.dx() / die.dy()
    report("outline", abs(ratio / target - 1) <= 0.01,
           f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
           f"width to height {ratio:.3f} (target {target}, within 1%)")
    inside = (die.xMin() <= core.xMin() and die.yMin() <= core.yMin()
              and core.xMax() <= die.xMax() and core.yMax() <= die.yMax())
    report("outline core", inside, f"core {core.xMin()} {core.yMin()} {core.xMax()} {core.yMax()} dbu inside the die")


def check_utilization(block):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron() ** 2
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if is_standard_cell(inst)) / scale
    blocked = union_area(halo_boxes(block, core)) / scale
    free = core.dx() * core.dy() / scale - blocked
    value = cells / free
    target = float(setting("ICU_UTILIZATION"))
    frozen = setting("ICU_DIE_SIZE").strip() != ""
    detail = (f"{100 * value:.1f}% (cells and taps {cells:.1f} um2 over free area {free:.1f} um2, "
              f"macros and halos inside the core {blocked:.1f} um2; target {100 * target:.0f}%")
    if frozen:
        report("utilization", abs(value - target) <= 0.01, detail + ", within 1 point: outline frozen)")
    else:
        report("utilization", True, detail + "; outline not frozen, so the figure is reported only)")


def check_macros(block):
    core = block.getCoreArea()
    macros = macros_of(block)
    rams = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x256"]
    banks = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"]
    report("macros count", len(rams) == 1 and len(banks) == 8 and len(macros) == 9,
           f"{len(rams)} atom RAM, {len(banks)} bank RAMs, {len(macros)} macros in all (1, 8, 9 expected)")
    grid = block.getTech().getManufacturingGrid() or 1
    for inst in macros:
        box = inst.getBBox()
        problems = []
        if inst.getOrient() not in ("R0", "MY"):
            problems.append(f"orientation {inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append("outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append("off the manufacturing grid")
        for other in macros:
            near = other.getBBox()
            if (other.getId() != inst.getId() and near.xMin() < box.xMax() and box.xMin() < near.xMax()
                    and near.yMin() < box.yMax() and box.yMin() < near.yMax()):
                problems.append(f"overlaps {other.getName()}")
        report("macros placement", not problems,
               f"{inst.getName()} {inst.getOrient()} at ({microns(block, box.xMin()):.3f}, "
               f"{microns(block, box.yMin()):.3f})" + (": " + ", ".join(problems) if problems else ""))
    if len(rams) != 1 or len(banks) != 8:
        return
    ram = rams[0]
    ram_box = ram.getBBox()
    report("macros atom RAM", ram.getOrient() == "MY" and ram_box.xMin() == core.xMin()
           and ram_box.yMin() == core.yMin(),
           f"{ram.getName()} {ram.getOrient()} at ({microns(block, ram_box.xMin()):.3f}, "
           f"{microns(block, ram_box.yMin()):.3f}); MY in the core's south-west corner expected, pins facing east")
    for edge, rows in (("north", [b for b in banks if b.getBBox().yMax() == core.yMax()]),
                       ("south", [b for b in banks if b.getBBox().yMin() == core.yMin()])):
        rows.sort(key=lambda inst: inst.getBBox().xMin())
        orders = [inst.getOrient() for inst in rows]
        east = all(inst.getBBox().xMin() >= ram_box.xMax() for inst in rows)
        report("macros bank row", len(rows) == 4 and orders == ["MY", "R0", "MY", "R0"] and east,
               f"{len(rows)} banks flush with the {edge} edge, east of the atom RAM, "
               f"orientations {' '.join(orders)} (two pairs facing their channels)")


def check_halos(block):
    core = block.getCoreArea()
    halo = round(float(setting("ICU_MACRO_HALO")) * block.getDbUnitsPerMicron())
    for inst in macros_of(block):
        box = inst.getHalo()
        sides = None if box is None else (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        report("halos set", sides == (halo, halo, halo, halo),
               f"{inst.getName()} halo {sides} dbu, {halo} expected on each side")
    boxes = halo_boxes(block, core)
    rows = 0
    for row in block.getRows():
        box = row.getBBox()
        for keep_out in boxes:
            if box.xMin() < keep_out[2] and box.xMax() > keep_out[0] and box.yMin() < keep_out[3] and box.yMax() > keep_out[1]:
                rows += 1
                break
    report("halos rows", rows == 0, f"{rows} rows reach into a macro halo")
    cells = []
    for inst in block.getInsts():
        if not is_standard_cell(inst) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for keep_out in boxes:
            if box.xMin() < keep_out[2] and box.xMax() > keep_out[0] and box.yMin() < keep_out[3] and box.yMax() > keep_out[1]:
                cells.append(inst.getName())
                break
    report("halos cells", not cells, f"{len(cells)} standard cells inside a macro halo {cells[:5]}")


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
            max(b.xMax() for b in boxes), max(b.yMax() for b in boxes),
            {b.getTechLayer().getName() for b in boxes})


def check_pins(block):
    die = block.getDieArea()
    rams = [inst for inst in macros_of(block) if inst.getMaster().getName() == "fakeram7_256x256"]
    upper = rams[0].getBBox().yMax() if rams else die.yMin() + die.dy() // 2
    top_layer = block.getTech().findLayer(setting("MAX_ROUTING_LAYER")).getRoutingLevel()
    sides = [
        (re.compile(r"^force_"), "west", lambda b: b[0] == die.xMin() and b[1] >= upper),
        (re.compile(r"^(pos_|status_)"), "east", lambda b: b[2] == die.xMax()),
        (re.compile(r"^(clk|rst_n)$"), "south middle",
         lambda b: b[1] == die.yMin() and die.xMin() + die.dx() / 3 <= b[0] <= die.xMax() - die.dx() / 3),
        (re.compile(r"^(scan_|test_)"), "south", lambda b: b[1] == die.yMin()),
    ]
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        box = pin_box(bterm)
        for pattern, side, test in sides:
            if pattern.match(name):
                if box is None:
                    wrong.append(f"{name} unplaced")
                elif not test(box):
                    wrong.append(f"{name} not on the {side} edge")
                elif any(block.getTech().findLayer(layer).getRoutingLevel() > top_layer for layer in box[4]):
                    wrong.append(f"{name} above {setting('MAX_ROUTING_LAYER')}")
                break
        else:
            wrong.append(f"{name} has no assigned edge")
    report("pins", count > 0 and not wrong, f"{count} signal ports; {len(wrong)} misplaced {wrong[:6]}")


def driven(net):
    """Input pins and ports reached from a net through buffers and inverters."""
    loads, ports, queue, seen = [], [], [net], set()
    while queue:
        current = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports.extend(current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                queue.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
            else:
                loads.append(iterm)
    return loads, ports


def check_scan(block):
    scan_cell = setting("ICU_SCAN_CELL")
    chain_count = int(setting("ICU_SCAN_CHAINS"))
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(scan_cell.split("x")[0])]
    others = [inst.getName() for inst in block.getInsts()
              if SEQUENTIAL.match(inst.getMaster().getName()) and not inst.getMaster().getName().startswith("SDF")]
    report("scan flops", bool(flops) and not others,
           f"{len(flops)} scan flops, {len(others)} other registers {others[:5]}")

    chains, problems, used = [], [], set()
    for index in range(chain_count):
        port = block.findBTerm(f"scan_in[{index}]")
        chain = []
        net = port.getNet() if port else None
        while net is not None:
            loads, ports = driven(net)
            inputs = [it for it in loads if it.getMTerm().getName() == "SI"]
            ends = [p.getName() for p in ports if p.getName().startswith("scan_out")]
            if len(inputs) > 1 or (inputs and ends):
                problems.append(f"chain {index} forks after {chain[-1].getName() if chain else 'scan_in'}")
                break
            if ends:
                if ends != [f"scan_out[{index}]"]:
                    problems.append(f"chain {index} ends on {ends}")
                break
            if not inputs:
                problems.append(f"chain {index} is open after {chain[-1].getName() if chain else 'scan_in'}")
                break
            inst = inputs[0].getInst()
            if inst.getId() in used:
                problems.append(f"chain {index} meets {inst.getName()} twice")
                break
            used.add(inst.getId())
            chain.append(inst)
            output = inst.findITerm("QN")
            net = output.getNet() if output else None
        else:
            problems.append(f"chain {index} has no scan input")
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    report("scan chains", not problems and len(used) == len(flops),
           f"{chain_count} chains, lengths {lengths}, {len(used)} of {len(flops)} flops stitched {problems[:4]}")
    shortest, longest = min(lengths, default=0), max(lengths, default=0)
    report("scan balance", shortest > 0 and longest <= 1.10 * shortest,
           f"longest {longest}, shortest {shortest}, at most 10% apart")

    reset = block.findBTerm("rst_n")
    loads, _ = driven(reset.getNet()) if reset and reset.getNet() else ([], [])
    flop_ids = {inst.getId() for inst in flops}
    first = [it.getInst() for it in loads if it.getMTerm().getName() == "D" and it.getInst().getId() in flop_ids]
    ends = [chain[-1].getName() for chain in chains if chain]
    bad = [inst.getName() for inst in first if inst.getName() in ends]
    report("scan synchronizer end", len(first) == 1 and not bad,
           f"first stage {[inst.getName() for inst in first]} (one expected); chain ends on it: {bad}")
    for inst in first:
        loads, ports = driven(inst.findITerm("QN").getNet())
        scan_inputs = [it.getInst() for it in loads if it.getMTerm().getName() == "SI"]
        data_inputs = [it.getInst() for it in loads if it.getMTerm().getName() == "D"]
        report("scan synchronizer second stage", not ports and len(scan_inputs) == 1
               and len(data_inputs) == 1 and scan_inputs[0].getId() == data_inputs[0].getId(),
               f"{inst.getName()} feeds the scan input of {[i.getName() for i in scan_inputs]} "
               f"and the data input of {[i.getName() for i in data_inputs]}; both must be its second stage")


def check_layers(block):
    tech = block.getTech()
    low = tech.findLayer(setting("MIN_ROUTING_LAYER"))
    high = tech.findLayer(setting("MAX_ROUTING_LAYER"))
    top = tech.findLayer("M7")
    ok = low is not None and high is not None and low.getRoutingLevel() >= 1 and high == top
    report("layers signal", ok, f"signal routing {setting('MIN_ROUTING_LAYER')} to "
           f"{setting('MAX_ROUTING_LAYER')}, within M1 to M7 and up to M7")
    supply = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    supply.setdefault(net.getName(), set()).add(box.getTechLayer().getName())
    ok = bool(supply) and all(layers == {"M9"} for layers in supply.values())
    report("layers supply pins", ok, f"supply pin layers {supply} (M9 only)")
    signal_swires = [net.getName() for net in block.getNets()
                     if net.getSigType() not in ("POWER", "GROUND") and len(net.getSWires()) > 0]
    report("layers signal special wires", not signal_swires, f"{len(signal_swires)} signal nets with special wires")


def main():
    chosen = os.environ.get("ICU_CHECKS", ",".join(CHECKS)).split(",")
    try:
        block = load()
    except Exception as error:
        report("load", False, str(error))
        block = None
    if block is not None:
        for name in chosen:
            if name not in CHECKS:
                report(name, False, "no such check")
                continue
            try:
                globals()[f"check_{name}"](block)
            except Exception as error:
                report(name, False, f"could not run: {error!r}")
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if results and all(results) else 1)


main()
