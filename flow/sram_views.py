#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Gate area given to every signal input, so that the antenna repair protects nets into the macros
ANTENNA_GATE_AREA = 0.06


def liberty_without_pin_slew(text):
    # The kit sets 0.04 ns on address, mask and data inputs, which no driver meets at ss. The library default
    # (0.5 ns) and the constraints' own limit then apply.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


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
        stripped = liberty_without_pin_slew(liberty)
        if stripped.count("max_transition") != liberty.count("max_transition") - 3:
            raise SystemExit(f"{macro}: expected three 0.04 ns pin limits in the kit's Liberty")
        (args.out / f"{macro}_TT_1p8V_25C.lib").write_text(stripped)

        lef = (kit / "lef" / f"{macro}.lef").read_text()
        protected = lef_with_antenna(lef)
        inputs = lef.count("DIRECTION INPUT")
        if protected.count("ANTENNAGATEAREA") != inputs or inputs == 0:
            raise SystemExit(f"{macro}: antenna area not added to every input")
        (args.out / f"{macro}.lef").write_text(protected)


if __name__ == "__main__":
    main()
