# ------------------------------------------------------------------
# decoder.py  whole decoder at row level with registers
# ------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass

import numpy as np

import bch
from iteration import Iteration

ITERATIONS = 4
COUNTER_LIMIT = 0xFFFFFFFF

# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------

IDENTITY = 0x00
CONTROL = 0x01
FRAMING_ERRORS = 0x02
DROPPED_READS = 0x03
PARAMETERS = 0x04
CORRECTED_BITS = 0x10
UNCORRECTABLE = 0x14
DEADLINE_MISSES = 0x18

IDENTITY_VALUE = 0x46454331
CONTROL_RESET = 0x0000000F
CONTROL_MASK = 0x0000000F

CORE_RESET = "core_reset"
RX_RESET = "rx_reset"


@dataclass
class Beat:
    valid: bool = True
    sor: bool = False
    type: int = 0
    data: int = 0


@dataclass
class OutputRow:
    index: int
    first_entry: int
    beats: list
    alarm: bool
    row_break: bool
    data: np.ndarray


def config_write(address, value, tag=0):
    return Beat(valid=True, sor=False, type=1, data=(address & 0xFF) | (1 << 8) | ((tag & 0xFFFF) << 16) | ((value & COUNTER_LIMIT) << 32))


def config_read(address, tag=0):
    return Beat(valid=True, sor=False, type=1, data=(address & 0xFF) | ((tag & 0xFFFF) << 16))


def read_response(address, tag, value, unmapped=False):
    return (address & 0xFF) | (int(unmapped) << 9) | ((tag & 0xFFFF) << 16) | ((value & COUNTER_LIMIT) << 32)


def response_fields(response):
    return {
        "address": response & 0xFF,
        "unmapped": bool((response >> 9) & 1),
        "tag": (response >> 16) & 0xFFFF,
        "value": (response >> 32) & COUNTER_LIMIT,
    }


def row_beats(row):
    """Beats of one row for the input stream, start of row on beat 0."""
    return [Beat(valid=True, sor=index == 0, type=0, data=beat) for index, beat in enumerate(bch.row_to_beats(row))]


def as_entry(entry):
    if isinstance(entry, (Beat, str)):
        return entry
    valid, sor, beat_type, data = entry
    return Beat(bool(valid), bool(sor), int(beat_type), int(data))


# ------------------------------------------------------------------
# Decoder
# ------------------------------------------------------------------

