import os
import sys

import klayout.db as db

# usage: antenna_wire.py GDS [WEST]; one inverter whose input pin carries a Metal1 wire 0.25 um wide from
# x = WEST um (-400 by default, about 100 um2 and a ratio of 414 against the limit of 200) and no diode
output = sys.argv[1]
west = float(sys.argv[2]) if len(sys.argv) > 2 else -400.0
kit_cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

layout = db.Layout()
layout.read(kit_cells)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit(f"antenna_wire: no sg13g2_inv_1 in {kit_cells}")
top = layout.create_cell("antenna_wire")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

# from the west end to the middle of pin A (0.31 to 0.625, 1.52 to 1.85 in the cell's LEF)
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(west, 1.55, 0.45, 1.80))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(output, options)
