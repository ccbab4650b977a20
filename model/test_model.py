import random
import tempfile
from fractions import Fraction
from pathlib import Path

import pytest

from . import gen_cases, quant, rate, tables, transform, tsd

# Basis matrices as printed in the standard, 8x8 rows in eighths.
FORWARD4 = [[1, 1, 1, 1], [2, 1, -1, -2], [1, -1, -1, 1], [1, -2, 2, -1]]
INVERSE4 = [[1, 1, 1, 1], [1, Fraction(1, 2), Fraction(-1, 2), -1], [1, -1, -1, 1],
            [Fraction(1, 2), -1, 1, Fraction(-1, 2)]]
EIGHTHS8 = [
    [8, 8, 8, 8, 8, 8, 8, 8],
    [12, 10, 6, 3, -3, -6, -10, -12],
    [8, 4, -4, -8, -8, -4, 4, 8],
    [10, -3, -12, -6, 6, 12, 3, -10],
    [8, -8, -8, 8, 8, -8, -8, 8],
    [6, -12, 3, 10, -10, -3, 12, -6],
    [4, -8, 8, -4, -4, 8, -8, 4],
    [3, -6, 10, -12, 12, -10, 6, -3],
]
BASIS8 = [[Fraction(value, 8) for value in row] for row in EIGHTHS8]


def matrix_2d(basis, block, size, transpose):
    """basis * X * basis^T (forward) or basis^T * X * basis (inverse) on a raster block."""
    def element(k, n):
        return basis[n][k] if transpose else basis[k][n]
    out = []
    for v in range(size):
        for u in range(size):
            out.append(sum(element(v, j) * element(u, i) * block[size * j + i]
                           for j in range(size) for i in range(size)))
    return out


# TRANSFORMS

@pytest.mark.parametrize('size', [4, 8])
def test_transforms_match_matrix_form(size):
    rng = random.Random(size)
    forward = transform.forward4 if size == 4 else transform.forward8
    inverse = transform.inverse4 if size == 4 else transform.inverse8
    forward_basis = FORWARD4 if size == 4 else BASIS8
    inverse_basis = INVERSE4 if size == 4 else BASIS8

    # Multiples of 64 make every shift exact, so the integer forms equal the matrices.
    for _ in range(50):
        block = [64 * rng.randint(-4, 4) for _ in range(size * size)]
        assert forward(block) == matrix_2d(forward_basis, block, size, False)
        assert inverse(block) == matrix_2d(inverse_basis, block, size, True)


