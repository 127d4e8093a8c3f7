#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_vectors.py  stimulus and checks for the decode unit tests
# ------------------------------------------------------------------

import argparse
import random
import sys

import decode_reference as ref

LANES = 64


def random_degrees(rng, most):
    return rng.sample(range(ref.LAST_DEGREE + 1), rng.randint(0, most))


def random_word(rng):
    """Syndromes of 0 to 6 errors, or arbitrary ones."""
    if rng.random() < 0.8:
        return ref.syndrome_word(random_degrees(rng, 6))
    word = rng.getrandbits(31)
    for shift in (0, 10, 20):
        if rng.random() < 0.2:
            word &= ~(0x3FF << shift)
    return word


def read_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


# ------------------------------------------------------------------
# Field functions
# ------------------------------------------------------------------


def field_make(path, rng):
    """One line per case: left right times exponent, every left value first."""
    lefts = list(range(1 << ref.gf.M)) + [rng.getrandbits(ref.gf.M) for _ in range(4000)]
    with open(path, "w") as handle:
        for left in lefts:
            handle.write(f"{left:03x} {rng.getrandbits(ref.gf.M):03x} {rng.randrange(13)} {rng.randrange(5000)}\n")


def field_check(stimulus, results):
    cases = read_lines(stimulus)
    outputs = read_lines(results)
    if len(outputs) != len(cases) + 1:
        fail(f"field: {len(outputs)} result lines for {len(cases)} cases")
    for (left, right, times, exponent), observed in zip(cases, outputs):
        left = int(left, 16)
        right = int(right, 16)
        times = int(times)
        product = ref.mul(left, right)
        expected = (ref.square(left), ref.square_root(left), ref.frobenius(left, times), product, product,
                    ref.gf.power(int(exponent)))
        found = tuple(int(value, 16) for value in observed)
        if found != expected:
            fail(f"field: case {left:03x} {right:03x} {times} {exponent} gave {found}, expected {expected}")
    if outputs[-1] != ["products", "0"]:
        fail("field: exhaustive products " + " ".join(outputs[-1]))
    print(f"field: {len(cases)} cases match the model, every product matches the log table")


# ------------------------------------------------------------------
# Syndrome bank
# ------------------------------------------------------------------


def bank_make(path, rng):
    """One line per cycle: valid first last bits[4] powers[4] patch group mask read."""
    lines = []
    reads = []
    for row in range(4):
        beats = rng.choice((255, 40, 12))
        real = row == 0
        beat = 0
        while beat < beats:
            valid = rng.random() < 0.85 or beat == beats - 1
            bits = [rng.getrandbits(64) for _ in range(4)]
            if real:
                chosen = [rng.randrange(ref.LAST_DEGREE + 1) for _ in range(4)]
                powers = [ref.powers(degree) for degree in chosen]
            else:
                powers = [rng.getrandbits(30) for _ in range(4)]
            patch = rng.random() < 0.1 or (beat in (0, beats - 1) and valid and rng.random() < 0.5)
            group = rng.randrange(64)
            mask = rng.getrandbits(64)
            read = reads.pop(0) if reads else rng.randrange(64)
            first = int(valid and beat == 0)
            last = int(valid and beat == beats - 1)
            lines.append((int(valid), first, last, bits, powers, int(patch), group, mask, read))
            if valid:
                beat += 1
        order = list(range(64))
        rng.shuffle(order)
        reads += order
    while reads:
        read = reads.pop(0)
        lines.append((0, 0, 0, [0] * 4, [0] * 4, 0, 0, 0, read))
    with open(path, "w") as handle:
        for valid, first, last, bits, powers, patch, group, mask, read in lines:
            fields = [valid, first, last] + [f"{value:016x}" for value in bits] + [f"{value:08x}" for value in powers]
            fields += [patch, f"{group:02x}", f"{mask:016x}", f"{read:02x}"]
            handle.write(" ".join(str(field) for field in fields) + "\n")


