#!/usr/bin/env python3
"""Build an RTL revision from the frozen RTL and the patches in eco/, and print its design file.

usage: rtl_revision.py ROOT REVISION [BENCH_REVISION]

The revision's RTL is a patched copy in build/rtl/REVISION, and its design file names those
sources from the project's root, so that the sign-off and rtl_files.py read it like design.json.
The bench is compiled for BENCH_REVISION (default REVISION), whose defines select the ECO cases.
"""
import filecmp
import json
import pathlib
import shutil
import subprocess
import sys
import tempfile

PATCHES = {"base": [], "eco1": ["eco1"], "eco2": ["eco2"], "eco": ["eco1", "eco2"]}
DEFINES = {"eco1": ["ODP_ECO1"], "eco2": ["ODP_ECO2"]}

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
root = pathlib.Path(sys.argv[1]).resolve()
revision = sys.argv[2]
bench_revision = sys.argv[3] if len(sys.argv) == 4 else revision
for name in (revision, bench_revision):
    if name not in PATCHES:
        sys.exit(f"rtl_revision: unknown revision {name}, expected one of {' '.join(PATCHES)}")

design = json.loads((root / "design.json").read_text())
folder = root / "build" / "rtl" / revision

# Patched copy of the RTL; a patch must apply exactly or the revision is not built. The copy is
# made aside and only changed files are written, so a run that reads the revision meanwhile
# never sees it half built.
if PATCHES[revision]:
    with tempfile.TemporaryDirectory() as scratch:
        shutil.copytree(root / "rtl", pathlib.Path(scratch) / "rtl")
        for patch in PATCHES[revision]:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--batch", "--quiet",
                                     "-i", str(root / "eco" / f"{patch}.patch")],
                                    cwd=scratch, capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"rtl_revision: eco/{patch}.patch does not apply to rtl/:\n{result.stdout}{result.stderr}")
        built = {path.relative_to(scratch) for path in pathlib.Path(scratch).rglob("*") if path.is_file()}
        for name in built:
            target = folder / name
            if not target.is_file() or not filecmp.cmp(pathlib.Path(scratch) / name, target, shallow=False):
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(pathlib.Path(scratch) / name, target)
        for path in (folder / "rtl").rglob("*"):
            if path.is_file() and path.relative_to(folder) not in built:
                path.unlink()
    prefix = folder.relative_to(root).as_posix()
    design["files"] = [f"{prefix}/{name}" if name.startswith("rtl/") else name for name in design["files"]]
else:
    folder.mkdir(parents=True, exist_ok=True)

# the bench of the revision: its defines, and the run of its ECO cases
defines = [define for patch in PATCHES[bench_revision] for define in DEFINES[patch]]
if defines:
    design["bench"]["defines"] = defines
    design["bench"]["plusargs"] = design["bench"]["plusargs"] + ["+test=eco"]

name = "design.json" if bench_revision == revision else f"design.bench-{bench_revision}.json"
(folder / name).write_text(json.dumps(design, indent=2) + "\n")
print((folder / name).relative_to(root).as_posix())
