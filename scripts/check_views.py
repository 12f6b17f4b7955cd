#!/usr/bin/env python3
"""Hand-off views against the netlist: pins, directions, supplies, clocks and their arcs"""

import argparse
import re
import sys
from pathlib import Path

TOP = "odp_tracker"
CLOCKS = ("clk", "hclk")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Miss(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Miss(f"{path}: cannot be read ({error.strerror})")


# netlist

def netlist_ports(path):
    text = read(path)
    match = re.search(rf"^module\s+{TOP}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Miss(f"{path}: no module {TOP}")
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            for bit in bits(name, msb, lsb):
                ports[bit] = kind
    if not ports:
        raise Miss(f"{path}: module {TOP} declares no port")
    return ports


def bits(name, msb, lsb):
    if msb == "":
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


# LEF

def lef_pins(path):
    text = read(path)
    match = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.S | re.M)
    if not match:
        raise Miss(f"{path}: no MACRO {TOP}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        direction = re.search(r"\bDIRECTION\s+(\w+)\s*;", body)
        use = re.search(r"\bUSE\s+(\w+)\s*;", body)
        shapes = len(re.findall(r"\b(RECT|POLYGON)\b", body))
        pins[name.replace("\\", "")] = (direction.group(1).lower() if direction else None,
                                        use.group(1).upper() if use else "SIGNAL", shapes)
    if not pins:
        raise Miss(f"{path}: MACRO {TOP} has no PIN")
    return pins


# Liberty

TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Miss(f"unreadable Liberty text at {text[position:position + 40]!r}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield ("word", quoted)
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("word", word)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_parse(path):
    tokens = list(liberty_tokens(read(path)))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Miss(f"{path}: Liberty ends inside a group")
        position += 1
        return tokens[position - 1]

    def peek():
        if position >= len(tokens):
            raise Miss(f"{path}: Liberty ends inside a group")
        return tokens[position]

    def statement(parent):
        kind = take()
        if kind[0] != "word":
            raise Miss(f"{path}: Liberty statement starts with {kind[1]!r}")
        mark = take()
        if mark == ("mark", ":"):
            # OpenSTA writes some simple attributes (area) without their semicolon
            parent.attributes[kind[1]] = take()[1]
            if position < len(tokens) and tokens[position] == ("mark", ";"):
                take()
            return
        if mark != ("mark", "("):
            raise Miss(f"{path}: Liberty statement {kind[1]} has {mark[1]!r} after its name")
        names = []
        while (token := take()) != ("mark", ")"):
            if token != ("mark", ","):
                names.append(token[1])
        if position < len(tokens) and tokens[position] == ("mark", "{"):
            take()
            group = Group(kind[1], names)
            while peek() != ("mark", "}"):
                statement(group)
            take()
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ("mark", ";"):
                take()
            parent.attributes.setdefault(kind[1], names)

    root = Group("root", [])
    while position < len(tokens):
        statement(root)
    return root


def liberty_cell(path):
    root = liberty_parse(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Miss(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = [cell for cell in library.children("cell") if cell.names == [TOP]]
    if not cells:
        raise Miss(f"{path}: no cell {TOP}")
    types = {}
    for bus_type in library.children("type"):
        try:
            types[bus_type.names[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
        except (KeyError, ValueError):
            raise Miss(f"{path}: bus type {bus_type.names} without bit_from and bit_to")

    pins, clocks, arcs = {}, set(), []

    def timings(group, name):
        for timing in group.children("timing"):
            related = timing.attributes.get("related_pin", "").strip()
            arcs.append((name, timing.attributes.get("timing_type", "combinational"), related))

    for pin in cells[0].children("pin"):
        name = pin.names[0]
        pins[name] = pin.attributes.get("direction")
        if pin.attributes.get("clock") == "true":
            clocks.add(name)
        timings(pin, name)
    for bus in cells[0].children("bus"):
        name = bus.names[0]
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in types:
            raise Miss(f"{path}: bus {name} has an unknown bus_type {bus_type}")
        low, high = sorted(types[bus_type])
        for index in range(low, high + 1):
            pins[f"{name}[{index}]"] = bus.attributes.get("direction")
        timings(bus, name)
        for member in bus.children("pin"):
            if member.names[0] not in pins:
                raise Miss(f"{path}: bus {name} holds pin {member.names[0]} outside its range")
            if "direction" in member.attributes:
                pins[member.names[0]] = member.attributes["direction"]
            timings(member, member.names[0])
    return pins, clocks, arcs


def covered(name, pins):
    return name in pins or re.sub(r"\[\d+\]$", "", name) in pins


# bits named by their bus and count: hp_data(52)
def buses(names):
    members = {}
    for name in names:
        members.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
    return ", ".join(f"{bus}({len(bits)})" if len(bits) > 1 else bits[0]
                     for bus, bits in sorted(members.items())) or "none"


def compare(view, ports, pins, misses):
    for name, kind in sorted(ports.items()):
        if name not in pins:
            misses.append(f"{view}: no pin {name}")
        elif pins[name] != kind:
            misses.append(f"{view}: {name} is {pins[name]}, the netlist has {kind}")
    for name in sorted(set(pins) - set(ports)):
        misses.append(f"{view}: pin {name} is not a port of the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    misses = []
    try:
        ports = netlist_ports(args.netlist)
        print(f"check_views: {args.netlist}: {len(ports)} port bits")

        lef = lef_pins(args.lef)
        signal = {name: direction for name, (direction, use, _) in lef.items() if use not in ("POWER", "GROUND")}
        compare(args.lef, ports, signal, misses)
        for name, use in SUPPLIES.items():
            if name not in lef or lef[name][1] != use:
                misses.append(f"{args.lef}: no {use} pin {name}")
            elif lef[name][2] == 0:
                misses.append(f"{args.lef}: supply pin {name} has no shape")
        print(f"check_views: {args.lef}: {len(signal)} signal pins, supplies {sorted(set(lef) - set(signal))}")

        for path in args.liberty:
            pins, clocks, arcs = liberty_cell(path)
            # write_timing_model takes the supply ports of the database as plain inputs
            supplies = [name for name in SUPPLIES if pins.get(name) == "input" and name not in ports]
            for name in supplies:
                del pins[name]
                if any(pin == name or related == name for pin, _, related in arcs):
                    misses.append(f"{path}: supply pin {name} has a timing arc")
            compare(path, ports, pins, misses)
            for clock in CLOCKS:
                if clock not in clocks:
                    misses.append(f"{path}: {clock} is not a clock pin")
                for kind in ("setup_rising", "hold_rising", "rising_edge"):
                    count = sum(1 for _, arc, related in arcs if arc == kind and related == clock)
                    if count == 0:
                        misses.append(f"{path}: no {kind} arc from {clock}")
            counts = {}
            for _, arc, related in arcs:
                counts[(arc, related)] = counts.get((arc, related), 0) + 1
            summary = ", ".join(f"{arc} {related or '-'} {count}" for (arc, related), count in sorted(counts.items()))
            print(f"check_views: {path}: {len(pins)} pin bits and supplies {supplies} as inputs, "
                  f"clocks {sorted(clocks)}, arcs: {summary}")
            checked = {pin for pin, arc, _ in arcs if arc in ("setup_rising", "hold_rising")}
            launched = {pin for pin, arc, _ in arcs if arc == "rising_edge"}
            print(f"check_views: {path}: inputs without a check: "
                  f"{buses(name for name, kind in ports.items() if kind == 'input' and not covered(name, checked))}")
            print(f"check_views: {path}: outputs without a clock-to-output arc: "
                  f"{buses(name for name, kind in ports.items() if kind == 'output' and not covered(name, launched))}")
    except Miss as miss:
        misses.append(str(miss))

    for miss in misses:
        print(f"check_views: {miss}")
    if misses:
        print(f"check_views: FAIL ({len(misses)})")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
