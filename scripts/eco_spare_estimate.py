#!/usr/bin/env python3
"""Whether a functional patch fits the spare cells near the logic that it changes.

usage: eco_spare_estimate.py PATCH.tcl BASE.def REACH_UM

Counts the cells and registers that the patch adds by function, and the spare cells of the same
function within REACH_UM of the registers that the patch changes. Exits 1 when the patch does
not fit, which is the answer, not a failure of the script; 2 when an input can't be read.
"""

import re
import sys
from collections import Counter


def function(master):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    base = re.sub(r"x(p?\d+)(p\d+)?(f|DC)?$", "", base)
    return "DFF" if base.startswith(("DFF", "SDF")) else base


def main():
    patch_path, def_path, reach = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        patch = open(patch_path).read().splitlines()
        layout = open(def_path).read()
    except OSError as error:
        print(f"FAIL  {error}")
        return 2

    needed = Counter()
    changed = []
    for line in patch:
        words = line.split()
        if line.startswith("eco_cell "):
            needed[function(words[2])] += 1
        elif line.startswith("eco_register "):
            state, name = re.match(r"eco_register \{?([^{}]*?)\}? \{([^}]*)\}", line).groups()
            if state == "new":
                needed["DFF"] += 1
            else:
                changed.append(name)
    if not needed:
        print("FAIL  the patch adds no cell")
        return 2

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    places = {}
    spares = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for name, master, x, y in component.findall(layout):
        place = (int(x) / units, int(y) / units)
        places[name.replace("\\", "")] = place
        if re.match(r"spare_\d+_\d+$", name):
            spares.append((function(master), place))
    points = [places[name] for name in changed if name in places]
    if not points:
        print("FAIL  no changed register is placed in the layout")
        return 2

    near = Counter()
    for kind, (x, y) in spares:
        if any(abs(x - px) + abs(y - py) <= reach for px, py in points):
            near[kind] += 1
    total = Counter(kind for kind, _ in spares)

    print(f"patch: {sum(needed.values())} cells, {len(changed)} registers changed; spares within {reach:g} um of them")
    print(f"{'function':12} {'needed':>7} {'spares near':>12} {'spares in all':>14}")
    fits = True
    for kind, count in needed.most_common():
        print(f"{kind:12} {count:7d} {near[kind]:12d} {total[kind]:14d}")
        if near[kind] < count:
            fits = False
    print("the patch fits the spare cells near its logic" if fits else
          "the patch does not fit the spare cells near its logic")
    return 0 if fits else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        sys.exit(2)
