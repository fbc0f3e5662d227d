#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# GDS layer numbers of met1 to met5; pins are datatype 16, drawn metal 20
METALS = [68, 69, 70, 71, 72]
PIN = 16
DRAWING = 20


def kit_paths():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd"
    return pdk, platform


def load_options(platform, views):
    # The technology file's LEF paths would count from the DEF's folder, so the list is given here in
    # full, or the vias of the cells' LEF go missing with only a warning.
    technology = db.Technology()
    technology.load(str(platform / "sky130hd.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [
        str(platform / "lef/sky130_fd_sc_hd.tlef"),
        str(platform / "lef/sky130_fd_sc_hd_merged.lef"),
    ] + [str((views / f"{sram}.lef").resolve()) for sram in SRAMS]
    lefdef.read_lef_with_def = False
    # Every cell comes in as an empty placeholder that the GDS fills. The SRAM LEFs have no FOREIGN
    # statement, and the reader would otherwise draw their abstracts in place of the layout.
    lefdef.macro_resolution_mode = 2
    return options


def stream(def_file, views, out):
    pdk, platform = kit_paths()
    layout = db.Layout()
    layout.read(str(def_file), load_options(platform, views))
    top = layout.top_cell()

    # CELL LAYOUTS
    # A cell of the DEF gets its layout from the kit's GDS. Other cells of the same name are renamed, so
    # that no kit cell can add shapes to a cell of the design.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.RenameCell
    layout.read(str(pdk / "sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"), gds_options)
    for sram in SRAMS:
        layout.read(str(pdk / f"sky130_sram_macros/gds/{sram}.gds"), gds_options)

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if empty or ghosts:
        sys.exit(f"stream: cells without layout: {sorted(set(empty + ghosts))[:20]}")

    # PINS
    # The DEF's pins land on datatype 16 only. Copies on the drawn metal let the rule decks and
    # extraction count them as metal.
    copied = 0
    for metal in METALS:
        pins = layout.find_layer(metal, PIN)
        if pins is None:
            continue
        shapes = top.shapes(pins)
        copied += shapes.size()
        top.shapes(layout.layer(metal, DRAWING)).insert(shapes)

    out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(out))
    print(f"stream: {out}, top {top.name}, {sum(1 for _ in top.each_child_cell())} cell masters, "
          f"{copied} pin shapes copied to drawn metal")


def picture(gds, png, width):
    _, platform = kit_paths()
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(str(gds), True)
    view.load_layer_props(str(platform / "sky130hd.lyp"))

    # Metal up to met4 only: the met5 straps would cover the picture.
    shown = {(metal, DRAWING) for metal in METALS[:4]}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = (node.source_layer, node.source_datatype) in shown
        layers.next()
    view.max_hier()

    box = view.cellview(index).layout().top_cell().dbbox()
    height = round(width * box.height() / box.width())
    view.save_image_with_options(str(png), width, height, 0, 0, 0, box, False)
    print(f"stream: picture {png}, {width} x {height}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--views", type=Path, required=True, help="folder of the SRAM LEFs used in layout")
    parser.add_argument("--picture", type=Path)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    stream(args.def_file, args.views, args.gds)
    if args.picture:
        picture(args.gds, args.picture, args.width)


if __name__ == "__main__":
    main()
