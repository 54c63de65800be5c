#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
CORNERS = ("ss", "tt")
UNITS = {"1pW": 1e-3, "1nW": 1.0, "1uW": 1e3, "1mW": 1e6}


def fail(message):
    print(f"LEAKAGE TABLE FAIL: {message}")
    sys.exit(1)


def liberty_leakage(path):
    """State-independent leakage in nW of every cell of a Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    scale = None
    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    group = None
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            unit = re.match(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', text)
            if unit:
                if unit.group(1) not in UNITS:
                    fail(f"{path}: unknown leakage unit {unit.group(1)}")
                scale = UNITS[unit.group(1)]
            opened = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
            if opened:
                cell = opened.group(1)
                cell_depth = depth + 1
                cells[cell] = 0.0
            elif cell and depth == cell_depth and re.match(r"leakage_power\s*\(\s*\)\s*\{", text):
                group = {"value": None, "when": False}
            elif group is not None:
                value = re.match(r"value\s*:\s*\"?([-+0-9.eE]+)\"?\s*;", text)
                if value:
                    group["value"] = float(value.group(1))
                if text.startswith("when"):
                    group["when"] = True
            depth += text.count("{") - text.count("}")
            if group is not None and depth == cell_depth:
                if group["value"] is None:
                    fail(f"{path}: a leakage group of {cell} has no value")
                # The group without a condition is the cell's average.
                if not group["when"]:
                    cells[cell] += group["value"]
                group = None
            if cell and depth < cell_depth:
                cell = None
    if scale is None:
        fail(f"{path} gives no leakage_power_unit")
    if depth != 0:
        fail(f"{path}: unbalanced braces")
    return {name: value * scale for name, value in cells.items()}


def main():
    parser = argparse.ArgumentParser(
        description="Leakage of each kit cell kind in the design at SS and TT for RVT, LVT and SLVT.")
    parser.add_argument("session", help="a session folder of scripts/leakage_report.py (instances.tsv, libraries.tsv)")
    parser.add_argument("--output", default="build/leakage_table.tsv")
    arguments = parser.parse_args()

    instances = os.path.join(arguments.session, "instances.tsv")
    libraries = os.path.join(arguments.session, "libraries.tsv")
    for path in (instances, libraries):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # KINDS IN THE DESIGN
    used = collections.defaultdict(collections.Counter)
    with open(instances) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{instances}: line not understood: {line.strip()!r}")
            if fields[2] != "standard":
                continue
            match = KIT_CELL.match(fields[1])
            if not match:
                fail(f"{instances}: {fields[1]} is no ASAP7 standard cell")
            used[match.group(1)][match.group(2)] += 1
    if not used:
        fail(f"no standard cell in {instances}")

    # LIBERTY OF EACH CORNER
    leakage = {corner: {} for corner in CORNERS}
    sources = {corner: [] for corner in CORNERS}
    with open(libraries) as handle:
        for line in handle:
            corner, path = line.rstrip("\n").split("\t")
            if corner not in leakage:
                fail(f"{libraries}: unknown corner {corner}")
            if not os.path.isfile(path):
                fail(f"no Liberty file {path}")
            leakage[corner].update(liberty_leakage(path))
            sources[corner].append(path)

    # TABLE
    columns = ["kind"] + [f"{name}_instances" for _, name in THRESHOLDS]
    columns += [f"{corner}_{name}_nw" for corner in CORNERS for _, name in THRESHOLDS]
    columns += ["ss_slvt_to_lvt_nw", "ss_lvt_to_rvt_nw"]
    rows = []
    for kind in sorted(used):
        row = [kind] + [str(used[kind][tag]) for tag, _ in THRESHOLDS]
        figures = {}
        for corner in CORNERS:
            for tag, _ in THRESHOLDS:
                master = f"{kind}_ASAP7_75t_{tag}"
                if master not in leakage[corner]:
                    fail(f"no {corner} Liberty cell for {master}")
                figures[corner, tag] = leakage[corner][master]
                row.append(f"{figures[corner, tag]:.4f}")
        row.append(f"{figures['ss', 'SL'] - figures['ss', 'L']:.4f}")
        row.append(f"{figures['ss', 'L'] - figures['ss', 'R']:.4f}")
        rows.append(row)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by scripts/leakage_table.py from {instances}.\n")
        handle.write("# State-independent leakage per instance in nW from the Liberty files below; the last two\n")
        handle.write("# columns are the SS saving of one threshold step.\n")
        for corner in CORNERS:
            for path in sources[corner]:
                handle.write(f"# {corner} {path}\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"LEAKAGE TABLE {len(rows)} cell kinds written to {arguments.output}")


if __name__ == "__main__":
    main()
