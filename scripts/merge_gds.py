#!/usr/bin/env python3
# GDS merge of a level

import argparse
import sys
from pathlib import Path

import klayout.db as db


def progress(message):
    print(f"views: {message}", flush=True)


def fail(message):
    print(f"views: FAILED, {message}", flush=True)
    sys.exit(1)


def hollow_cells(layout, top):
    names = []
    for index in [top.cell_index(), *top.called_cells()]:
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            names.append(cell.name)
    return sorted(names)


parser = argparse.ArgumentParser(description="Merge blocks and macro abstracts into a level's GDS")
parser.add_argument("--layout", required=True, help="GDS of the level, as the flow wrote it")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS of each hardened block, named after its cell")
parser.add_argument("--abstracts", nargs="*", default=[], help="LEF files of the macros without layout")
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--output", required=True)
parser.add_argument("--drawing-datatype", type=int, default=0)
parser.add_argument("--blockage-datatype", type=int, default=4)
args = parser.parse_args()

# Read the level
layout = db.Layout()
layout.read(args.layout)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.layout} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
progress(f"read {args.layout}, top {top.name}, {layout.cells()} cells")

# Merge the blocks
# A block's cells overwrite those of the same name. Added to them, as in the
# flow's own merge, every standard cell that both hold is drawn twice.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for block in args.blocks:
    name = Path(block).stem
    if layout.cell(name) is None:
        fail(f"{args.layout} has no cell {name} for {block}")
    layout.read(block, options)
    if layout.dbu != dbu:
        fail(f"{block} has a database unit of {layout.dbu} um against {dbu}")
    copies = sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)
    progress(f"merged {block}, {copies} instances of {name} in {top.name}")

# Set up the platform's LEF reader
# The platform's settings leave obstructions out. They go on the blockage
# datatype, 4 in the platform's layer table.
technology = db.Technology()
technology.load(args.tech)
lef_options = technology.load_layout_options
config = lef_options.lefdef_config
config.dbu = dbu
config.produce_obstructions = True
config.obstructions_datatype = args.blockage_datatype
lef_options.lefdef_config = config

# Fill each empty cell from its LEF macro
# Pin shapes also go on the metal's drawing datatype, because a wire of the
# level that ends on a shape of the pin datatype alone is open in extraction.
filled = set()
for lef in args.abstracts:
    macros = db.Layout()
    macros.read(lef, lef_options)
    for source in macros.each_cell():
        target = layout.cell(source.name)
        if target is None or not target.is_empty() or source.name in filled:
            continue
        shapes = 0
        for index in macros.layer_indexes():
            info = macros.get_info(index)
            layers = [db.LayerInfo(info.layer, info.datatype)]
            if info.name.endswith(".PIN"):
                layers.append(db.LayerInfo(info.layer, args.drawing_datatype))
            for layer in layers:
                target.shapes(layout.layer(layer)).insert(source.shapes(index))
            shapes += source.shapes(index).size()
        filled.add(source.name)
        progress(f"abstract of {source.name} from {lef}, {shapes} shapes")

# Check every cell
hollow = hollow_cells(layout, top)
if hollow:
    fail(f"cells without layout or abstract: {', '.join(hollow)}")

options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(args.output, options)
progress(f"wrote {args.output}, {len(top.called_cells()) + 1} cells, every one with content, {len(filled)} abstracts")
