PIDS_BINS = (357, 358, 1690, 1691)
BLOCK_SYMBOLS = 32
FIRST_POSITION = 7
FRAME_SYMBOLS = 25
SYMBOL_BITS = 8

FRAME_BITS = 80
DATA_BITS = 68
CRC_BITS = 12
CRC_POLYNOMIAL = 0x180F   # x^12 + x^11 + x^3 + x^2 + x + 1

GENERATORS = (0o133, 0o171, 0o165)
MEMORY = 6
STATES = 64
MOTHER_BITS = 3 * FRAME_BITS
CODED_BITS = FRAME_SYMBOLS * SYMBOL_BITS

# Of the six mother bits of each pair of steps, the 171 bit of the odd step is
# not sent.
KEPT = ((1, 1, 1), (1, 0, 1))

TRELLIS_STEPS = 128
START_STEP = 56
OUTPUT_FIRST = 24
OUTPUT_LAST = OUTPUT_FIRST + FRAME_BITS - 1

SOFT_MAX = 7
THRESHOLD_SHIFT = 4
METRIC_BITS = 9
METRIC_SPREAD = MEMORY * 3 * SOFT_MAX

ROTATION = {(0, 0): 1, (1, 0): 3, (1, 1): 5, (0, 1): 7}
IDLE_ROTATION = 1


# FRAME AND CRC

def parity(value):
    return bin(value).count("1") & 1


def crc12(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 11) & 1) ^ bit
        register = (register << 1) & 0xFFF
        if feedback:
            register ^= CRC_POLYNOMIAL & 0xFFF
    return register


def frame_bits(frame):
    return [(frame >> (FRAME_BITS - 1 - step)) & 1 for step in range(FRAME_BITS)]


def make_frame(data, corrupt_crc=False):
    bits = [(data >> (DATA_BITS - 1 - i)) & 1 for i in range(DATA_BITS)]
    crc = crc12(bits)
    if corrupt_crc:
        crc ^= 1
    return (data << CRC_BITS) | crc


def crc_ok(frame):
    return crc12(frame_bits(frame)) == 0


# TRANSMITTER

def branch_outputs(state, bit):
    register = (bit << MEMORY) | state
    return [parity(register & generator) for generator in GENERATORS]


def next_state(state, bit):
    return (bit << (MEMORY - 1)) | (state >> 1)


def encode(frame):
    bits = frame_bits(frame)
    state = 0
    for bit in bits[FRAME_BITS - MEMORY:]:
        state = next_state(state, bit)
    mother = []
    for bit in bits:
        mother += branch_outputs(state, bit)
        state = next_state(state, bit)
    return mother


def puncture(mother):
    sent = []
    for step in range(FRAME_BITS):
        for k in range(3):
            if KEPT[step % 2][k]:
                sent.append(mother[3 * step + k])
    return sent


