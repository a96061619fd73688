# Core clock nets by gate group from flow/clock_boxes.tcl output: klayout -zz -r flow/clock_picture.py -rd boxes=X.txt -rd png=Y.png [-rd width=1600]
import klayout.db as db
import klayout.lay as lay

groups = {
    "trunk": ("tree to gate cells", 0x000000),
    "band0": ("band 0 gate", 0x1f5fd0),
    "band1": ("band 1 gate", 0x18a030),
    "band2": ("band 2 gate", 0xe07800),
    "band3": ("band 3 gate", 0x9030c0),
    "shadow": ("shadow gates", 0x00b8c8),
    "config": ("configuration gates", 0xd8b000),
    "fifo": ("FIFO entry gates", 0xff50b0),
    "free": ("always enabled", 0x8a5a2a),
    "sram": ("SRAM branches", 0xe01010),
    "other": ("other gates", 0x909090),
}

layout = db.Layout()
top = layout.create_cell("acs_core")
layer_of = {group: layout.layer(index, 0) for index, group in enumerate(groups)}
register_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

with open(globals()["boxes"]) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "wire":
            x1, y1, x2, y2 = map(int, fields[3:7])
            top.shapes(layer_of[fields[1]]).insert(db.Edge(x1, y1, x2, y2))
            continue
        box = db.Box(*map(int, fields[-4:]))
        if fields[0] == "die":
            layout.dbu = 1.0 / int(fields[1])
            die = box
            top.shapes(die_layer).insert(box)
        elif fields[0] == "macro":
            top.shapes(macro_layer).insert(box)
        elif fields[0] == "register":
            top.shapes(register_layer).insert(box)

# Legend below the die in four columns. The view's bitmap font keeps its pixel size at any zoom, so
# the rows are spaced in pixels of the image.
width = int(globals().get("width", 1600))
margin = die.width() // 100
scale = (die.width() + 2 * margin) / width
font, pitch = (4, 28) if width >= 1200 else (2, 18)
row = int(pitch * scale)
swatch = int(0.6 * row)
column = die.width() // 4
entries = [(label, layer_of[group]) for group, (label, color) in groups.items() if not top.shapes(layer_of[group]).is_empty()]
entries += [("register", register_layer), ("SRAM", macro_layer)]
rows = (len(entries) + 3) // 4
for index, (label, layer) in enumerate(entries):
    x = die.left + index // rows * column
    y = die.bottom - int((index % rows + 1) * row)
    if layer in (register_layer, macro_layer):
        top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
    else:
        top.shapes(layer).insert(db.Box(x, y + swatch // 2 - row // 12, x + swatch, y + swatch // 2 + row // 12))
    text = db.Text(label, x + swatch + row // 3, y + swatch // 2)
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", str(font))
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, color, dither, line_width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn over earlier ones
show(register_layer, 0xdadada, 0, 0)
show(macro_layer, 0x000000, 1, 2)
show(die_layer, 0x808080, 1)
for group in sorted(groups, key=lambda group: group == "trunk"):
    show(layer_of[group], groups[group][1], 0, 2 if group in ("trunk", "sram") else 1)
show(text_layer, 0x000000, 0)

frame = top.bbox().enlarged(margin, margin)
height = int(width * frame.height() / frame.width())
view.zoom_box(frame.to_dtype(layout.dbu))
view.save_image_with_options(globals()["png"], width, height, 0, 2, 0, db.DBox(), False)
