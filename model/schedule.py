#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from icu_model import COUPLE_SLOTS, EXPAND_SLOTS, lane_slot, num_positions  # noqa: E402

LIMIT_8_LANES = 6144
NUM_ATOMS = 256
NUM_CONSTRAINTS = 256


# LANE OPS PER CONSTRAINT

# Every op is one multiply-accumulate through the lane pipeline; a seed
# look-up takes an issue slot of its own because the Newton chain waits on it.
OPS = {
    "DIR": [
        "dx.dx (3)", "m1*w_a + m1*w_b, normalised with the seed look-up (2)",
        "two Newton steps: y*y, m*t, y*u (6)", "dx_k*y (3)",
    ],
    "COUPLE": ["per neighbor: D_i.D_j (3) and m*w_s (1), three neighbors (12)"],
    "RHS": ["D.dx' (3)", "SD*2^18 (1)"],
    "EXPAND": ["A_n*rhs_n (3)", "load sol (1)", "add r (1)"],
    "SCATTER": ["D_k*sol (3)"],
    "ROT": [
        "SD*SD, normalised (1)", "m_t*w_a + m_t*w_b (2)", "d2x2 - dx''.dx'' (4)",
        "q*w_a + q*w_b, normalised with the seed look-up (2)", "two Newton steps (6)",
        "q*y (1)", "SD - sp (2)",
    ],
}
OP_COUNT = {"DIR": 14, "COUPLE": 12, "RHS": 4, "EXPAND": 5, "SCATTER": 3, "ROT": 18}
THREADS = 4


# PIPELINE DEPTHS

BANK_TO_ACCUMULATOR = 6         # stages 0 to 5
BANK_READ_LATENCY = 2           # request register to lane operand register
ISSUE_TO_ACCUMULATOR = 3        # operand register to accumulate
WRITEBACK = 1
BANK_WRITE = 1                  # lane write register, RAM captures on the next edge
LOOP = 4                        # one thread issues every fourth cycle
ATOM_READ_LATENCY = 3           # RAM read plus two register stages
PAIR_DIFFERENCE = 1             # subtract, saturate and register the broadcast
ROUND_GAP = 2                   # round_start pulses at least two cycles apart
READY_REGISTER = 1              # round_ready and lane_idle are registered
PASS_GAP = 2                    # idle seen, then pass_start
STEP_START = 3                  # force packet at the head to the DIR pass_start
KICK_LATENCY = 6                # read, two stages, kick multiply, drift add, write
OUT_LATENCY = 4                 # read, two register stages, FIFO to the pins
MERGE_ENTRIES = 4

TAIL = ISSUE_TO_ACCUMULATOR + WRITEBACK + BANK_WRITE


def groups_at(position, lanes):
    """Active threads of every lane at one position for a full box."""
    found = []
    for lane in range(lanes):
        slot = lane_slot(lane, position, lanes)
        if slot is None:
            found.append(0)
            continue
        bank, group = slot
        first = 32 * bank + 4 * group
        found.append(max(0, min(THREADS, NUM_CONSTRAINTS - first)))
    return found


# ROUND PASSES

def round_pass(name, lanes, merge_rmw=None):
    """Cycles of DIR, RHS, ROT or SCATTER from the first round_start to the
    last bank or atom write, the atom RAM accesses, and which side bounds the
    pass (the longer of the pass without lane work and without atom work)."""
    end, accesses = round_timeline(name, lanes, merge_rmw)
    lane_only, _ = round_timeline(name, lanes, merge_rmw, atom_cost=0)
    atom_only, _ = round_timeline(name, lanes, merge_rmw, lane_cost=0)
    return end, accesses, "lanes" if lane_only > atom_only else "atom RAM"


def round_timeline(name, lanes, merge_rmw=None, lane_cost=1, atom_cost=1):
    """The atom unit serves lanes in increasing order, and a lane takes the
    next round once its current round is gathered."""
    ops = OP_COUNT[name] * lane_cost
    own_words = 3 if name == "SCATTER" else 2
    atom_free = 0
    compute_end = [0] * lanes
    atom_busy = 0
    round_start = 0
    last_write = 0
    correction_index = 0
    for position in range(num_positions(lanes)):
        ready = [round_start + ROUND_GAP] * lanes
        for lane, threads in enumerate(groups_at(position, lanes)):
            if threads == 0:
                continue
            if name == "SCATTER":
                # Reads words 0, 2, 3, forms u, then hands over four corrections.
                gathered = round_start + 1 + own_words * THREADS + BANK_READ_LATENCY
                start = max(gathered, compute_end[lane])
                compute_end[lane] = start + THREADS * ops + TAIL
                ready[lane] = start
                request = compute_end[lane]
                corrections = 2 * threads
                rmw = merge_rmw[correction_index:correction_index + corrections] if merge_rmw else [1] * corrections
                correction_index += corrections
                accesses = 2 * sum(rmw)
                service = max(corrections, accesses) * atom_cost
                begin = max(atom_free, request)
                atom_free = begin + service
                atom_busy += accesses
                last_write = max(last_write, atom_free + ATOM_READ_LATENCY)
                continue
            # Word 3 of the four threads first, so the pairs go out early.
            request = round_start + 1 + THREADS + BANK_READ_LATENCY
            begin = max(atom_free, request)
            atom_free = begin + 2 * threads * atom_cost
            atom_busy += 2 * threads
            last_dx = atom_free - 1 + ATOM_READ_LATENCY + PAIR_DIFFERENCE
            start = max(last_dx, compute_end[lane])
            compute_end[lane] = start + THREADS * ops
            ready[lane] = start
            last_write = max(last_write, compute_end[lane] + TAIL)
        round_start = max(ready) + READY_REGISTER
    if name == "SCATTER":
        flush = 2 * MERGE_ENTRIES if merge_rmw else 0
        last_write = max(last_write, atom_free + flush + ATOM_READ_LATENCY)
    return max(last_write, max(compute_end) + TAIL), atom_busy


