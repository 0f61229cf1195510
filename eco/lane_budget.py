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
    spent = len(added) + len(moved)
    verdict = "PASS" if spent <= options.limit else "FAIL"
    print(f"lane_budget: added and moved {spent} of {options.limit}: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
