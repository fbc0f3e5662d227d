#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.60
ASPECT = 1.5
MACRO_GAP = 60.0
MACRO_EDGE = 14.0
HALO = 5.0
CLOCK_REACH = 2200.0
# SRAM port registers stand in a region along their port, as far out as the macros' own clock pins.
PORT_REGISTER_REACH = 2600.0
PORT_REGISTERS = re.compile(r"u_fft\.(write_wdata|write_addr|bin_capture|read_capture|read_addr)|u_input_ring\.(bank_capture|bank_addr)")
CHAINS = 16
TOP_SIGNAL_LAYER = "met4"
SUPPLY_PIN_LAYER = "met5"
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
ROW_HEIGHT = 2.72

# DEF orientations: R0 is N, R180 is S, MX is FS
ORIENTATION = {f"u_ring_bank{n}": "S" if n < 2 else "FS" for n in range(4)}
ORIENTATION.update({f"u_store_bank{n}": "S" if n < 2 else "FS" for n in range(4)})
ORIENTATION.update({"u_twiddle_ram": "N", "u_survivor_ram": "FN"})


class Design:
    def __init__(self, def_path, lef_paths):
        self.sizes = {}
        self.classes = {}
        for path in lef_paths:
            self.read_lef(path)
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.pin_shapes = {}
        self.nets = {}
        self.blockages = []
        self.wire_layers = set()
        self.read_def(def_path)
        xs = [x for row in self.rows for x in (row[0], row[2])]
        ys = [y for row in self.rows for y in (row[1], row[3])]
        self.core = (min(xs), min(ys), max(xs), max(ys))

    def read_lef(self, path):
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                self.classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None

    def read_def(self, path):
        section = None
        record = ""
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                self.die = tuple(n / self.units for n in numbers[:4])
            elif words[0] == "ROW":
                self.add_row(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                record += " " + line.strip()
                if record.rstrip().endswith(";"):
                    self.add_record(section, record.strip())
                    record = ""

    def add_row(self, words):
        x, y = int(words[3]) / self.units, int(words[4]) / self.units
        count, step = int(words[7]), int(words[11]) / self.units
        self.rows.append((x, y, x + count * step, y + ROW_HEIGHT))

    def add_record(self, section, record):
        if section == "COMPONENTS":
            name, master = record.split()[1:3]
            found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
            if found:
                status, x, y, orient = found.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                self.components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
        elif section == "PINS":
            name = record.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(2)) / self.units, int(place.group(3)) / self.units)
                x, y = int(place.group(2)), int(place.group(3))
                x0, y0, x1, y1 = (int(layer.group(n)) for n in range(2, 6))
                self.pin_shapes[name] = (layer.group(1), x + x0, y + y0, x + x1, y + y1)
        elif section == "NETS":
            name = record.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", record)
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", record))
        elif section == "BLOCKAGES":
            if "PLACEMENT" in record:
                numbers = [int(n) / self.units for n in re.findall(r"-?\d+", record.split("RECT", 1)[1])[:4]]
                self.blockages.append(("SOFT" in record, numbers))

    def box(self, name):
        master, _, x, y, orient = self.components[name]
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def expect(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failed.append(text)


def macro_instances(design):
    found = {}
    for name, (master, *_rest) in design.components.items():
        if design.classes.get(master, "").startswith("BLOCK"):
            for macro in ORIENTATION:
                if re.search(rf"(^|\.){macro}\.", name):
                    found[macro] = name
    return found


def check_outline(design, check, floorplan):
    x0, y0, x1, y1 = design.core
    aspect = (x1 - x0) / (y1 - y0)
    check.expect(abs(aspect - ASPECT) < 0.01, f"core aspect {aspect:.3f}, {ASPECT} wanted")
    if floorplan:
        area = utilization_area(floorplan)
        utilization = area / ((x1 - x0) * (y1 - y0))
        check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {utilization:.3f}, {UTILIZATION} wanted")
    utilization = utilization_area(design) / ((x1 - x0) * (y1 - y0))
    check.expect(utilization <= PLACED_UTILIZATION_MAX,
                 f"placed utilization {utilization:.3f}, at most {PLACED_UTILIZATION_MAX}")
    return utilization


def utilization_area(design):
    area = 0.0
    for name, (master, *_rest) in design.components.items():
        width, height = design.sizes[master]
        if not design.classes.get(master, "").startswith(("CORE SPACER", "CORE ANTENNACELL")):
            area += width * height
    return area


def check_macros(design, check, macros):
    check.expect(len(macros) == len(ORIENTATION), f"{len(macros)} of {len(ORIENTATION)} macros found")
    x0, y0, x1, y1 = design.core
    boxes = {}
    for macro, name in macros.items():
        master, status, _, _, orient = design.components[name]
        box = design.box(name)
        boxes[macro] = box
        check.expect(status == "FIXED", f"{macro} is {status}, not fixed")
        check.expect(orient == ORIENTATION[macro], f"{macro} is {orient}, {ORIENTATION[macro]} wanted")
        for side, distance in (("west", box[0] - x0), ("south", box[1] - y0), ("east", x1 - box[2]), ("north", y1 - box[3])):
            check.expect(distance >= 0 and (distance < 0.01 or distance >= MACRO_EDGE),
                         f"{macro} {distance:.1f} um from the core's {side} edge")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y)
            check.expect(gap >= MACRO_GAP, f"{names[first]} and {names[second]} {gap:.1f} um apart")
    if len(boxes) == len(ORIENTATION):
        middle = (y0 + y1) / 2
        ring_top = max(boxes[f"u_ring_bank{n}"][3] for n in range(4))
        store_bottom = min(boxes[f"u_store_bank{n}"][1] for n in range(4))
        store_top = max(boxes[f"u_store_bank{n}"][3] for n in range(4))
        check.expect(ring_top < store_bottom, "ring row is not below the store row")
        check.expect(store_top <= middle + (y1 - y0) * 0.1, "store row reaches far into the north half")
        twiddle = boxes["u_twiddle_ram"]
        center = (x0 + x1) / 2
        check.expect(twiddle[1] >= store_top and abs((twiddle[0] + twiddle[2]) / 2 - center) < 60,
                     "twiddle RAM is not above the store row's centre")
    return boxes


