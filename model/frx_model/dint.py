from .constants import APSK16, BITS_PER_SYMBOL, FRAME_BITS, QPSK, modulation

LLRS_PER_WORD = 12
LLRS_PER_BEAT = 24
BEATS = FRAME_BITS // LLRS_PER_BEAT
BANK_SET_SIZE = 3


def column_order(modcod):
    """Codeword column held by each label bit, reversed in 8PSK rate 3/5."""
    m = BITS_PER_SYMBOL[modulation(modcod)]
    if modcod == 12:
        return [m - 1 - b for b in range(m)]
    return list(range(m))


def deinterleave(llr_rows, modcod):
    mod = modulation(modcod)
    m = BITS_PER_SYMBOL[mod]
    rows = FRAME_BITS // m
    if len(llr_rows) != rows:
        raise ValueError(f"expected {rows} rows, got {len(llr_rows)}")
    llrs = [0] * FRAME_BITS
    if mod == QPSK:
        for k, row in enumerate(llr_rows):
            llrs[2 * k] = row[0]
            llrs[2 * k + 1] = row[1]
        return llrs
    order = column_order(modcod)
    for r, row in enumerate(llr_rows):
        for b in range(m):
            llrs[order[b] * rows + r] = row[b]
    return llrs


def pack(llrs, width=5):
    value = 0
    mask = (1 << width) - 1
    for i, llr in enumerate(llrs):
        value |= (llr & mask) << (width * i)
    return value


def ldpc_beats(llrs):
    if len(llrs) != FRAME_BITS:
        raise ValueError("a frame holds 16200 LLRs")
    return [pack(llrs[LLRS_PER_BEAT * j:LLRS_PER_BEAT * (j + 1)]) for j in range(BEATS)]


def column_words(modcod):
    """Words per interleaver column, the whole frame in QPSK."""
    mod = modulation(modcod)
    if mod == QPSK:
        return FRAME_BITS // LLRS_PER_WORD
    rows = FRAME_BITS // BITS_PER_SYMBOL[mod]
    return -(-rows // LLRS_PER_WORD)


def bank_words(llrs, modcod):
    """Frame words as stored, each column from a new word, with padding LLRs of 0."""
    mod = modulation(modcod)
    columns = 1 if mod == QPSK else BITS_PER_SYMBOL[mod]
    column_llrs = FRAME_BITS // columns
    per_column = column_words(modcod)
    words = []
    for c in range(columns):
        column = llrs[c * column_llrs:(c + 1) * column_llrs]
        column = column + [0] * (per_column * LLRS_PER_WORD - column_llrs)
        for q in range(per_column):
            words.append(pack(column[LLRS_PER_WORD * q:LLRS_PER_WORD * (q + 1)]))
    return words


def bank_location(word):
    """Bank set member and address of frame word w."""
    return word % BANK_SET_SIZE, word // BANK_SET_SIZE


def read_shift(pair, modcod):
    """Half-words held over from the previous pair when pair q is read (16APSK only)."""
    if modulation(modcod) != APSK16:
        return 0
    pairs_per_column = column_words(modcod) // 2
    if pair < pairs_per_column:
        return 0
    return 3 - (pair - pairs_per_column) // pairs_per_column


def read_beats(words, modcod):
    """Beats rebuilt from the stored words two at a time, as the read side aligns them."""
    half = (1 << 30) - 1
    pairs = len(words) // 2
    apsk16 = modulation(modcod) == APSK16
    boundary = column_words(modcod) // 2 - 1
    beats = {}
    held = [0, 0, 0]
    for q in range(pairs):
        halves = [words[2 * q] & half, words[2 * q] >> 30 & half,
                  words[2 * q + 1] & half, words[2 * q + 1] >> 30 & half]
        shift = read_shift(q, modcod)
        rotated = [halves[(i - shift) % 4] for i in range(4)]
        out = [held[i] if i < shift else rotated[i] for i in range(4)]
        held = rotated[:3]
        if apsk16 and q == boundary:
            continue
        index = q - 1 if apsk16 and q > boundary else q
        beats[index] = out[0] | out[1] << 30 | out[2] << 60 | out[3] << 90
    return [beats[j] for j in range(BEATS)]
