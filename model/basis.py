"""Basis terms of the feedback samples."""

SAMPLES = 1024
TERMS = 9
TAPS = 3
ORDERS = 3

# Cycles from a stream sample to its basis row
LATENCY = 6


def sat18(value):
    return max(-131072, min(131071, value))


def sample_terms(yi, yq):
    """Orders 1, 3 and 5 of one feedback sample, as (i, q) pairs."""
    mag2 = yi * yi + yq * yq
    mag4 = (mag2 * mag2 + (1 << 21)) >> 22
    b1 = (yi << 5, yq << 5)
    b3 = (sat18((yi * mag2 + (1 << 16)) >> 17), sat18((yq * mag2 + (1 << 16)) >> 17))
    b5 = (sat18((yi * mag4 + (1 << 16)) >> 17), sat18((yq * mag4 + (1 << 16)) >> 17))
    return [b1, b3, b5]


def target(xi, xq):
    return (xi << 3, xq << 3)


def rows(x, y):
    """Basis row of every sample n = 0..1023.

    x and y are lists of (i, q) raw values. Each row is (terms, target,
    is_row), terms a list of nine (i, q) pairs, term 3m + (k-1)/2 for order k
    of sample n-m, zero where n-m < 0.
    """
    own = [sample_terms(yi, yq) for yi, yq in y]
    result = []
    for n in range(len(y)):
        terms = []
        for m in range(TAPS):
            for order in range(ORDERS):
                terms.append(own[n - m][order] if n - m >= 0 else (0, 0))
        result.append((terms, target(*x[n]), n >= TAPS - 1))
    return result
