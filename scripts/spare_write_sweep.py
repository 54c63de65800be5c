#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import math
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from gen_cases import CLASS_INVERSE, UNIT, Box, Stream, configure, pair_box, run_steps  # noqa: E402

PAIRS_PER_STREAM = 16
RANDOM_PER_STREAM = 5
SIMULATION_SECONDS = 1800

# Same options as the sign-off bench build
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique",
    "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
]

LANES_PROBE = """module sweep_lanes_probe #(parameter int LANES = 0) ();
  initial $display("SWEEP lanes %%0d", LANES);
endmodule
bind %s sweep_lanes_probe #(.LANES(NUM_LANES)) u_sweep_lanes_probe();
"""


# BOXES

def random_box(seed):
    rng = random.Random(seed)
    num_atoms = rng.randint(2, 256)
    num_constraints = rng.randint(1, 256)
    wanted = rng.randint(1, num_constraints)

    # Bonds with at most three neighbors each
    degree = [0] * num_atoms
    pairs = []
    for _ in range(20 * wanted):
        if len(pairs) == wanted:
            break
        a, b = rng.sample(range(num_atoms), 2)
        degree[a] += 1
        degree[b] += 1
        if all(degree[x] + degree[y] <= 5 for x, y in pairs + [(a, b)] if {x, y} & {a, b}):
            pairs.append((a, b))
        else:
            degree[a] -= 1
            degree[b] -= 1

    # Positions, bonds of a spanning tree near their length
    bonded = [[] for _ in range(num_atoms)]
    for a, b in pairs:
        bonded[a].append(b)
        bonded[b].append(a)
    positions = [None] * num_atoms
    for root in range(num_atoms):
        if positions[root] is not None:
            continue
        positions[root] = [rng.uniform(-32, 32) * UNIT for _ in range(3)]
        queue = [root]
        while queue:
            atom = queue.pop()
            for other in bonded[atom]:
                if positions[other] is None:
                    direction = [rng.gauss(0, 1) for _ in range(3)]
                    scale = rng.uniform(0.3, 0.6) * UNIT / math.sqrt(sum(k * k for k in direction))
                    positions[other] = [p + scale * k for p, k in zip(positions[atom], direction)]
                    queue.append(other)

    box = Box()
    for position in positions:
        box.add_atom(position, [rng.uniform(-300, 300) for _ in range(3)], rng.choice(sorted(CLASS_INVERSE)))
    indices = rng.sample(range(num_constraints - 1), len(pairs) - 1) + [num_constraints - 1]
    for index, (a, b) in zip(indices, pairs):
        length = math.dist(positions[a], positions[b]) * rng.uniform(0.95, 1.05)
        box.add_bond(index >> 5, a, b, min(0.95 * UNIT, max(0.1 * UNIT, length)), index=index)
    return box


# STREAM AND SIMULATION

def write_stream(folder, case, items, lanes):
    """Each item is (name, kind, value, steps) and gets its own reset,
    configuration and steps, so a failure belongs to the item whose label
    the bench printed last."""
    stream = Stream(case, lanes, "spare-bank write sweep")
    collided = []
    for number, (name, kind, value, steps) in enumerate(items):
        box = pair_box(value) if kind == "pair" else random_box(value)
        if number:
            stream.reset()
        before = len(stream.unit.collisions)
        configure(stream, box, name + " configuration")
        run_steps(stream, random.Random(value), box, steps)
        stream.barrier()
        if len(stream.unit.collisions) > before:
            collided.append(name)
    stream.write(os.path.join(folder, "tests", "cases"))
    return sum(line.startswith("O ") for line in stream.lines), collided


def judge(log, code, items, expected, lanes):
    """Returns (items passed, failure kind or None, failure lines)."""
    summary = re.search(r"^case \S+: \d+ packets sent, (\d+) positions matched", log, re.M)
    if (code == 0 and re.search(r"^BENCH PASS$", log, re.M) and "BENCH FAIL" not in log
            and summary and int(summary.group(1)) == expected
            and re.findall(r"^SWEEP lanes (\d+)$", log, re.M) == [str(lanes)]):
        return len(items), None, ""
    names = [item[0] for item in items]
    current = 0
    for label in re.findall(r"^cycle \d+: (\S+) configuration$", log, re.M):
        if label in names:
            current = names.index(label)
    kind = "assertion" if re.search(r"Assertion failed in \S*g_spare", log) else "other"
    lines = [line for line in log.splitlines() if re.search(r"BENCH FAIL|%Error|SWEEP:", line)]
    if not lines:
        lines = ["exit %s, no pass line with %d positions at %d lanes" % (code, expected, lanes)]
    return current, kind, "\n".join(lines[:3])


