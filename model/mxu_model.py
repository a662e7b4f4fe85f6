"""Bit-exact reference model of the Mondulkiro-MXU tile arithmetic."""

NAN_BITS = 0x7FC00000
INF_BITS = 0x7F800000
SCALE_NAN = 255
SCALE_BIAS = 127

SIGNIFICAND_BITS = 24
MIN_EXPONENT = -149
MAX_BIASED = 255


def e8m0_is_nan(code):
    return code == SCALE_NAN


def round_fp32(num, exp2):
    if num == 0:
        return 0
    sign = 0x80000000 if num < 0 else 0
    magnitude = abs(num)

    # quantum of the result: 24 significant bits, never below 2^-149
    top = magnitude.bit_length() - 1 + exp2
    quantum = max(top - (SIGNIFICAND_BITS - 1), MIN_EXPONENT)

    # round to nearest, ties to even
    shift = quantum - exp2
    if shift <= 0:
        rounded = magnitude << -shift
    else:
        rounded = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1

    if rounded == 0:
        return sign
    if rounded >> SIGNIFICAND_BITS:
        rounded >>= 1
        quantum += 1

    # subnormal
    if rounded < (1 << (SIGNIFICAND_BITS - 1)):
        return sign | rounded

    biased = quantum + 150
    if biased >= MAX_BIASED:
        return sign | INF_BITS
    return sign | (biased << 23) | (rounded & 0x7FFFFF)


def _decode(bits):
    """Exact value of a finite FP32 pattern as (num, exp2)."""
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0:
        num, exp2 = fraction, MIN_EXPONENT
    else:
        num, exp2 = fraction | 0x800000, biased - 150
    return (-num if bits >> 31 else num), exp2


def _is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and bits & 0x7FFFFF != 0


def _is_inf(bits):
    return (bits & 0x7FFFFFFF) == INF_BITS


def accumulate(acc_bits, p, ew, ea):
    if e8m0_is_nan(ew) or e8m0_is_nan(ea):
        return NAN_BITS
    exp2 = ew + ea - 2 * SCALE_BIAS
    if acc_bits is None:
        return round_fp32(p, exp2)
    if _is_nan(acc_bits):
        return NAN_BITS
    if _is_inf(acc_bits):
        return acc_bits

    # exact sum, one rounding
    acc_num, acc_exp2 = _decode(acc_bits)
    common = min(acc_exp2, exp2)
    total = (acc_num << (acc_exp2 - common)) + (p << (exp2 - common))
    return round_fp32(total, common)


def block_product(w32, x32):
    assert len(w32) == 32 and len(x32) == 32
    return sum(w * x for w, x in zip(w32, x32))


def tile_pass(weights, wscales, x, xscales, transposed):
    y_bits = []
    for out in range(128):
        acc = None
        for s in range(4):
            rows = range(32 * s, 32 * s + 32)
            if transposed:
                w32 = [weights[m][out] for m in rows]
                ew = wscales[s][out // 32]
            else:
                w32 = [weights[out][m] for m in rows]
                ew = wscales[out // 32][s]
            p = block_product(w32, x[32 * s:32 * s + 32])
            acc = accumulate(acc, p, ew, xscales[s])
        y_bits.append(acc)
    return y_bits


def result_words(y_bits):
    words = []
    for i in range(16):
        word = 0
        for k in range(8):
            word |= (y_bits[8 * i + k] & 0xFFFFFFFF) << (32 * k)
        words.append(word)
    return words


def microtile_word(weights, r, c):
    word = 0
    for i in range(4):
        for j in range(4):
            word |= (weights[4 * r + i][4 * c + j] & 0xFF) << (8 * (4 * i + j))
    return word


def scale_word(wscales):
    word = 0
    for p in range(4):
        for q in range(4):
            word |= (wscales[p][q] & 0xFF) << (8 * (4 * p + q))
    return word


def bank_of(r, c):
    return (r + c) % 4


def word_of(r, c):
    return ((r & 0x1F) << 3) | ((c >> 2) & 0x7)


def activation_beats(x, xscales):
    beats = []
    for s in range(4):
        for half in range(2):
            data = 0
            for e in range(16):
                data |= (x[32 * s + 16 * half + e] & 0xFF) << (8 * e)
            beats.append((data, xscales[s]))
    return beats
