#!/usr/bin/env python3
"""ECO 1 patch by request masking: the base arbiter of each bank is left as it is

usage: eco_mask.py --base START.v --eco ECO.v --platform DIR --tag NAME --patch OUT.txt

Where an INVALIDATE at the head of the host queue beats a pipe under the ECO rule (the pipe sat
out last, or its level is at or below the host's), that pipe's request is masked before the
base arbiter sees it. The base arbiter then grants exactly what the ECO arbiter grants, since a
masked pipe could not have won over the host or over a pipe that still asks. The host wins
with an invalidation exactly when it asks and no pipe request is left, and then the enable of
the granted level's pointer is held. The arbiter's nets are found by their function over the
random patterns of flow/scripts/eco_logic.py, and the patched netlist is simulated against the
ECO synthesis before the patch is written, in the record format of flow/scripts/eco_diff.py.
"""

import argparse
import fnmatch
import functools
import itertools
import operator
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_logic  # noqa: E402
from eco_logic import Logic, load_cells, plain, robust  # noqa: E402

sys.setrecursionlimit(20000)

PIPES = 4
HOST = 4
LEVELS = 4
HOST_SLOTS = 4
# host_slot_t from its top: fill, ready, inval, mark, then the 40-bit key, 16-bit mask, 4-bit tag
HOST_INVAL_BIT = 61
DONT_USE = ["*x1p*", "*xp*", "SDF*", "ICG*"]
ENABLE_DEPTH = 6
CONSTANT_NETS = {"1'b0", "1'b1", "1'h0", "1'h1"}


def fanout(logic, nets):
    """Nets that depend on the given nets, through gates only"""
    if not hasattr(logic, "_gate_readers"):
        logic._gate_readers = {}
        for name in logic.order():
            for _, net in logic.input_nets(name):
                if net:
                    logic._gate_readers.setdefault(net, []).append(name)
    reached = {logic.resolve(net) for net in nets}
    pending = list(reached)
    while pending:
        for reader in logic._gate_readers.get(pending.pop(), []):
            inst = logic.instances[reader]
            for pin in logic.cells[inst.cell].outputs:
                net = inst.pins.get(pin)
                if net and net not in reached:
                    reached.add(net)
                    pending.append(net)
    return reached


def reach_around(logic, nets, blocked):
    """Nets that depend on the given nets through gates, on paths that pass no blocked net"""
    reached = {logic.resolve(net) for net in nets}
    pending = list(reached)
    while pending:
        for reader in logic._gate_readers.get(pending.pop(), []):
            inst = logic.instances[reader]
            for pin in logic.cells[inst.cell].outputs:
                net = inst.pins.get(pin)
                if net and net not in reached:
                    reached.add(net)
                    if net not in blocked:
                        pending.append(net)
    return reached


def variables(count):
    """Truth tables of count inputs, one int each over 2**count rows"""
    rows = 1 << count
    return [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)], (1 << rows) - 1


