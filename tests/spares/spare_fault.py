import argparse
import re
import sys
from pathlib import Path

REACH = 200.0
MARGIN = 10.0
REGISTER = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf|dl[rx])\w*_\d+$")
SPARE = re.compile(r"spare_(\d+)_")


def read_islands(path):
    islands = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words:
            islands[int(words[0])] = (line, float(words[2]), float(words[3]))
    if not islands:
        sys.exit(f"spare_fault: {path} lists no island")
    return islands


def scan(path):
    """Units, rows and the first register of the DEF"""
    units = 1000
    rows = []
    register = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] == "-" and len(words) > 2 and REGISTER.match(words[2]) and not words[1].startswith("spare_"):
                register = words[1]
                break
    if not rows or register is None:
        sys.exit(f"spare_fault: {path} has no rows or no register")
    return units, rows, register


def farthest_point(rows, units, islands):
    """Point of every fourth row, on a 10 um grid, that lies farthest from every island centre"""
    best = (-1.0, 0, 0)
    for x0, y, x1 in rows[::4]:
        for x in range(x0, x1, int(10 * units)):
            distance = min(abs(x / units - cx) + abs(y / units - cy) for _, cx, cy in islands.values())
            if distance > best[0]:
                best = (distance, x, y)
    return best


def owner(name):
    found = SPARE.match(name)
    return int(found.group(1)) if found else None


def rewrite(source, output, moves=None, dropped=(), new_nets=(), disconnect=()):
    """Copies the DEF with components moved, the cells and tie nets of some islands dropped, pins taken
    off their nets, and new nets added"""
    moves = moves or {}
    with open(source) as reader:
        lines = reader.readlines()
    section = None
    removed = {"COMPONENTS": 0, "NETS": 0}
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section and words[:1] == ["-"] and owner(words[1]) in dropped:
            removed[section] += 1

    section = None
    skipping = False
    with open(output, "w") as writer:
        for line in lines:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                change = len(new_nets) if section == "NETS" else 0
                line = f"{section} {int(words[1]) - removed[section] + change} ;\n"
            elif words[:2] == ["END", "NETS"]:
                writer.writelines(new_nets)
                section = None
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                if owner(words[1]) in dropped:
                    continue
                if words[1] in moves:
                    x, y = moves[words[1]]
                    line = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", rf"+ \1 ( {x} {y} )", line)
            elif section == "NETS":
                if words[:1] == ["-"]:
                    skipping = owner(words[1]) in dropped
                if skipping:
                    continue
                for inst, pin in disconnect:
                    line = line.replace(f" ( {inst} {pin} )", "")
            writer.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("islands")
    parser.add_argument("output", type=Path)
    parser.add_argument("--kind", choices=["island", "reach", "untie", "eco"], required=True)
    parser.add_argument("--islands-out", type=Path, help="for reach: the islands that are left")
    parser.add_argument("--used", type=Path, help="for eco: the spares taken")
    args = parser.parse_args()

    islands = read_islands(args.islands)
    first = min(islands)
    args.output.parent.mkdir(parents=True, exist_ok=True)

    # Every cell of the first island and its tie net are removed.
    if args.kind == "island":
        rewrite(args.def_file, args.output, dropped={first})
        print(f"spare_fault: island {first} removed in {args.output}")
        print(f"expect: FAIL island {first} (")

    # A register is moved to the point of the rows farthest from every island. Where the islands reach
    # every point, those around the farthest one are removed from the DEF and the list first.
    elif args.kind == "reach":
        if not args.islands_out:
            sys.exit("spare_fault: reach needs --islands-out")
        units, rows, register = scan(args.def_file)
        distance, x, y = farthest_point(rows, units, islands)
        dropped = set()
        if distance <= REACH + MARGIN:
            dropped = {island for island, (_, cx, cy) in islands.items()
                       if abs(x / units - cx) + abs(y / units - cy) <= REACH + MARGIN}
            islands = {island: values for island, values in islands.items() if island not in dropped}
            distance, x, y = farthest_point(rows, units, islands)
        args.islands_out.write_text("".join(line + "\n" for line, _, _ in islands.values()))
        rewrite(args.def_file, args.output, moves={register: (x, y)}, dropped=dropped)
        print(f"spare_fault: {register} moved to ({x / units:.1f}, {y / units:.1f}) um, {distance:.1f} um from "
              f"every island, {len(dropped)} islands removed, in {args.output}")
        print(f"expect: FAIL {register} is")

    # One input of the first island's NAND2 is taken off the tie net and left open.
    elif args.kind == "untie":
        gate = f"spare_{first}_nand2_0"
        rewrite(args.def_file, args.output, disconnect=[(gate, "A")])
        print(f"spare_fault: {gate}/A untied in {args.output}")
        print(f"expect: FAIL {gate}/A is on no net")

    # An ECO takes the first island's NAND2 and one buffer, which drive each other.
    else:
        if not args.used:
            sys.exit("spare_fault: eco needs --used")
        gate, buffer = f"spare_{first}_nand2_0", f"spare_{first}_buf_0"
        new_nets = [f"    - eco_spare_0 ( {gate} Y ) ( {buffer} A ) + USE SIGNAL ;\n",
                    f"    - eco_spare_1 ( {buffer} X ) ( {gate} A ) + USE SIGNAL ;\n"]
        rewrite(args.def_file, args.output, disconnect=[(gate, "A"), (buffer, "A")], new_nets=new_nets)
        args.used.write_text(f"{gate}\n{buffer}\n")
        print(f"spare_fault: {gate} and {buffer} taken by an ECO in {args.output}, listed in {args.used}")
        print(f"expect: FAIL {gate}/A is on eco_spare_1")


if __name__ == "__main__":
    main()
