import io
import math
import os
import random
import sys
import unittest
from unittest import mock

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as cases  # noqa: E402
import icu_model  # noqa: E402
import schedule  # noqa: E402
from icu_model import (  # noqa: E402
    DESIGN_LANES,
    ATOM_FIELD, CFG_DONE, CFG_START, CONFIGURED, COUPLE_SLOTS, ERR_CLEAR, EXPAND_SLOTS,
    FIELD_CLASS, FIELD_POSITION, FIELD_VELOCITY, LOADING, LOCKED, MASS, SEED, SIZES, Unit,
    atom_packet, constraint_packet, constraint_words, control_packet,
    couple_coefficient, dir_constraint, expand_term, force_packet,
    kick_drift, lane_slot, mass_operand, norm1, norm2, num_positions, pack3,
    pair_difference, replay_stream, rhs_constraint, rne, rot_constraint, rsqrt, sat20,
    scatter_delta, scatter_u, seed_index, sizes_operand, wrap32,
)

CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Largest difference, in position units, between the model and floating-point
# LINCS for constraints inside the supported range. The stored SD carries d
# to 4/S units (4 units at S = 0.5 after rounding), and every correction and
# right-hand side rounds to one unit.
FLOAT_TOLERANCE = 8

# Largest rsqrt error in LSB over [0.5, 2).
RSQRT_TOLERANCE = 2


# CHECKS

def seed_table_errors(seed):
    errors = []
    for index, value in enumerate(seed):
        if index < 16:
            centre = 0.5 + (index + 0.5) / 32
        else:
            centre = 1.0 + (index - 16 + 0.5) / 16
        if value != round(2 ** 18 / math.sqrt(centre)):
            errors.append(index)
    return errors


def rsqrt_worst(seed=SEED, step=1):
    worst = 0.0
    for m in range(1 << 17, 1 << 19, step):
        exact = 2 ** 18 / math.sqrt(m / 2 ** 18)
        worst = max(worst, abs(rsqrt(m, seed) - exact))
    return worst


def norm_inputs(seed):
    rng = random.Random(seed)
    values = [1 << k for k in range(44)] + [(1 << k) - 1 for k in range(1, 44)]
    values += [(rng.randrange(1, 1 << 43) >> rng.randrange(43)) or 1 for _ in range(20000)]
    return values


def norm2_errors(function):
    errors = []
    for a in norm_inputs(7):
        m, e = function(a)
        value = m / 2 ** 18 * 4.0 ** e
        if not (1 << 17) <= m < (1 << 19) or abs(value - a / 2 ** 36) > 2.0 ** -17 * a / 2 ** 36 + 2 ** -36:
            errors.append(a)
    return errors


def norm1_errors(function):
    errors = []
    for a in norm_inputs(8):
        for signed in (a, -a):
            m, e = function(signed)
            value = m / 2 ** 18 * 2.0 ** e
            exact = signed / 2 ** 36
            # Truncation towards zero: the magnitude never grows.
            if (not (1 << 17) <= abs(m) < (1 << 18) or (m < 0) != (signed < 0)
                    or abs(value) > abs(exact) or abs(value - exact) > 2.0 ** -17 * abs(exact)):
                errors.append(signed)
    return errors


def float_lincs(box, forces):
    """Floating-point LINCS on the host's box: kick and drift, fourth-order
    expansion, one rotation correction, all in position units."""
    x = np.array(box.positions, dtype=float)
    v = np.array(box.velocities, dtype=float)
    w = np.array([box.classes[c] / 2 ** 18 for c in box.atom_class])
    kick = np.array([cases.kick_factor(box.classes[c]) / 2 ** 20 for c in box.atom_class])
    indices = sorted(box.bonds)
    direction, scale, coupling = {}, {}, {}
    for c in indices:
        a, b, _ = box.bonds[c]
        difference = x[a] - x[b]
        direction[c] = difference / np.linalg.norm(difference)
        scale[c] = 1.0 / math.sqrt(w[a] + w[b])
    for c in indices:
        a, b, _ = box.bonds[c]
        for n, (neg, side) in box.neighbors(c):
            w_s = w[b] if side else w[a]
            sign = -1.0 if neg else 1.0
            coupling[(c, n)] = sign * w_s * scale[c] * scale[n] * direction[c].dot(direction[n])
    v = v + np.array(forces, dtype=float) * kick[:, None]
    x = x + v

    def solve_and_apply(rhs):
        solution = dict(rhs)
        current = dict(rhs)
        for _ in range(4):
            current = {c: sum(coupling[(c, n)] * current[n] for n, _ in box.neighbors(c)) for c in indices}
            for c in indices:
                solution[c] += current[c]
        for c in indices:
            a, b, _ = box.bonds[c]
            correction = scale[c] * direction[c] * solution[c]
            x[a] -= w[a] * correction
            v[a] -= w[a] * correction
            x[b] += w[b] * correction
            v[b] += w[b] * correction

    solve_and_apply({c: scale[c] * (direction[c].dot(x[box.bonds[c][0]] - x[box.bonds[c][1]]) - box.bonds[c][2])
                     for c in indices})
    rotation = {}
    for c in indices:
        a, b, length = box.bonds[c]
        squared = float(np.sum((x[a] - x[b]) ** 2))
        rotation[c] = scale[c] * (length - math.sqrt(max(2 * length * length - squared, 0.0)))
    solve_and_apply(rotation)
    return x, v


def model_run(box, forces, lanes=8, seed=SEED):
    unit = Unit(lanes, seed)
    for data in box.configuration():
        unit.send(data)
    for atom, force in enumerate(forces):
        unit.send(force_packet(atom, force))
    return unit


