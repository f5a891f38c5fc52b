"""Table builder model: coefficients to the actuator's gain tables."""

import struct

BINS = 64
TAPS = 3
ENTRY_MIN = -8192
ENTRY_MAX = 8191
COEFFICIENT_MIN = -(1 << 23)
COEFFICIENT_MAX = (1 << 23) - 1


def round_half_away(numerator, shift):
    """Round numerator / 2^shift to the nearest integer, ties away from zero."""
    if shift <= 0:
        return numerator << -shift
    magnitude = (abs(numerator) + (1 << (shift - 1))) >> shift
    return -magnitude if numerator < 0 else magnitude


def fp32_to_q6_18(word):
    """Convert an FP32 word to a 24-bit Q6.18 integer."""
    sign = (word >> 31) & 1
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF

    # Read NaN as zero and infinity as the largest value
    if exponent == 0xFF:
        if fraction:
            return 0
        return COEFFICIENT_MIN if sign else COEFFICIENT_MAX

    # Scale the significand by 2^18
    if exponent == 0:
        significand = fraction
        power = -126 - 23 + 18
    else:
        significand = fraction | (1 << 23)
        power = exponent - 127 - 23 + 18
    value = round_half_away(-significand if sign else significand, -power)
    return max(COEFFICIENT_MIN, min(COEFFICIENT_MAX, value))


def r2_table():
    return [round_half_away((2 * b + 1) ** 2 << 16, 14) for b in range(BINS)]


def r4_table():
    return [round_half_away((2 * b + 1) ** 4 << 16, 28) for b in range(BINS)]


def build(words):
    """Evaluate 18 coefficient words into 192 entries.

    Returns the entries in write order as (tap, bin, data) and the number of
    saturated entries.
    """
    assert len(words) == 18
    coefficients = [fp32_to_q6_18(word) for word in words]
    r2 = r2_table()
    r4 = r4_table()
    entries = []
    saturated = 0
    for tap in range(TAPS):
        parts = []
        for part in range(2):
            first = coefficients[2 * (3 * tap) + part]
            third = coefficients[2 * (3 * tap + 1) + part]
            fifth = coefficients[2 * (3 * tap + 2) + part]
            parts.append((first, third, fifth))
        for bin_index in range(BINS):
            values = []
            clamped = False
            for first, third, fifth in parts:
                total = (first << 16) + third * r2[bin_index] + fifth * r4[bin_index]
                value = (total + (1 << 21)) >> 22
                if value < ENTRY_MIN or value > ENTRY_MAX:
                    clamped = True
                    value = max(ENTRY_MIN, min(ENTRY_MAX, value))
                values.append(value)
            data = ((values[1] & 0x3FFF) << 14) | (values[0] & 0x3FFF)
            entries.append((tap, bin_index, data))
            if clamped:
                saturated += 1
    return entries, saturated


def float_word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]
