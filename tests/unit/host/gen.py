#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from bsm import host  # noqa: E402

# COMMANDS
SEND = 0x00
RESET = 0x01
WAIT = 0x02
DRAIN = 0x03
OUT_MODE = 0x04
INJECT_MODE = 0x05
IN_MODE = 0x06
STAGE_EVENT = 0x10
STAGE_SCCH = 0x11
STAGE_PIDS_HIGH = 0x12
STAGE_PIDS_MIDDLE = 0x13
STAGE_PIDS_LOW = 0x14
STAGE_REPORT = 0x15
FIRE = 0x20
TUNER_RESTART = 0x21
END = 0xFF

OUT_READY, OUT_RANDOM, OUT_STALLED = 0, 1, 2
INJECT_EVERY_8, INJECT_STALLS, INJECT_ALWAYS = 0, 1, 2
IN_BACK_TO_BACK, IN_GAPS = 0, 1


class Program:
    def __init__(self, rng):
        self.rng = rng
        self.commands = []

    def add(self, op, value=0):
        self.commands.append((op, value & 0xFFFFFFFF))

    def send(self, words):
        for word in words:
            self.add(SEND, word)

    def write(self, address, *values):
        self.send(host.write_packet(address, list(values)))

    def read(self, address, count):
        self.send(host.read_packet(address, count))

    def inject(self, samples):
        self.send(host.inject_packet(samples))

    def fire(self, event=None, scch=None, pids=None, report=None):
        if event is not None:
            self.add(STAGE_EVENT, host.event_word(*event))
        if scch is not None:
            self.add(STAGE_SCCH, scch)
        if pids is not None:
            high, middle, low = host.pids_words(*pids)
            self.add(STAGE_PIDS_HIGH, high)
            self.add(STAGE_PIDS_MIDDLE, middle)
            self.add(STAGE_PIDS_LOW, low)
        if report is not None:
            self.add(STAGE_REPORT, report)
        self.add(FIRE)

    def random_samples(self, count):
        return [self.rng.getrandbits(32) for _ in range(count)]

    def random_frame(self):
        return (self.rng.getrandbits(80), self.rng.getrandbits(1))

    def write_hex(self, path):
        with open(path, "w") as handle:
            for op, value in self.commands:
                handle.write(f"{op:02x}{value:08x}\n")


def every_register():
    return list(range(0x0000, 0x0006)) + list(range(0x0010, 0x0018))


