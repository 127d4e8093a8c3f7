# ------------------------------------------------------------------
# gf.py  GF(2^10) arithmetic and the BCH(1020,988) code constants
# ------------------------------------------------------------------

M = 10
FIELD_POLY = (1 << 10) | (1 << 3) | 1
ORDER = (1 << M) - 1
CODE_LENGTH = 1020
PARITY_BITS = 32
HALF = 510

# g(x) = x^32 + x^28 + x^25 + x^19 + x^18 + x^16 + x^14 + x^12 + x^10 + x^8 + x^6 + x^4 + x^3 + x^2 + x + 1
GENERATOR_TERMS = (32, 28, 25, 19, 18, 16, 14, 12, 10, 8, 6, 4, 3, 2, 1, 0)
GENERATOR = sum(1 << term for term in GENERATOR_TERMS)

EXP = [0] * (2 * ORDER)
LOG = [0] * (1 << M)

_value = 1
for _index in range(ORDER):
    EXP[_index] = _value
    LOG[_value] = _index
    _value <<= 1
    if _value & (1 << M):
        _value ^= FIELD_POLY
for _index in range(ORDER, 2 * ORDER):
    EXP[_index] = EXP[_index - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^10)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def power(degree):
    return EXP[degree % ORDER]


def square(a):
    return mul(a, a)


def poly_mod(value, modulus):
    modulus_degree = modulus.bit_length() - 1
    while value.bit_length() - 1 >= modulus_degree:
        value ^= modulus << (value.bit_length() - 1 - modulus_degree)
    return value
