#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

UNITS = ["u_atom", "lane", "u_xbar", "u_seq", "g_bank", "other"]
CHECKS = {"setup", "hold", "output setup", "output hold"}


class ParseError(Exception):
    pass


def unit_of(name):
    top = re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
    if top == "g_lane":
        return "lane"
    return top if top in UNITS else "other"


def register_of(pin):
    instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return instance.split("$", 1)[0]


def fold(name):
    return re.sub(r"\[\d+\]", "", name)


def read_slacks(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                raise ParseError(f"{path}:{number}: unknown line kind {fields[0]!r}")
            if len(fields) != 7:
                raise ParseError(f"{path}:{number}: {len(fields)} fields, expected 7")
            _, analysis, check, index, slack, endpoint, start = fields
            if analysis not in ("max", "min") or check not in CHECKS:
                raise ParseError(f"{path}:{number}: unknown analysis or check {analysis!r} {check!r}")
            try:
                int(index)
                slack = float(slack)
            except ValueError:
                raise ParseError(f"{path}:{number}: index {index!r} or slack {slack!r} is not a number")
            if not math.isfinite(slack):
                raise ParseError(f"{path}:{number}: slack {slack} is not finite")
            if not endpoint or not start:
                raise ParseError(f"{path}:{number}: empty endpoint or start point")
            rows.append((number, analysis, check, slack, endpoint, start))
    if not rows:
        raise ParseError(f"{path}: no slack lines")
    return rows


def setup_rows(rows, path):
    seen = {}
    registers = []
    ports = []
    for number, analysis, check, slack, endpoint, start in rows:
        if analysis != "max" or not check.endswith("setup"):
            continue
        key = (check, endpoint)
        if key in seen:
            raise ParseError(f"{path}:{number}: endpoint {endpoint} already on line {seen[key]}")
        seen[key] = number
        (ports if check == "output setup" else registers).append((slack, endpoint, start))
    if not registers:
        raise ParseError(f"{path}: no setup slack lines")
    return registers, ports


# TABLES

def text_table(header, rows, left, code=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column < left else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(header, rows, left, code=()):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    rows = [[f"``{cell}``" if column in code else cell for column, cell in enumerate(row)] for row in rows]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Setup misses of a sign-off slack dump by unit and start point register.")
    parser.add_argument("tsv", help="sta.tsv of one mode and corner")
    parser.add_argument("--top", type=int, default=0, help="print only the worst N start point groups")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText list tables")
    parser.add_argument("--instances", help="write the failing endpoint instances to this file")
    arguments = parser.parse_args()

    try:
        registers, ports = setup_rows(read_slacks(arguments.tsv), arguments.tsv)
    except (OSError, ParseError) as error:
        sys.exit(f"endpoint_table: {error}")

    # GROUPS
    groups = defaultdict(list)
    units = {unit: [] for unit in UNITS}
    failing = []
    for slack, endpoint, start in registers:
        unit = unit_of(endpoint)
        units[unit].append(slack)
        if slack < 0:
            failing.append((slack, endpoint))
            groups[(unit, fold(register_of(start)))].append(slack)
    for slack, endpoint, start in ports:
        if slack < 0:
            failing.append((slack, endpoint))
            groups[("port", fold(register_of(start)))].append(slack)

    group_rows = sorted(groups.items(), key=lambda item: (min(item[1]), item[0]))
    if arguments.top:
        group_rows = group_rows[:arguments.top]
    group_table = [[unit, start, len(slacks), f"{min(slacks) * 1000:.1f}", f"{sum(slacks):.3f}"]
                   for (unit, start), slacks in group_rows]

    # SUMMARY
    summary = []
    for unit in UNITS:
        slacks = units[unit]
        misses = [slack for slack in slacks if slack < 0]
        worst = f"{min(slacks) * 1000:+.1f}" if slacks else "none"
        summary.append([unit, f"{len(slacks):,}", f"{len(misses):,}", worst, f"{sum(misses):.2f}"])
    every = [slack for slack, _, _ in registers]
    misses = [slack for slack in every if slack < 0]
    summary.append(["total", f"{len(every):,}", f"{len(misses):,}", f"{min(every) * 1000:+.1f}", f"{sum(misses):.2f}"])
    if ports:
        port_slacks = [slack for slack, _, _ in ports]
        port_misses = [slack for slack in port_slacks if slack < 0]
        summary.append(["output ports", f"{len(port_slacks):,}", f"{len(port_misses):,}",
                        f"{min(port_slacks) * 1000:+.1f}", f"{sum(port_misses):.2f}"])

    group_header = ["unit", "start point", "count", "worst (ps)", "total (ns)"]
    summary_header = ["unit", "endpoints", "failing", "worst slack (ps)", "TNS (ns)"]
    table = rst_table if arguments.rst else text_table
    print(table(group_header, group_table, 2, code=(1,)))
    print()
    print(table(summary_header, summary, 1))

    if arguments.instances:
        with open(arguments.instances, "w") as out:
            for _, endpoint in sorted(failing):
                if "/" in endpoint:
                    out.write(endpoint.rsplit("/", 1)[0] + "\n")


if __name__ == "__main__":
    main()
