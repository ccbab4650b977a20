from . import tables
from .transform import block4_index, block4_origin

BYPASS_COST = 16


# CONTEXT STATES

# A state is {valMPS, pStateIdx[5:0]} as in a snapshot word.

def make_state(p_state, mps):
    return (mps << 6) | p_state


def state_fields(state):
    return state & 63, state >> 6


def contexts_from_words(words):
    """Working contexts of a set from its snapshot words (context n is state n & 3 of word n >> 2)."""
    contexts = []
    for word in words:
        for i in range(4):
            contexts.append((word >> (7 * i)) & 0x7f)
    return contexts


def words_from_contexts(contexts):
    words = []
    for w in range(len(contexts) // 4):
        word = 0
        for i in range(4):
            word |= contexts[4 * w + i] << (7 * i)
        words.append(word)
    return words


def bin_cost(state, value):
    p_state, mps = state_fields(state)
    return tables.BITS_MPS[p_state] if value == mps else tables.BITS_LPS[p_state]


def next_state(state, value):
    p_state, mps = state_fields(state)
    if value == mps:
        return make_state(tables.TRANS_MPS[p_state], mps)
    if p_state == 0:
        mps = 1 - mps
    return make_state(tables.TRANS_LPS[p_state], mps)


def code_bin(contexts, index, value):
    """Cost one regular bin at the current state and advance the context."""
    cost = bin_cost(contexts[index], value)
    contexts[index] = next_state(contexts[index], value)
    return cost


# CONTEXT MAPS

def sig_context(position, size):
    if size == 4:
        return tables.CTX4_SIG + position
    return tables.CTX8_SIG + tables.SIG8_INC[position]


def last_context(position, size):
    if size == 4:
        return tables.CTX4_LAST + position
    return tables.CTX8_LAST + tables.LAST8_INC[position]


def abs_base(size):
    return tables.CTX4_ABS if size == 4 else tables.CTX8_ABS


# BLOCK WALK

def exp_golomb0_length(value):
    return 2 * (value + 1).bit_length() - 1


def walk_block(levels, contexts, size, trace=None):
    """Cost of one block of levels in scan order, in 1/16 bit. Advances contexts.

    trace, if a list, receives one tuple per cost term:
    (position, kind, context or None, state before or None, bin or value, cost).
    """
    count = size * size
    nonzero = [i for i in range(count) if levels[i] != 0]
    if not nonzero:
        return 0
    last = nonzero[-1]
    base = abs_base(size)
    gt1 = 0
    eq1 = 0
    total = 0

    def note(position, kind, context, value, cost):
        if trace is not None:
            state = None if context is None else contexts[context]
            trace.append((position, kind, context, state, value, cost))
        return cost

    for i in range(last, -1, -1):
        level = levels[i]

        # significance and last
        if i < count - 1:
            context = sig_context(i, size)
            total += note(i, 'sig', context, int(level != 0), bin_cost(contexts[context], int(level != 0)))
            contexts[context] = next_state(contexts[context], int(level != 0))
            if level != 0:
                context = last_context(i, size)
                total += note(i, 'last', context, int(i == last), bin_cost(contexts[context], int(i == last)))
                contexts[context] = next_state(contexts[context], int(i == last))
        if level == 0:
            continue

        # level prefix at the states before this coefficient
        a = abs(level)
        first_context = base + (0 if gt1 != 0 else min(4, 1 + eq1))
        other_context = base + 5 + min(4, gt1)
        total += note(i, 'gt1', first_context, int(a > 1), bin_cost(contexts[first_context], int(a > 1)))
        if a > 1:
            prefix = min(a - 1, 14)
            cost = (prefix - 1) * bin_cost(contexts[other_context], 1)
            if a - 1 < 14:
                cost += bin_cost(contexts[other_context], 0)
            total += note(i, 'prefix', other_context, prefix, cost)

        # one update per context
        contexts[first_context] = next_state(contexts[first_context], int(a > 1))
        if a > 1:
            contexts[other_context] = next_state(contexts[other_context], int(a > 2))

        # suffix and sign
        if a - 1 >= 14:
            total += note(i, 'suffix', None, a - 15, BYPASS_COST * exp_golomb0_length(a - 15))
        total += note(i, 'sign', None, int(level < 0), BYPASS_COST)

        gt1 += int(a > 1)
        eq1 += int(a == 1)

    return total


# ESTIMATORS

def cbf_context(index, coded):
    """coded_block_flag context of 4x4 block luma4x4BlkIdx from the flags of earlier blocks."""
    x, y = block4_origin(index)
    cond_a = int(x > 0 and coded[block4_index(x - 4, y)])
    cond_b = int(y > 0 and coded[block4_index(x, y - 4)])
    return tables.CTX4_CBF + cond_a + 2 * cond_b


def rate4(blocks, snapshot_words, trace=None):
    """R4[q] and nz4[q] for 16 blocks of levels (luma4x4BlkIdx order, scan order within)."""
    contexts = contexts_from_words(snapshot_words)
    coded = [False] * 16
    rates = [0] * 4
    for index, levels in enumerate(blocks):
        block_trace = [] if trace is not None else None
        cost = walk_block(levels, contexts, 4, block_trace)
        coded[index] = any(levels)
        context = cbf_context(index, coded)
        state = contexts[context]
        flag_cost = code_bin(contexts, context, int(coded[index]))
        cost += flag_cost
        if trace is not None:
            block_trace.append((None, 'cbf', context, state, int(coded[index]), flag_cost))
            trace.append((index, cost, block_trace))
        rates[index >> 2] += cost
    nonzero = [int(any(coded[4 * q:4 * q + 4])) for q in range(4)]
    return rates, nonzero


def rate8(blocks, snapshot_words, trace=None):
    """R8[q] and nz8[q] for four 8x8 blocks of levels in scan order."""
    contexts = contexts_from_words(snapshot_words)
    rates = []
    for q, levels in enumerate(blocks):
        block_trace = [] if trace is not None else None
        rates.append(walk_block(levels, contexts, 8, block_trace))
        if trace is not None:
            trace.append((q, rates[-1], block_trace))
    nonzero = [int(any(levels)) for levels in blocks]
    return rates, nonzero
