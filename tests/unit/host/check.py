#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from bsm import host  # noqa: E402

# Values the testbench drives on the status and counter inputs.
BENCH_INPUTS = {
    host.STATUS: host.STATUS_READY | host.STATUS_LOCKED | host.STATUS_AUDIO_READY,
    host.SAMPLES_ACCEPTED: 0x00010010,
    host.PARTIAL_WORDS: 0x00010011,
    host.SAMPLES_DROPPED: 0x00010012,
    host.SAMPLE_CRC: 0x00010013,
    host.BLEND_OVERWRITES: 0x00010014,
    host.BLEND_DROPPED: 0x00010015,
}


class Epoch:
    def __init__(self, start):
        self.start = start
        self.inputs = []
        self.outputs = []
        self.injected = []
        self.writes = []
        self.restarts = []
        self.forces = []
        self.tuner = []
        self.results = []
        self.late_samples = 0
        self.release = None


def hex_value(text):
    try:
        return int(text, 16)
    except ValueError:
        raise SystemExit(f"ERROR unknown bits in transcript value {text}\nHOST UNIT FAIL")


def read_transcript(path):
    epochs = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        tag = fields[0]
        if tag == "RESET":
            epochs.append(Epoch(int(fields[1])))
            continue
        if tag == "RELEASE" and epochs:
            epochs[-1].release = int(fields[1])
            continue
        if not epochs or tag not in ("IN", "OUT", "INJ", "WR", "RESTART", "FORCE", "TUNER", "RES"):
            continue
        epoch = epochs[-1]
        cycle = int(fields[1])
        if tag == "IN":
            epoch.inputs.append((cycle, hex_value(fields[2])))
        elif tag == "OUT":
            epoch.outputs.append((cycle, hex_value(fields[2])))
        elif tag == "INJ":
            epoch.injected.append(hex_value(fields[2]))
            epoch.late_samples += fields[3] != "1"
        elif tag == "WR":
            epoch.writes.append((cycle, hex_value(fields[2]), hex_value(fields[3])))
        elif tag == "RESTART":
            epoch.restarts.append(cycle)
        elif tag == "FORCE":
            epoch.forces.append((cycle, int(fields[2]), int(fields[3])))
        elif tag == "TUNER":
            epoch.tuner.append(cycle)
        elif tag == "RES":
            epoch.results.append((cycle, int(fields[2]), [hex_value(f) for f in fields[3:]]))
    return epochs


class Checker:
    def __init__(self):
        self.errors = []
        self.figures = {}

    def expect(self, condition, message):
        if not condition:
            self.errors.append(message)

    def figure(self, name, value, better=min):
        self.figures[name] = value if name not in self.figures else better(self.figures[name], value)


