#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter copy of the kit's KLayout antenna deck.

The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) lets any diffusion on a net protect its gates, so a
gate is passed as soon as a driver joins its net, on whatever metal. The copy made here counts diffusion only where
it joins the gate up to the metal being judged: each cumulative ratio of Ant.b and Ant.d is zero on a layer where the
net already reaches 0.16 um2 of diffusion, and the ratio that remains is judged against the limit without a diode
(200 for metal, 20 for vias). This is how a gate behind a long route that meets its driver only on a higher metal is
seen (Design review, rows S10 and S11).

The copy is written at run time into the work folder from the kit's deck by four textual edits, each of which must
match exactly once; the kit's rule values are read from the kit's own folder. The check fails when an edit does not
match, KLayout fails or times out, the report is missing or unreadable, or the report holds any marker.

Usage: antenna_strict.py GDS TOPCELL WORKDIR [--threads N] [--timeout S]
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

EDITS = [
    # The net-level flag that passes any net with diffusion is never set.
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # Each layer's ratio sees the diffusion that the net reaches up to that layer.
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    # and is zero where that diffusion protects the gate.
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    # The kit's rule values are found beside the kit's deck, not beside the copy.
    ("script_dir = File.expand_path(File.dirname(__FILE__))", "script_dir = %r"),
]


# The property that holds each metal rule's cumulative ratio in the deck's markers.
RATIO_OF = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
            "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
            "Ant.b_TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"FAIL: antenna_strict: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("workdir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")

    text = open(kit_deck).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's deck holds {text.count(old)} copies of {old!r}, not one")
        text = text.replace(old, new % deck_dir if "%r" in new else new)
    # KLayout reads a relative report path from the layout's folder.
    args.workdir = os.path.abspath(args.workdir)
    os.makedirs(args.workdir, exist_ok=True)
    deck = os.path.join(args.workdir, "antenna_strict.drc")
    report = os.path.join(args.workdir, "antenna_strict.lyrdb")
    log = os.path.join(args.workdir, "antenna_strict.log")
    with open(deck, "w") as f:
        f.write(text)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd",
               f"topcell={args.topcell}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as f:
            result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail("klayout is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"KLayout ran past {args.timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"KLayout exited with {result.returncode} (log {log})")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report to {report}")

    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"unreadable report {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None or len(categories) == 0:
        fail(f"the report {report} has no categories or no item list")
    names = [c.findtext("name") for c in categories]
    if not any(n and n.startswith("Ant.b_") for n in names):
        fail(f"the report {report} has no Ant.b category: the deck did not run its metal rules")

    markers = {}
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = item.find("values")
        shape = ""
        ratios = {}
        for value in values if values is not None else []:
            text = value.text or ""
            if text.startswith(("polygon", "box")) and not shape:
                shape = text
            elif text.startswith("[#") and "] float: " in text:
                name, number = text[2:].split("] float: ")
                ratios[name] = float(number)
        if not shape:
            fail(f"a marker of {category} in {report} has no shape")
        # The cumulative ratio that the rule judged, where the marker carries it.
        key = RATIO_OF.get(category)
        ratio = f" ratio {ratios[key]:.1f}" if key in ratios else ""
        markers.setdefault(category, []).append((cell, shape + ratio))

    print(f"antenna_strict: {args.gds} ({args.topcell}): {len(names)} rules, "
          f"{sum(len(v) for v in markers.values())} markers")
    for category in sorted(markers):
        print(f"  {category}: {len(markers[category])}")
        for cell, shape in markers[category][:6]:
            print(f"    {cell} {shape}")
    if markers:
        print("FAIL: antenna_strict: gates over the ratio without protecting diffusion")
        sys.exit(1)
    print("PASS: antenna_strict")


if __name__ == "__main__":
    main()
