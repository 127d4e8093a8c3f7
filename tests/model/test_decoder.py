# ------------------------------------------------------------------
# test_decoder.py  framing, alarm, registers and resets
# ------------------------------------------------------------------

import numpy as np
import pytest

import decoder as model
from fec_model import (
    CORE_RESET,
    RX_RESET,
    Beat,
    Decoder,
    config_read,
    config_write,
    encode_rows,
    inject,
    response_fields,
    row_beats,
    row_to_beats,
)

IDLE = Beat(valid=False)


class Line:
    """Input entries with the line row of every start of row."""

    def __init__(self):
        self.entries = []
        self.beats = 0
        self.starts = {}

    def add(self, entries):
        for entry in entries:
            self.entries.append(entry)
            if isinstance(entry, Beat):
                self.beats += 1
        return self

    def rows(self, rows, first=0, last=None, lost_sor=(), cut=None):
        cut = cut or {}
        last = len(rows) if last is None else last
        for index in range(first, last):
            beats = row_beats(rows[index])[: cut.get(index, 255)]
            if index in lost_sor:
                beats[0] = Beat(valid=True, sor=False, type=0, data=beats[0].data)
            self.starts[self.beats] = index
            self.add(beats)
        return self

    def row_of(self, output_row):
        return self.starts[output_row.first_entry]


def line(rows, **options):
    return Line().rows(rows, **options).entries


def alarmed(decoder):
    return [row.index for row in decoder.rows if row.alarm]


def test_clean_stream_through_the_decoder():
    rows = encode_rows(60, seed=41)
    decoder = Decoder()
    decoder.feed(line(rows))
    assert [row.index for row in decoder.rows] == list(range(20))
    for row in decoder.rows:
        assert row.beats == row_to_beats(rows[row.index])[:239]
        assert row.first_entry == 255 * row.index
    assert alarmed(decoder) == list(range(7))
    assert decoder.register(model.FRAMING_ERRORS) == 0


def test_noisy_stream_is_corrected():
    rows = encode_rows(70, seed=42)
    noisy = inject(rows, 2e-3, seed=43)
    decoder = Decoder()
    decoder.feed(line(noisy))
    assert len(decoder.rows) == 30
    for row in decoder.rows:
        errors = int((row.data ^ rows[row.index]).sum())
        assert row.alarm or errors == 0
        if row.index >= 16:
            assert errors == 0 and not row.alarm
    corrected = sum(decoder.register(model.CORRECTED_BITS + number) for number in range(4))
    assert corrected > 0


def test_alarm_marks_seven_rows_after_an_invalid_row():
    # Row 20 is cut at beat 100 by the start of row 21, which is discarded whole.
    rows = encode_rows(80, seed=44)
    stream = Line().rows(rows, cut={20: 100})
    decoder = Decoder()
    decoder.feed(stream.entries)
    assert decoder.register(model.FRAMING_ERRORS) == 1
    delivered = [stream.row_of(row) for row in decoder.rows]
    assert delivered == list(range(20)) + list(range(22, 40))
    for row in decoder.rows:
        assert row.beats == row_to_beats(rows[stream.row_of(row)])[:239]
    assert alarmed(decoder) == list(range(7)) + list(range(21, 28))
    assert decoder.rows[20].row_break


@pytest.mark.parametrize("break_rule", [True, False])
def test_lost_start_of_row(break_rule):
    rows = encode_rows(80, seed=45)
    stream = Line().rows(rows, lost_sor={20})
    decoder = Decoder(break_rule=break_rule)
    decoder.feed(stream.entries)
    assert decoder.register(model.FRAMING_ERRORS) == 1
    delivered = [stream.row_of(row) for row in decoder.rows]
    assert delivered == list(range(20)) + list(range(21, 40))
    false_flips = sum(int((row.data ^ rows[stream.row_of(row)]).sum()) for row in decoder.rows)
    if break_rule:
        assert false_flips == 0
        assert alarmed(decoder) == list(range(7)) + list(range(20, 27))
    else:
        assert false_flips > 0