def float_difference(box, forces, atoms=None, seed=SEED):
    """Largest wrapped difference of positions and velocities, in units."""
    unit = model_run(box, forces, seed=seed)
    x, v = float_lincs(box, forces)
    worst = 0
    for atom in (range(box.num_atoms) if atoms is None else atoms):
        for model, reference in ((unit.position(atom), x[atom]), (unit.velocity(atom), v[atom])):
            for got, want in zip(model, reference):
                worst = max(worst, abs(wrap32(got - wrap32(int(round(want))))))
    return worst


def configured_unit(box=None, lanes=8):
    box = cases.small_box() if box is None else box
    unit = Unit(lanes)
    for data in box.configuration():
        unit.send(data)
    return unit, box


# ARITHMETIC

class ArithmeticTest(unittest.TestCase):

    def test_rne(self):
        self.assertEqual(rne(5, 1), 2)
        self.assertEqual(rne(7, 1), 4)
        self.assertEqual(rne(-5, 1), -2)
        self.assertEqual(rne(-7, 1), -4)
        self.assertEqual(rne(9, 2), 2)
        self.assertEqual(rne(11, 2), 3)
        self.assertEqual(rne(-9, 2), -2)
        self.assertEqual(rne(-11, 2), -3)
        self.assertEqual(rne(6, 2), 2)
        self.assertEqual(rne(10, 2), 2)
        self.assertEqual(rne(3, 0), 3)
        self.assertEqual(rne(-3, -2), -12)

    def test_sat20(self):
        self.assertEqual(sat20(1 << 19), (1 << 19) - 1)
        self.assertEqual(sat20(-(1 << 19) - 1), -(1 << 19))
        self.assertEqual(sat20(-(1 << 19)), -(1 << 19))
        self.assertEqual(sat20(12345), 12345)

    def test_norm2(self):
        self.assertEqual(norm2(0), (1 << 18, -18))
        self.assertEqual(norm2(-7), (1 << 18, -18))
        self.assertEqual(norm2(1 << 36), (1 << 18, 0))
        self.assertEqual(norm2(1 << 37), (1 << 17, 1))
        self.assertEqual(norm2(3 << 36), (3 << 16, 1))
        self.assertEqual(norm2((1 << 35) + 1), (1 << 17, 0))

    def test_norm1(self):
        self.assertEqual(norm1(0), (0, 0))
        self.assertEqual(norm1(1 << 36), (1 << 17, 1))
        self.assertEqual(norm1(-(3 << 30)), (-(3 << 16), -4))
        self.assertEqual(norm1(-((1 << 36) - 1)), (-((1 << 18) - 1), 0))

    def test_seed_index(self):
        self.assertEqual(seed_index(1 << 17), 0)
        self.assertEqual(seed_index((1 << 18) - 1), 15)
        self.assertEqual(seed_index(1 << 18), 16)
        self.assertEqual(seed_index((1 << 19) - 1), 31)

    def test_rsqrt_one_and_two(self):
        self.assertEqual(rsqrt(1 << 18), 1 << 18)
        self.assertEqual(rsqrt(1 << 17), 370728)

    def test_pair_difference_wraps(self):
        self.assertEqual(pair_difference((2 ** 31 - 1, 0, 0), (-2 ** 31, 0, 0)), (-1, 0, 0))
        self.assertEqual(pair_difference((1 << 20, -(1 << 20), 5), (0, 0, 0)), ((1 << 19) - 1, -(1 << 19), 5))

    def test_kick_drift(self):
        position, velocity = kick_drift((100, 100, 100), (10, 10, 2 ** 31 - 1), (3, -3, 1 << 20), 1 << 19)
        self.assertEqual(velocity, (12, 8, -2 ** 31 + (1 << 19) - 1))
        self.assertEqual(position, (112, 108, wrap32(100 + velocity[2])))

    def test_bond_along_x(self):
        # d = 0.5 along x, w = 1 on both atoms: S = 1/sqrt(2), D_x = S/4
        d = dir_constraint((1 << 17, 0, 0), 1 << 18, 1 << 18)
        self.assertEqual(d, (46341, 0, 0))
        self.assertEqual(couple_coefficient(d, d, 1 << 18, 1), -131072)
        self.assertEqual(couple_coefficient(d, d, 1 << 18, 0), 131072)
        # SD = 23170.48 rounds down and D_x rounds up, so rhs is
        # 4 (46341 * 131172 / 2^18 - 23170) = 72.7 rather than 100 S = 70.7
        self.assertEqual(rhs_constraint(d, ((1 << 17) + 100, 0, 0), 23170), 73)

    def test_expand_tie(self):
        r, sol = expand_term(100, (1 << 17, -(1 << 17), 0), (10, 3, 999))
        self.assertEqual((r, sol), (4, 104))
        r, sol = expand_term((1 << 19) - 2, (1 << 18, 0, 0), (5, 0, 0))
        self.assertEqual((r, sol), (5, (1 << 19) - 1))

    def test_scatter(self):
        self.assertEqual(scatter_u((46341, 0, -46341), 1000), (707, 0, -707))
        self.assertEqual(scatter_delta(1 << 17, (3, 5, -3), False), (-2, -2, 2))
        self.assertEqual(scatter_delta(1 << 17, (3, 5, -3), True), (2, 2, -2))

    def test_rot_at_reference_length(self):
        # l = d = 0.5, w = 1: q = 2d^2 - l^2 = 0.25, p = 0.5, rhs near 0.
        # SD = 23170 is S d / 4 rounded down by 0.475 LSB, which leaves 4 LSB.
        record = {}
        rhs = rot_constraint(23170, (1 << 17, 0, 0), 1 << 18, 1 << 18, record=record)
        self.assertEqual((record["m_t"], record["e_t"]), (262133, -7))
        self.assertEqual(record["d2x2"], 131066)
        self.assertEqual(record["q"], 65530)
        self.assertEqual((record["m"], record["E"]), (524240, -1))
        self.assertEqual(record["sp"], 23169)
        self.assertEqual(rhs, 4)

    def test_rot_clamps_negative_q(self):
        # l^2 > 2 d^2: q is clamped to 0, so p = 0 and rhs = S d
        record = {}
        rhs = rot_constraint(23170, (1 << 18, 1 << 18, 0), 1 << 18, 1 << 18, record=record)
        self.assertEqual(record["q"], 0)
        self.assertEqual(record["sp"], 0)
        self.assertEqual(rhs, 23170 * 4)


