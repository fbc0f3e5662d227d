import argparse
import sys
from pathlib import Path

# The stand-alone constraints round each budget to 1 ps.
STANDALONE_TOLERANCE = 0.002


def read_table(path):
    """Return {(group, port, check): slack} from one file of the port timing scripts."""
    if not path.is_file():
        sys.exit(f"compare: {path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6 or fields[4] not in ("setup", "hold"):
            sys.exit(f"compare: {path}:{number} not understood: {line!r}")
        try:
            figures[(fields[2], fields[3], fields[4])] = float(fields[5])
        except ValueError:
            sys.exit(f"compare: {path}:{number} has no slack: {line!r}")
    if not figures:
        sys.exit(f"compare: {path} is empty")
    return figures


def differences(name, own, other, limit, failures):
    """Return the largest difference from the block's own figures, and note those beyond the limit."""
    if set(other) != set(own):
        missing = sorted(set(own) - set(other))[:3]
        extra = sorted(set(other) - set(own))[:3]
        failures.append(f"{name}: other ports or checks than the block's (missing {missing}, extra {extra})")
        return None
    largest = 0.0
    for key in own:
        difference = other[key] - own[key]
        largest = max(largest, abs(difference))
        if abs(difference) > limit:
            failures.append(f"{name} {key[1]} {key[2]}: {other[key]:.4f} ns against {own[key]:.4f} ns, "
                            f"{difference:+.4f} beyond {limit} ns")
    return largest


def main():
    parser = argparse.ArgumentParser(
        description="Compares the port slack that a parent sees through the hand-off views with the block's own.")
    parser.add_argument("folder", type=Path, help="folder of the port timing files")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference per port, in ns")
    args = parser.parse_args()

    failures = []
    rows = []
    standalone_largest = 0.0
    for corner in args.corners.split():
        for mode in args.modes.split():
            own = read_table(args.folder / f"own_{mode}_{corner}.txt")
            standalone = read_table(args.folder / f"standalone_{mode}_{corner}.txt")
            parent = read_table(args.folder / f"parent_{mode}_{corner}.txt")
            largest = differences(f"standalone {mode} {corner}", own, standalone, STANDALONE_TOLERANCE, failures)
            if largest is not None:
                standalone_largest = max(standalone_largest, largest)
            if differences(f"parent {mode} {corner}", own, parent, args.tolerance, failures) is None:
                continue
            for group in dict.fromkeys(key[0] for key in own):
                for check in ("setup", "hold"):
                    keys = [key for key in own if key[0] == group and key[2] == check]
                    own_worst = min(own[key] for key in keys)
                    parent_worst = min(parent[key] for key in keys)
                    largest = max(abs(parent[key] - own[key]) for key in keys)
                    rows.append((corner, mode, group, check, len(keys), own_worst, parent_worst, largest))

    print(f"{'corner':13} {'mode':5} {'group':9} {'check':5} {'ports':>5} {'block':>9} {'parent':>9} "
          f"{'diff':>8} {'port max':>8}")
    for corner, mode, group, check, count, own_worst, parent_worst, largest in rows:
        print(f"{corner:13} {mode:5} {group:9} {check:5} {count:5d} {own_worst:9.3f} {parent_worst:9.3f} "
              f"{parent_worst - own_worst:+8.4f} {largest:8.4f}")
    print(f"stand-alone constraints on the handed-off netlist: largest difference {standalone_largest:.4f} ns")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"compare: {len(failures)} differences beyond the tolerance")
        return 1
    print(f"compare: every port within {args.tolerance} ns through the parent and {STANDALONE_TOLERANCE} ns "
          "under the stand-alone constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
