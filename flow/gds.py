#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the cells' own layouts."""

import argparse
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", SRAM + ".lef"),
]
CELL_LAYOUTS = [
    os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds"),
    os.path.join(KIT, "sg13g2_sram", "gds", SRAM + ".gds"),
]

# IHP's purposes: drawing 0, pin 2, label 25
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="bangkok_bss")
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    # DEF with the kit's layer map
    # The LEF files are named by absolute path, since a path relative to the
    # DEF's folder would lose the vias with only a warning.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.lef_files = LEFS
    config.read_lef_with_def = False
    config.produce_pins = True
    config.produce_labels = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cell abstracts give way to the cells' layouts
    masters = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
               and not cell.name.startswith("VIA") and not cell.name.startswith("via")]
    names = {cell.name for cell in masters}
    for cell in masters:
        cell.clear()
    for path in CELL_LAYOUTS:
        layout.read(path)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.name in names and cell.is_empty())
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {empty[:5]}")

    # Pins and labels
    pins = 0
    labels = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            pins += top.shapes(index).size()
        if info.datatype == LABEL_DATATYPE:
            labels += top.shapes(index).size()
    if not pins or not labels:
        sys.exit(f"gds: {pins} pin shapes and {labels} labels in the top cell")

    # Only the design's tree goes out
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(args.gds, save)
    print(f"gds: {args.gds} with {len(names)} cell layouts, {pins} pin shapes and {labels} labels")


if __name__ == "__main__":
    main()
