"""Gate netlist reader and scan chain tracer for the scan checks"""

import re
from dataclasses import dataclass, field

STATEMENT = re.compile(r"([^;]*);")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
WIRE = re.compile(r"\s*wire\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*;$")
DECLARATION = re.compile(r"\s*(input|output|inout|wire|module|endmodule)\b")

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
SYNC_FIRST_STAGE = re.compile(r"(^\\?|\.)meta_q(\$|\[|$)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict
    span: tuple


@dataclass
class Netlist:
    text: str
    statements: list = field(default_factory=list)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)
    loads: dict = field(default_factory=dict)
    drivers: dict = field(default_factory=dict)

    def add_load(self, net, inst, pin):
        self.loads.setdefault(net, []).append((inst, pin))


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def read_netlist(path, outputs=None):
    """Instances, assigns and the nets' drivers and loads; outputs maps a cell to its output pins"""
    outputs = outputs or {}
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist(text)
    for match in STATEMENT.finditer(text):
        body = match.group(1)
        if DECLARATION.match(body):
            netlist.statements.append(("declaration", match.span()))
            continue
        assign = ASSIGN.match(body)
        if assign:
            netlist.assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            netlist.statements.append(("assign", match.span()))
            continue
        instance = INSTANCE.match(body)
        if not instance:
            raise ValueError(f"unparsed statement: {body.strip()[:120]}")
        cell, name, connections = instance.groups()
        name = net_name(name)
        pins = {}
        for pin, value in PIN.findall(connections):
            value = value.strip()
            if value.startswith("{"):
                pins[pin] = [net_name(part) for part in value.strip("{}").split(",")]
            else:
                pins[pin] = net_name(value) if value else None
        if name in netlist.instances:
            raise ValueError(f"instance {name} appears twice")
        netlist.instances[name] = Instance(name, cell, pins, match.span())
        netlist.statements.append(("instance", name))
    for inst in netlist.instances.values():
        output_pins = outputs.get(inst.cell, OUTPUT_PINS)
        for pin, nets in inst.pins.items():
            for net in nets if isinstance(nets, list) else [nets]:
                if net is None:
                    continue
                if pin in output_pins:
                    netlist.drivers.setdefault(net, []).append((inst.name, pin))
                else:
                    netlist.add_load(net, inst.name, pin)
    for port, net in netlist.assigns:
        netlist.add_load(net, "assign", port)
        netlist.drivers.setdefault(port, []).append(("assign", net))
    return netlist


@dataclass
class Chain:
    index: int
    stages: list
    inversions: int
    buffers: int
    clock: str
    gates: int


class ChainError(Exception):
    pass


def scan_targets(netlist, net):
    """SI pins and scan outputs that a net reaches through buffers and inverters, with the inversions on the way"""
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inversions, buffers = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            found.append(("port", current, inversions, buffers))
        for inst_name, pin in netlist.loads.get(current, []):
            if inst_name == "assign":
                pending.append((pin, inversions, buffers))
                continue
            inst = netlist.instances[inst_name]
            if SCAN_FLOP.match(inst.cell) and pin == "SI":
                found.append(("flop", inst_name, inversions, buffers))
            elif pin == "A" and (BUFFER.match(inst.cell) or INVERTER.match(inst.cell)):
                output = inst.pins.get("Y")
                if output:
                    step = 1 if INVERTER.match(inst.cell) else 0
                    pending.append((output, inversions + step, buffers + 1))
    return found


def clock_source(netlist, net):
    """Clock port behind a clock pin, through buffers and clock gates, and the gates passed"""
    gates = 0
    for _ in range(100):
        if net in ("clk", "hclk"):
            return net, gates
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise ChainError(f"clock net {net} has {len(drivers)} drivers")
        inst_name, pin = drivers[0]
        if inst_name == "assign":
            net = pin
            continue
        inst = netlist.instances[inst_name]
        if CLOCK_GATE.match(inst.cell):
            gates += 1
            net = inst.pins.get("CLK")
        elif BUFFER.match(inst.cell):
            net = inst.pins.get("A")
        else:
            raise ChainError(f"clock net {net} comes from {inst.cell} {inst_name}")
        if net is None:
            raise ChainError(f"clock path through {inst_name} is open")
    raise ChainError(f"clock net {net} has no port within 100 cells")


