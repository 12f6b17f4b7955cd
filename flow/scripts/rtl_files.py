#!/usr/bin/env python3
"""Print the synthesis source list: the design file's "files", else rtl/odp_*.sv.

usage: rtl_files.py [ROOT [DESIGN_FILE]], DESIGN_FILE from ROOT and design.json by default
"""
import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ".").resolve()
design = root / (sys.argv[2] if len(sys.argv) > 2 else "design.json")

if design.exists():
    names = json.loads(design.read_text())["files"]
else:
    names = sorted(str(path.relative_to(root)) for path in root.glob("rtl/odp_*.sv"))

# The SRAM model is simulation only: synthesis takes the macro as a black box.
files = [root / name for name in names if not name.startswith("rtl/models/")]
missing = [str(path) for path in files if not path.is_file()]
if not files or missing:
    sys.exit(f"rtl_files: no sources or missing {missing}")
print(" ".join(str(path) for path in files))
