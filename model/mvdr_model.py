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


def first_step(part, shift):
    """Quotient and guard bit of the first rounding step, at the clamped shift."""
    shift = clamp_shift(shift)
    if shift <= 0:
        return part << (-shift), 0
    return part >> shift, (part >> (shift - 1)) & 1


def clips(part, shift):
    quotient, guard = first_step(part, shift)
    return quotient > 32767 or quotient < -32768 or (quotient == 32767 and guard == 1)


def beam_totals(parts):
    totals = []
    for beam in parts:
        total = (0, 0)
        for part in beam:
            total = (total[0] + part[0], total[1] + part[1])
        totals.append(total)
    return totals


def clip_mask(parts, weight_exponents):
    """Bit 2b is the I part of beam b, bit 2b + 1 its Q part."""
    mask = 0
    for b, total in enumerate(beam_totals(parts)):
        for index, value in enumerate(total):
            if clips(value, 15 - weight_exponents[b]):
                mask |= 1 << (2 * b + index)
    return mask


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
    result.clips = [clip_mask(parts, exponents) for parts in result.parts]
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

class Job:
    def __init__(self, name, kind, length, destination, sources, reads, aligned=False, reciprocal=False):
        self.name = name
        self.kind = kind
        self.length = length
        self.destination = destination
        self.sources = sources
        self.reads = reads
        self.aligned = aligned
        self.reciprocal = reciprocal
        self.dispatch = None
        self.lane = None
        self.written = None


def matrix_entry(i, j):
    return i * (i + 1) // 2 + j


def solve_entry(b, i):
    return 36 + 8 * b + i


def form_entry(b):
    return 68 + b


def covariance_order():
    diagonal = [(i, i) for i in range(CHANNELS)]
    off = [(i, j) for j in range(CHANNELS) for i in range(j + 1, CHANNELS)]
    return diagonal + off


def solve_program():
    """Factor and solve jobs in the order of the solve engine's job stream."""
    a = matrix_entry
    s = solve_entry

    def pivot(c):
        reads = [[a(c, c)]] + [[a(c, k)] for k in range(c)]
        return Job(f"pivot {c}", "pivot", c + 1, a(c, c), (a(c, c - 1) if c else a(0, 0), a(c, c)), reads,
                   reciprocal=True)

    def numerator(r, c):
        reads = [[a(r, c)]] + [[a(r, k), a(c, k)] for k in range(c)]
        sources = (a(r, c - 1), a(c, c - 1)) if c else (a(r, 0), a(r, 0))
        return Job(f"numerator {r}{c}", "numerator", c + 1, a(r, c), sources, reads)

    def column(r, c):
        return Job(f"column {r}{c}", "column", 1, a(r, c), (a(r, c), a(c, c)), [[a(r, c), a(c, c)]])

    def forward_numerator(b, c):
        reads = [[s(b, c)]] + [[a(c, k), s(b, k)] for k in range(c)]
        return Job(f"forward numerator {b}{c}", "forward numerator", c + 1, s(b, c),
                   (s(b, c - 1) if c else s(b, 0), s(b, c)), reads, aligned=True)

    def forward(b, c):
        return Job(f"forward {b}{c}", "forward", 1, s(b, c), (s(b, c), a(c, c)), [[s(b, c), a(c, c)]])

    def form(b):
        reads = [[s(b, k)] for k in range(CHANNELS)]
        return Job(f"form {b}", "form", CHANNELS, form_entry(b), (s(b, 7), form_entry(b)), reads,
                   aligned=True, reciprocal=True)

    def back_numerator(b, c):
        reads = [[s(b, c)]] + [[s(b, k), a(k, c)] for k in range(c + 1, CHANNELS)]
        return Job(f"back numerator {b}{c}", "back numerator", CHANNELS - c, s(b, c),
                   (s(b, c + 1) if c < 7 else s(b, 7), s(b, c)), reads, aligned=True)

    def back(b, c):
        return Job(f"back {b}{c}", "back", 1, s(b, c), (s(b, c), a(c, c)), [[s(b, c), a(c, c)]])

    # each forward block leads with the next column's first entry and pivot, ahead of this column's
    # solve steps and entries and the next column's numerators
    program = []
    for j in range(-1, CHANNELS):
        if 0 <= j <= 6:
            program.append(column(j + 1, j))
        if j <= 6:
            program.append(pivot(j + 1))
        if j >= 0:
            program += [forward(b, j) for b in range(BEAMS)]
        if 0 <= j <= 5:
            program += [column(i, j) for i in range(j + 2, CHANNELS)]
        if j <= 5:
            program += [numerator(i, j + 1) for i in range(j + 2, CHANNELS)]
        if j <= 6:
            program += [forward_numerator(b, j + 1) for b in range(BEAMS)]
    program += [form(b) for b in range(BEAMS)]

    # back blocks, with beam 3 a step behind beams 0 to 2
    for j in range(CHANNELS - 1, -2, -1):
        if j >= 0:
            program += [back_numerator(b, j) for b in range(3)]
        if j <= 6:
            program.append(back(3, j + 1))
        if j >= 0:
            program += [back(b, j) for b in range(3)]
            program.append(back_numerator(3, j))
    return program


