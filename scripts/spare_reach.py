#!/usr/bin/env python3
"""Distance from the register port's cells to the nearest spare clusters of a
routed top, from its DEF and its spare places (make check-spares writes
them): python3 scripts/spare_reach.py LEVEL [COUNT]"""
import collections
import math
import re
import sys

level = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 11

clusters = collections.defaultdict(list)
with open(f"build/{level}/reports/spares.places") as places:
    for line in places:
        name, _, x, y, _ = line.split()
        clusters[name.split("_")[1]].append((int(x) / 1000, int(y) / 1000))
if not clusters:
    sys.exit(f"no spare places for {level}")
centres = [(sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))
           for cells in clusters.values()]

points = []
with open(f"build/{level}/final.def") as dfile:
    for line in dfile:
        if line.startswith("END COMPONENTS"):
            break
        if line.startswith("    - u_reg_port_core"):
            found = re.search(r"\( (\d+) (\d+) \)", line)
            if found:
                points.append((int(found.group(1)) / 1000, int(found.group(2)) / 1000))
if not points:
    sys.exit(f"no register port cells in build/{level}/final.def")
x = sum(p[0] for p in points) / len(points)
y = sum(p[1] for p in points) / len(points)

distances = sorted(math.hypot(cx - x, cy - y) for cx, cy in centres)
if len(distances) < count:
    sys.exit(f"{level}: {len(distances)} clusters, fewer than {count}")
print(f"{level}: {len(centres)} clusters, register port at ({x:.1f}, {y:.1f}) um, "
      f"the {count} nearest within {distances[count - 1]:.1f} um")
