#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
from pathlib import Path

TABLE_NAME = "pin-map"
EDGES = ["west", "south", "east", "north"]
BIT = re.compile(r"^(.+)\[(\d+)\]$")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


class Pin:
    def __init__(self, name, direction, use, layer, box):
        self.name = name
        self.direction = direction
        self.use = use
        self.layer = layer
        self.box = box
        self.center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"pin_map: {path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = tuple(int(n) / scale for n in die.groups())

    pins = []
    for record in re.split(r"\s;\s*\n", section.group(1)):
        record = " ".join(record.split())
        if not record:
            continue
        head = re.match(r"- (\S+) \+ NET \S+", record)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if not (head and place and shapes):
            sys.exit(f"pin_map: cannot read pin record '{record[:80]}'")
        if place.group(3) != "N":
            sys.exit(f"pin_map: pin {head.group(1)} is placed {place.group(3)}, only N is read")
        direction = re.search(r"\+ DIRECTION (\w+)", record)
        use = re.search(r"\+ USE (\w+)", record)
        origin_x, origin_y = (int(n) for n in place.groups()[:2])
        for layer, *corners in shapes:
            x0, y0, x1, y1 = (int(n) for n in corners)
            box = ((origin_x + x0) / scale, (origin_y + y0) / scale, (origin_x + x1) / scale, (origin_y + y1) / scale)
            pins.append(Pin(head.group(1), DIRECTIONS.get(direction.group(1) if direction else "", ""),
                            use.group(1).upper() if use else "SIGNAL", layer, box))
    return die, pins


def edge_of(pin, die):
    x0, y0, x1, y1 = pin.box
    touching = [edge for edge, hit in zip(EDGES, [x0 <= die[0], y0 <= die[1], x1 >= die[2], y1 >= die[3]]) if hit]
    if len(touching) != 1:
        sys.exit(f"pin_map: pin {pin.name} touches {len(touching)} die edges")
    return touching[0]


def along(edge, point):
    return point[1] if edge in ("west", "east") else point[0]


def coordinate(point):
    return f"{point[0]:.2f}, {point[1]:.2f}"


def signal_rows(die, pins):
    groups = {}
    for pin in pins:
        match = BIT.match(pin.name)
        base, index = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        groups.setdefault(base, []).append((index, pin))

    rows = []
    for base, bits in groups.items():
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        edges = {edge_of(pin, die) for _, pin in bits}
        layers = {pin.layer for _, pin in bits}
        directions = {pin.direction for _, pin in bits}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            sys.exit(f"pin_map: the bits of {base} lie on {sorted(edges)}, {sorted(layers)}")
        edge = edges.pop()
        first, last = bits[0][1], bits[-1][1]
        positions = [along(edge, pin.center) for _, pin in bits]
        if bits[0][0] is None:
            rows.append((edge, min(positions), [f"``{base}``", first.direction, edge, first.layer,
                                                coordinate(first.center), "", ""]))
            continue
        step = [b - a for a, b in zip(positions, positions[1:])]
        in_order = all(s > 0 for s in step) or all(s < 0 for s in step)
        extent = f"{min(positions):.2f} to {max(positions):.2f}"
        if not in_order:
            extent += ", bits out of order"
        name = f"``{base}[{bits[0][0]}..{bits[-1][0]}]``"
        rows.append((edge, min(positions), [name, first.direction, edge, first.layer,
                                            coordinate(first.center), coordinate(last.center), extent]))
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1]))
    return [cells for _, _, cells in rows]


def supply_rows(pins):
    rows = []
    for name in sorted({pin.name for pin in pins}):
        shapes = [pin for pin in pins if pin.name == name]
        layers = sorted({pin.layer for pin in shapes})
        ys = sorted(pin.center[1] for pin in shapes)
        xs = (min(pin.box[0] for pin in shapes), max(pin.box[2] for pin in shapes))
        pitches = {round(b - a, 3) for a, b in zip(ys, ys[1:])}
        pitch = f", pitch {pitches.pop():.2f}" if len(pitches) == 1 else ", uneven pitch"
        rows.append([f"``{name}``", shapes[0].direction, f"{len(shapes)} straps", ", ".join(layers),
                     f"y {ys[0]:.2f}", f"y {ys[-1]:.2f}", f"x {xs[0]:.2f} to {xs[1]:.2f}{pitch}"])
    return rows


def table(die, pins):
    signals = [pin for pin in pins if pin.use not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin.use in ("POWER", "GROUND")]
    header = ["Port", "Dir", "Edge", "Layer", "Pin or bit 0 (x, y)", "Last bit (x, y)", "Extent along the edge (um)"]
    lines = [f".. list-table:: Pins of the {die[2]:.2f} x {die[3]:.2f} um outline",
             "   :header-rows: 1",
             f"   :name: {TABLE_NAME}",
             "   :widths: 26 7 8 7 17 17 18",
             ""]
    for row in [header] + signal_rows(die, signals) + supply_rows(supplies):
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def table_span(lines):
    for start, line in enumerate(lines):
        if not line.startswith(".. list-table::"):
            continue
        end = start + 1
        while end < len(lines) and (not lines[end].strip() or lines[end].startswith("   ")):
            end += 1
        while not lines[end - 1].strip():
            end -= 1
        if f":name: {TABLE_NAME}" in (option.strip() for option in lines[start:end]):
            return start, end
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--update", metavar="DOC", help="replace the pin-map table in DOC")
    action.add_argument("--check", metavar="DOC", help="fail if the pin-map table in DOC differs")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    if not any(pin.use not in ("POWER", "GROUND") for pin in pins):
        sys.exit(f"pin_map: {args.def_file} has no signal pins")
    generated = table(die, pins)
    if not (args.update or args.check):
        print("\n".join(generated))
        return

    doc = Path(args.update or args.check)
    lines = doc.read_text().splitlines()
    span = table_span(lines)
    if span is None:
        sys.exit(f"pin_map: FAIL {doc} has no list-table named {TABLE_NAME}")
    start, end = span
    if args.update:
        doc.write_text("\n".join(lines[:start] + generated + lines[end:]) + "\n")
        print(f"pin_map: {doc} updated from {args.def_file}")
        return
    difference = list(difflib.unified_diff(lines[start:end], generated, "document", args.def_file, lineterm=""))
    if difference:
        print("\n".join(difference))
        sys.exit(f"pin_map: FAIL the pin map in {doc} differs from {args.def_file}")
    print(f"pin_map: the pin map in {doc} matches {args.def_file}")


if __name__ == "__main__":
    main()
