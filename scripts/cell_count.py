#!/usr/bin/env python3
"""Cells, registers and cell area of a flat gate netlist by unit, written as an rst table."""

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict


class Unreadable(Exception):
    pass


def read_settings(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no settings file {path}")
    script = (f'source {{{path}}}\n'
              'puts "slow_libs\\t$slow_libs"\n'
              'puts "macro_libs\\t$macro_libs"\n'
              'puts "cell_lefs\\t$cell_lefs"\n'
              'puts "core_path\\t$core_path"\n')
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"settings {path}: {error}")
    if result.returncode != 0 or result.stderr.strip():
        raise Unreadable(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    for name in ("slow_libs", "macro_libs", "cell_lefs"):
        if not settings.get(name):
            raise Unreadable(f"settings {path}: {name} is empty")
    if "core_path" not in settings:
        raise Unreadable(f"settings {path}: no core_path")
    settings["core_path"] = " ".join(settings["core_path"])
    return settings


# Liberty

CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
PIN_GROUP = re.compile(r"^\s*(pin|bus|bundle)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(input|output|inout|internal)\"?\s*;?\s*$")
STORAGE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(")
CLOCK_GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="utf-8", errors="replace")
    return open(path, encoding="utf-8", errors="replace")


def read_liberty(path, cells, macro):
    """Adds each cell of one Liberty file: area, pin directions, whether it stores state."""
    if not os.path.isfile(path):
        raise Unreadable(f"no Liberty file {path}")
    depth = 0
    cell = None
    pin = None
    found = 0
    with open_text(path) as handle:
        for line in handle:
            if cell is None:
                match = CELL_GROUP.match(line)
                if match and depth == 1:
                    name = match.group(1)
                    cell = {"name": name, "area": None, "pins": {}, "storage": False, "clock_gate": False,
                            "macro": macro, "source": path}
                    found += 1
            elif depth == 2:
                if (match := AREA.match(line)):
                    cell["area"] = float(match.group(1))
                elif (match := PIN_GROUP.match(line)):
                    pin = match.group(2)
                    cell["pins"].setdefault(pin, None)
                elif STORAGE.match(line):
                    cell["storage"] = True
                elif CLOCK_GATE.match(line):
                    cell["clock_gate"] = True
            elif depth == 3 and pin is not None and (match := DIRECTION.match(line)):
                cell["pins"][pin] = match.group(1)

            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= 2:
                pin = None
            if cell is not None and depth <= 1:
                finish_cell(cell, cells, path)
                cell = None
    if depth != 0:
        raise Unreadable(f"{path}: braces do not balance")
    if found == 0:
        raise Unreadable(f"{path}: no cell")


def finish_cell(cell, cells, path):
    name = cell["name"]
    if cell["area"] is None:
        raise Unreadable(f"{path}: cell {name} has no area")
    missing = [pin for pin, direction in cell["pins"].items() if direction is None]
    if missing:
        raise Unreadable(f"{path}: cell {name} has no direction on {', '.join(missing)}")
    known = cells.get(name)
    if known is not None and (known["area"] != cell["area"] or known["pins"] != cell["pins"]):
        raise Unreadable(f"cell {name} differs between {known['source']} and {path}")
    cells.setdefault(name, cell)


# LEF, for cells that only the layout adds and that have no timing view (taps, fill)

PHYSICAL_ROWS = {"WELLTAP": "taps and end caps", "ENDCAP": "taps and end caps", "SPACER": "fill"}


def read_physical_cells(paths, cells):
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no LEF file {path}")
        name = kind = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, kind = words[1], None
                elif name and words[0] == "CLASS" and len(words) > 1:
                    kind = words[2] if words[1] == "CORE" and len(words) > 2 else words[1]
                elif name and words[0] == "SIZE" and kind in PHYSICAL_ROWS and name not in cells:
                    cells[name] = {"name": name, "area": float(words[1]) * float(words[3]), "pins": {},
                                   "storage": False, "clock_gate": False, "macro": False,
                                   "physical": PHYSICAL_ROWS[kind], "source": path}
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None


# Verilog

TOKEN = re.compile(r"""
    (?P<newline>\n)
  | (?P<space>[ \t\r\f]+)
  | (?P<comment>//[^\n]*|/\*(?:[^*]|\*(?!/))*\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bodhBODH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.VERBOSE)


def tokens(path):
    """Yields (kind, text, line) for each token of a netlist."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"netlist: {error}")
    line = 1
    position = 0
    end = len(text)
    match_at = TOKEN.match
    while position < end:
        match = match_at(text, position)
        if match is None:
            snippet = text[position:position + 40].split("\n")[0]
            raise Unreadable(f"{path}:{line}: cannot read '{snippet}'")
        kind = match.lastgroup
        value = match.group(kind)
        position = match.end()
        if kind == "newline":
            line += 1
        elif kind == "comment":
            line += value.count("\n")
        elif kind != "space":
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, line


def statements(path):
    """Yields the tokens of each statement, up to its semicolon, with its first line."""
    current = []
    for kind, value, line in tokens(path):
        if not current and value == "endmodule":
            yield [(kind, value, line)]
            continue
        current.append((kind, value, line))
        if value == ";":
            yield current
            current = []
    if current:
        raise Unreadable(f"{path}:{current[0][2]}: statement without its semicolon")


class Statement:
    def __init__(self, path, items):
        self.path = path
        self.items = items
        self.position = 0

    def fail(self, what):
        line = self.items[min(self.position, len(self.items) - 1)][2]
        raise Unreadable(f"{self.path}:{line}: {what}")

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None, kind=None):
        if self.position >= len(self.items):
            self.fail(f"statement ends where {expected or kind} was expected")
        item_kind, value, _ = self.items[self.position]
        if expected is not None and value != expected:
            self.fail(f"'{expected}' expected, '{value}' found")
        if kind is not None and item_kind != kind:
            self.fail(f"{kind} expected, '{value}' found")
        self.position += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take(kind="number"))
        self.take(":")
        low = int(self.take(kind="number"))
        self.take("]")
        return high, low


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []
        self.read()

    def read(self):
        ended = False
        for items in statements(self.path):
            statement = Statement(self.path, items)
            head = statement.peek()
            if ended:
                statement.fail("text after endmodule")
            if head == "endmodule":
                if self.module is None:
                    statement.fail("endmodule without module")
                ended = True
            elif head == "module":
                if self.module is not None:
                    statement.fail("a second module; the netlist must be flat")
                statement.take("module")
                self.module = statement.take(kind="name")
                self.skip_to_end(statement)
            elif self.module is None:
                statement.fail(f"'{head}' before module")
            elif head in ("input", "output", "inout", "wire"):
                self.declaration(statement)
            elif head == "assign":
                self.assignment(statement)
            elif items[0][0] == "name":
                self.instance(statement)
            else:
                statement.fail(f"cannot read a statement that starts with '{head}'")
        if not ended:
            raise Unreadable(f"{self.path}: no endmodule")

    def skip_to_end(self, statement):
        statement.position = len(statement.items) - 1
        statement.take(";")

    def declaration(self, statement):
        kind = statement.take()
        if kind != "wire" and statement.peek() == "wire":
            statement.take()
        width = statement.range()
        while True:
            name = statement.take(kind="name")
            if width is not None:
                self.ranges[name] = width
            if kind != "wire":
                self.directions[name] = kind
            if statement.take() == ";":
                break
            statement.position -= 1
            statement.take(",")

    def assignment(self, statement):
        statement.take("assign")
        left = self.expression(statement)
        statement.take("=")
        right = self.expression(statement)
        statement.take(";")
        if len(left) != len(right):
            statement.fail("assign with sides of different widths")
        self.aliases.extend(zip(left, right))

    def instance(self, statement):
        cell = statement.take(kind="name")
        name = statement.take(kind="name")
        line = statement.items[0][2]
        statement.take("(")
        pins = {}
        if statement.peek() != ")":
            while True:
                statement.take(".")
                pin = statement.take(kind="name")
                statement.take("(")
                pins[pin] = [] if statement.peek() == ")" else self.expression(statement)
                statement.take(")")
                if statement.peek() != ",":
                    break
                statement.take(",")
        statement.take(")")
        statement.take(";")
        self.instances.append((cell, name, pins, line))

    def expression(self, statement):
        """The bits of an expression, most significant first; a constant bit is None."""
        head = statement.peek()
        if head == "{":
            statement.take("{")
            bits = self.expression(statement)
            while statement.peek() == ",":
                statement.take(",")
                bits += self.expression(statement)
            statement.take("}")
            return bits
        kind = statement.items[statement.position][0] if statement.position < len(statement.items) else None
        if kind == "constant":
            value = statement.take()
            size = value.split("'")[0]
            return [None] * (int(size) if size else 1)
        if kind == "number":
            statement.take()
            return [None]
        name = statement.take(kind="name")
        if statement.peek() == "[":
            statement.take("[")
            high = int(statement.take(kind="number"))
            low = high
            if statement.peek() == ":":
                statement.take(":")
                low = int(statement.take(kind="number"))
            statement.take("]")
            return [f"{name}[{index}]" for index in span(high, low)]
        if name in self.ranges:
            return [f"{name}[{index}]" for index in span(*self.ranges[name])]
        return [name]


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# Units