def test_coefficients_fit_16_bits():
    for block in ([255] * 64, [-255] * 64, [255 * (-1) ** (i + i // 8) for i in range(64)]):
        tsd.require_signed(transform.forward8(block), 16, 'coef8')
        tsd.require_signed(transform.forward4(block[:16]), 16, 'coef4')


@pytest.mark.parametrize('size', [4, 8])
def test_round_trip_flat_tables(size):
    rng = random.Random(100 + size)
    count = size * size
    scan = tables.SCAN4 if size == 4 else tables.SCAN8
    forward = transform.forward4 if size == 4 else transform.forward8
    inverse = transform.inverse4 if size == 4 else transform.inverse8
    fwd_image = tables.flat_image(False)
    inv_image = tables.flat_image(True)
    for qp in range(52):
        fwd_scales = tables.scale_list(fwd_image, 0, qp, size)
        inv_scales = tables.scale_list(inv_image, 0, qp, size)
        step = 0.625 * 2 ** (qp / 6)
        squares = 0
        worst = 0
        for _ in range(40):
            block = [rng.randint(-255, 255) for _ in range(count)]
            levels = quant.quantize_block(tables.to_scan(forward(block), scan), fwd_scales, qp, size)
            dequant = quant.dequantize_block(levels, inv_scales, qp, size)
            raster = [0] * count
            for i, position in enumerate(scan):
                raster[position] = dequant[i]
            result = [(r + 32) >> 6 for r in inverse(raster)]
            errors = [a - b for a, b in zip(result, block)]
            squares += sum(e * e for e in errors)
            worst = max(worst, max(abs(e) for e in errors))
        rms = (squares / (40 * count)) ** 0.5
        if qp == 0:
            assert worst <= 1
        # Uniform quantization with the inter offset gives about 0.35 steps rms.
        assert rms <= 0.5 * step + 0.5, (qp, rms, step)


def test_scale_products():
    # The typed 4x4 multipliers are the rounded quotients, as the 8x8 ones are by construction.
    for remainder in range(6):
        for raster in range(16):
            gain = tables.ROW_GAIN4[raster % 4] * tables.ROW_GAIN4[raster // 4]
            exact = Fraction(2 ** 25, gain * tables.level_scale4(remainder)[raster])
            assert tables.quant_scale4(remainder)[raster] == round(exact)
        for raster in range(64):
            product = (tables.quant_scale8(remainder)[raster] * tables.level_scale8(remainder)[raster]
                       * tables.ROW_GAIN8_X32[raster % 8] * tables.ROW_GAIN8_X32[raster // 8])
            assert abs(product / 2 ** 38 - 1) < 1e-3

    # quant_coef8 of the reference encoder, qp % 6 == 0, one position of each class
    assert [tables.quant_scale8(0)[i] for i in (0, 9, 18, 1, 2, 10)] == [13107, 11428, 20972,
                                                                         12222, 16777, 15481]


def test_scans_are_zigzag():
    for scan, size in ((tables.SCAN4, 4), (tables.SCAN8, 8)):
        assert sorted(scan) == list(range(size * size))
        for before, after in zip(scan, scan[1:]):
            u0, v0, u1, v1 = before % size, before // size, after % size, after // size
            assert max(abs(u1 - u0), abs(v1 - v0)) == 1
            assert u1 + v1 >= u0 + v0


def test_flat_words_in_scan_order():
    fwd = tables.flat_image(False)
    inv = tables.flat_image(True)
    assert fwd[0][:4] == [13107, 8066, 8066, 13107]
    assert inv[5][:3] == [16 * 18, 16 * 23, 16 * 23]
    assert tables.scale_list(fwd, 1, 6, 8)[:3] == [13107, 12222, 12222]
    assert inv[30] == [0] * 16 and inv[63] == [0] * 16
    assert fwd[:32] == fwd[32:]


# QUANTIZATION

def test_quantize_examples():
    assert quant.quantize(100, 13107, 0, 4) == 40
    assert quant.quantize(-100, 13107, 0, 4) == -40
    assert quant.quantize(16320, 65535, 0, 8) == 16319
    assert quant.quantize(-9180, 65535, 0, 4) == -18359
    assert quant.quantize(-20000, 65535, 0, 4) == -32767
    assert quant.quantize(0, 65535, 0, 4) == 0


def test_dequantize_examples():
    assert quant.dequantize(40, 160, 0, 4) == 400
    assert quant.dequantize(-3, 160, 0, 4) == -30
    assert quant.dequantize(-1, 25, 0, 4) == -2
    assert quant.dequantize(1, 320, 0, 8) == 5
    assert quant.dequantize(5, 400, 51, 4) == 32000
    assert quant.dequantize(6, 400, 51, 4) == 32767
    assert quant.dequantize(-20, 400, 51, 8) == -32000
    assert quant.dequantize(-21, 400, 51, 8) == -32768
    assert quant.dequantize(3, 100, 36, 8) == 300


def test_header_qp_clip():
    mb = tsd.Macroblock([0] * 256, [0] * 256, 63, 0, 0)
    assert mb.qp == 51


# RATE TABLES

def test_bit_table_formula():
    mps, lps = tables.bit_table_formula()
    assert mps == tables.BITS_MPS
    assert lps == tables.BITS_LPS


def test_transition_tables():
    assert len(tables.TRANS_LPS) == 64 and len(tables.TRANS_MPS) == 64
    assert tables.TRANS_MPS[62] == 62 and tables.TRANS_MPS[63] == 63
    assert tables.TRANS_LPS[63] == 63
    for state in range(63):
        assert tables.TRANS_LPS[state] <= max(state - 1, 0)
        assert tables.TRANS_LPS[state] <= tables.TRANS_LPS[min(state + 1, 62)]
    assert rate.next_state(rate.make_state(0, 1), 0) == rate.make_state(0, 0)
    assert rate.next_state(rate.make_state(5, 1), 0) == rate.make_state(4, 1)
    assert rate.next_state(rate.make_state(5, 1), 1) == rate.make_state(6, 1)


def test_context_increments():
    assert len(tables.SIG8_INC) == 63 and len(tables.LAST8_INC) == 64
    assert max(tables.SIG8_INC) == 14 and max(tables.LAST8_INC) == 8
    assert tables.CTX4_COUNT == 4 * tables.SNAP4_WORDS
    assert tables.CTX8_SIG + 15 == tables.CTX8_LAST and tables.CTX8_LAST + 9 == tables.CTX8_ABS
    assert tables.CTX8_ABS + 10 <= tables.CTX8_COUNT == 4 * tables.SNAP8_WORDS


# RATE EXAMPLES

def uniform_words(count, p_state, mps):
    state = rate.make_state(p_state, mps)
    return [state | state << 7 | state << 14 | state << 21] * count


def test_walk_two_levels_by_hand():
    # Every context at pStateIdx 10, valMPS 0: an MPS bin costs 8, an LPS bin 28.
    contexts = rate.contexts_from_words(uniform_words(11, 10, 0))
    levels = [3, 0, -1] + [0] * 13

    # pos 2 (-1): sig 1 LPS 28, last 1 LPS 28, first bin 0 on abs 1 MPS 8, sign 16
    # pos 1 (0):  sig 0 MPS 8
    # pos 0 (3):  sig 1 LPS 28, last 0 MPS 8, first bin 1 on abs 2 LPS 28,
    #             bins 1 and 0 on abs 5 at its old state 28 + 8, sign 16
    assert rate.walk_block(levels, contexts, 4) == 80 + 8 + 116

    # abs 2 and abs 5 moved once each, on an LPS, to pStateIdx 8
    assert contexts[tables.CTX4_ABS + 2] == rate.make_state(8, 0)
    assert contexts[tables.CTX4_ABS + 5] == rate.make_state(8, 0)
    assert contexts[tables.CTX4_ABS + 1] == rate.make_state(11, 0)
    assert contexts[tables.CTX4_SIG + 1] == rate.make_state(11, 0)


def test_rate4_flags_by_hand():
    # As above, but coded_block_flag context 2 starts at pStateIdx 30 (MPS 3, LPS 52).
    words = uniform_words(11, 10, 0)
    words[0] = rate.words_from_contexts([rate.make_state(p, 0) for p in (10, 10, 30, 10)])[0]
    blocks = [[3, 0, -1] + [0] * 13, [0] * 15 + [-1]] + [[0] * 16 for _ in range(14)]
    rates, nonzero = rate.rate4(blocks, words)

    # block 0: walk 204, flag 1 on ctx 0 (LPS 28)
    # block 1: first bin 0 on abs 1 at 11 (8), sign 16, sig 0 at pos 14..3 (12 x 8),
    #          pos 2 at 8 (9), pos 1 at 11 (8), pos 0 at 8 (9), flag 1 on ctx 1 (LPS 28)
    # block 2: flag 0 on ctx 2 at 30 (3), block 3: flag 0 on ctx 2 at 31 (2)
    # q1: flags 0 on ctx 1 at 8 (9), then ctx 0 at 8, 9, 10 (9, 9, 8)
    # q2 and q3: flags 0 on ctx 0 at 11 to 14 (8, 7, 7, 6) and 15 to 18 (6, 6, 5, 5)
    assert rates == [204 + 28 + 146 + 28 + 3 + 2, 35, 28, 22]
    assert nonzero == [1, 0, 0, 0]


def test_walk_8x8_suffix_by_hand():
    contexts = rate.contexts_from_words(uniform_words(9, 10, 0))
    contexts[tables.CTX8_ABS + 5] = rate.make_state(20, 0)
    levels = [20] + [0] * 63

    # sig, last and first bin LPS 3 x 28, 13 more ones on abs 5 at pStateIdx 20 (LPS 40),
    # suffix 5 in five bypass bins, sign 16
    assert rate.walk_block(levels, contexts, 8) == 84 + 520 + 80 + 16


def test_walk_last_position_has_no_flags():
    contexts = rate.contexts_from_words(uniform_words(9, 62, 0))
    levels = [0] * 63 + [-1]

    # pStateIdx 62 MPS bins cost 0, so only the sign remains
    assert rate.walk_block(levels, contexts, 8) == 16
    assert rate.walk_block([0] * 64, contexts, 8) == 0


# DECISION

def test_decision_by_hand():
    front = tsd.FrontEnd([], dist0=[100] * 4, dist4=[50, 90, 10, 100], dist8=[40, 50, 100, 100])
    mb = tsd.Macroblock([], [], 0, 16, 1)

    # Jc4 = 60, 100, 10, 100 with q1 and q3 not below D0 and q2 empty, J4 = 360.
    # Jc8 = 60, 60, 100, 100, J8 = 320.
    decision = tsd.decide(front, mb, [160, 160, 0, 0], [1, 1, 0, 1], [320, 160, 0, 0], [1, 1, 0, 0])
    assert (decision.cbp4, decision.total4, decision.cbp8, decision.total8) == (1, 360, 3, 320)
    assert (decision.choose8, decision.cbp, decision.flag8) == (1, 3, 1)

    mb.allow_8x8 = 0
    decision = tsd.decide(front, mb, [160, 160, 0, 0], [1, 1, 0, 1], [320, 160, 0, 0], [1, 1, 0, 0])
    assert (decision.choose8, decision.cbp, decision.flag8) == (0, 1, 0)

    # A tie keeps the 4x4 transform.
    mb.allow_8x8 = 1
    front.dist8[1] = 90
    decision = tsd.decide(front, mb, [160, 160, 0, 0], [1, 1, 0, 1], [320, 160, 0, 0], [1, 1, 0, 0])
    assert (decision.total8, decision.choose8, decision.cbp) == (360, 0, 1)


# STREAMS AND VECTORS

def test_stream_lengths():
    rng = random.Random(7)
    snap = gen_cases.random_snapshot(rng)
    fwd, inv = gen_cases.flat_images()
    for _ in range(20):
        orig, pred = gen_cases.random_content(rng)
        mb = tsd.Macroblock(orig, pred, rng.randint(0, 51), rng.randint(0, 4000), rng.randint(0, 1))
        front = tsd.front_end(mb, fwd, inv, 0)
        decision = tsd.estimate_and_decide(front, mb, snap[:11], snap[11:])
        beats = tsd.level_beats(front, mb, decision, 1, 1)
        assert len(beats) == 1 + 16 * bin(decision.cbp).count('1')
        assert (beats[0] >> 16) & 15 == decision.cbp
        assert len(tsd.recon_beats(front, mb, decision)) == 32


def test_vectors_up_to_date():
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.main(['--out', folder])
        for name in gen_cases.BUILDERS:
            for path in sorted((tsd.CASES / name).glob('*.hex')):
                fresh = Path(folder) / name / path.name
                assert fresh.read_text() == path.read_text(), path


# THRESHOLD CASE

def flips(front, mb, rates4, nonzero4, rates8, nonzero8, limit):
    """(size, sign) of every single-quadrant rate change of at most limit that the streams would show."""
    def shown(moved4, moved8):
        decision = tsd.decide(front, mb, moved4, nonzero4, moved8, nonzero8)
        return decision.flag8, decision.cbp

    before = shown(rates4, rates8)
    found = set()
    for size, rates in ((4, rates4), (8, rates8)):
        for q in range(4):
            for step in range(-limit, limit + 1):
                moved = list(rates)
                moved[q] = max(0, moved[q] + step)
                if shown(*((moved, rates8) if size == 4 else (rates4, moved))) != before:
                    found.add((size, 1 if step > 0 else -1))
    return found


def test_thresholds_within_a_few_sixteenths():
    case = tsd.load_case('thresholds')
    count = len(case['macroblocks'])
    seen = {}
    for m, mb in enumerate(case['macroblocks']):
        config = case['config'][m]
        snapshot = gen_cases.snapshot_set(m, count, case['sets'])
        front = tsd.front_end(mb, case['fwd'][config >> 1], case['inv'][config >> 1], config & 1)
        rates4, nonzero4 = rate.rate4(front.levels4, case['snap4'][snapshot])
        rates8, nonzero8 = rate.rate8(front.levels8, case['snap8'][snapshot])
        found = flips(front, mb, rates4, nonzero4, rates8, nonzero8, 4)
        assert found, f'mb {m}: no rate change of 4/16 bit or less changes its decision'
        for key in found:
            seen[key] = seen.get(key, 0) + 1

    # Both estimators, with rates too high and too low.
    assert all(seen.get((size, sign), 0) >= count // 6 for size in (4, 8) for sign in (1, -1)), seen


def test_threshold_snapshots_cover_states():
    case = tsd.load_case('thresholds')
    used4 = tables.CTX4_COUNT
    used8 = tables.CTX8_ABS + 10
    contexts = [rate.contexts_from_words(case['snap4'][s])[:used4]
                + rate.contexts_from_words(case['snap8'][s])[:used8] for s in range(case['sets'])]
    for n in range(used4 + used8):
        assert {contexts[s][n] >> 6 for s in range(case['sets'])} == {0, 1}, n
    assert {state & 63 for states in contexts for state in states} == set(range(63))
