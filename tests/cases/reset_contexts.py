import argparse
import importlib
import sys
from pathlib import Path

# The committed vectors were written with the model of release 1.1 and later, whose case files carry
# the TSIZE_BIAS list: make lowpower-src, then this script with --model build/lowpower/src.
parser = argparse.ArgumentParser(description="Write the bench vectors of the case 'reset_contexts'.")
parser.add_argument('--model', type=Path, default=Path(__file__).resolve().parents[2],
                    help='folder that holds the model package (default: this repository)')
arguments = parser.parse_args()
sys.path.insert(0, str(arguments.model.resolve()))
gen_cases = importlib.import_module('model.gen_cases')
rate = importlib.import_module('model.rate')
tables = importlib.import_module('model.tables')
tsd = importlib.import_module('model.tsd')
Macroblock = tsd.Macroblock

# SNAPSHOT SETS AND MACROBLOCK
# Set 0 is random, set 1 another random set and set 2 is set 1 with every valMPS inverted. The bench
# commits them in that order, so bank 0 holds set 1 and bank 1 the committed set 2, and a register
# reset moves the committed bank back to 0. The one macroblock takes a lambda at which the whole sets
# do not all choose the same size, and at which a load that switches from set 2 to set 1 after any
# of its words decides otherwise than set 1, so a load that mixes the two banks shows in the
# decision beat.
QP = 48
LAMBDA_STEP = 32
CANDIDATES = 100     # macroblocks with enough coded blocks, of which the best is kept
CODED4 = 8           # coded 4x4 blocks, at least
CODED8 = 3           # coded 8x8 blocks, at least

# Every one of the 20 mixed 4x4 loads (10 switch points, either whole 8x8 set) must differ from
# whole set 1, the set of generation 0. Of the candidates the one that shows the most other
# mixed loads is kept.
SHOWN4 = 20


def switched(before, after):
    """Loads of one size that take their first k words from before and the rest from after."""
    return [before[:k] + after[k:] for k in range(1, len(before))]


def shown(front, mb, whole4, whole8, mixed4, mixed8):
    """Mixed loads whose outcome differs from that of a whole set they may report: 4x4 loads
    against set 1 (of 20) and against set 2 (of 20), 8x8 loads against set 1 (of 16), and both
    sizes mixed at the same word against set 1 (of 8)."""
    def outcome(rates4, rates8):
        return gen_cases.outcome(tsd.decide(front, mb, *rates4, *rates8))

    against_first = 0
    against_second = 0
    for rates8 in whole8:
        kept = [outcome(rates4, rates8) for rates4 in whole4]
        for rates4 in mixed4:
            seen = outcome(rates4, rates8)
            against_first += seen != kept[0]
            against_second += seen != kept[1]
    shown8 = sum(outcome(rates4, rates8) != outcome(rates4, whole8[0]) for rates4 in whole4 for rates8 in mixed8)
    both = sum(outcome(rates4, rates8) != outcome(whole4[0], whole8[0]) for rates4, rates8 in zip(mixed4, mixed8))
    return against_first, against_second, shown8, both


def tuned_lambda(front, mb, whole4, whole8, mixed4, mixed8):
    """(key, lambda, counts) for the lambda that shows the most mixed loads, the one nearest the
    size threshold of set 2 among equals, or None."""
    best = None
    for lambda_field in range(gen_cases.typical_lambda(QP) // 2, 0x10000, LAMBDA_STEP):
        mb.lambda_field = lambda_field
        sizes = {tsd.decide(front, mb, *rates4, *rates8).flag8 for rates4 in whole4 for rates8 in whole8}
        if len(sizes) < 2:
            continue
        counts = shown(front, mb, whole4, whole8, mixed4, mixed8)
        if counts[0] < SHOWN4:
            continue
        committed = tsd.decide(front, mb, *whole4[1], *whole8[1])
        key = (sum(counts[1:]), -abs(committed.total4 - committed.total8))
        if best is None or key > best[0]:
            best = (key, lambda_field, counts)
    return best


def reset_contexts_case():
    case = gen_cases.Case('reset_contexts', 1205)
    rng = case.rng
    case.images.append(gen_cases.flat_images())
    fwd, inv = case.images[0]
    first = gen_cases.random_snapshot(rng)
    case.snapshots += [gen_cases.random_snapshot(rng), first, [word ^ gen_cases.MPS_BITS for word in first]]
    sets4 = [words[:tables.SNAP4_WORDS] for words in case.snapshots[1:]]
    sets8 = [words[tables.SNAP4_WORDS:] for words in case.snapshots[1:]]

    best = None
    candidates = 0
    while candidates < CANDIDATES:
        orig, pred = gen_cases.random_content(rng)
        mb = Macroblock(orig, pred, QP, 0, 1)
        front = tsd.front_end(mb, fwd, inv, 0)

        # A mixed load can only show through the rates of coded blocks.
        if (sum(any(levels) for levels in front.levels4) < CODED4
                or sum(any(levels) for levels in front.levels8) < CODED8):
            continue
        candidates += 1
        whole4 = [rate.rate4(front.levels4, words) for words in sets4]
        whole8 = [rate.rate8(front.levels8, words) for words in sets8]
        mixed4 = [rate.rate4(front.levels4, words) for words in switched(sets4[1], sets4[0])]
        mixed8 = [rate.rate8(front.levels8, words) for words in switched(sets8[1], sets8[0])]
        tuned = tuned_lambda(front, mb, whole4, whole8, mixed4, mixed8)
        if tuned is not None and (best is None or tuned[0] > best[0][0]):
            mb.lambda_field = tuned[1]
            best = (tuned, mb)
    if best is None:
        sys.exit(f'reset_contexts: none of {CANDIDATES} macroblocks shows every mixed 4x4 load')
    case.add(best[1])
    return case, best[0][2]


def main():
    case, counts = reset_contexts_case()
    root = Path(__file__).resolve().parent
    gen_cases.GENERATED = '// generated by tests/cases/reset_contexts.py; do not edit'
    stats = gen_cases.write_case(case, root)
    mb = case.macroblocks[0]
    print(f'reset_contexts: lambda {mb.lambda_field}, mixed 4x4 loads shown '
          f'{counts[0]}/20 against set 1 and {counts[1]}/20 against set 2, mixed 8x8 loads {counts[2]}/16, '
          f'both mixed {counts[3]}/8, 8x8 chosen {stats["choose8"]}/{stats["records"]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
