import argparse
import sys

# NUM_LANES of the design (rtl/pilaster_icu.sv), set from the first synthesis
DESIGN_LANES = 6


# SEED TABLE

# round(2^18 / sqrt(c)) at the centre c of each interval: 16 entries of width
# 1/32 on [0.5, 1), then 16 of width 1/16 on [1, 2).
SEED = (
    365067, 354483, 344770, 335813, 327520, 319813, 312625, 305901,
    299593, 293660, 288066, 282780, 277775, 273026, 268513, 264216,
    258142, 250658, 243789, 237456, 231592, 226142, 221059, 216305,
    211844, 207649, 203693, 199956, 196416, 193058, 189867, 186829,
)

FRACTION = 18
SOLVER_MIN = -(1 << 19)
SOLVER_MAX = (1 << 19) - 1
ACCUMULATOR_BITS = 44


# WORD HELPERS

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return wrap(value, 32)


def accumulate(*terms):
    return wrap(sum(terms), ACCUMULATOR_BITS)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed_field(word, low, width):
    return wrap(field(word, low, width), width)


def put_field(word, low, width, value):
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


def pack20(values):
    return sum((v & 0xFFFFF) << (20 * k) for k, v in enumerate(values))


def unpack20(word):
    return tuple(signed_field(word, 20 * k, 20) for k in range(3))


# ROUNDING AND SATURATION

def rne(x, s):
    if s <= 0:
        return x << -s
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat20(x):
    return max(SOLVER_MIN, min(SOLVER_MAX, x))


# NORMALISATION

def norm2(a):
    if a <= 0:
        a = 1
    leading = a.bit_length() - 1
    exponent = (leading - 35) // 2
    shift = FRACTION + 2 * exponent
    mantissa = a >> shift if shift >= 0 else a << -shift
    return mantissa, exponent


def norm1(a):
    if a == 0:
        return 0, 0
    magnitude = abs(a)
    exponent = magnitude.bit_length() - 1 - 35
    shift = FRACTION + exponent
    mantissa = magnitude >> shift if shift >= 0 else magnitude << -shift
    return (-mantissa if a < 0 else mantissa), exponent


# RECIPROCAL SQUARE ROOT

def seed_index(m):
    if (m >> 18) & 1:
        return 16 + ((m >> 14) & 0xF)
    return (m >> 13) & 0xF


def rsqrt(m, seed=SEED):
    y = seed[seed_index(m)]
    for _ in range(2):
        t = sat20(rne(y * y, 18))
        u = sat20(rne(accumulate(3 << 36, -m * t), 19))
        y = sat20(rne(y * u, 18))
    return y


# PASS ARITHMETIC FOR ONE CONSTRAINT

def pair_difference(position_a, position_b):
    return tuple(sat20(wrap32(a - b)) for a, b in zip(position_a, position_b))


def dir_constraint(dx, w_a, w_b, seed=SEED, record=None):
    length = accumulate(*(k * k for k in dx))
    m1, e1 = norm2(length)
    m2, e2 = norm2(accumulate(m1 * w_a, m1 * w_b))
    exponent = e1 + e2
    y = rsqrt(m2, seed)
    d = tuple(sat20(rne(k * y, 20 + exponent)) for k in dx)
    if record is not None:
        record.update(L=length, m1=m1, e1=e1, m2=m2, e2=e2, E=exponent, y=y, D=d)
    return d


def couple_coefficient(d_own, d_neighbor, w_s, neg, record=None):
    dot = accumulate(*(a * b for a, b in zip(d_own, d_neighbor)))
    m, e = norm1(dot)
    product = -(m * w_s) if neg else m * w_s
    coefficient = sat20(rne(product, 14 - e))
    if record is not None:
        record.update(dot=dot, m=m, e=e, A=coefficient)
    return coefficient


def rhs_constraint(d, dx, sd):
    return sat20(rne(accumulate(*(a * b for a, b in zip(d, dx)), -(sd << 18)), 16))


def expand_term(sol, coefficients, neighbor_rhs):
    r = sat20(rne(accumulate(*(a * b for a, b in zip(coefficients, neighbor_rhs))), 18))
    return r, sat20(sol + r)


def scatter_u(d, sol):
    return tuple(sat20(rne(k * sol, 16)) for k in d)


