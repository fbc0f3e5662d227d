#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# The sign-off figure adds this fixed power per SRAM macro to the instance list, which does not hold it
# (Putian-BSM specification, Power).
MACRO_FIXED_MW = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": 5.0,
    "sky130_sram_1kbyte_1rw1r_32x256_8": 3.0,
}
LIVE_CYCLES_PER_SYMBOL = 241920          # core cycles between symbols from the live tuner
TSV_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_PARTS = ("internal", "switching", "leakage", "total")
KINDS = ("macro", "clock", "register", "logic")
LIVE_KINDS = ("macro fixed",) + KINDS
UNIT_COLUMNS = ("macro_fixed_mw", "macro_mw", "clock_mw", "register_mw", "logic_mw", "leakage_mw", "total_mw")
LIVE_COLUMNS = ("workload_mw", "leakage_mw", "clock_set_mw", "data_mw", "live_mw")

# CELLS AND PINS
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "SUM", "COUT", "dout0", "dout1"}
NO_OUTPUT_CELLS = re.compile(r"__(fill|tapvpwrvgnd|tap|decap|diode|fill_diode)_?\d*$|__(fill|decap)")
PHYSICAL_CELLS = re.compile(r"__(fill_\d+|tapvpwrvgnd_\d+|decap_\d+|fill_diode_\d+)$")
REGISTER_CELLS = re.compile(r"dfxtp|dfrtp|dfstp|dfbbp|sdf|edf|dlx|dlr")
CLOCK_GATE_CELLS = re.compile(r"dlclkp")
REGISTER_CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
MACRO_PORTS = (("A", "clk0", "csb0"), ("B", "clk1", "csb1"))
RATE_TOLERANCE = 0.01                    # relative, between an activity and a clock rate


class Fail(Exception):
    pass


def short_cell(cell):
    return cell.split("__")[-1]


def is_macro(cell):
    return cell.startswith("sky130_sram_") or cell in MACRO_FIXED_MW


def is_register(cell):
    return not CLOCK_GATE_CELLS.search(short_cell(cell)) and bool(REGISTER_CELLS.search(short_cell(cell)))


def clean(name):
    return name.replace("\\", "").strip()


def mw(watts):
    return watts * 1e3


# INPUTS

def need(path):
    if not path.is_file():
        raise Fail(f"missing input file {path}")
    return path


def read_instances(path):
    lines = need(path).read_text().splitlines()
    if not lines:
        raise Fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in TSV_COLUMNS if column not in header]
    if missing:
        raise Fail(f"{path}: header lacks column(s) {', '.join(missing)} (has {', '.join(header)})")
    index = {column: header.index(column) for column in TSV_COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            raise Fail(f"{path}:{number}: empty line")
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}: {line[:120]!r}")
        name = clean(fields[index["instance"]])
        cell = fields[index["cell"]].strip()
        if not name or not cell:
            raise Fail(f"{path}:{number}: empty instance or cell name")
        try:
            values = [float(fields[index[column]]) for column in TSV_COLUMNS[2:]]
        except ValueError:
            raise Fail(f"{path}:{number}: a power field does not parse as a number: {line[:120]!r}")
        if not all(math.isfinite(value) for value in values):
            raise Fail(f"{path}:{number}: a power field is not finite: {line[:120]!r}")
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Fail(f"{path}:{number}: total_w {total} is not internal + switching + leakage "
                       f"({internal + switching + leakage}) for {name}")
        if name in rows:
            raise Fail(f"{path}:{number}: instance {name} listed twice")
        rows[name] = {"cell": cell, **dict(zip(POWER_PARTS, values))}
    if not rows:
        raise Fail(f"{path} lists no instance")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}\s*$')


def read_activity(path):
    activity = {}
    code_lines = 0
    depth = 0
    for number, line in enumerate(need(path).read_text().splitlines(), start=1):
        stripped = line.strip()

        # Skip the closing Tcl loop that applies the array, counting its braces.
        if depth > 0 or stripped.startswith("foreach "):
            depth += stripped.count("{") - stripped.count("}")
            code_lines += 1
            if depth < 0:
                raise Fail(f"{path}:{number}: unbalanced braces in the Tcl block")
            continue
        if not stripped or stripped.startswith("#") or stripped.startswith("namespace eval"):
            continue

        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Fail(f"{path}:{number}: line does not parse as an activity: {line[:120]!r}")
        try:
            rate, duty = float(match["rate"]), float(match["duty"])
        except ValueError:
            raise Fail(f"{path}:{number}: activity values do not parse: {line[:120]!r}")
        if not (math.isfinite(rate) and rate >= 0 and 0.0 <= duty <= 1.0):
            raise Fail(f"{path}:{number}: activity out of range (rate {rate}, duty {duty})")
        name = clean(match["name"])
        if name in activity and activity[name] != (rate, duty):
            raise Fail(f"{path}:{number}: {name} has two different activities")
        activity[name] = (rate, duty)
    if depth != 0:
        raise Fail(f"{path}: a Tcl block is not closed at the end of the file")
    if not activity:
        raise Fail(f"{path} holds no activity")
    return activity, code_lines


