"""Solver cycle schedule

Cycle-by-cycle model of the solver's sequencer: when each access of the
correlation memory is made and when the done or error pulse comes. It
follows the solver's order of operations and its pipeline, as described in
the specification's Solver section:

* conversion reads both words of an entry in two cycles and leaves two
  cycles for the write, so an entry takes four cycles;
* the sequencer issues one operation a cycle, a term reads u in one cycle
  and w in the next and issues its four products in four cycles;
* the memory read data is registered before use, so an operand read in
  cycle c reaches the multiplier operands three cycles later;
* the multiplier and the adder have three stages each, and an addend
  reaches the adder's input register eight cycles after its issue and
  leaves it eleven cycles after its issue;
* a combining add is issued only once both partial sums it reads have no
  add younger than four cycles;
* a result pair is written in the first cycle after its imaginary part
  leaves the adder in which the sequencer issues no read;
* rows, the load steps, the pivot test and each back-substitution step are
  separated by a barrier, which waits until every read, operation, write,
  the reciprocal and the coefficient port have finished;
* the reciprocal is a restoring division of 26 quotient bits, busy for 27
  cycles after the pivot leaves the adder;
* the coefficients are read one complex word every two cycles and each
  word goes to the coefficient port in two cycles.

Cycle 0 is the cycle in which ``solve_start`` is high. An access at cycle c
has its enable high at the macro pins in cycle c.
"""

from model import solver

TERMS = solver.TERMS
ENTRIES = solver.ENTRIES
UPPER = 64

# Operation pipeline
PIPE = 11
ADDER_ENTRY = 8
MULTIPLIER_OPERANDS = 3
SCOREBOARD = 3

# Reciprocal
QUOTIENT_BITS = 26

# Operation kinds
ADDEND = "addend"
COMBINE = "combine"
LOAD = "load"

# Result finishes
FINISH_NONE = 0
FINISH_REAL = 1
FINISH_IMAG = 2
FINISH_PIVOT = 3

DIAGONAL_WORDS = {solver.entry(row, row) for row in range(TERMS)}


def word(row, column):
    return solver.entry(row, column)


class Operation:
    def __init__(self, kind, dest=0, finish=FINISH_NONE, address=0):
        self.kind = kind
        self.dest = dest
        self.finish = finish
        self.address = address

    def writes_slot(self):
        return self.kind in (ADDEND, COMBINE)


