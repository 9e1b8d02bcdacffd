import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = 1
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# a flat drawing: cells, macros, the keep-out and the Metal5 straps, each on a layer of its own
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("picture")
die = picture.layer(1, 0)
cells = picture.layer(2, 0)
macros = picture.layer(3, 0)
keepout = picture.layer(4, 0)
straps = picture.layer(5, 0)
spares = picture.layer(6, 0)
canvas.shapes(die).insert(top.bbox())
for inst in top.each_inst():
    if inst.cell.name.startswith("VIA"):
        continue
    target = macros if inst.cell.name.startswith("RM_") else cells
    if str(inst.property(1)).startswith("spare_"):
        target = spares
    canvas.shapes(target).insert(inst.bbox())
for info, target in (("TopMetal1.BLK", keepout), ("Metal5", straps)):
    for index in placed.layer_indexes():
        if placed.get_info(index).name == info:
            for shape in top.shapes(index).each():
                if shape.bbox().width() > 20 / placed.dbu or info != "Metal5":
                    canvas.shapes(target).insert(shape.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

styles = {6: (0xf0a000, 0), 1: (0x000000, 1), 2: (0x4a78c8, 0), 3: (0x909090, 0), 4: (0xd03030, 0), 5: (0x40a040, 0)}
for layer, (colour, dither) in styles.items():
    node = lay.LayerProperties()
    node.source = f"{layer}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 800)
