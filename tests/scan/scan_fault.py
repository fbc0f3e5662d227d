# Deliberate test fault: rewires the scan data input of one flop, so that the scan check must fail.
import argparse
import pathlib
import re
import sys


def instance_span(text, name):
    match = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"scan_fault: no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end


def scan_data(text, start, end, name):
    match = re.compile(r"\.SCD\s*\(\s*([^()]*?)\s*\)").search(text, start, end)
    if not match:
        sys.exit(f"scan_fault: {name} has no SCD pin")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--kind", choices=["cut", "invert", "short", "macro_clock"], required=True)
    parser.add_argument("--instance", required=True, help="flop whose SCD is rewired, as named in the netlist")
    parser.add_argument("--to", help="for short: flop of another chain whose scan data it takes")
    args = parser.parse_args()

    text = args.netlist.read_text()

    # A macro clock pin taken off its closed port gate and put on the clock root, which scan_clk drives
    # in shift.
    if args.kind == "macro_clock":
        start, end = instance_span(text, args.instance)
        match = re.compile(r"\.clk0\s*\(\s*([^()]*?)\s*\)").search(text, start, end)
        if not match:
            sys.exit(f"scan_fault: {args.instance} has no clk0 pin")
        text = text[:match.start()] + f".clk0({args.to} )" + text[match.end():]
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
        print(f"scan_fault: {args.instance}.clk0 moved from {match.group(1)} to {args.to} in {args.output}")
        return

    start, end = instance_span(text, args.instance)
    pin = scan_data(text, start, end, args.instance)
    original = pin.group(1)

    # A cut leaves the input undriven, and an inversion puts an inverter in
    # front of it.
    wires = []
    cells = []
    if args.kind == "cut":
        net = "scan_fault_open"
        wires.append(f"  wire {net};")
    elif args.kind == "invert":
        net = "scan_fault_inverted"
        wires.append(f"  wire {net};")
        cells.append(f"  sky130_fd_sc_hd__inv_1 scan_fault_inverter (.A({original} ), .Y({net}));")
    else:
        if not args.to:
            sys.exit("scan_fault: short needs --to")
        other_start, other_end = instance_span(text, args.to)
        net = scan_data(text, other_start, other_end, args.to).group(1)
    text = text[:pin.start()] + f".SCD({net} )" + text[pin.end():]

    # New wires go right after the module's port list and new cells at its end.
    module_start = [match.start() for match in re.finditer(r"(?m)^\s*module\s", text[:start])][-1]
    module_end = text.index("endmodule", start)
    text = text[:module_end] + "".join(line + "\n" for line in cells) + text[module_end:]
    header_end = text.index(";", module_start) + 1
    text = text[:header_end] + "".join("\n" + line for line in wires) + text[header_end:]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"scan_fault: {args.kind} at {args.instance}.SCD (was {original}, now {net}) in {args.output}")


if __name__ == "__main__":
    main()
