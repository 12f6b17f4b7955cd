#!/usr/bin/env python3
"""Write floorplan_r29_channel.txt from a placed design's floorplan facts.

Usage: floorplan_lower.py FACTS > floorplan_r29_channel.txt
Keeps 40 cells and 40 rows, lowers the die and core tops by 4.32 um (the
outline of run r29), moves the north pins down with them and the west and
east pins in proportion, and shortens the M7 supply pins.
"""
import sys

LOWER_UM = 4.32
CORE_LY_UM = 2.16
KEEP = 40

facts = sys.argv[1]
old_height = new_height = None
lines = [line.split() for line in open(facts) if line.strip() and not line.startswith("#")]
for fields in lines:
    if fields[0] == "core":
        old_height = float(fields[4]) - CORE_LY_UM
        new_height = old_height - LOWER_UM
if old_height is None:
    sys.exit(f"{facts}: no core line")
scale = new_height / old_height

print("# Placed-design facts from flow/scripts/floorplan_facts.tcl of run r31, written by")
print("# floorplan_lower.py: 40 cells and 40 rows, the core and die 4.32 um lower as in run")
print("# r29, so the channel over the SRAMs is 5.1 um.")
print("# expect: north channel over the column at")
counts = {"stdcell": 0, "row": 0}
for fields in lines:
    key = fields[0]
    if key in counts:
        counts[key] += 1
        if counts[key] > KEEP:
            continue
    if key in ("die", "core"):
        fields[4] = f"{float(fields[4]) - LOWER_UM:.3f}"
    elif key == "pin":
        low, high = float(fields[4]), float(fields[6])
        if low >= old_height + CORE_LY_UM:
            low, high = low - LOWER_UM, high - LOWER_UM
        else:
            middle = CORE_LY_UM + ((low + high) / 2 - CORE_LY_UM) * scale
            half = (high - low) / 2
            low, high = middle - half, middle + half
        fields[4], fields[6] = f"{low:.3f}", f"{high:.3f}"
    elif key == "supply_pin":
        fields[6] = f"{float(fields[6]) - LOWER_UM:.3f}"
    print(" ".join(fields))
