#!/usr/bin/env python3
"""Generate the actuator unit test vectors from the model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import actuator  # noqa: E402

# Bit fields of one vector word, least significant first
FIELDS = [
    ("rst", 1), ("tx_in_valid", 1), ("tx_in_frame", 1), ("tx_in_i", 14), ("tx_in_q", 14),
    ("bypass", 1), ("table_write", 1), ("table_write_end", 1), ("table_write_tap", 2),
    ("table_write_bank", 1), ("table_write_addr", 6), ("table_write_data", 28),
    ("swap_disarm", 1), ("swap_command", 1), ("table_busy", 1), ("check", 1), ("spare", 5),
    ("tx_out_valid", 1), ("tx_out_frame", 1), ("tx_out_i", 14), ("tx_out_q", 14),
    ("active_bank", 1), ("swap_armed", 1), ("act_wake", 1),
]
WORD_BITS = 128


def idle_inputs():
    return {
        "rst": 0, "tx_in_valid": 0, "tx_in_frame": 0, "tx_in_i": 0, "tx_in_q": 0,
        "bypass": 0, "table_write": 0, "table_write_end": 0, "table_write_tap": 0,
        "table_write_bank": 0, "table_write_addr": 0, "table_write_data": 0,
        "swap_disarm": 0, "swap_command": 0, "table_busy": 0,
    }


class Schedule:
    """Per-cycle inputs, built scenario by scenario."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.bypass = 1
        self.labels = []

    def extend_to(self, length):
        while len(self.cycles) < length:
            cycle = idle_inputs()
            cycle["bypass"] = self.bypass
            self.cycles.append(cycle)

    def at(self, index):
        self.extend_to(index + 1)
        return self.cycles[index]

    def now(self):
        return len(self.cycles)

    def label(self, text):
        self.labels.append((self.now(), text))

    def idle(self, count):
        self.extend_to(self.now() + count)

    def idle_after(self, cycle, count):
        self.extend_to(max(cycle, self.now()) + count)

    def reset(self, count):
        for _ in range(count):
            self.at(self.now())["rst"] = 1

    def set_bypass(self, value, start=None):
        self.bypass = value
        for cycle in self.cycles[self.now() if start is None else start:]:
            cycle["bypass"] = value

    def sample(self, index, sample_i, sample_q, frame=0):
        cycle = self.at(index)
        cycle["tx_in_valid"] = 1
        cycle["tx_in_frame"] = frame
        cycle["tx_in_i"] = sample_i
        cycle["tx_in_q"] = sample_q

    def stream(self, start, count, density=0.7, frame_rate=0.0, amplitude=8191):
        """Random samples with valid gaps from cycle start on."""
        index = start
        for _ in range(count):
            while self.rng.random() > density:
                index += 1
            sample_i = self.rng.randint(-amplitude - 1, amplitude)
            sample_q = self.rng.randint(-amplitude - 1, amplitude)
            frame = int(self.rng.random() < frame_rate)
            self.sample(index, sample_i, sample_q, frame)
            index += 1
        return index

    def write_tables(self, start, bank, tables, gap=0.0):
        """Every entry of one bank, tap by tap, then the end marker."""
        index = start
        self.at(index - 1)["table_busy"] = 1
        for tap in range(actuator.TAPS):
            for addr in range(actuator.BINS):
                while self.rng.random() < gap:
                    self.at(index)["table_busy"] = 1
                    index += 1
                cycle = self.at(index)
                cycle.update(table_write=1, table_write_tap=tap, table_write_bank=bank,
                             table_write_addr=addr, table_write_data=tables[tap][addr],
                             table_busy=1)
                index += 1
        cycle = self.at(index)
        cycle.update(table_write_end=1, table_busy=1)
        self.at(index + 1)["table_busy"] = 1
        return index + 2


def entry(gain_i, gain_q):
    return (gain_q & 0x3FFF) << 14 | (gain_i & 0x3FFF)