def scatter_delta(w, u, is_b):
    if is_b:
        return tuple(rne(w * k, 18) for k in u)
    return tuple(-rne(w * k, 18) for k in u)


def rot_constraint(sd, dx, w_a, w_b, seed=SEED, record=None):
    m_t, e_t = norm1(sd * sd)
    d2x2 = sat20(rne(accumulate(m_t * w_a, m_t * w_b), 13 - e_t))
    length = sum(k * k for k in dx)
    q = max(0, sat20(rne(accumulate(d2x2 << 18, -length), 18)))
    m, exponent = norm2(accumulate(q * w_a, q * w_b))
    y = rsqrt(m, seed)
    sp = sat20(rne(q * y, 20 + exponent))
    rhs = sat20((sd - sp) * 4)
    if record is not None:
        record.update(m_t=m_t, e_t=e_t, d2x2=d2x2, L=length, q=q, m=m, E=exponent, y=y, sp=sp, rhs=rhs)
    return rhs


def kick_drift(position, velocity, force, kick):
    velocity = tuple(wrap32(v + rne(f * kick, 20)) for v, f in zip(velocity, force))
    position = tuple(wrap32(x + v) for x, v in zip(position, velocity))
    return position, velocity


# PACKETS

FORCE, ATOM, CONSTRAINT, CONTROL = range(4)

CFG_START = 0x00
CFG_DONE = 0x01
ERR_CLEAR = 0x02
SIZES = 0x03
ATOM_FIELD = 0x04
MASS = 0x10

FIELD_POSITION, FIELD_VELOCITY, FIELD_CLASS = range(3)


def packet(kind, index, payload):
    return (kind << 104) | (index << 96) | (payload & ((1 << 96) - 1))


def pack3(values):
    return sum((v & 0xFFFFFFFF) << (32 * k) for k, v in enumerate(values))


def unpack3(word, low=0):
    return tuple(signed_field(word, low + 32 * k, 32) for k in range(3))


def force_packet(index, force):
    return packet(FORCE, index, pack3(force))


def atom_packet(index, payload):
    return packet(ATOM, index, payload)


def constraint_packet(index, word_number, word):
    return packet(CONSTRAINT, index, (word_number << 64) | word)


def control_packet(opcode, operand=0):
    return packet(CONTROL, opcode, operand)


def sizes_operand(num_atoms, num_constraints):
    return (num_constraints << 16) | num_atoms


def mass_operand(kick, inverse_mass):
    return (inverse_mass << 32) | kick


def position_packet(index, position):
    return (index << 96) | pack3(position)


# BANK WORD LAYOUT

def bank_address(constraint, word):
    return constraint >> 5, ((constraint & 31) << 2) | word


def constraint_words(index, atom_a, atom_b, class_a, class_b, sd, neighbors=(), flags=()):
    """Host view of one constraint: neighbors is a list of up to three
    constraint indices, flags a matching list of (neg, side)."""
    padded = list(neighbors) + [index] * (3 - len(neighbors))
    flag_bits = list(flags) + [(0, 0)] * (3 - len(flags))
    word0 = padded[0] | (padded[1] << 8) | (padded[2] << 16)
    word1 = 0
    for n in range(2):
        neg, side = flag_bits[n]
        word1 |= (neg << (60 + 2 * n)) | (side << (61 + 2 * n))
    word2 = class_a << 60
    word3 = (atom_a << 20) | (atom_b << 28) | ((sd & 0xFFFFF) << 36) | (class_b << 56)
    word3 |= (flag_bits[2][0] << 62) | (flag_bits[2][1] << 63)
    return [word0, word1, word2, word3]


# LANE POSITIONS

def num_positions(num_lanes):
    return (64 + num_lanes - 1) // num_lanes


