import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from bsm import pids, tracker  # noqa: E402

SEED = 5

# Control word of a symbol, as the testbench reads it.
PRESENT_SHIFT = 0         # four bits, one per PIDS bin
POSITION_SHIFT = 4
SYNC_BIT = 9
LOCKED_BIT = 10
RESTART_BIT = 11          # acq_restart before the symbol's bins
ABORT_BIT = 12            # acq_restart while the decode of this symbol runs
SOFT_BIT = 13             # the symbol is demapped
DECODE_BIT = 14           # the symbol's end starts a decode

# One entry per block: amplitude, noise deviation, what happens in it and the
# outcome it is there to show.
BLOCKS = [
    dict(name="clean", amplitude=3000, noise=0, expect="right"),
    dict(name="noisy", amplitude=3000, noise=900, expect="corrected"),
    dict(name="noisier", amplitude=3000, noise=1500, expect="corrected"),
    dict(name="too noisy", amplitude=3000, noise=2000, expect="wrong"),
    dict(name="bad crc", amplitude=3000, noise=0, corrupt_crc=True, expect="crc bad"),
    dict(name="clipped", amplitude=60000, noise=0, expect="right"),
    dict(name="lock lost at 15", amplitude=3000, noise=0, unlocked=15, expect="none"),
    dict(name="bin missing at 5", amplitude=3000, noise=0, missing=5, expect="right"),
    dict(name="bin missing at 6", amplitude=3000, noise=0, missing=6, expect="none"),
    dict(name="restart at 20", amplitude=3000, noise=0, restart=20, expect="none"),
    dict(name="abort", amplitude=3000, noise=0, abort=True, expect="right"),
    dict(name="clean after abort", amplitude=1000, noise=0, expect="right"),
    dict(name="no block sync", amplitude=3000, noise=0, unsynced=True, expect="none"),
    dict(name="small bins", amplitude=40, noise=8, expect="right"),
    dict(name="noisy, large bins", amplitude=20000, noise=5500, expect="corrected"),
]

# Random soft values. The last of these ends with two states tied for the best
# final metric, which tests the search's tie rule.
BLOCKS += [dict(name="noise only", amplitude=0, noise=3000, expect="wrong")] * 6
BLOCKS += [dict(name="noise only, tie", amplitude=0, noise=3000, expect="tie")]

# A timing slip at position 18 turns every bin from there on. The tracker turns
# the previous bins to match, so the symbol keeps its soft values.
BLOCKS += [dict(name="slip at 18", amplitude=3000, noise=0, slip=18, expect="right")]