def read_run_log(path):
    text = need(path).read_text()
    match = re.search(r"(\d+) symbols injected in (\d+) core cycles", text)
    if not match:
        raise Fail(f"{path}: no line '<N> symbols injected in <N> core cycles'")
    symbols, cycles = int(match[1]), int(match[2])
    figure = re.search(r"^FIGURE cycles (\d+)\s*$", text, re.M)
    if figure and int(figure[1]) != cycles:
        raise Fail(f"{path}: FIGURE cycles {figure[1]} disagrees with {cycles} core cycles")
    if symbols <= 0 or cycles <= 0:
        raise Fail(f"{path}: {symbols} symbols in {cycles} cycles cannot give cycles per symbol")
    return {"symbols": symbols, "core_cycles": cycles}


def read_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        raise Fail(f"{path}: not JSON ({error})")
    report = report if isinstance(report, dict) else {}
    found = {}
    figures = report.get("figures")
    if isinstance(figures, dict):
        for key, value in figures.items():
            if "power" in key and isinstance(value, (int, float)):
                found[f"figures.{key}"] = float(value)
    checks = report.get("checks")
    if isinstance(checks, dict):
        for check, body in checks.items():
            for key, value in ((body or {}).get("figures") or {}).items():
                if "power" in key and isinstance(value, dict) and isinstance(value.get("value"), (int, float)):
                    found[f"checks.{check}.figures.{key}.value"] = float(value["value"])
    for key in ("figures.power_mw", "checks.power.figures.power_mw.value"):
        if key in found:
            return found, key, report
    raise Fail(f"{path}: no power figure (looked for figures.power_mw and checks.power.figures.power_mw.value; "
               f"power keys found: {', '.join(sorted(found)) or 'none'})")


# NETLIST

CONSTANT = re.compile(r"\d*'[bhd][0-9a-fA-FxXzZ_]+")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+|\d*'[bhd][0-9a-fA-F]+)")
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


def split_connection(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Fail(f"netlist: unclosed concatenation {expression[:80]!r}")
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression] if expression else []
    return [None if CONSTANT.fullmatch(part) else clean(part) for part in parts]


def read_netlist(path, top):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise Fail(f"{path}: no module")
    chosen = [module for module in modules if clean(module[0]) == top] if top else []
    if not chosen:
        if len(modules) != 1:
            raise Fail(f"{path}: {len(modules)} modules and none named {top!r}")
        chosen = modules

    instances, aliases = {}, []
    header_done = False
    for raw in chosen[0][1].split(";"):
        statement = raw.strip()
        if not statement:
            continue
        if not header_done:
            header_done = True                      # the port list closes the module header
            if statement.endswith(")") and "." not in statement:
                continue
        word = statement.split()[0]
        if word in DECLARATIONS:
            continue
        if word == "assign":
            match = ASSIGN.fullmatch(statement)
            if not match:
                raise Fail(f"{path}: assign the script cannot follow: {statement[:100]!r}")
            aliases.append((clean(match[1]), clean(match[2])))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Fail(f"{path}: statement does not parse: {statement[:120]!r}")
        connections = match[3].strip()
        if connections and not connections.startswith("."):
            raise Fail(f"{path}: positional connections are not supported: {statement[:120]!r}")
        pins = {pin: split_connection(expression) for pin, expression in CONNECTION.findall(connections)}
        name = clean(match[2])
        if name in instances:
            raise Fail(f"{path}: instance {name} appears twice")
        instances[name] = (match[1], pins)
    if not instances:
        raise Fail(f"{path}: no instance in module {chosen[0][0]}")

    # Merge assigned nets
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)
    if parent:
        for _, pins in instances.values():
            for pin in pins:
                pins[pin] = [find(net) if net else net for net in pins[pin]]
    return instances


def net_drivers(netlist):
    driver = {}
    for name, (_, pins) in netlist.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    if net:
                        driver[net] = name
    return driver


# CLASSIFICATION

def rate_of(activity, key, what):
    if key not in activity:
        raise Fail(f"activity.tcl has no activity for {key} ({what})")
    return activity[key][0]


def matches_rate(value, rates):
    return any(rate > 0 and abs(value - rate) <= RATE_TOLERANCE * rate for rate in rates)


def trace_clock_network(netlist, activity, clock_rates):
    # Walk back from every clock pin. Registers, macros and tie cells end the walk in their own kind. Past any other
    # driver the walk takes a clock gate's CLK, a single input, or an input whose activity equals a clock rate, so a
    # test mux's select, an idle scan clock and enable logic stay out.
    driver = net_drivers(netlist)
    frontier = []
    for cell, pins in netlist.values():
        for pin, nets in pins.items():
            if ((is_register(cell) and pin in REGISTER_CLOCK_PINS)
                    or (CLOCK_GATE_CELLS.search(short_cell(cell)) and pin == "CLK")
                    or (is_macro(cell) and pin in ("clk0", "clk1"))):
                frontier.extend(net for net in nets if net)

    clock_cells, register_sources, ports, seen = {}, set(), set(), set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            ports.add(net)
            continue
        name = driver[net]
        cell, pins = netlist[name]
        if is_register(cell) or is_macro(cell):
            register_sources.add(name)
            continue
        if short_cell(cell).startswith("conb"):
            continue
        inputs = [(pin, [connected for connected in nets if connected]) for pin, nets in pins.items()
                  if pin not in OUTPUT_PINS]
        inputs = [(pin, nets) for pin, nets in inputs if nets]
        followed = []
        for pin, nets in inputs:
            key = f"{name}.{pin}"
            if CLOCK_GATE_CELLS.search(short_cell(cell)):
                follow = pin == "CLK"
            else:
                follow = len(inputs) == 1 or matches_rate(
                    rate_of(activity, key, "input of a clock network cell"), clock_rates)
            if follow:
                followed.append(rate_of(activity, key, "input of a clock network cell"))
                frontier.extend(nets)
        clock_cells[name] = max(followed) if followed else 0.0
    return clock_cells, register_sources, ports