def test_alarm_after_core_reset():
    rows = encode_rows(100, seed=46)
    stream = Line().rows(rows, last=50).add([CORE_RESET]).rows(rows, first=50)
    decoder = Decoder()
    decoder.feed(stream.entries)
    delivered = [stream.row_of(row) for row in decoder.rows]
    assert delivered == list(range(10)) + list(range(50, 60))
    assert [row.alarm for row in decoder.rows[10:]] == [True] * 7 + [False] * 3


def test_long_row_stays_valid():
    rows = encode_rows(80, seed=47)
    extra = Beat(valid=True, sor=False, type=0, data=12345)
    stream = Line().rows(rows, last=32).add([extra]).rows(rows, first=32)
    decoder = Decoder()
    decoder.feed(stream.entries)
    assert decoder.register(model.FRAMING_ERRORS) == 1
    assert [stream.row_of(row) for row in decoder.rows] == list(range(40))
    assert all(row.beats == row_to_beats(rows[row.index])[:239] for row in decoder.rows)
    assert [row.row_break for row in decoder.rows[30:34]] == [False, False, True, False]
    assert alarmed(decoder) == list(range(7)) + list(range(32, 39))


def test_filler_boundary():
    # Row 20 is cut after 100 beats by a start of row, which already takes
    # the first of its 155 filler beats, so the fill ends 154 entries later.
    rows = encode_rows(40, seed=48)
    early = Beat(valid=True, sor=True, type=0, data=1)
    for gap, delivered in ((153, 38), (154, 39)):
        stream = Line().rows(rows, last=21, cut={20: 100}).add([early] + [IDLE] * gap).rows(rows, first=22)
        decoder = Decoder()
        decoder.feed(stream.entries)
        assert decoder.delivered == delivered
        assert decoder.register(model.FRAMING_ERRORS) == 1


def test_one_engine_fills_nine_beats_in_eleven_cycles():
    decoder = Decoder(root_engines=1)
    decoder.feed([Beat(valid=True, sor=True, type=0), Beat(valid=True, sor=True, type=0)])
    cycles = 1
    while decoder.delivered == 0:
        decoder.step(IDLE)
        cycles += 1
    assert cycles == 311

    decoder = Decoder(root_engines=2)
    decoder.feed([Beat(valid=True, sor=True, type=0), Beat(valid=True, sor=True, type=0)] + [IDLE] * 252)
    assert decoder.delivered == 0
    decoder.step(IDLE)
    assert decoder.delivered == 1


def test_receive_reset_mid_row():
    rows = encode_rows(90, seed=50)
    stream = Line().rows(rows, last=31, cut={30: 77}).add([RX_RESET] + [IDLE] * 200).rows(rows, first=32)
    decoder = Decoder()
    decoder.feed(stream.entries)
    assert decoder.register(model.FRAMING_ERRORS) == 1
    delivered = [stream.row_of(row) for row in decoder.rows]
    assert delivered == list(range(30)) + list(range(32, 50))
    for row in decoder.rows:
        assert row.beats == row_to_beats(rows[stream.row_of(row)])[:239]
    assert decoder.rows[30].row_break
    assert alarmed(decoder) == list(range(7)) + list(range(31, 38))


def test_receive_reset_between_rows_marks_a_break():
    rows = encode_rows(80, seed=51)
    stream = Line().rows(rows, last=30).add([RX_RESET]).rows(rows, first=30)
    decoder = Decoder()
    decoder.feed(stream.entries)
    assert decoder.register(model.FRAMING_ERRORS) == 0
    assert [stream.row_of(row) for row in decoder.rows] == list(range(40))
    assert [row.row_break for row in decoder.rows] == [True] + [False] * 29 + [True] + [False] * 9
    assert alarmed(decoder) == list(range(7)) + list(range(30, 37))


