#!/usr/bin/env python3
"""Hold the placed odp_tracker to its floorplan and scan targets.

Reads the facts that flow/scripts/floorplan_facts.tcl writes from the placed
database and exits non-zero on any miss, and on a missing or unreadable report.
"""
import fnmatch
import re
import sys

# Utilization of cells, taps and macros over the core. The core is sized once,
# for 46% with the first synthesis's cells, scan flops and macros. Repair
# buffers, taps and later syntheses of the same RTL move the figure by a few
# points; beyond 3 points the outline no longer fits the design and must be
# derived again.
UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE = 3.0

SRAM_MASTER = "fakeram_256x128"
BANKS = 4
PARKS = 4
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M7"
# A 5.1 um channel over the SRAMs overflowed in global route (run r29).
CHANNEL_MIN_UM = 9.4

WEST = ["pl*", "pk_*"]
EAST = ["vd*", "rp_*", "hp_*", "pr_*", "dl_*"]
NORTH_WEST_END = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready",
                  "hrdata*", "hreadyout", "hresp", "irq", "scan_*", "hclk", "rst_n", "hresetn"]
CLOCK = "clk"
# north pins at the west end lie in the west 15% of the edge, clk within 2% of the middle
WEST_END_SHARE = 0.15
MIDDLE_SHARE = 0.02

CHAINS = {"clk": 7, "hclk": 1}
SYNC_FIRST_STAGE = re.compile(r"(^|\.)meta_q(\$|\[|$)")
EPS = 0.002

FIELDS = {
    "die": 4, "core": 4, "row_height": 1, "macro_halo_x": 1, "setting": 2,
    "macro": 8, "stdcell": 4, "cells": 2, "taps": 2, "macro_area": 1, "row": 4,
    "blockage": 6, "pin": 6, "supply_pin": 6, "supply_layer": 2, "scan_flops": 1,
    "chain": 6, "end": 0,
}
REQUIRED = ["die", "core", "row_height", "macro_halo_x", "setting", "macro", "stdcell",
            "cells", "taps", "macro_area", "row", "blockage", "pin", "supply_pin",
            "supply_layer", "scan_flops", "chain", "end"]


class Facts:
    def __init__(self, path):
        self.lines = {key: [] for key in FIELDS}
        with open(path) as report:
            rows = [line.split() for line in report if line.strip() and not line.startswith("#")]
        for number, fields in enumerate(rows, 1):
            key = fields[0]
            if key not in FIELDS or len(fields) - 1 != FIELDS[key]:
                raise ValueError(f"line {number}: cannot read {' '.join(fields)[:80]}")
            self.lines[key].append(fields[1:])
        if not rows or rows[-1][0] != "end":
            raise ValueError("report ends early (no end line)")
        missing = [key for key in REQUIRED if not self.lines[key]]
        if missing:
            raise ValueError(f"report lacks {', '.join(missing)}")

    def box(self, key):
        return [float(value) for value in self.lines[key][0]]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def overlaps(a, b):
    return a[0] < b[2] - EPS and b[0] < a[2] - EPS and a[1] < b[3] - EPS and b[1] < a[3] - EPS