def classify(instances, netlist, activity, rates_by_name):
    clock_rates = [rate for rate in rates_by_name.values() if rate > 0]
    traced, register_sources, ports = trace_clock_network(netlist, activity, clock_rates)
    kinds, reasons, clock_input = {}, {}, {}
    for name, row in instances.items():
        cell = row["cell"]
        short = short_cell(cell)
        if is_macro(cell):
            kinds[name] = "macro"
            continue
        if name in traced:
            clock_input[name] = traced[name]

        reason = None
        if name.startswith("clock_"):
            reason = "clock tree cells (clock_*)"
        elif "." not in name and re.search(r"clk_port\d*$", name):
            reason = "clock port buffers (*clk_port*)"
        elif CLOCK_GATE_CELLS.search(short):
            reason = "clock gates (*dlclkp*)"
        elif name in traced and short.startswith("mux"):
            reason = "test clock muxes (found by the trace)"
        elif name in traced:
            clock = clock_label(traced[name], rates_by_name, max(clock_rates) if clock_rates else 0.0)
            reason = f"{clock} tree cells not named clock_* (found by the trace)"

        if reason:
            kinds[name] = "clock"
            reasons[name] = reason
            if name not in clock_input:
                # A clock cell off every traced path (an idle clock, or a tree cell without sinks) takes the
                # activity of its busiest input.
                pins = netlist.get(name, (cell, {}))[1]
                rates = [activity[f"{name}.{pin}"][0] for pin in pins
                         if pin not in OUTPUT_PINS and f"{name}.{pin}" in activity]
                clock_input[name] = max(rates) if rates else 0.0
        elif is_register(cell):
            kinds[name] = "register"
        else:
            kinds[name] = "logic"
    return kinds, reasons, clock_input, register_sources, ports, set(traced)


def unit_of(name, kind):
    if "." in name:
        return name.split(".", 1)[0]
    return "clock network" if kind == "clock" else "top-level buffers and other"


TOP_GROUPS = [
    ("repair buffers (rebuffer*)", ["rebuffer*"]),
    ("hold buffers (hold*)", ["hold*"]),
    ("slew and load buffers (load_slew*, max_cap*)", ["load_slew*", "max_cap*"]),
    ("remapped logic (remap*)", ["remap*"]),
    ("synthesized logic without hierarchy (_N_)", ["_*_"]),
    ("antenna diodes", ["ANTENNA*", "antenna*"]),
    ("antenna buffers (antbuf*)", ["antbuf*"]),
    ("I/O buffers (input*, output*, *_port*)", ["input*", "output*", "*_port*", "port_*"]),
]


def top_group(name, cell):
    if PHYSICAL_CELLS.search(cell):
        return "fill, tap and decap cells"
    for label, patterns in TOP_GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return "other"


def register_group(name):
    base = re.sub(r"\$_[A-Za-z0-9_]*$", "", name)          # u_tracker.history[3][7]$_DFF_P_
    return re.sub(r"(\[\d+\])+$", "", base)                 # u_tracker.history


def clock_label(rate, rates_by_name, core):
    if rate == 0:
        return "stopped"
    for clock, clock_rate in rates_by_name.items():
        if matches_rate(rate, [clock_rate]):
            return clock
    return "gated" if rate < core else "other"


# ANALYSIS

def live_split(name, row, kind, clock_input, register_clock, macro_clock, free_rates):
    # A register on a free clock keeps all its internal power, which slightly overstates it because internal power
    # also holds the energy of D and Q transitions. A clock gate's output switching follows its enable, so it is data.
    internal, switching, leakage = row["internal"], row["switching"], row["leakage"]
    if kind == "clock":
        if not matches_rate(clock_input.get(name, 0.0), free_rates):
            return 0.0, internal + switching, leakage
        if CLOCK_GATE_CELLS.search(short_cell(row["cell"])):
            return internal, switching, leakage
        return internal + switching, 0.0, leakage
    if kind == "register":
        if matches_rate(register_clock[name], free_rates):
            return internal, switching, leakage
        return 0.0, internal + switching, leakage
    if kind == "macro":
        rates = macro_clock[name]
        total_rate = sum(rates)
        free = sum(rate for rate in rates if matches_rate(rate, free_rates))
        share = free / total_rate if total_rate > 0 else 0.0
        return internal * share, internal * (1 - share) + switching, leakage
    return 0.0, internal + switching, leakage


