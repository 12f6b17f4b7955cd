"""Gate netlists as logic: cell functions from Liberty, named leaves and endpoints, random simulation"""

import gzip
import hashlib
import heapq
import random
import re
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_netlist import read_netlist  # noqa: E402

LIBRARIES = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
             "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
             "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
VT_FLAVORS = ["RVT", "LVT", "SLVT"]
MACRO_LIBRARY = "fakeram_256x128.lib"

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}

# patterns per group; the groups set each leaf at 1 with these chances
GROUP_BITS = 512
GROUP_WEIGHTS = [(1, 2), (1, 2), (1, 8), (7, 8), (1, 32), (31, 32)]
FIRST_WIDTH = GROUP_BITS * len(GROUP_WEIGHTS)
WIDTH = FIRST_WIDTH
MASK = M = (1 << WIDTH) - 1
MINED = {}


@dataclass
class Cell:
    name: str
    inputs: list
    outputs: dict = field(default_factory=dict)  # pin -> compiled function, None for state and macros
    kind: str = "logic"  # logic, flop, latch, gate, macro, tie, physical
    function: str = ""


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    headers = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
    for number, match in enumerate(headers):
        name = match.group(1)
        end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
        body = text[match.end():end]
        inputs, outputs = [], {}
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            section = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", section)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", section.split("timing")[0])
            if not direction:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(2))
            elif direction.group(1) == "output":
                outputs[pin.group(2)] = function.group(1) if function else None
        state = ""
        if re.search(r"clock_gating_integrated_cell", body):
            state = "gate"
        elif re.search(r"\bff\s*\(", body):
            state = "flop"
        elif re.search(r"\blatch\s*\(", body):
            state = "latch"
        cells[name] = (inputs, outputs, state)
    return cells


