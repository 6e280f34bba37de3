# Covariance accumulation

from model.fixed import round_shift, saturate

PORTS = 32
ANTENNAS = 4
WORDS = 512
BANKS = 8
ROUND_CYCLES = 8

# Cycle offsets in a lane's round, counted from the cycle in which its first
# operand pair reaches the lane
READ_OFFSET = 13
WRITE_OFFSET = 16

# Lanes 0 to 7 share one read-modify-write path, a ninth lane has a second one
PATH_LANES = 8


def lane_delay(lane):
    """Every lane runs one cycle behind the one before it, so that the lanes of a
    path hand over their updates in different cycles."""
    return lane


def lane_path(lane):
    return lane // PATH_LANES


def word_location(word):
    """Row, column pair, bank and in-subband address of a covariance word."""
    row = word // 16
    pair = word % 16
    return row, pair, pair % BANKS, 2 * row + pair // BANKS


def word_address(subband, word):
    return 64 * subband + word // BANKS


def round_count(lanes):
    return -(-WORDS // lanes)


def lane_word(lanes, round_index, lane):
    word = round_index * lanes + lane
    if word < WORDS:
        return word
    return None


def bank_schedule(lanes, read_offset=READ_OFFSET, write_offset=WRITE_OFFSET,
                  delay=lane_delay):
    """Every bank access of one RB as (cycle, bank, kind, word, lane), with
    kind 'read' or 'write', sorted by cycle."""
    accesses = []
    for round_index in range(round_count(lanes)):
        for lane in range(lanes):
            word = lane_word(lanes, round_index, lane)
            if word is None:
                continue
            start = ROUND_CYCLES * round_index + delay(lane)
            bank = word % BANKS
            accesses.append((start + read_offset, bank, "read", word, lane))
            accesses.append((start + write_offset, bank, "write", word, lane))
    accesses.sort(key=lambda access: (access[0], access[2] == "read"))
    return accesses


def last_operand_cycle(lanes, delay=lane_delay):
    """Cycle of the RB's last operand pair, counted like the schedule."""
    last_word = WORDS - 1
    lane = last_word % lanes
    return ROUND_CYCLES * (last_word // lanes) + delay(lane) + ROUND_CYCLES - 1


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a * conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def entry_update(samples, row, column):
    """d[r][c] of one RB: the rounded sum over the antennas."""
    total_i = 0
    total_q = 0
    for antenna in range(ANTENNAS):
        product = cmul_conj(samples[antenna][row], samples[antenna][column])
        total_i += product[0]
        total_q += product[1]
    return (round_shift(total_i, 8), round_shift(total_q, 8))


def word_update(samples, word):
    """The two updates d of a word, for columns 2m and 2m+1."""
    row, pair, _, _ = word_location(word)
    return [entry_update(samples, row, 2 * pair + entry) for entry in range(2)]


def add_entry(entry, update):
    return (saturate(entry[0] + update[0], 32), saturate(entry[1] + update[1], 32))


def zero_matrix():
    return [[(0, 0) for _ in range(PORTS)] for _ in range(PORTS)]


def accumulate_rb(matrix, samples, lanes, schedule=None):
    """Add one good RB into a 32 x 32 matrix by replaying the bank schedule:
    every word is read at its read cycle and written at its write cycle."""
    if schedule is None:
        schedule = bank_schedule(lanes)
    words = {}
    for word in range(WORDS):
        row, pair, _, _ = word_location(word)
        words[word] = [matrix[row][2 * pair], matrix[row][2 * pair + 1]]
    pending = {}
    for _, _, kind, word, _ in schedule:
        if kind == "read":
            pending[word] = list(words[word])
        else:
            old = pending.pop(word)
            update = word_update(samples, word)
            words[word] = [add_entry(old[entry], update[entry]) for entry in range(2)]
    for word, pair_entries in words.items():
        row, pair, _, _ = word_location(word)
        matrix[row][2 * pair] = pair_entries[0]
        matrix[row][2 * pair + 1] = pair_entries[1]
    return matrix


def pack_entry(entry):
    return (entry[0] & 0xFFFFFFFF) | ((entry[1] & 0xFFFFFFFF) << 32)


def pack_word(first, second):
    """Bank word: Re, Im of column 2m in 63:0, of column 2m+1 in 127:64."""
    return pack_entry(first) | (pack_entry(second) << 64)


def pack_update(updates):
    """Lane update of one word: four 27-bit fields, I then Q of each entry."""
    value = 0
    fields = [updates[0][0], updates[0][1], updates[1][0], updates[1][1]]
    for index, number in enumerate(fields):
        value |= (number & ((1 << 27) - 1)) << (27 * index)
    return value


def bank_images(matrices):
    """Contents of the eight banks for four local subbands: bank -> 256 words."""
    images = [[0] * 256 for _ in range(BANKS)]
    for subband, matrix in enumerate(matrices):
        for word in range(WORDS):
            row, pair, bank, _ = word_location(word)
            address = word_address(subband, word)
            images[bank][address] = pack_word(matrix[row][2 * pair], matrix[row][2 * pair + 1])
    return images
