#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Each line gives an instance's master and its LEF class.
LIST_MASTERS = """read_db {%s}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts "MASTER [$master getName] [$master getType]"
}
"""


def fail(message):
    print(f"VT SHARE FAIL: {message}")
    sys.exit(1)


def masters_from_database(path):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "list_masters.tcl")
        with open(script, "w") as handle:
            handle.write(LIST_MASTERS % path)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                                    capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad could not list {path}: {error}")
    masters = [line.split()[1:3] for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    if result.returncode != 0 or not masters:
        fail(f"openroad listed no instance of {path} (exit {result.returncode})")
    return [(name, kind) for name, kind in masters]


def masters_from_netlist(path):
    # Instances of a structural netlist are lines of the form "CELL NAME (".
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    masters = []
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in skip:
                masters.append((match.group(1), None))
    if not masters:
        fail(f"no instance found in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a database or netlist.")
    parser.add_argument("design", help="an OpenROAD database (.odb) or a structural Verilog netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        fail(f"no file {arguments.design}")
    if arguments.design.endswith(".odb"):
        masters = masters_from_database(arguments.design)
    else:
        masters = masters_from_netlist(arguments.design)

    # COUNT
    # Standard cells are the kit's cells with logic. Taps, fillers and decaps
    # are left out (by LEF class in a database, by name in a netlist), and so
    # are the RAM macros.
    flavours = collections.Counter()
    left_out = collections.Counter()
    for name, kind in masters:
        match = KIT_CELL.match(name)
        if kind == "BLOCK" or (kind is None and name.startswith("fake")):
            left_out["macros"] += 1
        elif (kind is not None and not kind.startswith("CORE")) or kind in ("CORE_SPACER", "CORE_WELLTAP"):
            left_out[kind] += 1
        elif match and PHYSICAL.match(match.group(1)):
            left_out["taps, fillers and decaps"] += 1
        elif match:
            flavours[match.group(2)] += 1
        else:
            fail(f"instance of {name}, which is no ASAP7 standard cell")

    total = sum(flavours.values())
    if total == 0:
        fail(f"no ASAP7 standard cell in {arguments.design}")
    share = 100.0 * flavours["SL"] / total
    print(f"VT SHARE design {arguments.design}")
    print(f"VT SHARE standard cells {total}: SLVT {flavours['SL']} LVT {flavours['L']} RVT {flavours['R']}")
    print("VT SHARE left out " + ", ".join(f"{kind} {count}" for kind, count in sorted(left_out.items())))
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"VT SHARE SLVT {share:.2f}% limit {arguments.limit:g}% {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