# SLOT PASSES

def couple_pass(lanes):
    # Neighbor n's word 2 is read at slot 16 + 4n + t; its dot product and
    # the m*w_s multiply run back to back in the thread, so the third
    # coefficient is written 62 + t slots after the position starts.
    positions = num_positions(lanes)
    last_issue = COUPLE_SLOTS * (positions - 1) + 16 + BANK_READ_LATENCY + 11 * LOOP + 3
    return last_issue + TAIL


def expand_pass(lanes):
    # The last neighbor read of thread 3 is at slot 19; r is written back when
    # the sol load enters the operand stage, and the add of r follows a loop
    # later.
    positions = num_positions(lanes)
    last_mac = EXPAND_SLOTS * (positions - 1) + 19 + BANK_READ_LATENCY
    return last_mac + 2 * LOOP + TAIL


def kick_pass():
    return 2 * NUM_ATOMS + KICK_LATENCY


def out_pass():
    return NUM_ATOMS + OUT_LATENCY


# MERGE BUFFER

def merge_pattern(lanes, box=None):
    """Read-modify-writes that each correction causes (1 or 0) when the
    corrections of the workload box pass a four-entry merge buffer in the
    order the lanes deliver them, oldest entry written back first."""
    if box is None:
        from gen_cases import workload_box
        box = workload_box()
    order = []
    for position in range(num_positions(lanes)):
        for lane in range(lanes):
            slot = lane_slot(lane, position, lanes)
            if slot is None:
                continue
            bank, group = slot
            for thread in range(THREADS):
                constraint = 32 * bank + 4 * group + thread
                if constraint in box.bonds:
                    atom_a, atom_b, _ = box.bonds[constraint]
                    order.extend([atom_a, atom_b])
    entries = []
    pattern = []
    for atom in order:
        if atom in entries:
            pattern.append(0)
            continue
        entries.append(atom)
        if len(entries) > MERGE_ENTRIES:
            entries.pop(0)
        pattern.append(1)
    return pattern


# STEP

def step(lanes, merge="workload"):
    if merge == "workload":
        rmw = merge_pattern(lanes)
    elif merge == "none":
        rmw = None
    else:
        raise ValueError(merge)
    rows = []

    def add(name, cycles, bound, accesses=""):
        rows.append((name, cycles, bound, accesses))

    dir_cycles, dir_access, dir_bound = round_pass("DIR", lanes)
    add("DIR", dir_cycles, dir_bound, dir_access)
    couple = couple_pass(lanes)
    kick = kick_pass()
    add("COUPLE with KICK", max(couple, kick), "lanes" if couple > kick else "atom RAM", 2 * NUM_ATOMS)
    for series in ("first", "second"):
        if series == "first":
            cycles, access, bound = round_pass("RHS", lanes)
            add("RHS", cycles, bound, access)
        else:
            cycles, access, bound = round_pass("ROT", lanes)
            add("ROT", cycles, bound, access)
        for term in range(1, 5):
            add("EXPAND %d" % term, expand_pass(lanes), "lanes")
        cycles, access, bound = round_pass("SCATTER", lanes, rmw)
        add("SCATTER", cycles, bound, access)
    add("OUT", out_pass(), "atom RAM", NUM_ATOMS)
    gaps = PASS_GAP * len(rows) + STEP_START
    return rows, gaps


def total(lanes, merge="workload"):
    rows, gaps = step(lanes, merge)
    return sum(row[1] for row in rows) + gaps


def lane_bound_cycles(lanes=8, merge="workload"):
    rows, _ = step(lanes, merge)
    return sum(row[1] for row in rows if row[2] == "lanes")


def limit(lanes):
    extra = lane_bound_cycles(8) * (8.0 / lanes - 1.0)
    return LIMIT_8_LANES + extra


def report(lanes, out=sys.stdout):
    rows, gaps = step(lanes)
    worst = total(lanes, "none")
    positions = num_positions(lanes)
    out.write("NUM_LANES %d, %d positions, full box %d atoms / %d constraints\n"
              % (lanes, positions, NUM_ATOMS, NUM_CONSTRAINTS))
    out.write("%-18s %7s  %-9s %s\n" % ("pass", "cycles", "bound by", "atom RAM accesses"))
    for name, cycles, bound, accesses in rows:
        out.write("%-18s %7d  %-9s %s\n" % (name, cycles, bound, accesses))
    out.write("%-18s %7d\n" % ("start and gaps", gaps))
    cycles = sum(row[1] for row in rows) + gaps
    bound = limit(lanes)
    out.write("%-18s %7d  limit %d, margin %d cycles (%.1f%%)\n"
              % ("step", cycles, bound, bound - cycles, 100.0 * (bound - cycles) / bound))
    out.write("%-18s %7d  margin %d cycles\n\n" % ("step, no merging", worst, bound - worst))
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Cycle schedule of one step.")
    parser.add_argument("--lanes", type=int, nargs="*", default=[8, 7, 6])
    parser.add_argument("--ops", action="store_true", help="print the op lists")
    arguments = parser.parse_args()
    if arguments.ops:
        for name, items in OPS.items():
            print("%-8s %2d ops: %s" % (name, OP_COUNT[name], ", ".join(items)))
        print()
    for lanes in arguments.lanes:
        report(lanes)


if __name__ == "__main__":
    main()
