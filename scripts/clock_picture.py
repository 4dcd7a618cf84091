# ==============================================================================
# clock_picture.py    Clock tree picture rendered through KLayout
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1:]

# ------------------------------------------------------------------------------
# Picture layers
# ------------------------------------------------------------------------------

# Layers draw in this order, so the trunk stays visible over the sink dots.
# Widths are in pixels. Trunk levels count up from the leaf nets, and the
# port level runs from the clock pin to the root gate.
#   name        colour     width  dither
styles = [
    ("die",       0x000000,  2,     1),
    ("macros",    0x8c8c8c,  1,     1),
    ("leaf",      0xb4bcc6,  1,     1),
    ("bin0",      0x253494,  1,     0),
    ("bin1",      0x41b6c4,  1,     0),
    ("bin2",      0x1a9641,  1,     0),
    ("bin3",      0xfdae61,  1,     0),
    ("bin4",      0xd7191c,  1,     0),
    ("none",      0xff00ff,  1,     0),
    ("trunk1",    0x6b7b8c,  2,     1),
    ("trunk2",    0x3b4a5a,  3,     1),
    ("trunk3",    0x141c26,  4,     1),
    ("port",      0x7b2cbf,  4,     1),
    ("root",      0x000000,  2,     0),
    ("text",      0x000000,  1,     0),
]
drawing = db.Layout()
canvas  = drawing.create_cell("clock_tree")
picture = {name: drawing.layer(number + 1, 0, name) for number, (name, _, _, _) in enumerate(styles)}

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

die   = None
root  = None
sinks = []
notes = []
bins  = []

with open(shapes_file) as shapes:
    for line in shapes:
        kind, _, rest = line.strip().partition(" ")
        fields = rest.split()
        if kind == "units":
            drawing.dbu = 1.0 / int(fields[0])
        elif kind == "die":
            die = db.Box(*map(int, fields))
        elif kind == "macro":
            canvas.shapes(picture["macros"]).insert(db.Box(*map(int, fields)))
        elif kind == "edge":
            level = fields[0]
            if level == "0":
                level = "leaf"
            elif level != "port":
                level = "trunk" + str(min(int(level), 3))
            canvas.shapes(picture[level]).insert(db.Edge(*map(int, fields[1:5])))
        elif kind == "sink":
            name = "none" if fields[0] == "none" else "bin" + fields[0]
            sinks.append((name, int(fields[1]), int(fields[2])))
        elif kind == "root":
            root = (int(fields[0]), int(fields[1]))
        elif kind == "note":
            notes.append(rest)
        elif kind == "bin":
            bins.append(rest)
        else:
            sys.exit(f"FAIL  clock picture: unknown line in {shapes_file}: {line.strip()}")

if die is None or root is None or len(bins) != 5:
    sys.exit(f"FAIL  clock picture: {shapes_file} lacks the die, the root or the bins")

canvas.shapes(picture["die"]).insert(die)

# Dots, text and the legend scale with the die, which spans 400 units
unit = max(die.width(), die.height()) // 400
dot  = unit // 2
for name, x, y in sinks:
    canvas.shapes(picture[name]).insert(db.Box(x - dot, y - dot, x + dot, y + dot))
canvas.shapes(picture["root"]).insert(db.Box(root[0] - 4 * unit, root[1] - 4 * unit,
                                             root[0] + 4 * unit, root[1] + 4 * unit))

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

left      = die.right + 12 * unit
pitch     = 11 * unit
text_size = 6 * unit
swatch    = 3 * unit

def label(text, row):
    y = die.top - row * pitch
    canvas.shapes(picture["text"]).insert(db.Text(text, db.Trans(left + 10 * unit, y - text_size // 2), text_size, -1))
    return y

row = 0
for note in notes:
    canvas.shapes(picture["text"]).insert(db.Text(note, db.Trans(left, die.top - row * pitch - text_size // 2), text_size, -1))
    row += 1

row += 1
for index, text in enumerate(bins):
    y = label(text, row)
    canvas.shapes(picture[f"bin{index}"]).insert(db.Box(left, y - swatch, left + 2 * swatch, y + swatch))
    row += 1

row += 1
y = label("root gate", row)
canvas.shapes(picture["root"]).insert(db.Box(left, y - swatch, left + 2 * swatch, y + swatch))
row += 1
for name, text in (("port", "pin to root"), ("trunk3", "trunk, 3+ levels up"), ("trunk2", "trunk, 2 levels up"),
                   ("trunk1", "trunk, 1 level up"), ("leaf", "leaf net")):
    y = label(text, row)
    canvas.shapes(picture[name]).insert(db.Edge(left, y, left + 7 * unit, y))
    row += 1
y = label("macro", row)
canvas.shapes(picture["macros"]).insert(db.Box(left, y - swatch, left + 7 * unit, y + swatch))

extent = db.Box(die.left - 4 * unit, min(die.bottom, y - pitch) - 4 * unit,
                left + 136 * unit, die.top + 4 * unit)

# ------------------------------------------------------------------------------
# Render
# ------------------------------------------------------------------------------

# Text font 2 is a scalable sans-serif stroke font. The default pixel font
# keeps one small size at any zoom.
view = lay.LayoutView()
view.show_layout(drawing, False)
view.clear_layers()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("text-visible", "true"), ("text-font", "2"),
                   ("apply-text-trans", "true"), ("bitmap-oversampling", "2")):
    view.set_config(key, value)

for name, color, width, dither in styles:
    info = drawing.get_info(picture[name])
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.width = width
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(extent.to_dtype(drawing.dbu))
picture_width  = 1600
picture_height = round(picture_width * extent.height() / extent.width())
view.save_image(png_file, picture_width, picture_height)
print(f"Wrote {png_file} ({picture_width} x {picture_height})")