class Schedule:
    """State of the sequencer and its pipelines, stepped one cycle at a time."""

    def __init__(self, floor_fail, pivot_fail_row):
        self.floor_fail = floor_fail
        self.pivot_fail_row = pivot_fail_row
        self.accesses = []
        self.pulse = None

        # Sequencer
        self.state = "convert"
        self.resume = None
        self.job_phase = "header"
        self.row = 0
        self.column = 0
        self.term = 0
        self.phase = 0
        self.combine_index = 0
        self.entry_index = 0
        self.load_step = 0
        self.real_slot = 0
        self.real_wrapped = False
        self.imag_slot = 0
        self.imag_wrapped = False
        self.slot_busy = [0] * 6

        # Pipelines
        self.operations = [None] * PIPE
        self.reads = [None, None]
        self.data = None
        self.converts = [None] * 4
        self.write_pending = False
        self.write_address = 0
        self.recip_busy = False
        self.recip_count = 0
        self.recip_finish = False
        self.pivot_check = False
        self.coefficient_write = False
        self.coefficient_second = False
        self.done = False
        self.error = False

    def pipeline_busy(self):
        return (self.data is not None or self.write_pending or self.recip_busy or self.pivot_check
                or self.coefficient_second or self.coefficient_write
                or any(operation is not None for operation in self.operations)
                or any(read is not None for read in self.reads)
                or any(convert is not None for convert in self.converts))

    # Job parameters
    def job_factor(self):
        return self.state == "factor"

    def job_scale(self):
        return self.state == "scale"

    def job_back(self):
        return self.state == "back"

    def job_diagonal(self):
        return self.job_factor() and self.column == self.row

    def job_has_terms(self):
        if self.job_factor():
            return self.row != 0
        return self.job_back() and self.column != TERMS - 1

    def job_address(self):
        if self.job_factor():
            return word(self.row, self.column)
        if self.job_scale():
            return UPPER + word(self.row, self.column)
        return UPPER + word(self.column, TERMS)

    def c0_address(self):
        if self.job_back():
            return UPPER + word(self.column, TERMS)
        return word(self.row, self.column)

    def u_address(self):
        if self.job_factor():
            return UPPER + word(self.term, self.row)
        return UPPER + word(self.column, self.term)

    def w_address(self):
        if self.job_factor():
            return word(self.term, self.column)
        return UPPER + word(self.term, TERMS)

    def step(self, cycle):
        """Advance one cycle; cycle is the sequencer cycle, 1 after solve_start."""
        bundle = None
        read = None
        nxt = {}
        job_end = False

        if self.state == "convert":
            nxt["phase"] = (self.phase + 1) % 4
            entry = self.entry_index
            if self.phase == 0:
                read = (2 * entry, ("convert", False, entry in DIAGONAL_WORDS, entry))
            elif self.phase == 1:
                read = (2 * entry + 1, ("convert", True, False, entry))
            elif self.phase == 3:
                nxt["entry_index"] = entry + 1
                if entry == ENTRIES - 1:
                    nxt["state"] = "wait"
                    nxt["resume"] = "floor"

        elif self.state == "wait":
            if not self.pipeline_busy():
                self.resume_after_wait(nxt)

        elif self.state == "load":
            bundle = Operation(LOAD)
            nxt["state"] = "wait"
            nxt["resume"] = "load"

        elif self.state in ("factor", "scale", "back"):
            diagonal = self.job_diagonal()
            has_terms = self.job_has_terms()
            if self.job_phase == "header":
                nxt["phase"] = (self.phase + 1) % 4
                alone = not has_terms and not diagonal
                address = self.job_address()
                if self.phase == 0:
                    bundle = Operation(ADDEND, 0, FINISH_REAL if alone else FINISH_NONE, address)
                    nxt.update(real_slot=1, real_wrapped=False, imag_slot=0, imag_wrapped=False)
                elif self.phase == 1:
                    read = (self.c0_address(), ("c0",))
                    bundle = Operation(ADDEND, 3, FINISH_IMAG if alone else FINISH_NONE, address)
                    nxt["imag_slot"] = 1
                elif self.phase == 2:
                    if diagonal:
                        bundle = Operation(ADDEND, 1, FINISH_NONE, address)
                        nxt["real_slot"] = 2
                else:
                    nxt["combine_index"] = 0
                    nxt["term"] = self.column + 1 if self.job_back() else 0
                    if has_terms:
                        nxt["job_phase"] = "terms"
                    elif diagonal:
                        nxt["job_phase"] = "combine"
                    else:
                        job_end = True
            elif self.job_phase == "terms":
                nxt["phase"] = (self.phase + 1) % 4
                address = self.job_address()
                if self.phase % 2 == 0:
                    bundle = Operation(ADDEND, self.real_slot, FINISH_NONE, address)
                    nxt["real_slot"] = 0 if self.real_slot == 2 else self.real_slot + 1
                    nxt["real_wrapped"] = self.real_wrapped or self.real_slot == 2
                else:
                    bundle = Operation(ADDEND, 3 + self.imag_slot, FINISH_NONE, address)
                    nxt["imag_slot"] = 0 if self.imag_slot == 2 else self.imag_slot + 1
                    nxt["imag_wrapped"] = self.imag_wrapped or self.imag_slot == 2
                if self.phase == 0:
                    read = (self.u_address(), ("u",))
                elif self.phase == 1:
                    read = (self.w_address(), ("w",))
                elif self.phase == 3:
                    nxt["term"] = self.term + 1
                    last = self.row - 1 if self.job_factor() else TERMS - 1
                    if self.term == last:
                        nxt["job_phase"] = "combine"
            else:
                dest, other = [(0, 1), (3, 4), (0, 2), (3, 5)][self.combine_index]
                if self.slot_busy[dest] == 0 and self.slot_busy[other] == 0:
                    finish = FINISH_NONE
                    if self.combine_index >= 2 or not has_terms:
                        if dest == 0:
                            finish = FINISH_PIVOT if diagonal else FINISH_REAL
                        else:
                            finish = FINISH_NONE if diagonal else FINISH_IMAG
                    bundle = Operation(COMBINE, dest, finish, self.job_address())
                    nxt["combine_index"] = (self.combine_index + 1) % 4
                    if self.combine_index == 3 or not has_terms:
                        job_end = True

        elif self.state == "output":
            nxt["phase"] = 1 - self.phase % 2
            if self.phase % 2 == 0:
                read = (UPPER + word(self.column, TERMS), ("coefficient",))
            else:
                nxt["column"] = self.column + 1
                if self.column == TERMS - 1:
                    nxt["state"] = "wait"
                    nxt["resume"] = "finish"

        elif self.state == "done":
            nxt["done"] = True
            nxt["state"] = "idle"

        elif self.state == "fail":
            nxt["error"] = True
            nxt["state"] = "idle"

        # Close the job and pick the next one
        if job_end:
            nxt["job_phase"] = "header"
            nxt["phase"] = 0
            if self.job_back() or self.column == TERMS:
                nxt["state"] = "wait"
                nxt["resume"] = "pivot" if self.job_factor() else ("row" if self.job_scale() else "back")
            else:
                nxt["column"] = self.column + 1

        # Memory port: reads first, the pending write in a free cycle
        write_now = self.write_pending and read is None
        if read is not None:
            self.accesses.append((cycle + 1, read[0], 0))
        elif write_now:
            self.accesses.append((cycle + 1, self.write_address, 1))

        self.clock(bundle, read, write_now, nxt)

    def resume_after_wait(self, nxt):
        if self.resume == "floor":
            if self.floor_fail:
                nxt["state"] = "fail"
            else:
                nxt["state"] = "load"
                nxt["load_step"] = 0
        elif self.resume == "load":
            if self.load_step == 2:
                nxt.update(state="factor", row=0, column=0, job_phase="header", phase=0)
            else:
                nxt.update(state="load", load_step=self.load_step + 1)
        elif self.resume == "pivot":
            if self.pivot_fail_row == self.row:
                nxt["state"] = "fail"
            else:
                nxt.update(state="scale", column=self.row + 1, job_phase="header", phase=0)
        elif self.resume == "row":
            nxt.update(job_phase="header", phase=0)
            if self.row == TERMS - 1:
                nxt.update(state="back", column=TERMS - 2)
            else:
                nxt.update(state="factor", row=self.row + 1, column=self.row + 1)
        elif self.resume == "back":
            nxt.update(job_phase="header", phase=0)
            if self.column == 0:
                nxt.update(state="output", column=0)
            else:
                nxt.update(state="back", column=self.column - 1)
        else:
            nxt["state"] = "done"

    def clock(self, bundle, read, write_now, nxt):
        """Load every register at the end of the cycle."""
        exit_operation = self.operations[PIPE - 1]
        finished_imag = exit_operation is not None and exit_operation.writes_slot() \
            and exit_operation.finish == FINISH_IMAG
        pivot_start = exit_operation is not None and exit_operation.writes_slot() \
            and exit_operation.finish == FINISH_PIVOT
        convert_out = self.converts[3]
        convert_diagonal = convert_out is not None and not convert_out[1] and convert_out[2]

        # Scoreboard
        for slot in range(6):
            if bundle is not None and bundle.writes_slot() and bundle.dest == slot:
                self.slot_busy[slot] = SCOREBOARD
            elif self.slot_busy[slot]:
                self.slot_busy[slot] -= 1

        # Operation pipeline; the diagonal sum of the conversion enters at the adder
        entering = Operation(ADDEND) if convert_diagonal else self.operations[ADDER_ENTRY - 1]
        self.operations = [bundle] + self.operations[:PIPE - 1]
        self.operations[ADDER_ENTRY] = entering

        # Result writes
        pending = self.write_pending and not write_now
        if finished_imag or (convert_out is not None and convert_out[1]):
            pending = True
        self.write_pending = pending
        if finished_imag:
            self.write_address = exit_operation.address
        if convert_out is not None and convert_out[1]:
            self.write_address = convert_out[3]

        # Reciprocal
        if pivot_start:
            self.recip_busy = True
            self.recip_finish = False
            self.recip_count = 0
        elif self.recip_busy and not self.recip_finish:
            if self.recip_count == QUOTIENT_BITS - 1:
                self.recip_finish = True
            self.recip_count += 1
        elif self.recip_finish:
            self.recip_busy = False
            self.recip_finish = False
        self.pivot_check = pivot_start

        # Coefficient port
        coefficient = self.data is not None and self.data[0] == "coefficient"
        self.coefficient_write = coefficient or self.coefficient_second
        self.coefficient_second = coefficient

        # Conversion and read pipelines
        self.converts = [self.data if self.data is not None and self.data[0] == "convert" else None] \
            + self.converts[:3]
        self.data = self.reads[1]
        self.reads = [read[1] if read is not None else None, self.reads[0]]

        # Sequencer registers
        self.done = nxt.pop("done", False)
        self.error = nxt.pop("error", False)
        for name, value in nxt.items():
            setattr(self, name, value)


def schedule(words, energy_floor, load_ratio, limit=10000):
    """Cycle schedule of one solution.

    Returns (code, pulse, accesses): the error code of the bit-exact model,
    the cycle of the done or error pulse and the memory accesses as
    (cycle, address, write). Cycles count from the one in which solve_start
    is high.
    """
    trace = {}
    code, _ = solver.solve(words, energy_floor, load_ratio, trace)
    floor_fail = code == solver.ERROR_ENERGY_FLOOR
    pivot_fail_row = len(trace["pivots"]) - 1 if code == solver.ERROR_PIVOT else None
    state = Schedule(floor_fail, pivot_fail_row)
    for cycle in range(1, limit):
        state.step(cycle)
        if state.done or state.error:
            return code, cycle + 1, state.accesses
    raise RuntimeError("the schedule did not end")


def solve_cycles():
    """Cycles from solve_start to solve_done of a solution that passes every check."""
    words = [0] * 128
    for row in range(TERMS):
        words[2 * solver.entry(row, row)] = 1 << 32
    code, pulse, _ = schedule(words, solver.ONE, solver.ONE)
    assert code == solver.ERROR_NONE
    return pulse


if __name__ == "__main__":
    print(f"solution: {solve_cycles()} cycles from solve_start to solve_done")