def check_keepouts(design, check, boxes):
    crowded = []
    for name, (master, status, x, y, orient) in design.components.items():
        if design.classes.get(master, "").startswith("BLOCK") or master not in design.sizes:
            continue
        cell = design.box(name)
        for macro, box in boxes.items():
            if cell[0] < box[2] + HALO and box[0] - HALO < cell[2] and cell[1] < box[3] + HALO and box[1] - HALO < cell[3]:
                crowded.append(f"{name} in the halo of {macro}")
    check.expect(not crowded, f"{len(crowded)} cells inside macro halos, first {crowded[:1]}")
    soft = sum(1 for is_soft, _ in design.blockages if is_soft)
    check.expect(soft >= 12, f"{soft} soft blockages over the gaps' mouths, 12 wanted")


def check_reach(design, check, chains):
    if "core_clk" not in design.pins:
        check.expect(False, "no core_clk pin")
        return
    _, px, py = design.pins["core_clk"]
    far = []
    for index, domain, name in chains:
        if "core" not in domain or name not in design.components:
            continue
        _, _, x, y, _ = design.components[name]
        reach = PORT_REGISTER_REACH if PORT_REGISTERS.match(name.replace("\\", "")) else CLOCK_REACH
        if abs(x - px) + abs(y - py) > reach:
            far.append(name)
    check.expect(not far, f"{len(far)} core_clk flops beyond their reach of the clock pin, first {far[:1]}")


def check_pins(design, check, boxes):
    x0, y0, x1, y1 = design.die
    center = (x0 + x1) / 2
    ring_top = max((box[3] for macro, box in boxes.items() if macro.startswith("u_ring")), default=y0)
    store_bottom = min((box[1] for macro, box in boxes.items() if macro.startswith("u_store")), default=y1)

    def side(x, y):
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)

    rules = [
        (r"tuner_", "west", lambda x, y: ring_top <= y <= store_bottom, "at the channel"),
        (r"(audio_|blend_)", "east", lambda x, y: ring_top <= y <= store_bottom, "at the channel"),
        (r"host_", "south", lambda x, y: True, ""),
        (r"(core_clk|core_rst_n)$", "south", lambda x, y: abs(x - center) <= 50, "in the middle"),
        (r"scan_", "south", lambda x, y: abs(x - center) <= 250, "beside core_clk"),
    ]
    for name, (layer, x, y) in design.pins.items():
        if name in ("VPWR", "VGND"):
            check.expect(layer == SUPPLY_PIN_LAYER, f"supply pin {name} on {layer}")
            continue
        for pattern, wanted, where, words in rules:
            if re.match(pattern, name):
                check.expect(side(x, y) == wanted and where(x, y), f"pin {name} is not on the {wanted} edge {words}".rstrip())
                break
        else:
            check.expect(False, f"pin {name} has no side rule")


