"""Integer reference of the lane write-back and the reciprocal unit, for the unit testbenches."""

import math


def rne(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def nbits(*parts):
    width = 1
    while not all(-(1 << (width - 1)) <= part < (1 << (width - 1)) for part in parts):
        width += 1
    return width


def product(a, b, conjugate):
    ar, ai = a
    br, bi = b
    if conjugate:
        return ar * br + ai * bi, ai * br - ar * bi
    return ar * br - ai * bi, ai * br + ar * bi


def term(a, b, conjugate, negate, align):
    sign = -1 if negate else 1
    return tuple((sign * part) >> align for part in product(a, b, conjugate))


def fixed_write_back(accumulator, shift):
    return tuple(sat16(rne(part, shift)) for part in accumulator)


def normalizing_write_back(accumulator):
    shift = max(0, nbits(*accumulator) - 16)
    return tuple(sat16(rne(part, shift)) for part in accumulator), shift


def seed(odd, index):
    f = (16384 + 512 * index + 256) / 32768
    return math.floor(16384 / math.sqrt(f / 2 if odd else f) + 0.5)


def reciprocal_unit(mantissa, exponent, reciprocal):
    assert 1 <= mantissa <= 32767
    shift = 0
    while mantissa << shift < 16384:
        shift += 1
    normal = mantissa << shift
    d = exponent - shift
    if d % 2 == 0:
        g, h, odd = 2 * normal, d, 0
    else:
        g, h, odd = normal, d + 1, 1
    y = seed(odd, normal // 512 - 32)
    for _ in range(2):
        a = y * y >> 14
        b = g * a >> 16
        c = max(0, 49152 - b)
        y = y * c >> 15
    if not reciprocal:
        return min(y, 32767), 1 - h // 2
    a2 = y * y >> 14
    if a2 >= 32768:
        return min(a2 >> 1, 32767), 2 - h
    return a2, 1 - h
