#!/usr/bin/env python3
"""Writes the bad input of the stricter antenna check (run with $PYTHON_EXE): a GDS of one gate.

The gate's poly is joined on Metal1 and Via1 to a Metal2 plate of 30 um2, 460 times its area of
0.065 um2. A diffusion of 1 um2 is joined to the plate only on Metal3. The kit's antenna deck counts
that diffusion as the gate's diode at every level and passes the layout; the stricter deck sees no
diode while Metal2 is etched and must report Ant.b_Metal2.
"""

import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}

# Rectangles in um: (layer, x1, y1, x2, y2)
SHAPES = [
    ("Activ", 0.0, 0.0, 1.0, 0.5),          # transistor: gate 0.13 x 0.5 um
    ("GatPoly", 0.45, -0.3, 0.58, 0.8),
    ("GatPoly", 0.3, 0.8, 0.73, 1.2),       # poly pad for the contact
    ("Cont", 0.435, 0.92, 0.595, 1.08),
    ("Metal1", 0.3, 0.85, 1.2, 1.15),
    ("Via1", 0.9, 0.905, 1.09, 1.095),
    ("Metal2", 0.8, 0.8, 30.8, 1.8),        # the antenna plate, 30 um2
    ("Via2", 30.0, 1.2, 30.19, 1.39),
    ("Activ", 40.0, 0.0, 41.0, 1.0),        # the diffusion that Metal3 joins
    ("Cont", 40.42, 0.42, 40.58, 0.58),
    ("Metal1", 40.3, 0.3, 40.9, 0.9),
    ("Via1", 40.5, 0.5, 40.69, 0.69),
    ("Metal2", 40.3, 0.3, 40.9, 0.9),
    ("Via2", 40.5, 0.5, 40.69, 0.69),
    ("Metal3", 29.9, 0.4, 40.8, 1.5),
]


def main():
    if len(sys.argv) != 2:
        print("usage: antenna_tiny.py OUT.gds")
        sys.exit(2)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_tiny")
    for name, x1, y1, x2, y2 in SHAPES:
        layer = layout.layer(*LAYERS[name])
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
