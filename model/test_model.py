import random
import struct

import pytest

from model.mxu_model import (
    accumulate,
    activation_beats,
    bank_of,
    block_product,
    e8m0_is_nan,
    microtile_word,
    result_words,
    round_fp32,
    scale_word,
    tile_pass,
    word_of,
)

NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
MAX_FINITE = 0x7F7FFFFF


def scales_for(exp2):
    """A weight and activation scale pair whose block exponent is exp2."""
    ew = min(254, exp2 + 254)
    return ew, exp2 + 254 - ew


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# scale codes

def test_scale_nan_code():
    assert e8m0_is_nan(255)
    assert not any(e8m0_is_nan(code) for code in range(255))


# rounding

@pytest.mark.parametrize("num, exp2, bits", [
    (1, 0, 0x3F800000),
    (-3, 0, 0xC0400000),
    (3, -1, 0x3FC00000),
    (2**24 + 1, 0, 0x4B800000),
    (2**24 + 3, 0, 0x4B800002),
    (-(2**24 + 1), 0, 0xCB800000),
    (2**25 + 2, 0, 0x4C000000),
    (2**25 + 6, 0, 0x4C000002),
    (2**24 + 1, 1, 0x4C000000),
    (0, 0, 0x00000000),
    (0, -300, 0x00000000),
])
def test_round_normal(num, exp2, bits):
    assert round_fp32(num, exp2) == bits


@pytest.mark.parametrize("num, exp2, bits", [
    (1, -149, 0x00000001),
    (3, -150, 0x00000002),
    (5, -150, 0x00000002),
    (7, -150, 0x00000004),
    (-1, -149, 0x80000001),
    (2**23 - 1, -149, 0x007FFFFF),
    (1, -126, 0x00800000),
    (2**24 - 1, -150, 0x00800000),
    (2**24 - 3, -150, 0x007FFFFE),
])
def test_round_subnormal(num, exp2, bits):
    assert round_fp32(num, exp2) == bits


@pytest.mark.parametrize("num, exp2, bits", [
    (1, -150, 0x00000000),
    (-1, -150, 0x80000000),
    (1, -151, 0x00000000),
    (-5, -160, 0x80000000),
    (3, -151, 0x00000001),
])
def test_round_to_signed_zero(num, exp2, bits):
    assert round_fp32(num, exp2) == bits


def test_overflow_threshold():
    # 2^128 - 2^103 is halfway between the largest finite value and 2^128
    assert round_fp32(2**25 - 1, 103) == POS_INF
    assert round_fp32(-(2**25 - 1), 103) == NEG_INF
    assert round_fp32(2**26 - 3, 102) == MAX_FINITE
    assert round_fp32(2**24 - 1, 104) == MAX_FINITE
    assert round_fp32(1, 128) == POS_INF
    assert round_fp32(2**19, 254) == POS_INF


def test_round_against_host_float():
    generator = random.Random(7)
    for _ in range(20000):
        num = generator.randrange(-(2**53), 2**53)
        exp2 = generator.randrange(-220, 80)
        value = num * 2.0**exp2
        try:
            expected = float_bits(value)
        except OverflowError:
            expected = POS_INF if num > 0 else NEG_INF
        assert round_fp32(num, exp2) == expected, (num, exp2)


# align and add

def test_large_block_cancels_before_rounding():
    ew, ea = scales_for(127)
    acc = accumulate(None, -1, ew, ea)
    assert acc == 0xFF000000
    assert round_fp32(2, 127) == POS_INF
    assert accumulate(acc, 2, ew, ea) == 0x7F000000


def test_tiny_blocks_round_once():
    ew, ea = scales_for(-149)
    acc = accumulate(None, 1, ew, ea)
    assert acc == 0x00000001
    ew, ea = scales_for(-150)
    assert round_fp32(1, -150) == 0x00000000
    assert accumulate(acc, 1, ew, ea) == 0x00000002


