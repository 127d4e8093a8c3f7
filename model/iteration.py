# ------------------------------------------------------------------
# iteration.py  one decoding iteration at row level
# ------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

import bch

FULL_COUNT = bch.REACH + 1


@dataclass
class Row:
    data: np.ndarray
    valid: bool
    row_break: bool
    index: int = None


@dataclass
class RowReport:
    index: int
    corrected: int = 0
    uncorrectable: int = 0
    enabled: bool = False
    late: bool = False
    flips: list = field(default_factory=list)
    codewords: list = field(default_factory=list)


def as_row_data(data):
    if data is None:
        return bch.new_row()
    if isinstance(data, np.ndarray) and data.shape == (bch.POSITIONS, bch.LANES):
        return data.astype(np.uint8, copy=True)
    return bch.beats_to_row(list(data))


def as_row_valid(valid):
    if isinstance(valid, (bool, int, np.bool_, np.integer)):
        return bool(valid)
    flags = list(valid)
    return len(flags) == bch.BEATS and all(bool(flag) for flag in flags)


class Iteration:
    """Ring of ten rows, decoding each row as it arrives."""

    def __init__(self, break_rule=True, detail=True):
        self.break_rule = break_rule
        self.detail = detail
        self.reset()

    def reset(self):
        self.ring = np.zeros((bch.RING_ROWS, bch.POSITIONS, bch.LANES), dtype=np.uint8)
        self.valid = [False] * bch.RING_ROWS
        self.row_break = [False] * bch.RING_ROWS
        self.index = [None] * bch.RING_ROWS
        self.count = 0
        self.arrived = 0

    def push_row(self, data=None, valid=True, row_break=False, decode_enable=True, index=None):
        """Store row n, decode it and return (departing row n - 10, report of row n).

        data is a [position, lane] bit array or 255 beats, valid a flag or one
        flag per beat.  index labels the row in reports and on departure and
        defaults to the count of rows pushed since the last reset.
        """
        number = self.arrived
        if index is None:
            index = number
        slot = number % bch.RING_ROWS
        row_valid = as_row_valid(valid)
        row_break = bool(row_break)

        # departing row
        departing_data = self.ring[slot].copy() if self.valid[slot] else bch.new_row()
        departing = Row(
            data=departing_data,
            valid=self.valid[slot],
            row_break=self.row_break[slot],
            index=self.index[slot],
        )

        # arriving row
        self.ring[slot] = as_row_data(data) if row_valid else 0
        self.valid[slot] = row_valid
        self.row_break[slot] = row_break
        self.index[slot] = index
        self.arrived += 1

        # consecutive valid rows
        if not row_valid:
            self.count = 0
        elif row_break and self.break_rule:
            self.count = 1
        else:
            self.count = min(self.count + 1, FULL_COUNT)

        report = RowReport(index=index, enabled=self.count == FULL_COUNT)
        if report.enabled and decode_enable:
            self.decode(number, report)
        return departing, report

    def decode(self, number, report):
        slots = (number - np.arange(bch.REACH + 1)) % bch.RING_ROWS
        bits = bch.INTERLEAVE.gather(self.ring, slots)
        results = bch.decode_codewords(bits)
        if self.detail:
            report.codewords = results

        for codeword, result in enumerate(results):
            if result.status == bch.UNCORRECTABLE:
                report.uncorrectable += 1
                continue
            for degree in result.degrees:
                age = bch.INTERLEAVE.age[codeword, degree]
                position = bch.INTERLEAVE.position[codeword, degree]
                lane = bch.INTERLEAVE.lane[codeword, degree]
                self.ring[slots[age], position, lane] ^= 1
                report.flips.append((self.index[slots[age]], int(position), int(lane)))
                report.corrected += 1
