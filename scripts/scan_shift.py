#!/usr/bin/env python3
"""Scan shift check: trace each chain in a gate netlist, then flush patterns through it in Verilator"""

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import ChainError, read_netlist, shift_cone, trace_chains, write_cone  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CELL_LIBRARIES = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
                  "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
VT_FLAVORS = ["RVT", "LVT", "SLVT"]
MACRO_MODELS = [ROOT / "rtl/models/fakeram_256x128.sv"]
CLOCK_GATE_MODEL = ROOT / "tests/scan/asap7_icg.v"
HARNESS = ROOT / "tests/scan/shift_main.cpp"


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (log {log})")
    return time.time() - started


def write_cell_models(platform, work):
    """Cell models from the kit's Liberty, and each modelled cell's output pins"""
    script = []
    for vt in VT_FLAVORS:
        for pattern in CELL_LIBRARIES:
            library = platform / "lib/NLDM" / ("asap7sc7p5t_" + pattern.format(vt=vt))
            if not library.exists():
                fail(f"no Liberty {library}")
            script.append(f"read_liberty -ignore_miss_func {library}")
    # drops the second state bit that read_liberty gives each flop, which no pin reads
    script.append("opt_clean -purge")
    script.append(f"write_verilog -noattr {work / 'cells.v'}")
    run(["yosys", "-q", "-p", "; ".join(script)], work / "cells.log", 300)

    outputs = {}
    for model in [work / "cells.v", CLOCK_GATE_MODEL] + MACRO_MODELS:
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", model.read_text(), re.M | re.S):
            outputs[name] = set(re.findall(r"^\s*output\s+(?:logic\s+)?(?:\[[^]]*\]\s*)?(\w+)", body, re.M))
    return outputs


def write_stubs(netlist, kept, outputs, work):
    """Empty modules for the physical cells, which are instantiated without pins"""
    modelled = set(outputs)
    stubs = []
    for cell in sorted({netlist.instances[name].cell for name in kept} - modelled):
        users = [netlist.instances[name] for name in kept if netlist.instances[name].cell == cell]
        if any(inst.pins for inst in users):
            fail(f"no model for {cell} ({len(users)} instances)")
        stubs.append(f"module {cell};\nendmodule\n")
    (work / "stubs.v").write_text("".join(stubs))
    return [work / "cells.v", work / "stubs.v", CLOCK_GATE_MODEL] + MACRO_MODELS


def patterns(chains, cycles):
    """A walking one, then random bits, for each chain"""
    bits = {}
    for chain in chains:
        generator = random.Random(1000 + chain.index)
        walking = [1 if step % 16 == chain.index else 0 for step in range(64)]
        bits[chain.index] = walking + [generator.getrandbits(1) for _ in range(cycles - 64)]
    return bits


def best_lag(sent, seen, cycles):
    """Delay and polarity under which the output matches the input best, for the failure message"""
    sent_word = int("".join(map(str, reversed(sent))), 2)
    seen_word = int("".join(map(str, reversed(seen))), 2)
    best = None
    for lag in range(cycles // 2):
        width = cycles - lag
        mask = (1 << width) - 1
        difference = ((seen_word >> lag) ^ sent_word) & mask
        for inverted in (0, 1):
            misses = width - bin(difference).count("1") if inverted else bin(difference).count("1")
            if best is None or misses < best[2]:
                best = (lag, inverted, misses)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    args = parser.parse_args()

    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        fail(f"no netlist {netlist_path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # trace
    outputs = write_cell_models(Path(args.platform), work)
    started = time.time()
    try:
        netlist = read_netlist(netlist_path, outputs)
        chains = trace_chains(netlist, args.chains)
    except (ChainError, ValueError) as error:
        fail(str(error))
    print(f"scan-shift: {netlist_path}, {len(netlist.instances)} instances, traced in {time.time() - started:.0f} s")
    print(f"{'chain':>5} {'clock':>5} {'flops':>6} {'inverters':>9} {'buffers':>7} {'gated':>6}  last stage")
    for chain in chains:
        print(f"{chain.index:>5} {chain.clock:>5} {len(chain.stages):>6} {chain.inversions - len(chain.stages):>9} "
              f"{chain.buffers:>7} {chain.gates:>6}  {chain.stages[-1]}")

    # cone of the shift paths
    kept, ties = shift_cone(netlist)
    write_cone(netlist, kept, ties, work / "shift_cone.v")
    flops = sum(1 for name in kept if netlist.instances[name].cell.startswith("SDFH"))
    tied = sum(1 for pin in ties.values() if pin == "D")
    print(f"scan-shift: {len(kept)} of {len(netlist.instances)} instances simulated; D tied low on {tied} of "
          f"{flops} flops and ENA on {len(ties) - tied} clock gates, whose SE is a buffered scan_en")

    # build, skipped when its sources are unchanged
    sources = write_stubs(netlist, kept, outputs, work) + [work / "shift_cone.v", HARNESS]
    digest = hashlib.sha256(b"".join(Path(source).read_bytes() for source in sources)).hexdigest()
    stamp = work / "obj" / "sources.sha256"
    if stamp.exists() and stamp.read_text() == digest and (work / "obj" / "shift").exists():
        print("scan-shift: Verilator build is up to date")
    else:
        stamp.unlink(missing_ok=True)
        build = ["verilator", "--cc", "--exe", "--build", "-j", str(args.threads),
                 "--top-module", "odp_tracker", "-Mdir", str(work / "obj"), "-o", "shift",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                 "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
        build += [str(source) for source in sources]
        seconds = run(build, work / "verilator.log", 1800)
        stamp.write_text(digest)
        print(f"scan-shift: Verilator build {seconds:.0f} s")

    # shift
    longest = max(len(chain.stages) for chain in chains)
    cycles = 2 * longest + 128
    sent = patterns(chains, cycles)
    with open(work / "stimulus.txt", "w") as handle:
        for step in range(cycles):
            handle.write(f"{sum(sent[chain.index][step] << chain.index for chain in chains):02x}\n")
    seconds = run([str(work / "obj/shift"), str(work / "stimulus.txt"), str(work / "response.txt")],
                  work / "shift.log", 600)
    response = [int(line, 16) for line in (work / "response.txt").read_text().split()]
    if len(response) != cycles:
        fail(f"harness gave {len(response)} cycles of {cycles}")
    print(f"scan-shift: {cycles} shift cycles in {seconds:.0f} s")

    # compare
    failures = 0
    for chain in chains:
        length = len(chain.stages)
        polarity = chain.inversions % 2
        seen = [(word >> chain.index) & 1 for word in response]
        misses = [step for step in range(length, cycles)
                  if seen[step] != sent[chain.index][step - length] ^ polarity]
        checked = cycles - length
        kind = "inverted" if polarity else "true"
        if misses:
            failures += 1
            lag, inverted, lag_misses = best_lag(sent[chain.index], seen, cycles)
            print(f"chain {chain.index}: FAIL, {len(misses)} of {checked} bits differ from the input {length} cycles "
                  f"earlier ({kind}), first at cycle {misses[0]}; best fit {lag} cycles "
                  f"{'inverted' if inverted else 'true'} with {lag_misses} misses")
        else:
            print(f"chain {chain.index}: pass, {checked} bits out {length} cycles after in, {kind}")
    if failures:
        fail(f"{failures} of {len(chains)} chains do not shift")
    print(f"scan-shift: PASS, {len(chains)} chains, {sum(len(chain.stages) for chain in chains)} flops")


if __name__ == "__main__":
    main()
