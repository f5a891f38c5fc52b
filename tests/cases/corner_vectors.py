#!/usr/bin/env python3
"""Vectors of the corner-case testbench

Writes tests/cases/corners.hex: captures whose solutions exercise the
solver's conversion at every magnitude and its pivot test on the sign, each
with what the reference model gives for it. Run from the repository root:
python3 tests/cases/corner_vectors.py
"""

import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import builder, capture, correlation, dpd_model, solver  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
MAGIC = 0x0D9D0002
SAMPLES = 1024

# Word addresses of the file sections
UPDATES = 16
UPDATE_STRIDE = 4096
COEFFICIENTS = 6
TRANSMIT = 32
FEEDBACK = TRANSMIT + SAMPLES

KIND_CONVERSION = 0
KIND_PIVOT = 1

# Leading bits that an entry can have: 1,022 rows keep every sum below 2^45
POSITIONS = set(range(45))


def polar(rng, low, high, limit):
    magnitude = rng.uniform(low, high)
    angle = rng.random() * 2 * math.pi
    part_i = max(-limit - 1, min(limit, int(round(magnitude * math.cos(angle)))))
    part_q = max(-limit - 1, min(limit, int(round(magnitude * math.sin(angle)))))
    return part_i, part_q


# Captures of three kinds: sparse small feedback, mixed, and feedback at the corners of full scale
def small_capture(rng):
    feedback = [(0, 0)] * SAMPLES
    for _ in range(rng.randint(2, 8)):
        feedback[rng.randrange(SAMPLES)] = polar(rng, 41, 70, 2047)
    transmit = [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(SAMPLES)]

    # Terms of order 3 near 1 give sums of a few units
    for _ in range(rng.randint(0, 3)):
        feedback[rng.randrange(SAMPLES)] = polar(rng, 41, 46, 2047)
    return transmit, feedback


def mixed_capture(rng):
    density = rng.choice([0.01, 0.03, 0.1, 0.5])
    feedback = [polar(rng, 1, 2 ** (rng.random() * 11), 2047) if rng.random() < density else (0, 0)
                for _ in range(SAMPLES)]
    transmit = [polar(rng, 1, 2 ** (rng.random() * 13), 8191) for _ in range(SAMPLES)]
    return transmit, feedback


def corner_capture(rng):
    share = rng.choice([0.05, 0.4, 0.7, 1.0])
    feedback = []
    transmit = []
    for _ in range(SAMPLES):
        if rng.random() < share:
            feedback.append((rng.choice([-2048, 2047]), rng.choice([-2048, 2047])))
        else:
            feedback.append(polar(rng, 0, 2047, 2047))
        transmit.append((rng.choice([8191, -8192, rng.randint(-8192, 8191)]),
                         rng.choice([8191, -8192, rng.randint(-8192, 8191)])))
    return transmit, feedback


