import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from bsm.frontend import blend_fifo, front_end  # noqa: E402


def parse(lines):
    front_events = []
    blend_events = []
    observed = []
    final = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "FINAL":
            final[words[1]] = {key: value for key, value in (item.split("=") for item in words[2:])}
            continue
        if words[0] != "EV":
            continue
        kind = words[2]
        arguments = words[3:]
        if kind == "tuner":
            front_events.append(("tuner", int(arguments[0], 16)))
        elif kind == "inject":
            front_events.append(("inject", int(arguments[0], 16)))
        elif kind == "partial":
            front_events.append(("partial",))
        elif kind == "twiddle_ready":
            front_events.append(("twiddle_ready", arguments[0] == "1"))
        elif kind == "stale":
            front_events.append(("stale",))
        elif kind == "source":
            front_events.append(("source", arguments[0] == "1"))
        elif kind == "core_reset":
            front_events.append(("core_reset",))
            blend_events.append(("core_reset",))
        elif kind == "fe":
            observed.append(int(arguments[0], 16))
        elif kind == "post":
            blend_events.append(("post", int(arguments[0], 16)))
        elif kind == "read":
            blend_events.append(("read", int(arguments[0], 16)))
        elif kind in ("open", "close", "discard"):
            blend_events.append((kind,))
    return front_events, blend_events, observed, final


def main():
    text = pathlib.Path(sys.argv[1]).read_text().splitlines()
    events = sorted((line for line in text if line.startswith("EV ")), key=lambda line: float(line.split()[1]))
    text = events + [line for line in text if not line.startswith("EV ")]
    front_events, blend_events, observed, final = parse(text)
    failures = []

    front = front_end(front_events)
    if front.output != observed:
        failures.append(f"mixer stream differs: {len(observed)} samples seen, {len(front.output)} expected")
    expected = {
        "accepted": front.accepted,
        "partial": front.partial,
        "dropped": front.dropped,
        "crc": front.crc,
    }
    for name, value in expected.items():
        seen = final["fe"][name]
        seen = int(seen, 16) if name == "crc" else int(seen)
        if seen != value:
            failures.append(f"front end {name}: {seen:#x} from the RTL, {value:#x} from the model")

    try:
        blend = blend_fifo(blend_events)
    except ValueError as error:
        failures.append(f"blend words: {error}")
    else:
        for name, value in (("overwrites", blend.overwrites), ("drops", blend.drops)):
            seen = int(final["blend"][name])
            if seen != value:
                failures.append(f"blend {name}: {seen} from the RTL, {value} from the model")

    for failure in failures:
        print("MODEL FAIL", failure)
    if failures:
        return 1
    print(f"MODEL PASS samples={len(observed)} crc={front.crc:08x} partial={front.partial} "
          f"dropped={front.dropped} blend_delivered={sum(1 for event in blend_events if event[0] == 'read')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
