import argparse
import pathlib

CELL = "sky130_fd_sc_hd__"

PORTS = [
    ("input", "core_clk", 1), ("input", "core_rst_n", 1),
    ("input", "tuner_clk", 1), ("input", "tuner_rst_n", 1),
    ("input", "tuner_i", 1), ("input", "tuner_q", 1), ("input", "tuner_sync", 1),
    ("input", "host_in_data", 32), ("input", "host_in_valid", 1), ("output", "host_in_ready", 1),
    ("output", "host_out_data", 32), ("output", "host_out_valid", 1), ("input", "host_out_ready", 1),
    ("input", "audio_clk", 1), ("input", "audio_rst_n", 1),
    ("output", "blend_quality", 16), ("output", "blend_valid", 1),
    ("input", "scan_clk", 1), ("input", "scan_mode", 1), ("input", "scan_en", 1),
    ("input", "scan_in", 16), ("output", "scan_out", 16),
]

# Chain plan: (domain, flop cells). Chain 13 crosses from the core into the tuner domain through a
# lockup latch, and chain 15 ends on a falling-edge flop, as the stitcher places them.
CHAINS = [
    ("core", ["sdfrtp"] * 2 + ["sdfxtp"]),
    ("core", ["sdfrtp", "sdfstp", "sdfxtp", "sdfrtp"]),
    ("core", ["sdfxtp"] * 5),
    ("gated", ["sdfrtp", "sdfxtp"]),
    ("gated", ["sdfrtp"] * 6),
    ("gated", ["sdfbbp", "sdfrtp", "sdfxtp"]),
    ("core", ["sdfxtp"] * 7),
    ("core", ["sdfrtp"]),
    ("core", ["sdfstp", "sdfrtp", "sdfxtp", "sdfxtp"]),
    ("core", ["sdfrtp"] * 8),
    ("core", ["sdfxtp", "sdfrtp"]),
    ("gated", ["sdfrtp"] * 3),
    ("core", ["sdfxtp"] * 5),
    ("core+tuner", ["sdfrtp", "sdfrtp", "lockup", "sdfrtp", "sdfxtp"]),
    ("tuner", ["sdfrtp"] * 4),
    ("audio", ["sdfrtp", "sdfrtp", "sdfrtn"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    wires = set()

    def wire(name):
        wires.add(name)
        return name

    def instance(cell, name, pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {CELL}{cell} {name} ({connections});")

    # TIES AND SCAN ENABLE TREE
    instance("conb_1", "tie", {"HI": wire("one"), "LO": wire("zero")})
    instance("buf_4", "scan_en_root", {"A": "scan_en", "X": wire("scan_en_trunk")})
    for leaf in range(2):
        instance("buf_2", f"scan_en_leaf{leaf}", {"A": "scan_en_trunk", "X": wire(f"scan_en_{leaf}")})

    # CLOCK MUXES AND GATE
    roots = {}
    for domain in ("core", "tuner", "audio"):
        roots[domain] = wire(f"{domain}_clk_root")
        instance("mux2_4", f"u_mux_{domain}", {
            "A0": f"{domain}_clk", "A1": "scan_clk", "S": "scan_mode", "X": roots[domain]})
    roots["gated"] = wire("core_clk_gated")
    instance("sdlclkp_4", "u_clock_gate", {
        "CLK": roots["core"], "GATE": wire("gate_enable"), "SCE": "scan_mode", "GCLK": roots["gated"]})

    # RESET SYNCHRONIZER WITH SCAN BYPASS
    # Its two flops are the head of chain 0.
    instance("mux2_1", "u_reset_bypass", {
        "A0": wire("reset_second_n"), "A1": "core_rst_n", "S": "scan_mode", "X": wire("core_reset_n")})
    resets = {"core": "core_reset_n", "gated": "core_reset_n", "tuner": "tuner_rst_n", "audio": "audio_rst_n"}

    # CHAINS
    flop_count = 0
    for index, (domain, cells) in enumerate(CHAINS):
        domains = domain.split("+")
        current = domains[0]
        previous = f"scan_in[{index}]"
        for position, cell in enumerate(cells):
            name = f"chain{index}_flop{position}"
            if cell == "lockup":
                instance("dlxtn_1", f"chain{index}_lockup", {
                    "D": previous, "GATE_N": roots[current], "Q": wire(f"chain{index}_lockup_q")})
                previous = f"chain{index}_lockup_q"
                current = domains[1]
                continue
            q = wire(f"{name}_q")
            if index == 0 and position < 2:
                data = "one" if position == 0 else "chain0_flop0_q"
                reset = "core_rst_n"
            else:
                data = wire(f"{name}_d")
                instance("inv_1", f"{name}_toggle", {"A": q, "Y": data})
                reset = resets[current]
            pins = {"CLK": roots[current], "D": data, "SCD": previous,
                    "SCE": f"scan_en_{flop_count % 2}", "Q": q}
            if cell == "sdfrtp":
                pins["RESET_B"] = reset
            elif cell == "sdfstp":
                pins["SET_B"] = reset
            elif cell == "sdfbbp":
                pins.update({"RESET_B": reset, "SET_B": "one", "Q_N": wire(f"{name}_qn")})
            elif cell == "sdfrtn":
                pins["CLK_N"] = pins.pop("CLK")
                pins["RESET_B"] = reset
            instance(f"{cell}_1", name, pins)
            previous = q
            flop_count += 1
        instance("and2_1", f"u_scan_out_gate{index}", {"A": "scan_mode", "B": previous, "X": f"scan_out[{index}]"})
    # SRAM
    # Both ports run on a port gate that scan mode closes, as in the block.
    instance("sdlclkp_4", "u_sram_clock_gate", {
        "CLK": roots["core"], "GATE": "zero", "SCE": "zero", "GCLK": wire("sram_clk")})
    lines.append("  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (.clk0(sram_clk), .csb0(one), .web0(one), "
                 ".wmask0({4{one}}), .addr0({8{zero}}), .din0({32{zero}}), .dout0(), .clk1(sram_clk), "
                 ".csb1(one), .addr1({8{zero}}), .dout1());")

    # SPARE FLOPS
    # Every input is on the island's tie net and the outputs are open, as the place stage leaves them.
    instance("conb_1", "spare_0_tie_0", {"LO": wire("spare_0_tie_low")})
    for name, cell, clear in (("spare_0_sdfrtp_0", "sdfrtp_1", "RESET_B"), ("spare_0_sdfstp_0", "sdfstp_1", "SET_B")):
        instance(cell, name, {pin: "spare_0_tie_low" for pin in ("CLK", "D", "SCD", "SCE", clear)})

    lines.append("  assign reset_second_n = chain0_flop1_q;")
    lines.append("  assign gate_enable = chain3_flop1_q;")

    # UNUSED OUTPUTS
    for direction, name, width in PORTS:
        if direction == "output" and name != "scan_out":
            for bit in range(width):
                lines.append(f"  assign {name}{f'[{bit}]' if width > 1 else ''} = zero;")

    header = [f"module bsm_top ({', '.join(name for _, name, _ in PORTS)});"]
    for direction, name, width in PORTS:
        header.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    header += [f"  wire {name};" for name in sorted(wires)]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(header + lines + ["endmodule", ""]))
    print(f"{args.output}: {len(CHAINS)} chains, {flop_count} scan flops")


if __name__ == "__main__":
    main()