ANONYMOUS = re.compile(r"_\d+_$")

# Instances that the layout flow adds, by name, and the rows they are counted in
LAYOUT_ROWS = [
    ("scan lockup latches", re.compile(r"scan_lockup_\d+$")),
    ("port buffers", re.compile(r"port_buffer_\w+$")),
    ("clock tree", re.compile(r"clk(buf|load)_\w+$")),
    ("timing and slew repair", re.compile(r"(rebuffer|load_slew|remap|split|wire|max_length)\d+$")),
    ("hold buffers", re.compile(r"hold\d+$")),
]
TOP = "top"


def core_name(name, core_path):
    """An instance's name inside the core, or the name itself where it stands outside."""
    if core_path and name.startswith(core_path + "."):
        return name[len(core_path) + 1:]
    return name


def count(netlist, cells, core_path):
    roots = {}

    def root(net):
        while roots.get(net, net) != net:
            net = roots[net]
        return net

    for left, right in netlist.aliases:
        if left is not None and right is not None:
            roots[root(left)] = root(right)

    drivers = {}
    readers = defaultdict(list)
    inputs = defaultdict(list)
    kinds = []
    units = []
    for index, (cell_name, name, pins, line) in enumerate(netlist.instances):
        local = core_name(name, core_path)
        cell = cells.get(cell_name)
        if cell is None:
            raise Unreadable(f"{netlist.path}:{line}: instance {name} is of cell {cell_name}, which no library "
                             "of the settings defines")
        for pin, bits in pins.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise Unreadable(f"{netlist.path}:{line}: cell {cell_name} has no pin {pin}")
            for bit in bits:
                if bit is None:
                    continue
                bit = root(bit)
                if direction in ("output", "inout"):
                    if bit in drivers:
                        raise Unreadable(f"{netlist.path}:{line}: net {bit} has two drivers")
                    drivers[bit] = index
                if direction in ("input", "inout"):
                    readers[bit].append(index)
                    inputs[index].append(bit)

        if cell.get("physical"):
            kinds.append("physical")
            units.append(cell["physical"])
        elif "." in local:
            kinds.append("named")
            units.append(local.split(".")[0])
        elif ANONYMOUS.match(local):
            kinds.append("fanout")
            units.append(None)
        else:
            row = next((row for row, pattern in LAYOUT_ROWS if pattern.match(name)), None)
            if row is None:
                raise Unreadable(f"{netlist.path}:{line}: instance {name} has no hierarchical name and no "
                                 "known pattern of the layout flow")
            kinds.append("layout")
            units.append(row)

    for port, direction in netlist.directions.items():
        if direction != "output":
            continue
        for bit in ([f"{port}[{index}]" for index in span(*netlist.ranges[port])]
                    if port in netlist.ranges else [port]):
            readers[root(bit)].append(-1)

    sinks = defaultdict(list)
    for net, index in drivers.items():
        sinks[index].extend(readers.get(net, []))

    # A cell without a hierarchical name goes to the unit that most of the cells it drives go to, with
    # buffers of the layout seen through. Ports count as the top level, and a tie goes to the unit first in
    # alphabetical order.
    destination = {}
    shared = 0
    for start in range(len(netlist.instances)):
        if kinds[start] not in ("fanout", "layout") or start in destination:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            index, expanded = stack.pop()
            if index in destination:
                continue
            pending = [sink for sink in sinks[index]
                       if sink >= 0 and kinds[sink] in ("fanout", "layout") and sink not in destination]
            if not expanded and pending:
                if index in open_cells:
                    raise Unreadable(f"{netlist.path}: a loop through {netlist.instances[index][1]} "
                                     "without a named register")
                open_cells.add(index)
                stack.append((index, True))
                stack.extend((sink, False) for sink in pending)
                continue
            if pending:
                raise Unreadable(f"{netlist.path}: a loop through {netlist.instances[index][1]} "
                                 "without a named register")
            votes = Counter()
            for sink in sinks[index]:
                if sink < 0:
                    votes[TOP] += 1
                elif kinds[sink] == "named":
                    votes[units[sink]] += 1
                else:
                    votes[destination[sink]] += 1
            shared += len(votes) > 1
            destination[index] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else TOP
            open_cells.discard(index)

    # Output inverters and cells whose outputs are unread drive no unit, so they go to the unit that drives
    # them instead.
    sources = {}

    def source(index, visiting):
        if kinds[index] == "named":
            return units[index]
        if destination.get(index, TOP) != TOP:
            return destination[index]
        if index in sources:
            return sources[index]
        if index in visiting:
            return TOP
        visiting.add(index)
        votes = Counter(source(drivers[net], visiting) if net in drivers else TOP for net in inputs[index])
        visiting.discard(index)
        sources[index] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else TOP
        return sources[index]

    for index in [index for index, unit in destination.items() if unit == TOP]:
        destination[index] = source(index, set())

    rows = defaultdict(lambda: {"cells": 0, "fanout": 0, "registers": 0, "area": 0.0})
    macros = defaultdict(lambda: {"cells": 0, "area": 0.0})
    for index, (cell_name, name, _, _) in enumerate(netlist.instances):
        cell = cells[cell_name]
        if cell["macro"]:
            local = core_name(name, core_path)
            unit = local.split(".")[0] if "." in local else TOP
            macros[unit]["cells"] += 1
            macros[unit]["area"] += cell["area"]
            continue
        unit = destination[index] if kinds[index] == "fanout" else units[index]
        row = rows[unit]
        row["cells"] += 1
        row["area"] += cell["area"]
        if kinds[index] == "fanout":
            row["fanout"] += 1
        if cell["storage"] and not cell["clock_gate"]:
            row["registers"] += 1
    return rows, macros, kinds, shared


