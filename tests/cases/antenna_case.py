#!/usr/bin/env python3
"""Writes the bad inputs of the antenna checks, in the kit's layer numbers. Generated at run time; nothing it writes
is committed.

antenna_case.gds: three gates, each with 30 um2 of Metal1 on a 0.065 um2 gate (a ratio of 461 against 200).
  A (y = 0):  no diffusion on the net: the strict check must flag it.
  B (y = 20): a 1 um2 diffusion joined to the gate's Metal1: protected, the check must pass it.
  C (y = 40): the same diffusion joined only over Metal2: the kit's deck passes it, the strict check must flag it.

pin_case.gds and pin_case.lef: a 50 x 40 um block with two input pins on Metal3 at its right edge, each driving one
gate over a short Metal3 wire, with a 1 um2 diffusion on each net.
  p1 (gate at y = 8):  the diffusion joins the net only over Metal5. Alone the block passes the strict check; with a
                       top wire on Metal3 at p1 (antenna_pin_wires.py) the gate must be flagged.
  p2 (gate at y = 28): the diffusion joins the net on Metal3: the gate must pass with or without the top wire.

Usage: antenna_case.py OUT_DIR
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
VIA2, METAL3, VIA3, METAL4, VIA4, METAL5 = (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)


def writer(layout, cell):
    def box(spec, x1, y1, x2, y2, ox=0.0, oy=0.0):
        cell.shapes(layout.layer(*spec)).insert(db.DBox(x1 + ox, y1 + oy, x2 + ox, y2 + oy))
    return box


def gate(box, ox, oy, wire_end):
    """A gate whose poly is contacted to a Metal1 wire running right to x = ox + wire_end."""
    box(ACTIV, 0.0, 0.0, 1.0, 0.5, ox, oy)
    box(GATPOLY, 0.435, -0.3, 0.565, 1.2, ox, oy)
    box(GATPOLY, 0.3, 1.2, 0.7, 1.6, ox, oy)
    box(CONT, 0.42, 1.32, 0.58, 1.48, ox, oy)
    box(METAL1, 0.35, 1.25, wire_end, 1.55, ox, oy)


def antenna_case(path):
    layout = db.Layout()
    layout.dbu = 0.001
    box = writer(layout, layout.create_cell("antenna_case"))
    for name, oy in (("A", 0.0), ("B", 20.0), ("C", 40.0)):
        gate(box, 0.0, oy, 100.35)
        if name in ("B", "C"):
            box(ACTIV, 3.0, 2.5, 4.0, 3.5, 0, oy)
            box(CONT, 3.42, 2.92, 3.58, 3.08, 0, oy)
        if name == "B":
            box(METAL1, 3.35, 1.25, 3.65, 3.55, 0, oy)
        if name == "C":
            box(METAL1, 3.3, 2.85, 3.7, 3.55, 0, oy)
            box(VIA1, 3.405, 3.21, 3.595, 3.4, 0, oy)
            box(VIA1, 3.405, 1.305, 3.595, 1.495, 0, oy)
            box(METAL2, 3.3, 1.2, 3.7, 3.5, 0, oy)
    layout.write(path)


def pin_case(gds_path, lef_path):
    layout = db.Layout()
    layout.dbu = 0.001
    box = writer(layout, layout.create_cell("pin_case"))
    pins = []
    for name, oy, high in (("p1", 8.0, True), ("p2", 28.0, False)):
        # Gate at x = 40, Metal1 to Via1, Metal2 up to Via2, Metal3 to the pin at the right edge.
        gate(box, 40.0, oy, 2.0)
        box(VIA1, 41.7, 1.305, 41.89, 1.495, 0, oy)
        box(METAL2, 41.6, 1.2, 42.0, 2.2, 0, oy)
        box(VIA2, 41.705, 1.905, 41.895, 2.095, 0, oy)
        box(METAL3, 41.6, 1.8, 50.0, 2.2, 0, oy)
        pins.append((name, 49.0, oy + 1.9, 50.0, oy + 2.1))
        # A 1 um2 diffusion at x = 44, contacted to Metal1 and Metal2.
        box(ACTIV, 44.0, 4.0, 45.0, 5.0, 0, oy)
        box(CONT, 44.42, 4.42, 44.58, 4.58, 0, oy)
        box(METAL1, 44.3, 4.3, 44.7, 4.7, 0, oy)
        box(VIA1, 44.405, 4.405, 44.595, 4.595, 0, oy)
        if high:
            # Up to Metal5 over its own pads, across on Metal5, and down to the net's Metal3 at x = 47.
            box(METAL2, 44.3, 4.3, 44.7, 4.7, 0, oy)
            box(VIA2, 44.405, 4.405, 44.595, 4.595, 0, oy)
            box(METAL3, 44.3, 4.3, 44.7, 4.7, 0, oy)
            box(VIA3, 44.405, 4.405, 44.595, 4.595, 0, oy)
            box(METAL4, 44.3, 4.3, 44.7, 4.7, 0, oy)
            box(VIA4, 44.405, 4.405, 44.595, 4.595, 0, oy)
            box(METAL5, 44.3, 4.3, 47.7, 4.7, 0, oy)
            box(VIA4, 47.405, 4.405, 47.595, 4.595, 0, oy)
            box(METAL4, 47.3, 1.8, 47.7, 4.7, 0, oy)
            box(VIA3, 47.405, 1.905, 47.595, 2.095, 0, oy)
        else:
            # Metal2 down to a Via2 on the net's Metal3.
            box(METAL2, 44.3, 1.8, 44.7, 4.7, 0, oy)
            box(VIA2, 44.405, 1.905, 44.595, 2.095, 0, oy)
    layout.write(gds_path)
    with open(lef_path, "w") as lef:
        lef.write("VERSION 5.8 ;\nMACRO pin_case\n  CLASS BLOCK ;\n  SIZE 50 BY 40 ;\n")
        for name, x1, y1, x2, y2 in pins:
            lef.write(f"  PIN {name}\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal3 ;\n"
                      f"        RECT {x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f} ;\n    END\n  END {name}\n")
        lef.write("END pin_case\nEND LIBRARY\n")


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    antenna_case(os.path.join(out, "antenna_case.gds"))
    pin_case(os.path.join(out, "pin_case.gds"), os.path.join(out, "pin_case.lef"))


if __name__ == "__main__":
    main()
