#!/usr/bin/env python3
"""Vector files for the top-level testbench

Builds each case's transmit stream, runs it through the whole-block model
with the case's first tables, feeds the output through a power amplifier
model into the feedback samples, and records what every update of the case
must give. Run from the repository root: python3 tests/cases/bench_vectors.py
"""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import builder, capture, correlation, dpd_model, solver, solver_cycles  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SAMPLE_RATE = 983.04e6
MAGIC = 0x0D9D0001

# Word addresses of the file sections
INITIAL = 16
UPDATES = 64
UPDATE_STRIDE = 32
SAMPLES = 256

# Valid pattern of the bench: 983.04 Msps out of 1,100 Mcycles
RATE_STEP = 98304
RATE_MODULUS = 110000

# Words of each solver schedule in its file
SCHEDULE_WORDS = 1024

# Cycles the bench holds the stream after the command, at most
HOLD_CYCLES = 400

# Power amplifier: memory polynomial with compression, (order, delay): gain
AMPLIFIER = {
    (1, 0): 0.95,
    (3, 0): -0.10 + 0.04j,
    (5, 0): 0.012 - 0.004j,
    (1, 1): 0.05 - 0.03j,
    (3, 1): -0.012 + 0.01j,
    (1, 2): 0.015 + 0.01j,
}


def carrier(length, bandwidth, level_dbfs, seed):
    """Complex Gaussian noise, flat over the bandwidth, at an RMS level in dBFS."""
    generator = np.random.default_rng(seed)
    padded = 2 * length
    spectrum = generator.normal(size=padded) + 1j * generator.normal(size=padded)
    frequencies = np.fft.fftfreq(padded, 1.0 / SAMPLE_RATE)
    spectrum[np.abs(frequencies) > bandwidth / 2] = 0
    signal = np.fft.ifft(spectrum)[:length]
    signal *= 10 ** (level_dbfs / 20) / np.sqrt(np.mean(np.abs(signal) ** 2))
    return signal


def quantize(signal, fraction_bits, total_bits):
    high = (1 << (total_bits - 1)) - 1
    low = -(1 << (total_bits - 1))
    parts = []
    for value in signal:
        i = int(np.clip(np.round(value.real * (1 << fraction_bits)), low, high))
        q = int(np.clip(np.round(value.imag * (1 << fraction_bits)), low, high))
        parts.append((i, q))
    return parts


def amplify(samples):
    """Feedback samples (Q1.11) for transmit output samples (Q1.13)."""
    signal = np.array([complex(i, q) / 8192.0 for i, q in samples])
    output = np.zeros_like(signal)
    for (order, delay), gain in AMPLIFIER.items():
        delayed = np.concatenate([np.zeros(delay, dtype=complex), signal[: len(signal) - delay]])
        output += gain * delayed * np.abs(delayed) ** (order - 1)
    return quantize(output, 11, 12)


def valid_pattern(count):
    """Cycles of the bench's valid pattern for count samples, from phase 0."""
    phase = 0
    pattern = []
    while sum(pattern) < count:
        phase += RATE_STEP
        if phase >= RATE_MODULUS:
            phase -= RATE_MODULUS
            pattern.append(1)
        else:
            pattern.append(0)
    return pattern


def capture_records(outputs, feedback, first, delay):
    """Cycle records at the capture from the cycle after the command.

    The bench holds the stream until it reads STATUS.busy, then streams from
    sample first on. Feedback sample k arrives delay cycles after output k.
    """
    pattern = valid_pattern(len(outputs) - first)
    cycles = HOLD_CYCLES + len(pattern) + delay + 1
    records = [[0, 0, 0, 0, 0, 0] for _ in range(cycles)]
    index = first
    for cycle, valid in enumerate(pattern, start=HOLD_CYCLES):
        if not valid:
            continue
        records[cycle][0:3] = [1, outputs[index][0], outputs[index][1]]
        records[cycle + delay][3:6] = [1, feedback[index][0], feedback[index][1]]
        index += 1
    return [tuple(record) for record in records]


def words_of(values):
    return [builder.float_word(value) for value in values]