def compile_function(text, pins):
    """Liberty function (!, *, +, ^, parentheses) to a function of the input values"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            return f"(M ^ {parse_unary()})"
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token not in pins:
            raise ValueError(f"function {text} names {token}")
        return f"v[{pins.index(token)}]"

    expression = parse_or()
    return eval(f"lambda v: {expression}", globals())  # noqa: S307 (Liberty text of the kit)


def load_cells(platform):
    library_dir = Path(platform) / "lib" / "NLDM"
    cells = {}
    paths = [library_dir / ("asap7sc7p5t_" + pattern.format(vt=vt)) for vt in VT_FLAVORS for pattern in LIBRARIES]
    paths.append(library_dir / MACRO_LIBRARY)
    for path in paths:
        if not path.exists():
            raise SystemExit(f"eco_logic: no Liberty {path}")
        for name, (inputs, outputs, state) in read_liberty(path).items():
            cell = Cell(name, inputs)
            if name.startswith("fakeram"):
                cell.kind = "macro"
            elif state:
                cell.kind = state
            elif not outputs:
                cell.kind = "physical"
            for pin, function in outputs.items():
                if cell.kind == "logic" and function is not None:
                    cell.outputs[pin] = compile_function(function, inputs)
                    cell.function = f"{','.join(inputs)}:{function}"
                else:
                    cell.outputs[pin] = None
            if cell.kind == "logic" and not inputs:
                cell.kind = "tie"
            cells[name] = cell
    return cells


def bare_copy(path):
    """The netlist without comments and attributes, which the statement reader does not take"""
    text = Path(path).read_text()
    bare = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    if bare == text:
        return path
    handle = tempfile.NamedTemporaryFile("w", suffix=".v", delete=False)
    handle.write(bare)
    handle.close()
    return handle.name


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance.lstrip("\\"))


def plain(name):
    return name.lstrip("\\")


SALT = ""


def leaf_value(name):
    """Random patterns of a named leaf, the same in every netlist, and the mined ones after them"""
    value = first_value(name)
    if WIDTH > FIRST_WIDTH:
        extra = MINED.get(name)
        if extra is None:
            generator = random.Random(hashlib.sha256((SALT + "mined" + name).encode()).digest())
            extra = generator.getrandbits(WIDTH - FIRST_WIDTH)
        value |= extra << FIRST_WIDTH
    return value


def mine(names, difference, groups=4, flip=16):
    """More patterns near those where two netlists differ: each new pattern copies the leaves of
    one such pattern and flips one leaf in flip. Changes that rarely show under random leaves
    (an arbiter's grant to one requester) are then seen often enough to be traced."""
    global WIDTH, MASK, M
    positions = [bit for bit in range(FIRST_WIDTH) if difference >> bit & 1]
    if not positions:
        return 0
    count = groups * GROUP_BITS
    chooser = numpy.random.default_rng(int.from_bytes(hashlib.sha256((SALT + "choose").encode()).digest()[:8], "little"))
    chosen = chooser.choice(positions, count)
    for name in names:
        bits = numpy.unpackbits(numpy.frombuffer(first_value(name).to_bytes(FIRST_WIDTH // 8, "little"),
                                                 dtype=numpy.uint8), bitorder="little")
        flipper = numpy.random.default_rng(int.from_bytes(hashlib.sha256((SALT + "flip" + name).encode()).digest()[:8], "little"))
        mined = bits[chosen] ^ (flipper.integers(0, flip, count) == 0)
        MINED[name] = int.from_bytes(numpy.packbits(mined.astype(numpy.uint8), bitorder="little").tobytes(), "little")
    WIDTH = FIRST_WIDTH + count
    MASK = M = (1 << WIDTH) - 1
    return count


def first_value(name):
    generator = random.Random(hashlib.sha256((SALT + name).encode()).digest())
    value = 0
    for index, (ones, out_of) in enumerate(GROUP_WEIGHTS):
        # 1 in 2**k as the AND of k words, its complement as their OR
        depth = out_of.bit_length() - 1
        words = [generator.getrandbits(GROUP_BITS) for _ in range(depth)]
        word = words[0]
        for other in words[1:]:
            word = word & other if ones == 1 else word | other
        value |= word << (GROUP_BITS * index)
    return value


class Logic:
    """A flat netlist with its leaves (register outputs, input ports, SRAM outputs, clock gate outputs)
    and endpoints (register D, output ports, SRAM and clock gate inputs), each named alike in any
    netlist of the design"""

    def __init__(self, path, cells, hold=None):
        outputs = {name: set(cell.outputs) for name, cell in cells.items()}
        self.path = path
        self.cells = cells
        self.netlist = read_netlist(bare_copy(path), outputs)
        # taps and fill: cells with no pins and no Liberty view
        self.instances = {name: inst for name, inst in self.netlist.instances.items()
                          if inst.cell in cells or inst.pins}
        self.hold = hold or {}
        self.ports = self._ports()
        self.alias = {}
        widths = {}
        for name in self.ports["input"] + self.ports["output"]:
            if "[" in name:
                base_name, bit = name[:-1].split("[")
                widths[base_name] = max(widths.get(base_name, 0), int(bit) + 1)
        for target, source in self.netlist.assigns:
            constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", source)
            if constant and plain(target) in widths:
                value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
                for bit in range(widths[plain(target)]):
                    self.alias[f"{target}[{bit}]"] = f"1'b{value >> bit & 1}"
            else:
                self.alias[target] = source
        self.leaves = {}     # net -> leaf name
        self.endpoints = {}  # endpoint name -> net
        self.driver = {}     # net -> (instance, pin)
        self.registers = {}  # register name -> instance
        self._classify()

    def _ports(self):
        ports = {"input": [], "output": []}
        header = self.netlist.text
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header, re.M):
            for name in names.split(","):
                name = plain(name.strip())
                if width:
                    high, low = map(int, width.strip("[]").split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[direction].append(f"{name}[{bit}]")
                else:
                    ports[direction].append(name)
        return ports

    def rename_register(self, old, new):
        """Give a register (leaf and endpoint) another name, as another netlist calls it"""
        inst = self.registers.pop(old)
        self.registers[new] = inst
        self.leaves[inst.pins["QN"]] = f"reg:{new}"
        self.endpoints[f"reg:{new}"] = self.endpoints.pop(f"reg:{old}")

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def _classify(self):
        for name in self.ports["input"]:
            self.leaves[name] = f"port:{name}"
        for inst in self.instances.values():
            cell = self.cells.get(inst.cell)
            if cell is None:
                raise SystemExit(f"eco_logic: no Liberty cell {inst.cell} ({inst.name})")
            iname = plain(inst.name)
            for pin, net in inst.pins.items():
                bits = net if isinstance(net, list) else [net]
                for index, bit in enumerate(bits):
                    if bit is None or bit in CONSTANTS:
                        continue
                    bus = f"{pin}[{len(bits) - 1 - index}]" if isinstance(net, list) else pin
                    if pin in cell.outputs:
                        self.driver[bit] = (inst.name, bus)
                        if cell.kind == "flop":
                            self.leaves[bit] = f"reg:{register_name(iname)}"
                        elif cell.kind in ("macro", "latch"):
                            self.leaves[bit] = f"macro:{iname}/{bus}"
                        elif cell.kind == "gate":
                            self.leaves[bit] = f"gclk:{iname}"
                    elif cell.kind == "flop" and pin == "D":
                        self.endpoints[f"reg:{register_name(iname)}"] = self.resolve(bit)
                    elif cell.kind == "macro" and pin != "clk":
                        self.endpoints[f"macro:{iname}/{bus}"] = self.resolve(bit)
                    elif cell.kind == "gate" and pin in ("ENA", "SE"):
                        self.endpoints[f"gate:{iname}/{pin}"] = self.resolve(bit)
            if cell.kind == "flop":
                self.registers[register_name(iname)] = inst
        for name in self.ports["output"]:
            self.endpoints[f"port:{name}"] = self.resolve(name)

    def simulate(self, overrides=None, pin_overrides=None):
        """Signature of every net over the random patterns; overrides set chosen nets' values, and
        pin_overrides the value that one cell's input pin sees"""
        overrides = overrides or {}
        pin_overrides = pin_overrides or {}
        values = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
        for net, leaf in self.leaves.items():
            kind, name = leaf.split(":", 1)
            if kind == "port" and name in self.hold:
                values[net] = MASK if self.hold[name] else 0
            else:
                values[net] = leaf_value(leaf)
        order = self.order()
        for inst_name in order:
            inst = self.instances[inst_name]
            cell = self.cells[inst.cell]
            inputs = [pin_overrides[(inst_name, pin)] if (inst_name, pin) in pin_overrides else
                      values.get(self.resolve(inst.pins.get(pin)) if inst.pins.get(pin) else None, 0)
                      for pin in cell.inputs]
            for pin, function in cell.outputs.items():
                net = inst.pins.get(pin)
                if net is None:
                    continue
                values[net] = overrides[net] if net in overrides else function(inputs)
        for target in self.alias:
            values[target] = values.get(self.resolve(target), 0)
        return values

    def resimulate(self, values, overrides):
        """values again with chosen nets overridden, recomputing only the cells they reach"""
        if not hasattr(self, "_readers"):
            self._rank = {name: number for number, name in enumerate(self.order())}
            self._readers = {}
            for name in self.order():
                for _, net in self.input_nets(name):
                    if net:
                        self._readers.setdefault(net, []).append(name)
        new = dict(values)
        pending = []
        for net, value in overrides.items():
            new[net] = value
            for reader in self._readers.get(net, []):
                heapq.heappush(pending, (self._rank[reader], reader))
        done = set()
        while pending:
            _, name = heapq.heappop(pending)
            if name in done:
                continue
            done.add(name)
            inst = self.instances[name]
            cell = self.cells[inst.cell]
            inputs = [new.get(net, 0) if net else 0 for _, net in self.input_nets(name)]
            for pin, function in cell.outputs.items():
                net = inst.pins.get(pin)
                if net is None or net in overrides:
                    continue
                value = function(inputs)
                if new.get(net) != value:
                    new[net] = value
                    for reader in self._readers.get(net, []):
                        heapq.heappush(pending, (self._rank[reader], reader))
        return new

    def order(self):
        """Combinational cells in topological order"""
        if hasattr(self, "_order"):
            return self._order
        pending = {}
        users = {}
        ready = []
        for inst in self.instances.values():
            cell = self.cells[inst.cell]
            if cell.kind not in ("logic", "tie"):
                continue
            count = 0
            for pin in cell.inputs:
                net = inst.pins.get(pin)
                if net is None:
                    continue
                net = self.resolve(net)
                driver = self.driver.get(net)
                if driver and self.cells[self.instances[driver[0]].cell].kind in ("logic", "tie"):
                    count += 1
                    users.setdefault(driver[0], []).append(inst.name)
            pending[inst.name] = count
            if count == 0:
                ready.append(inst.name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise SystemExit(f"eco_logic: {self.path} has a combinational loop ({len(pending) - len(order)} cells)")
        self._order = order
        return order

    def input_nets(self, inst_name):
        inst = self.instances[inst_name]
        cell = self.cells[inst.cell]
        return [(pin, self.resolve(inst.pins[pin]) if inst.pins.get(pin) else None) for pin in cell.inputs]

    def gate_of(self, net):
        """Combinational cell driving a net, or None at a leaf"""
        driver = self.driver.get(self.resolve(net))
        if driver is None:
            return None
        inst = self.instances[driver[0]]
        if self.cells[inst.cell].kind not in ("logic", "tie"):
            return None
        return driver


def robust(signature, loose=False):
    """A signature with at least 24 ones and 24 zeros over all patterns: a match on it is trusted.
    Grants and decodes are rare under even odds, so the groups with skewed odds count too. A
    loose one (4 each) serves where a check follows, such as pairing nets for the cuts."""
    least = 4 if loose else 24
    ones = bin(signature).count("1")
    return least <= ones <= WIDTH - least
