import math

# ZIGZAG SCANS

# Raster index (4v + u or 8v + u) of each frame scan position.
# ITU-T H.264, clause 8.5.6, table 8-13 (4x4) and clause 8.5.7, table 8-14 (8x8).
SCAN4 = [0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15]

SCAN8 = [
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
]

# 8X8 CONTEXT INCREMENTS

# Frame coded blocks, scan positions 0 to 62.
# ITU-T H.264, clause 9.3.3.1.3, table 9-43.
SIG8_INC = [
    0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5,
    4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
    7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11,
    12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13, 11, 14, 10, 12,
]

LAST8_INC = [
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4,
    5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8, 8,
]

# CONTEXT SET LAYOUT

CTX4_CBF = 0
CTX4_SIG = 4
CTX4_LAST = 19
CTX4_ABS = 34
CTX4_COUNT = 44
SNAP4_WORDS = 11

CTX8_SIG = 0
CTX8_LAST = 15
CTX8_ABS = 24
CTX8_COUNT = 36
SNAP8_WORDS = 9

# STATE TRANSITIONS

# ITU-T H.264, clause 9.3.3.2.1.1, table 9-45.
TRANS_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]

TRANS_MPS = [min(state + 1, 62) for state in range(63)] + [63]

# BIT TABLE

# Cost of one bin in 1/16 bit by pStateIdx.
BITS_LPS = [
    16, 17, 18, 20, 21, 22, 23, 24, 26, 27, 28, 29, 30, 32, 33, 34,
    35, 36, 38, 39, 40, 41, 42, 44, 45, 46, 47, 48, 50, 51, 52, 53,
    54, 56, 57, 58, 59, 61, 62, 63, 64, 65, 67, 68, 69, 70, 71, 73,
    74, 75, 76, 77, 79, 80, 81, 82, 83, 85, 86, 87, 88, 89, 91, 92,
]

BITS_MPS = [
    16, 15, 14, 13, 12, 11, 11, 10, 9, 9, 8, 8, 7, 7, 6, 6,
    6, 5, 5, 5, 4, 4, 4, 4, 4, 3, 3, 3, 3, 3, 3, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0,
]


def bit_table_formula():
    """Return (mps, lps) lists from pLPS = 0.5 * (0.01875 / 0.5) ** (state / 63)."""
    mps = []
    lps = []
    for state in range(64):
        p_lps = 0.5 * (0.01875 / 0.5) ** (state / 63)
        mps.append(round(-16 * math.log2(1 - p_lps)))
        lps.append(round(-16 * math.log2(p_lps)))
    return mps, lps


# SCALING FUNCTIONS

# normAdjust4x4 and normAdjust8x8 columns by qp % 6.
# ITU-T H.264, clause 8.5.9 (normAdjust4x4 and normAdjust8x8).
NORM4 = [
    [10, 16, 13],
    [11, 18, 14],
    [13, 20, 16],
    [14, 23, 18],
    [16, 25, 20],
    [18, 29, 23],
]

NORM8 = [
    [20, 18, 32, 19, 25, 24],
    [22, 19, 35, 21, 28, 26],
    [26, 23, 42, 24, 33, 31],
    [28, 25, 45, 26, 35, 33],
    [32, 28, 51, 30, 40, 38],
    [36, 32, 58, 34, 46, 43],
]

# Quantization multipliers of the reference encoder (JM, quant_coef), same columns as NORM4.
QUANT4 = [
    [13107, 5243, 8066],
    [11916, 4660, 7490],
    [10082, 4194, 6554],
    [9362, 3647, 5825],
    [8192, 3355, 5243],
    [7282, 2893, 4559],
]


def norm4_column(u, v):
    if u % 2 == 0 and v % 2 == 0:
        return 0
    if u % 2 == 1 and v % 2 == 1:
        return 1
    return 2


