#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
EQUAL, DIFFERENT, UNDECIDED = 0, 1, 2
BMC_FRAMES = 40
BMC_SECONDS = 30

# PROOF MODELS
# Each SRAM becomes a box whose pins are ports of the proof. Address and data count only while the
# port is selected, and both designs share the read data as one free input. This holds because a
# macro's read data depends on nothing but the operations of its selected cycles, which the proof
# compares.
RAM_MODEL = """
module {name} (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);
  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [{top}:0] addr0;
  input [31:0] din0;
  output [31:0] dout0;
  input clk1;
  input csb1;
  input [{top}:0] addr1;
  output [31:0] dout1;
  wire write0 = !csb0 && !web0;
  (* keep *) proof_pins_{name} u_pins (
    .select0 (!csb0),
    .write0  (write0),
    .mask0   (write0 ? wmask0 : 4'd0),
    .addr0   (csb0 ? {width}'d0 : addr0),
    .data0   (write0 ? din0 : 32'd0),
    .dout0   (dout0),
    .select1 (!csb1),
    .addr1   (csb1 ? {width}'d0 : addr1),
    .dout1   (dout1)
  );
endmodule

(* blackbox *)
module proof_pins_{name} (select0, write0, mask0, addr0, data0, dout0, select1, addr1, dout1);
  input select0;
  input write0;
  input [3:0] mask0;
  input [{top}:0] addr0;
  input [31:0] data0;
  output [31:0] dout0;
  input select1;
  input [{top}:0] addr1;
  output [31:0] dout1;
endmodule
"""

CELL_MODELS = """
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule

module sky130_fd_sc_hd__and2_1 (input A, input B, output X);
  assign X = A & B;
endmodule

module sky130_fd_sc_hd__mux2_8 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
"""

RAMS = {"sky130_sram_2kbyte_1rw1r_32x512_8": 9, "sky130_sram_1kbyte_1rw1r_32x256_8": 8}
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_4"
FLOPS = ("$dff", "$adff", "$aldff")


class Undecided(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise Undecided(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise Undecided(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Undecided(f"{command[0]} exited {result.returncode}, see {log}")


# EDIT
def edit_source(proof, change, work):
    source = os.path.join(ROOT, proof["file"])
    with open(source) as handle:
        lines = handle.readlines()
    line = change["line"]
    if not 1 <= line <= len(lines) or lines[line - 1].count(change["text"]) != 1:
        raise Undecided(f"{proof['file']}:{line} does not hold '{change['text']}' exactly once")
    lines[line - 1] = lines[line - 1].replace(change["text"], change["with"])
    edited = os.path.join(work, "edited", os.path.basename(source))
    os.makedirs(os.path.dirname(edited), exist_ok=True)
    with open(edited, "w") as handle:
        handle.writelines(lines)
    return edited


# ELABORATION
def elaborate(proof, files, side, work):
    top = proof["module"]
    script = os.path.join(work, f"{side}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv {work}/models.v\n")
        handle.write(f"read_slang --top {top} --ignore-timing --ignore-assertions --compat vcs "
                     f"-I{ROOT}/rtl {' '.join(files)}\n")
        handle.write(f"hierarchy -top {top}\nsetattr -mod -unset keep_hierarchy\n")
        handle.write("proc\nflatten\nopt_clean\nmemory -nomap\nmemory_map\nopt_clean\ndffunmap\n")
        handle.write("select -assert-none t:$mem* t:$dlatch* t:$sr* t:$dffsr* t:$_DLATCH*\n")
        handle.write(f"write_json {work}/{side}.json\n")
    run(["yosys", "-q", "-l", os.path.join(work, f"{side}.log"), "-s", script],
        os.path.join(work, f"{side}.out"), 600)
    ungate_clocks(os.path.join(work, f"{side}.json"), top)


def ungate_clocks(path, top):
    """Moves flops behind a latch clock gate to the gate's clock, with GATE | SCE as their enable.

    The latch is open while the clock is low, so at a rising edge it passes the enable of just
    before that edge, which is what a clock enable samples. The proof steps all flops together, so
    with more than one clock each clock's flops also wait for a free input of their own, its tick,
    which covers every order of edges of unrelated clocks.
    """
    with open(path) as handle:
        netlist = json.load(handle)
    module = netlist["modules"][top]
    cells = module["cells"]
    used = [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    next_bit = 1 + max(bit for bit in used + [1] if isinstance(bit, int))

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != CLOCK_GATE:
            continue
        connections = cell["connections"]
        cells[name + "_enable_or"] = {
            "hide_name": 0, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["GATE"], "B": connections["SCE"], "Y": [next_bit]},
        }
        module["netnames"][name + "_enable"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        gates[connections["GCLK"][0]] = (connections["CLK"][0], next_bit)
        next_bit += 1
        del cells[name]
    if any(root in gates for root, _ in gates.values()):
        raise Undecided("a clock gate behind another clock gate")

    clocks = {}
    for name, cell in cells.items():
        if cell["type"] in ("$dffe", "$adffe", "$aldffe"):
            raise Undecided(f"{name} is a {cell['type']} before the clock gates are moved")
        if cell["type"] not in FLOPS:
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            raise Undecided(f"{name} takes the falling edge")
        clock = cell["connections"]["CLK"][0]
        if clock in gates:
            clock, enable = gates[clock]
            add_enable(cell, enable)
            cell["connections"]["CLK"] = [clock]
        clocks.setdefault(clock, []).append(cell)

    if len(clocks) > 1:
        names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0] not in module["ports"], len(item[0]))):
            if len(net["bits"]) == 1:
                names.setdefault(net["bits"][0], name)
        for clock, flops in clocks.items():
            if clock not in names:
                raise Undecided(f"a clock of {top} has no name")
            tick = next_bit
            next_bit += 1
            module["ports"][f"tick_{names[clock]}"] = {"direction": "input", "bits": [tick]}
            module["netnames"][f"tick_{names[clock]}"] = {"hide_name": 0, "bits": [tick], "attributes": {}}
            for index, cell in enumerate(flops):
                if "EN" in cell["connections"]:
                    both = next_bit
                    next_bit += 1
                    cells[f"tick_{names[clock]}_and{index}"] = {
                        "hide_name": 0, "type": "$and", "attributes": {},
                        "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1",
                                       "Y_WIDTH": "1"},
                        "port_directions": {"A": "input", "B": "input", "Y": "output"},
                        "connections": {"A": cell["connections"]["EN"], "B": [tick], "Y": [both]},
                    }
                    cell["connections"]["EN"] = [both]
                else:
                    add_enable(cell, tick)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if port != "CLK" and cell["port_directions"].get(port) == "input" \
                    and any(bit in gates or bit in clocks for bit in bits):
                raise Undecided(f"a clock reaches {name}.{port}")
    for name, port in module["ports"].items():
        if any(bit in gates for bit in port["bits"]):
            raise Undecided(f"a gated clock leaves through {name}")
    with open(path, "w") as handle:
        json.dump(netlist, handle)