def check_pin_table(design, check, path):
    table = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, _, layer, *box = line.split()
        table[name] = (layer, *(int(value) for value in box))
    signal = {name: shape for name, shape in design.pin_shapes.items() if name not in ("VPWR", "VGND")}
    moved = sorted(name for name in table if signal.get(name) != table[name])
    extra = sorted(set(signal) - set(table))
    for name in moved[:5]:
        check.expect(False, f"pin {name} is {signal.get(name, 'missing')}, the pin table has {table[name]}")
    check.expect(not moved, f"{len(moved)} pins differ from the pin table")
    check.expect(not extra, f"{len(extra)} pins are not in the pin table, first {extra[:1]}")
    check.expect(len(table) == 129, f"the pin table holds {len(table)} pins, 129 expected")


def check_chains(design, check, chains):
    loads = {}
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
            drivers[(inst, pin)] = net
    masters = {name: values[0] for name, values in design.components.items()}
    domains = {name: domain for _, domain, name in chains}
    # Spare flops have their clock tied and belong to no chain.
    scan_flops = {name for name, master in masters.items()
                  if master.startswith("sky130_fd_sc_hd__sdf") and not name.startswith("spare_")}
    stitched = set()
    def next_stops(net):
        """Scan inputs and the chain's end that a net reaches, through buffers and inverter pairs."""
        stops, ends, waiting, seen = [], False, [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                master = masters.get(inst, "")
                if pin == "SCD" and master.startswith("sky130_fd_sc_hd__sdf"):
                    stops.append(inst)
                elif pin == "A" and re.search(r"__(clk)?(buf|inv|bufinv|bufbuf|dly)", master):
                    waiting.append(drivers.get((inst, "Y" if "inv" in master else "X")))
                elif pin == "B" and "u_scan_out_gate" in inst:
                    ends = True
        return stops, ends

    for index in range(CHAINS):
        net = drivers.get(("PIN", f"scan_in[{index}]"))
        flops = []
        ended = False
        while len(flops) <= len(scan_flops):
            stops, ended = next_stops(net)
            if ended or len(stops) != 1:
                break
            flops.append(stops[0])
            net = drivers.get((stops[0], "Q"))
        check.expect(ended and flops, f"chain {index} does not run from scan_in to scan_out")
        if not flops:
            continue
        stitched.update(flops)
        chain_domains = {domains.get(flop, "unknown") for flop in flops}
        check.expect(len(chain_domains) == 1, f"chain {index} mixes clock domains {sorted(chain_domains)}")
        last = flops[-1]
        check.expect(not re.search(r"u_(sync|reset)_[^.]*\.first", last), f"chain {index} ends on a synchronizer's first flop {last}")
    missing = scan_flops - stitched
    check.expect(not missing, f"{len(missing)} scan flops on no chain, first {sorted(missing)[:1]}")


def check_layers(design, check, settings):
    text = "\n".join(Path(path).read_text() for path in sorted(glob.glob(os.path.join(settings, "*.tcl"))))
    found = re.findall(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", text)
    check.expect(bool(found), "the flow sets no signal routing layers")
    for low, high in found:
        check.expect(LAYERS.index(high) <= LAYERS.index(TOP_SIGNAL_LAYER), f"signal routing up to {high}")
    above = sorted(layer for layer in design.wire_layers if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER))
    check.expect(not above, f"signal wires on {above}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--floorplan")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", default="flow")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--pins", help="pin table that every signal pin must equal")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/lef"
    lefs = args.lef or [platform / "sky130_fd_sc_hd_merged.lef", *sorted(kit.glob("sky130_sram_*.lef"))]
    design = Design(args.placed, lefs)
    floorplan = Design(args.floorplan, lefs) if args.floorplan else None
    chains = [line.split("\t") for line in Path(args.chains).read_text().splitlines() if line.strip()]

    check = Check()
    utilization = check_outline(design, check, floorplan)
    macros = macro_instances(design)
    boxes = check_macros(design, check, macros)
    check_keepouts(design, check, boxes)
    check_reach(design, check, chains)
    check_pins(design, check, boxes)
    if args.pins:
        check_pin_table(design, check, args.pins)
    check_chains(design, check, chains)
    check_layers(design, check, args.settings)

    x0, y0, x1, y1 = design.core
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, placed utilization {utilization:.3f}")
    for text in check.failed:
        print(f"FAIL {text}")
    print(f"check_floorplan: {check.passed} passed, {len(check.failed)} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