def norm8_column(u, v):
    if u % 4 == 0 and v % 4 == 0:
        return 0
    if u % 2 == 1 and v % 2 == 1:
        return 1
    if u % 4 == 2 and v % 4 == 2:
        return 2
    if (u % 4 == 0 and v % 2 == 1) or (u % 2 == 1 and v % 4 == 0):
        return 3
    if (u % 4 == 0 and v % 4 == 2) or (u % 4 == 2 and v % 4 == 0):
        return 4
    return 5


# Gain of forward row k followed by inverse column k. In 4x4 the odd inverse columns
# are half the forward rows, so the gain is 10 / 2. In 8x8 the inverse columns equal the
# forward rows, and the odd rows (12, 10, 6, 3) / 8 give 289/32, so these are times 32.
ROW_GAIN4 = [4, 5, 4, 5]
ROW_GAIN8_X32 = [256, 289, 160, 289, 256, 289, 160, 289]


def level_scale4(remainder):
    """Flat LevelScale4x4 in raster order for qp % 6 == remainder."""
    return [16 * NORM4[remainder][norm4_column(i % 4, i // 4)] for i in range(16)]


def level_scale8(remainder):
    """Flat LevelScale8x8 in raster order for qp % 6 == remainder."""
    return [16 * NORM8[remainder][norm8_column(i % 8, i // 8)] for i in range(64)]


def quant_scale4(remainder):
    """Forward multipliers of the reference encoder in raster order."""
    return [QUANT4[remainder][norm4_column(i % 4, i // 4)] for i in range(16)]


def quant_scale8(remainder):
    """Forward 8x8 multipliers in raster order.

    Quantize, dequantize and the final >> 6 scale the coefficient at (u, v) by
    M * LevelScale8x8 / 2^28, and forward then inverse without scaling multiply it
    by gain[u] * gain[v]. Their product must be 1, so M = 2^28 / (gain[u] * gain[v]
    * LevelScale8x8), rounded half up. This gives the reference encoder's
    quant_coef8 (13107, 11428, 20972, ... for qp % 6 == 0).
    """
    scales = []
    for i, level_scale in enumerate(level_scale8(remainder)):
        gain = ROW_GAIN8_X32[i % 8] * ROW_GAIN8_X32[i // 8]
        numerator = (1 << 28) * 32 * 32
        denominator = gain * level_scale
        scales.append((2 * numerator + denominator) // (2 * denominator))
    return scales


# SCALE MEMORY IMAGES

BANK_WORDS = 32


def to_scan(raster, scan):
    return [raster[position] for position in scan]


def flat_bank(inverse):
    """One bank of 32 words (16 scales each, scan order) of the flat tables."""
    words = []
    for remainder in range(6):
        raster = level_scale4(remainder) if inverse else quant_scale4(remainder)
        words.append(to_scan(raster, SCAN4))
    for remainder in range(6):
        raster = level_scale8(remainder) if inverse else quant_scale8(remainder)
        scan = to_scan(raster, SCAN8)
        for k in range(4):
            words.append(scan[16 * k:16 * k + 16])
    words += [[0] * 16, [0] * 16]
    return words


def flat_image(inverse):
    """Both banks of the flat tables, 64 words."""
    return flat_bank(inverse) + flat_bank(inverse)


def pack_scale_word(scales):
    word = 0
    for i, scale in enumerate(scales):
        assert 0 <= scale < 1 << 16
        word |= scale << (16 * i)
    return word


def unpack_scale_word(word):
    return [(word >> (16 * i)) & 0xffff for i in range(16)]


def scale_list(image, bank, qp, size):
    """Scan-order scales (16 or 64) that a macroblock of this qp reads from a bank."""
    base = BANK_WORDS * bank
    remainder = qp % 6
    if size == 4:
        return list(image[base + remainder])
    scales = []
    for k in range(4):
        scales += image[base + 6 + 4 * remainder + k]
    return scales