def add_enable(cell, enable):
    cell["type"] += "e"
    cell["parameters"]["EN_POLARITY"] = "1"
    cell["port_directions"]["EN"] = "input"
    cell["connections"]["EN"] = [enable]


# REACH OF THE EDIT
def cell_bits(cell, direction):
    return [bit for port, bits in cell["connections"].items()
            if cell["port_directions"].get(port) == direction for bit in bits if isinstance(bit, int)]


def cone(module, start, forward):
    """Bits reached from start through every cell but the SRAM boxes, which the proof cuts."""
    source, target = ("input", "output") if forward else ("output", "input")
    readers = {}
    for cell in module["cells"].values():
        if not cell["type"].startswith("proof_pins_"):
            for bit in cell_bits(cell, source):
                readers.setdefault(bit, []).append(cell)
    reached = set(start)
    pending = list(start)
    while pending:
        for cell in readers.pop(pending.pop(), []):
            for bit in cell_bits(cell, target):
                if bit not in reached:
                    reached.add(bit)
                    pending.append(bit)
    return reached


def named_bits(module, patterns):
    bits = set()
    for pattern in patterns:
        nets = [net for name, net in module["netnames"].items() if fnmatch.fnmatchcase(name, pattern)]
        if not nets:
            raise Undecided(f"no signal {pattern}")
        bits.update(bit for net in nets for bit in net["bits"] if isinstance(bit, int))
    return bits


def line_bits(module, path, line):
    """Outputs of the cells that Yosys gives the edited line as their source."""
    place = re.compile(rf"(^|\|)[^|]*{re.escape(os.path.basename(path))}:{line}\.")
    return {bit for cell in module["cells"].values() if place.search(cell["attributes"].get("src", ""))
            for bit in cell_bits(cell, "output")}