class Patch:
    """New cells in the patch format, with their values over the patterns"""

    def __init__(self, base, cells, tag):
        self.base = base
        self.cells = cells
        self.tag = tag
        self.records = []
        self.values = {}
        self.reads = {}
        self.count = itertools.count()
        self.gates = 0
        self.masters = {}
        self.sizes = {}
        self.inverted = {}
        for name, cell in cells.items():
            if cell.kind != "logic" or list(cell.outputs) != ["Y"] or name.startswith(("CK", "HB")):
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in DONT_USE):
                continue
            family = re.sub(r"x\d+f?_ASAP7", "_ASAP7", name)
            drive = int(re.search(r"x(\d+)", name).group(1))
            if family not in self.masters or drive < self.masters[family][0]:
                self.masters[family] = (drive, name)
            self.sizes.setdefault(family, []).append((drive, name))

    def ref(self, net):
        """Patch reference of a base net"""
        net = self.base.resolve(net)
        if net in self.base.leaves:
            kind, name = self.base.leaves[net].split(":", 1)
            if kind == "gclk":
                raise SystemExit(f"eco_mask: the patch would read the clock net {net}")
            return f"{kind}:{name}"
        inst, pin = self.base.driver[net]
        return f"base:{plain(inst)}/{pin}"

    def value(self, ref, values):
        if ref.startswith("net:"):
            return self.values[ref]
        return values[self.reads[ref]]

    def note(self, net):
        ref = self.ref(net)
        self.reads[ref] = self.base.resolve(net)
        return ref

    def cell(self, master, pins, values, stage):
        """A new gate on a new net; pins maps each input pin to a reference"""
        name = f"{self.tag}_cell_{next(self.count)}"
        net = f"{self.tag}_net_{name.rsplit('_', 1)[1]}"
        cell = self.cells[master]
        inputs = [self.value(pins[pin], values) for pin in cell.inputs]
        self.records.append(f"cell {name} {master}")
        self.records.extend(f"pin {name} {pin} {pins[pin]}" for pin in cell.inputs)
        self.records.append(f"out {name} Y {net}")
        self.values[f"net:{net}"] = cell.outputs["Y"](inputs)
        self.gates += 1
        stage.append(name)
        return f"net:{net}"

    def inverter(self, ref, values, stage):
        """The complement of a reference, one inverter per reference"""
        if ref not in self.inverted:
            self.inverted[ref] = self.cell(self.masters["INV_ASAP7_75t_R"][1], {"A": ref}, values, stage)
        return self.inverted[ref]

    def search(self, wanted, literals, suffixes=("_ASAP7_75t_R",), early=()):
        """The gate whose function of the literals is wanted (a function of their truth tables),
        with the fewest inverters before it. A literal is a pair (reference of its true value,
        reference of its complement); a missing one costs an inverter, half of one for a
        reference in early (which arrives well ahead of the others) and none where the patch
        has that inverter already. Returns (cost, master, {pin: (reference, inverted
        reference)}) or None."""
        count = len(literals)
        tables, full = variables(count)
        target = wanted(*tables) & full
        choices = []
        for true_ref, false_ref in literals:
            choices.append([(true_ref or ("~", false_ref), False), (false_ref or ("~", true_ref), True)])
        best = None
        for suffix in suffixes:
            for family, (_, master) in sorted(self.masters.items()):
                cell = self.cells[master]
                if not master.endswith(suffix) or len(cell.inputs) != count:
                    continue
                for order in itertools.permutations(range(count)):
                    for picks in itertools.product(*(choices[index] for index in order)):
                        inverted = {ref[1] for ref, _ in picks if isinstance(ref, tuple)} - set(self.inverted)
                        cost = sum(0.5 if ref in early else 1 for ref in inverted)
                        if best is not None and cost >= best[0]:
                            continue
                        inputs = [tables[index] ^ (full if inverted else 0) for index, (_, inverted) in zip(order, picks)]
                        if cell.outputs["Y"](inputs) & full == target:
                            best = (cost, master, {pin: ref for pin, (ref, _) in zip(cell.inputs, picks)})
            if best is not None and best[0] == 0:
                break
        return best

    def strengthen(self, loads=3, drive=2):
        """Gates that drive several pins of the patch get a stronger size (drive targets are
        sized by the edit, after the cell they replace)"""
        fanout = {}
        for record in self.records:
            fields = record.split()
            if fields[0] == "pin" and fields[3].startswith("net:"):
                fanout[fields[3][4:]] = fanout.get(fields[3][4:], 0) + 1
        strengthened = 0
        for number, record in enumerate(self.records):
            fields = record.split()
            if fields[0] != "cell" or fanout.get(f"{self.tag}_net_{fields[1].rsplit('_', 1)[1]}", 0) < loads:
                continue
            family = re.sub(r"x\d+f?_ASAP7", "_ASAP7", fields[2])
            if int(re.search(r"x(\d+)", fields[2]).group(1)) >= drive:
                continue
            stronger = [name for size, name in sorted(self.sizes.get(family, [])) if size >= drive]
            if stronger and stronger[0] != fields[2]:
                self.records[number] = f"cell {fields[1]} {stronger[0]}"
                strengthened += 1
        return strengthened

    def place(self, found, values, stage):
        """The gate that search found, with its inverters"""
        _, master, pins = found
        pins = {pin: self.inverter(ref[1], values, stage) if isinstance(ref, tuple) else ref
                for pin, ref in pins.items()}
        return self.cell(master, pins, values, stage)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--tag", required=True, help="prefix of new cell and net names")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--ignore", nargs="*", default=["port:scan_out[*"])
    arguments = parser.parse_args()

    cells = load_cells(arguments.platform)
    base = Logic(arguments.base, cells, hold={"scan_en": 0})
    eco = Logic(arguments.eco, cells, hold={"scan_en": 0})
    sb = base.simulate()
    se = eco.simulate()

    def ignored(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore)

    common = sorted(name for name in set(base.endpoints) & set(eco.endpoints) if not ignored(name))
    if set(eco.endpoints) - set(base.endpoints) - {name for name in eco.endpoints if ignored(name)}:
        raise SystemExit("eco_mask: the ECO netlist has endpoints that the base lacks")
    difference = 0
    for name in common:
        difference |= sb[base.endpoints[name]] ^ se[eco.endpoints[name]]
    mined = eco_logic.mine(sorted(set(base.leaves.values()) | set(eco.leaves.values())), difference)
    sb = base.simulate()
    se = eco.simulate()
    mask = eco_logic.MASK
    changed = [name for name in common if sb[base.endpoints[name]] != se[eco.endpoints[name]]]
    print(f"eco_mask: {eco_logic.FIRST_WIDTH} random patterns and {mined} mined near the "
          f"{bin(difference).count('1')} where the netlists differ; {len(changed)} endpoints differ")

    # nets by value, leaves first
    index = {}
    for net, value in sb.items():
        if (net in base.leaves or base.gate_of(net) is not None) and robust(value, loose=True):
            rank = 0 if net in base.leaves else 1
            index.setdefault(value, []).append((rank, net))
    for nets in index.values():
        nets.sort()
    qn = {register: base.resolve(inst.pins["QN"]) for register, inst in base.registers.items()}

    banks = sorted(int(match.group(1)) for register in base.registers
                   for match in [re.fullmatch(r"g_bank\[(\d+)\]\.u_bank\.u_arb\.last_q\[0\]", register)] if match)
    if not banks:
        raise SystemExit("eco_mask: no bank arbiter registers (g_bank[N].u_bank.u_arb.last_q)")
    patch = Patch(base, cells, arguments.tag)

    # The arbiter's inputs in each bank, from the registers as odp_bank writes them
    def model(bank):
        prefix = f"g_bank[{bank}].u_bank."

        def q(name):
            if prefix + name not in qn:
                raise SystemExit(f"eco_mask: no register {prefix}{name}")
            return ~sb[qn[prefix + name]] & mask

        def any_of(name, width):
            value = 0
            for bit in range(width):
                value |= q(f"{name}[{bit}]")
            return value

        lookup_in_c = q("c_lookup_q")
        note_count = [q("note_own_count_q[0]"), q("note_own_count_q[1]")]
        dirty_count = [q("dirty_own_count_q[0]"), q("dirty_own_count_q[1]")]
        note_room = (~note_count[0] & ~note_count[1] | note_count[0] & ~note_count[1] & ~lookup_in_c) & mask
        dirty_room = ~(~dirty_count[0] & dirty_count[1]) & mask
        opened = q("init_done") & ~q("c_host_q") & mask
        pipe_open = opened & any_of("credit_q", 2) & note_room & dirty_room
        read = [q("host_read_q[0]"), q("host_read_q[1]")]
        select = [~read[0] & ~read[1] & mask, read[0] & ~read[1] & mask, ~read[0] & read[1] & mask, read[0] & read[1]]

        def head(bit):
            value = 0
            for slot in range(HOST_SLOTS):
                value |= select[slot] & q(f"g_host_slot[{slot}].entry_q[{bit}]")
            return value

        fill, inval, mark = head(HOST_INVAL_BIT + 2), head(HOST_INVAL_BIT), head(HOST_INVAL_BIT - 1)
        host_waiting = any_of("host_count_q", 3)
        request = [any_of(f"g_pipe_slot[{pipe}].count_q", 2) & pipe_open for pipe in range(PIPES)]
        request.append(host_waiting & opened & (note_room | ~(fill | inval)) & (dirty_room | ~mark) & mask)
        return {
            "prefix": prefix, "request": request, "pipe_open": pipe_open, "inval": inval, "host_waiting": host_waiting,
            "level": [(q(f"levels_q[{2 * index + 1}]"), q(f"levels_q[{2 * index}]")) for index in range(PIPES + 1)],
            "last": [q(f"u_arb.last_q[{index}]") for index in range(PIPES + 1)],
            "read": read,
        }

    def nets_of(value):
        return [net for _, net in index.get(value, []) + index.get(~value & mask, [])]

    def literal(value, avoid):
        """References of a value and of its complement, from the base where it has them"""
        found = []
        for polarity in (value, ~value & mask):
            refs = [net for _, net in index.get(polarity, []) if net not in avoid]
            found.append(patch.note(refs[0]) if refs else None)
        if not any(found):
            return None
        return tuple(found)

    def need(value, avoid, what):
        pair = literal(value, avoid)
        if pair is None:
            raise SystemExit(f"eco_mask: no net of {what}")
        return pair

    def positive(pair, values, stage):
        """A reference of the true value, with an inverter where the base has only the complement"""
        return pair[0] or patch.inverter(pair[1], values, stage)

    def negative(pair, values, stage):
        return pair[1] or patch.inverter(pair[0], values, stage)

    def build(wanted, literals, values, stage, what):
        found = patch.search(wanted, literals)
        if found is None:
            raise SystemExit(f"eco_mask: no gate for {what}")
        return patch.place(found, values, stage)

    def replace(net, wanted, literals, values, stage, what):
        """A new driver for a base net: its old driver's function combined with the literals, in
        one gate where one does it, else a copy of the old driver and a gate after it"""
        inst, pin = base.gate_of(net)
        old = base.instances[inst]
        function = cells[old.cell].outputs[pin]
        inputs = [(patch.note(input_net), None) for _, input_net in base.input_nets(inst)]
        suffix = re.search(r"(_ASAP7_75t_\w+)$", old.cell).group(1)
        early = {ref for pair in literals for ref in pair if ref}
        found = patch.search(lambda *tables: wanted(function(list(tables[:len(inputs)])), *tables[len(inputs):]),
                             inputs + literals, (suffix, "_ASAP7_75t_R"), early)
        if found is not None and found[0] == 0:
            return patch.place(found, values, stage)
        after = patch.search(wanted, [("copy", None)] + literals)
        if after is None or (found is not None and found[0] <= after[0] + 1):
            if found is None:
                raise SystemExit(f"eco_mask: no gate for {what}")
            return patch.place(found, values, stage)
        copy = patch.cell(old.cell, {name: ref for name, (ref, _) in zip(cells[old.cell].inputs, inputs)}, values, stage)
        return build(wanted, [(copy, None)] + literals, values, stage, what)

    fanout(base, set())
    readers = base._gate_readers
    net_endpoints = {}
    for name, net in base.endpoints.items():
        net_endpoints.setdefault(net, []).append(name)

    def count_readers(prefix, pipe):
        """A slot's count bits (their register outputs and the buffer and inverter copies), and
        the gates reading them whose outputs reach more than the count's own update"""
        bits = {}
        for bit in range(2):
            register = f"{prefix}g_pipe_slot[{pipe}].count_q[{bit}]"
            if register not in qn:
                raise SystemExit(f"eco_mask: no register {register}")
            pending = [(qn[register], False)]
            while pending:
                net, true = pending.pop()
                if net in bits:
                    continue
                bits[net] = (bit, true)
                for reader in readers.get(net, []):
                    inst = base.instances[reader]
                    if len(cells[inst.cell].inputs) != 1 or not inst.pins.get("Y"):
                        continue
                    out = base.resolve(inst.pins["Y"])
                    if sb[out] == sb[net]:
                        pending.append((out, true))
                    elif sb[out] == ~sb[net] & mask:
                        pending.append((out, not true))
        own = {base.endpoints[f"reg:{prefix}g_pipe_slot[{pipe}].count_q[{bit}]"] for bit in range(2)}
        request_side = set()
        for net in bits:
            for reader in readers.get(net, []):
                inst = base.instances[reader]
                outputs = [base.resolve(inst.pins[pin]) for pin in cells[inst.cell].outputs if inst.pins.get(pin)]
                if any(out in bits for out in outputs):
                    continue
                reach = fanout(base, set(outputs))
                if any(reached in net_endpoints and reached not in own for reached in reach):
                    if list(cells[inst.cell].outputs) != ["Y"]:
                        raise SystemExit(f"eco_mask: {reader} reads a count bit on the way to the grant "
                                         f"and has more than one output")
                    request_side.add(reader)
        return bits, sorted(request_side)

    # Requests: the root of each pipe's request net (its first net in the netlist, before any
    # buffer or inverter copies), masked where the host's invalidation beats the pipe. Where
    # synthesis folded a request into the arbiter's gates, so that no net carries it, the
    # slot's count bits are masked instead at the gates that read them on the way to the
    # grant. The count's own update keeps the bare bits.
    banks_found = {}
    targets = {}
    folded = {}
    for bank in banks:
        signals = model(bank)
        roots = []
        for pipe in range(PIPES):
            value = signals["request"][pipe]
            candidates = [net for net in nets_of(value) if base.gate_of(net) is not None]
            downstream = set()
            for other in candidates:
                downstream |= fanout(base, {other}) - {other}
            pipe_roots = [net for net in candidates if net not in downstream]
            if pipe_roots:
                # the roots must cut every path from the count to the grant
                own = {base.endpoints[f"reg:{signals['prefix']}g_pipe_slot[{pipe}].count_q[{bit}]"] for bit in range(2)}
                _, request_side = count_readers(signals["prefix"], pipe)
                outputs = {base.resolve(base.instances[reader].pins["Y"]) for reader in request_side}
                around = reach_around(base, outputs - set(pipe_roots), set(pipe_roots))
                if any(net in net_endpoints and net not in own for net in around):
                    print(f"eco_mask: bank {bank} pipe {pipe}: the count reaches the grant around the "
                          f"request on {', '.join(pipe_roots)}")
                    pipe_roots = []
            if not pipe_roots:
                folded[(bank, pipe)] = count_readers(signals["prefix"], pipe)
                if not folded[(bank, pipe)][1]:
                    raise SystemExit(f"eco_mask: bank {bank} has no net of pipe {pipe}'s request "
                                     f"and no gate reading its count on the way to the grant")
                for reader in folded[(bank, pipe)][1]:
                    targets[base.resolve(base.instances[reader].pins["Y"])] = (bank, pipe)
                roots.append([])
                continue
            roots.append([(net, sb[net] == value) for net in pipe_roots])
            for net in pipe_roots:
                targets[net] = (bank, pipe)
        banks_found[bank] = {"signals": signals, "roots": roots}

    changed_by_requests = fanout(base, set(targets))
    stage_requests = []
    overrides = {}
    copies = []
    for bank in banks:
        signals, roots = banks_found[bank]["signals"], banks_found[bank]["roots"]
        avoid = changed_by_requests

        # Host term: an invalidation at the head of a waiting host queue, always built from the
        # registers. The base's own flag at the head comes through its host op decode and took
        # 80 to 230 ps more than the read pointer and the slot flags do.
        prefix = signals["prefix"]
        flags = [f"reg:{prefix}g_host_slot[{slot}].entry_q[{HOST_INVAL_BIT}]" for slot in range(HOST_SLOTS)]
        for flag in flags:
            patch.reads[flag] = qn[flag[4:]]
        read = [need(value, avoid, "the host read pointer") for value in signals["read"]]
        read = [(positive(pair, sb, stage_requests), negative(pair, sb, stage_requests)) for pair in read]
        low_clear = patch.cell(patch.masters["AO22_ASAP7_75t_R"][1], {
            "A1": read[0][1], "A2": flags[0], "B1": read[0][0], "B2": flags[1]}, sb, stage_requests)
        high_clear = patch.cell(patch.masters["AO22_ASAP7_75t_R"][1], {
            "A1": read[0][1], "A2": flags[2], "B1": read[0][0], "B2": flags[3]}, sb, stage_requests)
        counts = [f"reg:{prefix}host_count_q[{bit}]" for bit in range(3)]
        for count in counts:
            patch.reads[count] = qn[count[4:]]
        empty = build(lambda a, b, c: ~(a | b | c), [(None, count) for count in counts], sb, stage_requests,
                      "the host's count")
        host_clear = patch.cell(patch.masters["AO221_ASAP7_75t_R"][1], {
            "A1": read[1][1], "A2": low_clear, "B1": read[1][0], "B2": high_clear, "C": empty},
            sb, stage_requests)

        # The term reaches all four pipes' request gates and the hold, 65 to 115 um apart after
        # the clock tree, so a strong inverter beside its gate drives that wire (eco_edit.tcl
        # places such an inverter of the patch at its driver).
        host_term = patch.cell("INVx6_ASAP7_75t_R", {"A": host_clear}, sb, stage_requests)
        banks_found[bank]["host_term"] = host_term
        if ~patch.values[host_clear] & mask != signals["inval"] & signals["host_waiting"]:
            raise SystemExit(f"eco_mask: bank {bank}: the host term differs from the model")

        host_high, host_low = [negative(need(value, avoid, "the host's level"), sb, stage_requests)
                               for value in signals["level"][HOST]]
        for pipe in range(PIPES):
            # the pipe's level above the host's: AO332 of p1 p0 !h0, p0 !h1 !h0, p1 !h1
            high, low = [positive(need(value, avoid, "a pipe's level"), sb, stage_requests)
                         for value in signals["level"][pipe]]
            above = patch.cell(patch.masters["AO332_ASAP7_75t_R"][1], {
                "A1": high, "A2": low, "A3": host_low,
                "B1": low, "B2": host_high, "B3": host_low,
                "C1": high, "C2": host_high}, sb, stage_requests)
            last = need(signals["last"][pipe], avoid, "a last grant")
            beaten = build(lambda sat_out, over: sat_out | (~over), [last, (above, None)], sb, stage_requests,
                           "the pipe beaten by the host")
            if (bank, pipe) in folded:
                bits, request_side = folded[(bank, pipe)]
                made = {}

                def masked_bit(bit, true):
                    if (bit, true) not in made:
                        pair = [None, None]
                        for net, (other, polarity) in bits.items():
                            if other == bit and pair[0 if polarity else 1] is None:
                                pair[0 if polarity else 1] = patch.note(net)
                        wanted = ((lambda count, term, beat: count & ~(term & beat)) if true else
                                  (lambda count, term, beat: ~count | (term & beat)))
                        made[(bit, true)] = build(wanted, [tuple(pair), (host_term, None), (beaten, None)],
                                                  sb, stage_requests, "a masked count bit")
                    return made[(bit, true)]

                for reader in request_side:
                    pins = {}
                    for pin, net in base.input_nets(reader):
                        if net is None or net in CONSTANT_NETS:
                            raise SystemExit(f"eco_mask: {reader}/{pin} is tied or open")
                        pins[pin] = masked_bit(*bits[net]) if net in bits else net
                    copies.append((reader, pins))

                # the masked request itself, for the hold
                waiting = build(lambda low, high: low | high, [(masked_bit(0, True), None), (masked_bit(1, True), None)],
                                sb, stage_requests, "a masked count")
                request = build(lambda count, opened: count & opened,
                                [(waiting, None), need(signals["pipe_open"], avoid, "the pipes' open term")],
                                sb, stage_requests, "a masked request")
                roots[pipe].append((request, True))
                print(f"eco_mask: bank {bank} pipe {pipe}: request folded into the arbiter, count masked at "
                      f"{', '.join(request_side)}")
                continue
            for net, true in roots[pipe]:
                if true:
                    new = replace(net, lambda old, term, beat: old & ~(term & beat),
                                  [(host_term, None), (beaten, None)], sb, stage_requests, "the masked request")
                else:
                    new = replace(net, lambda old, term, beat: old | (term & beat),
                                  [(host_term, None), (beaten, None)], sb, stage_requests, "the masked request")
                overrides[net] = patch.values[new]
                patch.records.append(f"drive {patch.ref(net)} {new}")
            print(f"eco_mask: bank {bank} pipe {pipe}: request on {', '.join(net for net, _ in roots[pipe])}")
    # The copies of the gates that read a folded request's count bits, in netlist order, so that a
    # copy reading the output of another one sees its masked value. Such reads follow the mask
    # and make no loop.
    masked = base.resimulate(sb, overrides)
    before_copies = set(patch.reads)
    rank = {name: number for number, name in enumerate(base.order())}
    for reader, pins in sorted(copies, key=lambda copy: rank[copy[0]]):
        inst = base.instances[reader]
        pins = {pin: ref if ref.startswith("net:") else patch.note(ref) for pin, ref in pins.items()}
        new = patch.cell(inst.cell, pins, masked, stage_requests)
        out = base.resolve(inst.pins["Y"])
        overrides[out] = patch.values[new]
        patch.records.append(f"drive {patch.ref(out)} {new}")
        masked = base.resimulate(masked, {out: overrides[out]})
    copy_reads = set(patch.reads) - before_copies
    reads_requests = {ref: net for ref, net in patch.reads.items()}

    # ECO grant to the host with an invalidation, for finding the pointer enables
    def host_wins(bank):
        signals = banks_found[bank]["signals"]
        request, level, last = signals["request"], signals["level"], signals["last"]
        wins = request[HOST] & signals["inval"]
        for pipe in range(PIPES):
            (pipe_high, pipe_low), (host_high, host_low) = level[pipe], level[HOST]
            above = (pipe_high & ~host_high | ~(pipe_high ^ host_high) & pipe_low & ~host_low) & mask
            wins &= (~request[pipe] | last[pipe] | ~above) & mask
        return wins

    # Pointer enables: nets in the pointers' D cones that feed nothing but the bank's pointers,
    # held while the host wins with an invalidation. Synthesis may spread one level's enable
    # over several nets, so they are taken one by one while the pointers come nearer the ECO.
    eco_values = {name: se[eco.endpoints[name]] for name in common}
    endpoint_nets = {}
    for name in common:
        endpoint_nets.setdefault(base.endpoints[name], []).append(name)
    rank = {name: number for number, name in enumerate(base.order())}

    def cone_depths(net, limit):
        depths = {}
        pending = [(base.resolve(net), 0)]
        while pending:
            current, depth = pending.pop()
            if depth > limit or depths.get(current, limit + 1) <= depth:
                continue
            depths[current] = depth
            driver = base.gate_of(current)
            if driver is None:
                continue
            pending.extend((input_net, depth + 1) for _, input_net in base.input_nets(driver[0]) if input_net)
        return depths

    def held(values, cuts, hold_of):
        """values with each cut net held (in netlist order, so a cut sees the cuts before it)"""
        for net in sorted(cuts, key=lambda net: rank[base.gate_of(net)[0]]):
            seen = hold_of(cuts[net][0])
            value = values[net] & ~seen if cuts[net][1] else values[net] | seen
            values = base.resimulate(values, {net: value & mask})
        return values

    def misses(values, names):
        return {name: values[base.endpoints[name]] ^ eco_values[name] for name in names}

    def distance(values, names):
        return sum(bin(values[base.endpoints[name]] ^ eco_values[name]).count("1") for name in names)

    enables = {}
    for bank in banks:
        hold = host_wins(bank)
        prefix = banks_found[bank]["signals"]["prefix"]
        pointers = [f"reg:{prefix}u_arb.pointer_q[{(PIPES + 1) * level + bit}]"
                    for level in range(LEVELS) for bit in range(1, PIPES + 1)]
        pointers = [name for name in pointers if name in base.endpoints]
        pointer_nets = {base.endpoints[name] for name in pointers}
        depths = {}
        for name in pointers:
            for net, depth in cone_depths(base.endpoints[name], ENABLE_DEPTH).items():
                depths[net] = min(depth, depths.get(net, depth))
        candidates = []
        for net in depths:
            if base.gate_of(net) is None:
                continue
            reach = fanout(base, {net})
            if any(reached in endpoint_nets and reached not in pointer_nets for reached in reach):
                continue
            candidates.append((-len(reach & pointer_nets), depths[net], net))
        # A cut is taken only if it mends some pattern of a pointer and spoils none.
        cuts = {}
        current = misses(masked, pointers)
        for _, _, net in sorted(candidates):
            if not any(current.values()):
                break
            # no cut behind another, as each new driver is built from its old one's inputs
            if any(net in fanout(base, {cut}) or cut in fanout(base, {net}) for cut in cuts):
                continue
            for true in (True, False):
                trial = dict(cuts, **{net: (bank, true)})
                after = misses(held(masked, trial, lambda _: hold), pointers)
                if all(after[name] & ~current[name] == 0 for name in pointers) and after != current:
                    cuts[net] = (bank, true)
                    current = after
                    break
        current = sum(bin(value).count("1") for value in current.values())
        for net in list(cuts):
            trial = {key: value for key, value in cuts.items() if key != net}
            if distance(held(masked, trial, lambda _: hold), pointers) == 0:
                cuts = trial
        if current:
            raise SystemExit(f"eco_mask: bank {bank}: no pointer enables found ({current} bits still differ)")
        enables.update(cuts)
        print(f"eco_mask: bank {bank}: pointer enables on "
              + ", ".join(f"{net}{'' if true else ' (inverted)'}" for net, (_, true) in sorted(cuts.items())))

    # Hold: the host term with no pipe request left after the mask. The grant to the host itself
    # would serve as well, but it comes after the arbiter and would put the pointer's update
    # behind a second arbitration. The host term counts a waiting host that does not ask, which
    # is harmless: then no pipe asks either, nothing is granted and no enable is on.
    changed_by_enables = fanout(base, set(enables))
    stage_enables = []
    overrides_enables = {}
    for bank in banks:
        nets = [net for net, (owner, _) in enables.items() if owner == bank]
        left = []
        for pipe in range(PIPES):
            for net, true in banks_found[bank]["roots"][pipe][:1]:
                ref = net if net.startswith("net:") else patch.note(net)
                left.append((ref, None) if true else (None, ref))
        hold_ref = (None, build(lambda *tables: ~tables[0] | functools.reduce(operator.or_, tables[1:]),
                                [(banks_found[bank]["host_term"], None)] + left, masked, stage_enables, "the hold"))
        for net in nets:
            if enables[net][1]:
                new = replace(net, lambda old, held: old & ~held, [hold_ref], masked, stage_enables, "the held enable")
            else:
                new = replace(net, lambda old, held: old | held, [hold_ref], masked, stage_enables, "the held enable")
            overrides_enables[net] = patch.values[new]
            patch.records.append(f"drive {patch.ref(net)} {new}")
    final = base.resimulate(masked, overrides_enables)

    # no loop: the mask reads nothing that a request or enable feeds, the hold nothing that an
    # enable feeds
    for ref, net in reads_requests.items():
        if net in changed_by_enables or net in changed_by_requests and ref not in copy_reads:
            raise SystemExit(f"eco_mask: the mask would read {ref}, which it changes")
    for ref, net in patch.reads.items():
        if net in changed_by_enables:
            raise SystemExit(f"eco_mask: the hold would read {ref}, which it changes")

    wrong = [name for name in common if final[base.endpoints[name]] != eco_values[name]]
    print(f"eco_mask: {len(common)} endpoints compared with the ECO netlist over {eco_logic.WIDTH} patterns, "
          f"{len(wrong)} differ")
    for name in wrong[:20]:
        print(f"  differs {name}")
    if wrong:
        raise SystemExit("eco_mask: the masked netlist is not the ECO netlist")

    strengthened = patch.strengthen()
    masters = {}
    for record in patch.records:
        if record.startswith("cell "):
            master = record.split()[2]
            masters[master] = masters.get(master, 0) + 1
    drives = sum(1 for record in patch.records if record.startswith("drive "))
    print(f"eco_mask: {strengthened} gates that drive 3 or more patch pins at drive 2")
    print(f"eco_mask: patch of {patch.gates} gates and 0 registers, {drives} base nets driven anew: "
          + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(patch.records) + "\n")
    print(f"eco_mask: wrote {arguments.patch}")


if __name__ == "__main__":
    main()