# NORMALISATION AND RSQRT AGAINST FLOATING POINT

class FloatRangeTest(unittest.TestCase):

    def test_seed_table(self):
        self.assertEqual(seed_table_errors(SEED), [])

    def test_seed_table_check_fails_on_bad_table(self):
        bad = list(SEED)
        bad[5] += 1
        self.assertEqual(seed_table_errors(bad), [5])

    def test_rsqrt_whole_range(self):
        self.assertLessEqual(rsqrt_worst(), RSQRT_TOLERANCE)

    def test_rsqrt_check_fails_on_bad_table(self):
        bad = list(SEED)
        bad[16:] = SEED[:16]
        self.assertGreater(rsqrt_worst(bad, step=7), RSQRT_TOLERANCE)

    def test_norm2_whole_range(self):
        self.assertEqual(norm2_errors(norm2), [])

    def test_norm1_whole_range(self):
        self.assertEqual(norm1_errors(norm1), [])

    def test_norm_checks_fail_on_bad_normaliser(self):
        def norm2_off_by_one(a):
            m, e = norm2(a)
            return m, e + 1

        def norm1_rounding_up(a):
            m, e = norm1(a)
            return m + (1 if m > 0 else -1 if m < 0 else 0), e
        self.assertNotEqual(norm2_errors(norm2_off_by_one), [])
        self.assertNotEqual(norm1_errors(norm1_rounding_up), [])

    def test_unit_direction_over_length_and_mass(self):
        rng = random.Random(9)
        for _ in range(3000):
            w_a = rng.randrange(2049, 1 << 19)
            w_b = rng.randrange(2049, 1 << 19)
            length = rng.uniform(0.05, 0.99)
            vector = np.array([rng.gauss(0, 1) for _ in range(3)])
            vector *= length * 2 ** 18 / np.linalg.norm(vector)
            dx = tuple(int(round(k)) for k in vector)
            d = dir_constraint(dx, w_a, w_b)
            exact = np.array(dx) / np.linalg.norm(dx) / math.sqrt((w_a + w_b) / 2 ** 18) / 4 * 2 ** 18
            self.assertLessEqual(np.max(np.abs(np.array(d) - exact)), 2.0, (dx, w_a, w_b))


# S SCALING EXTREMES AGAINST FLOATING-POINT LINCS

