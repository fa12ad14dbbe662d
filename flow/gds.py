#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db


def lefdef_layer_map(technology):
    """The layer map of the technology file's LEF/DEF reader, as KLayout text."""
    tree = ElementTree.parse(technology)
    text = tree.find("./reader-options/lefdef/layer-map").text
    entries = re.findall(r"'([^']*)'", text)
    if not entries:
        sys.exit(f"gds.py: no LEF/DEF layer map in {technology}")
    return "\n".join(entries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the cells")
    parser.add_argument("--technology", required=True, help="KLayout .lyt of the platform")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", default="dpd_adapter")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # LEF paths are given in full, so that the result does not depend on the
    # folder the DEF was written in.
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.layer_map = db.LayerMap.from_string(lefdef_layer_map(args.technology))
    config.create_other_layers = False
    config.dbu = 0.00025
    config.produce_cell_outlines = True
    config.produce_pins = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_labels = True
    config.produce_obstructions = False
    config.produce_blockages = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: {args.def_file} has no cell {args.top}")

    # MERGE THE CELLS
    # Cells that the DEF instantiates stand as empty ghost cells, which the
    # cell libraries then fill.
    wanted = {layout.cell(index).name for index in top.called_cells()}
    for gds in args.cells:
        layout.read(gds)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for name in sorted(wanted):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            if allowed and allowed.fullmatch(name):
                empty.append(name)
            else:
                missing.append(name)
    if missing:
        sys.exit(f"gds.py: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    # Only the design and what it calls go out.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.out)
    print(f"gds.py: wrote {args.out}, {len(wanted)} cells, left empty: {' '.join(empty) if empty else 'none'}")


if __name__ == "__main__":
    main()
