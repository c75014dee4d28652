#!/usr/bin/env python3
"""Verdict of the idle goal from the top's idle run of the sign-off command.

The idle configuration includes the top's locked limits, whose goals on the
workload's cycles per voxel and on the die area have no figure in an idle
run (it runs the power check alone), so sign-off's goals check errors on
those two items whatever the idle power is. This reads the goals check's
items and passes only if the power_mw item passed and every other item is one
of those two, without a figure.

Usage: idle_goal.py IDLE_REPORT
"""

import json
import sys

NO_FIGURE_IN_IDLE_RUN = {"bench_cycles_per_voxel", "die_area_um2"}

path = sys.argv[1]
with open(path) as handle:
    report = json.load(handle)
checks = report.get("checks", {})
for name in ("power", "goals"):
    if name not in checks:
        sys.exit(f"IDLE GOAL FAIL: {path} has no {name} check")
if checks["power"]["status"] != "pass":
    sys.exit(f"IDLE GOAL FAIL: the idle power check says {checks['power']['status']}")
items = {item["name"]: item for item in checks["goals"]["items"]}
power = items.get("power_mw")
if power is None:
    sys.exit("IDLE GOAL FAIL: no power_mw goal in the idle run")
if power["status"] != "pass":
    sys.exit(f"IDLE GOAL FAIL: power_mw {power['status']}: {power.get('text', '')}")
for name, item in items.items():
    if name == "power_mw":
        continue
    if name not in NO_FIGURE_IN_IDLE_RUN or "measured no figure" not in item.get("text", ""):
        sys.exit(f"IDLE GOAL FAIL: goal {name} {item['status']}: {item.get('text', '')}")
print(f"IDLE GOAL PASS: power_mw {power.get('text', '')}; without a figure in an idle run: "
      + ", ".join(sorted(n for n in items if n != "power_mw")))
