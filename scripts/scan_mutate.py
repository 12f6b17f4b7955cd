#!/usr/bin/env python3
"""Broken copies of a stitched netlist for the scan shift self-test; prints the miss each must raise"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import read_netlist, trace_chains  # noqa: E402

MUTANTS = {
    "swap": "scan_in[1] reaches scan_out[2]",
    "skip": "scan flops are on no chain",
    "enable": "chain 5: FAIL",
    "sync_end": "chain 0 ends on a synchronizer's first stage",
    "gate": "chain {chain}: FAIL",
}


def connect(statement, pin, net):
    changed, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\\])*?\s*\)" % pin, f".{pin}({net} )", statement)
    if count != 1:
        raise SystemExit(f"scan_mutate: no single .{pin} in {statement[:80]}")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    text = netlist.text
    edits = {}
    expect = MUTANTS[args.mutant]

    def statement(name):
        start, end = netlist.instances[name].span
        return edits.get(name, text[start:end])

    if args.mutant == "swap":
        # chains 1 and 2 take each other's scan input
        swapped = text.replace("(scan_in[1])", "(scan_in[@])").replace("(scan_in[2])", "(scan_in[1])")
        swapped = swapped.replace("(scan_in[@])", "(scan_in[2])")
        if swapped == text:
            raise SystemExit("scan_mutate: scan_in[1] and scan_in[2] are not connected by name")
        text = swapped
    else:
        chains = trace_chains(netlist, 8)
        if args.mutant == "skip":
            # the middle stage of chain 3 is bypassed and its SI tied low
            stages = chains[3].stages
            middle = len(stages) // 2
            skipped, following = stages[middle], stages[middle + 1]
            edits[following] = connect(statement(following), "SI", netlist.instances[skipped].pins["SI"])
            edits[skipped] = connect(statement(skipped), "SI", "1'b0")
        elif args.mutant == "enable":
            # one flop of chain 5 loses its scan enable
            stage = chains[5].stages[len(chains[5].stages) // 3]
            edits[stage] = connect(statement(stage), "SE", "1'b0")
        elif args.mutant == "sync_end":
            # the last stage of chain 0 is renamed as a synchronizer's first stage
            last = chains[0].stages[-1]
            original = statement(last)
            if last + " " not in original:
                raise SystemExit(f"scan_mutate: cannot rename {last}")
            edits[last] = original.replace(last + " ", "\\u_selftest_sync.meta_q$_DFF_P_ ", 1)

        elif args.mutant == "gate":
            # the clock gate with the most flops loses its test enable
            chain_of = {stage: chain.index for chain in chains for stage in chain.stages}
            gated = {}
            for inst in netlist.instances.values():
                if inst.cell.startswith("SDFH"):
                    gated.setdefault(inst.pins.get("CLK"), []).append(inst.name)
            gates = [inst for inst in netlist.instances.values() if inst.cell.startswith("ICG")]
            gate = max(gates, key=lambda inst: len(gated.get(inst.pins.get("GCLK"), [])))
            edits[gate.name] = connect(statement(gate.name), "SE", "1'b0")
            expect = expect.format(chain=chain_of[gated[gate.pins["GCLK"]][0]])

        for name in sorted(edits, key=lambda item: netlist.instances[item].span[0], reverse=True):
            start, end = netlist.instances[name].span
            text = text[:start] + edits[name] + text[end:]

    Path(args.out).write_text(text)
    print(expect)


if __name__ == "__main__":
    main()
