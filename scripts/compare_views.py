#!/usr/bin/env python3
"""Hand-off views of a level: the context netlist for timing a Liberty view, the comparison of each view's
port arcs with flat timing, and the check of the pin plan."""

import argparse
import csv
import re
import sys
from pathlib import Path

LIMIT_PS = 10.0


# Liberty
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!\']+|[(){}:;,]', text)


def parse_group(items, start):
    """Statements from items[start] to the closing brace, as a list of (name, args, body or value)."""
    statements = []
    position = start
    while position < len(items) and items[position] != "}":
        name = items[position]
        position += 1
        if items[position] == ":":
            statements.append((name, None, items[position + 1].strip('"')))
            position += 3
            continue
        if items[position] != "(":
            raise ValueError(f"liberty: unexpected {items[position]!r} after {name}")
        args = []
        position += 1
        while items[position] != ")":
            if items[position] != ",":
                args.append(items[position].strip('"'))
            position += 1
        position += 1
        if items[position] == "{":
            body, position = parse_group(items, position + 1)
            statements.append((name, args, body))
            position += 1
        else:
            statements.append((name, args, None))
            if items[position] == ";":
                position += 1
    return statements, position


def read_liberty(path):
    """The one cell of a Liberty file, and the index of each table template."""
    items = tokens(Path(path).read_text())
    statements, _ = parse_group(items, 0)
    library = [body for name, _, body in statements if name == "library"]
    if len(library) != 1:
        raise ValueError("no single library")
    cells = [body for name, _, body in library[0] if name == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, not one")
    templates = {}
    for name, args, body in library[0]:
        if name == "lu_table_template":
            index = [inner_args for inner_name, inner_args, _ in body if inner_name == "index_1"]
            templates[args[0]] = [float(value) for value in index[0][0].split(",")] if index else None
    return cells[0], templates


def pins_of(cell):
    for name, args, body in cell:
        if name == "pin":
            yield args[0], body
        elif name == "bus":
            for inner_name, inner_args, inner_body in body:
                if inner_name == "pin":
                    yield inner_args[0], inner_body


def attribute(body, key):
    for name, args, value in body:
        if name == key and args is None:
            return value
    return None


def table_values(body, key):
    for name, args, inner in body:
        if name == key and inner is not None:
            for inner_name, inner_args, _ in inner:
                if inner_name == "values":
                    return [[float(value) for value in row.split(",")] for row in inner_args]
    return None


def table_index(templates, body, key):
    for name, args, inner in body:
        if name == key and inner is not None:
            own = [inner_args for inner_name, inner_args, _ in inner if inner_name == "index_1"]
            if own:
                return [float(value) for value in own[0][0].split(",")]
            if args[0] == "scalar":
                return None
            return templates[args[0]]
    return None


def interpolate(index, values, point):
    """One-dimensional table lookup, extrapolated linearly beyond the ends as timers do."""
    row = values[0]
    if index is None or len(row) == 1:
        return row[0]
    upper = 1
    while upper < len(index) - 1 and index[upper] < point:
        upper += 1
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return row[lower] + share * (row[upper] - row[lower])


def expected_arcs(cell, templates, clock_slews):
    """Measurement keys that each arc of the view needs, with the view's own value where the view
    alone gives it (clock tree paths)."""
    checks = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}
    expected = {}
    for pin, body in pins_of(cell):
        for name, _, timing in body:
            if name != "timing":
                continue
            kind = attribute(timing, "timing_type") or "combinational"
            related = attribute(timing, "related_pin")
            side = "early" if attribute(timing, "sdf_cond") is not None else "late"
            if kind in checks:
                for edge in ("rise", "fall"):
                    if table_values(timing, f"{edge}_constraint") is not None:
                        expected[(checks[kind], pin, related, edge)] = None
            elif kind in ("rising_edge", "combinational"):
                arc = "clock_to_output" if kind == "rising_edge" else "combinational"
                for edge in ("rise", "fall"):
                    if table_values(timing, f"cell_{edge}") is not None:
                        expected[(f"{arc}_{side}", pin, related, edge)] = None
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                bound = "min" if kind.startswith("min") else "max"
                for edge in ("rise", "fall"):
                    values = table_values(timing, f"cell_{edge}")
                    if values is None:
                        continue
                    if pin not in clock_slews:
                        raise ValueError(f"no flat slew at {pin} for its clock tree path")
                    index = table_index(templates, timing, f"cell_{edge}")
                    view = interpolate(index, values, clock_slews[pin][edge])
                    expected[(f"clock_tree_{bound}", pin, pin, edge)] = view
            elif kind in ("min_pulse_width", "minimum_period"):
                arc = "pulse_width" if kind == "min_pulse_width" else "minimum_period"
                expected[(arc, pin, related, "rise")] = None
                if arc == "pulse_width":
                    expected[(arc, pin, related, "fall")] = None
            else:
                raise ValueError(f"{pin}: arc type {kind} is not compared")
    return expected


