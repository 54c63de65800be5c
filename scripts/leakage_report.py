#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
HEADER = ["instance", "master", "class", "ss_w", "tt_w"]
COUNTS = re.compile(r"^LEAKAGE instances standard (\d+) macro (\d+) physical (\d+)$")


def fail(message):
    print(f"LEAKAGE FAIL: {message}", flush=True)
    sys.exit(1)


def run_session(label, database, activity, work, threads, timeout):
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    table = os.path.join(folder, "instances.tsv")
    if os.path.exists(table):
        os.remove(table)
    log = os.path.join(folder, "session.log")
    environment = dict(os.environ, ICU_LEAKAGE_INPUT=database, ICU_LEAKAGE_ACTIVITY=activity,
                       ICU_LEAKAGE_OUTPUT=folder)
    command = ["make", "--no-print-directory", "-f", os.path.join(ROOT, "flow", "flow.mk"), "flow_script",
               "FLOW_SCRIPT=" + os.path.join(ROOT, "scripts", "leakage_report.tcl"),
               "ICU_BUILD=" + os.path.join(folder, "session"), f"FLOW_THREADS={threads}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{label} session timed out after {timeout} s (log {log})")
    except OSError as error:
        fail(f"{label} session could not start: {error}")
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("LEAKAGE FAIL"):
            fail(f"{label} session: {line[len('LEAKAGE FAIL: '):]} (log {log})")
    if result.returncode != 0 or "LEAKAGE SESSION DONE" not in lines:
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
        detail = errors[-1] if errors else "no end line"
        fail(f"{label} session ended with exit {result.returncode}: {detail} (log {log})")
    counts = [COUNTS.match(line) for line in lines]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"{label} session gave no instance count line (log {log})")
    physical = int(counts[0].group(3))
    return read_table(label, table), physical


def read_table(label, path):
    if not os.path.isfile(path):
        fail(f"{label} session wrote no {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 5 or fields[2] not in ("standard", "macro"):
                    raise ValueError
                ss, tt = float(fields[3]), float(fields[4])
                if not (math.isfinite(ss) and math.isfinite(tt)):
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} is not understood: {line.strip()!r}")
            # The kit gives every cell some leakage, so zero means that the
            # timer found no figure or no duty for it.
            if ss <= 0 or tt <= 0:
                fail(f"{path} line {number}: no leakage for {fields[0]} ({fields[1]})")
            threshold = None
            if fields[2] == "standard":
                match = KIT_CELL.match(fields[1])
                if not match:
                    fail(f"{path} line {number}: {fields[1]} is no ASAP7 standard cell")
                threshold = match.group(2)
                kind = match.group(1)
            else:
                kind = fields[1]
            rows.append((fields[0], fields[1], fields[2], kind, threshold, ss * 1e3, tt * 1e3))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def summarize(rows, physical):
    summary = {"ss": collections.Counter(), "tt": collections.Counter(), "count": collections.Counter(),
               "kinds": collections.defaultdict(lambda: [0, 0.0, 0.0]), "physical": physical}
    for _, _, cls, kind, threshold, ss, tt in rows:
        group = threshold if cls == "standard" else "macro"
        for key in (group, "standard") if cls == "standard" else (group,):
            summary["ss"][key] += ss
            summary["tt"][key] += tt
            summary["count"][key] += 1
        if cls == "standard":
            entry = summary["kinds"][kind]
            entry[0] += 1
            entry[1] += ss
            entry[2] += tt
    return summary


def group_rows():
    yield "standard", "standard cells"
    for key, name in THRESHOLDS:
        yield key, "  " + name
    yield "macro", "SRAM macros"


