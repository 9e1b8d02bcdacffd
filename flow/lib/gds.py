import os
import sys

import klayout.db as db

# usage: gds.py DEF GDS LEF... --cells CELL_GDS...
arguments = sys.argv[1:]
split = arguments.index("--cells")
def_file, gds_file = arguments[:2]
lef_files = [os.path.abspath(path) for path in arguments[2:split]]
cell_files = arguments[split + 1:]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")

# The technology lists no LEF, and a relative LEF path would count from the DEF's folder,
# so every LEF is named here by its full path and nothing is read beside the DEF.
technology = db.Technology()
technology.load(os.path.join(kit, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(kit, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name

# cell bodies from the kit's streams in place of their abstracts; the vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_files:
    layout.read(path)

# the design's tree alone, with every cell drawn
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))
# the SRAM's stream holds a few bit-cell kit cells that are empty by design
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and "_BITKIT_" not in cell.name]
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(sorted(empty))}")
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    sys.exit("gds: no via cells, so the DEF's vias were lost")
# without the writer's time stamps, so that a rebuild gives the same file byte for byte
stream = db.SaveLayoutOptions()
stream.format = "GDS2"
stream.gds2_write_timestamps = False
result.write(gds_file, stream)
print(f"gds: {design} with {result.cells()} cells, {vias} of them vias, written to {gds_file}")
