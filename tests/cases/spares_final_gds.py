# GDS of tests/cases/spares_final.def for scripts/check_spares.py, with spare_c1r1_3 turned: klayout python spares_final_gds.py DEF GDS
import re
import sys

import klayout.db as db

definition, output = sys.argv[1:3]
turned = "spare_c1r1_3"
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("acs_core")
outline = layout.layer(189, 4)
cells = {}
for name, master, x, y in re.findall(r"^- (\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \) N ;", open(definition).read(), re.M):
    if master not in cells:
        cells[master] = layout.create_cell(master)
        cells[master].shapes(outline).insert(db.Box(0, 0, 480, 3780))
    rotation = db.Trans.R180 if name == turned else db.Trans.R0
    top.insert(db.CellInstArray(cells[master].cell_index(), db.Trans(rotation, int(x), int(y))))
layout.write(output)
