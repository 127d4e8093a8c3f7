#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_access_table.py  ring read plan checker
# ------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gf  # noqa: E402

ROW_BEATS = 255
LAST_BEAT = ROW_BEATS - 1
RING_ROWS = 10
POSITIONS = 510
RECENT_BEATS = range(191, ROW_BEATS)


def pair(row, word):
    return (row + word) % RING_ROWS


def read_csv(path, faults):
    entries = collections.defaultdict(list)
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    lines = [line for line in lines if line and not line.startswith("#")]
    header = lines[0].split(",")
    for number, line in enumerate(lines[1:], start=2):
        fields = dict(zip(header, line.split(",")))
        try:
            beat = int(fields["beat"])
            low = (int(fields["low_row"]), int(fields["low_word"]))
            high = (int(fields["high_row"]), int(fields["high_word"]))
        except (KeyError, ValueError):
            faults.append(f"line {number}: cannot parse '{line}'")
            continue
        entries[beat].append((low, high))
    return entries


def needed_words(side):
    """Words of rows n-1 to n-8 that row n reads for its upper half."""
    words = collections.Counter()
    for position in range(POSITIONS):
        if position % 2 == side:
            words[(1 + position % 8, position // 2)] += 1
    return words


def check_plan(entries, faults):
    for beat in range(ROW_BEATS):
        if len(entries.get(beat, [])) != 1:
            faults.append(f"beat {beat}: {len(entries.get(beat, []))} entries")
    for beat in entries:
        if not 0 <= beat <= LAST_BEAT:
            faults.append(f"beat {beat}: outside the row")

    # Collisions, for every row value modulo ten
    for beat, plans in sorted(entries.items()):
        for low, high in plans:
            for row in range(RING_ROWS, 2 * RING_ROWS):
                arriving = pair(row, beat)
                if beat == LAST_BEAT:
                    departing = pair(row - 9, 0)
                else:
                    departing = pair(row - 10, beat + 1)
                for side, (offset, word) in (("low", low), ("high", high)):
                    read = pair(row - offset, word)
                    if read == arriving:
                        faults.append(f"beat {beat}, row n = {row}: {side} read of "
                                      f"row n-{offset} word {word} meets the arriving "
                                      f"write in pair {read}")
                    if read == departing:
                        faults.append(f"beat {beat}, row n = {row}: {side} read of "
                                      f"row n-{offset} word {word} meets the departing "
                                      f"read in pair {read}")

    # Coverage of the upper half, exactly once
    for side, name in ((0, "low"), (1, "high")):
        read = collections.Counter()
        for plans in entries.values():
            for plan in plans:
                read[plan[side]] += 1
        needed = needed_words(side)
        for word in sorted(set(read) | set(needed)):
            if read[word] != needed[word]:
                faults.append(f"{name} macro: row n-{word[0]} word {word[1]} read "
                              f"{read[word]} times, needed {needed[word]}")

    # Row n-1 words with p mod 8 = 0 are read last
    for beat, plans in sorted(entries.items()):
        for (offset, word), _ in plans:
            if (offset == 1) != (beat in RECENT_BEATS):
                faults.append(f"beat {beat}: low read of row n-{offset} word {word} "
                              "breaks the rule that row n-1 is read at beats 191 to 254")


def upper_degrees():
    """Degree of each upper-half position, counted down from 1019.

    Rows n - 1 to n - 8 follow each other, and each gives its positions
    (p mod 8 = j for row n - 1 - j) in increasing order of p.
    """
    degrees = {}
    degree = 1019
    for offset in range(8):
        for position in range(offset, POSITIONS, 8):
            degrees[position] = degree
            degree -= 1
    return degrees


def powers(degree):
    return ((gf.power(5 * degree) << 20)
            | (gf.power(3 * degree) << 10)
            | gf.power(degree))


def check_rtl(entries, folder, faults):
    def read(name):
        with open(os.path.join(folder, name)) as handle:
            return handle.read()

    reads = {int(b): tuple(int(v) for v in values) for b, *values in re.findall(
        r"8'd(\d+)\s*: reads = \{4'd(\d+), 8'd(\d+)\s*, 4'd(\d+), 8'd(\d+)\s*\};",
        read("access_table.sv"))}
    starts = {int(b): tuple(int(v) for v in values) for b, *values in re.findall(
        r"START_READS_(\d+) = \{4'd(\d+), 8'd(\d+)\s*, 4'd(\d+), 8'd(\d+)\s*\};",
        read("access_start_pkg.sv"))}
    beat_powers = {int(b): (int(low, 16), int(high, 16)) for b, low, high in re.findall(
        r"8'd(\d+)\s*: powers = \{30'h([0-9a-f]+), 30'h([0-9a-f]+)\};",
        read("upper_power_table.sv"))}
    recent = {int(g): int(b) for g, b in re.findall(
        r"6'd(\d+)\s*: beat_offset = 6'd(\d+);", read("recent_read_table.sv"))}

    degrees = upper_degrees()
    for beat in range(ROW_BEATS):
        plans = entries.get(beat, [])
        if len(plans) != 1:
            continue
        (low_row, low_word), (high_row, high_word) = plans[0]
        expected = (pair(-low_row, low_word), low_word, pair(-high_row, high_word), high_word)
        if reads.get(beat) != expected:
            faults.append(f"RTL beat {beat}: reads {reads.get(beat)}, table gives {expected}")
        if beat in starts and starts[beat] != expected:
            faults.append(f"RTL beat {beat}: reset reads {starts[beat]}, table gives {expected}")
        expected = (powers(degrees[2 * low_word]), powers(degrees[2 * high_word + 1]))
        if beat_powers.get(beat) != expected:
            faults.append(f"RTL beat {beat}: powers differ from the table's degrees")
        if low_row == 1 and recent.get(low_word // 4) != beat - RECENT_BEATS[0]:
            faults.append(f"RTL group {low_word // 4}: recent beat "
                          f"{recent.get(low_word // 4)}, table gives {beat - RECENT_BEATS[0]}")
    if sorted(starts) != [0, 1, 2]:
        faults.append(f"RTL reset reads cover beats {sorted(starts)}, expected 0 to 2")


def main():
    parser = argparse.ArgumentParser(description="Check the ring read plan.")
    parser.add_argument("table", nargs="?", default=os.path.join(
        REPOSITORY, "tests", "cases", "access_table.csv"))
    parser.add_argument("--rtl", help="also compare the generated RTL in this folder with the table")
    arguments = parser.parse_args()

    faults = []
    entries = read_csv(arguments.table, faults)
    check_plan(entries, faults)
    if arguments.rtl:
        check_rtl(entries, arguments.rtl, faults)

    for fault in faults[:50]:
        print(f"FAULT {fault}")
    if len(faults) > 50:
        print(f"FAULT ... {len(faults) - 50} more")
    if faults:
        print(f"{arguments.table}: {len(faults)} faults")
        return 1
    print(f"{arguments.table}: no fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
