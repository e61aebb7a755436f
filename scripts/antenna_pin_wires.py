#!/usr/bin/env python3
"""Writes a probe layout for the strict antenna check: the partition's GDS with a long top-level wire on every input pin.

At the top a wire of the top's reaches each partition input pin, often on the metal above the pin's, and every gate
that the pin reaches inside the partition then hangs on that wire until a diffusion joins it. The partition's own GDS
has no such wire, so its antenna check cannot see an input whose diode joins the pin's net only higher up (Design
review, row S12). This script adds, at each input pin of the partition's LEF abstract, a wire of LENGTH um on the
pin's own metal, running outward from the partition's edge, in a new top cell that holds the partition. The strict
antenna check then marks every gate behind an input pin that no diffusion protects up to the pin's metal. A gate
protected there is protected against a top wire on any metal at or above the pin's, since the check's connectivity
only grows from layer to layer.

Pins may lie on Metal2 or Metal3 (the kit's layer numbers). The script fails on a pin on any other layer, on a LEF
without input pins, and on a GDS without the partition's cell.

Usage: antenna_pin_wires.py PARTITION.gds PARTITION.lef CELL OUT.gds [--length UM]
"""
import argparse
import re
import sys

import klayout.db as db

# Pin layer as GDS (layer, datatype).
METAL = {"Metal2": (10, 0), "Metal3": (30, 0)}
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
        if layer not in METAL:
            fail(f"input pin {name} lies on {layer}, for which no wire is drawn")
        metal = layout.layer(*METAL[layer])
        # The edge that the pin touches; the wire starts inside the pin and runs outward from that edge.
        edges = [x1, width - x2, y1, height - y2]
        side = edges.index(min(edges))
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        if side == 0:
            wire = db.DBox(x1 - args.length, cy - WIDTH / 2, x2, cy + WIDTH / 2)
        elif side == 1:
            wire = db.DBox(x1, cy - WIDTH / 2, x2 + args.length, cy + WIDTH / 2)
        elif side == 2:
            wire = db.DBox(cx - WIDTH / 2, y1 - args.length, cx + WIDTH / 2, y2)
        else:
            wire = db.DBox(cx - WIDTH / 2, y1, cx + WIDTH / 2, y2 + args.length)
        top.shapes(metal).insert(wire)
        counts[layer] = counts.get(layer, 0) + 1

    layout.write(args.out)
    print(f"antenna_pin_wires: {len(pins)} input pins of {args.cell} wired, "
          + ", ".join(f"{n} on {layer}" for layer, n in sorted(counts.items()))
          + f", {args.length:g} um each, top cell {args.cell}_wired")


if __name__ == "__main__":
    main()