def interleave(sent):
    symbols = [[0] * SYMBOL_BITS for _ in range(FRAME_SYMBOLS)]
    for n, bit in enumerate(sent):
        symbols[n % FRAME_SYMBOLS][n // FRAME_SYMBOLS] = bit
    return symbols


def block_rotations(frame):
    """Phase steps of the four PIDS subcarriers for the 32 symbols of a block,
    in eighths of a turn."""
    symbols = interleave(puncture(encode(frame)))
    rotations = [(IDLE_ROTATION,) * 4 for _ in range(FIRST_POSITION)]
    for bits in symbols:
        rotations.append(tuple(ROTATION[(bits[2 * k], bits[2 * k + 1])] for k in range(4)))
    return rotations


class Transmitter:
    def __init__(self, phases=(0, 0, 0, 0)):
        self.phases = list(phases)

    def block(self, frame):
        """Absolute phases (eighths of a turn) of the PIDS subcarriers for each
        symbol of one block."""
        out = []
        for rotation in block_rotations(frame):
            self.phases = [(p + r) % 8 for p, r in zip(self.phases, rotation)]
            out.append(tuple(self.phases))
        return out


# RECEIVER: DEMAPPER

def split_bin(word):
    real = (word >> 16) & 0xFFFF
    imag = word & 0xFFFF
    return real - ((real & 0x8000) << 1), imag - ((imag & 0x8000) << 1)


def demap(current, previous):
    """Eight soft values of one symbol from the four PIDS bins of this and the
    previous symbol, given as (re, im) pairs."""
    components = []
    for (cr, ci), (pr, pi) in zip(current, previous):
        components.append(cr * pr + ci * pi)
        components.append(ci * pr - cr * pi)
    total = 1 + sum(abs(v) for v in components)
    softs = []
    for v in components:
        level = min(3, (abs(v) << THRESHOLD_SHIFT) // total)
        softs.append(4 + level if v < 0 else 3 - level)
    return softs


# RECEIVER: DEINTERLEAVER AND DEPUNCTURER

def buffer_index(n):
    """Place of sent bit n in the soft buffer after the symbol at position 31."""
    symbol = n % FRAME_SYMBOLS
    bit = n // FRAME_SYMBOLS
    return SYMBOL_BITS * (FRAME_SYMBOLS - 1 - symbol) + SYMBOL_BITS - 1 - bit


def sent_index(step, k):
    """Sent bit number of mother bit k of a step, or None where punctured."""
    if not KEPT[step % 2][k]:
        return None
    pair = step // 2
    offset = k if step % 2 == 0 else 3 + (k // 2)
    return 5 * pair + offset


def step_softs(buffer):
    """Soft values of each frame step, None where punctured, from the 200-entry
    soft buffer (entry 0 newest)."""
    steps = []
    for step in range(FRAME_BITS):
        values = []
        for k in range(3):
            n = sent_index(step, k)
            values.append(None if n is None else buffer[buffer_index(n)])
        steps.append(values)
    return steps


# RECEIVER: VITERBI DECODER

def branch_metric(softs, label):
    metric = 0
    for k, soft in enumerate(softs):
        if soft is None:
            continue
        metric += SOFT_MAX - soft if (label >> k) & 1 else soft
    return metric


def butterfly_label(j):
    outputs = branch_outputs(2 * j, 0)
    return outputs[0] | (outputs[1] << 1) | (outputs[2] << 2)


LABELS = [butterfly_label(j) for j in range(STATES // 2)]


def step_position(position):
    return (START_STEP + position) % FRAME_BITS


def viterbi(steps):
    """Decodes 80 frame steps of soft values. Returns the frame and a record of
    the decisions (one 64-bit word per trellis step), final metrics and best
    state."""
    metrics = [0] * STATES
    decisions = []
    for position in range(TRELLIS_STEPS):
        softs = steps[step_position(position)]
        new = [0] * STATES
        word = 0
        for j in range(STATES // 2):
            same = branch_metric(softs, LABELS[j])
            flip = branch_metric(softs, LABELS[j] ^ 7)
            for bit in (0, 1):
                even = metrics[2 * j] + (flip if bit else same)
                odd = metrics[2 * j + 1] + (same if bit else flip)
                state = (bit << 5) | j
                if odd < even:
                    new[state] = odd
                    word |= 1 << state
                else:
                    new[state] = even
        assert max(new) - min(new) <= METRIC_SPREAD
        metrics = new
        decisions.append(word)
    best = min(range(STATES), key=lambda s: (metrics[s], s))
    return traceback(decisions, best), {"decisions": decisions, "metrics": metrics, "best": best}


def traceback(decisions, state):
    bits = [0] * FRAME_BITS
    for position in range(TRELLIS_STEPS - 1, OUTPUT_FIRST - 1, -1):
        if position <= OUTPUT_LAST:
            bits[step_position(position)] = state >> 5
        decision = (decisions[position] >> state) & 1
        state = ((state & 31) << 1) | decision
    frame = 0
    for bit in bits:
        frame = (frame << 1) | bit
    return frame


# RECEIVER: WHOLE UNIT

class Receiver:
    """Follows the bin broadcast one symbol at a time, as the unit does."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.previous_valid = False
        self.buffer = [None] * CODED_BITS
        self.valid_symbols = 0

    def symbol(self, bins, previous_bins, locked, block_sync, block_pos):
        """bins maps a bin index to its 32-bit word (bc_data) and previous_bins
        maps it to the word broadcast with it (bc_prev_data), the same bin of
        the previous symbol as the tracker holds it. Returns (softs, result),
        where softs is the list of eight soft values when the symbol was
        demapped and result is (frame, crc_ok, record) when a frame was
        decoded.

        A symbol is demapped only when the symbol before it also brought all
        four bins to this unit, but the previous values themselves are the
        tracker's, which it turns after a timing slip."""
        current = None
        previous = None
        if all(b in bins for b in PIDS_BINS):
            current = [split_bin(bins[b]) for b in PIDS_BINS]
            previous = [split_bin(previous_bins[b]) for b in PIDS_BINS]
        softs = None
        result = None
        if locked and current is not None and self.previous_valid:
            softs = demap(current, previous)
            for soft in softs:
                self.buffer = [soft] + self.buffer[:-1]
            decode = block_sync and block_pos == BLOCK_SYMBOLS - 1 and self.valid_symbols >= FRAME_SYMBOLS - 1
            self.valid_symbols = min(self.valid_symbols + 1, FRAME_SYMBOLS)
            if decode:
                frame, record = viterbi(step_softs(self.buffer))
                result = (frame, crc_ok(frame), record)
        else:
            self.valid_symbols = 0
        self.previous_valid = current is not None
        return softs, result