def lane_slot(lane, position, num_lanes):
    """Same table as lane_slot() in the RTL package: (bank, group) or None."""
    positions = num_positions(num_lanes)
    own_index = 0
    result = None
    for p in range(position + 1):
        spare_here = False
        for s in range(8 * (8 - num_lanes)):
            if s % num_lanes == lane and s % positions == p:
                spare_here = True
                if p == position:
                    result = (num_lanes + s // 8, s % 8)
        if not spare_here:
            if p == position and own_index < 8:
                result = (lane, own_index)
            own_index += 1
    return result


# UNIT

LOCKED, LOADING, CONFIGURED = "locked", "loading", "configured"

EXPAND_SLOTS = 20
COUPLE_SLOTS = 48


class Unit:

    def __init__(self, num_lanes=8, seed=SEED, trace=None):
        if not 6 <= num_lanes <= 8:
            raise ValueError("NUM_LANES must be 6 to 8")
        self.num_lanes = num_lanes
        self.seed = seed
        self.trace = trace
        self.atoms = [0] * 256
        self.banks = [[0] * 128 for _ in range(8)]
        self.mass_kick = [0] * 16
        self.mass_inverse = [0] * 16
        self.outputs = []
        self.dropped = []
        self.collisions = []
        self.reset()

    def reset(self):
        self.state = LOCKED
        self.status_error = 0
        self.atom_field = FIELD_POSITION
        self.num_atoms = 0
        self.num_constraints = 0
        self.step_forces = None
        self.busy = False

    @property
    def idle(self):
        return not self.busy

    def barrier(self):
        if self.step_forces is not None:
            raise RuntimeError("barrier inside a step that still waits for forces")
        self.busy = False

    # PACKET DECODE

    def drop(self, data, reason):
        self.status_error |= 2
        self.dropped.append((data, reason))

    def send(self, data):
        kind = field(data, 104, 2)
        index = field(data, 96, 8)
        payload = field(data, 0, 96)
        if kind == FORCE:
            self.take_force(data, index, payload)
        elif self.busy:
            self.drop(data, "non-force packet during a step")
        elif self.state == LOCKED and not (kind == CONTROL and index == CFG_START):
            self.drop(data, "locked")
        elif kind == CONTROL:
            self.take_control(data, index, payload)
        elif kind == ATOM:
            self.take_atom(data, index, payload)
        else:
            self.take_constraint(data, index, payload)

    def take_control(self, data, opcode, operand):
        if opcode == CFG_START:
            self.state = LOADING
        elif opcode == CFG_DONE:
            if self.state != LOADING:
                self.drop(data, "CFG_DONE without CFG_START")
                return
            self.state = CONFIGURED
        elif opcode == ERR_CLEAR:
            self.status_error = 0
        elif opcode == SIZES:
            num_atoms = field(operand, 0, 9)
            num_constraints = field(operand, 16, 9)
            if not (1 <= num_atoms <= 256 and num_constraints <= 256):
                self.drop(data, "SIZES out of range")
                return
            self.num_atoms = num_atoms
            self.num_constraints = num_constraints
        elif opcode == ATOM_FIELD:
            choice = field(operand, 0, 2)
            if choice == 3:
                self.drop(data, "ATOM_FIELD 3")
                return
            self.atom_field = choice
        elif opcode >> 4 == MASS >> 4:
            if field(operand, 51, 1):
                self.drop(data, "MASS with bit 51 set")
                return
            self.mass_kick[opcode & 15] = field(operand, 0, 18)
            self.mass_inverse[opcode & 15] = field(operand, 32, 20)
        else:
            self.drop(data, "unknown opcode")

    def take_atom(self, data, index, payload):
        if index >= self.num_atoms:
            self.drop(data, "ATOM index out of range")
            return
        word = self.atoms[index]
        if self.atom_field == FIELD_POSITION:
            word = put_field(word, 0, 96, payload)
        elif self.atom_field == FIELD_VELOCITY:
            word = put_field(word, 96, 96, payload)
        else:
            word = put_field(word, 192, 4, payload)
        self.atoms[index] = word

    def take_constraint(self, data, index, payload):
        if index >= self.num_constraints:
            self.drop(data, "CONSTRAINT index out of range")
            return
        bank, address = bank_address(index, field(payload, 64, 2))
        self.banks[bank][address] = field(payload, 0, 64)

    def take_force(self, data, index, payload):
        if self.state != CONFIGURED:
            self.drop(data, "force while " + self.state)
            return
        if index >= self.num_atoms:
            self.drop(data, "force index out of range")
            return
        if self.step_forces is None:
            self.busy = True
            self.step_forces = {}
        elif index in self.step_forces:
            self.drop(data, "duplicate force")
            return
        self.step_forces[index] = unpack3(payload)
        if len(self.step_forces) == self.num_atoms:
            forces = self.step_forces
            self.step_forces = None
            self.run_step(forces)

    # STEP

    def run_step(self, forces):
        self.log("STEP")
        self.pass_dir()
        self.pass_couple()
        self.pass_kick(forces)
        self.pass_rhs()
        self.expand_series()
        self.pass_scatter()
        self.pass_rot()
        self.expand_series()
        self.pass_scatter()
        for index in range(self.num_atoms):
            self.outputs.append(position_packet(index, unpack3(self.atoms[index])))

    def expand_series(self):
        for term in range(1, 5):
            self.pass_expand(term % 2 == 1)

    # BANK AND ATOM ACCESS

    def word(self, constraint, number):
        bank, address = bank_address(constraint, number)
        return self.banks[bank][address]

    def write(self, constraint, number, low, width, value):
        bank, address = bank_address(constraint, number)
        self.banks[bank][address] = put_field(self.banks[bank][address], low, width, value)

    def position(self, atom):
        return unpack3(self.atoms[atom])

    def velocity(self, atom):
        return unpack3(self.atoms[atom], 96)

    def inverse_mass(self, mass_class):
        return self.mass_inverse[mass_class]

    def active_constraints(self):
        """Constraints in the order the lanes take them, position by position."""
        order = []
        for position in range(num_positions(self.num_lanes)):
            for lane in range(self.num_lanes):
                slot = lane_slot(lane, position, self.num_lanes)
                if slot is None:
                    continue
                bank, group = slot
                for thread in range(4):
                    constraint = 32 * bank + 4 * group + thread
                    if constraint < self.num_constraints:
                        order.append(constraint)
        return order

    def pair(self, constraint):
        word3 = self.word(constraint, 3)
        return field(word3, 20, 8), field(word3, 28, 8)

    def pair_masses(self, constraint):
        w_a = self.inverse_mass(field(self.word(constraint, 2), 60, 4))
        w_b = self.inverse_mass(field(self.word(constraint, 3), 56, 4))
        return w_a, w_b

    def pair_dx(self, constraint):
        atom_a, atom_b = self.pair(constraint)
        return pair_difference(self.position(atom_a), self.position(atom_b))

    # ATOM-BOUND PASSES

    def pass_dir(self):
        for c in self.active_constraints():
            w_a, w_b = self.pair_masses(c)
            d = dir_constraint(self.pair_dx(c), w_a, w_b, self.seed)
            self.write(c, 2, 0, 60, pack20(d))
        self.dump("DIR")

    def pass_kick(self, forces):
        for atom in range(self.num_atoms):
            word = self.atoms[atom]
            kick = self.mass_kick[field(word, 192, 4)]
            position, velocity = kick_drift(self.position(atom), self.velocity(atom), forces[atom], kick)
            word = put_field(word, 0, 96, pack3(position))
            self.atoms[atom] = put_field(word, 96, 96, pack3(velocity))
        self.dump_atoms("KICK")

    def pass_rhs(self):
        for c in self.active_constraints():
            word2 = self.word(c, 2)
            sd = signed_field(self.word(c, 3), 36, 20)
            rhs = rhs_constraint(unpack20(word2), self.pair_dx(c), sd)
            self.write(c, 0, 24, 40, (rhs & 0xFFFFF) | ((rhs & 0xFFFFF) << 20))
        self.dump("RHS")

    def pass_rot(self):
        for c in self.active_constraints():
            w_a, w_b = self.pair_masses(c)
            sd = signed_field(self.word(c, 3), 36, 20)
            rhs = rot_constraint(sd, self.pair_dx(c), w_a, w_b, self.seed)
            self.write(c, 0, 24, 40, (rhs & 0xFFFFF) | ((rhs & 0xFFFFF) << 20))
        self.dump("ROT")

    def pass_scatter(self):
        deltas = {}
        for c in self.active_constraints():
            d = unpack20(self.word(c, 2))
            sol = signed_field(self.word(c, 0), 24, 20)
            u = scatter_u(d, sol)
            for atom, is_b in zip(self.pair(c), (False, True)):
                w = self.inverse_mass(field(self.atoms[atom], 192, 4))
                delta = scatter_delta(w, u, is_b)
                total = deltas.get(atom, (0, 0, 0))
                deltas[atom] = tuple(wrap32(t + k) for t, k in zip(total, delta))
        for atom, delta in sorted(deltas.items()):
            word = self.atoms[atom]
            position = tuple(wrap32(x + k) for x, k in zip(self.position(atom), delta))
            velocity = tuple(wrap32(v + k) for v, k in zip(self.velocity(atom), delta))
            word = put_field(word, 0, 96, pack3(position))
            self.atoms[atom] = put_field(word, 96, 96, pack3(velocity))
        if self.trace:
            for atom, delta in sorted(deltas.items()):
                self.log("SCATTER atom %d delta %d %d %d" % ((atom,) + delta))

    # SLOT PASSES

    def slot_pass(self, slots, request, finish):
        """Runs COUPLE or EXPAND slot by slot. request(constraint, thread, slot,
        received) names the word that a lane's thread reads in that slot as
        (constraint, word number) or None. Reads see the banks as they stood at
        the start of the pass: the word layout keeps every field that a pass
        reads apart from the fields it writes, even for the wrong word that a
        collision returns. Writes land at the end of the pass."""
        snapshot = [list(bank) for bank in self.banks]
        writes = []
        for position in range(num_positions(self.num_lanes)):
            jobs = {}
            for lane in range(self.num_lanes):
                slot = lane_slot(lane, position, self.num_lanes)
                if slot is None:
                    continue
                bank, group = slot
                for thread in range(4):
                    constraint = 32 * bank + 4 * group + thread
                    if constraint < self.num_constraints:
                        jobs[(lane, thread)] = (constraint, {})
            for cycle in range(slots):
                requests = {}
                for (lane, thread), (constraint, received) in jobs.items():
                    name = request(constraint, thread, cycle, received)
                    if name is not None:
                        requests[lane] = (thread, name, bank_address(*name))
                by_bank = {}
                for lane in sorted(requests):
                    by_bank.setdefault(requests[lane][2][0], []).append(lane)
                for bank, lanes in by_bank.items():
                    winner = requests[lanes[0]][2][1]
                    if any(requests[lane][2][1] != winner for lane in lanes):
                        self.status_error |= 1
                        self.collisions.append((position, cycle, bank, tuple(lanes)))
                    for lane in lanes:
                        thread, name, _ = requests[lane]
                        jobs[(lane, thread)][1][cycle] = snapshot[bank][winner]
            for constraint, received in jobs.values():
                writes.extend(finish(constraint, received))
        for constraint, number, low, width, value in writes:
            self.write(constraint, number, low, width, value)

    def pass_couple(self):
        def request(constraint, thread, cycle, received):
            if cycle in (thread, 4 + thread, 8 + thread, 12 + thread):
                return constraint, (cycle - thread) // 4
            n, offset = divmod(cycle - 16, 4)
            if 0 <= n < 3 and offset == thread:
                neighbor = field(received[thread], 8 * n, 8)
                if neighbor != constraint:
                    return neighbor, 2
            return None

        def finish(constraint, received):
            thread = constraint & 3
            word0, word1, word2, word3 = (received[4 * k + thread] for k in range(4))
            d_own = unpack20(word2)
            w_a = self.inverse_mass(field(word2, 60, 4))
            w_b = self.inverse_mass(field(word3, 56, 4))
            flags = [(field(word1, 60, 1), field(word1, 61, 1)),
                     (field(word1, 62, 1), field(word1, 63, 1)),
                     (field(word3, 62, 1), field(word3, 63, 1))]
            coefficients = []
            for n in range(3):
                neighbor_word = received.get(16 + 4 * n + thread)
                if neighbor_word is None:
                    coefficients.append(0)
                    continue
                neg, side = flags[n]
                w_s = w_b if side else w_a
                coefficients.append(couple_coefficient(d_own, unpack20(neighbor_word), w_s, neg))
            return [(constraint, 1, 0, 60, pack20(coefficients))]

        self.slot_pass(COUPLE_SLOTS, request, finish)
        self.dump("COUPLE")

    def pass_expand(self, odd):
        def request(constraint, thread, cycle, received):
            if cycle in (thread, 4 + thread):
                return constraint, cycle // 4
            n, offset = divmod(cycle - 8, 4)
            if 0 <= n < 3 and offset == thread:
                neighbor = field(received[thread], 8 * n, 8)
                if neighbor != constraint:
                    return neighbor, 0 if odd else 3
            return None

        def finish(constraint, received):
            thread = constraint & 3
            word0, word1 = received[thread], received[4 + thread]
            sol = signed_field(word0, 24, 20)
            coefficients = unpack20(word1)
            neighbor_rhs = []
            for n in range(3):
                neighbor_word = received.get(8 + 4 * n + thread)
                if neighbor_word is None:
                    neighbor_rhs.append(0)
                elif odd:
                    neighbor_rhs.append(signed_field(neighbor_word, 44, 20))
                else:
                    neighbor_rhs.append(signed_field(neighbor_word, 0, 20))
            r, sol = expand_term(sol, coefficients, neighbor_rhs)
            if odd:
                return [(constraint, 3, 0, 20, r), (constraint, 0, 24, 20, sol)]
            return [(constraint, 0, 24, 40, (sol & 0xFFFFF) | ((r & 0xFFFFF) << 20))]

        self.slot_pass(EXPAND_SLOTS, request, finish)
        self.dump("EXPAND %s" % ("odd" if odd else "even"))

    # TRACE

    def log(self, text):
        if self.trace:
            self.trace.write(text + "\n")

    def dump(self, name):
        if not self.trace:
            return
        for c in range(self.num_constraints):
            word0 = self.word(c, 0)
            self.log("%s c %d D %s A %s ping %d pong %d sol %d" % (
                name, c, unpack20(self.word(c, 2)), unpack20(self.word(c, 1)),
                signed_field(word0, 44, 20), signed_field(self.word(c, 3), 0, 20),
                signed_field(word0, 24, 20)))

    def dump_atoms(self, name):
        if not self.trace:
            return
        for atom in range(self.num_atoms):
            self.log("%s atom %d x %s v %s" % (name, atom, self.position(atom), self.velocity(atom)))


# STREAM REPLAY

def replay_stream(path, lanes=DESIGN_LANES, trace=None):
    """Runs a testbench stream through a fresh unit the way the testbench
    reads it and returns the mismatches against its O and X lines."""
    unit = Unit(lanes, trace=trace)
    expected = []
    problems = []
    cut = None
    skipping = False
    with open(path) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    for number, words in enumerate(lines, 1):
        if not words:
            continue
        kind = words[0]
        if kind == "P":
            if skipping:
                continue
            unit.send(int(words[1], 16))
            if cut is not None and not cut[1]:
                cut[0] -= 1
                if cut[0] == 0:
                    unit.reset()
                    skipping = True
        elif kind == "O":
            expected.append((number, int(words[1], 16)))
        elif kind == "B":
            unit.barrier()
            if len(unit.outputs) != len(expected):
                problems.append("line %d: %d positions, expected %d" % (number, len(unit.outputs), len(expected)))
            for (line, want), have in zip(expected, unit.outputs):
                if want != have:
                    problems.append("line %d: position %026x, expected %026x" % (line, have, want))
            unit.outputs = []
            expected = []
        elif kind == "X":
            if unit.status_error != int(words[1], 16):
                problems.append("line %d: status_error %x, expected %s" % (number, unit.status_error, words[1]))
        elif kind == "R":
            unit.reset()
            unit.outputs = []
        elif kind == "K":
            cut = [int(words[1]), "out" in words[2:]]
        elif kind == "W":
            # The step ends, as the ports see it, with its last position
            # packet. Waiting for fewer leaves it running.
            if int(words[1]) >= unit.num_atoms:
                if unit.step_forces is not None:
                    problems.append("line %d: W inside a step that waits for forces" % number)
                else:
                    unit.busy = False
        elif kind == "S":
            pass
        elif kind == "J":
            # Positions of a step cut by the reset are discarded.
            if cut is not None and cut[1]:
                unit.reset()
            unit.outputs = []
            cut = None
            skipping = False
        elif kind != "F":
            problems.append("line %d: unknown directive %s" % (number, kind))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Replay a testbench stream through the model.")
    parser.add_argument("stream")
    parser.add_argument("--lanes", type=int, default=DESIGN_LANES)
    parser.add_argument("--trace", action="store_true", help="print bank fields after every pass and atom deltas")
    arguments = parser.parse_args()
    problems = replay_stream(arguments.stream, arguments.lanes, sys.stdout if arguments.trace else None)
    for problem in problems:
        print(problem)
    print("%s: %d mismatches" % (arguments.stream, len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