# Table

def table(header, lines):
    widths = [max(len(line[column]) for line in [header] + lines if line is not None)
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        return "  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                         for column, (text, width) in enumerate(zip(line, widths))).rstrip()

    body = [rule, format_line(header), rule]
    for line in lines:
        if line is None:
            body.append(rule.replace("=", "-"))
        else:
            body.append(format_line(line))
    body.append(rule)
    return body


def write_tables(rows, macros, digest, target):
    layout_rows = [row for row, _ in LAYOUT_ROWS]
    physical_rows = sorted(set(PHYSICAL_ROWS.values()), reverse=True)
    units = sorted((unit for unit in rows if unit not in layout_rows + physical_rows + [TOP]),
                   key=lambda unit: (-rows[unit]["cells"], unit))
    order = units + ([TOP] if TOP in rows else []) + [row for row in layout_rows if row in rows]
    total_cells = sum(rows[unit]["cells"] for unit in order)
    total_area = sum(rows[unit]["area"] for unit in order)

    def line(label, row):
        return [label, f"{row['cells']:,}", f"{row['fanout']:,}", f"{row['registers']:,}",
                f"{row['area']:,.1f}", f"{100 * row['area'] / total_area:.1f}"]

    lines = [line(f"``{unit}``" if unit in units or unit == TOP else unit, rows[unit]) for unit in order]
    lines.append(None)
    total = {"cells": total_cells, "fanout": sum(rows[unit]["fanout"] for unit in order),
             "registers": sum(rows[unit]["registers"] for unit in order), "area": total_area}
    lines.append(line("total", total))
    for row in physical_rows:
        if row in rows:
            lines.append([row, f"{rows[row]['cells']:,}", "0", "0", f"{rows[row]['area']:,.1f}", ""])

    text = [f".. Generated by scripts/cell_count.py (make {target}) from the netlist with MD5 {digest}. "
            "Do not edit.", ""]
    text += table(["unit", "cells", "by fan-out", "registers", "area (um2)", "area (%)"], lines)
    macro_lines = [[f"``{unit}``", f"{macros[unit]['cells']}", f"{macros[unit]['area']:,.1f}"]
                   for unit in sorted(macros, key=lambda unit: (-macros[unit]["area"], unit))]
    macro_lines.append(None)
    macro_lines.append(["total", f"{sum(item['cells'] for item in macros.values())}",
                        f"{sum(item['area'] for item in macros.values()):,.1f}"])
    text += ["", ".. SRAM macros by unit, with their Liberty area", ""]
    text += table(["unit", "SRAM macros", "area (um2)"], macro_lines)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="cell-count", help="make target named in the table's first line")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.netlist):
            raise Unreadable(f"no netlist {args.netlist}")
        settings = read_settings(args.settings)
        cells = {}
        for path in settings["slow_libs"]:
            read_liberty(path, cells, macro=False)
        for path in settings["macro_libs"]:
            read_liberty(path, cells, macro=True)
        netlist = Netlist(args.netlist)
        if any(cell_name not in cells for cell_name, _, _, _ in netlist.instances):
            read_physical_cells(settings["cell_lefs"], cells)
        rows, macros, kinds, shared = count(netlist, cells, settings["core_path"])
    except Unreadable as error:
        sys.exit(f"cell_count: {error}")

    with open(args.netlist, "rb") as handle:
        digest = hashlib.md5(handle.read()).hexdigest()
    text = write_tables(rows, macros, digest, args.target)
    with open(args.out + ".part", "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(args.out + ".part", args.out)

    counted = sum(row["cells"] for row in rows.values()) + sum(item["cells"] for item in macros.values())
    print(f"cell_count: {len(netlist.instances)} instances, {counted} counted, "
          f"{Counter(kinds)['fanout']} placed in a unit by fan-out; {shared} of the cells traced drive more "
          f"than one unit; {args.out}")
    if counted != len(netlist.instances):
        sys.exit("cell_count: the rows do not add up to the instances")


if __name__ == "__main__":
    main()