def word(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def receive(phases, amplitude, noise, rng, shift=0):
    """Bins of one symbol. A window that has moved `shift` samples later turns bin k
    by 2 pi k shift / 2048."""
    bins = {}
    for index, phase in zip(pids.PIDS_BINS, phases):
        z = amplitude * cmath.exp(1j * math.pi * phase / 4 + 2j * math.pi * index * shift / tracker.POINTS)
        re = z.real + rng.gauss(0, noise)
        im = z.imag + rng.gauss(0, noise)
        re = max(-32768, min(32767, int(round(re))))
        im = max(-32768, min(32767, int(round(im))))
        bins[index] = word(re, im)
    return bins


def main(out):
    rng = random.Random(SEED)
    out.mkdir(parents=True, exist_ok=True)
    transmitter = pids.Transmitter((1, 3, 6, 0))
    receiver = pids.Receiver()
    symbols = []
    frames = []
    decisions = []
    summary = []

    # The tracker's view: the bins it holds from the symbol before, whether or not
    # the PIDS unit saw them and none after a restart, and how far the window has
    # moved in samples.
    held = {}
    window_shift = 0

    def previous_words(slipped):
        words = {}
        for index in pids.PIDS_BINS:
            if index not in held:
                words[index] = 0
            elif slipped:
                turned = tracker.rotate_previous(pids.split_bin(held[index]), index, tracker.SLIP_LONGER)
                words[index] = tracker.pack(*turned)
            else:
                words[index] = held[index]
        return words

    def add_symbol(bins, locked, sync, position, restart=False, abort=False, slipped=False, true_bins=None):
        if restart:
            receiver.restart()
            held.clear()
        previous = previous_words(slipped)
        held.update(true_bins or bins)
        softs, result = receiver.symbol(bins, previous, locked, sync, position)
        control = position << POSITION_SHIFT
        control |= sync << SYNC_BIT
        control |= locked << LOCKED_BIT
        control |= restart << RESTART_BIT
        for k, index in enumerate(pids.PIDS_BINS):
            if index in bins:
                control |= 1 << (PRESENT_SHIFT + k)
        soft_word = 0
        if softs is not None:
            control |= 1 << SOFT_BIT
            for k, soft in enumerate(softs):
                soft_word |= soft << (3 * k)
        if result is not None:
            control |= 1 << DECODE_BIT
            control |= abort << ABORT_BIT
            frame, ok, record = result
            frames.append((frame, ok, abort))
            for step_word in record["decisions"]:
                decisions.append(step_word & 0xFFFFFFFF)
                decisions.append(step_word >> 32)
        elif abort:
            raise ValueError("abort without a decode")
        words = [control] + [bins.get(index, 0) for index in pids.PIDS_BINS]
        words += [previous[index] for index in pids.PIDS_BINS] + [soft_word]
        symbols.append(words)
        if abort:
            receiver.restart()
            held.clear()
        return softs, result

    add_symbol(receive(transmitter.phases, 3000, 0, rng), True, False, pids.BLOCK_SYMBOLS - 1)

    for block in BLOCKS:
        data = rng.getrandbits(pids.DATA_BITS)
        frame = pids.make_frame(data, block.get("corrupt_crc", False))
        decoded = None
        sent = pids.interleave(pids.puncture(pids.encode(frame)))
        hard_errors = 0
        unturned_errors = None
        for position, phases in enumerate(transmitter.block(frame)):
            slipped = block.get("slip") == position
            if slipped:
                window_shift += 1
            bins = receive(phases, block["amplitude"], block["noise"], rng, window_shift)
            true_bins = dict(bins)
            if block.get("missing") == position:
                del bins[pids.PIDS_BINS[2]]
            locked = block.get("unlocked") != position
            sync = not block.get("unsynced", False)
            restart = block.get("restart") == position
            abort = block.get("abort", False) and position == pids.BLOCK_SYMBOLS - 1
            unturned = dict(held) if slipped else None
            softs, result = add_symbol(bins, locked, sync, position, restart, abort, slipped, true_bins)
            if softs is not None and position >= pids.FIRST_POSITION:
                bits = sent[position - pids.FIRST_POSITION]
                hard_errors += sum((soft >= 4) != bit for soft, bit in zip(softs, bits))
                if unturned is not None:
                    # What the symbol would have given against the previous bins as received.
                    wrong = pids.demap([pids.split_bin(bins[b]) for b in pids.PIDS_BINS],
                                       [pids.split_bin(unturned[b]) for b in pids.PIDS_BINS])
                    unturned_errors = sum((soft >= 4) != bit for soft, bit in zip(wrong, bits))
            if result is not None:
                decoded = result
        if decoded is None:
            outcome = "no decode"
            shown = block["expect"] == "none"
        else:
            metrics = decoded[2]["metrics"]
            tied = [state for state in range(pids.STATES) if metrics[state] == min(metrics)]
            ties = len(tied) - 1
            tie_matters = len({pids.traceback(decoded[2]["decisions"], state) for state in tied}) > 1
            right = decoded[0] == frame
            shown = {
                "right": right and decoded[1] and hard_errors == 0,
                "corrected": right and decoded[1] and hard_errors > 0,
                "wrong": not right and not decoded[1],
                "crc bad": right and not decoded[1],
                "tie": tie_matters,
            }.get(block["expect"], False)
            if block.get("slip") is not None:
                # The case shows something only if the unturned bins would have failed.
                shown = shown and bool(unturned_errors)
            outcome = "%d hard errors, frame %s, crc %s%s%s%s" % (
                hard_errors,
                "right" if decoded[0] == frame else "wrong",
                "good" if decoded[1] else "bad",
                ", aborted" if block.get("abort") else "",
                ", %d ties for the best state" % ties if ties else "",
                ", %d at the slip without the turn" % unturned_errors if unturned_errors is not None else "")
        summary.append("%-20s %s" % (block["name"], outcome))
        if not shown:
            raise SystemExit("block '%s' no longer shows '%s': %s" % (block["name"], block["expect"], outcome))

    with open(out / "symbols.hex", "w") as f:
        for words in symbols:
            f.write("".join("%08x\n" % w for w in words))
    with open(out / "frames.hex", "w") as f:
        for frame, ok, aborted in frames:
            f.write("%08x\n%08x\n%08x\n%08x\n" % (
                frame >> 48, (frame >> 16) & 0xFFFFFFFF, ((frame & 0xFFFF) << 16) | ok, aborted))
    with open(out / "decisions.hex", "w") as f:
        f.write("".join("%08x\n" % w for w in decisions))
    with open(out / "counts.hex", "w") as f:
        f.write("%08x\n%08x\n" % (len(symbols), len(frames)))
    with open(out / "summary.txt", "w") as f:
        f.write("\n".join(summary) + "\n")


if __name__ == "__main__":
    main(Path(sys.argv[1]))