def select_users(netlist, driver, macro, pin):
    nets = [net for net in netlist[macro][1].get(pin, []) if net]
    if not nets:
        raise Fail(f"{macro}.{pin} is not connected in the netlist")
    units, ties, ports, seen = set(), 0, set(), set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            ports.add(net)
            continue
        cell, pins = netlist[source]
        if is_register(cell) or is_macro(cell):
            units.add(unit_of(source, "register"))
        elif short_cell(cell).startswith("conb"):
            ties += 1
        else:
            nets.extend(input_net for input_pin, input_nets in pins.items() if input_pin not in OUTPUT_PINS
                        for input_net in input_nets if input_net)
    if units:
        return ", ".join(sorted(units))
    if ties:
        return "unused"
    return "port " + ", ".join(sorted(ports))


def blank(count="cells"):
    return {count: 0, **dict.fromkeys((f"{part}_mw" for part in POWER_PARTS), 0.0)}


def add(sums, row, count="cells"):
    sums[count] += 1
    for part in POWER_PARTS:
        sums[f"{part}_mw"] += mw(row[part])


def analyse(args):
    run = Path(args.run_dir)
    if not run.is_dir():
        raise Fail(f"no run folder {run}")
    report_figures, report_key, report = read_report(run / "report.json")
    instances = read_instances(run / "power" / "instances.tsv")
    activity, code_lines = read_activity(run / "activity" / "activity.tcl")
    workload = read_run_log(run / "activity" / "run.log")
    netlist_path = Path(args.netlist) if args.netlist else run / "layout" / "final.v"
    netlist = read_netlist(netlist_path, report.get("top"))

    # Match the list to the netlist
    absent = [name for name, row in instances.items()
              if name not in netlist and not PHYSICAL_CELLS.search(row["cell"])]
    if absent:
        raise Fail(f"{len(absent)} listed instances are not in {netlist_path}, e.g. {', '.join(absent[:3])}")
    extra = [name for name in netlist if name not in instances]
    if extra:
        raise Fail(f"{len(extra)} netlist instances have no power in instances.tsv, e.g. {', '.join(extra[:3])}")
    for name, (cell, _) in netlist.items():
        if instances[name]["cell"] != cell:
            raise Fail(f"{name} is {cell} in the netlist but {instances[name]['cell']} in instances.tsv")
    # The router's antenna cure puts in load cells (antload*) whose output stays open, and so are the
    # outputs of unused spare cells.
    no_output = sorted({cell for name, (cell, pins) in netlist.items()
                        if not any(pin in OUTPUT_PINS for pin in pins) and not NO_OUTPUT_CELLS.search(cell)
                        and not name.startswith(("antload", "spare_"))})
    if no_output:
        raise Fail(f"cells with no known output pin (cannot trace through them): {', '.join(no_output[:5])}")

    # Clocks
    clock_names = [clock.strip() for clock in args.clocks.split(",") if clock.strip()]
    if args.core_clock not in clock_names:
        clock_names.insert(0, args.core_clock)
    rates_by_name = {clock: rate_of(activity, clock, "clock port") for clock in clock_names}
    core = rates_by_name[args.core_clock]
    if core <= 0:
        raise Fail(f"{args.core_clock} has no activity")
    free_names = [clock.strip() for clock in args.free_clocks.split(",") if clock.strip()]
    for clock in free_names:
        if clock not in rates_by_name:
            raise Fail(f"free-running clock {clock} is not among --clocks")
    free_rates = [rates_by_name[clock] for clock in free_names]

    kinds, reasons, clock_input, register_sources, clock_ports, traced = classify(instances, netlist, activity,
                                                                                 rates_by_name)

    # SRAM ports
    macro_fixed = dict(MACRO_FIXED_MW)
    for item in args.macro_mw or []:
        cell, _, value = item.partition("=")
        try:
            macro_fixed[cell] = float(value)
        except ValueError:
            raise Fail(f"--macro-mw {item!r}: expected CELL=MW")
    macros = sorted(name for name, kind in kinds.items() if kind == "macro")
    for macro in macros:
        if instances[macro]["cell"] not in macro_fixed:
            raise Fail(f"macro {macro} is {instances[macro]['cell']}, which has no fixed power "
                       "(give --macro-mw CELL=MW)")
    macro_clock = {macro: [rate_of(activity, f"{macro}.{clock_pin}", "SRAM clock pin")
                           for _, clock_pin, _ in MACRO_PORTS] for macro in macros}
    driver = net_drivers(netlist)
    ports = []
    for macro in macros:
        row = instances[macro]
        rates = macro_clock[macro]
        for (label, clock_pin, select_pin), rate in zip(MACRO_PORTS, rates):
            select_rate, select_duty = activity.get(f"{macro}.{select_pin}", (None, None))
            if select_duty is None:
                raise Fail(f"activity.tcl has no activity for {macro}.{select_pin} (SRAM select)")
            share = rate / sum(rates) if sum(rates) > 0 else 0.0
            ports.append({
                "macro": macro, "cell": row["cell"], "port": label, "clock_pin": clock_pin,
                "select_pin": select_pin, "unit": select_users(netlist, driver, macro, select_pin),
                "clock_activity": rate, "clock_ratio": rate / core, "transitions_per_core_cycle": 2 * rate / core,
                "port_duty": 1.0 - select_duty, "select_activity": select_rate,
                "port_clock_share_mw": mw(row["internal"] * share), "macro_access_mw": mw(row["total"]),
                "macro_fixed_mw": macro_fixed[row["cell"]],
            })

    # Register clock pins
    register_clock = {}
    for name, kind in kinds.items():
        if kind != "register":
            continue
        for pin in REGISTER_CLOCK_PINS:
            if f"{name}.{pin}" in activity:
                register_clock[name] = activity[f"{name}.{pin}"][0]
                break
        else:
            raise Fail(f"activity.tcl has no clock pin activity for register {name} ({instances[name]['cell']})")

    # Sums
    list_total = blank()
    spares = blank()
    by_kind = {kind: blank() for kind in KINDS}
    units = defaultdict(lambda: {"cells": 0, **dict.fromkeys(UNIT_COLUMNS, 0.0)})
    top = defaultdict(lambda: {**blank(), "examples": []})
    groups = defaultdict(lambda: {**blank("flops"), "clock_rates": []})
    clock_reasons = defaultdict(lambda: {**blank(), "traced": 0, "names": {}})
    live = {kind: dict.fromkeys(LIVE_COLUMNS[:-1], 0.0) for kind in LIVE_KINDS}
    for name, row in instances.items():
        kind = kinds[name]
        add(list_total, row)
        if clean(name).startswith("spare_"):
            add(spares, row)
        add(by_kind[kind], row)

        unit = unit_of(name, kind)
        unit_sums = units[unit]
        unit_sums["cells"] += 1
        unit_sums[f"{kind}_mw"] += mw(row["total"])
        unit_sums["leakage_mw"] += mw(row["leakage"])
        unit_sums["total_mw"] += mw(row["total"])
        if unit == "top-level buffers and other":
            label = top_group(name, row["cell"])
            add(top[label], row)
            if len(top[label]["examples"]) < 3:
                top[label]["examples"].append(name)

        if kind == "clock":
            rule = clock_reasons[reasons[name]]
            add(rule, row)
            rule["traced"] += name in traced
            prefix = (name.split(".")[0] + ".*" if "." in name
                      else re.sub(r"[\d_]*$", "", re.sub(r"\d.*", "", name)) + "*")
            rule["names"][prefix] = rule["names"].get(prefix, 0) + 1
        if kind == "macro":
            unit_sums["macro_fixed_mw"] += macro_fixed[row["cell"]]
            unit_sums["total_mw"] += macro_fixed[row["cell"]]
        if kind == "register":
            group = groups[register_group(name)]
            add(group, row, "flops")
            group["clock_rates"].append(register_clock[name])

        clock_set, data, leakage = live_split(name, row, kind, clock_input, register_clock, macro_clock, free_rates)
        for column, watts in zip(LIVE_COLUMNS, (row["total"], leakage, clock_set, data)):
            live[kind][column] += mw(watts)
    fixed_total = sum(macro_fixed[instances[macro]["cell"]] for macro in macros)
    live["macro fixed"].update(workload_mw=fixed_total, clock_set_mw=fixed_total)

    # Reconcile with sign-off
    total = list_total["total_mw"] + fixed_total
    signoff = report_figures[report_key]
    difference = total - signoff
    reconciled = abs(difference) <= args.tolerance_mw

    # Live ratio
    cycles_per_symbol = workload["core_cycles"] / workload["symbols"]
    ratio = args.ratio if args.ratio is not None else cycles_per_symbol / args.live_cycles_per_symbol
    for sums in live.values():
        sums["live_mw"] = sums["leakage_mw"] + sums["clock_set_mw"] + ratio * sums["data_mw"]

    # Register groups
    group_rows = []
    for group_name, group in groups.items():
        rates = group.pop("clock_rates")
        group["group"] = group_name
        group["clock_duty_min"] = min(rates) / core
        group["clock_duty_max"] = max(rates) / core
        group["clock"] = "/".join(sorted({clock_label(rate, rates_by_name, core) for rate in rates}))
        group_rows.append(group)
    group_rows.sort(key=lambda group: -group["total_mw"])

    # Clock behind gates or idle
    gated_clock = sum(mw(instances[name]["total"]) for name, kind in kinds.items()
                      if kind == "clock" and not matches_rate(clock_input.get(name, 0.0), free_rates))

    # Cross-check the sign-off groups
    cross = {}
    for key, ours in (("clock_power_mw", by_kind["clock"]["total_mw"]),
                      ("sequential_power_mw", by_kind["register"]["total_mw"]),
                      ("combinational_power_mw", by_kind["logic"]["total_mw"]),
                      ("macro_power_mw", by_kind["macro"]["total_mw"] + fixed_total),
                      ("internal_power_mw", list_total["internal_mw"]),
                      ("switching_power_mw", list_total["switching_mw"]),
                      ("leakage_power_mw", list_total["leakage_mw"])):
        theirs = report_figures.get(f"figures.{key}", report_figures.get(f"checks.power.figures.{key}.value"))
        if theirs is not None:
            cross[key] = {"report_mw": theirs, "ours_mw": ours, "difference_mw": ours - theirs}

    notes = []
    if code_lines:
        notes.append(f"activity.tcl: {code_lines} lines of Tcl code (the loop that applies the activities) skipped")
    if register_sources:
        notes.append(f"{len(register_sources)} clock pins' nets are driven by registers or macros (kept in their kind)")

    return {
        "run_dir": str(run), "netlist": str(netlist_path), "report_key": report_key,
        "report_power_figures_mw": report_figures,
        "workload": {**workload, "cycles_per_symbol": cycles_per_symbol, "core_clock": args.core_clock,
                     "core_clock_activity": core, "core_clock_mhz": core / 2e6,
                     "clock_activities": rates_by_name, "free_running_clocks": free_names},
        "total": {"list": list_total, "spares": spares, "macro_fixed_mw": fixed_total,
                  "macro_fixed": {cell: {"count": count, "mw_each": macro_fixed[cell]} for cell, count
                                  in sorted(Counter(instances[macro]["cell"] for macro in macros).items())},
                  "total_mw": total, "signoff_mw": signoff, "difference_mw": difference,
                  "tolerance_mw": args.tolerance_mw, "reconciled": reconciled},
        "by_kind": by_kind, "by_kind_cross_check": cross,
        "clock_network_by_rule": dict(clock_reasons), "clock_gated_mw": gated_clock,
        "clock_ports_reached": sorted(clock_ports),
        "by_unit": dict(units), "top_level_breakdown": dict(top),
        "sram_ports": ports, "register_groups": group_rows,
        "live": {"ratio": ratio, "ratio_from": "option" if args.ratio is not None else
                 f"{cycles_per_symbol:.1f} workload cycles per symbol / {args.live_cycles_per_symbol} live",
                 "live_cycles_per_symbol": args.live_cycles_per_symbol, "by_kind": live,
                 "workload_total_mw": sum(sums["workload_mw"] for sums in live.values()),
                 "live_total_mw": sum(sums["live_mw"] for sums in live.values())},
        "notes": notes,
    }


