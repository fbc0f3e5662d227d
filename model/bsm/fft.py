from functools import cache

import numpy as np

from bsm import mixer

POINTS = 2048
STAGES = 11
BUTTERFLIES = 1024
DRAIN = 9
READ_LATENCY = 4
TABLE_SIZE = 256

# ring and store geometry


def bit_reverse(index, bits=11):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def parity(value):
    return bin(value).count("1") & 1


def ring_bank(position):
    return (((position >> 10) & 1) << 1) | (position & 1)


def ring_bank_address(position):
    return (position >> 1) & 0x1FF


def store_bank(address):
    return (parity(address & 0x7FF) << 1) | (address & 1)


def store_bank_address(address):
    return (address >> 2) & 0x1FF


def window_positions(last_position):
    first = (last_position + 1) % POINTS
    return [(first + offset) % POINTS for offset in range(POINTS)]


def butterfly_addresses(stage, index):
    """Store addresses of butterfly `index` in stage 0..10 (stage 0 is the first)."""
    span = 1 << (10 - stage)
    low = ((index & ~(span - 1)) << 1) | (index & (span - 1))
    return low, low + span


def twiddle_exponent(stage, index):
    return (index << stage) & 1023


# schedule, in cycles after the cycle in which the start is accepted


def stage_first_issue(stage):
    return 1 + stage * BUTTERFLIES


def done_cycle():
    return stage_first_issue(STAGES - 1) + BUTTERFLIES - 1 + DRAIN + 1


def started_to_done_cycles():
    return done_cycle() - 1


# samples and words


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(real, imag):
    return ((int(real) & 0xFFFF) << 16) | (int(imag) & 0xFFFF)


def unpack(word):
    return to_signed16(word >> 16), to_signed16(word)


# twiddle table


@cache
def twiddle_table():
    """The table as the mixer's CORDIC writes it into the twiddle RAM after reset."""
    return tuple(mixer.twiddle_table())


def ideal_twiddle_table():
    """Rounded Q1.15 {cos, sin} of k 2 pi / 2048 for k = 1..256, at address k - 1."""
    angle = 2.0 * np.pi * np.arange(1, TABLE_SIZE + 1) / POINTS
    cos = np.minimum(np.round(np.cos(angle) * 32768.0), 32767).astype(np.int64)
    sin = np.minimum(np.round(np.sin(angle) * 32768.0), 32767).astype(np.int64)
    return [(int(c), int(s)) for c, s in zip(cos, sin)]


def table_words(table):
    return [pack(c, s) for c, s in table]


TWIDDLE_MULTIPLY = 0
TWIDDLE_ONE = 1
TWIDDLE_MINUS_J = 2


def twiddle_read(exponent):
    """Table address, swap and cosine negation for 0 < exponent < 1024, exponent != 512."""
    less_one = (exponent - 1) & 1023
    region = less_one >> 8
    if region in (0, 2):
        address = less_one & 0xFF
    else:
        address = ~exponent & 0xFF
    swap = region in (1, 2)
    negate = region in (2, 3)
    return address, swap, negate


def twiddle(exponent, table):
    """Mode and (c, s) of W = c - j s = exp(-j 2 pi exponent / 2048)."""
    exponent &= 1023
    if exponent == 0:
        return TWIDDLE_ONE, 0, 0
    if exponent == 512:
        return TWIDDLE_MINUS_J, 0, 0
    address, swap, negate = twiddle_read(exponent)
    table_cos = to_signed16(table[address][0])
    table_sin = to_signed16(table[address][1])
    c, s = (table_sin, table_cos) if swap else (table_cos, table_sin)
    if negate:
        c = to_signed16(-c)
    return TWIDDLE_MULTIPLY, c, s


def _twiddle_arrays(exponents, table):
    modes = np.zeros(len(exponents), dtype=np.int64)
    cos = np.zeros(len(exponents), dtype=np.int64)
    sin = np.zeros(len(exponents), dtype=np.int64)
    for n, exponent in enumerate(exponents):
        modes[n], cos[n], sin[n] = twiddle(int(exponent), table)
    return modes, cos, sin


# arithmetic


def saturate16(value):
    return np.clip(value, -32768, 32767)


def butterfly(low, high, modes, cos, sin):
    """One radix-2 DIF butterfly with scaling by 1/2, on arrays of (re, im)."""
    low_re, low_im = low
    high_re, high_im = high

    top_re = (low_re + high_re + 1) >> 1
    top_im = (low_im + high_im + 1) >> 1
    diff_re = np.minimum((low_re - high_re + 1) >> 1, 32767)
    diff_im = np.minimum((low_im - high_im + 1) >> 1, 32767)

    sum_re = diff_re * cos + diff_im * sin
    sum_im = diff_im * cos - diff_re * sin
    bottom_re = saturate16((sum_re + 16384) >> 15)
    bottom_im = saturate16((sum_im + 16384) >> 15)

    one = modes == TWIDDLE_ONE
    minus_j = modes == TWIDDLE_MINUS_J
    bottom_re = np.where(one, diff_re, np.where(minus_j, diff_im, bottom_re))
    bottom_im = np.where(one, diff_im, np.where(minus_j, -diff_re, bottom_im))
    return (top_re, top_im), (bottom_re, bottom_im)


class StageTables:
    """Addresses and twiddles of every stage, built once per table."""

    def __init__(self, table):
        self.table = list(table)
        index = np.arange(BUTTERFLIES, dtype=np.int64)
        self.stages = []
        for stage in range(STAGES):
            span = 1 << (10 - stage)
            low = ((index & ~(span - 1)) << 1) | (index & (span - 1))
            exponents = (index << stage) & 1023
            modes, cos, sin = _twiddle_arrays(exponents, self.table)
            self.stages.append((low, low + span, modes, cos, sin))


_tables_cache = {}


def _stage_tables(table):
    if table is None:
        table = twiddle_table()
    key = tuple(tuple(entry) for entry in table)
    if key not in _tables_cache:
        _tables_cache[key] = StageTables(key)
    return _tables_cache[key]


def transform_store(samples, table=None):
    """Run the eleven stages on 2,048 (re, im) samples; returns the store (re, im) by address.

    The table defaults to the one that the mixer writes.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(POINTS, 2)
    re = samples[:, 0].copy()
    im = samples[:, 1].copy()
    for low, high, modes, cos, sin in _stage_tables(table).stages:
        top, bottom = butterfly((re[low], im[low]), (re[high], im[high]), modes, cos, sin)
        re[low], im[low] = top
        re[high], im[high] = bottom
    return re, im


BIT_REVERSED = np.array([bit_reverse(k) for k in range(POINTS)], dtype=np.int64)


def transform(samples, table=None):
    """Bins in natural order as an array of shape (2048, 2): bin k = store address bitrev(k)."""
    re, im = transform_store(samples, table)
    return np.stack([re[BIT_REVERSED], im[BIT_REVERSED]], axis=1)


def transform_words(samples, table=None):
    return [pack(re, im) for re, im in transform(samples, table)]


def window(ring, last_position):
    """The 2,048 samples ending with the one at ring position `last_position`."""
    return [ring[position] for position in window_positions(last_position)]