def trace_chains(netlist, count):
    chains = []
    on_chain = {}
    for index in range(count):
        port = f"scan_in[{index}]"
        net = port
        stages = []
        inversions = 0
        buffers = 0
        while True:
            targets = scan_targets(netlist, net)
            if not targets:
                where = stages[-1] if stages else port
                raise ChainError(f"chain {index} ends after {where}: net {net} reaches no SI pin or scan output")
            if len(targets) > 1:
                names = ", ".join(target[1] for target in targets[:4])
                raise ChainError(f"chain {index} forks at net {net} into {names}")
            kind, target, path_inversions, path_buffers = targets[0]
            inversions += path_inversions
            buffers += path_buffers
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise ChainError(f"{port} reaches {target}")
                break
            if target in on_chain:
                raise ChainError(f"chain {index} reaches {target}, already stage of chain {on_chain[target]}")
            on_chain[target] = index
            stages.append(target)
            inversions += 1
            net = netlist.instances[target].pins.get("QN")
            if net is None:
                raise ChainError(f"chain {index} stops at {target}, whose QN is open")
        if not stages:
            raise ChainError(f"chain {index} holds no flop")

        clocks = set()
        gates = 0
        for stage in stages:
            source, passed = clock_source(netlist, netlist.instances[stage].pins.get("CLK"))
            clocks.add(source)
            gates += passed > 0
        if len(clocks) != 1:
            raise ChainError(f"chain {index} mixes clocks {sorted(clocks)}")
        if SYNC_FIRST_STAGE.search(stages[-1]):
            raise ChainError(f"chain {index} ends on a synchronizer's first stage {stages[-1]}")
        chains.append(Chain(index, stages, inversions, buffers, clocks.pop(), gates))

    flops = [name for name, inst in netlist.instances.items() if SCAN_FLOP.match(inst.cell)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        raise ChainError(f"{len(missing)} scan flops are on no chain, first {missing[:3]}")
    others = sorted({inst.cell for inst in netlist.instances.values()
                     if re.match(r"^(DFF|DHL|DLL|SDFL)", inst.cell)})
    if others:
        raise ChainError(f"flops outside every chain's kind: {others}")
    return chains


def buffered_copies(netlist, port):
    """Nets that carry a port's value through buffers only"""
    copies = set()
    pending = [port]
    while pending:
        net = pending.pop()
        if net in copies:
            continue
        copies.add(net)
        for inst_name, pin in netlist.loads.get(net, []):
            if inst_name == "assign":
                pending.append(pin)
                continue
            inst = netlist.instances[inst_name]
            if pin == "A" and BUFFER.match(inst.cell) and inst.pins.get("Y"):
                pending.append(inst.pins["Y"])
    return copies


def shift_cone(netlist):
    """Instances that can affect shifting, and the pins that cannot

    Where SE is a buffered copy of scan_en, a scan flop's D and a clock gate's
    ENA make no difference while scan_en is high, so the logic behind them is
    left out and those pins are tied low. Everything else is kept back to the
    ports."""
    enable = buffered_copies(netlist, "scan_en")
    ties = {}
    pending = [net for net in netlist.drivers if net.startswith("scan_out[")]
    for inst in netlist.instances.values():
        free = None
        if SCAN_FLOP.match(inst.cell):
            free = "D"
        elif CLOCK_GATE.match(inst.cell):
            free = "ENA"
        if free is None:
            continue
        if inst.pins.get("SE") in enable:
            ties[inst.name] = free
        pending += [net for pin, net in inst.pins.items()
                    if pin not in OUTPUT_PINS and net is not None and (pin != free or inst.name not in ties)]

    kept = set()
    seen = set()
    while pending:
        net = pending.pop()
        if isinstance(net, list):
            pending.extend(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        for inst_name, pin in netlist.drivers.get(net, []):
            if inst_name == "assign":
                pending.append(pin)
                continue
            inst = netlist.instances[inst_name]
            if inst_name in kept:
                continue
            kept.add(inst_name)
            for input_pin, input_net in inst.pins.items():
                if input_pin in OUTPUT_PINS or input_net is None:
                    continue
                if ties.get(inst_name) == input_pin:
                    continue
                pending.append(input_net)
    for inst in netlist.instances.values():
        if SCAN_FLOP.match(inst.cell) or CLOCK_GATE.match(inst.cell):
            kept.add(inst.name)
    return kept, ties


def write_cone(netlist, kept, ties, path):
    """The netlist with only the kept instances, and each free pin tied low"""
    used = set()
    for name in kept:
        for nets in netlist.instances[name].pins.values():
            used.update(nets if isinstance(nets, list) else [nets])
    for port, net in netlist.assigns:
        used.update((port, net))

    pieces = []
    last = 0
    for kind, detail in netlist.statements:
        if kind == "instance":
            inst = netlist.instances[detail]
            if inst.name not in kept:
                continue
            start, end = inst.span
            statement = netlist.text[start:end]
            if inst.name in ties:
                statement, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\\])*?\s*\)" % ties[inst.name],
                                           f".{ties[inst.name]}(1'b0)", statement)
                if count != 1:
                    raise ValueError(f"cannot tie {inst.name}.{ties[inst.name]}")
        else:
            start, end = detail
            statement = netlist.text[start:end]
            wire = WIRE.match(statement)
            if wire and net_name(wire.group(1)) not in used:
                last = max(last, end)
                continue
        pieces.append(statement)
        last = max(last, end)
    pieces.append(netlist.text[last:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
