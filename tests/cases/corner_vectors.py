#!/usr/bin/env python3
"""Vectors of the corner-case testbench

Writes tests/cases/corners.hex: captures whose solutions exercise the
solver's conversion at every magnitude and its pivot test on the sign, and
updates commanded while the transmitter is idle, each with what the reference
model gives for it. Run from the repository root:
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
KIND_IDLE = 2

# Idle updates: header words after the coefficients, and the feedback of every plan cycle
IDLE_HEADER = 24
IDLE_FEEDBACK = 1600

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


# Idle updates: the command with the transmitter off and feedback valid throughout
IDLE_OFFSET = 10
IDLE_LEAD = 720
IDLE_SAMPLES = 1088
IDLE_GAP_START = 450
IDLE_GAP_CYCLES = 48
LATENCY = 9


def amplifier(sample):
    """Feedback of one output sample: 0.7 of it with mild compression and phase turn, in Q1.11."""
    x = complex(sample[0], sample[1]) / 8192
    power = abs(x) ** 2
    y = 0.7 * x * (1 - 0.12 * power) * complex(math.cos(0.08 * power), math.sin(0.08 * power)) * 2048
    return (max(-2048, min(2047, int(round(y.real)))), max(-2048, min(2047, int(round(y.imag)))))


def idle_plan(rng, gap):
    """Transmit samples and the feedback of each plan cycle, with an optional feedback gap before x(0).

    Plan cycle 0 is the cycle in which the bench starts the command's ring write. The transmitter is off for
    IDLE_LEAD cycles and then streams IDLE_SAMPLES samples back to back, which leave tx_out LATENCY cycles
    later in bypass. Feedback is the amplifier's answer to the output LATENCY cycles earlier, and a low-level
    pattern while there was none.
    """
    transmit = [polar(rng, 0, 0.9 * 8192, 8191) for _ in range(IDLE_SAMPLES)]
    first_output = IDLE_LEAD + LATENCY
    length = first_output + IDLE_SAMPLES
    outputs = [None] * length
    for index, sample in enumerate(transmit):
        outputs[first_output + index] = sample
    feedback = []
    for cycle in range(length):
        source = outputs[cycle - LATENCY] if cycle >= LATENCY else None
        sample = amplifier(source) if source else polar(rng, 0, 0.25 * 2048, 2047)
        valid = not (gap and IDLE_GAP_START <= cycle < IDLE_GAP_START + IDLE_GAP_CYCLES)
        feedback.append((valid, sample))
    records = [(int(output is not None), *(output or (0, 0)), int(valid), *sample)
               for output, (valid, sample) in zip(outputs, feedback)]
    return transmit, feedback, records, first_output


def feedback_from(records, start):
    """Feedback as a capture would take it that counted it from cycle start, not from x(0)."""
    samples = []
    skipped = 0
    started = False
    gap = 0
    for _, _, _, valid, fb_i, fb_q in records[start:]:
        if len(samples) == SAMPLES:
            break
        if valid:
            started = True
            gap = 0
            if skipped < IDLE_OFFSET:
                skipped += 1
            else:
                samples.append((fb_i, fb_q))
        elif started:
            gap += 1
            if gap > dpd_model.GAP_LIMIT_RESET:
                return capture.ERROR_FB_GAP, samples
    return capture.ERROR_NONE, samples


def idle_update(rng, gap):
    transmit, feedback, records, first_output = idle_plan(rng, gap)

    # Feedback counted from x(0)'s cycle, as the interface description says
    code, _, x, y = capture.capture(records[first_output:], IDLE_OFFSET, dpd_model.GAP_LIMIT_RESET,
                                    dpd_model.CAPTURE_TIMEOUT_RESET)
    start = first_output + IDLE_OFFSET
    assert code == capture.ERROR_NONE and x == transmit[:SAMPLES]
    assert y == [sample for _, sample in feedback[start:start + SAMPLES]]
    code, coefficients = dpd_model.Dpd().fit(x, y)
    assert code == solver.ERROR_NONE, f"idle update: error {code}"

    # Feedback counted from a command in any of these cycles must give another result
    for command in range(40, IDLE_GAP_START, 20):
        wrong_code, wrong_y = feedback_from(records, command + 1)
        if wrong_code == capture.ERROR_NONE:
            wrong_code, wrong = dpd_model.Dpd().fit(x, wrong_y)
            assert wrong_code != solver.ERROR_NONE or wrong != coefficients, f"command in cycle {command}"
        assert not gap or wrong_code == capture.ERROR_FB_GAP, f"command in cycle {command}"
    saturated = builder.build(coefficients)[1]
    print(f"idle update{' with a feedback gap' if gap else ''}: x(0) in plan cycle {first_output}, "
          f"offset {IDLE_OFFSET}, {saturated} saturated entries")
    return transmit, feedback, coefficients, saturated


def idle_words(transmit, feedback, coefficients, saturated, gap):
    """Words of one idle update, keyed by their offset in its section."""
    header = [KIND_IDLE, dpd_model.ENERGY_FLOOR_RESET, dpd_model.LOAD_RATIO_RESET, solver.ERROR_NONE, saturated,
              IDLE_OFFSET] + coefficients
    header += [IDLE_LEAD, len(transmit), len(feedback), IDLE_GAP_START if gap else 0xFFFFFFFF,
               IDLE_GAP_CYCLES if gap else 0]
    assert len(header) == IDLE_HEADER + 5
    return {
        0: header,
        TRANSMIT: [((q & 0x3FFF) << 14) | (i & 0x3FFF) for i, q in transmit],
        IDLE_FEEDBACK: [(int(valid) << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF) for valid, (i, q) in feedback],
    }


def main():
    rng = random.Random(41)
    updates = conversion_updates(rng) + [pivot_update(rng)]
    idle_rng = random.Random(35)
    idle_updates = [idle_words(*idle_update(idle_rng, gap), gap) for gap in (False, True)]

    memory_words = {0: [MAGIC, len(updates) + len(idle_updates)]}
    for index, (kind, transmit, feedback, floor, ratio, code, coefficients, row) in enumerate(updates):
        check_capture(transmit, feedback)
        saturated = builder.build(coefficients)[1] if code == solver.ERROR_NONE else 0
        base = UPDATES + UPDATE_STRIDE * index
        memory_words[base] = [kind, floor, ratio, code, saturated, row] + (coefficients or [0] * 18)
        memory_words[base + TRANSMIT] = [((q & 0x3FFF) << 14) | (i & 0x3FFF) for i, q in transmit]
        memory_words[base + FEEDBACK] = [((q & 0xFFF) << 12) | (i & 0xFFF) for i, q in feedback]
    for index, words in enumerate(idle_updates, start=len(updates)):
        base = UPDATES + UPDATE_STRIDE * index
        assert IDLE_FEEDBACK + len(words[IDLE_FEEDBACK]) <= UPDATE_STRIDE
        for offset, section in words.items():
            memory_words[base + offset] = section

    path = os.path.join(HERE, "corners.hex")
    with open(path, "w") as handle:
        handle.write("// Generated by tests/cases/corner_vectors.py from the reference model; do not edit\n")
        for address in sorted(memory_words):
            handle.write(f"@{address:x}\n")
            for word in memory_words[address]:
                handle.write(f"{word & 0xFFFFFFFF:08x}\n")
    print(f"wrote {os.path.relpath(path, ROOT)}, {len(updates) + len(idle_updates)} updates")


if __name__ == "__main__":
    main()
