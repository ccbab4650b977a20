LEVEL_MAX = 32767
DEQUANT_MIN = -32768
DEQUANT_MAX = 32767


def header_qp(qp_field):
    return min(qp_field, 51)


def qbits(qp, size):
    return (15 if size == 4 else 16) + qp // 6


def quantize(coef, scale, qp, size):
    """Level of one coefficient with forward multiplier scale (inter rounding offset)."""
    bits = qbits(qp, size)
    offset = (1 << bits) // 6
    magnitude = min((abs(coef) * scale + offset) >> bits, LEVEL_MAX)
    return -magnitude if coef < 0 else magnitude


def dequantize(level, scale, qp, size):
    """Dequantized value of one level, clipped to 16 bits signed."""
    shift = qp // 6 - (4 if size == 4 else 6)
    if shift >= 0:
        value = (level * scale) << shift
    else:
        value = (level * scale + (1 << (-shift - 1))) >> -shift
    return min(max(value, DEQUANT_MIN), DEQUANT_MAX)


def quantize_block(coefs, scales, qp, size):
    """Coefficients and scales in scan order to levels in scan order."""
    return [quantize(c, s, qp, size) for c, s in zip(coefs, scales)]


def dequantize_block(levels, scales, qp, size):
    return [dequantize(level, s, qp, size) for level, s in zip(levels, scales)]
