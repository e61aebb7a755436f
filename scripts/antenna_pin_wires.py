#!/usr/bin/env python3
"""Writes a probe layout for the strict antenna check: the partition's GDS with a long top-level wire on every input pin.

At the top a wire of the top's reaches each partition input pin, often on the metal above the pin's, and every gate
that the pin reaches inside the partition then hangs on that wire until a diffusion joins it. The partition's own GDS
has no such wire, so its antenna check cannot see an input whose diode joins the pin's net only higher up (Design
review, row S12). This script adds, at each input pin of the partition's LEF abstract, a via to the next metal up and
a wire of LENGTH um on that metal, running outward from the partition's edge, in a new top cell that holds the
partition. The strict antenna check then marks every gate behind an input pin that no diffusion protects up to that
metal.

Pins on Metal2 get Via2 and a Metal3 wire, pins on Metal3 get Via3 and a Metal4 wire (the kit's layer numbers). The
script fails on a pin on any other layer, on a LEF without input pins, and on a GDS without the partition's cell.

Usage: antenna_pin_wires.py PARTITION.gds PARTITION.lef CELL OUT.gds [--length UM]
"""
import argparse
import re
import sys

import klayout.db as db

# Pin layer: (via, next metal), as GDS (layer, datatype).
UP = {"Metal2": ((29, 0), (30, 0)), "Metal3": ((49, 0), (50, 0))}
VIA = 0.19
WIDTH = 0.2


def fail(message):
    print(f"FAIL: antenna_pin_wires: {message}")
    sys.exit(1)


def input_pins(lef_text, cell):
    macro = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(cell), re.escape(cell)), lef_text, re.S | re.M)
    if not macro:
        fail(f"the LEF has no macro {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size:
        fail("the macro has no SIZE")
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
        name, text = match.group(1), match.group(2)
        if not re.search(r"DIRECTION INPUT", text) or re.search(r"USE (POWER|GROUND)", text):
            continue
        layer = re.search(r"LAYER (\S+)", text)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", text)
        if not layer or not rect:
            fail(f"input pin {name} has no layer or rectangle")
        pins.append((name, layer.group(1), [float(v) for v in rect.groups()]))
    return float(size.group(1)), float(size.group(2)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("cell")
    parser.add_argument("out")
    parser.add_argument("--length", type=float, default=400.0)
    args = parser.parse_args()

    width, height, pins = input_pins(open(args.lef).read(), args.cell)
    if not pins:
        fail(f"the LEF gives {args.cell} no input pin")

    layout = db.Layout()
    layout.read(args.gds)
    partition = layout.cell(args.cell)
    if partition is None:
        fail(f"{args.gds} has no cell {args.cell}")
    top = layout.create_cell(args.cell + "_wired")
    top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans()))

    counts = {}
    for name, layer, (x1, y1, x2, y2) in pins:
        if layer not in UP:
            fail(f"input pin {name} lies on {layer}, for which no wire is drawn")
        via, metal = (layout.layer(*spec) for spec in UP[layer])
        # The edge that the pin touches, and the via at the pin's outer end.
        edges = [x1, width - x2, y1, height - y2]
        side = edges.index(min(edges))
        if side in (0, 1):
            cy = (y1 + y2) / 2
            vx = x1 if side == 0 else x2 - VIA
            top.shapes(via).insert(db.DBox(vx, cy - VIA / 2, vx + VIA, cy + VIA / 2))
            if side == 0:
                wire = db.DBox(vx - args.length, cy - WIDTH / 2, vx + VIA, cy + WIDTH / 2)
            else:
                wire = db.DBox(vx, cy - WIDTH / 2, vx + args.length, cy + WIDTH / 2)
        else:
            cx = (x1 + x2) / 2
            vy = y1 if side == 2 else y2 - VIA
            top.shapes(via).insert(db.DBox(cx - VIA / 2, vy, cx + VIA / 2, vy + VIA))
            if side == 2:
                wire = db.DBox(cx - WIDTH / 2, vy - args.length, cx + WIDTH / 2, vy + VIA)
            else:
                wire = db.DBox(cx - WIDTH / 2, vy, cx + WIDTH / 2, vy + args.length)
        top.shapes(metal).insert(wire)
        counts[layer] = counts.get(layer, 0) + 1

    layout.write(args.out)
    print(f"antenna_pin_wires: {len(pins)} input pins of {args.cell} wired, "
          + ", ".join(f"{n} on {layer}" for layer, n in sorted(counts.items()))
          + f", {args.length:g} um each, top cell {args.cell}_wired")


if __name__ == "__main__":
    main()
