#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_closed_form.py  closed-form roots against a full search
# ------------------------------------------------------------------

import random
import sys

import decode_reference as ref


def lambda_from_roots(degrees, scale=1):
    """scale * prod (1 + alpha^D x), coefficients l0..l3."""
    lam = [scale, 0, 0, 0]
    for degree in degrees:
        root = ref.gf.power(degree)
        shifted = [0] + lam[:3]
        lam = [lam[i] ^ ref.mul(root, shifted[i]) for i in range(4)]
    return tuple(lam)


def cases(rng):
    # Lambdas of real patterns, one to six errors
    for _ in range(4000):
        count = rng.choice((1, 2, 3, 3, 4, 5, 6))
        degrees = rng.sample(range(ref.LAST_DEGREE + 1), count)
        word = ref.syndrome_word(degrees)
        lam, parity, zero, _ = ref.decode_word(word)
        yield lam, parity, zero

    # Random lambdas of every degree and both parities
    for _ in range(6000):
        lam = [rng.randrange(1024) for _ in range(4)]
        for index in range(rng.randrange(4), 3):
            if rng.random() < 0.5:
                lam[index + 1] = 0
        yield tuple(lam), rng.randrange(2), False

    # Root sets with a repeat, a root at 1020 to 1022 or at zero
    for _ in range(1500):
        count = rng.choice((1, 2, 3))
        degrees = [rng.randrange(ref.ORDER) for _ in range(count)]
        kind = rng.randrange(3)
        if kind == 0 and count > 1:
            degrees[1] = degrees[0]
        elif kind == 1:
            degrees[0] = rng.choice((1020, 1021, 1022))
        lam = lambda_from_roots(degrees, rng.randrange(1, 1024))
        if kind == 2:
            lam = (0,) + lam[:3]
        yield lam, len(degrees) % 2, False

    # Roots in one coset of the cube roots of unity, shifted or not
    for _ in range(1500):
        base = rng.randrange(1, 1024)
        shift = 0 if rng.random() < 0.5 else rng.randrange(1024)
        roots = [base ^ shift, ref.mul(base, ref.OMEGA) ^ shift, ref.mul(base, ref.mul(ref.OMEGA, ref.OMEGA)) ^ shift]
        if 0 in roots:
            continue
        degrees = [ref.gf.LOG[root] for root in roots]
        if rng.random() < 0.3:
            degrees = degrees[:2]
        yield lambda_from_roots(degrees, rng.randrange(1, 1024)), len(degrees) % 2, False

    # Degree-2 lambdas with A = 0 and degree 0
    for _ in range(300):
        l0 = rng.randrange(1, 1024)
        l1 = rng.randrange(1024)
        yield (l0, l1, ref.mul(ref.square(l1), ref.gf.inv(l0)), 0), 0, False
    yield (1, 0, 0, 0), 1, True
    yield (1, 0, 0, 0), 0, True
    yield (5, 0, 0, 0), 0, False
    yield (0, 0, 0, 0), 0, False


def main():
    rng = random.Random(20261220)
    checked = 0
    corrected = 0
    for lam, parity, zero in cases(rng):
        expected = ref.decide(lam, parity, zero)
        found = ref.closed_form(lam, parity, zero)
        if (found[0], sorted(found[1])) != (expected[0], sorted(expected[1])):
            print(f"MISMATCH lambda={lam} P={parity} zero={zero} search={expected} closed={found}")
            return 1
        checked += 1
        corrected += not expected[0] and bool(expected[1])
    print(f"closed form matches search on {checked} lambdas ({corrected} correctable)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
