# ------------------------------------------------------------------
# decode_reference.py  reference functions for the decode unit tests
# ------------------------------------------------------------------

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import gf  # noqa: E402

ORDER = gf.ORDER
LAST_DEGREE = gf.CODE_LENGTH - 1
OMEGA = gf.EXP[ORDER // 3]
EXP = np.array(gf.EXP, dtype=np.int64)
LOG = np.array(gf.LOG, dtype=np.int64)

# ------------------------------------------------------------------
# Field helpers
# ------------------------------------------------------------------


def mul(a, b):
    return gf.mul(a, b)


def square(a):
    return gf.mul(a, a)


def frobenius(a, times):
    for _ in range(times):
        a = square(a)
    return a


def square_root(a):
    return frobenius(a, gf.M - 1)


# ------------------------------------------------------------------
# Syndromes by direct evaluation
# ------------------------------------------------------------------


def powers(degree):
    """{alpha^5D, alpha^3D, alpha^D} packed as the bank's 30-bit power word."""
    return (gf.power(5 * degree) << 20) | (gf.power(3 * degree) << 10) | gf.power(degree)


def syndrome_word(degrees):
    """{P, S5, S3, S1} of a codeword whose ones sit at the given degrees."""
    word = 0
    for degree in degrees:
        word ^= (1 << 30) | powers(degree)
    return word


def split_syndrome(word):
    return word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF, (word >> 30) & 1


# ------------------------------------------------------------------
# Key-equation solver, exact recurrence
# ------------------------------------------------------------------


def sibm(s1, s3, s5):
    s2 = square(s1)
    s4 = square(s2)
    delta = [s1, s2, s3, s4, s5, 0, 0, 0, 0, 1, 0, 0]
    theta = list(delta)
    gamma = 1
    kappa = 0
    for _ in range(3):
        delta_zero = delta[0]
        updated = [mul(gamma, delta[i + 2]) ^ mul(delta_zero, theta[i + 1]) for i in range(10)] + [0, 0]
        if delta_zero != 0 and kappa >= 0:
            theta = delta[1:] + [0]
            gamma = delta_zero
            kappa = -kappa
        else:
            kappa += 2
        delta = updated

    # A non-zero delta_7 marks a locator of degree above 3, which the
    # solver passes on as zero
    if delta[7]:
        return (0, 0, 0, 0)
    return tuple(delta[3:7])


def lambda_degree(lam):
    nonzero = [index for index in range(4) if lam[index]]
    return nonzero[-1] if nonzero else -1


# ------------------------------------------------------------------
# Outcome by brute-force evaluation
# ------------------------------------------------------------------

_INVERSE_LOGS = (-np.arange(4)[:, None] * np.arange(LAST_DEGREE + 1)[None, :]) % ORDER


def roots_by_search(lam):
    value = np.zeros(LAST_DEGREE + 1, dtype=np.int64)
    for term in range(4):
        if lam[term]:
            value ^= EXP[(LOG[lam[term]] + _INVERSE_LOGS[term]) % ORDER]
    return np.flatnonzero(value == 0).tolist()


def decide(lam, parity, zero_syndrome):
    """(uncorrectable, degrees) for one codeword.

    A codeword with non-zero syndromes whose lambda has degree 0, or a
    zero lambda, is uncorrectable.
    """
    if zero_syndrome:
        return parity == 1, []
    degree = lambda_degree(lam)
    if degree < 1 or degree % 2 != parity:
        return True, []
    found = roots_by_search(lam)
    if len(found) != degree:
        return True, []
    return False, found


def decode_word(word):
    s1, s3, s5, parity = split_syndrome(word)
    lam = sibm(s1, s3, s5)
    zero = s1 == 0 and s3 == 0 and s5 == 0
    return lam, parity, zero, decide(lam, parity, zero)


# ------------------------------------------------------------------
# Closed form, step by step as the root engine computes it
# ------------------------------------------------------------------


def cubic_roots_table():
    """For c with three distinct roots of w^3 + w = c: two of them."""
    roots = {}
    for w in range(1 << gf.M):
        roots.setdefault(mul(square(w), w) ^ w, []).append(w)
    table = {}
    for c, found in roots.items():
        if len(found) == 3:
            table[c] = (min(found), sorted(found)[1])
    return table


CUBIC = cubic_roots_table()


def closed_form(lam, parity, zero_syndrome):
    if zero_syndrome:
        return parity == 1, []
    l0, l1, l2, l3 = lam
    degree = lambda_degree(lam)
    if degree < 1 or degree % 2 != parity or l0 == 0:
        return True, []

    # Reversed cubic in y = alpha^D: y = (l1 + v) / l0, v^3 + A v + E = 0
    a_term = square(l1) ^ mul(l0, l2)
    e_term = mul(l0, mul(l1, l2)) ^ mul(square(l0), l3)
    if a_term:
        # v = w / h with h = A^-1/2 = A^16 N^-1/2, N = A^33 in GF(2^5), so
        # y = (t + w) / q with t = l1 h and q = l0 h, and w^3 + w = E h^3
        norm = mul(a_term, frobenius(a_term, 5))
        scale = mul(frobenius(a_term, 4), square_root(gf.inv(norm)))
        shift = mul(l1, scale)
        base = mul(l0, scale)
        c_term = mul(mul(e_term, scale), square(scale))
        w_first, w_second = CUBIC.get(c_term, (0, 0))
        found = c_term in CUBIC
    else:
        cube_root = mul(mul(frobenius(e_term, 1), frobenius(e_term, 4)), mul(frobenius(e_term, 5), frobenius(e_term, 6)))
        shift = l1
        base = l0
        w_first = cube_root
        w_second = mul(cube_root, OMEGA)
        found = e_term != 0 and mul(square(cube_root), cube_root) == e_term

    # A degree-1 locator finds no cubic roots, so w = 0 and y = t / q
    candidates = [shift ^ w_first, shift ^ w_second, shift ^ w_first ^ w_second]
    if degree == 1:
        located = candidates[:1]
    else:
        if not found:
            return True, []
        located = [value for value in candidates if value]
        if len(located) != degree:
            return True, []

    degrees = [(gf.LOG[value] - gf.LOG[base]) % ORDER for value in located]
    if max(degrees) > LAST_DEGREE:
        return True, []
    return False, degrees
