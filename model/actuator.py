"""Bit-exact cycle model of the actuator."""

TAPS = 3
BANKS = 2
BINS = 64
LATENCY = 9


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def bin_index(sample_i, sample_q):
    """Number of j in 1..63 with I^2 + Q^2 >= j^2 * 2^14."""
    magnitude = sample_i * sample_i + sample_q * sample_q
    return sum(1 for j in range(1, BINS) if magnitude >= j * j << 14)


def gain_parts(entry):
    return signed(entry, 14), signed(entry >> 14, 14)


def predistort(samples, gains):
    """Output sample for taps [(i, q), ...] and their entries."""
    acc_i = 0
    acc_q = 0
    for (sample_i, sample_q), entry in zip(samples, gains):
        gain_i, gain_q = gain_parts(entry)
        acc_i += sample_i * gain_i - sample_q * gain_q
        acc_q += sample_i * gain_q + sample_q * gain_i
    return saturate((acc_i + 2048) >> 12, 14), saturate((acc_q + 2048) >> 12, 14)


class Actuator:
    """One call of step() is one core clock cycle.

    step() takes the port inputs of the cycle, returns the outputs seen in
    that cycle and then applies the rising edge at its end. Table entries
    never written are None, and reading one for a nonzero sample that is
    not bypassed raises, since the hardware would give an unknown output.
    """

    def __init__(self):
        self.tables = [[[None] * BINS for _ in range(BANKS)] for _ in range(TAPS)]
        self.reset()

    def reset(self):
        self.stages = [None] * (LATENCY + 1)
        self.delay_line = [(0, 0), (0, 0)]
        self.write_stage = None
        self.active_bank = 0
        self.swap_armed = 0

    def occupied(self, first, last):
        return any(self.stages[k] is not None for k in range(first, last + 1))

    def outputs(self, inputs):
        sample = self.stages[LATENCY]
        return {
            "tx_out_valid": int(sample is not None),
            "tx_out_frame": sample["frame"] if sample else 0,
            "tx_out_i": sample["out"][0] if sample else 0,
            "tx_out_q": sample["out"][1] if sample else 0,
            "active_bank": self.active_bank,
            "swap_armed": self.swap_armed,
            "act_wake": int(bool(inputs["tx_in_valid"]) or self.occupied(1, LATENCY - 1)),
        }

    def read_taps(self, sample):
        taps = [(sample["i"], sample["q"])] + self.delay_line
        gains = []
        for tap, (tap_i, tap_q) in enumerate(taps):
            entry = self.tables[tap][sample["bank"]][bin_index(tap_i, tap_q)]
            if entry is None:
                if (tap_i or tap_q) and not sample["bypass"]:
                    raise ValueError("sample reads an unwritten table entry")
                entry = 0
            gains.append(entry)
        if sample["bypass"]:
            sample["out"] = (sample["i"], sample["q"])
        else:
            sample["out"] = predistort(taps, gains)
        self.delay_line = [taps[0], taps[1]]

    def step(self, inputs):
        seen = self.outputs(inputs)
        if inputs.get("rst"):
            self.reset()
            return seen

        # Swap decision of this cycle
        entering = inputs["tx_in_valid"]
        frame_swap = entering and inputs["tx_in_frame"] and self.swap_armed
        command_swap = (inputs["swap_command"] and self.swap_armed and not entering
                        and not self.occupied(1, LATENCY))
        swap = frame_swap or command_swap
        bank = self.active_bank ^ int(bool(swap))

        # Check that a write misses every bank still to be read
        held = self.write_stage
        if held is not None and held["write"]:
            reading = [self.stages[k]["bank"] for k in range(1, 6) if self.stages[k] is not None]
            if held["bank"] == self.active_bank or held["bank"] in reading:
                raise ValueError("table write to a bank being read")

        # Advance the pipeline, reading the tables as a sample enters stage 4
        if self.stages[3] is not None:
            self.read_taps(self.stages[3])
        self.stages = [None] + [None] + self.stages[1:LATENCY]
        if entering:
            self.stages[1] = {
                "frame": inputs["tx_in_frame"],
                "i": inputs["tx_in_i"],
                "q": inputs["tx_in_q"],
                "bank": bank,
                "bypass": inputs["bypass"],
            }

        # Write stage W3, then the SRAM
        end_leaves = False
        if self.write_stage is not None:
            if held["write"]:
                self.tables[held["tap"]][held["bank"]][held["addr"]] = held["data"]
            end_leaves = bool(self.write_stage["end"])
        if inputs["table_write"] or inputs["table_write_end"]:
            self.write_stage = {
                "write": inputs["table_write"],
                "end": inputs["table_write_end"],
                "tap": inputs["table_write_tap"],
                "bank": inputs["table_write_bank"],
                "addr": inputs["table_write_addr"],
                "data": inputs["table_write_data"],
            }
        else:
            self.write_stage = None

        # Swap state; a clear wins over the end marker
        if swap:
            self.active_bank ^= 1
        if swap or inputs["swap_disarm"]:
            self.swap_armed = 0
        elif end_leaves:
            self.swap_armed = 1
        return seen
