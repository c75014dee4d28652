#!/usr/bin/env python3
"""Cells of a DEF that another DEF lacks: eco_added_cells.py START FINAL OUTPUT."""

import sys


def components(path):
    names = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                names[words[1]] = words[2]
    return names


start, final = components(sys.argv[1]), components(sys.argv[2])
added = sorted(name for name in final if name not in start and not final[name].startswith("FILLER"))
with open(sys.argv[3], "w") as handle:
    for name in added:
        handle.write(f"added {name} {final[name]}\n")
print(f"{len(added)} cells added")
