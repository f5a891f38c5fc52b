"""Whole-block reference model of dpd, composed of the unit models.

The transmit path is modelled per valid sample, with the actuator model's
table layout and tap arithmetic. An update is modelled from the cycle records
that the capture sees, through the basis, correlation, solver and builder
models, to the tables of the idle bank.
"""

from model import actuator, builder, capture, correlation, solver

# Register reset values
CONTROL_RESET = 0x1
GAP_LIMIT_RESET = 16
CAPTURE_TIMEOUT_RESET = 4000
ENERGY_FLOOR_RESET = 0x37800000
LOAD_RATIO_RESET = 0x35800000

COEFFICIENT_WORDS = 18
MEMORY_WORDS = 128


class Dpd:
    """State seen at the ports and registers, one call per event.

    transmit() takes one valid input sample and returns its output sample.
    build() and update() act at once, as the hardware does by the time
    STATUS shows that they have ended.
    """

    def __init__(self):
        self.actuator = actuator.Actuator()
        self.reset()

    def reset(self):
        """Core reset: the tables keep their contents."""
        self.actuator.reset()
        self.bypass = 1
        self.capture_offset = 0
        self.gap_limit = GAP_LIMIT_RESET
        self.capture_timeout = CAPTURE_TIMEOUT_RESET
        self.energy_floor = ENERGY_FLOOR_RESET
        self.load_ratio = LOAD_RATIO_RESET
        self.coefficients = [0] * COEFFICIENT_WORDS
        self.saturated = 0
        self.error = 0

    @property
    def active_bank(self):
        return self.actuator.active_bank

    @property
    def armed(self):
        return self.actuator.swap_armed

    def table(self, bank):
        """Entries of one bank as [tap][bin]."""
        return [self.actuator.tables[tap][bank] for tap in range(actuator.TAPS)]

    def transmit(self, sample_i, sample_q, frame=0):
        """One valid input sample; returns (i, q) of its output."""
        if frame and self.actuator.swap_armed:
            self.actuator.active_bank ^= 1
            self.actuator.swap_armed = 0
        sample = {"i": sample_i, "q": sample_q, "bank": self.actuator.active_bank, "bypass": self.bypass}
        self.actuator.read_taps(sample)
        return sample["out"]

    def swap_command(self):
        """COMMAND.swap with no sample in the block."""
        if self.actuator.swap_armed:
            self.actuator.active_bank ^= 1
            self.actuator.swap_armed = 0

    def build(self, words=None):
        """COMMAND.build, or the build phase of an update: fill the idle bank and arm."""
        if words is not None:
            self.coefficients = list(words)
        entries, self.saturated = builder.build(self.coefficients)
        idle = self.actuator.active_bank ^ 1
        for tap, bin_index, data in entries:
            self.actuator.tables[tap][idle][bin_index] = data
        self.actuator.swap_armed = 1
        self.error = 0
        return self.saturated

    def fit(self, x, y):
        """Correlation and solution of one capture; returns (error, coefficient words)."""
        words = correlation.memory_words(x, y) + [0] * (MEMORY_WORDS - correlation.WORDS)
        return solver.solve(words, self.energy_floor, self.load_ratio)

    def update(self, records):
        """COMMAND.update, given the capture's cycle records.

        records holds (tx_valid, tx_i, tx_q, fb_valid, fb_i, fb_q) for each
        cycle from the one after the command reached the core. Returns the
        error code, the captured samples and the coefficient words. On an
        error the tables, coefficients, bank and armed state are unchanged.
        """
        code, _, x, y = capture.capture(records, self.capture_offset, self.gap_limit, self.capture_timeout)
        if code is None:
            raise ValueError("the records end before the capture does")
        if code != capture.ERROR_NONE:
            self.error = code
            return code, x, y, []
        code, words = self.fit(x, y)
        if code != solver.ERROR_NONE:
            self.error = code
            return code, x, y, []
        self.build(words)
        return code, x, y, words
