#!/usr/bin/env python3
"""ECO check: every register, output port, SRAM input and clock gate input of a layout netlist
computes what the resynthesized ECO netlist computes there, over random patterns drawn afresh

usage: eco_check.py --netlist LAYOUT.v --eco ECO.v --start START.v --platform DIR

Leaves are named by register, port and SRAM pin in both netlists. Scan enable is held at 0.
Besides the random patterns, patterns are mined near those where the start netlist (before the
ECO) and the ECO netlist differ, so that the changed logic is exercised.
Scan outputs and clock gate copies exist only in the layout and are not compared; an endpoint
of the ECO netlist that the layout lacks fails the check.
"""

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_logic  # noqa: E402
from eco_logic import Logic, load_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--start", required=True, help="netlist of the database before the ECO")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--ignore", nargs="*", default=["port:scan_out[*"])
    parser.add_argument("--salt", default="check", help="seeds patterns other than those of eco_diff.py")
    arguments = parser.parse_args()

    eco_logic.SALT = arguments.salt
    try:
        cells = load_cells(arguments.platform)
        layout = Logic(arguments.netlist, cells, hold={"scan_en": 0})
        eco = Logic(arguments.eco, cells, hold={"scan_en": 0})
    except (SystemExit, ValueError, OSError) as error:
        print(f"ECO CHECK FAIL: {error}")
        sys.exit(1)
    def ignored(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore)

    try:
        start = Logic(arguments.start, cells, hold={"scan_en": 0})
    except (SystemExit, ValueError, OSError) as error:
        print(f"ECO CHECK FAIL: {error}")
        sys.exit(1)
    start_values = start.simulate()
    eco_values = eco.simulate()
    difference = 0
    for name in set(start.endpoints) & set(eco.endpoints):
        if not ignored(name):
            difference |= start_values[start.endpoints[name]] ^ eco_values[eco.endpoints[name]]
    names = set(start.leaves.values()) | set(eco.leaves.values()) | set(layout.leaves.values())
    mined = eco_logic.mine(sorted(names), difference)
    layout_values = layout.simulate()
    eco_values = eco.simulate()

    missing = sorted(name for name in eco.endpoints if name not in layout.endpoints and not ignored(name))
    extra = sorted(name for name in layout.endpoints if name not in eco.endpoints and not ignored(name))
    compared = sorted(name for name in eco.endpoints if name in layout.endpoints and not ignored(name))
    wrong = [name for name in compared
             if layout_values.get(layout.endpoints[name]) != eco_values.get(eco.endpoints[name])]
    print(f"eco_check: {len(compared)} endpoints compared over {eco_logic.WIDTH} patterns "
          f"({mined} of them mined near the {bin(difference).count('1')} where the start differs); "
          f"{len(extra)} only in the layout (not compared), {len(missing)} missing from it")
    for name in extra[:10]:
        print(f"  only in the layout: {name}")
    for name in missing[:20]:
        print(f"  missing: {name}")
    for name in wrong[:20]:
        print(f"  differs: {name}")
    if missing or wrong:
        print(f"ECO CHECK FAIL: {len(wrong)} endpoints differ, {len(missing)} missing")
        sys.exit(1)
    print("ECO CHECK PASS")


if __name__ == "__main__":
    main()
