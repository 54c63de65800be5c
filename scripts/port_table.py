#!/usr/bin/env python3
"""Port slack table of the integration notes, from sign-off's slack dumps.

For each port group (a port name without its bit index) and each of setup
and hold at SS and FF in one mode, the worst slack over the endpoints whose
worst path starts at an input of the group or ends at an output of it. The
dumps are the sta.tsv files of a sign-off run's timing folder; a missing file,
an unparsed line or a group without a path fails the script.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from endpoint_table import ParseError, read_slacks, rst_table, text_table  # noqa: E402

# Groups in the order of the integration notes: name, direction, edge,
# delay max / min in ps as the mode's SDC sets them.
GROUPS = [
    ("force_data", "in", "west", "578 / 0"),
    ("force_valid", "in", "west", "578 / 0"),
    ("force_ready", "out", "west", "578 / 0"),
    ("pos_ready", "in", "east", "400 / 0"),
    ("pos_valid", "out", "east", "400 / 0"),
    ("pos_data", "out", "east", "400 / 0"),
    ("status_error", "out", "east", "400 / 0"),
    ("status_idle", "out", "east", "400 / 0"),
    ("scan_in", "in", "south", "445 / 0"),
    ("scan_out", "out", "south", "445 / 0"),
]
CORNERS = ["SS", "FF"]


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def worst_by_group(rows):
    """{(group, analysis): (slack, endpoint, start)} over port paths."""
    directions = {name: direction for name, direction, _, _ in GROUPS}
    worst = {}
    for _, analysis, check, slack, endpoint, start in rows:
        if check.startswith("output"):
            group = group_of(endpoint)
            if directions.get(group) != "out":
                raise ParseError(f"output check at {endpoint!r}, which is no output group")
        else:
            group = group_of(start)
            if directions.get(group) != "in":
                continue
        key = (group, analysis)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, endpoint, start)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("timing", help="a sign-off run's timing folder (holds MODE/CORNER/sta.tsv)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText list table")
    parser.add_argument("--worst", action="store_true", help="also list each figure's endpoint and start")
    arguments = parser.parse_args()

    figures = {}
    try:
        for corner in CORNERS:
            path = os.path.join(arguments.timing, arguments.mode, corner, "sta.tsv")
            figures[corner] = worst_by_group(read_slacks(path))
    except (OSError, ParseError) as error:
        sys.exit(f"port_table: {error}")

    header = ["ports", "edge", "delay max / min (ps)", "setup SS (ps)", "setup FF (ps)",
              "hold SS (ps)", "hold FF (ps)"]
    rows = []
    details = []
    missing = []
    for name, direction, edge, delays in GROUPS:
        row = [f"{name} {direction}", edge, delays]
        for analysis in ("max", "min"):
            for corner in CORNERS:
                entry = figures[corner].get((name, analysis))
                if entry is None:
                    missing.append(f"{name} {analysis} {corner}")
                    row.append("none")
                    continue
                slack, endpoint, start = entry
                text = f"{slack * 1000:+.1f}"
                row.append(f"**{text}**" if slack < 0 and arguments.rst else text)
                details.append(f"{name} {'setup' if analysis == 'max' else 'hold'} {corner}: "
                               f"{text} ps, {start} -> {endpoint}")
        rows.append(row)

    print((rst_table if arguments.rst else text_table)(header, rows, 3))
    if arguments.worst:
        print()
        print("\n".join(details))
    if missing:
        sys.exit("port_table: no path for " + ", ".join(missing))


if __name__ == "__main__":
    main()
