import math

POINTS = 2048
SYMBOL_SAMPLES = 2160
BLOCK_SYMBOLS = 32

# subcarrier plan

UPPER_REFERENCES = [356 + 19 * m for m in range(11)]
LOWER_REFERENCES = [POINTS - 356 - 19 * m for m in range(11)]
REFERENCE_BINS = sorted(UPPER_REFERENCES + LOWER_REFERENCES)
PIDS_BINS = [357, 358, 1690, 1691]
BROADCAST_BINS = sorted(REFERENCE_BINS + PIDS_BINS)

# Transmitted phase of each reference at the differential state 0, in
# quarter turns, indexed by m (bin 356 + 19 m and bin 2048 - 356 - 19 m).
UPPER_QUADRANTS = [0, 1, 3, 2, 2, 3, 1, 0, 0, 1, 3]
LOWER_QUADRANTS = [1, 3, 2, 2, 3, 1, 0, 0, 1, 3, 2]

# control word

SYNC_PATTERN = 0x712      # 11100010010, Barker 11
SYNC_SHIFT = 21
BLOCK_COUNT_SHIFT = 17
SERVICE_MODE_SHIFT = 11
SIDEBAND_SHIFT = 9
CRC_POLYNOMIAL = 0x07
CRC_INIT = 0xFF

# loops and rules

QUOTIENT_BITS = 10
QUOTIENT_ONE = 1 << QUOTIENT_BITS
FREQUENCY_SHIFT = 6
TIMING_WINDOW = 8
SLIP_THRESHOLD = 30
LOCK_GOOD = 4
LOSS_BAD = 8
SYNC_MISSES = 2
EVENT_DATA_MAX = (1 << 28) - 1

SLIP_NONE = 0b00
SLIP_LONGER = 0b01
SLIP_SHORTER = 0b11

EVENT_LOCK = 1
EVENT_LOSS_OF_LOCK = 2
EVENT_BLOCK_SYNC = 3
EVENT_BLOCK_SYNC_LOST = 4


def is_reference(index):
    return index not in PIDS_BINS