def random_tables(rng, style):
    tables = []
    for tap in range(actuator.TAPS):
        column = []
        for addr in range(actuator.BINS):
            if style == "full":
                column.append(rng.getrandbits(28))
            elif style == "extreme":
                column.append(entry(rng.choice([-8192, 8191, -8191]), rng.choice([-8192, 8191, 0])))
            else:
                unity = 4096 if tap == 0 else 0
                column.append(entry(unity + rng.randint(-600, 600) - addr * 8, rng.randint(-500, 500)))
        tables.append(column)
    return tables


def build_schedule(rng):
    plan = Schedule(rng)

    plan.label("reset and bypass stream")
    plan.reset(4)
    plan.idle(3)
    plan.set_bypass(1)
    plan.idle_after(plan.stream(plan.now(), 60, density=0.6, frame_rate=0.2), 12)

    plan.label("first tables into bank 1, swap by command")
    end = plan.write_tables(plan.now(), 1, random_tables(rng, "gentle"), gap=0.1)
    plan.stream(plan.now() + 5, 80, density=0.5)
    plan.idle_after(end, 14)
    plan.at(plan.now())["swap_command"] = 1
    plan.idle(3)

    plan.label("tables into bank 0 while streaming from bank 1")
    plan.set_bypass(0)
    start = plan.now()
    end = plan.write_tables(start, 0, random_tables(rng, "full"), gap=0.2)
    plan.stream(start, 150, density=0.6)
    plan.idle_after(end, 2)

    plan.label("command swap refused while samples are in flight")
    index = plan.stream(plan.now(), 20, density=0.8)
    for offset in range(0, 10):
        plan.at(index - 1 + offset)["swap_command"] = 1
    plan.idle(3)
    start = plan.now()
    plan.sample(start, 100, -100)
    plan.at(start)["swap_command"] = 1
    plan.at(start + 9)["swap_command"] = 1
    plan.idle(12)

    plan.label("frame swap to bank 0")
    index = plan.stream(plan.now(), 30, density=0.7, frame_rate=0.0)
    plan.sample(index + 1, 5000, -3000, frame=1)
    plan.stream(index + 2, 60, density=0.7, frame_rate=0.3)
    plan.idle(14)

    plan.label("build into bank 1 while streaming, then frame swap")
    start = plan.now()
    end = plan.write_tables(start + 3, 1, random_tables(rng, "gentle"), gap=0.05)
    index = plan.stream(start, 260, density=0.9, frame_rate=0.0)
    plan.sample(max(index, end) + 2, -4000, 4000, frame=1)
    plan.stream(max(index, end) + 3, 40, density=0.5, frame_rate=0.1)
    plan.idle(14)

    plan.label("disarm in the same cycle as a frame swap")
    end = plan.write_tables(plan.now(), 0, random_tables(rng, "full"), gap=0.0)
    plan.idle_after(end, 4)
    index = plan.stream(plan.now(), 10, density=0.8)
    plan.sample(index + 1, 1234, 4321, frame=1)
    plan.at(index + 1)["swap_disarm"] = 1
    plan.stream(index + 2, 40, density=0.8, frame_rate=0.3)
    plan.idle(14)
    end = plan.write_tables(plan.now(), 1, random_tables(rng, "gentle"), gap=0.1)
    plan.idle_after(end, 2)

    plan.label("disarm alone, then frames do not swap")
    plan.at(plan.now())["swap_disarm"] = 1
    plan.stream(plan.now() + 1, 40, density=0.8, frame_rate=0.5)
    plan.idle(14)
    end = plan.write_tables(plan.now(), 1, random_tables(rng, "gentle"), gap=0.0)
    plan.idle_after(end, 2)

    plan.label("end marker and disarm together")
    end = plan.write_tables(plan.now(), 1, random_tables(rng, "gentle"), gap=0.0)
    plan.at(end - 1)["swap_disarm"] = 1
    plan.idle_after(end, 2)
    end = plan.write_tables(plan.now(), 1, random_tables(rng, "gentle"), gap=0.0)
    plan.idle_after(end, 2)

    plan.label("command swap on an empty pipeline")
    plan.at(plan.now())["swap_command"] = 1
    plan.idle(2)
    plan.stream(plan.now(), 50, density=0.7)
    plan.idle(14)

    plan.label("full-scale and saturating samples")
    end = plan.write_tables(plan.now(), 0, random_tables(rng, "extreme"), gap=0.0)
    plan.idle_after(end, 2)
    plan.at(plan.now())["swap_command"] = 1
    plan.idle(2)
    for index in range(120):
        value_i = rng.choice([-8192, 8191, -8191, 0, rng.randint(-8192, 8191)])
        value_q = rng.choice([-8192, 8191, -8191, 0, rng.randint(-8192, 8191)])
        plan.sample(plan.now() + rng.randint(0, 1), value_i, value_q)
    plan.idle(14)

    plan.label("bypass toggled while streaming")
    start = plan.now()
    index = plan.stream(start, 80, density=0.8)
    for offset in range(start, index):
        plan.at(offset)["bypass"] = int((offset // 7) % 2 == 0)
    plan.idle(14)

    plan.label("reset with samples in flight and a swap armed")
    end = plan.write_tables(plan.now(), 1, random_tables(rng, "gentle"), gap=0.0)
    index = plan.stream(end, 20, density=1.0)
    plan.reset(3)
    plan.stream(plan.now(), 60, density=0.7, frame_rate=0.2)
    plan.idle(14)

    plan.label("long random stream after a frame swap to new tables")
    end = plan.write_tables(plan.now(), 1, random_tables(rng, "gentle"), gap=0.0)
    plan.idle_after(end, 2)
    plan.stream(plan.now(), 600, density=0.75, frame_rate=0.01)
    plan.idle(14)
    return plan


def pack(values):
    word = 0
    position = 0
    for name, width in FIELDS:
        word |= (values.get(name, 0) & ((1 << width) - 1)) << position
        position += width
    assert position <= WORD_BITS
    return word


def run_model(plan):
    model = actuator.Actuator()
    words = []
    checked = False
    events = {"frame swaps": 0, "command swaps": 0, "refused commands": 0,
              "swap with disarm": 0, "arms": 0, "saturated outputs": 0, "samples out": 0}
    for index, inputs in enumerate(plan.cycles):
        bank_before = model.active_bank
        armed_before = model.swap_armed
        try:
            seen = model.step(inputs)
        except ValueError as error:
            scenario = [text for start, text in plan.labels if start <= index][-1]
            raise SystemExit(f"cycle {index} ({scenario}): {error}")
        values = dict(inputs)
        values.update(seen)

        # Count the cases that the vectors reach
        if not inputs["rst"]:
            swapped = model.active_bank != bank_before
            if swapped and inputs["tx_in_valid"]:
                events["frame swaps"] += 1
            elif swapped:
                events["command swaps"] += 1
            elif inputs["swap_command"] and armed_before:
                events["refused commands"] += 1
            if swapped and inputs["swap_disarm"]:
                events["swap with disarm"] += 1
            if model.swap_armed and not armed_before:
                events["arms"] += 1
        if seen["tx_out_valid"]:
            events["samples out"] += 1
            if 8191 in (abs(seen["tx_out_i"]), abs(seen["tx_out_q"])) or -8192 in (seen["tx_out_i"], seen["tx_out_q"]):
                events["saturated outputs"] += 1
        # Judge outputs only once a reset edge has passed
        if inputs["rst"]:
            checked = True
        values["check"] = int(checked and not inputs["rst"])
        words.append(pack(values))
    for name, count in events.items():
        print(f"{name}: {count}")
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    output = os.path.normpath(os.path.join(HERE, "..", "..", "cases", "unit", "actuator", "vectors.hex"))
    parser.add_argument("--output", default=output)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    plan = build_schedule(rng)
    words = run_model(plan)
    with open(args.output, "w") as handle:
        handle.write(f"// Generated by tests/unit/actuator/gen_vectors.py --seed {args.seed}\n")
        handle.write("// One word a cycle; fields in gen_vectors.py\n")
        for start, text in plan.labels:
            handle.write(f"// cycle {start}: {text}\n")
        for word in words:
            handle.write(f"{word:032x}\n")
    print(f"wrote {len(words)} cycles to {args.output}")


if __name__ == "__main__":
    main()