class Decoder:
    """fec_decoder at row level.

    Every input entry is one core cycle at the ingress: a Beat (valid or
    idle) or a reset event between cycles.
    """

    WAIT = "wait"
    IDLE = "idle"
    ROW = "row"
    FILL = "fill"

    def __init__(self, root_engines=2, break_rule=True):
        self.root_engines = root_engines
        self.break_rule = break_rule
        self.output = []
        self.rows = []
        self.responses = []
        self.delivered = 0
        self.row_entries = []
        self.entries = 0
        self.iterations = [Iteration(break_rule, detail=False) for _ in range(ITERATIONS)]
        self.core_reset()

    # --------------------------------------------------------------
    # Resets
    # --------------------------------------------------------------

    def core_reset(self):
        for iteration in self.iterations:
            iteration.reset()
        self.control = CONTROL_RESET
        self.framing_errors = 0
        self.dropped_reads = 0
        self.corrected_bits = [0] * ITERATIONS
        self.uncorrectable = [0] * ITERATIONS
        self.deadline_misses = [0] * ITERATIONS
        self.pending_reports = []
        self.last_reports = deque(maxlen=bch.RING_ROWS + 1)
        self.state = self.WAIT
        self.break_pending = True
        self.row = []
        self.row_break = False
        self.row_entry = None
        self.fill_left = 0
        self.fill_credit = 0

    def rx_reset(self):
        if self.state == self.ROW:
            self.framing_errors = min(self.framing_errors + 1, COUNTER_LIMIT)
            self.start_fill(first_cycle=False)
        elif self.state != self.FILL:
            self.state = self.WAIT
        self.break_pending = True

    # --------------------------------------------------------------
    # Input
    # --------------------------------------------------------------

    def feed(self, entries):
        for entry in entries:
            self.step(entry)

    def step(self, entry):
        entry = as_entry(entry)
        if entry == CORE_RESET:
            self.core_reset()
            return
        if entry == RX_RESET:
            self.rx_reset()
            return

        number = self.entries
        self.entries += 1

        if entry.valid and entry.type == 1:
            self.configure(entry.data)
        row_beat = entry.valid and entry.type == 0

        if self.state == self.FILL:
            self.fill_cycle()
            return
        if not row_beat:
            return

        if self.state == self.WAIT:
            if entry.sor:
                self.start_row(entry, number)
        elif self.state == self.IDLE:
            if entry.sor:
                self.start_row(entry, number)
            else:
                self.framing_errors = min(self.framing_errors + 1, COUNTER_LIMIT)
                self.break_pending = True
                self.state = self.WAIT
        elif self.state == self.ROW:
            if entry.sor:
                # Early start of row: the new row is discarded whole, and
                # this cycle already carries the first filler beat.
                self.framing_errors = min(self.framing_errors + 1, COUNTER_LIMIT)
                self.break_pending = True
                self.start_fill(first_cycle=True)
            else:
                self.row.append(entry.data)
                if len(self.row) == bch.BEATS:
                    self.deliver(bch.beats_to_row(self.row), True)
                    self.state = self.IDLE

    def start_row(self, entry, number):
        self.row = [entry.data]
        self.row_break = self.break_pending
        self.break_pending = False
        self.row_entry = number
        self.state = self.ROW

    def start_fill(self, first_cycle):
        self.fill_left = bch.BEATS - len(self.row)
        self.fill_credit = 2
        self.state = self.FILL
        if first_cycle:
            self.fill_cycle()

    def fill_cycle(self):
        # One engine fills 9 beats in 11 cycles. The credit starts at 2 so
        # that the first cycle of a fill carries a beat.
        if self.root_engines == 1:
            self.fill_credit += 9
            if self.fill_credit < 11:
                return
            self.fill_credit -= 11
        self.fill_left -= 1
        if self.fill_left == 0:
            self.deliver(None, False)
            self.state = self.WAIT

    # --------------------------------------------------------------
    # Iterations and output stage
    # --------------------------------------------------------------

    def deliver(self, data, valid):
        index = self.delivered
        self.delivered += 1

        # Reports of the previous row reach the counters during this row.
        for iteration, report in self.pending_reports:
            self.count_report(iteration, report)
        self.pending_reports = []

        self.row_entries.append(self.row_entry)
        row_break = self.row_break
        reports = []
        for number, iteration in enumerate(self.iterations):
            enable = bool((self.control >> number) & 1)
            departing, report = iteration.push_row(data, valid, row_break, enable, index=index)
            reports.append(report)
            data, valid, row_break, index = departing.data, departing.valid, departing.row_break, departing.index
        self.pending_reports = list(enumerate(reports))
        self.last_reports.append(reports[-1])

        if valid:
            self.output_row(data, row_break, index)

    def output_row(self, data, row_break, index):
        history = list(self.last_reports)
        window = history[-(bch.RING_ROWS + 1) : -2]
        departing = window[0]
        later = window[1:]
        uncorrectable = any(report.uncorrectable > 0 for report in window)
        unchecked = not departing.enabled and any(not report.enabled for report in later)
        beats = bch.row_to_beats(data)[: bch.DATA_BEATS]
        row = OutputRow(index, self.row_entries[index], beats, uncorrectable or unchecked, row_break, data)
        self.rows.append(row)
        self.output.append(("row", row))

    def count_report(self, iteration, report):
        self.corrected_bits[iteration] = min(self.corrected_bits[iteration] + report.corrected, COUNTER_LIMIT)
        self.uncorrectable[iteration] = min(self.uncorrectable[iteration] + report.uncorrectable, COUNTER_LIMIT)
        self.deadline_misses[iteration] = min(self.deadline_misses[iteration] + int(report.late), COUNTER_LIMIT)

    # --------------------------------------------------------------
    # Configuration
    # --------------------------------------------------------------

    def configure(self, packet):
        address = packet & 0xFF
        write = bool((packet >> 8) & 1)
        tag = (packet >> 16) & 0xFFFF
        value = (packet >> 32) & COUNTER_LIMIT
        if write:
            self.write_register(address, value)
            return
        result = self.read_register(address)
        if result is None:
            response = read_response(address, tag, 0, unmapped=True)
        else:
            response = read_response(address, tag, result)
        self.responses.append(response)
        self.output.append(("response", response))

    def read_register(self, address):
        if address == IDENTITY:
            return IDENTITY_VALUE
        if address == CONTROL:
            return self.control
        if address == FRAMING_ERRORS:
            return self.framing_errors
        if address == DROPPED_READS:
            return self.dropped_reads
        if address == PARAMETERS:
            return self.root_engines
        for base, counters in self.counter_banks():
            if base <= address < base + ITERATIONS:
                return counters[address - base]
        return None

    def write_register(self, address, value):
        if address == CONTROL:
            self.control = value & CONTROL_MASK
        elif address == FRAMING_ERRORS:
            self.framing_errors = 0
        elif address == DROPPED_READS:
            self.dropped_reads = 0
        for base, counters in self.counter_banks():
            if base <= address < base + ITERATIONS:
                counters[address - base] = 0

    def counter_banks(self):
        return (
            (CORRECTED_BITS, self.corrected_bits),
            (UNCORRECTABLE, self.uncorrectable),
            (DEADLINE_MISSES, self.deadline_misses),
        )

    def register(self, address):
        """Register value as a read would return it now, None if not mapped."""
        return self.read_register(address)
