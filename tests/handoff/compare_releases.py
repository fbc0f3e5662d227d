import argparse
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def fail(message):
    sys.exit(f"compare_releases: {message}")


def liberty_arcs(path):
    """Return {(pin, related_pin, timing_type, table): [values]} of one Liberty model."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    arcs = {}
    pin = None
    for block in re.finditer(r'\bpin\("([^"]+)"\)\s*\{|\btiming\(\)\s*\{', text):
        if block.group(1):
            pin = block.group(1)
            continue
        end = text.find("\n      }", block.end())
        body = text[block.end():end]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?;', body)
        kind = re.search(r"timing_type\s*:\s*([a-z_]+);", body)
        if pin is None or kind is None:
            fail(f"{path}: a timing group at offset {block.start()} has no pin or timing_type")
        for table in re.finditer(r"\b(" + "|".join(TABLES) + r")\([^)]*\)\s*\{(.*?)\}", body, re.S):
            values = re.search(r'values\((.*?)\);', table.group(2), re.S)
            if values is None:
                fail(f"{path}: {pin} {table.group(1)} has no values")
            numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values.group(1))]
            key = (pin, related.group(1) if related else "", kind.group(1), table.group(1))
            arcs[key] = numbers
    if not arcs:
        fail(f"{path} holds no timing arc")
    return arcs


def lef_summary(path):
    """Return the macro size and each pin's shapes from a LEF abstract."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if size is None:
        fail(f"{path} has no SIZE")
    pins = {match.group(1): " ".join(match.group(2).split())
            for match in re.finditer(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S)}
    if not pins:
        fail(f"{path} has no PIN")
    return size.groups(), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path, help="hand-off folder of the earlier release")
    parser.add_argument("after", type=Path, help="hand-off folder of this release")
    args = parser.parse_args()

    # LEF
    size_before, pins_before = lef_summary(args.before / "bsm_top.lef")
    size_after, pins_after = lef_summary(args.after / "bsm_top.lef")
    changed = sorted(name for name in set(pins_before) | set(pins_after) if pins_before.get(name) != pins_after.get(name))
    print(f"lef: size {' x '.join(size_before)} and {' x '.join(size_after)}, "
          f"{len(pins_after)} pins, {len(changed)} pins differ{': ' + ', '.join(changed[:5]) if changed else ''}")

    # LIBERTY
    for model in sorted(path.name for path in args.after.glob("bsm_top_*.lib")):
        before = liberty_arcs(args.before / model)
        after = liberty_arcs(args.after / model)
        missing = set(before) ^ set(after)
        worst = (0.0, None)
        by_kind = {}
        for key in set(before) & set(after):
            if len(before[key]) != len(after[key]):
                missing.add(key)
                continue
            difference = max(abs(a - b) for a, b in zip(before[key], after[key]))
            kind = key[2]
            by_kind[kind] = max(by_kind.get(kind, 0.0), difference)
            if difference > worst[0]:
                worst = (difference, key)
        kinds = ", ".join(f"{kind} {value:.3f}" for kind, value in sorted(by_kind.items()))
        where = f" (worst {worst[1][0]} from {worst[1][1] or '-'}, {worst[1][2]}, {worst[1][3]})" if worst[1] else ""
        print(f"{model}: {len(after)} tables, {len(missing)} without a partner, "
              f"largest difference {worst[0]:.3f} ns{where}; by kind: {kinds}")


if __name__ == "__main__":
    main()