def simulate(lanes, folder, binary, case, items):
    start = time.time()
    try:
        expected, collided = write_stream(folder, case, items, lanes)
    except Exception as error:
        return (0, "other", "SWEEP: stream not written: %r" % error), time.time() - start, [], ""
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", binary,
               "+verilator+seed+1", "+case=" + case, "+period_ns=0.889"]
    try:
        result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SIMULATION_SECONDS)
        log, code = result.stdout, result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        log, code = "SWEEP: simulation did not finish: %s\n" % error, None
    log_path = os.path.join(folder, "logs", case + ".log")
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + log)
    return judge(log, code, items, expected, lanes), time.time() - start, collided, log_path


# BUILD

def lane_copy(folder, sources, top, lanes):
    """The testbench instantiates the top without a parameter, so -G cannot
    reach NUM_LANES. The top file is copied with its default changed, and a
    bound probe prints the lane count that was elaborated."""
    for number, path in enumerate(sources):
        with open(path) as handle:
            text = handle.read()
        if re.search(r"^module %s\b" % top, text, re.M):
            text, count = re.subn(r"(parameter\s+int\s+NUM_LANES\s*=\s*)\d+", r"\g<1>%d" % lanes, text)
            if count != 1:
                return None
            sources[number] = os.path.join(folder, os.path.basename(path))
            with open(sources[number], "w") as handle:
                handle.write(text)
            probe = os.path.join(folder, "lanes_probe.sv")
            with open(probe, "w") as handle:
                handle.write(LANES_PROBE % top)
            return sources + [probe]
    return None


