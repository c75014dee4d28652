#!/usr/bin/env python3
"""Layers that differ between two GDS files of a level, by XOR.

mask_diff.py LAYER_PROPERTIES BEFORE.gds AFTER.gds REPORT: each layer and
datatype of either file is compared over the whole hierarchy of its top
cell. A metal-only change may differ on the metal and via layers from M1
and V1 up, and nowhere else. Exit 1 on any other difference.
"""

import re
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("MASK DIFF FAIL: no klayout module in this Python")

properties, before_path, after_path, report_path = sys.argv[1:5]

# Layer names from the kit's layer properties
names = {}
for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", open(properties).read()):
    names[(int(match.group(1)), int(match.group(2)))] = match.group(3)

METAL = re.compile(r"^(M[1-9]|V[1-9])\b")

layouts = []
for path in (before_path, after_path):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
if layouts[0].dbu != layouts[1].dbu:
    sys.exit("MASK DIFF FAIL: the files have different database units")

def top_cell(layout):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"MASK DIFF FAIL: {len(tops)} top cells")
    return tops[0]

layers = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
if not layers:
    sys.exit("MASK DIFF FAIL: no layers")

store = db.DeepShapeStore()
lines = []
base_changed = []
metal_changed = []
for layer, datatype in sorted(layers):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top_cell(layout).begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    name = names.get((layer, datatype), "unnamed")
    if count:
        area = difference.area() * layouts[0].dbu ** 2
        kind = "metal" if METAL.match(name) else "base"
        lines.append(f"{layer}/{datatype} {name}: {count} shapes differ, {area:.3f} um2 ({kind})")
        (metal_changed if kind == "metal" else base_changed).append(f"{layer}/{datatype} {name}")
    else:
        lines.append(f"{layer}/{datatype} {name}: equal")

verdict = "MASK DIFF FAIL" if base_changed else "MASK DIFF PASS"
summary = (f"{verdict}: {len(metal_changed)} metal and via layers differ"
           f" ({', '.join(metal_changed) or 'none'}), {len(base_changed)} base layers"
           f" ({', '.join(base_changed) or 'none'})")
with open(report_path, "w") as report:
    report.write("\n".join(lines + [summary]) + "\n")
print("\n".join(lines))
print(summary)
sys.exit(1 if base_changed else 0)