def bank_check(stimulus, results):
    # Group q patches position 8q of the row before, at degree 1019 - q
    patch_table = [ref.powers(ref.LAST_DEGREE - group) for group in range(64)]
    sums = [0] * LANES
    hold = [None] * LANES
    loaded_next = False
    checked = 0
    rows = 0
    inputs = read_lines(stimulus)
    outputs = read_lines(results)
    if len(outputs) != len(inputs):
        fail(f"bank: {len(outputs)} result lines for {len(inputs)} cycles")
    for cycle, (fields, observed) in enumerate(zip(inputs, outputs)):
        valid, first, last = int(fields[0]), int(fields[1]), int(fields[2])
        bits = [int(value, 16) for value in fields[3:7]]
        powers = [int(value, 16) for value in fields[7:11]]
        patch, group, mask, read = int(fields[11]), int(fields[12], 16), int(fields[13], 16), int(fields[14], 16)
        hold_loaded, syndrome = int(observed[0]), int(observed[1], 16)

        # Outputs of this cycle come from the registers
        if hold_loaded != int(loaded_next):
            fail(f"bank: hold_loaded {hold_loaded} at cycle {cycle}")
        if hold[read] is not None:
            if syndrome != hold[read]:
                fail(f"bank: cycle {cycle} codeword {read} read {syndrome:08x}, expected {hold[read]:08x}")
            checked += 1

        # Clock edge
        following = []
        for lane in range(LANES):
            value = 0 if valid and first else sums[lane]
            if valid:
                for position in range(4):
                    if (bits[position] >> lane) & 1:
                        value ^= (1 << 30) | powers[position]
            if patch and (mask >> lane) & 1:
                value ^= (1 << 30) | patch_table[group]
            following.append(value)
        if valid and last:
            hold = list(following)
            rows += 1
        loaded_next = bool(valid and last)
        sums = following
    print(f"bank: {rows} rows, {checked} readouts match")


# ------------------------------------------------------------------
# Key-equation solver
# ------------------------------------------------------------------


def solver_make(path, rng):
    with open(path, "w") as handle:
        words = [random_word(rng) for _ in range(600)]
        words += [0, 1 << 30, 0x3FF << 20, (1 << 20), 1, 1 << 10]
        for word in words:
            handle.write(f"{word:08x}\n")


def solver_check(stimulus, results):
    words = [int(fields[0], 16) for fields in read_lines(stimulus)]
    outputs = read_lines(results)
    if len(outputs) != len(words):
        fail(f"solver: {len(outputs)} locators for {len(words)} loads")
    for index, (word, observed) in enumerate(zip(words, outputs)):
        s1, s3, s5, parity = ref.split_syndrome(word)
        expected = ref.sibm(s1, s3, s5) + (parity, int(word & 0x3FFFFFFF == 0))
        found = tuple(int(value, 16) for value in observed)
        if found != expected:
            fail(f"solver: load {index} syndromes {word:08x} gave {found}, expected {expected}")
    print(f"solver: {len(words)} locators match the recurrence")


# ------------------------------------------------------------------
# Root engine
# ------------------------------------------------------------------


def engine_cases(rng):
    import check_closed_form

    cases = []
    for lam, parity, clean in check_closed_form.cases(rng):
        cases.append((lam, parity, clean))
    rng.shuffle(cases)
    return cases[:3000]


def engine_make(path, rng):
    with open(path, "w") as handle:
        for lam, parity, clean in engine_cases(rng):
            handle.write(" ".join(f"{value:03x}" for value in lam) + f" {parity} {int(clean)}\n")


def compare_outcome(what, expected, observed):
    uncorrectable, degrees = expected
    count = 0 if uncorrectable else len(degrees)
    found_uncorrectable, found_count = observed[0], observed[1]
    found_degrees = observed[2:5]
    if found_uncorrectable != int(uncorrectable) or found_count != count:
        fail(f"{what}: uncorrectable {found_uncorrectable} count {found_count}, expected {int(uncorrectable)} {count} {degrees}")
    if sorted(found_degrees[:count]) != sorted(degrees) or any(found_degrees[count:]):
        fail(f"{what}: degrees {found_degrees}, expected {sorted(degrees)}")