def print_single(label, database, summary):
    print(f"LEAKAGE {label} {database}")
    print(f"{'group':<18}{'SS mW':>10}{'TT mW':>10}{'SS/TT':>8}{'instances':>11}")
    for key, name in group_rows():
        ss, tt = summary["ss"][key], summary["tt"][key]
        ratio = f"{ss / tt:8.2f}" if tt > 0 else f"{'-':>8}"
        print(f"{name:<18}{ss:10.4f}{tt:10.4f}{ratio}{summary['count'][key]:11d}")
    print(f"{'taps and fillers':<18}{'':>10}{'':>10}{'':>8}{summary['physical']:11d}")
    total_ss, total_tt = summary["ss"]["standard"], summary["tt"]["standard"]
    print(f"Ten cell kinds with the largest share of the standard-cell leakage at SS ({label}):")
    print(f"{'kind':<14}{'instances':>10}{'SS mW':>10}{'SS %':>8}{'TT mW':>10}{'TT %':>8}")
    ranked = sorted(summary["kinds"].items(), key=lambda item: -item[1][1])[:10]
    for kind, (count, ss, tt) in ranked:
        print(f"{kind:<14}{count:10d}{ss:10.4f}{100 * ss / total_ss:8.1f}{tt:10.4f}{100 * tt / total_tt:8.1f}")


def print_change(before, after):
    print("LEAKAGE before and after (mW, instances)")
    print(f"{'group':<18}{'SS before':>10}{'SS after':>10}{'change':>10}{'%':>8}"
          f"{'TT before':>11}{'TT after':>10}{'change':>10}{'%':>8}{'before':>9}{'after':>9}")
    for key, name in group_rows():
        line = f"{name:<18}"
        for corner in ("ss", "tt"):
            old, new = before[corner][key], after[corner][key]
            share = f"{100 * (new - old) / old:8.1f}" if old > 0 else f"{'-':>8}"
            line += f"{old:10.4f}{new:10.4f}{new - old:+10.4f}{share}"
            if corner == "ss":
                line += " "
        line += f"{before['count'][key]:9d}{after['count'][key]:9d}"
        print(line)


def main():
    parser = argparse.ArgumentParser(
        description="Standard-cell leakage at SS and TT of one database, or of two with the change.")
    parser.add_argument("databases", nargs="+", metavar="ODB", help="final database, then optionally the ECO's")
    parser.add_argument("--activity", default=os.path.join(ROOT, "build/signoff/pilaster_icu/activity/activity.tcl"),
                        help="activity file of a sign-off run")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/leakage_report"), help="folder for the sessions")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    arguments = parser.parse_args()

    if len(arguments.databases) > 2:
        fail("give one or two databases")
    databases = [os.path.abspath(path) for path in arguments.databases]
    activity = os.path.abspath(arguments.activity)
    work = os.path.abspath(arguments.work)
    for path in databases + [activity]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    print(f"LEAKAGE activity {activity}")

    labels = ["before", "after"][:len(databases)]
    results = {}
    for label, database in zip(labels, databases):
        start = time.time()
        rows, physical = run_session(label, database, activity, work, arguments.threads, arguments.timeout)
        print(f"LEAKAGE {label} session {time.time() - start:.0f} s, log {os.path.join(work, label, 'session.log')}")
        results[label] = (rows, physical)

    # SAME DESIGN
    # The ECO swaps thresholds only, so both databases must hold the same
    # instances under the same names.
    if len(labels) == 2:
        (rows_before, physical_before), (rows_after, physical_after) = results["before"], results["after"]
        for cls in ("standard", "macro"):
            count_before = sum(1 for row in rows_before if row[2] == cls)
            count_after = sum(1 for row in rows_after if row[2] == cls)
            if count_before != count_after:
                fail(f"{cls} instances differ: {count_before} before, {count_after} after")
        if physical_before != physical_after:
            fail(f"taps and fillers differ: {physical_before} before, {physical_after} after")
        names_before = {row[0] for row in rows_before}
        names_after = {row[0] for row in rows_after}
        if names_before != names_after:
            missing = sorted(names_before ^ names_after)
            fail(f"{len(missing)} instance names differ between the databases, first {missing[0]}")

    summaries = {label: summarize(*results[label]) for label in labels}
    print("LEAKAGE SS is the kit's slow Liberty at 100 C; the SRAM macros have typical views only, "
          "so their figure is the same at both corners")
    for label, database in zip(labels, databases):
        print_single(label, database, summaries[label])
    if len(labels) == 2:
        print_change(summaries["before"], summaries["after"])
        change = summaries["after"]["ss"]["standard"] - summaries["before"]["ss"]["standard"]
        print(f"LEAKAGE standard cells at SS change {change:+.4f} mW")
    print("LEAKAGE DONE")


if __name__ == "__main__":
    main()
