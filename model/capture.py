"""Capture of transmit and feedback samples, cycle by cycle."""

SAMPLES = 1024

ERROR_NONE = 0
ERROR_TX_GAP = 1
ERROR_FB_GAP = 2
ERROR_TIMEOUT = 3

# Cycles from the pins' last sample cycle to the done or error pulse
PULSE_LATENCY = 2

# Cycles from stream_start to the first stream sample
STREAM_LATENCY = 3


def capture(cycles, offset, gap_limit, timeout):
    """Run one capture.

    cycles holds one (tx_valid, tx_i, tx_q, fb_valid, fb_i, fb_q) record for
    each cycle at the unit's pins, from the cycle after capture_start on
    (cycle 1). Returns (code, cycle, x, y): the error code, the cycle in which
    the capture ended or failed, and the captured samples as (i, q) lists.
    The done or error pulse follows in cycle + PULSE_LATENCY.

    Feedback is counted only from x(0)'s cycle on, the cycle of the first
    valid transmit sample. A gap is counted on each side from that side's
    first counted sample (a skipped feedback sample counts) until the side has
    its 1,024 samples, and fails in the cycle in which the side has been low
    for more than gap_limit cycles. The capture fails on time in cycle timeout if it has not ended by
    then. Of several causes in one cycle the lowest code is given.
    """
    x = []
    y = []
    skipped = 0
    fb_started = False
    tx_gap = 0
    fb_gap = 0
    for cycle, record in enumerate(cycles, start=1):
        tx_valid, tx_i, tx_q, fb_valid, fb_i, fb_q = record
        code = ERROR_NONE

        # Transmit side
        if len(x) < SAMPLES:
            if tx_valid:
                x.append((tx_i, tx_q))
                tx_gap = 0
            elif x:
                tx_gap += 1
                if tx_gap > gap_limit:
                    code = ERROR_TX_GAP

        # Feedback side from x(0) on, skipped samples included in the gap count
        if x and len(y) < SAMPLES:
            if fb_valid:
                fb_started = True
                fb_gap = 0
                if skipped < offset:
                    skipped += 1
                else:
                    y.append((fb_i, fb_q))
            elif fb_started:
                fb_gap += 1
                if fb_gap > gap_limit and code == ERROR_NONE:
                    code = ERROR_FB_GAP

        # End or fail
        if code != ERROR_NONE:
            return code, cycle, x, y
        if len(x) == SAMPLES and len(y) == SAMPLES:
            return ERROR_NONE, cycle, x, y
        if cycle >= timeout:
            return ERROR_TIMEOUT, cycle, x, y
    return None, len(cycles), x, y


def stream(x, y, passes):
    """Stream order: (n, x(n), y(n), last) for every pass, one sample a cycle."""
    result = []
    for _ in range(passes):
        for n in range(SAMPLES):
            result.append((n, x[n], y[n], n == SAMPLES - 1))
    return result


def memory_words(samples):
    """Words of the two memories of one side: two samples a word, {q, i} sign-extended to 16 bits each."""
    def pack(sample):
        i, q = sample
        return ((q & 0xFFFF) << 16) | (i & 0xFFFF)

    words = []
    for word in range(SAMPLES // 2):
        words.append((pack(samples[2 * word + 1]) << 32) | pack(samples[2 * word]))
    return words[:SAMPLES // 4], words[SAMPLES // 4:]