def check(facts):
    misses = []
    die = facts.box("die")
    core = facts.box("core")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization
    cell_area = float(facts.lines["cells"][0][1])
    tap_area = float(facts.lines["taps"][0][1])
    macro_area = float(facts.lines["macro_area"][0][0])
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    print(f"utilization {utilization:.1f}% (target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE:.0f})")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization {utilization:.1f}% is off the {UTILIZATION_PCT:.0f}% target")

    # macros: back-to-back pairs, R0 west and MY east, flush with the south core edge
    macros = []
    for name, master, orient, *box, status in facts.lines["macro"]:
        macros.append((name, master, orient, [float(value) for value in box], status))
    srams = sorted((m for m in macros if m[1] == SRAM_MASTER), key=lambda m: m[3][0])
    others = [m[0] for m in macros if m[1] != SRAM_MASTER]
    if others:
        misses.append(f"unexpected macros {others}")
    banks = [m for m in srams if "park" not in m[0]]
    parks = [m for m in srams if "park" in m[0]]
    if len(banks) != BANKS or len(parks) != PARKS:
        misses.append(f"{len(banks)} bank and {len(parks)} park SRAMs, expected {BANKS} and {PARKS}")
    if srams[:len(banks)] != banks:
        misses.append("park SRAMs are not all east of the bank SRAMs")
    indexes = [int(re.search(r"bank[^0-9]*([0-9]+)", m[0]).group(1)) for m in banks]
    if indexes != sorted(indexes):
        misses.append(f"banks are not in order west to east: {indexes}")
    for west, east in zip(srams[0::2], srams[1::2]):
        if west[2] != "R0" or east[2] != "MY":
            misses.append(f"pair {west[0]} / {east[0]} has orientation {west[2]} / {east[2]}, expected R0 / MY")
        if abs(west[3][2] - east[3][0]) > EPS:
            misses.append(f"pair {west[0]} / {east[0]} is not back to back")
    for name, _, _, box, status in srams:
        if abs(box[1] - core[1]) > EPS:
            misses.append(f"{name} is not flush with the south core edge")
        if status not in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"{name} is {status}, not fixed")
        if box[0] < core[0] - EPS or box[2] > core[2] + EPS or box[3] > core[3] + EPS:
            misses.append(f"{name} is outside the core")
    columns = [(west[3][0], east[3][2], max(west[3][3], east[3][3])) for west, east in zip(srams[0::2], srams[1::2])]
    for lx, ux, top in columns:
        if core[3] - top < CHANNEL_MIN_UM - EPS:
            misses.append(f"north channel over the column at {lx:.1f} um is {core[3] - top:.2f} um")

    # keep-outs: nothing in the channel over a column or beside its sides
    halo = float(facts.lines["macro_halo_x"][0][0])
    keepouts = [(lx - halo, core[1], ux + halo, core[3]) for lx, ux, _ in columns]
    intruders = 0
    for fields in facts.lines["stdcell"] + facts.lines["row"]:
        box = [float(value) for value in fields]
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders += 1
    if intruders:
        misses.append(f"{intruders} cells or rows lie in the keep-out over and beside the SRAM columns")
    soft = [b for b in facts.lines["blockage"] if b[5] == "1"]
    if len(soft) != 2 * len(columns) + 2:
        misses.append(f"{len(soft)} soft blockages, expected {2 * len(columns) + 2} (channel mouths and pin sides)")

    # pins by edge
    width = die[2] - die[0]
    for name, layer, *box in facts.lines["pin"]:
        lx, ly, ux, uy = (float(value) for value in box)
        if layer not in LAYERS:
            misses.append(f"pin {name} is on {layer}")
        x = (lx + ux) / 2
        if abs(lx - die[0]) < EPS:
            edge = "west"
        elif abs(ux - die[2]) < EPS:
            edge = "east"
        elif abs(uy - die[3]) < EPS:
            edge = "north"
        elif abs(ly - die[1]) < EPS:
            edge = "south"
        else:
            edge = "inside"
        if name == CLOCK:
            if edge != "north" or abs(x - (die[0] + die[2]) / 2) > MIDDLE_SHARE * width:
                misses.append(f"pin {name} is not at the middle of the north edge")
        elif matches(name, WEST):
            if edge != "west":
                misses.append(f"pin {name} is on the {edge} edge, expected west")
        elif matches(name, EAST):
            if edge != "east":
                misses.append(f"pin {name} is on the {edge} edge, expected east")
        elif matches(name, NORTH_WEST_END):
            if edge != "north" or x > die[0] + WEST_END_SHARE * width:
                misses.append(f"pin {name} is not at the west end of the north edge")
        else:
            misses.append(f"pin {name} belongs to no edge group")

    # layers: routing and supply stop at M7, supply pins are the M7 straps
    for variable, value in facts.lines["setting"]:
        expected = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}.get(variable)
        if expected is None or value != expected:
            misses.append(f"setting {variable} = {value}")
    for layer, _ in facts.lines["supply_layer"]:
        if layer not in LAYERS:
            misses.append(f"supply wiring on {layer}")
    supply_layers = {fields[1] for fields in facts.lines["supply_pin"]}
    if supply_layers != {SUPPLY_PIN_LAYER}:
        misses.append(f"supply pins on {sorted(supply_layers)}, expected {SUPPLY_PIN_LAYER}")
    supply_nets = {fields[0] for fields in facts.lines["supply_pin"]}
    if supply_nets != {"VDD", "VSS"}:
        misses.append(f"supply pins for {sorted(supply_nets)}")

    # scan chains
    per_clock = {}
    total = 0
    for port, clocks, length, end, first, last in facts.lines["chain"]:
        index = re.fullmatch(r"scan_in\[(\d+)\]", port)
        total += int(length)
        if "," in clocks or clocks not in CHAINS:
            misses.append(f"chain {port} runs on clocks {clocks}")
        per_clock[clocks] = per_clock.get(clocks, 0) + 1
        if not index or end != f"scan_out[{index.group(1)}]":
            misses.append(f"chain {port} ends at {end}")
        if int(length) == 0:
            misses.append(f"chain {port} is empty")
        if SYNC_FIRST_STAGE.search(last):
            misses.append(f"chain {port} ends on synchronizer stage {last}")
    if per_clock != CHAINS:
        misses.append(f"chains per clock {per_clock}, expected {CHAINS}")
    scan_flops = int(facts.lines["scan_flops"][0][0])
    if total != scan_flops:
        misses.append(f"chains hold {total} of {scan_flops} scan flops")
    print(f"chains {per_clock}, {total} of {scan_flops} scan flops")
    return misses


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py FACTS")
    try:
        misses = check(Facts(sys.argv[1]))
    except (OSError, ValueError, IndexError, AttributeError) as problem:
        sys.exit(f"check_floorplan: FAIL: {problem}")
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        sys.exit(f"check_floorplan: FAIL ({len(misses)} misses)")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
