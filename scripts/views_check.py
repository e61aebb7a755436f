#!/usr/bin/env python3
"""Checks of the hand-off views: antenna data on the pins of a LEF, and a Liberty view's boundary timing
against the level's layout, both measured by scripts/views_arcs.tcl."""

import argparse
import sys


class CheckError(Exception):
    pass


# BOUNDARY TIMING
def read_timing(path):
    clocks = {}
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["kind", "port", "transition"]:
            raise CheckError(f"{path}: no header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) == 6:
                clocks[fields[1]] = fields[2]
            elif fields[0] in ("input", "output") and len(fields) == 8:
                kind, port, transition, clock, edge, role, value, _ = fields
                rows[(kind, port, transition, clock, edge, role)] = float(value)
            else:
                raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
    if not rows:
        raise CheckError(f"{path}: no boundary path")
    return clocks, rows


def check_timing(layout_path, view_path, bound, tolerance):
    clocks, layout = read_timing(layout_path)
    _, view = read_timing(view_path)
    faults = []
    spread = {}
    for key in sorted(set(layout) | set(view)):
        kind, port, transition, clock, edge, role = key
        if kind == "input":
            label = f"{role} of {port} {transition} to {clock} {edge}"
        else:
            label = f"{clock} {edge} to {port} {transition}, {role} delay"
        if key not in view:
            faults.append(f"{label}: no arc in the view (layout {layout[key]:.5f} ns)")
            continue
        if key not in layout:
            faults.append(f"{label}: the view has an arc that no path of the layout has")
            continue
        # Setup and hold margins and the longest delay are safe when larger in the view, the shortest delay when
        # smaller.
        pessimism = layout[key] - view[key] if role == "min" else view[key] - layout[key]
        low, high = spread.get(role, (pessimism, pessimism))
        spread[role] = (min(low, pessimism), max(high, pessimism))
        if pessimism < -tolerance:
            faults.append(f"{label}: optimistic by {-pessimism * 1000:.1f} ps "
                          f"(view {view[key]:.5f}, layout {layout[key]:.5f} ns)")
        elif pessimism > bound:
            faults.append(f"{label}: pessimistic by {pessimism * 1000:.1f} ps, over {bound * 1000:.0f} ps "
                          f"(view {view[key]:.5f}, layout {layout[key]:.5f} ns)")
    return faults, spread, len(layout)


# LEF
def check_lef(path):
    faults = []
    signal_pins = 0
    pin = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for raw in lines:
        words = raw.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if pin is None:
            if words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "use": "SIGNAL", "direction": "INPUT", "found": set(), "oxide": False}
            continue
        if words[0] == "END" and words[1:] == [pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                signal_pins += 1
                # An input pin that reaches only gates has no diffusion, and LEF then leaves ANTENNADIFFAREA out.
                needed = ["ANTENNAPARTIALMETALAREA", "ANTENNAGATEAREA"]
                if pin["direction"] != "INPUT":
                    needed.append("ANTENNADIFFAREA")
                missing = [key for key in needed if key not in pin["found"]]
                if missing:
                    faults.append(f"{path}: pin {pin['name']} lacks {', '.join(missing)}")
            pin = None
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "ANTENNAMODEL":
            pin["oxide"] = words[1:] == ["OXIDE1"]
        elif words[0] == "ANTENNAGATEAREA" and not pin["oxide"]:
            faults.append(f"{path}: pin {pin['name']} gives ANTENNAGATEAREA outside ANTENNAMODEL OXIDE1")
        elif words[0].startswith("ANTENNA"):
            pin["found"].add(words[0])
    if pin is not None:
        raise CheckError(f"{path}: pin {pin['name']} has no END")
    if signal_pins == 0:
        raise CheckError(f"{path}: no signal pin")
    return faults, signal_pins


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("lef", nargs="+")
    timing = commands.add_parser("timing")
    timing.add_argument("layout")
    timing.add_argument("view")
    timing.add_argument("--bound-ns", type=float, required=True)
    timing.add_argument("--tolerance-ns", type=float, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "lef":
            failed = False
            for path in arguments.lef:
                faults, pins = check_lef(path)
                for fault in faults[:5]:
                    print(f"FAIL: {fault}")
                if len(faults) > 5:
                    print(f"FAIL: {path}: {len(faults) - 5} more pins without antenna data")
                failed = failed or bool(faults)
                print(f"views_check: {path}: {pins - len(faults)} of {pins} signal pins carry antenna data")
            return 1 if failed else 0

        faults, spread, count = check_timing(arguments.layout, arguments.view, arguments.bound_ns,
                                             arguments.tolerance_ns)
        for fault in faults[:20]:
            print(f"FAIL: {arguments.view}: {fault}")
        if len(faults) > 20:
            print(f"FAIL: {arguments.view}: {len(faults) - 20} more faults")
        for role, (low, high) in sorted(spread.items()):
            print(f"views_check: {arguments.view}: {role} pessimism {low * 1000:.1f} to {high * 1000:.1f} ps")
        print(f"views_check: {arguments.view}: {count} boundary arcs of the layout compared, {len(faults)} faults")
        return 1 if faults else 0
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: views_check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