def compared_outputs(proof, edits, work):
    """Outputs, the SRAM pins among them, that the edit can reach. The others are the same logic.

    A cut signal must lie outside that reach, so that it is the same in both designs and one free
    input can stand for it.
    """
    with open(os.path.join(work, "gold.json")) as handle:
        module = json.load(handle)["modules"][proof["module"]]
    outputs = {name: port["bits"] for name, port in module["ports"].items() if port["direction"] == "output"}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("proof_pins_"):
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    outputs[f"{name}.{port}"] = bits
    start = named_bits(module, proof.get("registers", []))
    for change in edits:
        start |= line_bits(module, proof["file"], change["line"])
    if not proof.get("registers"):
        reach = None
    else:
        reach = cone(module, start, forward=True)
    cuts = named_bits(module, proof.get("cut", []))
    if cuts and (reach is None or cone(module, cuts, forward=False) & reach):
        raise Undecided("a cut signal depends on the edit")
    return sorted(name for name, bits in outputs.items() if reach is None or reach.intersection(bits))


# MITER
AIG_STEPS = """async2sync
opt -fast -nodffe -nosdff
techmap
dffunmap
setundef -undriven -init -zero
aigmap
opt_clean
select -assert-none t:* t:$_AND_ t:$_NOT_ %u t:$_DFF_P_ %u t:$scopeinfo %u t:$anyseq %u %d
stat
"""


def ports(path, direction):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*wire (?:width (\d+) )?(?:offset \d+ )?{direction} \d+ (\S+)", line)
            if match:
                found[match.group(2)] = int(match.group(1) or 1)
    return found


def escaped(name):
    return "\\" + name + " "


def build_miter(proof, edits, work):
    top = proof["module"]
    compared = compared_outputs(proof, edits, work)
    if not compared:
        raise Undecided("the edit reaches no output")
    invariant = proof.get("invariant")
    signals = invariant["signals"] if invariant else []
    script = os.path.join(work, "sides.ys")
    with open(script, "w") as handle:
        for side in ("gold", "gate"):
            handle.write(f"design -reset\nread_json {work}/{side}.json\nhierarchy -top {top}\n")
            handle.write("expose -evert t:proof_pins_*\n")
            for cut in proof.get("cut", []):
                handle.write(f"expose -input w:{cut}\n")
            kept = " ".join(f"w:{name}" for name in compared + signals) + " %u" * (len(compared) + len(signals) - 1)
            for signal in signals:
                handle.write(f"expose w:{signal}\n")
            handle.write(f"delete -port o:* {kept} %d\nopt_clean\n")
            handle.write(f"tee -q -o {work}/{side}.outputs select -list o:*\n")
            handle.write(f"select -assert-none t:proof_pins_* t:{CLOCK_GATE}\n")
            handle.write(f"rename {top} {side}\nwrite_rtlil {work}/{side}.il\n")
    run(["yosys", "-q", "-l", os.path.join(work, "sides.log"), "-s", script],
        os.path.join(work, "sides.out"), 600)

    # An input that one design no longer reads is added to it, so that both have one interface.
    inputs = {side: ports(os.path.join(work, f"{side}.il"), "input") for side in ("gold", "gate")}
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as handle:
        handle.write(f"read_rtlil {work}/gold.il\nread_rtlil {work}/gate.il\n")
        for side, other in (("gold", "gate"), ("gate", "gold")):
            for name, width in sorted(inputs[other].items()):
                if name not in inputs[side]:
                    handle.write(f"add -input {name} {width} {side}\n")
        if invariant:
            handle.write("miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter\n")
            handle.write(f"read_verilog -sv {write_invariant(invariant, work)}\n")
            handle.write("hierarchy -top proof\nproc\nflatten\nsetundef -undriven -anyseq\n")
        else:
            handle.write("miter -equiv -flatten -ignore_gold_x gold gate miter\nhierarchy -top miter\n")
        handle.write(AIG_STEPS + f"write_aiger -zinit {work}/miter.aig\n")
    run(["yosys", "-q", "-l", os.path.join(work, "miter.log"), "-s", script],
        os.path.join(work, "miter.out"), 1200)