def initial_coefficients():
    """A mild predistorter: unit gain with a little third-order expansion."""
    values = [0.0] * 18
    values[0] = 1.0
    values[2] = 0.0625
    values[3] = 0.015625
    values[6] = -0.03125
    return words_of(values)


def rounding_edge_feedback(count, seed):
    """Feedback samples that sit at rounding edges of the basis terms.

    For every sample, mag2^2 lies less than 2^9 above a rounding boundary of
    |y|^4, so a small error in that product moves |y|^4. Half of the samples
    are also within one step of a rounding boundary of the order-5 term, so
    the move reaches the correlation.
    """
    part = np.arange(-2048, 2048, dtype=np.int64)
    grid_i, grid_q = np.meshgrid(part, part)
    grid_i = grid_i.ravel()
    grid_q = grid_q.ravel()
    mag2 = grid_i * grid_i + grid_q * grid_q
    residue = (mag2 * mag2) & ((1 << 22) - 1)
    edge = (residue >= 1 << 21) & (residue < (1 << 21) + (1 << 9))
    mag4 = (mag2 * mag2 + (1 << 21)) >> 22
    step_i = ((grid_i * mag4 + (1 << 16)) & ((1 << 17) - 1)) < np.abs(grid_i)
    step_q = ((grid_q * mag4 + (1 << 16)) & ((1 << 17) - 1)) < np.abs(grid_q)
    both = np.nonzero(edge & (step_i | step_q))[0]
    first = np.nonzero(edge)[0]
    generator = np.random.default_rng(seed)
    picks = np.where(np.arange(count) % 2 == 0, generator.choice(both, count), generator.choice(first, count))
    return [(int(grid_i[index]), int(grid_q[index])) for index in picks]


def extreme_load_ratio(model, x, y):
    """LOAD_RATIO that puts every pivot between 2^127 and 2^128.

    The reciprocals of such pivots fall below the normal range and flush to
    zero. The ratio is a power of two, chosen from the mean unloaded diagonal.
    """
    words = correlation.memory_words(x, y) + [0] * (dpd_model.MEMORY_WORDS - correlation.WORDS)
    trace = {}
    solver.solve(words, model.energy_floor, builder.float_word(1.0), trace)
    mean_exponent = ((trace["load"] >> 23) & 0xFF) - 127
    return builder.float_word(2.0 ** (127 - mean_exponent))


