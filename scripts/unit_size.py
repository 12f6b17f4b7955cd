#!/usr/bin/env python3
"""Standard cells and flip-flops of each unit, from a hierarchical synthesis netlist."""
import argparse
import re
import sys
from collections import Counter

STD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
MACRO = re.compile(r"^fakeram_\w+$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")

# Wrappers of a single cell or a synchronizer are counted in the unit that holds them.
WRAPPERS = {"odp_icg", "odp_sram_256x128", "odp_sync", "odp_reset_sync"}

NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"^module\s+{NAME}\s*\(")
INSTANCE = re.compile(rf"^{NAME}\s+{NAME}\s*\($")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b.*;$")
ASSIGN = re.compile(r"^assign\s.*;$")
PIN = re.compile(r"^\.\w+\(.*\),?$")
ATTRIBUTE = re.compile(r"^\(\*.*\*\)$")
COMMENT = re.compile(r"^/\*.*\*/$")

# a generate index in an instance path, as in g_pipe[2].u_pipe
INDEX = re.compile(r"\[\d+\]")


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    modules = {}
    module = None
    header_open = False
    in_instance = False

    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()

            def fail(reason):
                raise NetlistError(f"{path}:{number}: {reason}: {text[:120]}")

            if header_open:
                header_open = not text.endswith(");")
                continue
            if not text or COMMENT.match(text) or ATTRIBUTE.match(text):
                continue

            if module is None:
                match = MODULE.match(text)
                if not match:
                    fail("expected a module")
                module = plain(match.group(1))
                if module in modules:
                    fail("module defined twice")
                modules[module] = []
                header_open = not text.endswith(");")
                continue

            if in_instance:
                if PIN.match(text):
                    continue
                if text == ");":
                    in_instance = False
                    continue
                fail("unparsed line in an instance")

            if text == "endmodule":
                module = None
                continue
            if DECLARATION.match(text) or ASSIGN.match(text):
                continue
            match = INSTANCE.match(text)
            if match:
                modules[module].append((plain(match.group(1)), plain(match.group(2))))
                in_instance = True
                continue
            fail("unparsed line")

    if module is not None or in_instance or header_open:
        raise NetlistError(f"{path}: ends inside module {module}")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def leaf_kind(cell_type):
    match = STD_CELL.match(cell_type)
    if match:
        if FLOP.match(match.group(1)):
            return "flops"
        if CLOCK_GATE.match(match.group(1)):
            return "gates"
        return "logic"
    if MACRO.match(cell_type):
        return "macros"
    return None


def top_of(modules):
    instantiated = {cell_type for body in modules.values() for cell_type, _ in body}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {tops}")
    return tops[0]


def leaf_counts(modules, name):
    counts = Counter()
    for cell_type, instance in modules[name]:
        if cell_type in modules:
            continue
        kind = leaf_kind(cell_type)
        if kind is None:
            raise NetlistError(f"module {name}: unknown cell {cell_type} ({instance})")
        counts[kind] += 1
    return counts


def base_name(module):
    return module.split("$")[0]


class Units:
    """The unit tree of a hierarchical netlist, with wrappers folded into their units."""

    def __init__(self, modules, expand):
        self.modules = modules
        self.expand = expand
        self.totals = {}
        self.rows = []
        self.top = top_of(modules)
        self.visit(self.top, "", 0)

    def total(self, name):
        if name not in self.totals:
            counts = leaf_counts(self.modules, name)
            for cell_type, _ in self.modules[name]:
                if cell_type in self.modules:
                    counts.update(self.total(cell_type))
            self.totals[name] = counts
        return self.totals[name]

    def expanded(self, path):
        return path == "" or path in self.expand or INDEX.sub("", path) in self.expand

    def visit(self, module, path, depth):
        own = leaf_counts(self.modules, module)
        for cell_type, instance in self.modules[module]:
            if cell_type not in self.modules:
                continue
            if base_name(cell_type) in WRAPPERS:
                own.update(self.total(cell_type))
                continue
            unit_path = f"{path}.{instance}" if path else instance
            if self.expanded(unit_path):
                self.rows.append({"depth": depth, "path": unit_path, "module": base_name(cell_type),
                                  "counts": self.total(cell_type), "subtotal": True})
                self.visit(cell_type, unit_path, depth + 1)
            else:
                self.rows.append({"depth": depth, "path": unit_path, "module": base_name(cell_type),
                                  "counts": self.total(cell_type)})
        label = f"{path} (own logic)" if path else "top level"
        self.rows.append({"depth": depth, "path": path, "label": label, "module": base_name(module),
                          "counts": own})


def flat_flops(path, rows):
    """Flops of a flat netlist of the same design, given to rows by their instance-name prefix."""
    modules = read_netlist(path)
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected a flat netlist, found {len(modules)} modules")
    (body,) = modules.values()

    prefixes = sorted((row["path"] for row in rows if row["path"] and not row.get("subtotal")),
                      key=len, reverse=True)
    found = Counter()
    cells = 0
    for cell_type, instance in body:
        kind = leaf_kind(cell_type)
        if kind is None:
            raise NetlistError(f"{path}: unknown cell {cell_type} ({instance})")
        if kind == "macros":
            continue
        cells += 1
        if kind != "flops":
            continue
        if instance.startswith("_"):
            raise NetlistError(f"{path}: flop {instance} has no register name")
        # An expanded unit's own flops fall under its path and under none of its subunits'.
        owner = next((prefix for prefix in prefixes if instance.startswith(prefix + ".")), "")
        found[owner] += 1
    return found, cells


