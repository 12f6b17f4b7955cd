#!/usr/bin/env python3
"""Sustained placement rate of the workload run over many draws of the lengths, at 4 and 8 banks"""

import argparse
import json
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

GOAL = 1.33
RUN_SECONDS = 300

ICG_MODEL = """module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
"""

BANKS_LINE = re.compile(r"^(\s*parameter\s+int\s+NUM_BANKS\s*=\s*)4\b", re.M)
HEADER = re.compile(r"^bench: test (\S+), seed (-?\d+), (\d+) banks,")
FIGURE = re.compile(r"^FIGURE placements_per_ns (\S+)\s*$")
ERROR = re.compile(r"^ERROR at cycle \d+: (.*)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


class Miss(Exception):
    pass


def seed_list(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        seeds.extend(range(int(low), int(high or low) + 1))
    return seeds


def design_sources(root, banks, folder):
    design = json.loads((root / "design.json").read_text())
    bench = design["bench"]
    files = [root / name for name in design["files"]]
    top_file = next((path for path in files if path.name == design["top"] + ".sv"), None)
    if top_file is None:
        raise Miss(f"no file {design['top']}.sv in design.json")

    # Verilator sets parameters of the top module only, and the bench
    # instantiates the design with its defaults, so the 8-bank build reads a
    # copy of the top whose NUM_BANKS default is 8 and is otherwise the same.
    if banks != 4:
        text, count = BANKS_LINE.subn(rf"\g<1>{banks}", top_file.read_text())
        if count != 1:
            raise Miss(f"{top_file}: {count} defaults of NUM_BANKS = 4, expected one")
        copy = folder / top_file.name
        copy.write_text(text)
        files[files.index(top_file)] = copy

    icg = folder / "icg_cell_model.sv"
    icg.write_text(ICG_MODEL)
    models = [icg, root / "rtl/models/fakeram_256x128.sv"]
    defines = [f"-D{name}" for name in design.get("defines") or []] + [f"-D{name}" for name in bench.get("defines") or []]
    includes = [f"-I{root / name}" for name in (design.get("inc") or []) + (bench.get("inc") or [])]
    sources = models + files + [root / name for name in bench["files"]]
    for path in sources:
        if not path.is_file():
            raise Miss(f"missing source {path}")
    return bench["top"], defines, includes, sources


def build(root, banks, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    top, defines, includes, sources = design_sources(root, banks, folder)
    objects = folder / "obj"
    verilate = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
                "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
                "--top-module", top, "--prefix", "Vbench", "--Mdir", str(objects), "-o", "bench",
                f"-I{root / 'model'}", f"-I{root / 'tb'}", f"-I{root / 'rtl'}", *includes, *defines,
                *[str(path) for path in sources]]

    # The bench's test sequence comes out as one 11 MB source, which takes about
    # five minutes at -O1 and one at -O0. The draws run about six times slower
    # at -O0, which still costs less than the build.
    compile_objects = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", str(jobs),
                       "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1"]
    for name, command in (("build", verilate), ("compile", compile_objects)):
        (folder / f"{name}.log.cmd").write_text(f"cd {root} && " + " ".join(command) + "\n")
        with open(folder / f"{name}.log", "w") as log:
            result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise Miss(f"{name} failed, see {folder / (name + '.log')}")
    binary = objects / "bench"
    if not binary.is_file():
        raise Miss(f"no {binary} after the build")
    return binary


def judge(text, banks, seed, returncode):
    """The run's figure, or Miss for anything but a complete and passing run"""
    lines = text.splitlines()
    headers = [HEADER.match(line) for line in lines if HEADER.match(line)]
    if len(headers) != 1:
        raise Miss(f"{len(headers)} bench header lines")
    test, run_seed, run_banks = headers[0].group(1), int(headers[0].group(2)), int(headers[0].group(3))
    if (test, run_seed, run_banks) != ("workload", seed, banks):
        raise Miss(f"run reports test {test}, seed {run_seed}, {run_banks} banks")

    figures = [FIGURE.match(line).group(1) for line in lines if FIGURE.match(line)]
    if len(figures) != 1:
        raise Miss(f"{len(figures)} lines FIGURE placements_per_ns")
    try:
        figure = float(figures[0])
    except ValueError:
        raise Miss(f"unreadable figure {figures[0]!r}")

    errors = [ERROR.match(line).group(1) for line in lines if ERROR.match(line)]
    tool_errors = [line for line in lines if line.startswith(("%Error", "%Fatal")) or "Assertion failed" in line]
    verdicts = [VERDICT.match(line).group(0) for line in lines if VERDICT.match(line)]
    if tool_errors:
        raise Miss(f"simulator error: {tool_errors[0]}")
    if returncode != 0:
        raise Miss(f"exit status {returncode}")
    if len(verdicts) != 1:
        raise Miss(f"{len(verdicts)} BENCH verdict lines")

    if errors or verdicts[0] != "BENCH PASS":
        raise Miss(f"figure {figure:.3f} with {verdicts[0]} and {len(errors)} errors, the first: "
                   f"{errors[0] if errors else 'none'}")
    return figure


def run_seed(root, binary, banks, seed, folder, extra):
    log = folder / f"seed_{seed}.log"
    command = [str(binary), "+verilator+seed+1", *extra, "+test=workload", f"+seed={seed}", "+windows=1", "+period_ns=1"]
    (folder / f"seed_{seed}.log.cmd").write_text(f"cd {root} && " + " ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log.write_text(output if isinstance(output, str) else output.decode(errors="replace"))
        return seed, None, f"time-out after {RUN_SECONDS} s"
    except OSError as error:
        return seed, None, f"could not start the bench: {error}"
    log.write_text(result.stdout)
    try:
        return seed, judge(result.stdout, banks, seed, result.returncode), None
    except Miss as miss:
        return seed, None, str(miss)


def table(results, seeds):
    lines = [f"{'banks':>5} {'draws':>5} {'lowest':>7} {'median':>7} {'highest':>7} {'below ' + str(GOAL):>11}"]
    for banks, figures in results.items():
        values = [figures[seed] for seed in seeds if figures.get(seed) is not None]
        if len(values) != len(seeds):
            lines.append(f"{banks:>5} {len(values):>5} (incomplete, see the misses)")
            continue
        below = sum(value < GOAL for value in values)
        lines.append(f"{banks:>5} {len(values):>5} {min(values):7.3f} {statistics.median(values):7.3f} "
                     f"{max(values):7.3f} {below:>11}")
    lines.append("")
    lines.append("seed " + " ".join(f"{banks:>7} banks" for banks in results))
    for seed in seeds:
        cells = []
        for figures in results.values():
            value = figures.get(seed)
            cells.append(f"{'-' if value is None else f'{value:.3f}':>13}")
        lines.append(f"{seed:>4} " + " ".join(cells))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    parser.add_argument("--out", default="build/rate_draws", type=Path)
    parser.add_argument("--banks", default="4,8")
    parser.add_argument("--seeds", default="1-40")
    parser.add_argument("--jobs", default=4, type=int)
    parser.add_argument("--plusarg", action="append", default=[],
                        help="added ahead of the run's own plus arguments, so that it takes precedence")
    args = parser.parse_args()

    root = args.root.resolve()
    out = args.out if args.out.is_absolute() else root / args.out
    seeds = seed_list(args.seeds)
    bank_counts = [int(banks) for banks in args.banks.split(",")]
    misses = []
    results = {}

    # both builds at once, then every draw in one pool
    folders = {banks: out / f"banks{banks}" for banks in bank_counts}
    binaries = {}
    with ThreadPoolExecutor(max_workers=len(bank_counts)) as pool:
        builds = {banks: pool.submit(build, root, banks, folders[banks], max(1, args.jobs // len(bank_counts)))
                  for banks in bank_counts}
        for banks, job in builds.items():
            results[banks] = {}
            try:
                binaries[banks] = job.result()
            except (Miss, OSError, KeyError, ValueError) as miss:
                misses.append(f"{banks} banks: {miss}")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [(banks, pool.submit(run_seed, root, binaries[banks], banks, seed, folders[banks], args.plusarg))
                for banks in binaries for seed in seeds]
        for banks, job in runs:
            seed, figure, miss = job.result()
            results[banks][seed] = figure
            if miss:
                misses.append(f"{banks} banks, seed {seed}: {miss} ({folders[banks] / f'seed_{seed}.log'})")

    lines = [f"placements_per_ns of +test=workload +windows=1, seeds {args.seeds}, goal at least {GOAL}", ""]
    lines += table(results, seeds)
    lowest = min((value for figures in results.values() for value in figures.values() if value is not None), default=None)
    lines.append("")
    lines += [f"RATE_DRAWS MISS {miss}" for miss in misses]
    if misses:
        lines.append(f"RATE_DRAWS FAIL: {len(misses)} runs or builds could not be judged")
    elif lowest < GOAL:
        lines.append(f"RATE_DRAWS FAIL: lowest figure {lowest:.3f} is below {GOAL}")
    else:
        lines.append(f"RATE_DRAWS PASS: lowest figure {lowest:.3f}")

    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if lines[-1].startswith("RATE_DRAWS PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
