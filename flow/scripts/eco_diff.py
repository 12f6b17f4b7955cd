#!/usr/bin/env python3
"""Functional patch between a database's netlist and the resynthesized ECO revision

usage: eco_diff.py --base START.v --eco ECO.v --platform DIR --tag NAME --patch OUT.txt

Registers, ports and SRAM pins keep their names between the netlists; gates and nets do not,
and ABC maps unchanged logic differently each time, so cones are compared by function over
random patterns (and patterns mined where the netlists differ). Each ECO net of a changed cone
is paired with the base net that has its values wherever the endpoints it reaches agree; where
the two differ, the base net is a possible cut. At each cut kept the base net gets a new driver,
the ECO logic for it, copied down to nets that the base already has.

The patch file has one record a line (names as the netlists write them):
  flop NAME MASTER PARTNER...   new register, clocked like the partners (registers of both)
  cell NAME MASTER              new gate
  pin CELL PIN REF              input of a new gate or flop
  out CELL PIN NET              output of a new gate or flop, on a new net
  drive REF REF                 the base net at the first REF is driven from the second
  endpoint TARGET REF           a register's D, an SRAM or clock gate input or an output port
                                moves to REF
REF is reg:NAME (its QN), port:NAME, macro:INST/PIN, base:INST/PIN (an output pin), const:0 or 1,
or net:NAME, a net of the patch.
"""

import argparse
import fnmatch
import itertools
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_logic  # noqa: E402
from eco_logic import Logic, load_cells, plain, robust  # noqa: E402

sys.setrecursionlimit(20000)
UNNAMED = re.compile(r"_\d+_")


def forward_cone(logic, nets, pins):
    """Nets of a netlist whose value depends on the given nets or cell pins"""
    reached = set(nets)
    for inst_name in logic.order():
        inst = logic.instances[inst_name]
        cell = logic.cells[inst.cell]
        hit = any((inst_name, pin) in pins or logic.resolve(inst.pins[pin]) in reached
                  for pin in cell.inputs if inst.pins.get(pin))
        if hit:
            reached.update(inst.pins[pin] for pin in cell.outputs if inst.pins.get(pin))
    return reached


def cone_cells(logic, net, seen=None):
    """Combinational cells of a net's fan-in cone, down to leaves"""
    seen = set() if seen is None else seen
    pending = [net]
    while pending:
        driver = logic.gate_of(pending.pop())
        if driver is None or driver[0] in seen:
            continue
        seen.add(driver[0])
        pending.extend(net for _, net in logic.input_nets(driver[0]) if net)
    return seen