def read_measurements(path):
    table = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                table[(row["arc"], row["pin"], row["related"], row["edge"])] = float(row["value_ps"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"compare_views: {path}: {error!r}")
    if not table:
        sys.exit(f"compare_views: {path} holds no measurement")
    return table


# Kinds of figure that every view of inc must have, so that a view which lost a kind of arc cannot pass. No input
# reaches an output without a register in function mode, so input-to-output arcs are compared where they exist but
# not required.
NEEDED_KINDS = ("setup", "hold", "clock_to_output_late", "clock_to_output_early", "clock_tree_min", "clock_tree_max",
                "minimum_period", "pulse_width")


def compare(args):
    measured_flat = read_measurements(args.flat)
    measured_model = read_measurements(args.model)
    clock_slews = {}
    for (arc, pin, _, edge), value in measured_flat.items():
        if arc == "clock_port_slew":
            clock_slews.setdefault(pin, {})[edge] = value
    try:
        cell, templates = read_liberty(args.liberty)
        expected = expected_arcs(cell, templates, clock_slews)
    except (OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"compare_views: {args.liberty}: {error!r}")

    failures = []
    for kind in NEEDED_KINDS:
        if not any(key[0] == kind for key in expected):
            failures.append(f"the view has no {kind} arc")
    rows = []
    for key, view_value in sorted(expected.items()):
        arc = key[0]
        flat_value = measured_flat.get(key)
        model_value = view_value if view_value is not None else measured_model.get(key)
        if flat_value is None or model_value is None:
            where = "flat timing" if flat_value is None else "the view's timing"
            failures.append(f"{' '.join(key)}: no figure from {where}")
            continue
        difference = model_value - flat_value
        rows.append((arc, key, model_value, flat_value, difference))
        if abs(difference) > args.limit:
            failures.append(f"{' '.join(key)}: view {model_value:.2f} ps, flat {flat_value:.2f} ps, "
                            f"{difference:+.2f} ps")

    # The view's pulse widths leave out the removal of clock reconvergence pessimism, so they are held to flat
    # timing without it above, and here shown against flat timing with it. A view may give slack away there,
    # but never claim more than flat timing has.
    given_away = []
    for key in sorted(expected):
        if key[0] != "pulse_width" or key not in measured_model:
            continue
        with_crpr = measured_flat.get(("pulse_width_crpr",) + key[1:])
        if with_crpr is None:
            failures.append(f"{' '.join(key)}: no figure from flat timing with reconvergence pessimism removed")
            continue
        gap = measured_model[key] - with_crpr
        given_away.append((key, gap))
        if gap > args.limit:
            failures.append(f"{' '.join(key)}: view {measured_model[key]:.2f} ps, flat with reconvergence "
                            f"pessimism removed {with_crpr:.2f} ps, {gap:+.2f} ps")

    # A flat path without an arc means the view leaves a port path out.
    for key in sorted(set(measured_flat) | set(measured_model)):
        if key[0] not in ("clock_port_slew", "pulse_width_crpr") and key not in expected:
            source = "flat timing" if key in measured_flat else "the view's timing"
            failures.append(f"{' '.join(key)}: {source} has this path, the view has no arc for it")

    kinds = sorted({row[0] for row in rows})
    lines = [f"Views against flat timing at {args.corner}, limit {args.limit:.0f} ps", ""]
    lines.append(f"{'arc':24} {'count':>6} {'largest difference':>20}  where")
    largest = None
    for kind in kinds:
        of_kind = [row for row in rows if row[0] == kind]
        worst = max(of_kind, key=lambda row: abs(row[4]))
        lines.append(f"{kind:24} {len(of_kind):6d} {worst[4]:+17.2f} ps  {' '.join(worst[1][1:])}")
        if largest is None or abs(worst[4]) > abs(largest[4]):
            largest = worst
    lines.append("")
    if largest is not None:
        lines.append(f"largest: {largest[4]:+.2f} ps, {' '.join(largest[1])} "
                     f"(view {largest[2]:.2f}, flat {largest[3]:.2f})")
    lines.append(f"compared: {len(rows)} figures of {len(expected)} that the view's arcs need")
    if given_away:
        key, gap = min(given_away, key=lambda item: item[1])
        lines.append(f"pulse width, view against flat timing with reconvergence pessimism removed: {gap:+.2f} ps at "
                     f"{' '.join(key[1:])}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"compare_views {args.corner}: {verdict}, {len(failures)} failures")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    shown = lines[:len(kinds) + 6] + lines[len(kinds) + 6:][:20]
    print("\n".join(shown))
    if len(lines) > len(shown):
        print(f"... {len(lines) - len(shown)} more lines in {args.report}")
        print(lines[-1])
    return 1 if failures else 0


# Context netlist
def context(args):
    text = Path(args.netlist).read_text()
    top = args.top
    match = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        sys.exit(f"compare_views: no module {top} in {args.netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;", match.group(2), re.M)
    if not declarations:
        sys.exit(f"compare_views: module {top} in {args.netlist} declares no ports")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_context ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width.strip() + ' ' if width else ''}{name};")
    lines.append(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


# Pin plan
def pins(args):
    try:
        with open(args.pins) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"compare_views: {error}")
    if not rows:
        sys.exit(f"compare_views: {args.pins} lists no pin")
    failures = []
    signal = {row["port"]: row for row in rows if row["edge"] != "over"}
    supplies = [row for row in rows if row["edge"] == "over"]

    for row in signal.values():
        port = row["port"]
        if port.startswith("s_axis_"):
            edge = "west"
        elif port.startswith("m_axis_"):
            edge = "east"
        else:
            edge = "south"
        if row["edge"] != edge:
            failures.append(f"{port} is on the {row['edge']} edge, not {edge}")

    mirrored = 0
    for port, row in signal.items():
        found = re.fullmatch(r"m_axis_tdata\[(\d+)\]", port)
        if not found:
            continue
        partner = signal.get(f"s_axis_tdata[{found.group(1)}]")
        if partner is None:
            failures.append(f"{port} has no s_axis_tdata partner")
        elif (row["layer"], row["offset_um"]) != (partner["layer"], partner["offset_um"]):
            failures.append(f"{port} leaves at {row['layer']} {row['offset_um']} um, its partner enters at "
                            f"{partner['layer']} {partner['offset_um']} um")
        else:
            mirrored += 1
    if mirrored != 128:
        failures.append(f"{mirrored} of 128 output samples mirror their input")

    for name in ("VDD", "VSS"):
        straps = [row for row in supplies if row["port"] == name]
        if not straps:
            failures.append(f"{name} has no strap")
        for row in straps:
            if row["layer"] != "M9":
                failures.append(f"{name} strap at {row['offset_um']} um is on {row['layer']}, not M9")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"pins: {len(signal)} signal pins, {mirrored} mirrored samples, {len(supplies)} supply straps, "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--corner", required=True)
    compare_parser.add_argument("--liberty", required=True)
    compare_parser.add_argument("--model", required=True, help="port timing through the view")
    compare_parser.add_argument("--flat", required=True, help="port timing of the flat netlist")
    compare_parser.add_argument("--limit", type=float, default=LIMIT_PS)
    compare_parser.add_argument("--report")

    context_parser = commands.add_parser("context")
    context_parser.add_argument("--netlist", required=True)
    context_parser.add_argument("--output", required=True)
    context_parser.add_argument("--top", default="inc", help="the level's top module, which the netlist holds")

    pins_parser = commands.add_parser("pins")
    pins_parser.add_argument("--pins", required=True)

    args = parser.parse_args()
    return {"compare": compare, "context": context, "pins": pins}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
