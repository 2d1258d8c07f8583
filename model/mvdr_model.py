#!/usr/bin/env python3
import math
import sys

LANES = 3
SAMPLES = 128
CHANNELS = 8
BEAMS = 4
LANE_LATENCY = 8
RECIP_LATENCY = 10
SEGMENT_LIMIT = 3544

ACC_BITS = 40
EXP_MIN = -2048
EXP_MAX = 2047
ALIGN_CLAMP = 40
SHIFT_MIN = -17
SHIFT_MAX = 41

CONSTANT = (-32768, 0)
PIVOT_SUBSTITUTE = (16384, -19)
FORM_SUBSTITUTE = (16384, 1)


class RangeError(Exception):
    pass


class Ranges:
    def __init__(self):
        self.exponent_low = 0
        self.exponent_high = 0
        self.accumulator_bits = 0
        self.align_high = 0
        self.shift_low = 0
        self.shift_high = 0

    def exponent(self, name, value):
        if not EXP_MIN <= value <= EXP_MAX:
            raise RangeError(f"exponent {name} = {value} leaves its 12-bit field")
        self.exponent_low = min(self.exponent_low, value)
        self.exponent_high = max(self.exponent_high, value)

    def accumulator(self, name, value):
        for part in value:
            if not -(1 << (ACC_BITS - 1)) <= part < (1 << (ACC_BITS - 1)):
                raise RangeError(f"accumulator {name} = {part} leaves 40 bits")
        self.accumulator_bits = max(self.accumulator_bits, nbits(value))

    def align(self, value):
        if value < 0:
            raise RangeError(f"negative alignment shift {value}")
        self.align_high = max(self.align_high, value)

    def shift(self, value):
        self.shift_low = min(self.shift_low, value)
        self.shift_high = max(self.shift_high, value)

    def merge(self, other):
        self.exponent_low = min(self.exponent_low, other.exponent_low)
        self.exponent_high = max(self.exponent_high, other.exponent_high)
        self.accumulator_bits = max(self.accumulator_bits, other.accumulator_bits)
        self.align_high = max(self.align_high, other.align_high)
        self.shift_low = min(self.shift_low, other.shift_low)
        self.shift_high = max(self.shift_high, other.shift_high)


RANGES = Ranges()


# integer primitives

def floor_shift(value, shift):
    return value >> shift


def rne(value, shift):
    if shift <= 0:
        return value << (-shift)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def nbits(value):
    re, im = value
    width = 1
    while not (-(1 << (width - 1)) <= re < (1 << (width - 1))
               and -(1 << (width - 1)) <= im < (1 << (width - 1))):
        width += 1
    return width


def clamp_shift(shift):
    return max(SHIFT_MIN, min(SHIFT_MAX, shift))


def rounded_word(acc, shift, ranges=RANGES):
    ranges.shift(shift)
    word = tuple(sat16(rne(part, shift)) for part in acc)
    clamped = tuple(sat16(rne(part, clamp_shift(shift))) for part in acc)
    if word != clamped:
        raise RangeError(f"write-back shift {shift} changes the result when clamped")
    return word


def product(a, b, conjugate):
    ar, ai = a
    br, bi = b
    if conjugate:
        return (ar * br + ai * bi, ai * br - ar * bi)
    return (ar * br - ai * bi, ai * br + ar * bi)


# lane operation

def accumulate(terms, name="accumulation", ranges=RANGES):
    """terms: (a, b, sign, conjugate, t); returns (acc, E) with E the largest t."""
    exponent = max(term[4] for term in terms)
    ranges.exponent(name + " E", exponent)
    acc = (0, 0)
    for a, b, sign, conjugate, t in terms:
        for word in (a, b):
            if not all(-32768 <= part <= 32767 for part in word):
                raise RangeError(f"{name}: operand {word} is not a 16-bit word")
        ranges.exponent(name + " t", t)
        align = exponent - t
        ranges.align(align)
        re, im = product(a, b, conjugate)
        term = (floor_shift(sign * re, align), floor_shift(sign * im, align))
        clamped = (floor_shift(sign * re, min(align, ALIGN_CLAMP)),
                   floor_shift(sign * im, min(align, ALIGN_CLAMP)))
        if term != clamped:
            raise RangeError(f"{name}: alignment {align} changes the term when clamped")
        acc = (acc[0] + term[0], acc[1] + term[1])
        ranges.accumulator(name, acc)
    return acc, exponent