def test_nan_scale():
    ew, ea = scales_for(0)
    assert accumulate(None, 5, 255, ea) == NAN
    assert accumulate(None, 0, ew, 255) == NAN
    assert accumulate(0x3F800000, 1, 255, 0) == NAN
    assert accumulate(NAN, 1, ew, ea) == NAN
    assert accumulate(NAN, 0, 0, 0) == NAN


def test_overflow_on_add():
    ew, ea = scales_for(103)
    assert accumulate(MAX_FINITE, 1, ew, ea) == POS_INF
    assert accumulate(MAX_FINITE | 0x80000000, -1, ew, ea) == NEG_INF
    ew, ea = scales_for(84)
    assert accumulate(MAX_FINITE, 2**19 - 1, ew, ea) == MAX_FINITE


def test_infinity_absorbs_finite_blocks():
    ew, ea = scales_for(254)
    assert accumulate(POS_INF, -(2**19), ew, ea) == POS_INF
    assert accumulate(NEG_INF, 2**19, ew, ea) == NEG_INF


def test_sum_rounds_to_signed_zero():
    ew, ea = scales_for(-151)
    assert accumulate(0x00000001, -3, ew, ea) == 0x00000000
    assert accumulate(0x80000001, 3, ew, ea) == 0x80000000
    ew, ea = scales_for(-150)
    assert accumulate(None, -1, ew, ea) == 0x80000000


def test_exact_zero_is_positive():
    ew, ea = scales_for(0)
    assert accumulate(None, 0, ew, ea) == 0x00000000
    assert accumulate(accumulate(None, -5, ew, ea), 5, ew, ea) == 0x00000000
    assert accumulate(0x80000000, 0, ew, ea) == 0x00000000
    assert accumulate(0x80000001, 1, *scales_for(-149)) == 0x00000000


def test_subnormal_sums():
    ew, ea = scales_for(-149)
    assert accumulate(0x00000003, 4, ew, ea) == 0x00000007
    assert accumulate(0x00800000, -1, ew, ea) == 0x007FFFFF
    assert accumulate(0x007FFFFF, 1, ew, ea) == 0x00800000


def test_block_product_limits():
    assert block_product([-128] * 32, [-128] * 32) == 2**19
    assert block_product([127] * 32, [-128] * 32) == -520192
    assert block_product(list(range(-16, 16)), [1] * 32) == -16


# tile pass

def random_tile(generator, low, high):
    return [[generator.randint(low, high) for _ in range(128)]
            for _ in range(128)]


