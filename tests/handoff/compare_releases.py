import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"compare_releases: {message}")


def lef_pins(path):
    """Return the macro size and each pin's port shapes from a LEF abstract."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {match.group(1): " ".join(re.findall(r"RECT[^;]*;", match.group(2)))
            for match in re.finditer(r"\bPIN\s+(\S+)\s(.*?)\bEND\s+\1\s", text, re.S)}
    if size is None or not pins:
        fail(f"{path} has no SIZE or no PIN")
    return size.groups(), pins


def port_slacks(path):
    """Return {(group, port, check): slack} from a table of the hand-off check (parent_MODE_CORNER.txt)."""
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6 or fields[4] not in ("setup", "hold"):
            fail(f"{path}:{number} not understood: {line!r}")
        slacks[(fields[2], fields[3], fields[4])] = float(fields[5])
    if not slacks:
        fail(f"{path} is empty")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path, help="hand-off folder of the earlier release")
    parser.add_argument("after", type=Path, help="hand-off folder of this release")
    parser.add_argument("before_check", type=Path, help="hand-off check folder of the earlier release")
    parser.add_argument("after_check", type=Path, help="hand-off check folder of this release")
    args = parser.parse_args()

    # LEF
    size_before, pins_before = lef_pins(args.before / "bsm_top.lef")
    size_after, pins_after = lef_pins(args.after / "bsm_top.lef")
    moved = sorted(name for name in set(pins_before) | set(pins_after) if pins_before.get(name) != pins_after.get(name))
    print(f"lef: size {' x '.join(size_before)} before, {' x '.join(size_after)} after; "
          f"{len(pins_after)} pins, {len(moved)} with other shapes or places")

    # PORT TIMING THROUGH THE LIBERTY MODELS
    tables = sorted(path.name for path in args.after_check.glob("parent_*.txt"))
    if not tables:
        fail(f"{args.after_check} holds no parent_*.txt")
    for name in tables:
        if not (args.before_check / name).is_file():
            fail(f"{args.before_check / name} is missing")
        before = port_slacks(args.before_check / name)
        after = port_slacks(args.after_check / name)
        if set(before) != set(after):
            fail(f"{name}: the two releases time different ports")
        changes = {key: after[key] - before[key] for key in after}
        worst = min(changes, key=lambda key: changes[key])
        best = max(changes, key=lambda key: changes[key])
        print(f"{name[7:-4]}: {len(changes)} port checks, slack change from {changes[worst]:+.3f} ns "
              f"({worst[1]} {worst[2]}) to {changes[best]:+.3f} ns ({best[1]} {best[2]}); "
              f"worst slack {min(after.values()):.3f} ns, was {min(before.values()):.3f} ns")


if __name__ == "__main__":
    main()