def build(rng):
    p = Program(rng)

    # POWER-ON RESYNCHRONIZATION
    p.add(IN_MODE, IN_GAPS)
    p.send(p.random_samples(6))
    p.send(host.resync_run(100))
    p.send(host.write_packet(host.CONTROL, [0x0000_0101]))
    p.send(host.resync_run(255))
    p.send(host.write_packet(host.NCO_OFFSET, [0x1234_5678]))
    p.send(host.resync_run(256))

    # RESET VALUES AND READBACK
    p.read(0x0000, 0x18)
    p.write(host.NCO_OFFSET, 0xDEAD_BEEF)
    p.write(host.THRESHOLDS, 0x0300_0120, 0x0000_0003)
    p.write(host.CONTROL, 0xFFFF_FEF8)
    p.read(host.CONTROL, 4)
    p.write(host.CONTROL, 0x0000_0006)
    p.write(host.ID, 0x1111_1111, 0x2222_2222)
    p.write(host.SAMPLES_ACCEPTED, 0x3333_3333)
    p.write(0x0040, 0x4444_4444)
    p.write(0xFFFF, 0x5555_5555, 0x6666_6666, 0x7777_7777)
    p.read(0xFFFE, 8)
    p.read(0x0006, 10)

    # EMPTY PACKETS
    p.send([host.header(host.WRITE, 0, host.NCO_OFFSET)])
    p.send([host.header(host.READ, 0, host.ID)])
    p.send([host.header(host.INJECT, 0)])
    p.read(host.NCO_OFFSET, 1)

    # STREAM ORDER UNDER BACK-PRESSURE
    # While the host takes nothing, one READ is taken and later writes go on.
    p.add(DRAIN)
    p.add(OUT_MODE, OUT_STALLED)
    p.add(IN_MODE, IN_BACK_TO_BACK)
    p.send([0x7010_0000, host.header(host.WRITE, 1, host.NCO_OFFSET)])
    p.write(host.NCO_OFFSET, 0x0000_0001)
    p.write(host.CONTROL, 0x0000_0004)
    p.read(host.CONTROL, 0x16)
    p.write(host.NCO_OFFSET, 0x0000_0002)
    p.write(host.CONTROL, 0x0000_0002)
    p.write(host.THRESHOLDS, 0x0000_0002)
    p.write(host.BLEND_FORCE, 0x0000_0002)
    p.send([0x7010_0000, host.header(host.WRITE, 1, host.NCO_OFFSET)])
    p.add(WAIT, 60)
    p.add(OUT_MODE, OUT_RANDOM)
    p.read(host.NCO_OFFSET, 3)
    p.write(host.NCO_OFFSET, 0x0000_0003)
    p.read(host.NCO_OFFSET, 3)
    p.write(host.CONTROL, 0x0000_0006)
    p.read(host.BAD_PACKETS, 1)
    p.add(IN_MODE, IN_GAPS)

    # UNKNOWN TYPES
    p.send([0x0020_0005, host.header(host.WRITE, 1, host.CONTROL), 0x0000_0001])
    p.send([host.header(7, 3), host.header(host.READ, 4), 0, host.header(host.WRITE, 2, 3)])
    p.send([host.header(15, 0)])
    p.send([host.header(4, 1, host.CONTROL), 0x0000_0107])
    p.read(host.BAD_PACKETS, 1)
    p.read(host.CONTROL, 2)

    # LONG READ
    p.add(OUT_MODE, OUT_READY)
    p.read(0x0000, 255)

    # BLEND FORCE
    p.write(host.BLEND_FORCE, 0x0000_0003)
    p.write(host.BLEND_FORCE, 0x0000_0002)
    p.write(host.BLEND_FORCE, 0x0000_0001, 0x0000_0000)
    p.read(host.BLEND_FORCE, 1)

    # INJECTION
    p.inject(p.random_samples(5))
    p.write(host.CONTROL, 0x0000_0007)
    p.add(INJECT_MODE, INJECT_EVERY_8)
    p.inject(p.random_samples(40))
    p.read(host.CONTROL, 1)
    p.add(INJECT_MODE, INJECT_STALLS)
    p.inject(p.random_samples(30))
    p.inject(p.random_samples(12))
    p.inject(p.random_samples(3))
    p.write(host.CONTROL, 0x0000_0006)
    p.write(host.CONTROL, 0x0000_0007)
    p.add(IN_MODE, IN_BACK_TO_BACK)
    p.add(INJECT_MODE, INJECT_ALWAYS)
    p.inject(p.random_samples(64))
    p.add(IN_MODE, IN_GAPS)
    p.add(INJECT_MODE, INJECT_EVERY_8)

    # ACQUISITION RESTART
    p.write(host.CONTROL, 0x0000_0107)
    p.write(host.CONTROL, 0x0000_0007)
    p.add(DRAIN)
    p.add(TUNER_RESTART)
    p.write(host.CONTROL, 0x0000_0006)
    p.add(DRAIN)
    p.add(TUNER_RESTART)
    p.inject(p.random_samples(4))
    p.write(host.CONTROL, 0x0000_0006)
    p.write(host.CONTROL, 0x0000_0106)
    p.add(DRAIN)

    # RESULT ARBITRATION
    p.fire(event=(host.EVENT_LOCK, 0x0000_123), scch=0xCAFE_0001,
           pids=p.random_frame(), report=0x5151_0001)
    p.add(DRAIN)
    p.fire(report=0x5151_0002, pids=p.random_frame())
    p.add(WAIT, 1)
    p.fire(scch=0xCAFE_0002, event=(host.EVENT_BLOCK_SYNC, 0x0000_456))
    p.add(DRAIN)

    # DROPS WHILE THE HOST STALLS
    p.add(OUT_MODE, OUT_STALLED)
    p.add(WAIT, 20)
    p.fire(pids=p.random_frame())
    p.add(WAIT, 10)
    p.fire(event=(host.EVENT_LOSS_OF_LOCK, 0x0000_789), report=0x5151_0003)
    p.add(WAIT, 3)
    p.fire(event=(host.EVENT_LOCK, 0x0000_78A), report=0x5151_0004, scch=0xCAFE_0003)
    p.add(WAIT, 3)
    p.fire(pids=p.random_frame(), scch=0xCAFE_0004)
    p.read(host.RESULTS_DROPPED, 1)
    p.add(WAIT, 30)
    p.add(OUT_MODE, OUT_READY)
    p.add(DRAIN)
    p.read(host.RESULTS_DROPPED, 1)

    # DISABLED RESULTS
    p.write(host.CONTROL, 0x0000_0000)
    p.add(DRAIN)
    p.fire(event=(host.EVENT_LOCK, 1), scch=1, pids=p.random_frame(), report=1)
    p.write(host.CONTROL, 0x0000_0002)
    p.add(DRAIN)
    p.fire(event=(host.EVENT_LOCK, 2), scch=2, pids=p.random_frame(), report=2)
    p.write(host.CONTROL, 0x0000_0006)
    p.add(DRAIN)
    p.read(host.RESULTS_DROPPED, 1)

    # MIXED TRAFFIC
    p.add(OUT_MODE, OUT_RANDOM)
    p.add(INJECT_MODE, INJECT_EVERY_8)
    for _ in range(60):
        choice = rng.randrange(6)
        if choice == 0:
            p.write(rng.choice([host.NCO_OFFSET, host.THRESHOLDS]), rng.getrandbits(32))
        elif choice == 1:
            p.read(rng.choice(every_register()), rng.randint(1, 8))
        elif choice == 2:
            p.inject(p.random_samples(rng.randint(1, 6)))
        elif choice == 3:
            length = rng.randint(0, 3)
            p.send([host.header(rng.randint(4, 15), length)] + p.random_samples(length))
        else:
            p.fire(event=(rng.randint(1, 3), rng.getrandbits(28)) if rng.random() < 0.5 else None,
                   scch=rng.getrandbits(32) if rng.random() < 0.3 else None,
                   pids=p.random_frame() if rng.random() < 0.3 else None,
                   report=rng.getrandbits(32) if rng.random() < 0.6 else None)
    p.add(OUT_MODE, OUT_READY)
    p.add(DRAIN)
    p.read(host.RESULTS_DROPPED, 1)
    p.read(host.BAD_PACKETS, 1)

    # CORE RESET DURING A READ AND AN INJECTION
    p.write(host.CONTROL, 0x0000_0007)
    p.write(host.NCO_OFFSET, 0x0BAD_0BAD)
    p.add(OUT_MODE, OUT_RANDOM)
    p.read(0x0000, 200)
    cut = [host.header(host.WRITE, 1, host.CONTROL), 0x0000_0001,
           host.header(host.WRITE, 2, host.NCO_OFFSET), 0x1111_0000, 0x0000_3000,
           host.header(host.READ, 3, 0x0002), 0, 0,
           host.header(host.WRITE, 1, host.BLEND_FORCE), 0x0000_0003,
           host.header(host.WRITE, 1, host.CONTROL), 0x0000_0101]
    p.send([host.header(host.INJECT, len(cut))] + cut[:5])
    p.add(RESET, 3)
    p.add(OUT_MODE, OUT_READY)
    p.send(cut[5:])
    p.send(host.resync_run(256))
    p.read(0x0000, 0x18)

    # CORE RESET DURING THE OUTPUT RUN
    p.add(RESET, 2)
    p.send(host.resync_run(256))
    p.add(IN_MODE, IN_BACK_TO_BACK)
    p.read(host.CONTROL, 4)
    p.write(host.THRESHOLDS, 0x1234_4321)
    p.read(host.THRESHOLDS, 1)
    p.add(DRAIN)
    p.add(END)
    return p


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    build(random.Random(args.seed)).write_hex(args.output)


if __name__ == "__main__":
    main()