def constant_capture(rng):
    magnitude = rng.randint(100, 2047)
    feedback = [polar(rng, magnitude, magnitude, 2047) for _ in range(SAMPLES)]
    transmit = [(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(SAMPLES)]
    return transmit, feedback


def memory(transmit, feedback):
    return correlation.memory_words(transmit, feedback) + [0] * (dpd_model.MEMORY_WORDS - correlation.WORDS)


def leading_bit(word):
    value = word & ((1 << 48) - 1)
    if value >> 47:
        value = (1 << 48) - value
    return value.bit_length() - 1


def check_capture(transmit, feedback):
    """The bench's timing: both streams valid in every cycle, feedback beside its output sample."""
    records = [(1, i, q, 1, fi, fq) for (i, q), (fi, fq) in zip(transmit, feedback)]
    code, _, x, y = capture.capture(records, 0, dpd_model.GAP_LIMIT_RESET, dpd_model.CAPTURE_TIMEOUT_RESET)
    assert code == capture.ERROR_NONE and x == transmit and y == feedback


# Conversion: every entry's leading bit must reach the coefficients
def sensitive_positions(words, ratio):
    """Leading bits at which an entry converted 2^8 off changes the solution.

    Entries with a leading bit below 24 are scaled up, the others down, so that every scaled value stays
    within the 48 bits that the conversion reads.
    """
    reference = solver.solve(words, 0, ratio)
    found = set()
    for position in sorted({leading_bit(word) for word in words[:correlation.WORDS] if word}):
        scaled = list(words)
        for index in range(correlation.WORDS):
            if words[index] and leading_bit(words[index]) == position:
                value = words[index] & ((1 << 48) - 1)
                value = value - (1 << 48) if value >> 47 else value
                value = value << 8 if position < 24 else value >> 8
                scaled[index] = value & ((1 << 64) - 1)
        if solver.solve(scaled, 0, ratio) != reference:
            found.add(position)
    return found


def conversion_updates(rng):
    updates = []
    covered = set()
    makers = [small_capture, corner_capture, mixed_capture]
    attempt = 0
    while covered != POSITIONS:
        attempt += 1
        assert attempt < 200, f"positions never covered: {sorted(POSITIONS - covered)}"
        transmit, feedback = makers[attempt % len(makers)](rng)
        ratio = builder.float_word(2.0 ** rng.randint(-20, -2))
        words = memory(transmit, feedback)
        code, coefficients = solver.solve(words, 0, ratio)
        if code != solver.ERROR_NONE:
            continue
        new = sensitive_positions(words, ratio) - covered
        if not new or (len(new) < 4 and attempt < 60 and not (POSITIONS - covered) <= new):
            continue
        covered |= new
        updates.append((KIND_CONVERSION, transmit, feedback, 0, ratio, code, coefficients, 0))
        print(f"conversion update {len(updates) - 1}: LOAD_RATIO {ratio:08x}, leading bits {sorted(new)}")
    return updates


# Pivot: a pivot below zero against a positive half load
plain_compare = solver.fge


def sign_blind_compare(a, b):
    """The pivot test with the sign of a below zero ignored against a b above it."""
    a = solver.flush(a)
    b = solver.flush(b)
    if a >> 31 and not b >> 31 and a & 0x7FFFFFFF and not solver.is_nan(a) and not solver.is_nan(b):
        return True
    return plain_compare(a, b)


def pivot_update(rng):
    for _ in range(2000):
        transmit, feedback = constant_capture(rng)
        words = memory(transmit, feedback)
        for exponent in range(-40, -16, 2):
            ratio = builder.float_word(2.0 ** exponent * (1 + rng.random()))
            trace = {}
            code, _ = solver.solve(words, 0, ratio, trace)
            if code != solver.ERROR_PIVOT or trace["half"] >> 31:
                continue
            row = len(trace["pivots"]) - 1
            pivot = trace["pivots"][row]
            if not pivot >> 31 or row < 1:
                continue

            # A test that took such a pivot for a pass must let the solution finish
            solver.fge = sign_blind_compare
            try:
                blind_code, _ = solver.solve(words, 0, ratio)
            finally:
                solver.fge = plain_compare
            if blind_code != solver.ERROR_NONE:
                continue
            print(f"pivot update: LOAD_RATIO {ratio:08x}, row {row} pivot {pivot:08x}, half {trace['half']:08x}")
            return (KIND_PIVOT, transmit, feedback, 0, ratio, code, [], row)
    raise ValueError("no capture gives a negative pivot")


def main():
    rng = random.Random(41)
    updates = conversion_updates(rng) + [pivot_update(rng)]

    memory_words = {0: [MAGIC, len(updates)]}
    for index, (kind, transmit, feedback, floor, ratio, code, coefficients, row) in enumerate(updates):
        check_capture(transmit, feedback)
        saturated = builder.build(coefficients)[1] if code == solver.ERROR_NONE else 0
        base = UPDATES + UPDATE_STRIDE * index
        memory_words[base] = [kind, floor, ratio, code, saturated, row] + (coefficients or [0] * 18)
        memory_words[base + TRANSMIT] = [((q & 0x3FFF) << 14) | (i & 0x3FFF) for i, q in transmit]
        memory_words[base + FEEDBACK] = [((q & 0xFFF) << 12) | (i & 0xFFF) for i, q in feedback]

    path = os.path.join(HERE, "corners.hex")
    with open(path, "w") as handle:
        handle.write("// Generated by tests/cases/corner_vectors.py from the reference model; do not edit\n")
        for address in sorted(memory_words):
            handle.write(f"@{address:x}\n")
            for word in memory_words[address]:
                handle.write(f"{word & 0xFFFFFFFF:08x}\n")
    print(f"wrote {os.path.relpath(path, ROOT)}, {len(updates)} updates")


if __name__ == "__main__":
    main()