def test_registers():
    decoder = Decoder(root_engines=3)
    decoder.feed(
        [
            config_read(model.IDENTITY, tag=1),
            config_read(model.PARAMETERS, tag=2),
            config_read(model.CONTROL, tag=3),
            config_write(model.CONTROL, 0xFFFF0005),
            config_read(model.CONTROL, tag=4),
            config_write(model.IDENTITY, 0),
            config_read(model.IDENTITY, tag=5),
            config_read(0x30, tag=6),
            config_write(0x30, 7),
            config_read(model.DROPPED_READS, tag=0xFFFF),
        ]
    )
    fields = [response_fields(response) for response in decoder.responses]
    assert [field["tag"] for field in fields] == [1, 2, 3, 4, 5, 6, 0xFFFF]
    assert [field["value"] for field in fields] == [0x46454331, 3, 0xF, 0x5, 0x46454331, 0, 0]
    assert [field["unmapped"] for field in fields] == [False] * 5 + [True, False]
    assert [field["address"] for field in fields] == [0, 4, 1, 1, 0, 0x30, 3]
    assert decoder.responses[0] == 0x46454331 << 32 | 1 << 16


def test_counters_follow_the_reports():
    rows = encode_rows(50, seed=52)
    noisy = inject(rows, 3e-3, seed=53)
    decoder = Decoder()
    reports = [[] for _ in range(4)]
    original = [iteration.push_row for iteration in decoder.iterations]
    for number, iteration in enumerate(decoder.iterations):
        def push(*arguments, _push=original[number], _number=number, **keywords):
            departing, report = _push(*arguments, **keywords)
            reports[_number].append(report)
            return departing, report
        iteration.push_row = push
    decoder.feed(line(noisy[:49]))
    counted = [decoder.register(model.CORRECTED_BITS + number) for number in range(4)]
    assert counted == [sum(report.corrected for report in reports[number][:-1]) for number in range(4)]
    decoder.feed(line(noisy, first=49))
    counted = [decoder.register(model.UNCORRECTABLE + number) for number in range(4)]
    assert counted == [sum(report.uncorrectable for report in reports[number][:-1]) for number in range(4)]
    assert counted[0] > 0

    decoder.feed([config_write(model.CORRECTED_BITS, 0), config_read(model.CORRECTED_BITS, tag=9)])
    assert response_fields(decoder.responses[-1])["value"] == 0
    assert decoder.register(model.CORRECTED_BITS + 1) > 0

    decoder.corrected_bits[2] = 0xFFFFFFF0
    decoder.feed(line(noisy[:2]))
    decoder.count_report(2, reports[0][20])
    assert decoder.register(model.CORRECTED_BITS + 2) == 0xFFFFFFFF


def test_core_reset_returns_registers():
    rows = encode_rows(30, seed=54)
    decoder = Decoder()
    decoder.feed([config_write(model.CONTROL, 2)] + line(inject(rows, 3e-3, seed=55)))
    decoder.feed([CORE_RESET, config_read(model.CONTROL, tag=1), config_read(model.CORRECTED_BITS + 1, tag=2)])
    fields = [response_fields(response) for response in decoder.responses]
    assert [field["value"] for field in fields] == [0xF, 0]
    assert all(not valid for valid in decoder.iterations[0].valid)


def test_decode_enable_per_iteration():
    rows = encode_rows(60, seed=56)
    noisy = inject(rows, 1e-3, seed=57)
    decoder = Decoder()
    decoder.feed([config_write(model.CONTROL, 0b1010)] + line(noisy))
    assert decoder.register(model.CORRECTED_BITS + 0) == 0
    assert decoder.register(model.CORRECTED_BITS + 2) == 0
    assert decoder.register(model.CORRECTED_BITS + 1) > 0
    assert np.all([row.alarm for row in decoder.rows[:7]])
