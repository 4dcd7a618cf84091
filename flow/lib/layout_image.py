# ==============================================================================
# layout_image.py    Picture of the placed design from its DEF
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Picture layers
# ------------------------------------------------------------------------------

# The picture is a layout of its own with one box per instance by kind, plus
# the blockages, the M8 and M9 mesh and the signal pins of the DEF.
# Macros take their size from the LEF, since the kit ships no layout for them.
#   name           colour     dither
styles = [
    ("cells",        0x4d5b6a,  0),
    ("taps",         0xb9c2cc,  0),
    ("macros",       0xc0504d,  0),
    ("PLACEMENT_BLK", 0xf2c94c, 5),
    ("M8",           0x1f77b4,  9),
    ("M9",           0xff7f0e,  9),
    ("pins",         0x000000,  0),
]
drawing = db.Layout()
drawing.dbu = layout.dbu
canvas  = drawing.create_cell(top.name)
picture = {name: drawing.layer(number + 1, 0, name) for number, (name, _, _) in enumerate(styles)}
sources = {layout.get_info(index).name: index for index in layout.layer_indexes()}

for instance in top.each_inst():
    cell = instance.cell
    name = cell.name
    if name.startswith(("fakeram", "fakeregfile")):
        kind = "macros"
    elif name.startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "cells"
    canvas.shapes(picture[kind]).insert(instance.bbox())

for name in ("PLACEMENT_BLK", "M8", "M9"):
    if name in sources:
        canvas.shapes(picture[name]).insert(db.Region(top.begin_shapes_rec(sources[name])))
for name, index in sources.items():
    if name.endswith(".PIN") and name != "M9.PIN":
        canvas.shapes(picture["pins"]).insert(top.shapes(index))

# ------------------------------------------------------------------------------
# Render
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(drawing, False)
view.clear_layers()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("bitmap-oversampling", "2")):
    view.set_config(key, value)

for name, color, dither in styles:
    info = drawing.get_info(picture[name])
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1040)
print(f"Wrote {png_file}")
