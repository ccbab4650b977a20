import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

from . import quant, rate, tables, transform

CASES = Path(__file__).resolve().parent.parent / 'tests' / 'cases'


class WidthError(Exception):
    pass


def require_signed(values, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    for value in values:
        if not low <= value <= high:
            raise WidthError(f'{name} value {value} does not fit {bits} bits signed')


def require_unsigned(values, bits, name):
    for value in values:
        if not 0 <= value < 1 << bits:
            raise WidthError(f'{name} value {value} does not fit {bits} bits unsigned')


# MACROBLOCK INPUT

@dataclass
class Macroblock:
    orig: list
    pred: list
    qp_field: int
    lambda_field: int
    allow_8x8: int
    tag: int = 0
    reserved: int = 0

    @property
    def qp(self):
        return quant.header_qp(self.qp_field)

    def header(self):
        return (self.qp_field | self.lambda_field << 6 | self.allow_8x8 << 22
                | self.reserved << 23 | (self.tag & 0xff) << 24)

    def beats(self):
        """32 input beats as (header, pred, orig) integers."""
        result = []
        for k in range(32):
            base = 16 * (k >> 1) + 8 * (k & 1)
            result.append((self.header(), pack_samples(self.pred[base:base + 8]),
                           pack_samples(self.orig[base:base + 8])))
        return result

    @classmethod
    def from_beats(cls, beats):
        header = beats[0][0]
        orig = []
        pred = []
        for _, pred_word, orig_word in beats:
            pred += unpack_samples(pred_word)
            orig += unpack_samples(orig_word)
        return cls(orig, pred, header & 63, (header >> 6) & 0xffff, (header >> 22) & 1,
                   header >> 24, (header >> 23) & 1)


def pack_samples(samples):
    word = 0
    for j, sample in enumerate(samples):
        word |= sample << (8 * j)
    return word


def unpack_samples(word):
    return [(word >> (8 * j)) & 0xff for j in range(8)]


def pack_levels(levels):
    word = 0
    for j, level in enumerate(levels):
        word |= (level & 0xffff) << (16 * j)
    return word


# FRONT END

@dataclass
class FrontEnd:
    residual: list
    coef4: list = field(default_factory=list)      # per 4x4 block, raster
    levels4: list = field(default_factory=list)    # per 4x4 block, scan order
    dequant4: list = field(default_factory=list)   # per 4x4 block, scan order
    inverse4: list = field(default_factory=list)   # per 4x4 block, raster, before >> 6
    coef8: list = field(default_factory=list)
    levels8: list = field(default_factory=list)
    dequant8: list = field(default_factory=list)
    inverse8: list = field(default_factory=list)
    rec4: list = field(default_factory=list)
    rec8: list = field(default_factory=list)
    dist0: list = field(default_factory=list)
    dist4: list = field(default_factory=list)
    dist8: list = field(default_factory=list)


def quadrant_ssd(first, second):
    sums = [0] * 4
    for y in range(16):
        for x in range(16):
            diff = first[16 * y + x] - second[16 * y + x]
            sums[transform.quadrant(x, y)] += diff * diff
    return sums


def front_end(mb, fwd_image, inv_image, bank):
    qp = mb.qp
    result = FrontEnd(transform.residual(mb.orig, mb.pred))
    inverse4 = [0] * 256
    inverse8 = [0] * 256

    # 4x4 path
    fwd_scales = tables.scale_list(fwd_image, bank, qp, 4)
    inv_scales = tables.scale_list(inv_image, bank, qp, 4)
    for index in range(16):
        x, y = transform.block4_origin(index)
        coef = transform.forward4(transform.extract(result.residual, x, y, 4))
        levels = quant.quantize_block(tables.to_scan(coef, tables.SCAN4), fwd_scales, qp, 4)
        dequant = quant.dequantize_block(levels, inv_scales, qp, 4)
        raster = [0] * 16
        for i, position in enumerate(tables.SCAN4):
            raster[position] = dequant[i]
        inverse = transform.inverse4(raster)
        transform.insert(inverse4, x, y, 4, inverse)
        result.coef4.append(coef)
        result.levels4.append(levels)
        result.dequant4.append(dequant)
        result.inverse4.append(inverse)
        require_signed(coef, 16, 'coef4')
        require_signed(inverse, 21, 'inverse4')

    # 8x8 path
    fwd_scales = tables.scale_list(fwd_image, bank, qp, 8)
    inv_scales = tables.scale_list(inv_image, bank, qp, 8)
    for q in range(4):
        x, y = transform.block8_origin(q)
        coef = transform.forward8(transform.extract(result.residual, x, y, 8))
        levels = quant.quantize_block(tables.to_scan(coef, tables.SCAN8), fwd_scales, qp, 8)
        dequant = quant.dequantize_block(levels, inv_scales, qp, 8)
        raster = [0] * 64
        for i, position in enumerate(tables.SCAN8):
            raster[position] = dequant[i]
        inverse = transform.inverse8(raster)
        transform.insert(inverse8, x, y, 8, inverse)
        result.coef8.append(coef)
        result.levels8.append(levels)
        result.dequant8.append(dequant)
        result.inverse8.append(inverse)
        require_signed(coef, 16, 'coef8')
        require_signed(inverse, 23, 'inverse8')

    # reconstruction and distortion
    result.rec4 = transform.reconstruct(mb.pred, inverse4)
    result.rec8 = transform.reconstruct(mb.pred, inverse8)
    result.dist0 = quadrant_ssd(mb.orig, mb.pred)
    result.dist4 = quadrant_ssd(mb.orig, result.rec4)
    result.dist8 = quadrant_ssd(mb.orig, result.rec8)
    for sums in (result.dist0, result.dist4, result.dist8):
        require_unsigned(sums, 22, 'distortion')
    return result


# DECISION

@dataclass
class Decision:
    rate4: list
    rate8: list
    nz4: list
    nz8: list
    cost4: list       # Jc per quadrant
    cost8: list
    cbp4: int
    cbp8: int
    total4: int       # J4
    total8: int
    choose8: int
    cbp: int
    flag8: int


def decide(front, mb, rate4, nz4, rate8, nz8):
    totals = []
    patterns = []
    costs = []
    for dist, rates, nonzero in ((front.dist4, rate4, nz4), (front.dist8, rate8, nz8)):
        total = 0
        pattern = 0
        quadrant_costs = []
        for q in range(4):
            cost = dist[q] + ((mb.lambda_field * rates[q]) >> 8)
            quadrant_costs.append(cost)
            if nonzero[q] and cost < front.dist0[q]:
                pattern |= 1 << q
                total += cost
            else:
                total += front.dist0[q]
        totals.append(total)
        patterns.append(pattern)
        costs.append(quadrant_costs)
    choose8 = int(mb.allow_8x8 == 1 and totals[1] < totals[0])
    cbp = patterns[choose8]
    return Decision(rate4, rate8, nz4, nz8, costs[0], costs[1], patterns[0], patterns[1],
                    totals[0], totals[1], choose8, cbp, int(choose8 == 1 and cbp != 0))


def estimate_and_decide(front, mb, snap4_words, snap8_words, trace4=None, trace8=None):
    rate4, nz4 = rate.rate4(front.levels4, snap4_words, trace4)
    rate8, nz8 = rate.rate8(front.levels8, snap8_words, trace8)
    require_unsigned(rate4, 18, 'rate4')
    require_unsigned(rate8, 18, 'rate8')
    return decide(front, mb, rate4, nz4, rate8, nz8)


# OUTPUT STREAMS

def decision_beat(mb, decision, gen4, gen8):
    return (mb.tag & 0xff | mb.qp << 8 | decision.flag8 << 14 | decision.cbp << 16
            | (gen4 & 0xff) << 24 | (gen8 & 0xff) << 32)


def level_beats(front, mb, decision, gen4, gen8):
    beats = [decision_beat(mb, decision, gen4, gen8)]
    for q in range(4):
        if not decision.cbp >> q & 1:
            continue
        if decision.choose8:
            levels = front.levels8[q]
            beats += [pack_levels(levels[4 * w:4 * w + 4]) for w in range(16)]
        else:
            for index in range(4 * q, 4 * q + 4):
                levels = front.levels4[index]
                beats += [pack_levels(levels[4 * w:4 * w + 4]) for w in range(4)]
    return beats


def recon_samples(front, mb, decision):
    chosen = front.rec8 if decision.choose8 else front.rec4
    samples = []
    for y in range(16):
        for x in range(16):
            q = transform.quadrant(x, y)
            source = chosen if decision.cbp >> q & 1 else mb.pred
            samples.append(source[16 * y + x])
    return samples


def recon_beats(front, mb, decision):
    samples = recon_samples(front, mb, decision)
    return [pack_samples(samples[8 * k:8 * k + 8]) for k in range(32)]


def debug_record(front, decision):
    record = front.dist0 + front.dist4 + front.dist8 + decision.rate4 + decision.rate8
    record.append(sum(bit << q for q, bit in enumerate(decision.nz4)))
    record.append(sum(bit << q for q, bit in enumerate(decision.nz8)))
    record.append(decision.total4 & 0xffffffff)
    record.append(decision.total8 & 0xffffffff)
    record.append(decision.choose8)
    return record + [0] * (32 - len(record))


# CASE FILES

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith('//'):
            values.append(int(line, 16))
    return values


def load_case(name):
    folder = CASES / name
    meta = read_hex(folder / 'meta.hex')
    count, sets, images = meta[0], meta[1], meta[2]
    lines = read_hex(folder / 'mb_in.hex')
    macroblocks = []
    for m in range(count):
        beats = [(word >> 128, (word >> 64) & (2**64 - 1), word & (2**64 - 1))
                 for word in lines[32 * m:32 * m + 32]]
        macroblocks.append(Macroblock.from_beats(beats))
    fwd = [tables.unpack_scale_word(word) for word in read_hex(folder / 'scale_fwd.hex')]
    inv = [tables.unpack_scale_word(word) for word in read_hex(folder / 'scale_inv.hex')]
    snap = read_hex(folder / 'snap.hex')
    return {
        'folder': folder,
        'sets': sets,
        'macroblocks': macroblocks,
        'config': read_hex(folder / 'mb_cfg.hex'),
        'fwd': [fwd[64 * t:64 * t + 64] for t in range(images)],
        'inv': [inv[64 * t:64 * t + 64] for t in range(images)],
        'snap4': [snap[20 * s:20 * s + 11] for s in range(sets)],
        'snap8': [snap[20 * s + 11:20 * s + 20] for s in range(sets)],
    }


# DEBUG PRINTOUT

def print_grid(title, values, width, out):
    print(title, file=out)
    for row in range(len(values) // width):
        print('   ' + ' '.join(f'{v:6d}' for v in values[width * row:width * row + width]), file=out)


def print_trace(title, trace, out):
    print(title, file=out)
    for block, cost, entries in trace:
        print(f'  block {block}: {cost}', file=out)
        for position, kind, context, state, value, bin_cost in entries:
            where = 'flag' if position is None else f'pos {position:2d}'
            if context is None:
                print(f'    {where} {kind:7s} bypass        value {value:5d} cost {bin_cost}', file=out)
            else:
                p_state, mps = rate.state_fields(state)
                print(f'    {where} {kind:7s} ctx {context:2d} s {p_state:2d}/{mps} '
                      f'value {value:5d} cost {bin_cost}', file=out)


def show(case, m, set4, set8, out=sys.stdout):
    mb = case['macroblocks'][m]
    config = case['config'][m]
    image, bank = config >> 1, config & 1
    front = front_end(mb, case['fwd'][image], case['inv'][image], bank)
    trace4 = []
    trace8 = []
    decision = estimate_and_decide(front, mb, case['snap4'][set4], case['snap8'][set8], trace4, trace8)

    print(f'macroblock {m}: tag {mb.tag} qp {mb.qp} (field {mb.qp_field}) lambda {mb.lambda_field} '
          f'allow_8x8 {mb.allow_8x8} image {image} bank {bank} set4 {set4} set8 {set8}', file=out)
    print_grid('orig', mb.orig, 16, out)
    print_grid('pred', mb.pred, 16, out)
    print_grid('residual', front.residual, 16, out)

    for index in range(16):
        print(f'4x4 block {index}', file=out)
        print_grid(' coefficients (raster)', front.coef4[index], 4, out)
        print_grid(' coefficients (scan)', tables.to_scan(front.coef4[index], tables.SCAN4), 16, out)
        print_grid(' levels (scan)', front.levels4[index], 16, out)
        print_grid(' dequantized (scan)', front.dequant4[index], 16, out)
        print_grid(' inverse (raster)', front.inverse4[index], 4, out)
    for q in range(4):
        print(f'8x8 block {q}', file=out)
        print_grid(' coefficients (raster)', front.coef8[q], 8, out)
        print_grid(' coefficients (scan)', tables.to_scan(front.coef8[q], tables.SCAN8), 16, out)
        print_grid(' levels (scan)', front.levels8[q], 16, out)
        print_grid(' dequantized (scan)', front.dequant8[q], 16, out)
        print_grid(' inverse (raster)', front.inverse8[q], 8, out)
    print_grid('reconstruction 4x4', front.rec4, 16, out)
    print_grid('reconstruction 8x8', front.rec8, 16, out)

    print_trace('rate trace 4x4', trace4, out)
    print_trace('rate trace 8x8', trace8, out)

    print(f'D0 {front.dist0}', file=out)
    print(f'D4 {front.dist4}', file=out)
    print(f'D8 {front.dist8}', file=out)
    print(f'R4 {decision.rate4} nz4 {decision.nz4}', file=out)
    print(f'R8 {decision.rate8} nz8 {decision.nz8}', file=out)
    print(f'Jc4 {decision.cost4} cbp4 {decision.cbp4:04b} J4 {decision.total4}', file=out)
    print(f'Jc8 {decision.cost8} cbp8 {decision.cbp8:04b} J8 {decision.total8}', file=out)
    print(f'choose8 {decision.choose8} cbp {decision.cbp:04b} '
          f'transform_size_8x8_flag {decision.flag8}', file=out)

    beats = level_beats(front, mb, decision, set4 + 1, set8 + 1)
    print(f'level stream ({len(beats)} beats)', file=out)
    for beat in beats:
        print(f'   {beat:016x}', file=out)
    print('reconstruction stream', file=out)
    for beat in recon_beats(front, mb, decision):
        print(f'   {beat:016x}', file=out)

    # agreement with the stored vectors
    sets = case['sets']
    record = (m * sets + set4) * sets + set8
    expected = read_hex(case['folder'] / 'expect_lev.hex')[66 * record:66 * record + 66]
    stored = expected[1:1 + expected[0]]
    print(f'expect_lev.hex record {record}: {"matches" if stored == beats else "DIFFERS"}', file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description='Print every intermediate of one macroblock of a case.')
    parser.add_argument('--case', required=True)
    parser.add_argument('--mb', type=int, required=True)
    parser.add_argument('--set4', type=int, default=0)
    parser.add_argument('--set8', type=int, default=0)
    args = parser.parse_args(argv)
    case = load_case(args.case)
    if not 0 <= args.mb < len(case['macroblocks']):
        parser.error(f'macroblock {args.mb} is not in case {args.case}')
    if not (0 <= args.set4 < case['sets'] and 0 <= args.set8 < case['sets']):
        parser.error(f'case {args.case} has {case["sets"]} snapshot sets')
    show(case, args.mb, args.set4, args.set8)


if __name__ == '__main__':
    main()
