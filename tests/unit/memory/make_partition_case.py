#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_partition_case.py  partition stimulus and expected results
# ------------------------------------------------------------------

import argparse
import os
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import numpy as np  # noqa: E402

import bch  # noqa: E402
import channel  # noqa: E402
import iteration  # noqa: E402


def location(text):
    row, position, lane = (int(value) for value in text.split(","))
    return row, position, lane


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write one partition test case.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rows", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ber", type=float, default=0.0)
    parser.add_argument("--error", type=location, action="append", default=[],
                        help="row,position,lane of one flipped bit")
    parser.add_argument("--three-per-lane", type=int, action="append", default=[],
                        help="row with three errors in every lane, so 192 flips")
    parser.add_argument("--invalid", type=int, action="append", default=[])
    parser.add_argument("--row-break", type=int, action="append", default=[])
    arguments = parser.parse_args()

    rows = bch.encode_rows(arguments.rows, seed=arguments.seed)
    noisy = channel.inject(rows, arguments.ber, seed=arguments.seed + 1) if arguments.ber else rows.copy()
    generator = np.random.default_rng(arguments.seed + 2)
    for row in arguments.three_per_lane:
        for lane in range(bch.LANES):
            for position in generator.choice(bch.POSITIONS, size=3, replace=False):
                arguments.error.append((row, int(position), lane))
    noisy = channel.inject_at(noisy, arguments.error)

    model = iteration.Iteration(detail=False)
    in_data = []
    in_flags = []
    out_data = []
    out_flags = []
    reports = []
    residual = []
    for index in range(arguments.rows):
        valid = index not in arguments.invalid
        row_break = index in arguments.row_break
        departing, report = model.push_row(noisy[index], valid=valid, row_break=row_break)

        in_data += bch.row_to_beats(noisy[index])
        in_flags += [int(row_break) << 1 | int(valid)] * bch.BEATS
        out_data += bch.row_to_beats(departing.data) if departing.valid else [0] * bch.BEATS
        out_flags += [int(departing.row_break) << 1 | int(departing.valid)] * bch.BEATS
        reports.append(int(report.late) << 16 | int(report.enabled) << 15
                       | report.uncorrectable << 8 | report.corrected)
        if departing.valid:
            original = rows[departing.index]
            residual.append(int(np.sum(departing.data != original)))

    os.makedirs(arguments.out, exist_ok=True)
    write_lines(os.path.join(arguments.out, "in_data.hex"), in_data, 32)
    write_lines(os.path.join(arguments.out, "in_flags.hex"), in_flags, 1)
    write_lines(os.path.join(arguments.out, "out_data.hex"), out_data, 32)
    write_lines(os.path.join(arguments.out, "out_flags.hex"), out_flags, 1)

    # Row r is reported at the end of row r + 1, so the last row is not
    write_lines(os.path.join(arguments.out, "reports.hex"), reports[:-1], 5)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write(f"rows {arguments.rows}\n")
        handle.write(f"corrected {[r & 0xFF for r in reports]}\n")
        handle.write(f"residual errors in departing rows {residual}\n")


if __name__ == "__main__":
    main()
