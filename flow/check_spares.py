#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# TARGETS
REACH = 200.0
# Reach is measured from the centres in the islands file, so a centre that strays from its own cells
# would hide a register out of reach.
CENTRE_TOLERANCE = 50.0

# ISLAND MIX
# Kind in the instance name, its cell, and the count in a single island. A double island holds twice
# every kind but the tie cell.
CELL = "sky130_fd_sc_hd__"
MIX = {
    "sdfrtp": ("sdfrtp_1", 2),
    "sdfstp": ("sdfstp_1", 1),
    "nand2": ("nand2_1", 1),
    "nor2": ("nor2_1", 1),
    "and2": ("and2_1", 1),
    "or2": ("or2_1", 1),
    "inv": ("inv_2", 1),
    "a21oi": ("a21oi_1", 1),
    "o21ai": ("o21ai_1", 1),
    "mux2": ("mux2_1", 1),
    "xor2": ("xor2_1", 1),
    "buf": ("buf_4", 2),
    "dlygate": ("dlygate4sd3_1", 1),
    "diode": ("diode_2", 1),
    "tie": ("conb_1", 1),
}
ISLAND_KINDS = ("single", "double")
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_OUTPUT = "LO"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PRINTED_PER_RULE = 20


class Unreadable(Exception):
    pass


def expected_cells(island, size):
    cells = {}
    for kind, (cell, count) in MIX.items():
        if kind != "tie" and size == "double":
            count *= 2
        for index in range(count):
            cells[f"spare_{island}_{kind}_{index}"] = CELL + cell
    return cells


# INPUTS
def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read the {what} {path}: {error}")


