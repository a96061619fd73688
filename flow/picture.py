# Layout picture of a placed or routed DEF: klayout -zz -r flow/picture.py -rd def=X.def -rd png=Y.png [-rd layers='A B']
import os

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_routing = True
options.lefdef_config.produce_special_routing = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()

# Cell outlines, SRAM pins and the upper grid unless other layers are named
shown = tuple(globals().get("layers", "OUTLINE Metal5 TopMetal1 PIN").split())
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    source = node.source.upper()
    node.visible = any(word.upper() in source for word in shown)
    layer.next()

view.zoom_fit()
view.save_image(globals()["png"], int(globals().get("width", 1600)), int(globals().get("height", 1000)))
