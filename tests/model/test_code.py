# ------------------------------------------------------------------
# test_code.py  field, generator, interleave and encoder
# ------------------------------------------------------------------

import numpy as np

import bch
import gf
from fec_model import INTERLEAVE, beats_to_row, encode_rows, row_to_beats, stream_codewords, syndromes


def evaluate_binary(polynomial, point):
    value = 0
    for degree in range(polynomial.bit_length()):
        if (polynomial >> degree) & 1:
            value ^= gf.power(gf.LOG[point] * degree) if point else int(degree == 0)
    return value


def test_field_is_primitive():
    assert len(set(gf.EXP[: gf.ORDER])) == gf.ORDER
    for value in range(1, 1 << gf.M):
        assert gf.mul(value, gf.inv(value)) == 1


def test_generator_roots():
    for exponent in (1, 3, 5):
        assert evaluate_binary(gf.GENERATOR, gf.power(exponent)) == 0
    assert bin(gf.GENERATOR).count("1") % 2 == 0
    alpha_five_minimal = (1 << 10) | (1 << 8) | (1 << 3) | (1 << 2) | 1
    assert evaluate_binary(alpha_five_minimal, gf.power(5)) == 0


def test_membership_follows_the_formula():
    interleave = INTERLEAVE
    for codeword in (0, 17, 63):
        for degree in range(gf.CODE_LENGTH):
            age = interleave.age[codeword, degree]
            position = interleave.position[codeword, degree]
            lane = interleave.lane[codeword, degree]
            if age == 0:
                assert (position, lane) == (509 - degree, codeword)
            else:
                j, q = position % 8, position // 8
                assert age == 1 + j
                assert degree == 1019 - (64 * j + q if j < 7 else 447 + q)
                assert (lane + q) % 64 == codeword


def test_figure_four_example():
    # Bit 31 of row 7 opens the upper half of codeword 31 of row 8, and
    # bit 95 lies 64 places further on in codeword 31 of row 9
    rows = np.zeros((10, bch.POSITIONS, bch.LANES), dtype=np.uint8)
    rows[7, 0, 31] = 1
    rows[7, 1, 31] = 1
    first = stream_codewords(rows, 8)
    second = stream_codewords(rows, 9)
    assert np.flatnonzero(first).tolist() == [31 * gf.CODE_LENGTH + 1019]
    assert np.flatnonzero(second).tolist() == [31 * gf.CODE_LENGTH + 1019 - 64]


def test_rows_reached_back():
    age = INTERLEAVE.age[0]
    counts = [int((age == reach).sum()) for reach in range(9)]
    assert counts == [510, 64, 64, 64, 64, 64, 64, 63, 63]


def codeword_pairs(rows):
    position = np.arange(bch.POSITIONS)[:, None]
    lane = np.arange(bch.LANES)[None, :]
    pairs = []
    for row in range(rows):
        age, upper, _ = INTERLEAVE.upper_codeword(position, lane)
        lower_id = np.broadcast_to(row * 64 + lane, (bch.POSITIONS, bch.LANES))
        upper_id = (row + age) * 64 + np.broadcast_to(upper, (bch.POSITIONS, bch.LANES))
        pairs.append(lower_id.ravel().astype(np.int64) << 32 | upper_id.ravel())
    return np.concatenate(pairs)


def test_two_codewords_share_at_most_one_bit():
    _, counts = np.unique(codeword_pairs(20), return_counts=True)
    assert counts.max() == 1


def test_every_bit_in_two_codewords_of_the_gather():
    interleave = INTERLEAVE
    seen = np.zeros((bch.REACH + 1, bch.POSITIONS, bch.LANES), dtype=int)
    np.add.at(seen, (interleave.age, interleave.position, interleave.lane), 1)
    assert (seen[0] == 1).all()
    older = seen[1:].sum(axis=0)
    assert (older == 1).all()


def test_encoded_stream_is_codewords():
    rows = encode_rows(24, seed=11)
    for index in range(len(rows)):
        s1, s3, s5, parity = syndromes(stream_codewords(rows, index))
        assert not s1.any() and not s3.any() and not s5.any() and not parity.any()


def test_parity_is_the_remainder():
    rows = encode_rows(10, seed=12)
    bits = stream_codewords(rows, 9)[5]
    value = sum(int(bit) << degree for degree, bit in enumerate(bits))
    information = value >> gf.PARITY_BITS << gf.PARITY_BITS
    assert value & 0xFFFFFFFF == gf.poly_mod(information, gf.GENERATOR)
    assert (bits[:32] == rows[9, 509 - np.arange(32), 5]).all()


def test_beat_layout():
    rows = encode_rows(2, seed=13)
    beats = row_to_beats(rows[1])
    assert len(beats) == 255
    for beat in (0, 100, 254):
        for lane in (0, 31, 63):
            assert (beats[beat] >> lane) & 1 == rows[1, 2 * beat, lane]
            assert (beats[beat] >> (64 + lane)) & 1 == rows[1, 2 * beat + 1, lane]
    assert (beats_to_row(beats) == rows[1]).all()
