# ------------------------------------------------------------------
# bch.py  CI-BCH interleave, encoder and codeword decoding
# ------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

import gf

# ------------------------------------------------------------------
# Row format
# ------------------------------------------------------------------

LANES = 64
POSITIONS = 510
ROW_BITS = POSITIONS * LANES
BEATS = 255
BEAT_BITS = 128
PARITY_BEATS = 16
DATA_BEATS = BEATS - PARITY_BEATS
FIRST_PARITY_POSITION = POSITIONS - gf.PARITY_BITS
REACH = 8
RING_ROWS = 10

EXP = np.array(gf.EXP, dtype=np.int64)
LOG = np.array(gf.LOG, dtype=np.int64)


def new_row():
    return np.zeros((POSITIONS, LANES), dtype=np.uint8)


def row_to_beats(row):
    flat = np.asarray(row, dtype=np.uint8).reshape(BEATS, BEAT_BITS)
    packed = np.packbits(flat, axis=1, bitorder="little")
    return [int.from_bytes(beat.tobytes(), "little") for beat in packed]


def beats_to_row(beats):
    if len(beats) != BEATS:
        raise ValueError(f"a row has {BEATS} beats, got {len(beats)}")
    raw = b"".join(int(beat).to_bytes(16, "little") for beat in beats)
    bits = np.unpackbits(np.frombuffer(raw, dtype=np.uint8), bitorder="little")
    return bits.reshape(POSITIONS, LANES).copy()


# ------------------------------------------------------------------
# Codeword membership
# ------------------------------------------------------------------

# Upper half, after the CI-BCH thesis (section 2.2 and its Figure 4
# example). Codeword c of row n takes from row n - 1 - j the positions
# p = 8q + j, each from lane (c - q) mod 64, so the bits of one source
# codeword go to distinct later codewords. The bits are ordered by source
# row from degree 1019 down, and within a row by q: 64 bits from each of
# rows n - 1 to n - 6, then 63 from each of rows n - 7 and n - 8. So bit
# (p, lane c) of row m is in codeword (c + q) mod 64 of row m + 1 + j at
# degree 1019 - (64j + q) for j = 0 to 6 and 1019 - (447 + q) for j = 7.
UPPER_COUNTS = [len(range(offset, POSITIONS, REACH)) for offset in range(REACH)]
UPPER_STARTS = np.cumsum([0] + UPPER_COUNTS[:-1])


def upper_degree(position):
    """Degree of bit `position` in the upper half of its later codeword."""
    position = np.asarray(position)
    return gf.CODE_LENGTH - 1 - UPPER_STARTS[position % REACH] - position // REACH


