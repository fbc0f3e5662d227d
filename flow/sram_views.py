#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Gate area given to every signal input, so that the antenna repair protects nets into the macros
ANTENNA_GATE_AREA = 0.06


# Slew held at every data and control input. The kit characterizes these pins to 0.04 ns only, which
# no driver meets at ss, so the port registers beside the pins are repaired to a slew they reach.
INPUT_SLEW = 0.3
LIMITED_GROUPS = ["addr0", "wmask0", "addr1"]
OPEN_GROUPS = ["din0", "csb0", "web0", "csb1"]


def liberty_with_input_slew(text):
    text = re.sub(r"^(\s*max_transition\s*:\s*)0\.04(\s*;)", rf"\g<1>{INPUT_SLEW}\2", text, flags=re.M)
    for group in OPEN_GROUPS:
        text, count = re.subn(
            rf"^([ \t]*)((?:bus|pin)\({group}\)[ \t]*\{{[ \t]*\n)",
            rf"\1\2\1    max_transition : {INPUT_SLEW};\n",
            text, flags=re.M)
        if count != 1:
            raise SystemExit(f"{group}: found {count} times in the kit's Liberty")
    return text


def lef_with_antenna(text):
    lines = []
    pin = None
    for line in text.splitlines():
        lines.append(line)
        found = re.match(r"\s*PIN\s+(\S+)", line)
        if found:
            pin = found.group(1)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;")
            pin = None
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
    args.out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        liberty = (kit / "lib" / f"{macro}_TT_1p8V_25C.lib").read_text()
        held = liberty_with_input_slew(liberty)
        if len(re.findall(rf"max_transition\s*:\s*{INPUT_SLEW}\s*;", held)) != len(LIMITED_GROUPS) + len(OPEN_GROUPS):
            raise SystemExit(f"{macro}: not every input group holds {INPUT_SLEW} ns in the Liberty copy")
        if re.search(r"max_transition\s*:\s*0\.04", held):
            raise SystemExit(f"{macro}: a 0.04 ns pin limit is left in the Liberty copy")
        (args.out / f"{macro}_TT_1p8V_25C.lib").write_text(held)

        lef = (kit / "lef" / f"{macro}.lef").read_text()
        protected = lef_with_antenna(lef)
        inputs = lef.count("DIRECTION INPUT")
        if protected.count("ANTENNAGATEAREA") != inputs or inputs == 0:
            raise SystemExit(f"{macro}: antenna area not added to every input")
        (args.out / f"{macro}.lef").write_text(protected)


if __name__ == "__main__":
    main()