def reference_quadrant(index):
    """Quarter turns of reference bin `index` at differential state 0."""
    if index < POINTS // 2:
        return UPPER_QUADRANTS[(index - 356) // 19]
    return LOWER_QUADRANTS[(POINTS - 356 - index) // 19]


def first_in_sideband(index):
    return index in (UPPER_REFERENCES[0], LOWER_REFERENCES[-1])


def pair_turns(index):
    """Quarter turns that align t = X[r] conj(X[r-1]) for the references' phases."""
    position = REFERENCE_BINS.index(index)
    previous = REFERENCE_BINS[position - 1]
    return (reference_quadrant(previous) - reference_quadrant(index)) % 4


def crc8(value, bits):
    register = CRC_INIT
    for position in range(bits - 1, -1, -1):
        feedback = ((register >> 7) ^ (value >> position)) & 1
        register = (register << 1) & 0xFF
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def control_word(block_index, service_mode, sideband_extension):
    """32-bit system control word, sent MSB first, one bit per symbol of the block."""
    word = SYNC_PATTERN << SYNC_SHIFT
    word |= (block_index & 0xF) << BLOCK_COUNT_SHIFT
    word |= (service_mode & 0x3F) << SERVICE_MODE_SHIFT
    word |= (sideband_extension & 0x3) << SIDEBAND_SHIFT
    return word | crc8(word >> 8, 24)


def control_word_valid(word):
    if (word >> SYNC_SHIFT) != SYNC_PATTERN:
        return False
    return crc8(word >> 8, 24) == (word & 0xFF)


def control_fields(word):
    return {
        "block_count": (word >> BLOCK_COUNT_SHIFT) & 0xF,
        "service_mode": (word >> SERVICE_MODE_SHIFT) & 0x3F,
        "sideband_extension": (word >> SIDEBAND_SHIFT) & 0x3,
    }


def control_bits(word):
    """Bits of a control word in transmission order (block position 0 first)."""
    return [(word >> (31 - position)) & 1 for position in range(BLOCK_SYMBOLS)]


def differential_states(bits, state=0):
    """Differential state of each symbol that carries one of `bits`: a 1 flips it."""
    states = []
    for bit in bits:
        state ^= bit
        states.append(state)
    return states


def reference_value(index, state, amplitude):
    """Transmitted reference bin as a complex number."""
    turns = (reference_quadrant(index) + 2 * state) % 4
    return amplitude * (1j ** turns)


# fixed point


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def saturate16(value):
    return max(-32768, min(32767, value))


def q15(value):
    return saturate16(int(math.floor(value * 32768.0 + 0.5)))


ROTATION_COS = {index: q15(math.cos(2 * math.pi * index / POINTS)) for index in BROADCAST_BINS}
ROTATION_SIN = {index: q15(math.sin(2 * math.pi * index / POINTS)) for index in BROADCAST_BINS}


def rotate_previous(previous, index, slip):
    """Turns a previous-symbol bin by the one-sample window shift of a slip."""
    real, imag = previous
    cos = ROTATION_COS[index]
    sin = -ROTATION_SIN[index] if slip == SLIP_SHORTER else ROTATION_SIN[index]
    sum_real = real * cos - imag * sin
    sum_imag = real * sin + imag * cos
    return saturate16((sum_real + (1 << 14)) >> 15), saturate16((sum_imag + (1 << 14)) >> 15)


def ratio(numerator, denominator):
    """Restoring division to QUOTIENT_BITS fractional bits, saturating at 1.0."""
    if denominator <= 0:
        return 0 if numerator == 0 else QUOTIENT_ONE
    if numerator >= denominator:
        return QUOTIENT_ONE
    return (numerator << QUOTIENT_BITS) // denominator


class SymbolResult:
    def __init__(self):
        self.broadcast = []       # (index, data word, previous word)
        self.bit = 0
        self.locked = False
        self.block_sync = False
        self.block_pos = 0
        self.corr_freq = 0
        self.corr_slip = SLIP_NONE
        self.event = None         # (code, data)
        self.scch = None          # decoded control word at a block end
        self.good = False
        self.measured = False
        self.correlation = (0, 0)
        self.energy = 0           # sum of |X|^2 over the references
        self.signal = 0           # |Re sum X conj(Y)|, the sign-corrected correlation
        self.magnitude = 0
        self.timing = (0, 0)


class Tracker:
    def __init__(self, nco_offset=0):
        self.restart(nco_offset)

    def restart(self, nco_offset):
        """acq_restart: returns the loss-of-lock event if the tracker was locked."""
        event = None
        if getattr(self, "locked", False):
            event = (EVENT_LOSS_OF_LOCK, self.symbol_count)
        self.corr_freq = nco_offset & 0xFFFFFFFF
        self.history = None
        self.symbol_count = 0
        self.locked = False
        self.good_run = 0
        self.bad_count = 0
        self.slip_last = SLIP_NONE
        self.slip_prior = SLIP_NONE
        self.timing_sum = (0, 0)
        self.timing_count = 0
        self.holdoff = False
        self.control_shift = 0
        self.block_sync = False
        self.block_pos = 0
        self.misses = 0
        return event

    def symbol(self, bins):
        """One symbol: `bins` maps each of BROADCAST_BINS to (re, im)."""
        result = SymbolResult()
        measured = self.history is not None
        previous_symbol = self.history or {}
        rotate = measured and self.slip_prior != SLIP_NONE

        z_real = z_imag = magnitude = energy = 0
        t_real = t_imag = 0
        neighbour = None
        current = {}
        for index in BROADCAST_BINS:
            real, imag = bins[index]
            current[index] = (real, imag)
            if measured:
                previous = previous_symbol[index]
                if rotate:
                    previous = rotate_previous(previous, index, self.slip_prior)
                previous_word = pack(*previous)
            else:
                previous = (0, 0)
                previous_word = 0
            result.broadcast.append((index, pack(real, imag), previous_word))
            if not is_reference(index):
                continue
            energy += real * real + imag * imag
            if measured:
                pr, pi = previous
                part_real = real * pr + imag * pi
                part_imag = imag * pr - real * pi
                z_real += part_real
                z_imag += part_imag
                magnitude += abs(part_real) + abs(part_imag)
            if neighbour is not None and not first_in_sideband(index):
                nr, ni = neighbour
                pair_real = real * nr + imag * ni
                pair_imag = imag * nr - real * ni
                turns = pair_turns(index)
                if turns == 0:
                    t_real += pair_real
                    t_imag += pair_imag
                elif turns == 1:
                    t_real -= pair_imag
                    t_imag += pair_real
                elif turns == 2:
                    t_real -= pair_real
                    t_imag -= pair_imag
                else:
                    t_real += pair_imag
                    t_imag -= pair_real
            neighbour = (real, imag)
        result.correlation = (z_real, z_imag)
        result.energy = energy
        result.signal = abs(z_real)
        result.magnitude = magnitude
        result.timing = (t_real, t_imag)
        result.measured = measured

        # decision
        bit = 1 if z_real < 0 else 0
        aligned_real = abs(z_real)
        aligned_imag = -z_imag if bit else z_imag
        good = measured and magnitude != 0 and 2 * (abs(z_real) + abs(z_imag)) >= magnitude
        result.bit = bit
        result.good = good

        # lock
        locked_before = self.locked
        event = None
        if measured:
            if good:
                self.good_run = min(self.good_run + 1, LOCK_GOOD)
                self.bad_count = max(self.bad_count - 1, 0)
            else:
                self.good_run = 0
                self.bad_count = min(self.bad_count + 1, LOSS_BAD)
            if not self.locked and self.good_run == LOCK_GOOD:
                self.locked = True
                self.bad_count = 0
                event = (EVENT_LOCK, self.symbol_count)
            elif self.locked and self.bad_count == LOSS_BAD:
                self.locked = False
                event = (EVENT_LOSS_OF_LOCK, self.symbol_count)

        # frequency loop
        if good:
            step = ratio(abs(aligned_imag), aligned_real) << FREQUENCY_SHIFT
            if aligned_imag < 0:
                step = -step
            self.corr_freq = (self.corr_freq + step) & 0xFFFFFFFF

        # timing loop
        slip = SLIP_NONE
        if measured:
            if self.holdoff:
                self.holdoff = False
            else:
                self.timing_sum = (self.timing_sum[0] + t_real, self.timing_sum[1] + t_imag)
                self.timing_count += 1
                if self.timing_count == TIMING_WINDOW:
                    sum_real, sum_imag = self.timing_sum
                    if self.locked and ratio(abs(sum_imag), sum_real) >= SLIP_THRESHOLD:
                        slip = SLIP_SHORTER if sum_imag > 0 else SLIP_LONGER
                    self.timing_sum = (0, 0)
                    self.timing_count = 0
                    self.holdoff = slip != SLIP_NONE

        # block sync
        if measured:
            self.control_shift = ((self.control_shift << 1) | bit) & 0xFFFFFFFF
        word = self.control_shift
        word_ok = control_word_valid(word)
        if locked_before and not self.locked:
            self.block_sync = False
            self.block_pos = 0
        elif self.block_sync:
            self.block_pos = (self.block_pos + 1) % BLOCK_SYMBOLS
            if self.block_pos == BLOCK_SYMBOLS - 1:
                result.scch = word
                self.misses = 0 if word_ok else self.misses + 1
                if self.misses == SYNC_MISSES:
                    self.block_sync = False
                    event = (EVENT_BLOCK_SYNC_LOST, self.symbol_count)
        elif measured and locked_before and self.locked and word_ok:
            self.block_sync = True
            self.block_pos = BLOCK_SYMBOLS - 1
            self.misses = 0
            result.scch = word
            event = (EVENT_BLOCK_SYNC, self.symbol_count)

        result.locked = self.locked
        result.block_sync = self.block_sync
        result.block_pos = self.block_pos if self.block_sync else 0
        result.event = event
        result.corr_freq = self.corr_freq
        result.corr_slip = slip

        self.history = current
        self.slip_prior = self.slip_last
        self.slip_last = slip
        self.symbol_count = min(self.symbol_count + 1, EVENT_DATA_MAX)
        return result