class Interleave:
    """Where each degree of each codeword of row n is stored.

    Codeword c of row n takes degree D from row n - age[c, D], position
    position[c, D], lane lane[c, D].  In the upper half the lane is
    (c - position // 8) mod 64.
    """

    def __init__(self):
        degree = np.arange(gf.CODE_LENGTH)
        lower = degree < gf.HALF
        upper_position = np.zeros(gf.HALF, dtype=np.int64)
        upper_position[upper_degree(np.arange(POSITIONS)) - gf.HALF] = np.arange(POSITIONS)
        position = np.where(lower, gf.HALF - 1 - degree, upper_position[np.maximum(degree - gf.HALF, 0)])
        age = np.where(lower, 0, 1 + position % REACH)
        self.age = np.broadcast_to(age, (LANES, gf.CODE_LENGTH)).copy()
        self.position = np.broadcast_to(position, (LANES, gf.CODE_LENGTH)).copy()
        shift = np.where(lower, 0, position // REACH)
        self.lane = (np.arange(LANES)[:, None] - shift[None, :]) % LANES
        self.offset = self.position * LANES + self.lane
        self.indices = {}

    def gather(self, rows_by_age, slots=None):
        """Codeword bits [c, D] of row n, where rows_by_age[slots[a]] is row n - a."""
        slots = tuple(range(REACH + 1)) if slots is None else tuple(int(slot) for slot in slots)
        if slots not in self.indices:
            self.indices[slots] = np.array(slots)[self.age] * ROW_BITS + self.offset
        flat = np.ascontiguousarray(rows_by_age).reshape(-1)
        return np.take(flat, self.indices[slots])

    def upper_codeword(self, position, lane):
        """Age, codeword and degree of the later codeword that holds bit (position, lane)."""
        return 1 + position % REACH, (lane + position // REACH) % LANES, upper_degree(position)


INTERLEAVE = Interleave()

# ------------------------------------------------------------------
# Syndrome and parity tables
# ------------------------------------------------------------------

# One packed word per degree: S1 in [9:0], S3 in [19:10], S5 in [29:20], P in [30].
_degrees = np.arange(gf.CODE_LENGTH)
SYNDROME_TERMS = (
    EXP[_degrees % gf.ORDER]
    | (EXP[(3 * _degrees) % gf.ORDER] << 10)
    | (EXP[(5 * _degrees) % gf.ORDER] << 20)
    | (1 << 30)
).astype(np.uint64)

REMAINDERS = np.array(
    [gf.poly_mod(1 << degree, gf.GENERATOR) for degree in range(gf.CODE_LENGTH)],
    dtype=np.uint64,
)


def syndromes(codeword_bits):
    """S1, S3, S5 and P of each codeword (rows of a [codeword, degree] bit array)."""
    bits = np.asarray(codeword_bits, dtype=np.uint64)
    packed = np.bitwise_xor.reduce(bits * SYNDROME_TERMS, axis=-1)
    s1 = (packed & 0x3FF).astype(np.int64)
    s3 = ((packed >> 10) & 0x3FF).astype(np.int64)
    s5 = ((packed >> 20) & 0x3FF).astype(np.int64)
    parity = ((packed >> 30) & 1).astype(np.int64)
    return s1, s3, s5, parity


def parity_bits(codeword_bits):
    """Remainder of degrees 32 to 1019 modulo g(x), one 32-bit value per codeword."""
    bits = np.asarray(codeword_bits, dtype=np.uint64).copy()
    bits[..., : gf.PARITY_BITS] = 0
    return np.bitwise_xor.reduce(bits * REMAINDERS, axis=-1)


# ------------------------------------------------------------------
# Encoder
# ------------------------------------------------------------------

class Encoder:
    """Systematic encoder for a stream of rows.

    The stream starts from eight all-zero rows before its first row.
    """

    def __init__(self):
        self.history = np.zeros((REACH + 1, POSITIONS, LANES), dtype=np.uint8)

    def encode(self, information):
        """Fill the parity positions 478..509 of one row, given positions 0..477."""
        row = new_row()
        row[:FIRST_PARITY_POSITION] = np.asarray(information, dtype=np.uint8)[:FIRST_PARITY_POSITION]
        self.history = np.roll(self.history, 1, axis=0)
        self.history[0] = row
        parity = parity_bits(INTERLEAVE.gather(self.history))

        # degree D is position 509 - D
        degree = np.arange(gf.PARITY_BITS, dtype=np.uint64)
        parity_matrix = ((parity[None, :] >> degree[:, None]) & 1).astype(np.uint8)
        row[POSITIONS - 1 - np.arange(gf.PARITY_BITS)] = parity_matrix
        self.history[0] = row
        return row


def encode_rows(count, seed=0):
    """Encoded rows [row, position, lane] with random information bits."""
    generator = np.random.default_rng(seed)
    encoder = Encoder()
    rows = np.zeros((count, POSITIONS, LANES), dtype=np.uint8)
    for index in range(count):
        information = generator.integers(0, 2, size=(FIRST_PARITY_POSITION, LANES), dtype=np.uint8)
        rows[index] = encoder.encode(information)
    return rows


def stream_codewords(rows, index):
    """Codeword bits of row `index` of a stream, with zero rows before the stream."""
    rows_by_age = np.zeros((REACH + 1, POSITIONS, LANES), dtype=np.uint8)
    for age in range(REACH + 1):
        if index - age >= 0:
            rows_by_age[age] = rows[index - age]
    return INTERLEAVE.gather(rows_by_age)


# ------------------------------------------------------------------
# Key-equation solver and decision
# ------------------------------------------------------------------

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def _multiply(a, b):
    product = EXP[LOG[a] + LOG[b]]
    return np.where((a == 0) | (b == 0), 0, product)


def sibm(s1, s3, s5, terms=4):
    """Lambda coefficients [..., terms] from the SiBM recurrence of three iterations.

    Works on scalars or arrays of syndromes.  With terms=5 the last entry is
    delta_7, the x^4 coefficient, which is zero for every pattern of three or
    fewer errors.
    """
    s1 = np.asarray(s1, dtype=np.int64)
    s3 = np.asarray(s3, dtype=np.int64)
    s5 = np.asarray(s5, dtype=np.int64)
    shape = np.broadcast(s1, s3, s5).shape
    s2 = _multiply(s1, s1)
    s4 = _multiply(s2, s2)

    # delta and theta carry two zero entries beyond index 9
    delta = np.zeros(shape + (12,), dtype=np.int64)
    delta[..., 0] = s1
    delta[..., 1] = s2
    delta[..., 2] = s3
    delta[..., 3] = s4
    delta[..., 4] = s5
    delta[..., 9] = 1
    theta = delta.copy()
    gamma = np.ones(shape, dtype=np.int64)
    kappa = np.zeros(shape, dtype=np.int64)

    for _ in range(3):
        delta_zero = delta[..., 0].copy()
        updated = np.zeros_like(delta)
        updated[..., :10] = (
            _multiply(gamma[..., None], delta[..., 2:12])
            ^ _multiply(delta_zero[..., None], theta[..., 1:11])
        )
        swap = (delta_zero != 0) & (kappa >= 0)
        shifted = np.zeros_like(delta)
        shifted[..., :10] = delta[..., 1:11]
        theta = np.where(swap[..., None], shifted, theta)
        gamma = np.where(swap, delta_zero, gamma)
        kappa = np.where(swap, -kappa, kappa + 2)
        delta = updated

    return delta[..., 3 : 3 + terms]


# alpha^(-i D) for i = 0..3 and D = 0..1019
_INVERSE_LOGS = (-np.arange(4)[:, None] * np.arange(gf.CODE_LENGTH)[None, :]) % gf.ORDER


def evaluate_at_roots(lambdas):
    """lambda(alpha^-D) for D = 0..1019, one row per lambda."""
    lambdas = np.asarray(lambdas, dtype=np.int64).reshape(-1, 4)
    value = np.zeros((lambdas.shape[0], gf.CODE_LENGTH), dtype=np.int64)
    for term in range(4):
        coefficient = lambdas[:, term : term + 1]
        product = EXP[LOG[coefficient] + _INVERSE_LOGS[term][None, :]]
        value ^= np.where(coefficient == 0, 0, product)
    return value


def lambda_degree(lambdas):
    """Highest non-zero coefficient index, -1 for a zero lambda."""
    lambdas = np.asarray(lambdas)
    nonzero = lambdas != 0
    highest = lambdas.shape[-1] - 1 - np.argmax(nonzero[..., ::-1], axis=-1)
    return np.where(nonzero.any(axis=-1), highest, -1)


@dataclass
class CodewordResult:
    s1: int
    s3: int
    s5: int
    parity: int
    lam: tuple
    degree: int
    status: str
    degrees: list = field(default_factory=list)


def decode_codewords(codeword_bits):
    """Decode a [codeword, degree] bit array.  Returns one CodewordResult each."""
    s1, s3, s5, parity = syndromes(codeword_bits)
    return decode_syndromes(s1, s3, s5, parity)


def decode_syndromes(s1, s3, s5, parity):
    s1 = np.atleast_1d(np.asarray(s1, dtype=np.int64))
    s3 = np.atleast_1d(np.asarray(s3, dtype=np.int64))
    s5 = np.atleast_1d(np.asarray(s5, dtype=np.int64))
    parity = np.atleast_1d(np.asarray(parity, dtype=np.int64))
    # degree 4 stands for a locator of degree above 3 (delta_7 not zero)
    coefficients = sibm(s1, s3, s5, terms=5)
    lambdas = coefficients[..., :4]
    degree = lambda_degree(coefficients)

    zero_syndrome = (s1 == 0) & (s3 == 0) & (s5 == 0)
    candidate = ~zero_syndrome & (degree >= 1) & (degree <= 3) & (degree % 2 == parity)
    roots = np.zeros((len(s1), gf.CODE_LENGTH), dtype=bool)
    if candidate.any():
        roots[candidate] = evaluate_at_roots(lambdas[candidate]) == 0

    results = []
    for index in range(len(s1)):
        found = np.flatnonzero(roots[index]).tolist() if candidate[index] else []
        if zero_syndrome[index]:
            status = CLEAN if parity[index] == 0 else UNCORRECTABLE
        elif candidate[index] and len(found) == degree[index]:
            status = CORRECTED
        else:
            status = UNCORRECTABLE
            found = []
        results.append(
            CodewordResult(
                s1=int(s1[index]),
                s3=int(s3[index]),
                s5=int(s5[index]),
                parity=int(parity[index]),
                lam=tuple(int(value) for value in lambdas[index]),
                degree=int(degree[index]),
                status=status,
                degrees=found,
            )
        )
    return results
