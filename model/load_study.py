#!/usr/bin/env python3
"""Diagonal load study

Builds captures of band-limited carriers at 983.04 Msps through a memory
polynomial power amplifier, forms the basis terms and correlations with the
integer definitions of the specification, solves them with the bit-exact
solver model for a range of load ratios, and evaluates the gain tables with
the table builder's formula. It prints, for each load ratio, the aborts, the
largest table entry, the saturated entries and the fit error.
"""

import argparse
import math
import os
import sys

# Keep the linear algebra on one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import solver  # noqa: E402

SAMPLE_RATE = 983.04e6
SAMPLES = 1024
MASK64 = (1 << 64) - 1

# Power amplifier: memory polynomial, mild compression, gain normalized to one
AMPLIFIER = {
    (1, 0): 1.0,
    (3, 0): -0.12 + 0.03j,
    (5, 0): 0.015,
    (1, 1): 0.04 - 0.02j,
    (3, 1): -0.015,
    (1, 2): 0.01,
}


def carrier(bandwidth, level_dbfs, seed):
    """Complex Gaussian noise, flat over the bandwidth, at an RMS level in dBFS."""
    generator = np.random.default_rng(seed)
    length = 8 * SAMPLES
    spectrum = generator.normal(size=length) + 1j * generator.normal(size=length)
    frequencies = np.fft.fftfreq(length, 1.0 / SAMPLE_RATE)
    spectrum[np.abs(frequencies) > bandwidth / 2] = 0
    signal = np.fft.ifft(spectrum)[SAMPLES : 2 * SAMPLES]
    signal *= 10 ** (level_dbfs / 20) / np.sqrt(np.mean(np.abs(signal) ** 2))
    return signal


def amplify(signal):
    output = np.zeros_like(signal)
    for (order, delay), gain in AMPLIFIER.items():
        delayed = np.concatenate([np.zeros(delay, dtype=complex), signal[: len(signal) - delay]])
        output += gain * delayed * np.abs(delayed) ** (order - 1)
    return output


def quantize(signal, fraction_bits, total_bits):
    low = -(1 << (total_bits - 1))
    high = (1 << (total_bits - 1)) - 1
    real = np.clip(np.round(signal.real * 2**fraction_bits), low, high).astype(np.int64)
    imag = np.clip(np.round(signal.imag * 2**fraction_bits), low, high).astype(np.int64)
    return real, imag


def saturate18(value):
    return np.clip(value, -131072, 131071)


def basis_terms(feedback_real, feedback_imag):
    """Nine basis terms and their rows n = 2..1023, as the specification defines them."""
    magnitude2 = feedback_real * feedback_real + feedback_imag * feedback_imag
    magnitude4 = (magnitude2 * magnitude2 + (1 << 21)) >> 22
    orders = {
        1: (feedback_real << 5, feedback_imag << 5),
        3: (
            saturate18((feedback_real * magnitude2 + (1 << 16)) >> 17),
            saturate18((feedback_imag * magnitude2 + (1 << 16)) >> 17),
        ),
        5: (
            saturate18((feedback_real * magnitude4 + (1 << 16)) >> 17),
            saturate18((feedback_imag * magnitude4 + (1 << 16)) >> 17),
        ),
    }
    rows = np.arange(2, SAMPLES)
    real = np.zeros((len(rows), 9), dtype=np.int64)
    imag = np.zeros((len(rows), 9), dtype=np.int64)
    for delay in range(3):
        for order in (1, 3, 5):
            term = 3 * delay + (order - 1) // 2
            real[:, term] = orders[order][0][rows - delay]
            imag[:, term] = orders[order][1][rows - delay]
    return real, imag


def wrap48(value):
    value = int(value) & ((1 << 48) - 1)
    if value >> 47:
        value -= 1 << 48
    return value


def correlation_words(basis_real, basis_imag, target_real, target_imag):
    """The 128 words of the correlation memory (entries 0..53, then zeros)."""
    words = []
    for row in range(9):
        for column in range(row, 9):
            real = np.sum(basis_real[:, row] * basis_real[:, column] + basis_imag[:, row] * basis_imag[:, column])
            imag = np.sum(basis_real[:, row] * basis_imag[:, column] - basis_imag[:, row] * basis_real[:, column])
            words += [wrap48(real) & MASK64, wrap48(imag) & MASK64]
    for row in range(9):
        real = np.sum(basis_real[:, row] * target_real + basis_imag[:, row] * target_imag)
        imag = np.sum(basis_real[:, row] * target_imag - basis_imag[:, row] * target_real)
        words += [wrap48(real) & MASK64, wrap48(imag) & MASK64]
    return words + [0] * (128 - len(words))


