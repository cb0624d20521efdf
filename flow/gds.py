import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--cells", required=True, help="GDS files of the standard cells")
parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# layer map from the technology file
# Its LEF paths are relative and would be taken from the DEF's folder, so the
# LEFs are named here in full; otherwise the vias are lost with a warning only.
technology = db.Technology()
technology.load(args.layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lefs.split()

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# cell layouts in place of the LEF views
# The reader makes a cell of each via too, which keeps its own shapes.
placed = {layout.cell(index).name for index in top.each_child_cell()}
placed = {name for name in placed if not name.startswith("VIA_")}
replaced = set()
for path in args.cells.split():
    library = db.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.name not in placed or source.name in replaced:
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# The SRAMs have no layout in the kit and stay empty black boxes of their own
# name, so their LEF obstructions do not turn into metal.
missing = sorted(placed - replaced)
black_boxes = [name for name in missing if name.startswith("fakeram")]
for name in black_boxes:
    layout.cell(name).clear()
others = [name for name in missing if name not in black_boxes]
if others:
    sys.exit("gds: no layout for " + " ".join(others))

layout.write(args.out)
print(f"gds: {len(replaced)} cells from the libraries, black boxes {' '.join(black_boxes)}")
