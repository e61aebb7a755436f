#!/usr/bin/env python3

import argparse
import re
import sys

from views_check import CheckError, read_timing


def path_spread(arcs_path):
    clocks, rows = read_timing(arcs_path)
    spread = {}
    for (kind, port, transition, clock, edge, role), value in rows.items():
        if kind != "output" or role != "max":
            continue
        earliest = rows.get((kind, port, transition, clock, edge, "min"))
        if earliest is None:
            raise CheckError(f"{arcs_path}: {clock} {edge} to {port} {transition} has no shortest delay")
        if clocks.get(clock) is None:
            raise CheckError(f"{arcs_path}: clock {clock} has no source")
        spread[(port, clocks[clock], edge, transition)] = earliest - value
    return spread


def write_hold_view(setup_path, arcs_path, hold_path):
    spread = path_spread(arcs_path)
    groups = []
    pin = related = arc_type = None
    used = set()
    lines = []
    with open(setup_path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            library = re.match(r'library\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{$', text)
            if library and not groups:
                line = line.replace(library.group(1), library.group(1) + "_min", 1)
            if text.endswith("{"):
                head = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)', text)
                if not head:
                    raise CheckError(f"{setup_path}:{number}: cannot read {text!r}")
                groups.append(head.group(1))
                if head.group(1) == "pin":
                    pin = head.group(2)
                elif head.group(1) == "timing":
                    related = arc_type = None
            elif text == "}":
                if not groups:
                    raise CheckError(f"{setup_path}:{number}: unbalanced braces")
                groups.pop()
            elif groups and groups[-1] == "timing":
                attribute = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', text)
                if attribute and attribute.group(1) == "related_pin":
                    related = attribute.group(2)
                elif attribute:
                    arc_type = attribute.group(2)
            elif groups and groups[-1] in ("cell_rise", "cell_fall") and text.startswith("values("):
                if arc_type in ("rising_edge", "falling_edge"):
                    edge = "rise" if arc_type == "rising_edge" else "fall"
                    transition = groups[-1][len("cell_"):]
                    key = (pin, related, edge, transition)
                    if key not in spread:
                        raise CheckError(f"{setup_path}:{number}: {related} {edge} to {pin} {transition} "
                                         f"has no path on the layout")
                    numbers = re.match(r'values\("([^"]*)"\)\s*;$', text)
                    if not numbers:
                        raise CheckError(f"{setup_path}:{number}: cannot read {text!r}")
                    moved = ",".join(f"{float(value) + spread[key]:.5f}" for value in numbers.group(1).split(","))
                    line = line[:line.index("values(")] + f'values("{moved}");\n'
                    used.add(key)
            lines.append(line)
    if groups:
        raise CheckError(f"{setup_path}: {len(groups)} groups left open")
    if not used:
        raise CheckError(f"{setup_path}: no clock-to-output arc")
    with open(hold_path, "w") as handle:
        handle.writelines(lines)
    shortest = min(spread[key] for key in used)
    return len(used), shortest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("setup_view")
    parser.add_argument("arcs")
    parser.add_argument("hold_view")
    arguments = parser.parse_args()
    try:
        count, shortest = write_hold_view(arguments.setup_view, arguments.arcs, arguments.hold_view)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL: views_hold: {error}")
        return 1
    print(f"views_hold: {arguments.hold_view} written, {count} clock-to-output tables moved, "
          f"by up to {-shortest * 1000:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
