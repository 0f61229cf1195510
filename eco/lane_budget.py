#!/usr/bin/env python3
"""Cell budget of the lane's ECO, from the DEF of revision A and of revision B."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def components(path):
    """Placed cells by name: master, location and orientation. Fillers are left
    out, since the ECO takes them out and puts them back."""
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match and not match.group(2).startswith("FILLER"):
                name, master, x, y, orientation = match.groups()
                cells[name] = (master, int(x), int(y), orientation)
    if not cells:
        sys.exit(f"lane_budget: no placed cells in {path}")
    return cells


def section(path, name):
    """Lines of one DEF section, without its count line."""
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(name + " "):
                inside = True
                continue
            if line.startswith("END " + name):
                break
            if inside:
                lines.append(line.strip())
    return lines


def supply_shapes(path):
    """The grid's wires and vias. Connection lists are left out, since every
    new cell joins the supply nets."""
    return [line for line in section(path, "SPECIALNETS") if "ROUTED" in line or line.startswith("NEW")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of revision A")
    parser.add_argument("after", help="DEF of revision B")
    parser.add_argument("--limit", type=int, default=250, help="most cells that may be added or moved")
    options = parser.parse_args()

    before = components(options.before)
    after = components(options.after)
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    kept = [name for name in after if name in before]
    resized = sorted(name for name in kept if after[name][0] != before[name][0])
    moved = sorted(name for name in kept if after[name][1:] != before[name][1:])

    rows = [("added", added), ("moved", moved), ("resized", resized), ("removed", removed)]
    print(f"lane_budget: {options.before} to {options.after}")
    for kind, names in rows:
        shown = ", ".join(names[:6]) + (", ..." if len(names) > 6 else "")
        print(f"lane_budget: {kind:8s} {len(names):6d}  {shown}")
    # what must not change at all
    frozen = {
        "macros moved": [name for name in moved if before[name][0].startswith("fakeram")],
        "clock tree cells moved": [name for name in moved if re.match(r"(clkbuf|clkload|delaybuf)", name)],
        "pins changed": section(options.before, "PINS") != section(options.after, "PINS"),
        "supply grid changed": supply_shapes(options.before) != supply_shapes(options.after),
    }
    broken = [kind for kind, found in frozen.items() if found]
    for kind in broken:
        print(f"lane_budget: frozen part changed: {kind}")

    spent = len(added) + len(moved)
    verdict = "PASS" if spent <= options.limit and not broken else "FAIL"
    print(f"lane_budget: added and moved {spent} of {options.limit}: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