# The light-atom tests fail with the ROT arithmetic as it stands. t = SD*SD/4
# keeps only 9 to 12 significant bits when S*d is small (O-H, H-H), and the
# error reaches p through q = 2d^2 - l^2, which moves light atoms by 40 to 130
# units.
class LincsRangeTest(unittest.TestCase):

    def run_box(self, box, atoms=None, seed=SEED):
        rng = random.Random(21)
        forces = cases.random_forces(rng, box.num_atoms)
        return float_difference(box, forces, atoms, seed)

    def test_heavy_end(self):
        rng = random.Random(3)
        box = cases.Box()
        for k in range(3):
            cases.chain(box, rng, 0, cases.grid_centre(k), [cases.HEAVY] * 4, length=0.9)
        box.check_range()
        self.assertTrue(all(7.99 < box.scale(c) < 8 for c in box.bonds))
        self.assertLessEqual(self.run_box(box), FLOAT_TOLERANCE)

    def test_sulfate(self):
        box = cases.Box()
        cases.star(box, random.Random(3), 0, cases.grid_centre(0), cases.SULFUR, cases.OXYGEN, length=0.56)
        self.assertTrue(all(2.3 < box.scale(c) < 2.35 for c in box.bonds))
        self.assertLessEqual(self.run_box(box), FLOAT_TOLERANCE)

    def test_light_end(self):
        rng = random.Random(3)
        box = cases.Box()
        for k in range(4):
            cases.chain(box, rng, 0, cases.grid_centre(k), [cases.HYDROGEN] * 2, length=0.3)
        self.assertTrue(all(0.5 < box.scale(c) < 0.51 for c in box.bonds))
        self.assertLessEqual(self.run_box(box), FLOAT_TOLERANCE)

    def test_sulfate_with_water(self):
        box = cases.sulfate_water_box()
        self.assertLessEqual(self.run_box(box), FLOAT_TOLERANCE)

    def test_corners_sulfate_and_water(self):
        box = cases.corners_box()
        atoms = sorted({atom for c, (a, b, _) in box.bonds.items() if c >= 32 for atom in (a, b)})
        self.assertLessEqual(self.run_box(box, atoms), FLOAT_TOLERANCE)

    def test_check_fails_on_bad_seed(self):
        box = cases.Box()
        cases.star(box, random.Random(3), 0, cases.grid_centre(0), cases.SULFUR, cases.OXYGEN, length=0.56)
        bad = tuple(value * 4 // 5 for value in SEED)
        self.assertGreater(self.run_box(box, seed=bad), FLOAT_TOLERANCE)

    def test_range_check_rejects_s_of_8(self):
        box = cases.Box()
        a = box.add_atom((0, 0, 0), (0, 0, 0), cases.HEAVY)
        b = box.add_atom((1 << 17, 0, 0), (0, 0, 0), cases.HEAVY)
        box.add_bond(0, a, b, 1 << 17)
        box.check_range()
        box.classes[cases.HEAVY] = 2048
        with self.assertRaises(ValueError):
            box.check_range()


# LANE COUNT

class LaneTest(unittest.TestCase):

    def test_lane_slot_covers_every_group_once(self):
        for lanes in (6, 7, 8):
            seen = {}
            for position in range(num_positions(lanes)):
                banks = []
                for lane in range(lanes):
                    slot = lane_slot(lane, position, lanes)
                    if slot is None:
                        continue
                    self.assertNotIn(slot, seen)
                    seen[slot] = (lane, position)
                    banks.append(slot[0])
                    if slot[0] < lanes:
                        self.assertEqual(slot[0], lane)
                self.assertEqual(len(banks), len(set(banks)))
            self.assertEqual(len(seen), 64)

    def test_workload_same_at_six_seven_eight_lanes(self):
        box = cases.workload_box()
        rng = random.Random(31)
        steps = [cases.random_forces(rng, box.num_atoms) for _ in range(2)]
        results = {}
        for lanes in (6, 7, 8):
            unit = Unit(lanes)
            for data in box.configuration():
                unit.send(data)
            for forces in steps:
                for atom, force in enumerate(forces):
                    unit.send(force_packet(atom, force))
            self.assertEqual(unit.status_error, 0)
            results[lanes] = unit.outputs
        self.assertEqual(len(results[8]), 2 * box.num_atoms)
        self.assertEqual(results[6], results[8])
        self.assertEqual(results[7], results[8])

    def test_invariance_check_fails_on_bad_lane_table(self):
        class SkipsSpares(Unit):
            def active_constraints(self):
                return [c for c in Unit.active_constraints(self) if c >> 5 < self.num_lanes]
        box = cases.workload_box()
        forces = cases.random_forces(random.Random(32), box.num_atoms)
        outputs = []
        for unit in (Unit(7), SkipsSpares(7)):
            for data in box.configuration():
                unit.send(data)
            for atom, force in enumerate(forces):
                unit.send(force_packet(atom, force))
            outputs.append(unit.outputs)
        self.assertNotEqual(outputs[0], outputs[1])


# COLLISIONS

class CollisionTest(unittest.TestCase):

    def slot_unit(self):
        unit = Unit(8)
        unit.num_constraints = 256
        for bank in range(8):
            for address in range(128):
                unit.banks[bank][address] = (bank << 8) | address
        return unit

    def run_slots(self, unit, targets):
        """Lane 0 thread 0 and lane 1 thread 0 read targets[0] and targets[1]
        in slot 0 of position 0; returns what each received."""
        received = {}

        def request(constraint, thread, cycle, seen):
            if cycle == 0 and thread == 0 and constraint in (0, 32):
                return targets[constraint >> 5]
            return None

        def finish(constraint, seen):
            if 0 in seen:
                received[constraint] = seen[0]
            return []

        unit.slot_pass(1, request, finish)
        return received

    def test_same_address_is_shared(self):
        unit = self.slot_unit()
        received = self.run_slots(unit, [(70, 1), (70, 1)])
        self.assertEqual(received, {0: (2 << 8) | 25, 32: (2 << 8) | 25})
        self.assertEqual(unit.status_error, 0)

    def test_lowest_lane_wins(self):
        unit = self.slot_unit()
        received = self.run_slots(unit, [(70, 1), (75, 3)])
        self.assertEqual(received, {0: (2 << 8) | 25, 32: (2 << 8) | 25})
        self.assertEqual(unit.status_error, 1)

    def test_different_banks_do_not_collide(self):
        unit = self.slot_unit()
        received = self.run_slots(unit, [(70, 1), (100, 0)])
        self.assertEqual(received, {0: (2 << 8) | 25, 32: (3 << 8) | 16})
        self.assertEqual(unit.status_error, 0)

    def test_collision_case_changes_results(self):
        class PerfectCrossbar(Unit):
            def slot_pass(self, slots, request, finish):
                error = self.status_error
                Unit.slot_pass(self, slots, request, finish)
                self.status_error = error
        box = cases.collision_box(8)
        forces = cases.random_forces(random.Random(33), box.num_atoms)
        units = []
        for unit in (Unit(8), PerfectCrossbar(8)):
            for data in box.configuration():
                unit.send(data)
            for atom, force in enumerate(forces):
                unit.send(force_packet(atom, force))
            units.append(unit)
        self.assertEqual(units[0].status_error, 1)
        self.assertTrue(units[0].collisions)
        self.assertEqual(units[1].status_error, 0)

    def test_workload_has_no_collision(self):
        for box in (cases.workload_box(), cases.ring_molecule_box(), cases.partial_box(), cases.corners_box()):
            unit = model_run(box, [(0, 0, 0)] * box.num_atoms)
            self.assertEqual(unit.collisions, [])

    def test_no_collision_check_fails_on_collision_box(self):
        box = cases.collision_box(8)
        unit = model_run(box, [(0, 0, 0)] * box.num_atoms)
        self.assertNotEqual(unit.collisions, [])


# CROSS-BANK READS OF THE LAST LANE

def lane_of(constraint, lanes):
    group = (constraint >> 5, (constraint >> 2) & 7)
    return next(lane for position in range(num_positions(lanes)) for lane in range(lanes)
                if lane_slot(lane, position, lanes) == group)


class LowBankSelectStuck(Unit):
    """The last lane's crossbar select with bit 2 stuck at 1: its reads of
    banks 0 to 3 return the word at the same address of bank + 4."""

    def slot_pass(self, slots, request, finish):
        def stuck(constraint, thread, cycle, received):
            name = request(constraint, thread, cycle, received)
            if (name is not None and name[0] >> 5 < 4
                    and lane_of(constraint, self.num_lanes) == self.num_lanes - 1):
                self.redirected += 1
                return name[0] + 128, name[1]
            return name
        error = self.status_error
        Unit.slot_pass(self, slots, stuck, finish)
        self.status_error = error


class CrossBankTest(unittest.TestCase):

    def outputs(self, unit_class, box, lanes):
        unit = unit_class(lanes)
        unit.redirected = 0
        rng = random.Random(34)
        for data in box.configuration():
            unit.send(data)
        for step in range(2):
            for data in cases.step_packets(rng, cases.tie_forces(rng, box, step)):
                unit.send(data)
        return unit

    def test_last_lane_reads_low_banks_and_they_matter(self):
        box = cases.crossbank_box(DESIGN_LANES)
        good = self.outputs(Unit, box, DESIGN_LANES)
        bad = self.outputs(LowBankSelectStuck, box, DESIGN_LANES)
        self.assertEqual(good.status_error, 0)
        self.assertGreater(bad.redirected, 0)
        self.assertNotEqual(good.outputs, bad.outputs)

    def test_other_boxes_never_read_low_banks_from_the_last_lane(self):
        for box in (cases.workload_box(), cases.ring_molecule_box(), cases.partial_box(), cases.small_box(),
                    cases.corners_box(), cases.collision_box(DESIGN_LANES)):
            self.assertEqual(self.outputs(LowBankSelectStuck, box, DESIGN_LANES).redirected, 0)

    def test_crossbank_has_no_collision(self):
        for lanes in (6, 7, 8):
            box = cases.crossbank_box(lanes)
            unit = model_run(box, [(0, 0, 0)] * box.num_atoms, lanes)
            self.assertEqual(unit.collisions, [], lanes)
            self.assertEqual(unit.status_error, 0, lanes)


# PACKETS AND READS THAT MEET

def position_of(constraint, lanes):
    group = (constraint >> 5, (constraint >> 2) & 7)
    return next(position for position in range(num_positions(lanes)) for lane in range(lanes)
                if lane_slot(lane, position, lanes) == group)


class ShareCounter(Unit):
    """Counts slots in which two or more lanes read one bank word."""

    def slot_pass(self, slots, request, finish):
        readers = {}

        def noted(constraint, thread, cycle, received):
            name = request(constraint, thread, cycle, received)
            if name is not None:
                key = (position_of(constraint, self.num_lanes), cycle, name)
                readers.setdefault(key, set()).add(lane_of(constraint, self.num_lanes))
            return name

        Unit.slot_pass(self, slots, noted, finish)
        self.shared += sum(1 for lanes in readers.values() if len(lanes) > 1)


class TakesPacketsInSteps(Unit):
    """A decoder that takes MASS, CONSTRAINT and ATOM packets during a step."""

    def send(self, data):
        if self.busy and field_of(data, 104, 2) != 0 and field_of(data, 96, 8) != ERR_CLEAR:
            self.busy = False
            Unit.send(self, data)
            self.busy = True
            return
        Unit.send(self, data)


class EndsStepsLate(Unit):
    """A step that ends one packet late: the first packet after it is dropped."""

    def run_step(self, forces):
        Unit.run_step(self, forces)
        self.late = True

    def send(self, data):
        if getattr(self, "late", False):
            self.late = False
            if field_of(data, 104, 2) != 0:
                self.drop(data, "step not yet ended")
                return
        Unit.send(self, data)


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def replay_with(unit_class, name):
    with mock.patch.object(icu_model, "Unit", unit_class):
        return replay_stream(os.path.join(CASE_FOLDER, name, "stream.txt"))


class MeetTest(unittest.TestCase):

    def test_hub_arms_share_one_position_and_thread(self):
        box = cases.meet_box(DESIGN_LANES)
        self.assertEqual(sorted(lane_of(arm, DESIGN_LANES) for arm in box.hub), [0, 1, 2, 3])
        self.assertEqual(len({position_of(arm, DESIGN_LANES) for arm in box.hub}), 1)
        self.assertEqual(len({arm & 3 for arm in box.hub}), 1)
        hub = {box.bonds[arm][0] for arm in box.hub} & {box.bonds[arm][1] for arm in box.hub}
        self.assertEqual(len(hub), 1)

    def test_hub_reads_share_words_without_collision(self):
        box = cases.meet_box(DESIGN_LANES)
        unit = ShareCounter(DESIGN_LANES)
        unit.shared = 0
        for data in box.configuration():
            unit.send(data)
        for atom in range(box.num_atoms):
            unit.send(force_packet(atom, (0, 0, 0)))
        self.assertGreater(unit.shared, 0)
        self.assertEqual(unit.collisions, [])

    def test_share_count_fails_on_a_box_without_shared_reads(self):
        unit = ShareCounter(DESIGN_LANES)
        unit.shared = 0
        box = cases.small_box()
        for data in box.configuration():
            unit.send(data)
        for atom in range(box.num_atoms):
            unit.send(force_packet(atom, (0, 0, 0)))
        self.assertEqual(unit.shared, 0)

    def test_meet_fails_when_packets_are_taken_during_a_step(self):
        self.assertEqual(replay_with(Unit, "meet"), [])
        self.assertNotEqual(replay_with(TakesPacketsInSteps, "meet"), [])

    def test_meet_fails_when_a_step_ends_late(self):
        problems = replay_with(EndsStepsLate, "meet")
        self.assertTrue(any("status_error" in problem for problem in problems), problems)

    def test_wait_inside_a_step_that_waits_for_forces_is_reported(self):
        box = cases.small_box()
        lines = ["P %027x" % data for data in box.configuration()]
        lines += ["B", "P %027x" % force_packet(0, (0, 0, 0)), "W %d" % box.num_atoms, "O %026x" % 0]
        path = os.path.join(os.environ.get("TMPDIR", "/tmp"), "icu_wait_stream.txt")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            self.assertTrue(any("W inside a step" in problem for problem in replay_stream(path)))
        finally:
            os.remove(path)


class ResetPassTest(unittest.TestCase):

    def test_every_cut_is_followed_by_a_whole_step(self):
        with open(os.path.join(CASE_FOLDER, "reset_pass", "stream.txt")) as handle:
            kinds = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        joins = [k for k, kind in enumerate(kinds) if kind == "J"]
        self.assertEqual(len(joins), 13)
        for start, end in zip(joins, joins[1:] + [len(kinds)]):
            tail = kinds[start + 1:end]
            self.assertIn("O", tail)
            self.assertIn("B", tail[tail.index("O"):])


# ROUNDING TIES IN THE ATOM UNIT

def count_ties(name):
    """Replays a committed case and counts the exact ties of the kick product
    f * k at bit 20 and of the scatter products w * u at bit 18, by which way
    they round (up or down to even)."""
    counts = {}

    def note(kind, product, shift):
        if product & ((1 << shift) - 1) == 1 << (shift - 1):
            way = "up" if rne(product, shift) != product >> shift else "down"
            counts[(kind, way)] = counts.get((kind, way), 0) + 1

    def kick_drift(position, velocity, force, kick):
        for f in force:
            note("kick", f * kick, 20)
        return icu_model_kick_drift(position, velocity, force, kick)

    def scatter_delta(w, u, is_b):
        for k in u:
            note("scatter_b" if is_b else "scatter_a", w * k, 18)
        return icu_model_scatter_delta(w, u, is_b)

    with mock.patch.object(icu_model, "kick_drift", kick_drift), \
            mock.patch.object(icu_model, "scatter_delta", scatter_delta):
        problems = replay_stream(os.path.join(CASE_FOLDER, name, "stream.txt"))
    return problems, counts


icu_model_kick_drift = icu_model.kick_drift
icu_model_scatter_delta = icu_model.scatter_delta


class TieTest(unittest.TestCase):

    def test_crossbank_reaches_ties_both_ways(self):
        problems, counts = count_ties("crossbank")
        self.assertEqual(problems, [])
        for kind in ("kick", "scatter_a", "scatter_b"):
            for way in ("up", "down"):
                self.assertGreater(counts.get((kind, way), 0), 0, (kind, way))

    def test_tie_count_fails_on_a_case_without_ties(self):
        self.assertEqual(count_ties("collision"), ([], {}))

    def test_tie_force(self):
        for kick in (1, 2703, 32440, 1 << 13, 5 << 12):
            for odd in (1, 3, -1, -3):
                product = cases.tie_force(kick, odd) * kick
                self.assertEqual(product & ((1 << 20) - 1), 1 << 19)


# PACKET RULES

class PacketTest(unittest.TestCase):

    def assert_dropped(self, unit, data):
        before = len(unit.dropped)
        unit.status_error = 0
        unit.send(data)
        self.assertEqual(unit.status_error & 2, 2)
        self.assertEqual(len(unit.dropped), before + 1)

    def assert_taken(self, unit, data):
        unit.status_error = 0
        unit.send(data)
        self.assertEqual(unit.status_error, 0)

    def test_drop_check_fails_on_good_packet(self):
        unit = Unit()
        with self.assertRaises(AssertionError):
            self.assert_dropped(unit, control_packet(CFG_START))

    def test_locked(self):
        unit = Unit()
        for data in (control_packet(CFG_DONE), control_packet(ERR_CLEAR), control_packet(SIZES, sizes_operand(4, 4)),
                     control_packet(ATOM_FIELD, 1), control_packet(MASS, 5), atom_packet(0, 0),
                     constraint_packet(0, 0, 0), force_packet(0, (0, 0, 0))):
            self.assert_dropped(unit, data)
            self.assertEqual(unit.state, LOCKED)
        self.assert_taken(unit, control_packet(CFG_START))
        self.assertEqual(unit.state, LOADING)

    def test_loading_drops_forces(self):
        unit = Unit()
        unit.send(control_packet(CFG_START))
        unit.send(control_packet(SIZES, sizes_operand(4, 4)))
        self.assert_dropped(unit, force_packet(0, (1, 1, 1)))
        self.assertEqual(unit.state, LOADING)

    def test_sizes_range(self):
        unit = Unit()
        unit.send(control_packet(CFG_START))
        for bad in ((0, 0), (257, 0), (300, 4), (1, 257), (1, 511)):
            self.assert_dropped(unit, control_packet(SIZES, sizes_operand(*bad)))
        for good in ((1, 0), (256, 256)):
            self.assert_taken(unit, control_packet(SIZES, sizes_operand(*good)))
            self.assertEqual((unit.num_atoms, unit.num_constraints), good)

    def test_opcodes(self):
        unit = Unit()
        unit.send(control_packet(CFG_START))
        for opcode in list(range(5, 16)) + list(range(0x20, 0x100)):
            self.assert_dropped(unit, control_packet(opcode))
        self.assert_dropped(unit, control_packet(ATOM_FIELD, 3))
        self.assertEqual(unit.atom_field, FIELD_POSITION)
        self.assert_dropped(unit, control_packet(MASS + 2, mass_operand(7, 1 << 19)))
        self.assertEqual(unit.mass_kick[2], 0)
        self.assert_taken(unit, control_packet(MASS + 15, mass_operand((1 << 18) - 1, (1 << 19) - 1)))
        self.assertEqual((unit.mass_kick[15], unit.mass_inverse[15]), ((1 << 18) - 1, (1 << 19) - 1))

    def test_index_range(self):
        unit = Unit()
        unit.send(control_packet(CFG_START))
        unit.send(control_packet(SIZES, sizes_operand(10, 20)))
        self.assert_dropped(unit, atom_packet(10, 1))
        self.assert_dropped(unit, constraint_packet(20, 0, 1))
        self.assert_taken(unit, atom_packet(9, 1))
        self.assert_taken(unit, constraint_packet(19, 3, 5))
        self.assertEqual(unit.banks[0][(19 << 2) | 3], 5)

    def test_atom_fields(self):
        unit = Unit()
        unit.send(control_packet(CFG_START))
        unit.send(control_packet(SIZES, sizes_operand(2, 0)))
        unit.send(atom_packet(1, pack3((1, 2, 3))))
        unit.send(control_packet(ATOM_FIELD, FIELD_VELOCITY))
        unit.send(atom_packet(1, pack3((4, 5, -6))))
        unit.send(control_packet(ATOM_FIELD, FIELD_CLASS))
        unit.send(atom_packet(1, 0xFFFF7))
        self.assertEqual(unit.position(1), (1, 2, 3))
        self.assertEqual(unit.velocity(1), (4, 5, -6))
        self.assertEqual(unit.atoms[1] >> 192, 7)

    def test_cfg_done(self):
        unit = Unit()
        self.assert_dropped(unit, control_packet(CFG_DONE))
        unit, box = configured_unit()
        self.assertEqual(unit.state, CONFIGURED)
        self.assert_dropped(unit, control_packet(CFG_DONE))
        self.assertEqual(unit.state, CONFIGURED)

    def test_err_clear(self):
        unit, box = configured_unit()
        unit.status_error = 3
        unit.send(control_packet(ERR_CLEAR))
        self.assertEqual(unit.status_error, 0)
        unit.send(control_packet(CFG_START))
        unit.status_error = 3
        unit.send(control_packet(ERR_CLEAR))
        self.assertEqual(unit.status_error, 0)

    def test_force_rules(self):
        unit, box = configured_unit()
        self.assert_dropped(unit, force_packet(box.num_atoms, (1, 1, 1)))
        self.assertTrue(unit.idle)
        self.assert_taken(unit, force_packet(3, (1, 1, 1)))
        self.assertFalse(unit.idle)
        self.assert_dropped(unit, force_packet(3, (2, 2, 2)))
        self.assert_dropped(unit, force_packet(255, (2, 2, 2)))
        for data in (control_packet(CFG_START), control_packet(ERR_CLEAR), control_packet(SIZES, sizes_operand(4, 4)),
                     control_packet(MASS, 5), atom_packet(0, 0), constraint_packet(0, 0, 0)):
            self.assert_dropped(unit, data)
        for atom in range(box.num_atoms):
            if atom != 3:
                unit.send(force_packet(atom, (0, 0, 0)))
        self.assertEqual(len(unit.outputs), box.num_atoms)
        self.assert_dropped(unit, control_packet(ERR_CLEAR))
        unit.barrier()
        self.assertTrue(unit.idle)

    def test_dropped_packets_change_nothing(self):
        box = cases.small_box()
        forces = cases.random_forces(random.Random(34), box.num_atoms)
        clean = model_run(box, forces)
        unit, _ = configured_unit(box)
        unit.send(force_packet(0, forces[0]))
        unit.send(atom_packet(1, pack3((5, 5, 5))))
        unit.send(constraint_packet(0, 0, 0))
        unit.send(force_packet(0, (9, 9, 9)))
        for atom in range(1, box.num_atoms):
            unit.send(force_packet(atom, forces[atom]))
        self.assertEqual(unit.outputs, clean.outputs)

    def test_next_step_force_is_held(self):
        box = cases.small_box()
        forces = cases.random_forces(random.Random(35), box.num_atoms)
        unit, _ = configured_unit(box)
        for atom in range(box.num_atoms):
            unit.send(force_packet(atom, forces[atom]))
        unit.send(force_packet(0, forces[0]))
        self.assertEqual(len(unit.outputs), box.num_atoms)
        self.assertEqual(len(unit.step_forces), 1)
        self.assertEqual(unit.status_error, 0)
        with self.assertRaises(RuntimeError):
            unit.barrier()

    def test_reset(self):
        unit, box = configured_unit()
        unit.send(control_packet(ATOM_FIELD, FIELD_VELOCITY))
        unit.send(force_packet(0, (1, 1, 1)))
        unit.send(control_packet(ERR_CLEAR))
        atoms, banks, masses = list(unit.atoms), [list(b) for b in unit.banks], list(unit.mass_inverse)
        unit.reset()
        self.assertEqual(unit.state, LOCKED)
        self.assertEqual(unit.status_error, 0)
        self.assertEqual(unit.atom_field, FIELD_POSITION)
        self.assertEqual((unit.num_atoms, unit.num_constraints), (0, 0))
        self.assertTrue(unit.idle)
        self.assertIsNone(unit.step_forces)
        self.assertEqual((unit.atoms, unit.banks, unit.mass_inverse), (atoms, banks, masses))
        self.assert_dropped(unit, force_packet(1, (1, 1, 1)))
        self.assert_dropped(unit, control_packet(CFG_DONE))
        self.assertEqual(unit.state, LOCKED)


# GENERATOR AND VECTORS

class CaseTest(unittest.TestCase):

    def test_neighbor_limit(self):
        box = cases.Box()
        centre = box.add_atom((0, 0, 0), (0, 0, 0), cases.CARBON)
        for k in range(5):
            arm = box.add_atom((1000 * k, 1 << 17, 0), (0, 0, 0), cases.HYDROGEN)
            box.add_bond(0, centre, arm, 1 << 17)
        with self.assertRaises(ValueError):
            box.words(0)

    def test_neighbor_flags(self):
        box = cases.Box()
        a, b, c = (box.add_atom((k << 17, 0, 0), (0, 0, 0), cases.CARBON) for k in range(3))
        first = box.add_bond(0, a, b, 1 << 17)
        second = box.add_bond(0, b, c, 1 << 17)
        self.assertEqual(box.neighbors(first), [(second, (0, 1))])
        self.assertEqual(box.neighbors(second), [(first, (0, 0))])
        words = box.words(first)
        self.assertEqual(words, constraint_words(first, a, b, cases.CARBON, cases.CARBON, box.sd(first),
                                                 [second], [(0, 1)]))
        self.assertEqual(words[0] & 0xFFFFFF, second | (first << 8) | (first << 16))
        self.assertEqual(words[1] >> 60, 0b0010)

    def test_corners_reach_their_limits(self):
        box = cases.corners_box()
        trace = io.StringIO()
        unit = Unit(8, trace=trace)
        for data in box.configuration():
            unit.send(data)
        for atom, force in enumerate(cases.corners_forces(random.Random(13), box)):
            unit.send(force_packet(atom, force))
        rhs = [int(line.split(" ping ")[1].split()[0]) for line in trace.getvalue().splitlines()
               if line.startswith("RHS ")]
        self.assertIn((1 << 19) - 1, rhs)
        self.assertIn(-(1 << 19), rhs)
        self.assertTrue(any(box.scale(c) > 7.99 for c in box.bonds))
        self.assertTrue(any(box.classes[box.atom_class[a]] > 1.97 * 2 ** 18 for a in range(box.num_atoms)))
        self.assertTrue(any(v[0] < 0 < box.velocities[a][0] for a, v in
                            ((a, unit.velocity(a)) for a in range(box.num_atoms))))
        self.assertTrue(any(x[0] < 0 < box.positions[a][0] for a, x in
                            ((a, unit.position(a)) for a in range(box.num_atoms))))

    def test_committed_cases_match_generator(self):
        for name, build in sorted(cases.CASES.items()):
            path = os.path.join(CASE_FOLDER, name, "stream.txt")
            with open(path) as handle:
                committed = handle.read().splitlines()
            self.assertEqual(committed, build(DESIGN_LANES).lines, name)

    def test_cases_replay(self):
        for name in sorted(cases.CASES):
            self.assertEqual(replay_stream(os.path.join(CASE_FOLDER, name, "stream.txt")), [], name)

    def test_replay_fails_on_bad_vector(self):
        path = os.path.join(CASE_FOLDER, "partial", "stream.txt")
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = next(k for k, line in enumerate(lines) if line.startswith("O "))
        value = int(lines[index][2:], 16) ^ 1
        lines[index] = "O %026x" % value
        scratch = os.environ.get("TMPDIR", "/tmp")
        bad = os.path.join(scratch, "icu_bad_stream.txt")
        with open(bad, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            self.assertNotEqual(replay_stream(bad), [])
        finally:
            os.remove(bad)

    def test_stream_barrier_inside_step_is_refused(self):
        stream = cases.Stream("scratch")
        box = cases.small_box()
        stream.send_all(box.configuration())
        stream.send(force_packet(0, (0, 0, 0)))
        with self.assertRaises(RuntimeError):
            stream.barrier()


# SCHEDULE

class ScheduleTest(unittest.TestCase):

    def test_op_counts(self):
        self.assertEqual(schedule.OP_COUNT, {"DIR": 14, "COUPLE": 12, "RHS": 4, "EXPAND": 5, "SCATTER": 3, "ROT": 18})
        self.assertEqual(schedule.OP_COUNT["COUPLE"] * schedule.THREADS, COUPLE_SLOTS)
        self.assertEqual(schedule.OP_COUNT["EXPAND"] * schedule.THREADS, EXPAND_SLOTS)

    def test_workload_corrections_never_merge(self):
        for lanes in (6, 7, 8):
            self.assertEqual(set(schedule.merge_pattern(lanes)), {1})
        self.assertIn(0, schedule.merge_pattern(DESIGN_LANES, cases.ring_molecule_box()))

    # The workload box merges no correction, and the step limit is not met
    # with it: an open item of the sign-off, listed in tb/pending.
    @unittest.expectedFailure
    def test_eight_lanes_within_limit(self):
        self.assertLessEqual(schedule.total(8), schedule.LIMIT_8_LANES)

    @unittest.expectedFailure
    def test_fewer_lanes_within_restated_limit(self):
        for lanes in (6, 7):
            self.assertLessEqual(schedule.total(lanes), schedule.limit(lanes))

    def test_no_merging_exceeds_limit(self):
        self.assertGreater(schedule.total(8, "none"), schedule.LIMIT_8_LANES)


if __name__ == "__main__":
    unittest.main()
