import math

SYMBOL_LENGTH = 2160
TABLE_SIZE = 256
ITERATIONS = 16
ANGLE_BITS = 22            # rotator angle, turns in units of 2^-22
DATA_BITS = 20             # rotator x and y
SAMPLE_SHIFT = 2           # sample LSB is 4 rotator LSB
FILL_INPUT = 39797         # round(2^16 / CORDIC gain), in sample units

ATAN_TABLE = (524288, 309505, 163534, 83012, 41667, 20854, 10430, 5215,
              2608, 1304, 652, 326, 163, 81, 41, 20)

SLIP_NONE = 0
SLIP_LONGER = 1
SLIP_SHORTER = 3


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def cordic_gain():
    gain = 1.0
    for i in range(ITERATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


def rotate(x, y, angle):
    """Rotate (x, y) by angle (unsigned, 2^-22 turns); returns the 20-bit x and y after 16 steps."""
    angle &= (1 << ANGLE_BITS) - 1
    quadrant = ((angle >> 20) + ((angle >> 19) & 1)) & 3
    z = to_signed(angle, 20)
    for _ in range(quadrant):
        x, y = -y, x
    for i, step in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        z = to_signed(z, 20)
        limit = 1 << (DATA_BITS - 1)
        assert -limit <= x < limit and -limit <= y < limit
    return x, y


def round_sample(value):
    """Rotator output to a sample component: (v + 8) >> 4, which never leaves 16 bits."""
    return to_signed((value >> 4) + ((value >> 3) & 1), 16)


def round_table(value):
    """Rotator output to Q1.15: (v + 4) >> 3 in 17 bits, 32768 and above saturated to 32767."""
    rounded = ((value >> 3) + ((value >> 2) & 1)) & 0x1FFFF
    return 32767 if (rounded >> 15) == 1 else to_signed(rounded, 16)


def mix_sample(word, angle):
    """One sample word rotated by the 32-bit angle register (the negated NCO phase)."""
    i, q = unpack(word)
    x, y = rotate(i << SAMPLE_SHIFT, q << SAMPLE_SHIFT, (angle & 0xFFFFFFFF) >> 10)
    return pack(round_sample(x), round_sample(y))


def twiddle_table():
    """(cos, sin) in Q1.15 of k 2 pi / 2048 for k = 1..256, at index k - 1."""
    table = []
    for k in range(1, TABLE_SIZE + 1):
        x, y = rotate(FILL_INPUT << SAMPLE_SHIFT, 0, k << 11)
        table.append((round_table(x), round_table(y)))
    return table


def twiddle_words():
    return [pack(c, s) for c, s in twiddle_table()]


class Mixer:
    """Sample stream through the mixer, one accepted sample at a time.

    correct() delivers a tracker correction, push() an accepted sample. The
    correction delivered for symbol n takes effect at index 0 of symbol n + 2,
    which the hardware's stall rule guarantees for every delivery order.
    """

    def __init__(self, nco_offset=0):
        self.restart(nco_offset)

    def restart(self, nco_offset):
        self.angle = 0
        self.frequency = nco_offset & 0xFFFFFFFF
        self.index = 0
        self.length = SYMBOL_LENGTH
        self.symbols = 0
        self.queue = []

    def correct(self, frequency, slip):
        if len(self.queue) < 2:
            self.queue.append((frequency & 0xFFFFFFFF, slip & 3))

    def push(self, word):
        """Returns (mixed word, first, last)."""
        first = self.index == 0
        if first:
            self.length = SYMBOL_LENGTH
            if self.symbols >= 2 and self.queue:
                frequency, slip = self.queue.pop(0)
                self.frequency = frequency
                if slip == SLIP_LONGER:
                    self.length = SYMBOL_LENGTH + 1
                elif slip == SLIP_SHORTER:
                    self.length = SYMBOL_LENGTH - 1
        last = self.index == self.length - 1
        mixed = mix_sample(word, self.angle)
        self.angle = (self.angle - self.frequency) & 0xFFFFFFFF
        if last:
            self.index = 0
            self.symbols += 1
        else:
            self.index += 1
        return mixed, first, last


def run(samples, nco_offset, corrections):
    """Mix a stream from a restart, with corrections[n] = (frequency, slip) computed from symbol n."""
    mixer = Mixer(nco_offset)
    out = []
    for word in samples:
        if mixer.index == 0 and mixer.symbols >= 2 and mixer.symbols - 2 < len(corrections):
            mixer.correct(*corrections[mixer.symbols - 2])
        out.append(mixer.push(word))
    return out
