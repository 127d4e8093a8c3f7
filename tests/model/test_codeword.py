# ------------------------------------------------------------------
# test_codeword.py  syndromes, SiBM and the decision table
# ------------------------------------------------------------------

import random

import numpy as np

import gf
from fec_model import decode_codewords, decode_syndromes, sibm, syndromes


def syndromes_of(degrees):
    s1 = s3 = s5 = 0
    for degree in degrees:
        s1 ^= gf.power(degree)
        s3 ^= gf.power(3 * degree)
        s5 ^= gf.power(5 * degree)
    return s1, s3, s5, len(degrees) % 2


def sibm_reference(s1, s3, s5):
    s2 = gf.mul(s1, s1)
    s4 = gf.mul(s2, s2)
    delta = [s1, s2, s3, s4, s5, 0, 0, 0, 0, 1]
    theta = list(delta)
    gamma = 1
    kappa = 0
    for _ in range(3):
        extended = delta + [0, 0]
        previous = theta + [0]
        updated = [gf.mul(gamma, extended[i + 2]) ^ gf.mul(delta[0], previous[i + 1]) for i in range(10)]
        if delta[0] != 0 and kappa >= 0:
            theta = extended[1:11]
            gamma = delta[0]
            kappa = -kappa
        else:
            kappa += 2
        delta = updated
    return tuple(delta[3:7])


def test_sibm_matches_the_scalar_recurrence():
    generator = random.Random(21)
    cases = [(generator.randrange(1024), generator.randrange(1024), generator.randrange(1024)) for _ in range(500)]
    cases += [(0, 0, 0), (0, 0, 9), (0, 4, 0), (1, 1, 1)]
    lambdas = sibm(*[np.array(column) for column in zip(*cases)])
    for case, lam in zip(cases, lambdas):
        assert tuple(int(value) for value in lam) == sibm_reference(*case)


def test_one_to_three_errors_are_located():
    generator = random.Random(22)
    patterns = [generator.sample(range(gf.CODE_LENGTH), generator.randint(1, 3)) for _ in range(3000)]
    columns = zip(*[syndromes_of(degrees) for degrees in patterns])
    results = decode_syndromes(*[np.array(column) for column in columns])
    for degrees, result in zip(patterns, results):
        assert result.status == "corrected"
        assert result.degree == len(degrees)
        assert sorted(result.degrees) == sorted(degrees)


def test_direct_evaluation_of_bits():
    bits = np.zeros((3, gf.CODE_LENGTH), dtype=np.uint8)
    bits[1, [0, 509, 1019]] = 1
    bits[2, [7, 800]] = 1
    s1, s3, s5, parity = syndromes(bits)
    assert (s1[0], s3[0], s5[0], parity[0]) == (0, 0, 0, 0)
    assert (s1[1], s3[1], s5[1], parity[1]) == syndromes_of([0, 509, 1019])
    results = decode_codewords(bits)
    assert [result.status for result in results] == ["clean", "corrected", "corrected"]
    assert sorted(results[2].degrees) == [7, 800]


def test_decision_table():
    (even_only,) = decode_syndromes(0, 0, 0, 1)
    assert even_only.status == "uncorrectable"

    # S1 = S3 = 0 with S5 set gives lambda = 1 + S5^2, which has no root
    for s5, parity in ((1, 0), (5, 0), (5, 1)):
        (constant,) = decode_syndromes(0, 0, s5, parity)
        assert constant.lam == (1 ^ gf.mul(s5, s5), 0, 0, 0)
        assert constant.degree <= 0
        assert constant.status == "uncorrectable"

    # a two-error syndrome with odd parity
    s1, s3, s5, _ = syndromes_of([3, 99])
    (wrong_parity,) = decode_syndromes(s1, s3, s5, 1)
    assert wrong_parity.degree == 2
    assert wrong_parity.status == "uncorrectable"

    # a root at alpha^-1021 is outside the codeword
    s1, s3, s5, parity = syndromes_of([1021])
    (outside,) = decode_syndromes(s1, s3, s5, parity)
    assert outside.degree == 1
    assert outside.status == "uncorrectable"


def test_locator_above_degree_three_is_uncorrectable():
    # five errors with S3 = S1^3 and odd parity truncate to 1 + S1 x
    s1, s3, s5, parity = syndromes_of([56, 142, 307, 321, 397])
    assert s3 == gf.mul(gf.mul(s1, s1), s1)
    (five,) = decode_syndromes(s1, s3, s5, parity)
    assert sibm(s1, s3, s5, terms=5)[4] != 0
    assert five.degree == 4
    assert five.status == "uncorrectable"
    assert five.degrees == []

    generator = random.Random(24)
    s1 = np.array([generator.randrange(1, 1024) for _ in range(500)])
    s3 = np.array([gf.mul(gf.mul(int(value), int(value)), int(value)) for value in s1])
    s5 = np.array([gf.power(5 * gf.LOG[int(value)]) ^ generator.randrange(1, 1024) for value in s1])
    results = decode_syndromes(s1, s3, s5, np.ones(500, dtype=np.int64))
    assert all(result.degree == 4 and result.status == "uncorrectable" for result in results)

    patterns = [generator.sample(range(gf.CODE_LENGTH), generator.randint(1, 3)) for _ in range(3000)]
    columns = [np.array(column) for column in zip(*[syndromes_of(degrees) for degrees in patterns])]
    assert not sibm(*columns[:3], terms=5)[:, 4].any()


def test_four_errors_are_detected():
    generator = random.Random(23)
    patterns = [generator.sample(range(gf.CODE_LENGTH), 4) for _ in range(1000)]
    columns = zip(*[syndromes_of(degrees) for degrees in patterns])
    results = decode_syndromes(*[np.array(column) for column in columns])
    assert all(result.status == "uncorrectable" for result in results)