def structural_keys(logic):
    """A key for each net from its cells' functions down to named leaves"""
    keys = {net: ("leaf", leaf) for net, leaf in logic.leaves.items()}
    for inst_name in logic.order():
        inst = logic.instances[inst_name]
        cell = logic.cells[inst.cell]
        inputs = tuple(keys.get(logic.resolve(net), ("open", net)) if net else None
                       for _, net in logic.input_nets(inst_name))
        for pin in cell.outputs:
            if inst.pins.get(pin):
                keys[inst.pins[pin]] = hash((cell.function, pin, inputs))
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--tag", required=True, help="prefix of new cell and net names")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--ignore", nargs="*", default=["port:scan_out[*"],
                        help="endpoints that the layout adds to (scan outputs), not compared")
    parser.add_argument("--differs", help="points that a formal comparison of an earlier edit found "
                        "different (lines 'differs outputs NAME' or 'differs registers NAME'); each "
                        "takes its whole ECO cone, since random patterns did not show them")
    arguments = parser.parse_args()

    cells = load_cells(arguments.platform)
    base = Logic(arguments.base, cells)
    eco = Logic(arguments.eco, cells)
    sb = base.simulate()
    se = eco.simulate()

    # Registers that synthesis left without an RTL name (_123_) are paired by the function at
    # their D input, a few rounds, as each pairing can reveal the next.
    for _ in range(8):
        unnamed_base = {name: sb[base.endpoints[f"reg:{name}"]] for name in base.registers
                        if UNNAMED.fullmatch(name) and name not in eco.registers}
        unnamed_eco = {name: se[eco.endpoints[f"reg:{name}"]] for name in eco.registers
                       if UNNAMED.fullmatch(name) and name not in base.registers}
        by_value = {}
        for name, value in unnamed_base.items():
            by_value.setdefault(value, []).append(name)
        paired = 0
        for name, value in unnamed_eco.items():
            if len(by_value.get(value, [])) == 1 and robust(value):
                eco.rename_register(name, by_value.pop(value)[0])
                paired += 1
        if not paired and unnamed_base and len(unnamed_base) == len(unnamed_eco):
            # Registers that read each other: the nearest D functions, where they are near
            for name, value in sorted(unnamed_eco.items()):
                left = [other for other in unnamed_base if other not in eco.registers]
                nearest = min(left, key=lambda other: bin(unnamed_base[other] ^ value).count("1"))
                if bin(unnamed_base[nearest] ^ value).count("1") < eco_logic.WIDTH // 4:
                    eco.rename_register(name, nearest)
                    paired += 1
        if not paired:
            break
        print(f"eco_diff: {paired} unnamed registers paired by their D function")
        se = eco.simulate()
    print(f"eco_diff: base {len(base.instances)} cells, {len(base.registers)} registers, "
          f"{len(base.endpoints)} endpoints")
    print(f"eco_diff: eco  {len(eco.instances)} cells, {len(eco.registers)} registers, "
          f"{len(eco.endpoints)} endpoints")

    # Patterns are mined where the netlists differ, and everything is simulated again on them.
    difference = 0
    for name in set(base.endpoints) & set(eco.endpoints):
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore):
            difference |= sb[base.endpoints[name]] ^ se[eco.endpoints[name]]
    mined = eco_logic.mine(sorted(set(base.leaves.values()) | set(eco.leaves.values())), difference)
    if mined:
        sb = base.simulate()
        se = eco.simulate()
    print(f"eco_diff: {eco_logic.FIRST_WIDTH} random patterns and {mined} mined near the "
          f"{bin(difference).count('1')} where the netlists differ")

    # endpoints: structure and function
    common = sorted(name for name in set(base.endpoints) & set(eco.endpoints)
                    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore))
    added = sorted(set(eco.endpoints) - set(base.endpoints))
    dropped = sorted(set(base.endpoints) - set(eco.endpoints))
    base_keys = structural_keys(base)
    eco_keys = structural_keys(eco)
    structural = [name for name in common
                  if base_keys.get(base.endpoints[name]) != eco_keys.get(eco.endpoints[name])]
    changed = [name for name in common if sb.get(base.endpoints[name]) != se.get(eco.endpoints[name])]
    print(f"eco_diff: {len(common)} endpoints in both, {len(structural)} with another cone structure, "
          f"{len(changed)} with another function; {len(added)} new, {len(dropped)} gone")
    base_cone, eco_cone = set(), set()
    for name in structural:
        cone_cells(base, base.endpoints[name], base_cone)
        cone_cells(eco, eco.endpoints[name], eco_cone)
    print(f"eco_diff: cones of another structure hold {len(base_cone)} base and {len(eco_cone)} eco cells")
    base_cone, eco_cone = set(), set()
    for name in changed:
        cone_cells(base, base.endpoints[name], base_cone)
        cone_cells(eco, eco.endpoints[name], eco_cone)
    print(f"eco_diff: cones of another function hold {len(base_cone)} base and {len(eco_cone)} eco cells")
    for name in changed:
        print(f"  changed {name}")
    for name in added:
        print(f"  new     {name}")
    for name in dropped:
        print(f"  only in the base (not compared) {name}")
    if any(not name.startswith("reg:") for name in added):
        raise SystemExit("eco_diff: only registers may come")
    if any(name.startswith("reg:") for name in dropped):
        raise SystemExit("eco_diff: a register of the base is gone; the patch does not remove registers")

    # Each ECO net in the changed cones corresponds to the base net that gives its function in
    # every pattern where the endpoints it reaches agree, the nearest one where several do. It
    # is changed where its own function is not that net's.
    cone, base_cone = set(), set()
    for name in changed + added:
        cone_cells(eco, eco.endpoints[name], cone)
    for name in changed:
        cone_cells(base, base.endpoints[name], base_cone)
    order = [inst for inst in eco.order() if inst in cone]
    reach = {}
    for number, name in enumerate(changed):
        reach[eco.endpoints[name]] = reach.get(eco.endpoints[name], 0) | (1 << number)
    for inst in reversed(order):
        eco_inst = eco.instances[inst]
        bits = 0
        for pin in eco.cells[eco_inst.cell].outputs:
            bits |= reach.get(eco_inst.pins.get(pin), 0)
        for _, net in eco.input_nets(inst):
            if net:
                reach[net] = reach.get(net, 0) | bits
    differences = [sb[base.endpoints[name]] ^ se[eco.endpoints[name]] for name in changed]
    candidates = set()
    for inst in base_cone:
        base_inst = base.instances[inst]
        candidates.update(base_inst.pins[pin] for pin in base.cells[base_inst.cell].outputs if base_inst.pins.get(pin))
    candidates = sorted(net for net in candidates if robust(sb[net], loose=True))
    by_mask = {}
    correspond = {}
    for inst in order:
        eco_inst = eco.instances[inst]
        for pin in eco.cells[eco_inst.cell].outputs:
            net = eco_inst.pins.get(pin)
            if net is None or not reach.get(net):
                continue
            bits = reach[net]
            if bits not in by_mask:
                agree = eco_logic.MASK
                for number in range(len(changed)):
                    if bits >> number & 1:
                        agree &= ~differences[number]
                table = {}
                for base_net in candidates:
                    # keyed by hash, as a thousand tables of masked values took gigabytes
                    table.setdefault(hash(sb[base_net] & agree), []).append(base_net)
                by_mask[bits] = (agree, table)
            agree, table = by_mask[bits]
            key = se[net] & agree
            if key == 0 or key == agree or hash(key) not in table:
                continue
            matches = [base_net for base_net in table[hash(key)] if sb[base_net] & agree == key]
            if matches:
                correspond[net] = min(matches, key=lambda base_net: bin(se[net] ^ sb[base_net]).count("1"))
    cuttable = {net: base_net for net, base_net in correspond.items()
                if se[net] != sb[base_net] and base.gate_of(base_net) is not None}
    print(f"eco_diff: {len(cone)} ECO cells in the changed cones, {len(correspond)} of their nets "
          f"correspond to base nets, {len(cuttable)} of those changed ({len(by_mask)} masks)")

    # Cuts: a base net at a cut is driven anew with its ECO net's function. Nets that reach the
    # most changed endpoints are tried first (the change's own signals, such as a grant), and a
    # cut is kept if no endpoint outside the changed ones moves with it and the changed ones come
    # nearer to the ECO netlist. Cuts that no endpoint needs are dropped at the end.
    unchanged = [name for name in common if name not in set(changed)]
    watched = {base.endpoints[name]: se[eco.endpoints[name]] for name in unchanged}

    def damage(values):
        return any(values[net] != value for net, value in watched.items())

    def distance(values):
        return sum(bin(values[base.endpoints[name]] ^ se[eco.endpoints[name]]).count("1") for name in changed)

    def apply(chosen):
        return base.resimulate(sb, {base_net: se[eco_net] for eco_net, base_net in chosen.items()})

    cuts = {}
    refused = 0
    patched = sb
    current = distance(patched)
    for net in sorted(cuttable, key=lambda net: (-bin(reach[net]).count("1"), net)):
        if current == 0:
            break
        base_net = cuttable[net]
        if base_net in cuts.values() or patched[base_net] == se[net]:
            continue
        trial = apply(dict(cuts, **{net: base_net}))
        if damage(trial):
            refused += 1
            continue
        if distance(trial) < current:
            cuts[net] = base_net
            patched = trial
            current = distance(trial)
    for net in list(cuts):
        trial = dict(cuts)
        del trial[net]
        values = apply(trial)
        if not damage(values) and distance(values) <= current:
            cuts = trial
            patched = values
    print(f"eco_diff: {len(cuts)} cuts kept, {refused} refused for moving other endpoints")
    endpoints = {}
    wrong = [name for name in changed if patched[base.endpoints[name]] != se[eco.endpoints[name]]]
    if wrong:
        print(f"eco_diff: {len(wrong)} endpoints take their ECO cone: {' '.join(wrong[:8])}")
        endpoints = {name: eco.endpoints[name] for name in wrong}
    forced = []
    if arguments.differs:
        kinds = {"outputs": "port", "registers": "reg"}
        for line in Path(arguments.differs).read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3 or words[0] != "differs" or words[1] not in kinds:
                raise SystemExit(f"eco_diff: unreadable line in {arguments.differs}: {line}")
            name = f"{kinds[words[1]]}:{words[2]}"
            if name not in eco.endpoints or name not in base.endpoints:
                raise SystemExit(f"eco_diff: {name} from {arguments.differs} is no endpoint of both netlists")
            forced.append(name)
        for name in forced:
            endpoints[name] = eco.endpoints[name]
        print(f"eco_diff: {len(forced)} endpoints from {arguments.differs} take their ECO cone: {' '.join(forced)}")
    kept = [name for name in common if name not in endpoints
            and patched[base.endpoints[name]] != se[eco.endpoints[name]]]
    if kept:
        raise SystemExit(f"eco_diff: {len(kept)} endpoints differ with the cuts, first {kept[:5]}")
    print(f"eco_diff: {len(cuts)} base nets driven anew and {len(endpoints)} endpoints rebuilt; "
          f"every endpoint then matches")

    # Base nets that the patch may read: none that depends on a net it changes, so no loop forms.
    changed_nets = forward_cone(base, set(cuts.values()), set())
    index = {}
    for net, value in patched.items():
        if net in changed_nets or not robust(value):
            continue
        if net in base.leaves or base.gate_of(net) is not None:
            rank = 0 if net in base.leaves else 1
            if value not in index or rank < index[value][0]:
                index[value] = (rank, net)

    def base_ref(net):
        net = base.resolve(net)
        if net in base.leaves:
            kind, name = base.leaves[net].split(":", 1)
            return f"{kind}:{name}"
        inst, pin = base.driver[net]
        return f"base:{plain(inst)}/{pin}"

    records = []
    made = {}
    counter = itertools.count()

    # A point from --differs is copied whole, down to registers and ports: the random patterns
    # that chose the cuts and the equal base nets are the ones that missed it.
    made_whole = {}

    def copy(net, root=False, whole=False):
        net = eco.resolve(net)
        if net in cuts and not root and not whole:
            return base_ref(cuts[net])
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        if net in eco.leaves:
            leaf = eco.leaves[net]
            if leaf.startswith("gclk:"):
                raise SystemExit(f"eco_diff: the patch would read the clock net {net}")
            return leaf
        value = se[net]
        if value in index and not root and not whole:
            return base_ref(index[value][1])
        memo = made_whole if whole else made
        if net in memo:
            return memo[net]
        driver = eco.gate_of(net)
        if driver is None:
            raise SystemExit(f"eco_diff: eco net {net} has no driver")
        inst = eco.instances[driver[0]]
        if eco.cells[inst.cell].kind == "tie":
            return f"const:{int(value == eco_logic.MASK)}"
        name = f"{arguments.tag}_cell_{next(counter)}"
        out_net = f"{arguments.tag}_net_{name.rsplit('_', 1)[1]}"
        memo[net] = f"net:{out_net}"
        inputs = [(pin, copy(input_net, whole=whole)) for pin, input_net in eco.input_nets(driver[0])
                  if input_net]
        records.append(f"cell {name} {inst.cell}")
        records.extend(f"pin {name} {pin} {ref}" for pin, ref in inputs)
        records.append(f"out {name} {driver[1]} {out_net}")
        return memo[net]

    # new registers first, so that the gates can read them
    for name in added:
        register = name.split(":", 1)[1]
        inst = eco.registers[register]
        clock = eco.resolve(inst.pins["CLK"])
        partners = [other for other, flop in eco.registers.items()
                    if other in base.registers and eco.resolve(flop.pins["CLK"]) == clock]
        partners.sort(key=lambda other: -len(os.path.commonprefix([register, other])))
        if not partners:
            raise SystemExit(f"eco_diff: new register {register} shares its clock with no base register")
        records.append(f"flop {plain(inst.name)} {inst.cell} {' '.join(partners[:24])}")
        records.append(f"out {plain(inst.name)} QN {arguments.tag}_reg_{next(counter)}")
        made[eco.resolve(inst.pins["QN"])] = f"net:{records[-1].split()[-1]}"
    for name in added:
        register = name.split(":", 1)[1]
        ref = copy(eco.endpoints[name])
        records.append(f"endpoint reg:{register}/D {ref}")

    for net, base_net in sorted(cuts.items(), key=lambda item: item[1]):
        records.append(f"drive {base_ref(base_net)} {copy(net, root=True)}")
    for name, eco_net in sorted(endpoints.items()):
        target = f"{name}/D" if name.startswith("reg:") else name
        records.append(f"endpoint {target} {copy(eco_net, whole=name in forced)}")

    masters = Counter(record.split()[2] for record in records if record.startswith(("cell ", "flop ")))
    gates = sum(1 for record in records if record.startswith("cell "))
    flops = sum(1 for record in records if record.startswith("flop "))
    print(f"eco_diff: patch of {gates} gates and {flops} registers: "
          + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(records) + "\n")
    print(f"eco_diff: wrote {arguments.patch}")


if __name__ == "__main__":
    main()
