#!/usr/bin/env python3
"""Writes the antenna check's bad input: a GDS of three gates, each with 30 um2 of Metal1 on a 0.065 um2 gate
(a ratio of 461 against 200), in the kit's layer numbers. Generated at run time; the GDS is not committed.

  A (y = 0):  no diffusion on the net: the strict check must flag it.
  B (y = 20): a 1 um2 diffusion joined to the gate's Metal1: protected, the check must pass it.
  C (y = 40): the same diffusion joined only over Metal2: the kit's deck passes it, the strict check must flag it.

Usage: antenna_case.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2)}

    def box(spec, x1, y1, x2, y2, oy):
        top.shapes(layers[spec]).insert(db.DBox(x1, y1 + oy, x2, y2 + oy))

    for name, oy in (("A", 0.0), ("B", 20.0), ("C", 40.0)):
        box(ACTIV, 0.0, 0.0, 1.0, 0.5, oy)
        box(GATPOLY, 0.435, -0.3, 0.565, 1.2, oy)
        box(GATPOLY, 0.3, 1.2, 0.7, 1.6, oy)
        box(CONT, 0.42, 1.32, 0.58, 1.48, oy)
        box(METAL1, 0.35, 1.25, 100.35, 1.55, oy)
        if name in ("B", "C"):
            box(ACTIV, 3.0, 2.5, 4.0, 3.5, oy)
            box(CONT, 3.42, 2.92, 3.58, 3.08, oy)
        if name == "B":
            box(METAL1, 3.35, 1.25, 3.65, 3.55, oy)
        if name == "C":
            box(METAL1, 3.3, 2.85, 3.7, 3.55, oy)
            box(VIA1, 3.405, 3.21, 3.595, 3.4, oy)
            box(VIA1, 3.405, 1.305, 3.595, 1.495, oy)
            box(METAL2, 3.3, 1.2, 3.7, 3.5, oy)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