def grouped(rows, flat):
    merged = {}
    for row in rows:
        key = INDEX.sub("[*]", row.get("label", row["path"]))
        entry = merged.setdefault(key, {"depth": row["depth"], "module": row["module"], "count": 0,
                                        "counts": Counter(), "flat": 0})
        entry["count"] += 1
        entry["counts"].update(row["counts"])
        if flat is None:
            continue
        if row.get("subtotal"):
            entry["flat"] += sum(count for path, count in flat.items()
                                 if path == row["path"] or path.startswith(row["path"] + "."))
        else:
            entry["flat"] += flat.get(row["path"], 0)
    return merged


def cells(counts):
    return counts["logic"] + counts["flops"] + counts["gates"]


def measure(hierarchical, flat, expand):
    modules = read_netlist(hierarchical)
    if len(modules) == 1:
        raise NetlistError(f"{hierarchical} is flat (one module), so it names no units")
    units = Units(modules, expand)
    total = units.total(units.top)

    listed = Counter()
    for row in units.rows:
        if not row.get("subtotal"):
            listed.update(row["counts"])
    if listed != total:
        raise NetlistError(f"rows add up to {dict(listed)}, not the total {dict(total)}")

    flat_by_path = None
    flat_cells = None
    if flat:
        flat_by_path, flat_cells = flat_flops(flat, units.rows)
        # Flat synthesis only removes or merges flops, so a unit with more of them is a mismatch.
        for row in units.rows:
            if not row.get("subtotal") and flat_by_path[row["path"]] > row["counts"]["flops"]:
                raise NetlistError(f"{flat} gives {row.get('label', row['path'])} "
                                   f"{flat_by_path[row['path']]} flops, more than its "
                                   f"{row['counts']['flops']} in {hierarchical}; not the same design?")
    return units, total, grouped(units.rows, flat_by_path), flat_by_path, flat_cells


def rst_unit(label, module):
    if label == "total":
        return "total"
    if label == "top level":
        return f"top level (``{module}``)"
    if label.endswith(" (own logic)"):
        return f"``{label[:-len(' (own logic)')]}``, own logic"
    return f"``{label}`` (``{module}``)"


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="the plan's table:\n"
               "  unit_size.py HIER.v --flat FLAT.v --base BASE_HIER.v --base-flat BASE_FLAT.v \\\n"
               "      --expand u_miss --expand u_park --rst\n"
               "where HIER.v comes from make synth SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0")
    parser.add_argument("netlist", help="hierarchical netlist (SYNTH_HIERARCHICAL=1)")
    parser.add_argument("--flat", help="flat netlist of the same RTL, for its flops by unit")
    parser.add_argument("--base", help="hierarchical netlist of an earlier RTL, for the change")
    parser.add_argument("--base-flat", help="flat netlist of the earlier RTL")
    parser.add_argument("--expand", action="append", default=[],
                        help="list the subunits of this instance path (generate indices may be left out)")
    parser.add_argument("--rst", action="store_true", help="print the rows of a list-table")
    arguments = parser.parse_args()

    try:
        units, total, rows, flat, flat_cells = measure(arguments.netlist, arguments.flat, arguments.expand)
        base = None
        if arguments.base:
            _, base_total, base, base_flat, _ = measure(
                arguments.base, arguments.base_flat, arguments.expand)
            if set(base) - set(rows):
                raise NetlistError(f"units of the base only: {sorted(set(base) - set(rows))}")
    except (NetlistError, OSError) as error:
        sys.exit(f"unit_size: {error}")

    columns = ["unit", "module", "count", "cells", "flops"]
    if flat is not None:
        columns.append("flops flat")
    if base is not None:
        columns.append("cells change")
        if flat is not None and base_flat is not None:
            columns.append("flops flat change")

    table = []
    for key, row in rows.items():
        line = ["  " * row["depth"] + key, row["module"], str(row["count"]),
                f"{cells(row['counts']):,}", f"{row['counts']['flops']:,}"]
        if flat is not None:
            line.append(f"{row['flat']:,}")
        if base is not None:
            before = base.get(key, {"counts": Counter(), "flat": 0})
            line.append(f"{cells(row['counts']) - cells(before['counts']):+,}")
            if flat is not None and base_flat is not None:
                line.append(f"{row['flat'] - before['flat']:+,}")
        table.append(line)

    line = ["total", units.top, "", f"{cells(total):,}", f"{total['flops']:,}"]
    if flat is not None:
        line.append(f"{sum(flat.values()):,} of {flat_cells:,} cells")
    if base is not None:
        line.append(f"{cells(total) - cells(base_total):+,}")
        if flat is not None and base_flat is not None:
            line.append(f"{sum(flat.values()) - sum(base_flat.values()):+,}")
    table.append(line)

    if arguments.rst:
        titles = {"unit": "Unit", "count": "Instances", "cells": "Cells, hierarchical",
                  "flops": "Flops, hierarchical", "flops flat": "Flops, flat",
                  "cells change": "Cells, hierarchical, change", "flops flat change": "Flops, flat, change"}
        for fields in [[titles[column] for column in columns if column != "module"]] + \
                [[rst_unit(line[0].strip(), line[1])] + line[2:] for line in table]:
            print("\n".join(f"{'   * -' if index == 0 else '     -'} {field}".rstrip()
                            for index, field in enumerate(fields)))
        return

    widths = [max(len(line[index]) for line in [columns] + table) for index in range(len(columns))]
    for line in [columns] + table:
        print("  ".join(field.ljust(width) if index < 2 else field.rjust(width)
                        for index, (field, width) in enumerate(zip(line, widths))))


if __name__ == "__main__":
    main()
