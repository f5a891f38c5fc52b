"""Correlation matrix and cross vector of the basis rows."""

from model import basis

ENTRIES = 54
MATRIX_ENTRIES = 45
WORDS = 2 * ENTRIES


def wrap48(value):
    value &= (1 << 48) - 1
    return value - (1 << 48) if value >> 47 else value


def entry_operands(entry):
    """(i, j) of an entry; j = 9 stands for the target."""
    index = 0
    for i in range(basis.TERMS):
        for j in range(i, basis.TERMS):
            if index == entry:
                return i, j
            index += 1
    return entry - MATRIX_ENTRIES, basis.TERMS


def passes(lanes):
    return -(-ENTRIES // lanes)


def done_cycles(lanes):
    """Cycles from corr_start, given with stream_start, to corr_done."""
    return passes(lanes) * 1024 + 14 + 2 * lanes


def entries(x, y):
    """The 54 entries as (re, im) 48-bit accumulator values."""
    rows = basis.rows(x, y)
    result = []
    for entry in range(ENTRIES):
        i, j = entry_operands(entry)
        re = 0
        im = 0
        for terms, tgt, is_row in rows:
            if not is_row:
                continue
            ai, aq = terms[i]
            bi, bq = tgt if j == basis.TERMS else terms[j]
            re += ai * bi + aq * bq
            im += ai * bq - aq * bi
        result.append((wrap48(re), wrap48(im)))
    return result


def memory_words(x, y):
    """Words 0..107 of the correlation memory, as 64-bit unsigned values."""
    words = []
    for re, im in entries(x, y):
        words.append(re & ((1 << 64) - 1))
        words.append(im & ((1 << 64) - 1))
    return words