def write_fixed(acc, shift, ranges=RANGES):
    return rounded_word(acc, shift, ranges)


def write_normalizing(acc, exponent, name="result", ranges=RANGES):
    shift = max(0, nbits(acc) - 16)
    word = tuple(sat16(rne(part, shift)) for part in acc)
    result = exponent + shift - 15
    ranges.exponent(name, result)
    return word, result


def real(word):
    return (word[0], 0)


# reciprocal and reciprocal square root

def _seed(count_bits, index):
    # largest k with (2k - 1)^2 * n <= 2^count_bits, i.e. floor(16384 / sqrt(f) + 1/2)
    n = 16640 + 512 * index
    k = math.isqrt((1 << count_bits) // n)
    k = (k + 1) // 2 + 1
    while (2 * k - 1) ** 2 * n > (1 << count_bits):
        k -= 1
    return k


T_EVEN = [_seed(45, index) for index in range(32)]
T_ODD = [_seed(46, index) for index in range(32)]


def _root_iteration(mantissa, exponent, ranges=RANGES):
    if not 1 <= mantissa <= 32767:
        raise RangeError(f"reciprocal input mantissa {mantissa} out of range")
    ranges.exponent("reciprocal input", exponent)
    shift = 0
    normal = mantissa
    while normal < 16384:
        normal <<= 1
        shift += 1
    d = exponent - shift
    if d % 2 == 0:
        g, h, table = 2 * normal, d, T_EVEN
    else:
        g, h, table = normal, d + 1, T_ODD
    y = table[(normal >> 9) - 32]
    for _ in range(2):
        a = (y * y) >> 14
        b = (g * a) >> 16
        c = max(0, 49152 - b)
        y = (y * c) >> 15
    return y, h


def rsqrt(mantissa, exponent, ranges=RANGES):
    y, h = _root_iteration(mantissa, exponent, ranges)
    result = (min(y, 32767), 1 - h // 2)
    ranges.exponent("reciprocal square root", result[1])
    return result


def recip(mantissa, exponent, ranges=RANGES):
    y, h = _root_iteration(mantissa, exponent, ranges)
    square = (y * y) >> 14
    if square >= 32768:
        result = (min(square >> 1, 32767), 2 - h)
    else:
        result = (square, 1 - h)
    ranges.exponent("reciprocal", result[1])
    return result


# covariance and normalization

def lower_entries():
    return [(i, j) for i in range(CHANNELS) for j in range(i + 1)]


def covariance(samples, ranges=RANGES):
    if len(samples) != SAMPLES:
        raise ValueError(f"a segment holds {SAMPLES} samples, not {len(samples)}")
    raw = {}
    for i, j in lower_entries():
        terms = [(x[i], x[j], 1, True, 0) for x in samples]
        raw[(i, j)], _ = accumulate(terms, f"R{i}{j}", ranges)
    return raw


def normalize(raw, loading, ranges=RANGES):
    if not 0 <= loading < (1 << 32):
        raise RangeError(f"loading {loading} is not an unsigned 32-bit value")
    loaded = {}
    for (i, j), value in raw.items():
        if i == j:
            if value[1] != 0:
                raise RangeError(f"diagonal R{i}{i} has imaginary part {value[1]}")
            value = (value[0] + loading, 0)
        ranges.accumulator(f"D{i}", value)
        loaded[(i, j)] = value
    largest = max(loaded[(i, i)][0] for i in range(CHANNELS))
    exponent = nbits((largest, 0)) - 16 if largest > 0 else 0
    if not -14 <= exponent <= 24:
        raise RangeError(f"matrix exponent {exponent} outside -14 to 24")
    matrix = {key: rounded_word(value, exponent, ranges) for key, value in loaded.items()}
    return matrix, exponent


# factor and solve

class Solution:
    def __init__(self):
        self.weights = [[(0, 0)] * CHANNELS for _ in range(BEAMS)]
        self.weight_exponents = [0] * BEAMS
        self.substitutes = []
        self.pivots = []
        self.factor = {}

    @property
    def substituted(self):
        return bool(self.substitutes)


def factor_solve(matrix, steering, ranges=RANGES):
    """matrix: Q15 lower triangle {(i, j): word}; steering: 4 x 8 Q15 words."""
    result = Solution()
    lower = {}
    reciprocal = [None] * CHANNELS
    z = [[None] * CHANNELS for _ in range(BEAMS)]

    for j in range(CHANNELS):

        # pivot
        terms = [(matrix[(j, j)], CONSTANT, -1, False, 0)]
        terms += [(lower[(j, k)], lower[(j, k)], -1, True, 0) for k in range(j)]
        acc, exponent = accumulate(terms, f"p{j}", ranges)
        pivot = write_normalizing(acc, exponent, f"pe{j}", ranges)
        result.pivots.append(pivot)
        if pivot[0][0] <= 0:
            result.substitutes.append(f"pivot {j}")
            pivot_value = PIVOT_SUBSTITUTE
        else:
            pivot_value = (pivot[0][0], pivot[1])
        reciprocal[j] = rsqrt(*pivot_value, ranges=ranges)
        rm, re = reciprocal[j]

        # column
        for i in range(j + 1, CHANNELS):
            terms = [(matrix[(i, j)], CONSTANT, -1, False, 0)]
            terms += [(lower[(i, k)], lower[(j, k)], -1, True, 0) for k in range(j)]
            acc, exponent = accumulate(terms, f"n{i}{j}", ranges)
            numerator, numerator_exponent = write_normalizing(acc, exponent, f"ne{i}{j}", ranges)
            t = numerator_exponent + re
            acc, exponent = accumulate([(numerator, (rm, 0), 1, False, t)], f"l{i}{j}", ranges)
            lower[(i, j)] = write_fixed(acc, 15 - t, ranges)

        # forward substitution
        for b in range(BEAMS):
            running = max([0] + [z[b][k][1] for k in range(j)])
            terms = [(steering[b][j], CONSTANT, -1, False, 0)]
            terms += [(lower[(j, k)], z[b][k][0], -1, False, z[b][k][1]) for k in range(j)]
            acc, exponent = accumulate(terms, f"t{b}{j}", ranges)
            if exponent != running:
                raise AssertionError("forward exponent differs from the running exponent")
            numerator, numerator_exponent = write_normalizing(acc, exponent, f"te{b}{j}", ranges)
            t = numerator_exponent + re
            acc, exponent = accumulate([(numerator, (rm, 0), 1, False, t)], f"z{b}{j}", ranges)
            z[b][j] = write_normalizing(acc, exponent, f"ez{b}{j}", ranges)

    result.factor = dict(lower)
    result.reciprocals = list(reciprocal)
    result.forward = [list(row) for row in z]

    # quadratic forms
    form_reciprocal = []
    for b in range(BEAMS):
        terms = [(z[b][k][0], z[b][k][0], 1, True, 2 * z[b][k][1]) for k in reversed(range(CHANNELS))]
        acc, exponent = accumulate(terms, f"q{b}", ranges)
        form = write_normalizing(acc, exponent, f"qe{b}", ranges)
        if form[0][0] <= 0:
            result.substitutes.append(f"form {b}")
            form_value = FORM_SUBSTITUTE
        else:
            form_value = (form[0][0], form[1])
        form_reciprocal.append(recip(*form_value, ranges=ranges))

    # back substitution
    u = [[None] * CHANNELS for _ in range(BEAMS)]
    for j in reversed(range(CHANNELS)):
        rm, re = reciprocal[j]
        for b in range(BEAMS):
            terms = [(z[b][j][0], CONSTANT, -1, False, z[b][j][1])]
            terms += [(u[b][k][0], lower[(k, j)], -1, True, u[b][k][1]) for k in range(j + 1, CHANNELS)]
            acc, exponent = accumulate(terms, f"v{b}{j}", ranges)
            numerator, numerator_exponent = write_normalizing(acc, exponent, f"ve{b}{j}", ranges)
            t = numerator_exponent + re
            acc, exponent = accumulate([(numerator, (rm, 0), 1, False, t)], f"u{b}{j}", ranges)
            u[b][j] = write_normalizing(acc, exponent, f"eu{b}{j}", ranges)
    result.back = [list(row) for row in u]

    # weights
    for b in range(BEAMS):
        rqm, rqe = form_reciprocal[b]
        scale = [u[b][i][1] + rqe for i in range(CHANNELS)]
        for i, value in enumerate(scale):
            ranges.exponent(f"T{b}{i}", value)
        top = max(scale)
        result.weight_exponents[b] = top
        for i in range(CHANNELS):
            acc, _ = accumulate([(u[b][i][0], (rqm, 0), 1, False, scale[i])], f"w{b}{i}", ranges)
            result.weights[b][i] = write_fixed(acc, top + 15 - scale[i], ranges)
    result.form_reciprocals = form_reciprocal
    return result


# apply

def beam_split(lanes=LANES):
    """Per lane, the (beam, first channel, last channel + 1) runs it issues for one sample."""
    whole = (BEAMS // lanes) * lanes
    runs = [[] for _ in range(lanes)]
    for b in range(whole):
        runs[b % lanes].append((b, 0, CHANNELS))
    part = -(-CHANNELS // lanes)
    for b in range(whole, BEAMS):
        for lane in range(lanes):
            first = lane * part
            last = min(CHANNELS, first + part)
            if first < last:
                runs[lane].append((b, first, last))
    return runs


def beam_parts(x, weights, lanes=LANES, ranges=RANGES):
    """Raw 40-bit parts of each beam for one sample, as the lanes deliver them."""
    parts = [[] for _ in range(BEAMS)]
    for lane_runs in beam_split(lanes):
        for b, first, last in lane_runs:
            terms = [(x[i], weights[b][i], 1, True, 0) for i in range(first, last)]
            acc, _ = accumulate(terms, f"y{b}", ranges)
            parts[b].append(acc)
    return parts


def beam_words(parts, weight_exponents, ranges=RANGES):
    words = []
    for b in range(BEAMS):
        total = (0, 0)
        for part in parts[b]:
            total = (total[0] + part[0], total[1] + part[1])
            ranges.accumulator(f"beam {b}", total)
        words.append(rounded_word(total, 15 - weight_exponents[b], ranges))
    return words


class SegmentResult:
    pass


def process_segment(samples, loading, steering, lanes=LANES, ranges=RANGES):
    result = SegmentResult()
    result.raw = covariance(samples, ranges)
    result.matrix, result.matrix_exponent = normalize(result.raw, loading, ranges)
    result.solution = factor_solve(result.matrix, steering, ranges)
    weights = result.solution.weights
    exponents = result.solution.weight_exponents
    result.parts = [beam_parts(x, weights, lanes, ranges) for x in samples]
    result.beams = [beam_words(parts, exponents, ranges) for parts in result.parts]
    return result


# register and stream words

def word32(value):
    re, im = value
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unword32(word):
    def signed(v):
        return v - 0x10000 if v & 0x8000 else v
    return (signed(word & 0xFFFF), signed((word >> 16) & 0xFFFF))


def pack_words(values):
    packed = 0
    for index, value in enumerate(values):
        packed |= word32(value) << (32 * index)
    return packed


def weight_exponent_register(low, high):
    return (low & 0xFFF) | ((high & 0xFFF) << 16)


# phase schedule

class Operation:
    def __init__(self, name, reads, destination, fixed_exponent=False, recip=False, waits=()):
        self.name = name
        self.reads = reads
        self.waits = list(waits)
        self.destination = destination
        self.fixed_exponent = fixed_exponent
        self.recip = recip
        self.start = None
        self.read_cycles = []


def covariance_order():
    diagonal = [(i, i) for i in range(CHANNELS)]
    off = [(i, j) for j in range(CHANNELS) for i in range(j + 1, CHANNELS)]
    return diagonal + off


def solve_program():
    """Factor and solve as a list of lane accumulations and reciprocal operations, in issue priority."""
    program = []

    def a(i, j):
        return f"a{i}{j}"

    def s(b, j):
        return f"s{b}{j}"

    def form(b):
        return f"q{b}"

    for j in range(CHANNELS):
        program.append(Operation(f"pivot {j}", [[a(j, j)]] + [[a(j, k)] for k in range(j)], a(j, j),
                                 fixed_exponent=True))
        program.append(Operation(f"rsqrt {j}", [[a(j, j)]], a(j, j), recip=True))
        for i in range(j + 1, CHANNELS):
            program.append(Operation(f"numerator {i}{j}", [[a(i, j)]] + [[a(i, k), a(j, k)] for k in range(j)],
                                     a(i, j), fixed_exponent=True))
        for b in range(BEAMS):
            program.append(Operation(f"forward numerator {b}{j}",
                                     [[s(b, j)]] + [[a(j, k), s(b, k)] for k in range(j)], s(b, j)))
        for i in range(j + 1, CHANNELS):
            program.append(Operation(f"column {i}{j}", [[a(i, j), a(j, j)]], a(i, j)))
        for b in range(BEAMS):
            program.append(Operation(f"forward {b}{j}", [[s(b, j), a(j, j)]], s(b, j)))
    for b in range(BEAMS):
        program.append(Operation(f"form {b}", [[s(b, k)] for k in reversed(range(CHANNELS))], form(b)))
        program.append(Operation(f"form reciprocal {b}", [[form(b)]], form(b), recip=True))
    for j in reversed(range(CHANNELS)):
        for b in range(BEAMS):
            program.append(Operation(f"back numerator {b}{j}",
                                     [[s(b, j)]] + [[s(b, k), a(k, j)] for k in range(j + 1, CHANNELS)], s(b, j)))
        for b in range(BEAMS):
            program.append(Operation(f"back {b}{j}", [[s(b, j), a(j, j)]], s(b, j)))
    for b in range(BEAMS):
        for i in range(CHANNELS):
            # the shift of every weight needs Ew_b, so the whole vector must be solved first
            program.append(Operation(f"weight {b}{i}", [[s(b, i), form(b)]], s(b, i),
                                     waits=[f"back {b}{k}" for k in range(CHANNELS)]))
    return program


def schedule(lanes=LANES, latency=LANE_LATENCY, recip_latency=RECIP_LATENCY, normalize_tail=30,
             buffer_lead=3, verbose=False):
    """Cycle count of one segment, from its start to the start of the next with an always-ready sink."""
    passes = -(-len(lower_entries()) // lanes)
    apply_cycles = -(-BEAMS * CHANNELS // lanes)
    covariance_end = buffer_lead + passes * SAMPLES

    ready = {}
    order = covariance_order()
    for index, (i, j) in enumerate(order):
        last_issue = buffer_lead + (index // lanes + 1) * SAMPLES - 1
        ready[f"a{i}{j}"] = last_issue + normalize_tail
    for b in range(BEAMS):
        for j in range(CHANNELS):
            ready[f"s{b}{j}"] = covariance_end
    last_pass_ready = covariance_end - 1 + normalize_tail

    program = solve_program()
    writer = {}
    for operation in program:
        operation.sources = [[(entry, writer.get(entry)) for entry in term] for term in operation.reads]
        operation.ready = math.inf
        writer[operation.destination] = operation
    named = {operation.name: operation for operation in program}
    for operation in program:
        operation.wait_sources = [named[name] for name in operation.waits]

    pending = list(program)
    lane_free = [covariance_end] * lanes
    landings = {}
    recip_results = []
    cycle = covariance_end
    first_use = {}

    def term_ready(operation, k):
        return max(ready[entry] if source is None else source.ready for entry, source in operation.sources[k])

    def can_start(operation, index):
        for earlier in program[:index]:
            if earlier.start is None and any(operation.destination in term for term in earlier.reads):
                return None
        times = [term_ready(operation, k) for k in range(len(operation.reads))]
        if any(source.ready > cycle for source in operation.wait_sources):
            return None
        if operation.fixed_exponent:
            ordered = sorted(range(len(times)), key=lambda k: times[k])
            if all(times[k] <= cycle + position for position, k in enumerate(ordered)):
                return ordered
            return None
        if max(times) <= cycle:
            return list(range(len(times)))
        return None

    def write_reciprocal():
        waiting = sorted((done, op.name, op) for done, op in recip_results if done <= cycle)
        if waiting and landings.get(cycle, 0) < lanes:
            operation = waiting[0][2]
            recip_results.remove((waiting[0][0], operation))
            landings[cycle] = landings.get(cycle, 0) + 1
            operation.ready = cycle + 1

    while pending or recip_results:
        recip_started = False
        for operation in list(pending):
            index = program.index(operation)
            if operation.recip:
                if recip_started or can_start(operation, index) is None:
                    continue
                operation.start = cycle
                operation.read_cycles = [cycle]
                recip_results.append((cycle + recip_latency, operation))
                recip_started = True
                pending.remove(operation)
                continue
            free = [lane for lane in range(lanes) if lane_free[lane] <= cycle]
            if not free:
                continue
            ordered = can_start(operation, index)
            if ordered is None:
                continue
            operation.start = cycle
            operation.lane = free[0]
            operation.read_cycles = [None] * len(ordered)
            for position, k in enumerate(ordered):
                operation.read_cycles[k] = cycle + position
                for entry, source in operation.sources[k]:
                    if source is None:
                        first_use.setdefault(entry, cycle + position)
            last = cycle + len(ordered) - 1
            lane_free[free[0]] = last + 1
            operation.ready = last + latency
            landings[last + latency - 1] = landings.get(last + latency - 1, 0) + 1
            pending.remove(operation)

        # a reciprocal result takes a file write port that no lane uses in this cycle
        write_reciprocal()
        cycle += 1
        if cycle > covariance_end + 10000:
            raise AssertionError("schedule does not finish")

    # every read sees its own writer's value, never an older or a later one
    for index, operation in enumerate(program):
        for k, read_cycle in enumerate(operation.read_cycles):
            for entry, source in operation.sources[k]:
                if source is not None and read_cycle < source.ready:
                    raise AssertionError(f"{operation.name} reads {entry} before {source.name} writes it")
        if operation.recip:
            continue
        landing = operation.ready - 1
        for reader in program[:index]:
            for term, read_cycle in zip(reader.reads, reader.read_cycles):
                if operation.destination in term and read_cycle > landing:
                    raise AssertionError(f"{operation.name} overwrites {operation.destination} "
                                         f"before {reader.name} reads it")

    weights_ready = max(operation.ready for operation in program if operation.name.startswith("weight"))
    apply_start = max(weights_ready, max(lane_free))
    apply_last_issue = apply_start + SAMPLES * apply_cycles - 1
    next_start = apply_last_issue + (latency - 1) + 1
    last_pass_first_use = min(first_use[f"a{i}{j}"] for i, j in order[-lanes:])
    phases = {
        "covariance": passes * SAMPLES,
        "normalize tail": normalize_tail,
        "normalize slack": last_pass_first_use - last_pass_ready,
        "factor and solve": apply_start - covariance_end,
        "apply": SAMPLES * apply_cycles,
        "hand-over": buffer_lead + next_start - (apply_last_issue + 1),
        "segment": next_start,
    }
    if verbose:
        for operation in sorted(program, key=lambda op: (op.start, program.index(op))):
            unit = "recip" if operation.recip else f"lane {operation.lane}"
            print(f"{operation.start:6d}  {unit:7s}  {len(operation.reads)} terms  {operation.name}")
    return phases


def schedule_report(lanes=LANES):
    phases = schedule(lanes)
    lines = [f"phase schedule at L = {lanes}"]
    lines.append(f"  covariance        {phases['covariance']:5d}  ({-(-36 // lanes)} passes x {SAMPLES})")
    lines.append(f"  normalize tail    {phases['normalize tail']:5d}  "
                 f"(hidden under factoring, {phases['normalize slack']} cycles to spare)")
    lines.append(f"  factor and solve  {phases['factor and solve']:5d}")
    lines.append(f"  apply             {phases['apply']:5d}")
    lines.append(f"  hand-over         {phases['hand-over']:5d}")
    lines.append(f"  segment           {phases['segment']:5d}  (limit {SEGMENT_LIMIT})")
    return phases, "\n".join(lines)


# self-test

def _check(condition, message):
    if not condition:
        raise AssertionError(message)


def _float_weights(raw, loading, steering):
    import numpy
    matrix = numpy.zeros((CHANNELS, CHANNELS), dtype=complex)
    for (i, j), (re, im) in raw.items():
        matrix[i, j] = complex(re, im)
        matrix[j, i] = complex(re, -im)
    matrix += loading * numpy.eye(CHANNELS)
    weights = []
    for b in range(BEAMS):
        s = numpy.array([complex(*steering[b][i]) for i in range(CHANNELS)]) / 32768.0
        solved = numpy.linalg.solve(matrix, s)
        weights.append(solved / numpy.vdot(s, solved).real)
    return weights


WEIGHT_TOLERANCE = 2.0 ** -7


def self_test():
    import random

    # rounding
    _check(rne(5, 1) == 2 and rne(7, 1) == 4 and rne(-5, 1) == -2 and rne(-7, 1) == -4, "rne ties")
    _check(rne(6, 2) == 2 and rne(10, 2) == 2 and rne(-6, 2) == -2, "rne")
    _check(rne(3, -2) == 12 and rne(3, 0) == 3, "rne shift")
    _check(nbits((0, 0)) == 1 and nbits((-1, 0)) == 1 and nbits((1, 0)) == 2 and nbits((-32768, 32767)) == 16,
           "nbits")
    _check(product((-32768, -32768), (-32768, -32768), True) == (1 << 31, 0), "full-scale conjugate product")

    # seed tables against floating point
    for index in range(32):
        f = (16384 + 512 * index + 256) / 32768
        _check(T_EVEN[index] == math.floor(16384 / math.sqrt(f) + 0.5), "T_even")
        _check(T_ODD[index] == math.floor(16384 / math.sqrt(f / 2) + 0.5), "T_odd")

    # reciprocal accuracy over every mantissa
    worst = 0.0
    for mantissa in range(1, 32768):
        for exponent in (-3, 0, 7):
            value = mantissa * 2.0 ** (exponent - 15)
            rm, re = rsqrt(mantissa, exponent, Ranges())
            worst = max(worst, abs(rm * 2.0 ** (re - 15) * math.sqrt(value) - 1))
            rm, re = recip(mantissa, exponent, Ranges())
            worst = max(worst, abs(rm * 2.0 ** (re - 15) * value - 1))
    _check(worst < 2.0 ** -13, f"reciprocal error {worst} not below 2^-13")

    # weights against floating point
    generator = random.Random(11)
    angles = [-0.6, -0.2, 0.25, 0.7]
    steering = [[(round(32767 * math.cos(math.pi * i * math.sin(angle))),
                  round(-32767 * math.sin(math.pi * i * math.sin(angle)))) for i in range(CHANNELS)]
                for angle in angles]
    largest_error = 0.0
    for trial in range(3):
        samples = []
        for t in range(SAMPLES):
            gain = complex(generator.gauss(0, 2000), generator.gauss(0, 2000))
            x = []
            for i in range(CHANNELS):
                value = gain * complex(math.cos(math.pi * i * 0.5), -math.sin(math.pi * i * 0.5))
                value += complex(generator.gauss(0, 300), generator.gauss(0, 300))
                x.append((max(-32768, min(32767, round(value.real))), max(-32768, min(32767, round(value.imag)))))
            samples.append(x)
        loading = 128 * 2 * 300 ** 2 // 10
        ranges = Ranges()
        raw = covariance(samples, ranges)
        matrix, _ = normalize(raw, loading, ranges)
        solution = factor_solve(matrix, steering, ranges)
        _check(not solution.substituted, "substitute in a well-conditioned segment")
        reference = _float_weights(raw, loading, steering)
        for b in range(BEAMS):
            scale = 2.0 ** (solution.weight_exponents[b] - 15)
            model = [complex(*solution.weights[b][i]) * scale for i in range(CHANNELS)]
            error = sum(abs(model[i] - reference[b][i]) ** 2 for i in range(CHANNELS)) ** 0.5
            error /= sum(abs(value) ** 2 for value in reference[b]) ** 0.5
            largest_error = max(largest_error, error)
    _check(largest_error < WEIGHT_TOLERANCE,
           f"weights differ from floating point by {largest_error:.2e}, tolerance {WEIGHT_TOLERANCE:.2e}")

    # range checks stop the model
    try:
        accumulate([((-32768, -32768), (-32768, -32768), 1, True, 0)] * 300, "overflow", Ranges())
    except RangeError:
        pass
    else:
        raise AssertionError("a 41-bit accumulator was not stopped")
    try:
        Ranges().exponent("test", 2048)
    except RangeError:
        pass
    else:
        raise AssertionError("a 13-bit exponent was not stopped")

    phases, report = schedule_report()
    _check(phases["segment"] <= SEGMENT_LIMIT, "segment cycle count over the limit")
    _check(phases["normalize slack"] >= 0, "last pass read before it is normalized")
    return largest_error, worst, report


def main(arguments):
    if "--schedule" in arguments:
        schedule(verbose=True)
        return 0
    if "--tables" in arguments:
        for name, table in (("T_even", T_EVEN), ("T_odd", T_ODD)):
            print(name + " " + " ".join(str(value) for value in table))
        return 0
    error, reciprocal_error, report = self_test()
    print(f"reciprocal and rsqrt: largest relative error {reciprocal_error:.2e} (limit 2^-13)")
    print(f"weights against floating point: largest relative error {error:.2e} "
          f"(tolerance {WEIGHT_TOLERANCE:.2e})")
    print(report)
    print("self-test passed")
    return 0


if __name__ == "__main__":
    sys.dont_write_bytecode = True
    sys.exit(main(sys.argv[1:]))