def check_epoch(number, epoch, last, checker):
    label = f"epoch {number}"
    registers = host.Registers(BENCH_INPUTS)
    parser = host.Parser(registers)

    # MODEL REPLAY OF THE INPUT
    reads = []
    writes = []
    injected = []
    for cycle, word in epoch.inputs:
        for action in parser.feed(word):
            if action[0] == "read":
                reads.append((cycle, action[1], action[2]))
            elif action[0] == "write":
                writes.append(action + (cycle,))
            elif action[0] == "inject":
                injected.append(action[1])

    # REGISTER WRITES AND PULSES
    checker.expect(len(epoch.writes) == len(writes),
                   f"{label}: {len(epoch.writes)} writes, model {len(writes)}")
    expected_restarts = []
    expected_forces = []
    shadow = host.Registers(BENCH_INPUTS)
    enable_changes = []
    for (cycle, address, data), model in zip(epoch.writes, writes):
        checker.expect((address, data) == (model[1], model[2]),
                       f"{label}: write {address:04x} {data:08x} at {cycle}, model {model[1]:04x} {model[2]:08x}")
        checker.figure("write_latency", cycle - model[4])
        if "acq_restart" in model[3]:
            expected_restarts.append(cycle + 1)
        if "force_post" in model[3]:
            expected_forces.append((cycle + 1, data & 1, (data >> 1) & 1))
        shadow.write(address, data)
        enable_changes.append((cycle, shadow.event_enable, shadow.report_enable))

    def state_before(cycle):
        state = (1, 1)
        for change_cycle, event_enable, report_enable in enable_changes:
            if change_cycle < cycle:
                state = (event_enable, report_enable)
        return state

    for cycle in epoch.tuner:
        expected_restarts.append(cycle + 1)
    checker.expect(sorted(expected_restarts) == epoch.restarts,
                   f"{label}: restarts at {epoch.restarts}, expected {sorted(expected_restarts)}")
    checker.expect(expected_forces == epoch.forces,
                   f"{label}: force posts {epoch.forces}, expected {expected_forces}")

    # INJECTION
    checker.expect(epoch.injected == injected,
                   f"{label}: {len(epoch.injected)} samples injected, model {len(injected)}"
                   + ("" if epoch.injected == injected[:len(epoch.injected)] else ", contents differ"))

    checker.expect(epoch.late_samples == 0, f"{label}: {epoch.late_samples} samples taken after the source changed")

    # OUTPUT PACKETS
    words = [word for _, word in epoch.outputs]
    try:
        packets = host.split_output(words, complete=last)
    except host.OutputError as error:
        checker.errors.append(f"{label}: {error}")
        return
    if epoch.release is not None and epoch.outputs:
        checker.figure("reset_to_first_word", epoch.outputs[0][0] - epoch.release)
    starts = []
    position = host.RESYNC_ZEROS
    for kind, address, payload in packets:
        starts.append(epoch.outputs[position][0])
        position += 1 + len(payload)

    # RESULT MATCHING
    offered = []
    for cycle, kind, payload in epoch.results:
        event_enable, report_enable = state_before(cycle)
        enable = report_enable if kind == host.QUALITY else event_enable
        if enable:
            offered.append({"cycle": cycle, "kind": kind, "payload": payload, "out": None})
    emitted = [(start, kind, payload) for start, (kind, _, payload) in zip(starts, packets) if kind != host.READ_DATA]
    for start, kind, payload in emitted:
        match = next((o for o in offered if o["kind"] == kind and o["out"] is None
                      and o["cycle"] < start and o["payload"] == payload), None)
        checker.expect(match is not None, f"{label}: result type {kind} {payload} at {start} was never offered")
        if match is not None:
            for earlier in offered:
                if earlier is match:
                    break
                if earlier["kind"] == kind and earlier["out"] is None:
                    earlier["out"] = "dropped"
            match["out"] = start
            checker.figure("result_latency", start - match["cycle"])
    if last:
        for o in offered:
            if o["out"] is None:
                o["out"] = "dropped"
    fired = {}
    for o in offered:
        fired.setdefault(o["cycle"], []).append(o)
    for cycle, group in fired.items():
        sent = sorted((o["out"], o["kind"]) for o in group if isinstance(o["out"], int))
        kinds = [kind for _, kind in sent]
        checker.expect(kinds == sorted(kinds), f"{label}: results fired at {cycle} left in type order {kinds}")

    # READ DATA
    read_packets = [(start, address, payload) for start, (kind, address, payload) in zip(starts, packets)
                    if kind == host.READ_DATA]
    checker.expect(len(read_packets) == len(reads) or (not last and len(read_packets) <= len(reads)),
                   f"{label}: {len(read_packets)} READ_DATA packets, model {len(reads)}")
    for (start, address, payload), (cycle, model_address, values) in zip(read_packets, reads):
        checker.figure("read_latency", start - cycle)
        checker.expect(address == model_address, f"{label}: READ_DATA address {address:04x}, model {model_address:04x}")
        for k, (got, want) in enumerate(zip(payload, values)):
            register = (address + k) & 0xFFFF
            if register == host.RESULTS_DROPPED:
                # The register is read between the READ header and its word.
                taken = epoch.outputs[[c for c, _ in epoch.outputs].index(start) + 1 + k][0]
                low = sum(1 for o in offered if o["cycle"] < cycle and o["out"] == "dropped")
                high = sum(1 for o in offered if o["cycle"] < taken and o["out"] == "dropped")
                unsettled = any(o["out"] is None for o in offered if o["cycle"] < taken)
                checker.expect(unsettled or low <= got <= high,
                               f"{label}: RESULTS_DROPPED read {got} at {start}, expected {low} to {high}")
                continue
            checker.expect(got == want, f"{label}: READ_DATA at {start} register {register:04x} = {got:08x}, model {want:08x}")
        checker.expect(len(payload) == len(values) or not last,
                       f"{label}: READ_DATA at {start} has {len(payload)} words, model {len(values)}")

    checker.figure("results_emitted", len(emitted), better=lambda a, b: a + b)
    checker.figure("results_dropped", sum(1 for o in offered if o["out"] == "dropped"), better=lambda a, b: a + b)
    checker.figure("read_packets", len(read_packets), better=lambda a, b: a + b)
    checker.figure("samples_injected", len(epoch.injected), better=lambda a, b: a + b)


def injection_rate(path):
    best = 0.0
    run = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "INJ":
            cycle = int(fields[1])
            if run and cycle != run[-1] + 1:
                run = []
            run.append(cycle)
            if len(run) >= 16:
                best = max(best, len(run) / (run[-1] - run[0] + 1))
    return best


def main():
    path = sys.argv[1]
    epochs = read_transcript(path)
    checker = Checker()
    if len(epochs) < 2:
        checker.errors.append("transcript holds no core reset after the first")
    for number, epoch in enumerate(epochs):
        check_epoch(number, epoch, number == len(epochs) - 1, checker)
    for error in checker.errors[:40]:
        print("ERROR", error)
    for name, value in sorted(checker.figures.items()):
        print(f"FIGURE {name} {value}")
    print(f"FIGURE injection_words_per_cycle {injection_rate(path):.2f}")
    print(f"epochs {len(epochs)}, errors {len(checker.errors)}")
    if checker.errors:
        print("HOST UNIT FAIL")
        return 1
    print("HOST UNIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