# TABLES

KIND_LABELS = {"macro fixed": "macro fixed (specification)", "macro": "macro clock/access (SRAM views)",
               "clock": "clock network", "register": "registers", "logic": "logic (incl. fill/tap/diode)"}


def number(value, places=3):
    return f"{value:.{places}f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def power_columns(sums):
    return [number(sums["internal_mw"]), number(sums["switching_mw"]), number(sums["leakage_mw"], 4),
            number(sums["total_mw"])]


def unit_row(label, sums, share):
    return [label, str(sums["cells"]), *(number(sums[column], 4 if column == "leakage_mw" else 3)
                                         for column in UNIT_COLUMNS), share]


def live_row(label, sums):
    return [label, *(number(sums[column], 4 if column == "leakage_mw" else 3) for column in LIVE_COLUMNS)]


def group_table(title, selected, note=""):
    rows = []
    for group in selected:
        low, high = group["clock_duty_min"], group["clock_duty_max"]
        duty = f"{low:.3f}" if abs(high - low) < 5e-4 else f"{low:.3f}-{high:.3f}"
        rows.append([group["group"], str(group["flops"]), number(group["total_mw"]), number(group["internal_mw"]),
                     number(group["switching_mw"]), duty, group["clock"]])
    return (title, ["Register group", "Flops", "Total mW", "Internal mW", "Switching mW", "Clock duty", "Clock"],
            rows, note)