def carry_load_ratio(model, x, y):
    """LOAD_RATIO near its reset value whose product with the mean diagonal rounds up to the next power of two.

    The 24-bit mantissas of the mean and of the ratio multiply to within half
    an output step below 2^47 or 2^48, so the rounded product carries into
    the exponent.
    """
    words = correlation.memory_words(x, y) + [0] * (dpd_model.MEMORY_WORDS - correlation.WORDS)
    trace = {}
    solver.solve(words, model.energy_floor, builder.float_word(1.0), trace)
    mean = (trace["load"] & 0x7FFFFF) | 0x800000
    for top in (47, 48):
        low = -(-((1 << top) - (1 << (top - 25))) // mean)
        if (1 << 23) <= low < (1 << 24) and mean * low < 1 << top:
            return ((127 - 20) << 23) | (low & 0x7FFFFF)
    raise ValueError("no ratio carries for this mean")


def boundary_load_ratio(model, x, y, below):
    """Negative LOAD_RATIO that puts the first pivot exactly at half the load, or one step below it.

    With a load of about -2 a_00 the first pivot a_00 + load and half the load are both about -a_00, so
    the pivot test compares two values that are equal or one step apart. The ratio is searched near
    -2 a_00 / mean among the FP32 values.
    """
    words = correlation.memory_words(x, y) + [0] * (dpd_model.MEMORY_WORDS - correlation.WORDS)
    trace = {}
    solver.solve(words, model.energy_floor, builder.float_word(1.0), trace)
    mean = trace["load"]
    first = solver.convert(words[0])
    start = builder.float_word(-2.0 * solver.to_float(first) / solver.to_float(mean))
    for step in range(-256, 257):
        ratio = start + step
        load = solver.fmul(mean, ratio)
        pivot = solver.fadd(first, load)
        half = solver.fmul(load, solver.HALF)
        if pivot == half + (1 if below else 0):
            return ratio
    raise ValueError("no ratio puts the first pivot at half the load for this capture")


def run_case(name, length, resume, segment, carriers, updates, frame_period, delay, seed, extreme_loads=(),
             edge_feedback=False, carry_loads=(), boundary_loads=None):
    """Write one case.

    The bench plays the transmit samples cyclically. carriers lists
    (first sample, bandwidth, level in dBFS) of the stream's parts, updates
    the capture offset of each update. Update u starts at sample
    resume + u * segment. The updates listed in extreme_loads run with the
    LOAD_RATIO of extreme_load_ratio(), the others with its reset value.
    With edge_feedback, the feedback is rounding_edge_feedback() in place of
    the amplifier's output. The updates in carry_loads run with the
    LOAD_RATIO of carry_load_ratio(), and those in boundary_loads with that
    of boundary_load_ratio(), below or not as the dictionary says. Word 7 of
    an update's record holds the row whose pivot aborts it.
    """
    boundary_loads = boundary_loads or {}
    model = dpd_model.Dpd()
    initial = initial_coefficients()
    model.build(initial)
    model.swap_command()
    model.bypass = 0

    # Transmit stream, one carrier a part
    signal = np.zeros(length, dtype=complex)
    bounds = [first for first, _, _ in carriers] + [length]
    for part, (first, bandwidth, level) in enumerate(carriers):
        signal[first : bounds[part + 1]] = carrier(bounds[part + 1] - first, bandwidth, level, seed + part)
    inputs = quantize(signal, 13, 14)

    # Outputs with the first tables; no swap is armed before the last update ends
    total = resume + segment * (len(updates) - 1) + 1400
    outputs = [model.transmit(*inputs[index % length]) for index in range(total)]
    feedback = rounding_edge_feedback(total, seed) if edge_feedback else amplify(outputs)

    memory = {0: [MAGIC, length, 0, resume, segment, 0, delay, len(updates), frame_period]}
    memory[INITIAL] = initial
    samples = [((q & 0x3FFF) << 14) | (i & 0x3FFF) for i, q in inputs]
    results = []
    for update, offset in enumerate(updates):
        first = resume + segment * update
        model.capture_offset = offset
        records = capture_records(outputs[: first + 1400], feedback, first, delay)
        model.load_ratio = dpd_model.LOAD_RATIO_RESET
        if update in extreme_loads or update in carry_loads or update in boundary_loads:
            _, _, x, y = capture.capture(records, offset, model.gap_limit, model.capture_timeout)
            if update in extreme_loads:
                model.load_ratio = extreme_load_ratio(model, x, y)
            elif update in carry_loads:
                model.load_ratio = carry_load_ratio(model, x, y)
            else:
                model.load_ratio = boundary_load_ratio(model, x, y, boundary_loads[update])
        code, x, y, words = model.update(records)
        assert x == outputs[first : first + 1024], "capture does not start at the resumed sample"
        assert y == feedback[first + offset : first + offset + 1024], "feedback not aligned"
        saturated = model.saturated if code == 0 else 0
        trace = {}
        words_in = correlation.memory_words(x, y) + [0] * (dpd_model.MEMORY_WORDS - correlation.WORDS)
        solver.solve(words_in, model.energy_floor, model.load_ratio, trace)
        pivot_row = len(trace.get("pivots", [])) - 1 if code == solver.ERROR_PIVOT else 0
        print(f"{name}: update {update} from sample {first}, offset {offset}, LOAD_RATIO {model.load_ratio:08x}: "
              f"error {code}" + (f" at row {pivot_row}" if code == solver.ERROR_PIVOT else "")
              + f", {saturated} saturated entries")
        results.append((code, saturated, words))

        # Feedback of the samples that this capture can take
        window = feedback[first : first + offset + 1100]
        base = SAMPLES + len(samples)
        samples += [((q & 0xFFF) << 12) | (i & 0xFFF) for i, q in window]
        memory[UPDATES + UPDATE_STRIDE * update] = [code, saturated, first, offset, base, len(window),
                                                    model.load_ratio, pivot_row] + words
    memory[SAMPLES] = samples

    path = os.path.join(HERE, name + ".hex")
    with open(path, "w") as handle:
        handle.write("// Generated by tests/cases/bench_vectors.py from the reference model; do not edit\n")
        for address in sorted(memory):
            handle.write(f"@{address:x}\n")
            for word in memory[address]:
                handle.write(f"{word & 0xFFFFFFFF:08x}\n")
    print(f"{name}: wrote {os.path.relpath(path, ROOT)}")
    return results


def write_schedules():
    """The solver's memory accesses, as cycle, write flag and address, for a solution and every abort.

    The schedule does not depend on the data beyond the outcome, so one system stands for each: a diagonal
    matrix that passes every check, the same below the energy floor, and for each row one whose pivot of
    that row alone fails.
    """
    words = [0] * dpd_model.MEMORY_WORDS
    for row in range(solver.TERMS):
        words[2 * solver.entry(row, row)] = 1 << 32
    outcomes = [("solution", words, solver.ONE, solver.ONE, solver.ERROR_NONE),
                ("energy floor", words, 0x40000000, solver.ONE, solver.ERROR_ENERGY_FLOOR)]
    for row in range(solver.TERMS):
        weak = list(words)
        weak[2 * solver.entry(row, row)] = 1 << 30
        outcomes.append((f"pivot of row {row}", weak, 0, builder.float_word(-1.0), solver.ERROR_PIVOT))
    memory = []
    for name, case_words, floor, ratio, expected in outcomes:
        code, pulse, accesses = solver_cycles.schedule(case_words, floor, ratio)
        assert code == expected, name
        block = [pulse, len(accesses)] + [(cycle << 8) | (write << 7) | address for cycle, address, write in accesses]
        assert len(block) <= SCHEDULE_WORDS
        memory += block + [0] * (SCHEDULE_WORDS - len(block))
        print(f"schedule of the {name}: pulse at cycle {pulse}, {len(accesses)} memory accesses")
    path = os.path.join(HERE, "solver_schedule.hex")
    with open(path, "w") as handle:
        handle.write("// Generated by tests/cases/bench_vectors.py from the reference model; do not edit\n")
        for word in memory:
            handle.write(f"{word:08x}\n")
    print(f"schedules: wrote {os.path.relpath(path, ROOT)}")


def main():
    write_schedules()

    # A 100 MHz carrier for the measured update, then a 5 MHz carrier for the update back to back with it
    workload = run_case("workload", length=4096, resume=2000, segment=56000,
                        carriers=[(0, 5e6, -14.0), (1800, 100e6, -14.0)], updates=[0, 2],
                        frame_period=1024, delay=6, seed=11)
    for code, saturated, _ in workload:
        assert code == 0 and saturated == 0, "an update aborted or saturated"
    assert workload[0][2] != workload[1][2]

    # Feedback at the basis terms' rounding edges, with a load whose product carries, then an update whose
    # pivots' reciprocals underflow, so that every coefficient is a signed zero
    solution = run_case("solver", length=4096, resume=2000, segment=1400,
                        carriers=[(0, 20e6, -14.0)], updates=[0, 0], frame_period=1024, delay=6, seed=26,
                        extreme_loads=(1,), edge_feedback=True, carry_loads=(0,))
    assert solution[0][0] == 0 and solution[1][0] == 0, "an update of the solver case aborted"
    assert not any(word & 0x7FFFFFFF for word in solution[1][2]), "the extreme load left a coefficient"

    # First pivots exactly at half a negative load and one step below it: the first passes the pivot test
    boundary = run_case("boundary", length=4096, resume=2000, segment=1400,
                        carriers=[(0, 20e6, -14.0)], updates=[0, 0], frame_period=1024, delay=6, seed=31,
                        boundary_loads={0: False, 1: True})
    assert boundary[1][0] == solver.ERROR_PIVOT, "the pivot below half the load did not abort"


if __name__ == "__main__":
    main()
