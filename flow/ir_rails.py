#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def worst_drop(path, rail, supply):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows or "Voltage" not in rows[0]:
        raise SystemExit(f"ir_rails: {path} has no voltage column")
    worst = None
    for row in rows:
        try:
            volts = float(row["Voltage"])
        except ValueError:
            raise SystemExit(f"ir_rails: {path}: unreadable voltage '{row['Voltage']}' at {row.get('Instance')}")
        drop = supply - volts if rail == "VPWR" else volts
        if worst is None or drop > worst[0]:
            worst = (drop, row["Instance"], row["X location"], row["Y location"])
    return len(rows), worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=Path, help="the sign-off run's ir folder")
    parser.add_argument("--supply", type=float, default=1.8)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    failed = 0
    for rail in ("VPWR", "VGND"):
        path = args.ir_dir / f"{rail}.voltage.csv"
        if not path.is_file():
            print(f"FAIL ir_rails: no {path}")
            failed += 1
            continue
        count, (drop, instance, x, y) = worst_drop(path, rail, args.supply)
        percent = 100.0 * drop / args.supply
        verdict = "PASS" if percent <= args.limit_pct else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {rail}: {1000 * drop:.1f} mV, {percent:.3f}% of {args.supply} V (at most {args.limit_pct}%), "
              f"at {instance} ({x}, {y}), {count} pins")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