def tables(result, args):
    out = []

    # Total
    total = result["total"]
    listed = total["list"]
    fixed_rows = [[f"macro fixed: {fixed['count']} x {cell}", "", number(fixed["mw_each"] * fixed["count"])]
                  for cell, fixed in total["macro_fixed"].items()]
    out.append(("1. Total power on the workload (tt)", ["Item", "Cells", "mW"], [
        ["instance list (power/instances.tsv)", str(listed["cells"]), number(listed["total_mw"])],
        ["  of which internal", "", number(listed["internal_mw"])],
        ["  of which switching", "", number(listed["switching_mw"])],
        ["  of which leakage", "", number(listed["leakage_mw"])],
        ["  spare cells (spare_*)", str(total["spares"]["cells"]), number(total["spares"]["total_mw"])],
        ["    of which leakage", "", number(total["spares"]["leakage_mw"], 6)],
        *fixed_rows,
        ["total", "", number(total["total_mw"])],
        [f"sign-off figure (report.json {result['report_key']})", "", number(total["signoff_mw"])],
        ["difference", "", f"{round(total['difference_mw'], 4) + 0.0:+.4f}"],
    ], f"Reconciled within {total['tolerance_mw']} mW." if total["reconciled"] else "NOT RECONCILED"))

    # By kind
    whole = total["total_mw"]
    by_kind = result["by_kind"]
    rows = [[KIND_LABELS["macro fixed"], str(sum(fixed["count"] for fixed in total["macro_fixed"].values())),
             "-", "-", "-", number(total["macro_fixed_mw"]), percent(total["macro_fixed_mw"], whole)]]
    for kind in KINDS:
        sums = by_kind[kind]
        rows.append([KIND_LABELS[kind], str(sums["cells"]), *power_columns(sums), percent(sums["total_mw"], whole)])
    rows.append(["total", str(listed["cells"]), *power_columns({**listed, "total_mw": whole}), "100.0"])
    cross = "; ".join(f"{key} {figures['report_mw']:.3f} (ours {figures['ours_mw']:.3f})"
                      for key, figures in result["by_kind_cross_check"].items()
                      if key.split("_")[0] in ("clock", "sequential", "combinational", "macro"))
    out.append(("2. Power by kind", ["Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                                     "Share %"], rows, f"Sign-off groups in report.json: {cross}." if cross else ""))

    # Clock network by rule
    rules = result["clock_network_by_rule"]
    rows = []
    for rule, sums in sorted(rules.items(), key=lambda item: -item[1]["total_mw"]):
        names = sorted(sums["names"].items(), key=lambda item: -item[1])[:3]
        rows.append([rule, ", ".join(f"{prefix} {count}" for prefix, count in names), str(sums["cells"]),
                     str(sums["traced"]), number(sums["total_mw"])])
    rows.append(["total", "", str(by_kind["clock"]["cells"]), str(sum(sums["traced"] for sums in rules.values())),
                 number(by_kind["clock"]["total_mw"])])
    out.append(("2a. Clock network by the rule that placed each cell",
                ["Rule", "Names", "Cells", "On traced clock paths", "Total mW"], rows,
                "The trace walks back from every clock pin through the cells that carry the clock (see "
                f"trace_clock_network). {result['clock_gated_mw']:.3f} mW of the clock network is behind clock gates "
                "or on an idle clock."))

    # By unit
    units = result["by_unit"]
    last = ("clock network", "top-level buffers and other")
    order = sorted((unit for unit in units if unit not in last), key=lambda unit: -units[unit]["total_mw"])
    order += [unit for unit in last if unit in units]
    rows = [unit_row(unit, units[unit], percent(units[unit]["total_mw"], whole)) for unit in order]
    sums = {column: sum(units[unit][column] for unit in units) for column in ("cells",) + UNIT_COLUMNS}
    rows.append(unit_row("total", sums, "100.0"))
    out.append(("3. Power by unit", ["Unit", "Cells", "Macro fixed", "Macro access", "Clock", "Registers", "Logic",
                                     "of which leakage", "Total mW", "Share %"], rows,
                "Columns are mW and include leakage. A unit's clock column is its own clock gates and test clock "
                "muxes. Synthesized logic kept no hierarchy in its names (_N_), so it is under 'top-level buffers "
                "and other' (table 3a), not in the units' logic."))

    rows = [[label + (f" (e.g. {sums['examples'][0]})" if label == "other" else ""), str(sums["cells"]),
             *power_columns(sums)]
            for label, sums in sorted(result["top_level_breakdown"].items(), key=lambda item: -item[1]["total_mw"])]
    out.append(("3a. Top-level buffers and other, by name",
                ["Cells named", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], rows, ""))

    # SRAM ports
    rows = [[port["macro"], port["port"], port["unit"], f"{port['clock_ratio']:.3f}",
             f"{port['transitions_per_core_cycle']:.2f}", f"{100 * port['port_duty']:.2f}",
             number(port["port_clock_share_mw"]), number(port["macro_access_mw"])] for port in result["sram_ports"]]
    out.append(("4. SRAM ports", ["Macro", "Port", "Used by", "Clock / core_clk", "Clock transitions per cycle",
                                  "Duty %", "Port clock share mW", "Macro access mW"], rows,
                "Port A is clk0/csb0, B is clk1/csb1. Duty = 1 - csb duty (time selected). 'Clock / core_clk' is the "
                "clock pin's activity over core_clk's (1.000 = every core cycle). 'Used by' is the unit of the "
                "registers driving the select. 'Port clock share' splits the macro's internal power by its clock "
                "pins' activity; 'Macro access' is the whole instance's listed power, given on both rows, counted "
                "once. Each macro also has its fixed power (table 2)."))

    # Register groups
    groups = result["register_groups"]
    out.append(group_table(f"5. Register groups, top {args.top} by power", groups[:args.top],
                           f"{len(groups)} groups, {sum(group['flops'] for group in groups)} registers. Clock duty = "
                           "clock pin activity / core_clk activity (1.0 free-running core clock; tuner_clk and "
                           "audio_clk run free at their own lower rate)."))
    if args.groups:
        chosen = [group for group in groups if re.search(args.groups, group["group"])]
        out.append(group_table(f"5b. Register groups matching {args.groups!r}", chosen,
                               f"{len(chosen)} groups." if chosen else "No group matches."))

    # Live estimate
    live = result["live"]
    rows = [live_row(KIND_LABELS[kind], live["by_kind"][kind]) for kind in LIVE_KINDS]
    rows.append(live_row("total", {column: sum(sums[column] for sums in live["by_kind"].values())
                                   for column in LIVE_COLUMNS}))
    out.append((f"6. Live operation: ESTIMATE made by power_breakdown.py, not a sign-off figure "
                f"(ratio {live['ratio']:.4f})",
                ["Kind", "Workload mW", "Leakage (kept)", "Clock-set dyn. (kept)", "Data dyn. (scaled)", "Live mW"],
                rows,
                f"Ratio = {live['ratio_from']}. Live = leakage + clock-set + ratio x data. Clock-set: cells on a free "
                f"clock ({', '.join(result['workload']['free_running_clocks'])}): free-running clock tree cells, "
                "the internal power of registers and clock gates on a free clock (approximation: all of a "
                "register's internal power), the SRAM clock pins on a free clock, and the fixed macro power."))
    return out


def text_table(title, headers, rows, note):
    widths = ([max(len(str(cell)) for cell in column) for column in zip(headers, *rows)] if rows
              else [len(header) for header in headers])
    numeric = [all(re.fullmatch(r"[-+]?[\d.]+(-[\d.]+)?|-|", str(row[index])) for row in rows)
               for index in range(len(headers))]

    def line(row):
        return "  ".join(str(cell).rjust(width) if numeric[index] else str(cell).ljust(width)
                         for index, (cell, width) in enumerate(zip(row, widths))).rstrip()

    lines = [title, "=" * len(title), line(headers), "  ".join("-" * width for width in widths)]
    lines += [line(row) for row in rows]
    if note:
        lines.append(note)
    return "\n".join(lines) + "\n"


def rst_table(title, headers, rows, note):
    def escape(cell):
        text = str(cell)
        if text == "-":
            return "\\-"                            # a lone '-' would read as a transition
        if re.fullmatch(r"[^\s`]*[_$\[*][^\s`]*", text):
            return f"``{text}``"
        return re.sub(r"([*_`|\\])", r"\\\1", text)

    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {escape(row[0])}".rstrip())
        lines += [f"     - {escape(cell)}".rstrip() for cell in row[1:]]
    lines.append("")
    if note:
        lines += [note, ""]
    return "\n".join(lines) + "\n"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Break the block's sign-off power on the workload down by kind, "
                                     "unit, SRAM port and register group.")
    parser.add_argument("run_dir", help="a sign-off run folder (holds power/, activity/, layout/, report.json)")
    parser.add_argument("--netlist", help="the final netlist (default RUN_DIR/layout/final.v)")
    parser.add_argument("--rst", help="write the tables as RST list-tables to this file")
    parser.add_argument("--json", help="write every figure to this JSON file")
    parser.add_argument("--groups", metavar="PATTERN",
                        help="also print the register groups matching this regular expression")
    parser.add_argument("--top", type=int, default=40, help="register groups to print (default 40)")
    parser.add_argument("--ratio", type=float, help="live/workload data activity ratio (default: the workload's "
                        "cycles per symbol from run.log / --live-cycles-per-symbol)")
    parser.add_argument("--live-cycles-per-symbol", type=float, default=LIVE_CYCLES_PER_SYMBOL)
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--clocks", default="core_clk,tuner_clk,audio_clk,scan_clk", help="clock ports")
    parser.add_argument("--free-clocks", default="core_clk,tuner_clk,audio_clk",
                        help="clocks that run free in live operation (their cells' clock power is kept)")
    parser.add_argument("--macro-mw", action="append", metavar="CELL=MW", help="fixed power of a macro cell")
    parser.add_argument("--tolerance-mw", type=float, default=0.1)
    args = parser.parse_args()
    if args.groups:
        try:
            re.compile(args.groups)
        except re.error as error:
            parser.error(f"--groups: {error}")

    try:
        result = analyse(args)
    except Fail as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(2)

    total = result["total"]
    found = result["report_power_figures_mw"]
    print(f"power_breakdown: {result['run_dir']}")
    print(f"report.json power figures found ({len(found)}; the total is checked against {result['report_key']}):")
    for key, value in sorted(found.items()):
        print(f"  {key} = {value:.4f}")
    if not total["reconciled"]:
        # Stop before any table or file, to avoid a breakdown of a total that sign-off does not confirm.
        print(f"power_breakdown: FAIL: the total {total['total_mw']:.3f} mW (list {total['list']['total_mw']:.3f} "
              f"+ fixed macro power {total['macro_fixed_mw']:.3f}) differs from the sign-off figure "
              f"{result['report_key']} = {total['signoff_mw']:.3f} mW by {total['difference_mw']:+.3f} mW "
              f"(tolerance {total['tolerance_mw']} mW)", file=sys.stderr)
        sys.exit(2)

    workload = result["workload"]
    print(f"workload: {workload['symbols']} symbols in {workload['core_cycles']} core cycles "
          f"({workload['cycles_per_symbol']:.1f} a symbol), {workload['core_clock']} "
          f"{workload['core_clock_activity']:.6g} transitions/s ({workload['core_clock_mhz']:.2f} MHz)")
    for note in result["notes"]:
        print(note)
    print()
    all_tables = tables(result, args)
    for table in all_tables:
        print(text_table(*table))
    if args.rst:
        Path(args.rst).write_text("".join(rst_table(*table) for table in all_tables))
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    if args.groups and not any(re.search(args.groups, group["group"]) for group in result["register_groups"]):
        print(f"power_breakdown: no register group matches {args.groups!r}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