def capture_words(bandwidth, level_dbfs, seed):
    """Correlation memory image and float basis for one capture."""
    transmit = carrier(bandwidth, level_dbfs, seed)
    transmit_real, transmit_imag = quantize(transmit, 13, 14)
    transmit = (transmit_real + 1j * transmit_imag) / 2**13
    feedback_real, feedback_imag = quantize(amplify(transmit), 11, 12)
    basis_real, basis_imag = basis_terms(feedback_real, feedback_imag)
    target_real = transmit_real[2:] << 3
    target_imag = transmit_imag[2:] << 3
    words = correlation_words(basis_real, basis_imag, target_real, target_imag)
    basis = (basis_real + 1j * basis_imag) / 2**16
    target = (target_real + 1j * target_imag) / 2**16
    return words, basis, target


# Table builder formula
def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def table_entries(coefficients):
    """Largest entry part and saturated count over the 192 entries."""
    fixed = []
    for word in coefficients:
        value = solver.to_float(word)
        if math.isnan(value):
            fixed.append(0)
            continue
        if math.isinf(value):
            fixed.append((1 << 23) - 1 if value > 0 else -(1 << 23))
            continue
        fixed.append(max(-(1 << 23), min((1 << 23) - 1, round_away(value * 2**18))))
    largest = 0
    saturated = 0
    for tap in range(3):
        for bin_index in range(64):
            radius2 = round_away(((bin_index + 0.5) / 64) ** 2 * 2**16)
            radius4 = round_away(((bin_index + 0.5) / 64) ** 4 * 2**16)
            clamped = False
            for part in range(2):
                total = (
                    fixed[2 * (3 * tap) + part] * 2**16
                    + fixed[2 * (3 * tap + 1) + part] * radius2
                    + fixed[2 * (3 * tap + 2) + part] * radius4
                )
                entry = (total + (1 << 21)) >> 22
                largest = max(largest, abs(entry))
                if entry < -8192 or entry > 8191:
                    clamped = True
            saturated += clamped
    return largest, saturated


def fit_error(basis, target, coefficients):
    values = np.array([complex(solver.to_float(coefficients[2 * j]), solver.to_float(coefficients[2 * j + 1])) for j in range(9)])
    residual = target - basis @ values
    return 10 * np.log10(np.sum(np.abs(residual) ** 2) / np.sum(np.abs(target) ** 2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seeds", type=int, default=2)
    arguments = parser.parse_args()

    bandwidths = [5e6, 10e6, 20e6, 100e6]
    levels = [-8.0, -11.0, -14.0, -17.0]
    ratios = [0, 2**-30, 2**-26, 2**-23, 2**-20, 2**-17, 2**-14, 2**-12, 2**-10, 2**-8]
    floor = 0x37800000

    captures = []
    for bandwidth in bandwidths:
        for level in levels:
            for seed in range(arguments.seeds):
                captures.append((bandwidth, level, seed, *capture_words(bandwidth, level, seed)))
    print(f"load study: {len(captures)} captures, {len(ratios)} load ratios")

    print(f"{'ratio':>10} {'aborts':>6} {'largest':>8} {'saturated':>9} {'worst fit dB':>12} {'narrow fit dB':>13}")
    for ratio in ratios:
        ratio_bits = solver.to_bits(ratio)
        aborts = 0
        largest = 0
        saturated = 0
        worst_fit = -math.inf
        narrow_fit = -math.inf
        for bandwidth, level, seed, words, basis, target in captures:
            code, coefficients = solver.solve(words, floor, ratio_bits)
            if code != solver.ERROR_NONE:
                aborts += 1
                continue
            entry_largest, entry_saturated = table_entries(coefficients)
            largest = max(largest, entry_largest)
            saturated += entry_saturated
            error = fit_error(basis, target, coefficients)
            worst_fit = max(worst_fit, error)
            if bandwidth <= 10e6:
                narrow_fit = max(narrow_fit, error)
        label = "0" if ratio == 0 else f"2^{int(math.log2(ratio))}"
        print(f"{label:>10} {aborts:>6} {largest:>8} {saturated:>9} {worst_fit:>12.1f} {narrow_fit:>13.1f}")


if __name__ == "__main__":
    main()