def host_pass(weights, wscales, x, xscales, transposed):
    """y = W x or W^T x in host floats, exact for small operands."""
    y = []
    for out in range(128):
        total = 0.0
        for m in range(128):
            if transposed:
                w = weights[m][out]
                ew = wscales[m // 32][out // 32]
            else:
                w = weights[out][m]
                ew = wscales[out // 32][m // 32]
            exponent = ew + xscales[m // 32] - 254
            total += w * x[m] * 2.0**exponent
        y.append(float_bits(total))
    return y


@pytest.mark.parametrize("transposed", [False, True])
def test_small_tile_pass_against_host(transposed):
    generator = random.Random(11 + transposed)
    weights = random_tile(generator, -8, 7)
    x = [generator.randint(-8, 7) for _ in range(128)]
    wscales = [[generator.randint(125, 129) for _ in range(4)]
               for _ in range(4)]
    xscales = [generator.randint(125, 129) for _ in range(4)]
    y = tile_pass(weights, wscales, x, xscales, transposed)
    assert y == host_pass(weights, wscales, x, xscales, transposed)


def test_transposed_pass_is_forward_pass_of_transpose():
    generator = random.Random(5)
    weights = random_tile(generator, -128, 127)
    x = [generator.randint(-128, 127) for _ in range(128)]
    wscales = [[generator.randint(100, 150) for _ in range(4)]
               for _ in range(4)]
    xscales = [generator.randint(100, 150) for _ in range(4)]
    flipped = [list(column) for column in zip(*weights)]
    flipped_scales = [list(column) for column in zip(*wscales)]
    transposed = tile_pass(weights, wscales, x, xscales, True)
    assert transposed == tile_pass(flipped, flipped_scales, x, xscales, False)


def test_segment_order_decides_rounding():
    # blocks 2^24, 1, 1, 2 in that order: each 1 is a tie that goes to 2^24
    weights = [[0] * 128 for _ in range(128)]
    weights[0][0] = 1
    weights[0][32] = 1
    weights[0][64] = 1
    weights[0][96] = 2
    x = [0] * 128
    x[0] = x[32] = x[64] = x[96] = 1
    wscales = [[127] * 4 for _ in range(4)]
    xscales = [151, 127, 127, 127]
    y = tile_pass(weights, wscales, x, xscales, False)
    assert y[0] == 0x4B800001
    assert y[1:] == [0] * 127
    assert round_fp32(2**24 + 4, 0) == 0x4B800002


def test_nan_block_poisons_one_output():
    weights = [[1] * 128 for _ in range(128)]
    x = [1] * 128
    wscales = [[127] * 4 for _ in range(4)]
    wscales[1][2] = 255
    xscales = [127] * 4
    forward = tile_pass(weights, wscales, x, xscales, False)
    assert forward[32:64] == [NAN] * 32
    assert forward[:32] == [0x43000000] * 32
    transposed = tile_pass(weights, wscales, x, xscales, True)
    assert transposed[64:96] == [NAN] * 32
    assert transposed[96:] == [0x43000000] * 32


# packing and storage

def test_result_word_packing():
    y = list(range(0x100, 0x180))
    words = result_words(y)
    assert len(words) == 16
    assert words[0] & 0xFFFFFFFF == 0x100
    assert (words[0] >> 224) & 0xFFFFFFFF == 0x107
    assert (words[15] >> 32) & 0xFFFFFFFF == 0x179
    assert words[1] >> 256 == 0


def test_microtile_word():
    weights = [[0] * 128 for _ in range(128)]
    weights[8][12] = -1
    weights[11][15] = 0x12
    weights[8][13] = 5
    word = microtile_word(weights, 2, 3)
    assert word == 0xFF | (5 << 8) | (0x12 << 120)


def test_scale_word():
    wscales = [[4 * p + q for q in range(4)] for p in range(4)]
    wscales[3][3] = 255
    expected = bytes(list(range(15)) + [255])
    assert scale_word(wscales) == int.from_bytes(expected, "little")


def test_bank_skew():
    for r in range(32):
        for c0 in range(0, 32, 4):
            assert {bank_of(r, c0 + j) for j in range(4)} == {0, 1, 2, 3}
            assert {bank_of(c0 + j, r) for j in range(4)} == {0, 1, 2, 3}
    places = {(bank_of(r, c), word_of(r, c))
              for r in range(32) for c in range(32)}
    assert len(places) == 1024
    assert all(0 <= word < 256 for _, word in places)
    assert (bank_of(5, 22), word_of(5, 22)) == (3, 0x2D)


def test_strip_pairs_use_two_banks():
    # a strip's eight micro-tiles are read two a cycle from different banks
    for r in range(32):
        for s in range(4):
            for pair in range(4):
                c = 8 * s + 2 * pair
                assert bank_of(r, c) != bank_of(r, c + 1)
                assert bank_of(c, r) != bank_of(c + 1, r)


def test_activation_beats():
    x = [e - 64 for e in range(128)]
    beats = activation_beats(x, [10, 20, 30, 40])
    assert len(beats) == 8
    assert [scale for _, scale in beats] == [10, 10, 20, 20, 30, 30, 40, 40]
    assert beats[0][0] & 0xFF == 0xC0
    assert (beats[1][0] >> 120) == (31 - 64) & 0xFF
    assert beats[7][0] >> 120 == 63