def engine_check(stimulus, results):
    inputs = read_lines(stimulus)
    outputs = read_lines(results)
    if len(outputs) != len(inputs):
        fail(f"engine: {len(outputs)} outcomes for {len(inputs)} locators")
    flips = 0
    for index, (fields, observed) in enumerate(zip(inputs, outputs)):
        lam = tuple(int(value, 16) for value in fields[:4])
        parity, clean = int(fields[4]), int(fields[5])
        expected = ref.decide(lam, parity, bool(clean))
        values = [int(value, 16) for value in observed]
        compare_outcome(f"engine: locator {index} {lam} P={parity}", expected, values[1:])
        if values[0] != int(expected[0] or bool(expected[1])):
            fail(f"engine: locator {index} result flag {values[0]}")
        flips += bool(expected[1])
    print(f"engine: {len(inputs)} locators match the search ({flips} with flips)")


# ------------------------------------------------------------------
# Codeword decoder
# ------------------------------------------------------------------


def decoder_make(path, rng):
    """Rows of 64 syndrome words."""
    with open(path, "w") as handle:
        for row in range(5):
            for lane in range(LANES):
                if row == 0:
                    word = ref.syndrome_word(random_degrees(rng, 3))
                elif row == 4:
                    word = 0
                else:
                    word = random_word(rng)
                handle.write(f"{word:08x}\n")


def decoder_check(stimulus, results, engines):
    words = [int(fields[0], 16) for fields in read_lines(stimulus)]
    rows = [words[index:index + LANES] for index in range(0, len(words), LANES)]
    expected_rows = []
    for row in rows:
        entries = []
        for lane, word in enumerate(row):
            _, _, _, outcome = ref.decode_word(word)
            if outcome[0] or outcome[1]:
                entries.append((lane, outcome))
        expected_rows.append(entries)

    fixes = {}
    done = {}
    for fields in read_lines(results):
        if fields[0] == "F":
            row = int(fields[1])
            fixes.setdefault(row, []).append([int(value) for value in fields[2:]])
        elif fields[0] == "D":
            done[int(fields[1])] = int(fields[2])

    # The last row is started over a decode in progress, which is abandoned
    abandoned = len(rows) - 2
    limit = 192 + 30 if engines > 1 else 256 + 30
    for row, entries in enumerate(expected_rows):
        found = fixes.get(row, [])
        if row == abandoned:
            if row in done:
                fail(f"decoder: abandoned row {row} reported done")
            entries = entries[:len(found)]
        elif row not in done:
            fail(f"decoder: row {row} never done")
        elif row in (0, len(rows) - 1) and done[row] > limit:
            fail(f"decoder: row {row} took {done[row]} cycles")
        if len(found) != len(entries):
            fail(f"decoder: row {row} gave {len(found)} results, expected {len(entries)}")
        for (lane, outcome), observed in zip(entries, found):
            if observed[0] != lane:
                fail(f"decoder: row {row} result for codeword {observed[0]}, expected {lane}")
            compare_outcome(f"decoder: row {row} codeword {lane}", outcome, [observed[5], observed[1]] + observed[2:5])
    times = ", ".join(f"{done[row]}" for row in sorted(done))
    print(f"decoder ({engines} engines): {len(rows)} rows match, cycles from start to done {times}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=("field", "bank", "solver", "engine", "decoder"))
    parser.add_argument("action", choices=("make", "check"))
    parser.add_argument("stimulus")
    parser.add_argument("results", nargs="?")
    parser.add_argument("--engines", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    if arguments.action == "make":
        {"field": field_make, "bank": bank_make, "solver": solver_make, "engine": engine_make, "decoder": decoder_make}[arguments.unit](arguments.stimulus, rng)
    elif arguments.unit == "decoder":
        decoder_check(arguments.stimulus, arguments.results, arguments.engines)
    else:
        {"field": field_check, "bank": bank_check, "solver": solver_check, "engine": engine_check}[arguments.unit](arguments.stimulus, arguments.results)


if __name__ == "__main__":
    main()
