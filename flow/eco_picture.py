# Picture of an ECO from flow/eco_boxes.tcl output: klayout -zz -r flow/eco_picture.py -rd boxes=X.txt -rd png=Y.png [-rd zoom=1]
import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
top = layout.create_cell("eco")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "region", "macro", "cell", "line", "eco"])}
colors = {"die": 0x000000, "region": 0x0060c0, "macro": 0x404040, "cell": 0xd0d0d0, "line": 0x1040ff, "eco": 0xe00000}

eco_boxes = []
with open(globals()["boxes"]) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            layout.dbu = 1.0 / int(fields[1])
            die = db.Box(*map(int, fields[2:6]))
            top.shapes(layers["die"]).insert(die)
        elif fields[0] == "line":
            x1, y1, x2, y2 = map(int, fields[2:6])
            top.shapes(layers["line"]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], 600))
        else:
            box = db.Box(*map(int, fields[-4:]))
            top.shapes(layers[fields[0]]).insert(box)
            if fields[0] == "eco":
                eco_boxes.append(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Later layers are drawn over earlier ones
for kind, layer_index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0 if kind in ("cell", "eco", "line") else 1
    properties.width = 3 if kind in ("region", "eco") else 1
    view.insert_layer(view.end_layers(), properties)

frame = die
if globals().get("zoom") == "1" and eco_boxes:
    frame = eco_boxes[0]
    for box in eco_boxes[1:]:
        frame = frame + box
    frame = frame.enlarged(int(20 / layout.dbu), int(20 / layout.dbu))
width = int(globals().get("width", 1600))
height = int(width * frame.height() / frame.width())
view.zoom_box(frame.to_dtype(layout.dbu))
view.save_image_with_options(globals()["png"], width, height, 0, 2, 0, db.DBox(), False)