def schedule(lanes=LANES, latency=LANE_LATENCY, recip_latency=RECIP_LATENCY, normalize_tail=34,
             buffer_lead=3, verbose=False):
    """Cycle count of one segment, from its start to the start of the next with an always-ready sink.

    Cycles are those in which a term is handed to the lanes' issue registers, one ahead of its file read.
    """
    passes = -(-len(lower_entries()) // lanes)
    apply_cycles = -(-BEAMS * CHANNELS // lanes)
    weight_cycles = -(-BEAMS * CHANNELS // lanes)
    solve_start = buffer_lead + passes * SAMPLES

    # the last pass is still being normalized when the solve starts, every other entry is in the file
    pending = {}
    last_pass = [matrix_entry(i, j) for i, j in covariance_order()[(passes - 1) * lanes:]]
    for entry in last_pass:
        pending[entry] = solve_start + normalize_tail

    program = solve_program()
    lane_busy = [solve_start] * lanes
    writes = {}
    recip_requests = []
    held = []
    position = 0
    job = None
    settled = False
    cycle = solve_start
    last_dispatch = None
    weights_start = None

    def lane_writes(at):
        return writes.get(at, 0)

    while weights_start is None:
        # the job register loads in the cycle after the stream advances
        if job is None and position < len(program):
            job = program[position]
            position += 1
            settled = False

        ready = job is not None and all(pending.get(entry, -1) < cycle for entry in job.sources)
        free = [lane for lane in range(lanes) if lane_busy[lane] <= cycle]
        dispatched = ready and (settled or not job.aligned) and bool(free)
        if dispatched:
            job.dispatch = cycle
            job.lane = free[0]
            lane_busy[free[0]] = cycle + job.length
            write = cycle + job.length - 1 + latency
            writes[write] = writes.get(write, 0) + 1
            if job.reciprocal:
                recip_requests.append((write + 1 + recip_latency, job))
                pending[job.destination] = math.inf
            else:
                job.written = write
                pending[job.destination] = write
            last_dispatch = job
            job = None
        else:
            # a job aligned to a running exponent leaves only in a cycle after the one that found it ready
            settled = ready

        # reciprocal results take a write port that no lane uses in the cycle
        for done, operation in list(recip_requests):
            if done == cycle:
                recip_requests.remove((done, operation))
                held.append(operation)
        if held and lane_writes(cycle) < lanes:
            operation = held.pop(0)
            operation.written = cycle
            pending[operation.destination] = cycle
            writes[cycle] = writes.get(cycle, 0) + 1

        # the weight pass starts once the stream is empty, every lane idle and nothing pending
        stream_done = position == len(program) and job is None and not dispatched \
            and all(busy <= cycle for busy in lane_busy)
        if stream_done and not recip_requests and not held \
                and all(written < cycle for written in pending.values()):
            weights_start = cycle + 1
        cycle += 1
        if cycle > solve_start + 10000:
            raise AssertionError("schedule does not finish")

    # every term reads its own writer's value, never an older or a later one
    writer = {}
    for index, job in enumerate(program):
        for k, term in enumerate(job.reads):
            read = job.dispatch + k
            for entry in term:
                source = writer.get(entry)
                if source is not None and source.written > read:
                    raise AssertionError(f"{job.name} reads entry {entry} before {source.name} writes it")
        for earlier in program[:index]:
            if earlier is job:
                continue
            for k, term in enumerate(earlier.reads):
                if job.destination in term and earlier.dispatch + k >= job.written \
                        and writer.get(job.destination) is not job:
                    raise AssertionError(f"{job.name} overwrites entry {job.destination} "
                                         f"before {earlier.name} reads it")
        writer[job.destination] = job

    apply_start = weights_start + weight_cycles + latency
    apply_last = apply_start + SAMPLES * apply_cycles - 1
    next_start = apply_last + 1 + latency
    first_use = min(job.dispatch + k for job in program for k, term in enumerate(job.reads)
                    if any(entry in last_pass for entry in term))
    phases = {
        "start": buffer_lead,
        "covariance": passes * SAMPLES,
        "normalize tail": normalize_tail,
        "normalize slack": first_use - (solve_start + normalize_tail + 1),
        "factor and solve": apply_start - solve_start,
        "stream": last_dispatch.dispatch + 1 - solve_start,
        "weight wait": weights_start - (last_dispatch.dispatch + 1),
        "weights": weight_cycles + latency,
        "apply": SAMPLES * apply_cycles,
        "drain": latency,
        "hand-over": buffer_lead + latency,
        "segment": next_start,
    }
    if verbose:
        for job in program:
            print(f"{job.dispatch:6d}  lane {job.lane}  {job.length} terms  {job.name}")
        print(f"{weights_start:6d}  weight pass, {weight_cycles} cycles on every lane")
        print(f"{apply_start:6d}  first apply step")
    return phases


def schedule_report(lanes=LANES, latency=LANE_LATENCY):
    phases = schedule(lanes, latency)
    lines = [f"phase schedule at L = {lanes}, lane latency {latency}"]
    lines.append(f"  start             {phases['start']:5d}")
    lines.append(f"  covariance        {phases['covariance']:5d}  ({-(-36 // lanes)} passes x {SAMPLES})")
    lines.append(f"  normalize tail    {phases['normalize tail']:5d}  "
                 f"(hidden under factoring, {phases['normalize slack']} cycles to spare)")
    lines.append(f"  factor and solve  {phases['factor and solve']:5d}  "
                 f"(job stream {phases['stream']}, wait {phases['weight wait']}, weights {phases['weights']})")
    lines.append(f"  apply             {phases['apply']:5d}")
    lines.append(f"  drain             {phases['drain']:5d}")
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

    # clip rule at its edges
    edges = [
        (32767 * 16 + 8, 4, True), (32767 * 16 + 7, 4, False), (-32768 * 16 + 8, 4, False),
        (-32769 * 16 + 8, 4, True), (-32769 * 16 + 7, 4, True), (32768 * 16, 4, True), (-32769 * 16 + 15, 4, True),
        (32767, 0, False), (32768, 0, True), (-32768, 0, False), (-32769, 0, True),
        (8191, -2, False), (8192, -2, True), (-8192, -2, False), (-8193, -2, True),
        (1, -30, True), (-(1 << 39), 69, False), ((1 << 39) - 1, 69, False),
    ]
    for value, shift, clipped in edges:
        _check(clips(value, shift) == clipped, f"clip rule at {value}, shift {shift}")
    _check(first_step(32767 * 16 + 8, 4) == (32767, 1) and sat16(rne(32767 * 16 + 8, 4)) == 32767, "round-up edge")
    _check(first_step(-32769 * 16 + 8, 4) == (-32769, 1) and sat16(rne(-32769 * 16 + 8, 4)) == -32768,
           "near-minimum edge")
    _check(first_step(32767, -3) == (32767 << 3, 0), "left shift has no guard bit")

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
