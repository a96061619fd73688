# Floorplan picture by unit from flow/unit_boxes.tcl output: klayout -zz -r flow/unit_picture.py -rd boxes=X.txt -rd png=Y.png [-rd width=1600]
import colorsys
import re

import klayout.db as db
import klayout.lay as lay

subunits = ["u_fir", "u_requant", "u_correlator", "u_integrator"]
band_hues = [215, 125, 30, 285]
colors = {}
for band, hue in enumerate(band_hues):
    for shade, subunit in enumerate(subunits):
        red, green, blue = colorsys.hls_to_rgb(hue / 360.0, 0.28 + 0.14 * shade, 0.75)
        colors[f"u_band{band}.{subunit}"] = (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)
colors.update({
    "u_west_in": 0x000000,
    "u_config": 0x00c8d8,
    "u_sequencer": 0xa8d800,
    "u_readout": 0xe01010,
    "u_fifo": 0xff60c0,
    "u_count_out": 0xf0d000,
    "clock tree": 0x707070,
    "other": 0xc4c4c4,
})
unit_pattern = re.compile(r"(u_band[0-3]\.u_(?:fir|requant|correlator|integrator)|u_(?:west_in|config|sequencer|readout|fifo|count_out))\b")
# The SRAM clock branch cells are named after their band, so they are matched before the units
clock_pattern = re.compile(r"clkbuf_|clkload|delaybuf_|u_band\d_sram_clock_")

layout = db.Layout()
top = layout.create_cell("acs_core")
layer_of = {unit: layout.layer(index, 0) for index, unit in enumerate(colors)}
macro_layer = layout.layer(100, 0)
region_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)
spare_layer = layout.layer(104, 0)
swatch_layer = dict(layer_of, macro=macro_layer, region=region_layer, spare=spare_layer)

regions = set()
spare_groups = {}
with open(globals()["boxes"]) as boxes:
    for line in boxes:
        fields = line.split()
        box = db.Box(*map(int, fields[-4:]))
        if fields[0] == "die":
            layout.dbu = 1.0 / int(fields[1])
            die = box
            top.shapes(die_layer).insert(box)
        elif fields[0] == "region":
            regions.add(fields[1])
            top.shapes(region_layer).insert(box)
        elif fields[0] == "macro":
            top.shapes(macro_layer).insert(box)
        elif fields[0] == "spare":
            spare_groups[fields[1]] = spare_groups.get(fields[1], db.Box()) + box
        elif clock_pattern.match(fields[1]):
            top.shapes(layer_of["clock tree"]).insert(box)
        else:
            match = unit_pattern.match(fields[1])
            top.shapes(layer_of[match.group(1) if match else "other"]).insert(box)



def diamond(x, y, radius):
    return db.Polygon([db.Point(x - radius, y), db.Point(x, y + radius), db.Point(x + radius, y), db.Point(x, y - radius)])


# One diamond per spare group on the middle of its cells, large enough to see at the small width
for group_box in spare_groups.values():
    middle = group_box.center()
    top.shapes(spare_layer).insert(diamond(middle.x, middle.y, die.width() // 90))

# Legend below the die, bands first. The view's bitmap font keeps its pixel size at any zoom, so
# the rows are spaced in pixels of the image.
width = int(globals().get("width", 1600))
margin = die.width() // 100
scale = (die.width() + 2 * margin) / width
font, pitch = (4, 28) if width >= 1200 else (2, 18)
row = int(pitch * scale)
swatch = int(0.6 * row)
column = die.width() // 4
entries = [[(f"u_band{band}", None)] + [(subunit, f"u_band{band}.{subunit}") for subunit in subunits] for band in range(4)]
entries += [
    [(unit, unit) for unit in ("u_west_in", "u_config", "u_sequencer")],
    [(unit, unit) for unit in ("u_readout", "u_fifo", "u_count_out")],
    [("clock tree", "clock tree"), ("other", "other"), ("spare group", "spare")],
    [("SRAM", "macro")] + [(f"region {name}", "region") for name in sorted(regions)],
]
for index, rows in enumerate(entries):
    x = die.left + index % 4 * column
    first = 0 if index < 4 else 5.5
    for line, (label, key) in enumerate(rows):
        y = die.bottom - int((first + line + 1) * row)
        if key == "spare":
            top.shapes(spare_layer).insert(diamond(x + swatch // 2, y + swatch // 2, swatch // 2 + swatch // 6))
        elif key:
            top.shapes(swatch_layer[key]).insert(db.Box(x, y, x + swatch, y + swatch))
        offset = x + (swatch + row // 3 if key else 0)
        text = db.Text(label, offset, y + swatch // 2)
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


def show(layer, color, filled, line_width=1, style=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if filled else 1
    properties.width = line_width
    properties.line_style = style
    view.insert_layer(view.end_layers(), properties)


# Later layers are drawn over earlier ones
for unit, color in colors.items():
    show(layer_of[unit], color, True)
show(die_layer, 0x808080, False)
show(text_layer, 0x000000, True)
show(macro_layer, 0x000000, False, 2)
show(region_layer, 0xd00000, False, 3, 2)
show(spare_layer, 0x000000, True)
show(spare_layer, 0xffffff, False, 1)

frame = top.bbox().enlarged(margin, margin)
height = int(width * frame.height() / frame.width())
view.zoom_box(frame.to_dtype(layout.dbu))
view.save_image_with_options(globals()["png"], width, height, 0, 2, 0, db.DBox(), False)