def write_invariant(invariant, work):
    """Proof top that counts a difference only while the invariant has held in every cycle so far.

    The invariant is a Verilog expression over named signals of the unedited design, and a
    separate proof of the unedited design alone must show that it always holds.
    """
    widths = ports(os.path.join(work, "gold.il"), "output")
    declared = ""
    for signal in invariant["signals"]:
        width = widths.get("\\" + signal)
        if width is None:
            raise Undecided(f"no signal {signal} for the invariant")
        declared += f"  wire [{width - 1}:0] {escaped(signal)};\n"
    miter_ports = "".join(f", .{escaped('gold_' + signal)}({escaped(signal)})" for signal in invariant["signals"])
    gold_ports = ", ".join(f".{escaped(signal)}({escaped(signal)})" for signal in invariant["signals"])
    path = os.path.join(work, "invariant.sv")
    with open(path, "w") as handle:
        handle.write(f"""module proof (input proof_step, output proof_bad);
{declared}  wire proof_trigger;
  reg proof_broken = 1'b0;
  wire proof_holds = {invariant["holds"]};
  miter u_miter (.trigger(proof_trigger){miter_ports});
  always @(posedge proof_step) proof_broken <= proof_broken | !proof_holds;
  assign proof_bad = proof_trigger & proof_holds & !proof_broken;
endmodule

module proof_lemma (output proof_bad);
{declared}  gold u_gold ({gold_ports});
  assign proof_bad = !({invariant["holds"]});
endmodule
""")
    script = os.path.join(work, "lemma.ys")
    with open(script, "w") as handle:
        handle.write(f"read_rtlil {work}/gold.il\nread_verilog -sv {path}\n")
        handle.write("hierarchy -top proof_lemma\nproc\nflatten\nsetundef -undriven -anyseq\n")
        handle.write(AIG_STEPS + f"write_aiger -zinit {work}/lemma.aig\n")
    run(["yosys", "-q", "-l", os.path.join(work, "lemma.log"), "-s", script],
        os.path.join(work, "lemma.out"), 600)
    return path


# MODEL CHECK
# Signal correspondence merges what both designs share, a bounded search looks for a short
# difference, and property-directed reachability decides the rest.
def model_check(aig, log, seconds):
    commands = (f"read_aiger {aig}; print_stats; &get; &scorr; &scorr; &put; print_stats; "
                f"bmc3 -F {BMC_FRAMES} -T {BMC_SECONDS}; pdr -T {seconds}")
    run(["yosys-abc", "-c", commands], log, seconds + BMC_SECONDS + 300)
    with open(log) as handle:
        text = handle.read()
    frame = re.search(r"Output 0 of miter \S+ was asserted in frame (\d+)", text)
    if frame:
        return DIFFERENT, int(frame.group(1))
    if "Property proved" in text:
        return EQUAL, None
    raise Undecided(f"no verdict in {seconds} s, see {log}")


def check(work, seconds):
    lemma = os.path.join(work, "lemma.aig")
    if os.path.exists(lemma):
        verdict, cycle = model_check(lemma, os.path.join(work, "lemma.log.abc"), seconds)
        if verdict != EQUAL:
            raise Undecided(f"the invariant fails in cycle {cycle}")
    verdict, cycle = model_check(os.path.join(work, "miter.aig"), os.path.join(work, "abc.log"), seconds)
    if verdict == DIFFERENT:
        return DIFFERENT, f"outputs differ in cycle {cycle} from a start of zeros"
    return EQUAL, "no output differs from any start of zeros under any inputs"


def main():
    parser = argparse.ArgumentParser(description="Proves that a mutant changes no output of its module.")
    parser.add_argument("name", help="a proof of the table")
    parser.add_argument("--fault", action="store_true", help="check the real fault of the proof instead")
    parser.add_argument("--seconds", type=int, default=600, help="time for the model checker")
    parser.add_argument("--table", default=os.path.join(ROOT, "tests", "mutants", "proofs.toml"),
                        help="file of proofs")
    args = parser.parse_args()
    kind = "fault" if args.fault else "mutant"

    # A crash is never a verdict, so every error below leaves the proof undecided.
    try:
        with open(args.table, "rb") as handle:
            proofs = tomllib.load(handle)
        if args.name not in proofs:
            raise Undecided("no such proof")
        proof = proofs[args.name]
        work = os.path.join(ROOT, "build", "mutant_proofs", f"{args.name}_{kind}")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        with open(os.path.join(ROOT, "design.json")) as handle:
            files = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
        files += [os.path.join(ROOT, path) for path in proof.get("files", [])]
        with open(os.path.join(work, "models.v"), "w") as handle:
            handle.write(CELL_MODELS)
            for name, width in RAMS.items():
                handle.write(RAM_MODEL.format(name=name, width=width, top=width - 1))
        edited = edit_source(proof, proof[kind], work)
        target = os.path.join(ROOT, proof["file"])
        elaborate(proof, files, "gold", work)
        elaborate(proof, [edited if path == target else path for path in files], "gate", work)
        build_miter(proof, [proof["mutant"], proof["fault"]], work)
        verdict, detail = check(work, args.seconds)
    except Undecided as reason:
        print(f"{args.name} {kind}: UNDECIDED, {reason}")
        return UNDECIDED
    except Exception as error:
        print(f"{args.name} {kind}: UNDECIDED, {type(error).__name__}: {error}")
        return UNDECIDED
    print(f"{args.name} {kind}: {'EQUAL' if verdict == EQUAL else 'DIFFERENT'}, {detail}")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
