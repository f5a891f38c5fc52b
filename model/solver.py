"""Solver reference model

Bit-exact model of dpd_solver: FP32 arithmetic with round to nearest even,
denormals flushed to zero on input and output, and the solver's order of
operations (conversion, energy floor, diagonal load, L D L^H factorization,
substitution).
"""

import struct

ERROR_NONE = 0
ERROR_ENERGY_FLOOR = 4
ERROR_PIVOT = 5

CANONICAL_NAN = 0x7FC00000
ONE = 0x3F800000
HALF = 0x3F000000
NINTH = 0x3DE38E39
TERMS = 9
ENTRIES = 54


# Pack and unpack
def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_inf(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF == 0


def flush(bits):
    """Flush a denormal operand to a zero of the same sign."""
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


def decode(bits):
    """Return (sign, significand, exponent) with value = significand * 2^exponent."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return sign, 0, 0
    return sign, (bits & 0x7FFFFF) | 0x800000, exponent - 150


def round_pack(sign, numerator, denominator, exponent):
    """Round sign * numerator / denominator * 2^exponent to FP32.

    The significand is rounded to 24 bits with an unbounded exponent, then a
    result below the normal range is flushed to zero and one above it becomes
    infinity.
    """
    if numerator == 0:
        return sign << 31

    # Scale so that 2^23 <= quotient < 2^24
    shift = numerator.bit_length() - denominator.bit_length() - 24
    while True:
        if shift >= 0:
            scaled_numerator = numerator
            scaled_denominator = denominator << shift
        else:
            scaled_numerator = numerator << -shift
            scaled_denominator = denominator
        quotient, remainder = divmod(scaled_numerator, scaled_denominator)
        if quotient >= 1 << 24:
            shift += 1
        elif quotient < 1 << 23:
            shift -= 1
        else:
            break
    exponent += shift

    # Round to nearest even
    twice = 2 * remainder
    if twice > scaled_denominator or (twice == scaled_denominator and quotient & 1):
        quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            exponent += 1

    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)


# Arithmetic
def fadd(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_inf(a) and is_inf(b):
        return a if a == b else CANONICAL_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    sign_a, mant_a, exp_a = decode(a)
    sign_b, mant_b, exp_b = decode(b)
    if mant_a == 0 and mant_b == 0:
        return (sign_a & sign_b) << 31
    if mant_a == 0:
        return b
    if mant_b == 0:
        return a
    low = min(exp_a, exp_b)
    value = (-1) ** sign_a * (mant_a << (exp_a - low)) + (-1) ** sign_b * (mant_b << (exp_b - low))
    if value == 0:
        return 0
    return round_pack(1 if value < 0 else 0, abs(value), 1, low)


def fmul(a, b):
    a = flush(a)
    b = flush(b)
    sign = (a ^ b) >> 31
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    zero_a = a & 0x7FFFFFFF == 0
    zero_b = b & 0x7FFFFFFF == 0
    if is_inf(a) or is_inf(b):
        if zero_a or zero_b:
            return CANONICAL_NAN
        return (sign << 31) | 0x7F800000
    if zero_a or zero_b:
        return sign << 31
    _, mant_a, exp_a = decode(a)
    _, mant_b, exp_b = decode(b)
    return round_pack(sign, mant_a * mant_b, 1, exp_a + exp_b)


def frecip(d):
    d = flush(d)
    sign = d >> 31
    if is_nan(d):
        return CANONICAL_NAN
    if is_inf(d):
        return sign << 31
    if d & 0x7FFFFFFF == 0:
        return (sign << 31) | 0x7F800000
    _, mant, exponent = decode(d)
    return round_pack(sign, 1, mant, -exponent)


def fneg(a):
    return a ^ 0x80000000


def fge(a, b):
    """a >= b after flushing, false when either is NaN."""
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return False
    return to_float(a) >= to_float(b)


def convert(word):
    """Take the low 48 bits of a memory word as a signed integer, scale by 2^-32."""
    value = word & ((1 << 48) - 1)
    if value >> 47:
        value -= 1 << 48
    if value == 0:
        return 0
    return round_pack(1 if value < 0 else 0, abs(value), 1, -32)


# Entry addressing
def entry(row, column):
    """Word of the matrix entry (row <= column) or, for column 9, of r[row]."""
    if column == TERMS:
        return 45 + row
    offset = 9 * row - row * (row - 1) // 2
    return offset + column - row


# Dot products
class Sum:
    """One real sum spread over three partial sums by addend index modulo 3."""

    def __init__(self):
        self.partial = [None, None, None]
        self.count = 0

    def add(self, addend):
        slot = self.count % 3
        previous = self.partial[slot] if self.count >= 3 else 0
        self.partial[slot] = fadd(previous, addend)
        self.count += 1

    def result(self):
        if self.count == 1:
            return self.partial[0]
        combined = fadd(self.partial[0], self.partial[1])
        if self.count == 2:
            return combined
        return fadd(combined, self.partial[2])


def dot(c0, terms, conjugate, scale=ONE, extra=None):
    """c0 - sum of conj(u) * w (conjugate) or u * w, for (u, w) in terms.

    The addends arrive in the solver's issue order: scale * c0.re, scale *
    c0.im, the extra real addend if any, then for each term the four products
    u.re w.re, u.re w.im, u.im w.im, u.im w.re with their signs.
    """
    real = Sum()
    imag = Sum()
    real.add(fmul(scale, c0[0]))
    imag.add(fmul(scale, c0[1]))
    if extra is not None:
        real.add(fmul(extra, ONE))
    for u, w in terms:
        real.add(fmul(fneg(u[0]), w[0]))
        imag.add(fmul(fneg(u[0]), w[1]))
        if conjugate:
            real.add(fmul(fneg(u[1]), w[1]))
            imag.add(fmul(u[1], w[0]))
        else:
            real.add(fmul(u[1], w[1]))
            imag.add(fmul(fneg(u[1]), w[0]))
    return real.result(), imag.result()


# Solver
def solve(words, energy_floor, load_ratio, trace=None):
    """Run the solver on the 128 memory words.

    Returns (error_code, coefficient words). The coefficient list holds 18
    FP32 words (real and imaginary part of each coefficient) on success and
    is empty on an abort.
    """
    memory = [0] * 128

    # Convert in place
    for index in range(ENTRIES):
        memory[index] = (convert(words[2 * index]), convert(words[2 * index + 1]))

    # Check the unloaded diagonal and sum it
    diagonal = [memory[entry(j, j)][0] for j in range(TERMS)]
    total = 0
    for value in diagonal:
        total = fadd(total, value)
    load = fmul(fmul(total, NINTH), load_ratio)
    half = fmul(load, HALF)
    if trace is not None:
        trace["load"] = load
        trace["half"] = half
    if not all(fge(value, energy_floor) for value in diagonal):
        return ERROR_ENERGY_FLOOR, []

    # Factor and substitute forward
    scaled = {}
    for j in range(TERMS):
        pivot = None
        for i in range(j, TERMS + 1):
            terms = [(scaled[(k, j)], memory[entry(k, i)]) for k in range(j)]
            if i == j:
                pivot = dot(memory[entry(j, j)], terms, True, extra=load)[0]
            else:
                memory[entry(j, i)] = dot(memory[entry(j, i)], terms, True)
        if trace is not None:
            trace.setdefault("pivots", []).append(pivot)
        if not fge(pivot, half):
            return ERROR_PIVOT, []
        inverse = frecip(pivot)
        for i in range(j + 1, TERMS + 1):
            scaled[(j, i)] = dot(memory[entry(j, i)], [], True, scale=inverse)

    # Substitute backward
    solution = {TERMS - 1: scaled[(TERMS - 1, TERMS)]}
    for i in range(TERMS - 2, -1, -1):
        terms = [(scaled[(i, k)], solution[k]) for k in range(i + 1, TERMS)]
        solution[i] = dot(scaled[(i, TERMS)], terms, False)

    coefficients = []
    for j in range(TERMS):
        coefficients.extend(solution[j])
    return ERROR_NONE, coefficients


def solve_float(words, load_ratio):
    """Double-precision solution of the loaded system, for comparison."""
    import numpy as np

    values = []
    for word in words[: 2 * ENTRIES]:
        value = word & ((1 << 48) - 1)
        if value >> 47:
            value -= 1 << 48
        values.append(value * 2.0 ** -32)
    matrix = np.zeros((TERMS, TERMS), dtype=complex)
    cross = np.zeros(TERMS, dtype=complex)
    for row in range(TERMS):
        for column in range(row, TERMS):
            index = entry(row, column)
            matrix[row, column] = complex(values[2 * index], values[2 * index + 1])
            matrix[column, row] = np.conj(matrix[row, column])
        index = entry(row, TERMS)
        cross[row] = complex(values[2 * index], values[2 * index + 1])
    mean = np.real(np.trace(matrix)) / TERMS
    matrix += np.eye(TERMS) * to_float(load_ratio) * mean
    return np.linalg.solve(matrix, cross)