def read_islands(path):
    islands = {}
    for number, line in enumerate(read_text(path, "islands file").splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        try:
            if len(words) != 4 or words[1] not in ISLAND_KINDS:
                raise ValueError
            island, size, x, y = int(words[0]), words[1], float(words[2]), float(words[3])
        except ValueError:
            raise Unreadable(f"{path} line {number} cannot be parsed: '{line.strip()}'")
        if island < 0 or str(island) != words[0]:
            raise Unreadable(f"{path} line {number} has island number '{words[0]}'")
        if island in islands:
            raise Unreadable(f"{path} line {number} lists island {island} a second time")
        islands[island] = (size, x, y)
    if not islands:
        raise Unreadable(f"{path} lists no island")
    return islands


def read_used(path):
    used = set()
    for number, line in enumerate(read_text(path, "list of used spares").splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if len(text.split()) != 1:
            raise Unreadable(f"{path} line {number} cannot be parsed: '{line.strip()}'")
        used.add(text)
    return used


def read_lef(path):
    """Class, size and signal pin directions of each cell"""
    cells = {}
    cell = pin = None
    for line in read_text(path, "cell LEF").splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = {"class": "", "size": (0.0, 0.0), "pins": {}}
            cells[words[1]] = cell
        elif cell is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            cell["class"] = " ".join(words[1:])
        elif words[0] == "SIZE":
            cell["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            cell["pins"][pin] = ["", "SIGNAL"]
        elif pin and words[0] == "DIRECTION":
            cell["pins"][pin][0] = words[1]
        elif pin and words[0] == "USE":
            cell["pins"][pin][1] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] in cells:
                cell = pin = None
    for cell in cells.values():
        cell["pins"] = {name: direction for name, (direction, use) in cell["pins"].items()
                        if use not in ("POWER", "GROUND")}
    return cells


def sequential_cells(path):
    """Cells of the Liberty file that hold state: flip-flops, latches and clock gates"""
    text = read_text(path, "Liberty file")
    starts = [(found.start(), found.group(1)) for found in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
    if not starts:
        raise Unreadable(f"{path} holds no cell")
    found = set()
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        if re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text[start:end], re.M):
            found.add(name)
    return found


def read_def(path):
    units = None
    components = {}
    nets = {}
    sections = set()
    section = None
    record = ""
    net = None
    header = False
    try:
        file = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read the DEF {path}: {error}")
    with file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                    sections.add(section)
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue

            # COMPONENTS
            if section == "COMPONENTS":
                if not text:
                    continue
                record = f"{record} {text}".strip()
                if not record.endswith(";"):
                    continue
                words = record.split()
                if words[0] != "-" or len(words) < 3:
                    raise Unreadable(f"{path} line {number}: component cannot be parsed: '{record[:80]}'")
                placed = PLACEMENT.search(record)
                if placed:
                    status, x, y = placed.group(1), int(placed.group(2)), int(placed.group(3))
                else:
                    status, x, y = "UNPLACED", 0, 0
                components[words[1]] = (words[2], status, x, y)
                record = ""
                continue

            # NETS
            # Connections come before the first property of a net, and routing after it.
            if text.startswith("- "):
                words = text.split(None, 2)
                net = words[1]
                nets[net] = []
                header = True
                text = words[2] if len(words) > 2 else ""
            elif not header:
                continue
            text = text.replace("+ SYNTHESIZED", "")
            head, plus, _ = text.partition("+")
            head, semicolon, _ = head.partition(";")
            nets[net].extend(CONNECTION.findall(head))
            header = not (plus or semicolon)
    if units is None:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
    if section is not None:
        raise Unreadable(f"{path} ends inside its {section}")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            raise Unreadable(f"{path} has no {needed}")
    components = {name: (master, status, x / units, y / units) for name, (master, status, x, y) in components.items()}
    return components, nets


# CHECKS
class Failures:
    def __init__(self):
        self.rules = {}

    def add(self, rule, text):
        self.rules.setdefault(rule, []).append(text)

    def count(self):
        return sum(len(texts) for texts in self.rules.values())

    def lines(self):
        for rule, texts in self.rules.items():
            for text in texts[:PRINTED_PER_RULE]:
                yield f"FAIL {text}"
            if len(texts) > PRINTED_PER_RULE:
                yield f"FAIL {len(texts) - PRINTED_PER_RULE} more of the kind above ({rule})"


def check_islands(components, cells, islands, used, failures):
    """Each listed island holds exactly its mix, placed around its centre, and no spare stands outside
    the list. Returns the spare instances with their island."""
    spares = {}
    for name in components:
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found or found.group(2) not in MIX:
            failures.add("names", f"{name} is named as a spare but not as spare_<island>_<kind>_<n>")
            continue
        island = int(found.group(1))
        if island not in islands:
            failures.add("unlisted", f"{name} belongs to island {island}, which the islands file does not list")
            continue
        spares[name] = island

    for island, (size, x, y) in sorted(islands.items()):
        wanted = expected_cells(island, size)
        missing = [name for name in wanted if name not in components]
        if missing:
            failures.add("missing", f"island {island} ({size}) lacks {len(missing)} of its {len(wanted)} cells: "
                         f"{', '.join(missing[:6])}{', ...' if len(missing) > 6 else ''}")
        extra = sorted(name for name, owner in spares.items() if owner == island and name not in wanted)
        if extra:
            failures.add("extra", f"island {island} ({size}) holds {len(extra)} cells beyond its mix: "
                         f"{', '.join(extra[:6])}{', ...' if len(extra) > 6 else ''}")
        centres = []
        for name, cell in wanted.items():
            if name not in components:
                continue
            master, status, cx, cy = components[name]
            if master != cell:
                failures.add("cell", f"{name} is {master}, {cell} expected")
            if status == "UNPLACED":
                failures.add("placed", f"{name} is not placed")
            else:
                width, height = cells.get(master, {}).get("size", (0.0, 0.0))
                centres.append((cx + width / 2, cy + height / 2))
        if centres:
            mean_x = sum(point[0] for point in centres) / len(centres)
            mean_y = sum(point[1] for point in centres) / len(centres)
            offset = abs(mean_x - x) + abs(mean_y - y)
            if offset > CENTRE_TOLERANCE:
                failures.add("centre", f"island {island} is listed at ({x:.1f}, {y:.1f}) um, {offset:.1f} um from "
                             f"its cells at ({mean_x:.1f}, {mean_y:.1f}) um")

    for name in sorted(used - set(spares)):
        failures.add("used", f"{name} is listed as used but is no spare of a listed island")
    return spares


def check_ties(components, nets, cells, spares, used, failures):
    """Unused spares have every input on their island's tie net and every output open."""
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    owners = {}
    for name, island in spares.items():
        owners.setdefault(island, []).append(name)

    for island, names in sorted(owners.items()):
        tie = f"spare_{island}_tie_low"
        driver = (f"spare_{island}_tie_0", TIE_OUTPUT)
        unused = [name for name in sorted(names) if name not in used]
        if not unused:
            continue
        if driver not in nets.get(tie, []):
            failures.add("tie", f"{tie} is not driven by {driver[0]}/{TIE_OUTPUT}")
        if not used:
            own = {(name, pin) for name in names for pin in cells.get(components[name][0], {}).get("pins", {})}
            foreign = [f"{inst}/{pin}" for inst, pin in nets.get(tie, []) if (inst, pin) not in own]
            if foreign:
                failures.add("foreign", f"{tie} also reaches {len(foreign)} pins outside island {island}, "
                             f"first {foreign[0]}")

        for name in unused:
            master = components[name][0]
            if master not in cells:
                failures.add("view", f"{name}: no LEF view of {master}")
                continue
            for pin, direction in sorted(cells[master]["pins"].items()):
                net = net_of.get((name, pin))
                if direction == "INPUT":
                    if net is None:
                        failures.add("untied", f"{name}/{pin} is on no net, {tie} expected")
                    elif net != tie:
                        failures.add("untied", f"{name}/{pin} is on {net}, not on {tie}")
                elif (name, pin) == driver:
                    continue
                elif net is not None and len(nets[net]) > 1:
                    failures.add("output", f"{name}/{pin} is connected to {net}")


def check_reach(components, cells, sequential, islands, failures):
    """Distance from every register to the nearest island centre. Spare flops are left out, and so are
    the SRAM macros, for which no spare can stand in."""
    centres = [(island, x, y) for island, (size, x, y) in islands.items()]
    registers = 0
    worst = (0.0, "-", None)
    far = []
    for name, (master, status, x, y) in components.items():
        if master not in sequential or name.startswith("spare_"):
            continue
        registers += 1
        width, height = cells.get(master, {}).get("size", (0.0, 0.0))
        x, y = x + width / 2, y + height / 2
        reach, island = min((abs(x - cx) + abs(y - cy), island) for island, cx, cy in centres)
        if reach > worst[0]:
            worst = (reach, name, island)
        if reach > REACH:
            far.append((reach, name, island))
    for reach, name, island in sorted(far, reverse=True):
        failures.add("reach", f"{name} is {reach:.1f} um from the nearest island centre (island {island}), "
                     f"at most {REACH:.0f} um")
    if not registers:
        failures.add("registers", "no register found in the DEF")
    return registers, worst


def placed_figures(components, cells, spares):
    """Spare cells against every placed cell, leaving out fill, tap and decap cells and the macros"""
    placed = 0
    placed_spares = 0
    for name, (master, status, x, y) in components.items():
        kind = cells.get(master, {}).get("class", "")
        if status == "UNPLACED" or kind not in ("CORE", "CORE ANTENNACELL") or "__decap_" in master:
            continue
        placed += 1
        placed_spares += name in spares
    return placed_spares, placed


def usage_table(spares, used):
    lines = [f"{'kind':<10} {'used':>5} {'left':>5}"]
    for kind in MIX:
        names = [name for name in spares if SPARE.match(name).group(2) == kind]
        taken = sum(name in used for name in names)
        lines.append(f"{kind:<10} {taken:5d} {len(names) - taken:5d}")
    taken = sum(name in used for name in spares)
    lines.append(f"{'all':<10} {taken:5d} {len(spares) - taken:5d}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--islands", default="build/bsm/spare_islands.txt")
    parser.add_argument("--used", help="spare instances that an ECO has taken, one a line")
    parser.add_argument("--lef")
    parser.add_argument("--liberty")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    lef = args.lef or platform / "sky130_fd_sc_hd_merged.lef"
    liberty = args.liberty or kit / "sky130_fd_sc_hd__ss_100C_1v60.lib"

    try:
        islands = read_islands(args.islands)
        used = read_used(args.used) if args.used else set()
        cells = read_lef(lef)
        sequential = sequential_cells(liberty)
        components, nets = read_def(args.def_file)
    except Unreadable as error:
        print(f"FAIL {error}")
        print("check_spares: 1 failures")
        sys.exit(1)

    failures = Failures()
    spares = check_islands(components, cells, islands, used, failures)
    check_ties(components, nets, cells, spares, used, failures)
    registers, (reach, register, island) = check_reach(components, cells, sequential, islands, failures)
    placed_spares, placed = placed_figures(components, cells, spares)

    doubles = sum(size == "double" for size, _, _ in islands.values())
    print(f"check_spares: {args.def_file}, {len(islands)} islands ({len(islands) - doubles} single, {doubles} double), "
          f"{len(spares)} spare cells, {registers} registers, worst reach {reach:.1f} um ({register}, island {island})")
    share = 100.0 * placed_spares / placed if placed else 0.0
    print(f"spare cells placed {placed_spares} of {placed} placed cells ({share:.2f}%), "
          f"fill, tap and decap cells and macros not counted")
    if args.used:
        print(f"ECO mode, {len(used & set(spares))} spares used ({args.used})")
        print("\n".join(usage_table(spares, used)))
    for line in failures.lines():
        print(line)
    print(f"check_spares: {failures.count()} failures")
    sys.exit(1 if failures.count() else 0)


if __name__ == "__main__":
    main()
