import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from bsm import fft  # noqa: E402

SEED = 11
N = np.arange(fft.POINTS)


def random_full(rng):
    return rng.integers(-32768, 32768, size=(fft.POINTS, 2))


def random_small(rng):
    return rng.integers(-100, 101, size=(fft.POINTS, 2))


def corners(rng):
    return np.where(rng.integers(0, 2, size=(fft.POINTS, 2)) == 1, 32767, -32768)


def tone(bin_number, amplitude):
    angle = 2.0 * np.pi * bin_number * N / fft.POINTS
    return amplitude * np.stack([np.cos(angle), np.sin(angle)], axis=1)


def tones(rng):
    # Bins 256 and 768 (and 1280 = -768) send their power through the table's
    # cos(pi/4) entry and through its mirrored use at exponent 768.
    total = tone(256, 12000) + tone(768, 9000) + tone(1280, 5000) + tone(1, 3000)
    return np.round(total).astype(np.int64)


def full_scale_tone(rng):
    return np.clip(np.round(tone(341, 32767)), -32768, 32767).astype(np.int64)


def alternating(rng):
    sign = np.where(N % 2 == 0, 1, -1)[:, None]
    return np.where(sign > 0, 32767, -32768) * np.ones((1, 2), dtype=np.int64)


CASES = [
    random_full,
    tones,
    corners,
    full_scale_tone,
    random_full,
    random_small,
    random_full,
    random_full,
    alternating,
    random_full,
    random_small,
]


def write_words(path, words):
    path.write_text("".join(f"{word:08x}\n" for word in words))


TABLES = {
    "cordic": fft.twiddle_table,
    "ideal": fft.ideal_twiddle_table,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--table", choices=sorted(TABLES), default="cordic",
                        help="twiddle table filled into the RAM: the mixer's (cordic) or rounded exact values")
    args = parser.parse_args()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)
    table = TABLES[args.table]()

    windows = []
    expected = []
    for case in CASES:
        samples = case(rng)
        windows += [fft.pack(re, im) for re, im in samples]
        expected += fft.transform_words(samples, table)

    write_words(out / "twiddle.hex", fft.table_words(table))
    write_words(out / "window.hex", windows)
    write_words(out / "expected.hex", expected)
    (out / "fft_cycles.txt").write_text(f"{fft.started_to_done_cycles()}\n")
    print(f"{len(CASES)} windows with the {args.table} table written to {out}")


if __name__ == "__main__":
    main()