def build(rtl_root, folder, lanes, jobs):
    with open(os.path.join(rtl_root, "design.json")) as handle:
        design = json.load(handle)
    sources = sorted(glob.glob(os.path.join(rtl_root, "tb", "models", "*.sv")))
    sources += [os.path.join(rtl_root, name) for name in design["files"] + design["bench"]["files"]]
    obj = os.path.join(folder, "obj")

    with open(os.path.join(folder, "build.log"), "w") as log:
        sources = lane_copy(folder, sources, design["top"], lanes)
        if not sources:
            log.write("SWEEP: no single NUM_LANES default in the file of module %s\n" % design["top"])
            return None
        commands = [
            ["verilator", *VERILATOR_FLAGS, "--Mdir", obj, "--top-module", design["bench"]["top"],
             "-I" + os.path.join(rtl_root, "tb"), "-I" + os.path.join(rtl_root, "rtl"), "-I" + rtl_root, *sources],
            ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(jobs), "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
             "OBJCACHE="],
        ]
        for command in commands:
            log.write("$ " + " ".join(command) + "\n")
            log.flush()
            try:
                if subprocess.run(command, cwd=rtl_root, stdout=log, stderr=subprocess.STDOUT).returncode:
                    return None
            except OSError as error:
                log.write("SWEEP: %s\n" % error)
                return None
    binary = os.path.join(obj, "bench")
    return binary if os.access(binary, os.X_OK) else None


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Runs pair boxes for every N_C and random boxes on the bench "
                                     "at each lane count and counts spare-bank write assertions and other failures.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "spare_write_sweep"))
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 7, 8])
    parser.add_argument("--rtl-root", default=ROOT, help="checkout whose RTL and bench are built")
    parser.add_argument("--random", type=int, default=50, help="random boxes per lane count")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()
    rtl_root = os.path.abspath(arguments.rtl_root)
    work = os.path.abspath(arguments.work)
    started = time.time()

    # Build
    folders, binaries, build_seconds = {}, {}, {}
    for lanes in arguments.lanes:
        folders[lanes] = os.path.join(work, "lanes%d" % lanes)
        for stale in ("tests", "logs"):
            shutil.rmtree(os.path.join(folders[lanes], stale), ignore_errors=True)
        os.makedirs(os.path.join(folders[lanes], "logs"))
        start = time.time()
        binaries[lanes] = build(rtl_root, folders[lanes], lanes, arguments.jobs)
        build_seconds[lanes] = time.time() - start
        print("lanes %d: bench %s in %.0f s" % (lanes, "built" if binaries[lanes] else "NOT built, see build.log",
                                              build_seconds[lanes]), flush=True)

    # Streams
    chunks = {}
    for lanes in arguments.lanes:
        pairs = [("pair%03d" % count, "pair", count, 1) for count in range(1, 257)]
        randoms = [("random%04d" % seed, "random", seed, 2)
                   for seed in range(100 * lanes, 100 * lanes + arguments.random)]
        chunks[lanes] = ([pairs[k:k + PAIRS_PER_STREAM] for k in range(0, len(pairs), PAIRS_PER_STREAM)]
                         + [randoms[k:k + RANDOM_PER_STREAM] for k in range(0, len(randoms), RANDOM_PER_STREAM)])

    # Runs
    # A failed stream is run again from the item after the failing one,
    # because the bench stops at its first failure.
    results = {lanes: {} for lanes in arguments.lanes}
    simulation_seconds = dict.fromkeys(arguments.lanes, 0.0)
    simulations = dict.fromkeys(arguments.lanes, 0)
    collided = {lanes: [] for lanes in arguments.lanes}
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
        pending = {}

        def submit(lanes, items):
            case = "%s-%s" % (items[0][0], items[-1][0])
            future = pool.submit(simulate, lanes, folders[lanes], binaries[lanes], case, items)
            pending[future] = (lanes, items)

        for lanes in arguments.lanes:
            for items in chunks[lanes]:
                if binaries[lanes]:
                    submit(lanes, items)
                else:
                    results[lanes].update((item[0], ("other", "SWEEP: bench not built", "")) for item in items)
        while pending:
            done, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                lanes, items = pending.pop(future)
                try:
                    (passed, kind, lines), seconds, names, log_path = future.result()
                except Exception as error:
                    (passed, kind, lines), seconds, names, log_path = (0, "other", "SWEEP: %r" % error), 0.0, [], ""
                simulations[lanes] += 1
                simulation_seconds[lanes] += seconds
                collided[lanes] += names
                for item in items[:passed]:
                    results[lanes][item[0]] = ("pass", "", log_path)
                if kind:
                    results[lanes][items[passed][0]] = (kind, lines, log_path)
                    if passed + 1 < len(items):
                        submit(lanes, items[passed + 1:])

    # Table
    print()
    print("lanes  boxes   pass  assertion  other  simulations  build s  simulation s  read collisions")
    failed = False
    for lanes in arguments.lanes:
        kinds = [kind for kind, _, _ in results[lanes].values()]
        expected = sum(len(items) for items in chunks[lanes])
        failed |= kinds.count("pass") != expected
        print("%5d  %5d  %5d  %9d  %5d  %11d  %7.0f  %12.0f  %15d" % (
            lanes, len(kinds), kinds.count("pass"), kinds.count("assertion"), kinds.count("other"),
            simulations[lanes], build_seconds[lanes], simulation_seconds[lanes], len(collided[lanes])))

    # Failures
    for lanes in arguments.lanes:
        failures = sorted(name for name, (kind, _, _) in results[lanes].items() if kind != "pass")
        if not failures:
            continue
        print()
        if not binaries[lanes]:
            print("lanes %d: bench not built (%s), so its %d boxes count as failures"
                  % (lanes, os.path.join(folders[lanes], "build.log"), len(failures)))
            continue
        print("lanes %d failures:" % lanes)
        for name in failures:
            kind, lines, log_path = results[lanes][name]
            print("  %-10s %-9s %s" % (name, kind, log_path))
            for line in lines.splitlines():
                print("      " + line)
    print()
    print("SPARE WRITE SWEEP %s in %.0f s (%s)" % ("FAIL" if failed else "PASS", time.time() - started, rtl_root))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
