# ------------------------------------------------------------------
# test_iteration.py  one iteration at row level
# ------------------------------------------------------------------

import numpy as np

from fec_model import Iteration, encode_rows, inject_at


def run(iteration, rows, valid=None, row_break=None, decode_enable=True):
    departing = []
    reports = []
    for index, row in enumerate(rows):
        flag = True if valid is None else valid[index]
        mark = False if row_break is None else row_break[index]
        leaving, report = iteration.push_row(row, flag, mark, decode_enable)
        departing.append(leaving)
        reports.append(report)
    return departing, reports


def test_clean_rows_leave_ten_rows_later():
    rows = encode_rows(30, seed=31)
    departing, reports = run(Iteration(), rows)
    assert all(not row.valid and row.index is None for row in departing[:10])
    assert all(not row.data.any() for row in departing[:10])
    for number in range(10, 30):
        assert departing[number].index == number - 10
        assert departing[number].valid
        assert (departing[number].data == rows[number - 10]).all()
    assert [report.enabled for report in reports[:10]] == [False] * 8 + [True] * 2
    assert all(report.corrected == 0 and report.uncorrectable == 0 for report in reports)
    assert all(not report.late for report in reports)


def test_decode_enable_rule():
    rows = encode_rows(40, seed=32)
    valid = [True] * 40
    valid[15] = False
    row_break = [False] * 40
    row_break[30] = True
    _, reports = run(Iteration(), rows, valid, row_break)
    enabled = [report.enabled for report in reports]
    expected = [False] * 8 + [True] * 7 + [False] * 9 + [True] * 6 + [False] * 8 + [True] * 2
    assert enabled == expected

    _, reports = run(Iteration(break_rule=False), rows, valid, row_break)
    assert all(report.enabled for report in reports[30:39])


def test_invalid_row_leaves_with_zero_data():
    rows = encode_rows(25, seed=33)
    valid = [True] * 25
    valid[4] = [True] * 200 + [False] * 55
    departing, _ = run(Iteration(), rows, valid)
    assert not departing[14].valid
    assert not departing[14].data.any()
    assert departing[15].valid


def test_one_error_in_each_half_and_age():
    # Rows 0 to 7 are not decoded themselves, so row 8 alone corrects their bits.
    rows = encode_rows(30, seed=34)
    locations = [(8, 3, 9)]
    for older in range(8):
        step = 5 * older + 2
        position = 8 * step + 7 - older
        codeword = 3 * older + 1
        locations.append((older, position, (codeword - step) % 64))
    noisy = inject_at(rows, locations)
    departing, reports = run(Iteration(), noisy)
    for leaving in departing[10:]:
        assert (leaving.data == rows[leaving.index]).all()
    assert sorted(reports[8].flips) == sorted(locations)
    assert sum(report.corrected for report in reports) == len(locations)


def test_decode_disabled_by_configuration():
    rows = encode_rows(31, seed=35)
    noisy = inject_at(rows, [(20, 100, 7)])
    departing, reports = run(Iteration(), noisy, decode_enable=False)
    assert all(report.corrected == 0 and not report.flips for report in reports)
    assert [report.enabled for report in reports[8:]] == [True] * 23
    assert departing[30].index == 20
    assert (departing[30].data == noisy[20]).all()


def test_row_report_details():
    rows = encode_rows(20, seed=36)
    noisy = inject_at(rows, [(12, 0, 5), (12, 1, 5), (12, 2, 5), (12, 3, 5)])
    _, reports = run(Iteration(), noisy)
    report = reports[12]
    assert report.uncorrectable == 1
    assert report.codewords[5].status == "uncorrectable"
    assert report.codewords[4].status == "clean"


def test_four_errors_of_one_lane_are_corrected_by_the_next_row():
    # Four errors of lane 21, row 17, at positions 8q defeat codeword 21 of
    # row 17, and each lies alone in codeword 21 + q of row 18
    lane = 21
    steps = (3, 11, 30, 52)
    rows = encode_rows(40, seed=37)
    noisy = inject_at(rows, [(17, 8 * step, lane) for step in steps])
    departing, reports = run(Iteration(), noisy)
    assert reports[17].codewords[lane].status == "uncorrectable"
    assert reports[17].corrected == 0
    assert sorted(reports[18].flips) == [(17, 8 * step, lane) for step in steps]
    for codeword, result in enumerate(reports[18].codewords):
        expected = "corrected" if (codeword - lane) % 64 in steps else "clean"
        assert result.status == expected
    leaving = departing[27]
    assert leaving.index == 17
    assert np.array_equal(leaving.data, rows[17])
