#!/usr/bin/env python3
"""Holds the placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class Unreadable(Exception):
    pass


def read_settings(path):
    script = (f'source {{{path}}}\n'
              'foreach name [info vars] { if {![array exists $name]} { puts "$name\\t[string map [list \\n { }] [set $name]]" } }\n')
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"settings {path}: {error}")
    if result.returncode != 0 or result.stderr.strip():
        raise Unreadable(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lefs(paths):
    """Cell name -> {'class', 'width', 'height', 'pins': {name: direction}}."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, flags=re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            if not size or not kind:
                raise Unreadable(f"LEF {path}: cell {name} has no SIZE or CLASS")
            cells[name] = {"class": kind.group(1), "width": float(size.group(1)),
                           "height": float(size.group(2)), "pins": pins}
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": defaultdict(set),
              "net_layers": set()}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
    if not units or not die:
        raise Unreadable(f"DEF {path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, flags=re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, flags=re.S | re.M)
        if not found:
            raise Unreadable(f"DEF {path}: no {name} section")
        return [statement.strip() for statement in found.group(1).split(";") if statement.strip()]

    for statement in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", statement, flags=re.S)
        if not match:
            raise Unreadable(f"DEF {path}: cannot read component '{statement[:80]}'")
        name, master, status, x, y, orient = match.groups()
        if status == "UNPLACED":
            design["components"][unescape(name)] = {"master": master, "status": status, "x": None, "y": None, "orient": None}
        else:
            design["components"][unescape(name)] = {"master": master, "status": status, "x": int(x) / scale,
                                                    "y": int(y) / scale, "orient": orient}

    for statement in section("PINS"):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in statement,
        }

    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, flags=re.S | re.M)
    if blockages:
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            design["blockages"].append([int(value) / scale for value in match.groups()])

    for statement in section("SPECIALNETS"):
        name = statement.split()[1]
        # Via records (width 0) and the patches that fill a via stack to the least area are no straps
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE (\w+))?", statement):
            if int(width) > 0 and shape != "DRCFILL":
                design["special_layers"][name].add(layer)

    for statement in section("NETS"):
        name = unescape(statement.split()[1])
        # Connections come before the first property, and the wiring's points after it
        head = statement.split(" + ", 1)[0].split("\n+", 1)[0]
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            design["net_layers"].add(layer)
    return design


class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def check_outline(design, settings, cells, check):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = float(settings["die_width"])
    die_height = float(settings["die_height"])
    check.expect(abs(die_x1 - die_x0 - die_width) < 0.002 and abs(die_y1 - die_y0 - die_height) < 0.002,
                 f"outline: die is {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, settings give {die_width:.3f} x {die_height:.3f}")
    core_width = float(settings["core_width"])
    core_height = float(settings["core_height"])
    core_area = core_width * core_height
    ratio = core_width / core_height
    check.expect(abs(ratio - float(settings["aspect_ratio"])) < 0.01, f"outline: core width over height is {ratio:.3f}")
    start = (float(settings["synth_cell_area"]) + float(settings["macro_area"])) / core_area
    check.expect(abs(start - float(settings["core_utilization"])) < 0.005,
                 f"outline: synthesized cells and macros fill {100 * start:.1f}% of the core")
    check.notes.append(f"core {core_width:.3f} x {core_height:.3f} um, starting utilization {100 * start:.1f}%")

    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            check.expect(False, f"cells: no LEF for {component['master']}")
            continue
        area = cell["width"] * cell["height"]
        if cell["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    placed = (cell_area + macro_area) / core_area
    check.expect(placed <= float(settings["max_placed_utilization"]),
                 f"utilization: placed cells and macros fill {100 * placed:.1f}% of the core")
    check.notes.append(f"placed utilization {100 * placed:.1f}% ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros)")
    rows_outside = [row for row in design["rows"]
                    if row[0] < float(settings["core_margin"]) - 0.001 or row[0] + row[2] > float(settings["core_margin"]) + core_width + 0.001]
    check.expect(not rows_outside, f"outline: {len(rows_outside)} rows leave the core")


def macro_boxes(design, cells):
    boxes = {}
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell and cell["class"].startswith("BLOCK"):
            width, height = cell["width"], cell["height"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height,
                           ORIENT_NAMES.get(component["orient"], component["orient"]))
    return boxes


def check_macros(design, settings, boxes, check):
    margin = float(settings["core_margin"])
    core_x1 = margin + float(settings["core_width"])
    core_y1 = margin + float(settings["core_height"])
    channel = float(settings["channel_width"])
    least_row = float(settings["min_row_beside_macro"])
    site = float(settings["site_width"])

    # Band order, orientation and stacking
    columns = []
    for entry in settings["macro_band"].replace("{", " { ").replace("}", " } ").split("}"):
        words = entry.replace("{", " ").split()
        if not words:
            continue
        if words[0] == "channel":
            columns.append(("channel", []))
            words = words[1:]
            if not words:
                continue
        columns.append((words[0], [path.replace("/", ".") + ".u_macro" for path in words[1:]]))
    listed = [name for kind, names in columns if kind != "channel" for name in names]
    check.expect(sorted(listed) == sorted(boxes), f"macros: the DEF has {sorted(boxes)}, the settings list {sorted(listed)}")
    if sorted(listed) != sorted(boxes):
        return

    for name, (x0, y0, x1, y1, orient) in boxes.items():
        check.expect(orient in ("MX", "R180"), f"macros: {name} is {orient}, only MX or R180 put the control pins at the bottom")
        check.expect(x0 >= margin - 0.001 and x1 <= core_x1 + 0.001 and y0 >= margin - 0.001 and y1 <= core_y1 + 0.001,
                     f"macros: {name} leaves the core")
        check.expect(design["components"][name]["status"] in ("FIXED", "FIRM", "COVER"), f"macros: {name} is not fixed")

    previous_x1 = None
    gap_expected = 0.0
    for kind, names in columns:
        if kind == "channel":
            gap_expected = channel
            continue
        top = core_y1
        for name in names:
            x0, y0, x1, y1, orient = boxes[name]
            check.expect(orient == kind, f"macros: {name} is {orient}, the band asks for {kind}")
            gap = 0.0 if top == core_y1 else float(settings["macro_stack_gap"])
            # Half a database unit of tolerance, because the coordinates come as floats
            check.expect(gap - 0.0005 <= top - y1 < gap + 0.048, f"macros: {name} ends {top - y1:.3f} um below the macro or band top at {top:.3f}")
            top = y0
        x0 = min(boxes[name][0] for name in names)
        if previous_x1 is not None:
            gap = x0 - previous_x1
            check.expect(abs(gap - gap_expected) <= site, f"macros: {names[0]} stands {gap:.3f} um from its west neighbour, not {gap_expected}")
        previous_x1 = max(boxes[name][2] for name in names)
        gap_expected = 0.0

    # Pin edges face a channel or an end of the core wide enough for tapped rows, and no row under that width
    edges = sorted({boxes[name][0] for name in boxes} | {boxes[name][2] for name in boxes})
    for name, (x0, y0, x1, y1, orient) in boxes.items():
        if orient == "MX":
            pin_edge, facing = x0, [b[2] for b in boxes.values() if b[2] <= x0 + 0.001 and b[1] < y1 and y0 < b[3]]
            room = pin_edge - max(facing + [margin])
        else:
            pin_edge, facing = x1, [b[0] for b in boxes.values() if b[0] >= x1 - 0.001 and b[1] < y1 and y0 < b[3]]
            room = min(facing + [core_x1]) - pin_edge
        check.expect(room >= least_row, f"macros: the pins of {name} face {room:.3f} um of rows, under {least_row}")
    band_bottom = min(box[1] for box in boxes.values())
    short = [row for row in design["rows"] if row[1] + 0.27 > band_bottom + 0.001 and row[2] < least_row - 0.001]
    check.expect(not short, f"rows: {len(short)} row pieces beside the macros are under {least_row} um, such as x {short[0][0] if short else 0:.3f} y {short[0][1] if short else 0:.3f}")
    check.notes.append(f"{len(boxes)} macros in {sum(1 for kind, _ in columns if kind != 'channel')} columns, band bottom at {band_bottom:.3f} um")


def check_keepouts(design, settings, cells, boxes, check):
    keepout = float(settings["pin_keepout"])
    for name, (x0, y0, x1, y1, orient) in boxes.items():
        edge = x0 if orient == "MX" else x1
        covered = [b for b in design["blockages"]
                   if b[1] <= y0 + 0.001 and b[3] >= y1 - 0.001 and
                   (abs(b[0] - (edge - keepout)) < 0.001 if orient == "MX" else abs(b[2] - (edge + keepout)) < 0.001)]
        check.expect(covered, f"keep-out: no placement blockage of {keepout} um along the pins of {name}")
    intruders = []
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or cell["class"].startswith("BLOCK") or component["x"] is None:
            continue
        cx0, cy0 = component["x"], component["y"]
        cx1, cy1 = cx0 + cell["width"], cy0 + cell["height"]
        for bx0, by0, bx1, by1 in design["blockages"] + [box[:4] for box in boxes.values()]:
            if cx0 < bx1 - 0.001 and bx0 < cx1 - 0.001 and cy0 < by1 - 0.001 and by0 < cy1 - 0.001:
                intruders.append(name)
                break
    check.expect(not intruders, f"keep-out: {len(intruders)} cells on a keep-out or a macro, such as {intruders[:3]}")


def check_taps(design, cells, check):
    taps = defaultdict(list)
    others = []
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or component["x"] is None or cell["class"].startswith("BLOCK"):
            continue
        centre = component["x"] + cell["width"] / 2
        row = round(component["y"], 3)
        if cell["class"] == "CORE WELLTAP":
            taps[row].append(centre)
        else:
            others.append((name, row, centre))
    for row in taps.values():
        row.sort()
    far = []
    for name, row, centre in others:
        in_row = taps.get(row, [])
        nearest = min((abs(centre - tap) for tap in in_row), default=math.inf)
        if nearest > 30.0:
            far.append(name)
    check.expect(taps, "taps: none")
    check.expect(not far, f"taps: {len(far)} cells stand over 30 um from a tap in their row, such as {far[:3]}")
    bare = [row for row in design["rows"] if not any(row[0] - 0.001 <= tap <= row[0] + row[2] + 0.001 for tap in taps.get(round(row[1], 3), []))]
    check.expect(not bare, f"taps: {len(bare)} row pieces have no tap")
    check.notes.append(f"{sum(len(row) for row in taps.values())} tap and end cells in {len(design['rows'])} row pieces")


def check_pins(design, settings, band_bottom, check):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    side_layers = settings["pin_layers_side"].split()
    south_layers = settings["pin_layers_south"].split()
    top = layer_number(settings["top_signal_layer"])
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}

    def side(pin):
        distances = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"], "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        return min(distances, key=distances.get)

    for name, pin in pins.items():
        if pin["x"] is None or pin["layer"] is None:
            check.expect(False, f"pins: {name} is not placed")
            continue
        where = side(pin)
        if name.startswith("s_axis_"):
            wanted, layers = "west", side_layers
        elif name.startswith("m_axis_"):
            wanted, layers = "east", side_layers
        else:
            wanted, layers = "south", south_layers
        check.expect(where == wanted, f"pins: {name} is on the {where} edge, not the {wanted}")
        check.expect(pin["layer"] in layers, f"pins: {name} is on {pin['layer']}, not {' or '.join(layers)}")
        check.expect(layer_number(pin["layer"]) is not None and layer_number(pin["layer"]) <= top, f"pins: {name} is above {settings['top_signal_layer']}")
        if where in ("west", "east"):
            check.expect(pin["y"] < band_bottom, f"pins: {name} is at {pin['y']:.3f} um, above the logic band")

    clock = pins.get("clk")
    if check.expect(clock is not None, "pins: no clk"):
        middle = (die_x0 + die_x1) / 2
        check.expect(abs(clock["x"] - middle) <= 0.02 * (die_x1 - die_x0), f"pins: clk is at {clock['x']:.3f} um, not near the middle {middle:.3f}")

    west = sorted((pin["y"], name) for name, pin in pins.items() if name.startswith("s_axis_"))
    alternating = all(pins[a]["layer"] != pins[b]["layer"] for (_, a), (_, b) in zip(west, west[1:]))
    check.expect(alternating, "pins: neighbouring west pins share a layer")

    partners = {}
    for i in range(128):
        source = pins.get(f"s_axis_tdata[{i}]")
        sink = pins.get(f"m_axis_tdata[{i}]")
        if not check.expect(source and sink, f"pins: s_axis_tdata[{i}] or m_axis_tdata[{i}] is missing"):
            continue
        check.expect(abs(source["y"] - sink["y"]) < 0.001 and source["layer"] == sink["layer"],
                     f"pins: m_axis_tdata[{i}] at {sink['y']:.3f} {sink['layer']} does not mirror s_axis_tdata[{i}] at {source['y']:.3f} {source['layer']}")
    pilot_places = {(round(pins[f"s_axis_tdata[{i}]"]["y"], 3), pins[f"s_axis_tdata[{i}]"]["layer"]) for i in range(128, 256) if f"s_axis_tdata[{i}]" in pins}
    for name, pin in pins.items():
        if name.startswith("m_axis_") and not name.startswith("m_axis_tdata"):
            place = (round(pin["y"], 3), pin["layer"])
            check.expect(place in pilot_places, f"pins: {name} does not take the place of a pilot bit")
            check.expect(place not in partners, f"pins: {name} shares its place with {partners.get(place)}")
            partners[place] = name
    check.notes.append(f"{len(pins)} signal pins: {len(west)} west, {sum(1 for n in pins if n.startswith('m_axis_'))} east")


def check_layers(design, settings, check):
    top = layer_number(settings["top_signal_layer"])
    signal_top = settings["signal_layers"].split("-")[-1]
    check.expect(layer_number(signal_top) == top, f"layers: the flow routes signals up to {signal_top}")
    high = sorted(layer for layer in design["net_layers"] if (layer_number(layer) or 0) > top)
    check.expect(not high, f"layers: signal wires on {high}")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        check.expect(layers, f"layers: no supply wires on {net}")
        stray = sorted(layer for layer in layers if layer not in ("M1", "M2", "M8", "M9"))
        check.expect(not stray, f"layers: {net} has straps on {stray}, only M1, M2, M8 and M9 carry supply")
        check.expect({"M8", "M9"} <= layers, f"layers: {net} lacks M8 or M9 straps")
        pin = design["pins"].get(net)
        check.expect(pin is not None and pin["layer"] == "M9", f"layers: {net} has no M9 pin")


def check_scan(design, settings, cells, synchronizers, check):
    components = design["components"]
    nets = design["nets"]
    chains = int(settings["scan_chains"])
    by_pin = {}
    for net, connections in nets.items():
        for connection in connections:
            by_pin[connection] = net

    def master(inst):
        return cells.get(components[inst]["master"], {"pins": {}}) if inst in components else {"pins": {}}

    def passes(inst):
        pins = master(inst)["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def next_elements(net):
        """Scan inputs and scan_out pins reached from a net through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                kind = components[inst]["master"]
                if (kind.startswith("SDF") and pin == "SI") or (kind.startswith("DLL") and pin == "D"):
                    found.append((inst, pin))
                    continue
                through = passes(inst)
                if through and pin == through[0]:
                    out = by_pin.get((inst, through[1]))
                    if out:
                        queue.append(out)
        return found

    roots = {}

    def net_root(net):
        """Clock port behind a net, through buffers, inverters and clock gates."""
        path = []
        while net is not None and net not in roots:
            path.append(net)
            driver = None
            for other, pin in nets.get(net, []):
                if other == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        driver = ("PIN", pin)
                elif master(other)["pins"].get(pin) == "OUTPUT":
                    driver = (other, pin)
            if driver is None:
                roots[net] = None
            elif driver[0] == "PIN":
                roots[net] = driver[1]
            elif components[driver[0]]["master"].startswith("ICG"):
                net = by_pin.get((driver[0], "CLK"))
                continue
            elif passes(driver[0]):
                net = by_pin.get((driver[0], passes(driver[0])[0]))
                continue
            else:
                roots[net] = None
        root = roots.get(net) if net is not None else None
        for visited in path:
            roots[visited] = root
        return root

    def clock_root(inst):
        return net_root(by_pin.get((inst, "CLK")))

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    scan_enable = nets.get("scan_en")
    if check.expect(scan_enable is not None, "scan: no scan_en net"):
        enabled = set()
        queue, seen = ["scan_en"], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    continue
                if pin == "SE":
                    enabled.add(inst)
                through = passes(inst)
                if through and pin == through[0] and by_pin.get((inst, through[1])):
                    queue.append(by_pin[(inst, through[1])])
        gates = {name for name, component in components.items() if component["master"].startswith("ICG")}
        check.expect(scan_flops <= enabled, f"scan: {len(scan_flops - enabled)} scan flops do not take scan_en on SE")
        check.expect(gates <= enabled, f"scan: {len(gates - enabled)} clock gates do not take scan_en on SE")

    lengths = []
    chained = set()
    lockups = 0
    for index in range(chains):
        start = by_pin.get(("PIN", f"scan_in[{index}]"))
        if not check.expect(start is not None, f"scan: scan_in[{index}] drives nothing"):
            continue
        net = start
        previous = None
        latch_since = False
        length = 0
        ended = False
        for _ in range(len(scan_flops) + 4 * chains + 2):
            found = next_elements(net)
            if len(found) != 1:
                check.expect(False, f"scan: chain {index} forks or stops after {length} flops ({found[:3]})")
                break
            inst, pin = found[0]
            if inst == "PIN":
                check.expect(pin == f"scan_out[{index}]", f"scan: chain {index} ends on {pin}")
                ended = True
                break
            if components[inst]["master"].startswith("DLL"):
                lockups += 1
                latch_since = True
                check.expect(previous is not None and clock_root(inst) == clock_root(previous),
                             f"scan: lockup {inst} is not clocked by the flop before it")
                net = by_pin.get((inst, "Q"))
                continue
            # Repair may buffer the latch's output, so the latch counts anywhere on the way from the flop before.
            if previous is not None and clock_root(previous) != clock_root(inst):
                check.expect(latch_since, f"scan: chain {index} passes from {clock_root(previous)} to {clock_root(inst)} at {inst} without a lockup latch")
            check.expect(inst not in chained, f"scan: {inst} is in two chains")
            chained.add(inst)
            previous = inst
            latch_since = False
            length += 1
            net = by_pin.get((inst, "QN")) or by_pin.get((inst, "Q"))
        if ended:
            lengths.append(length)
            check.expect(previous is None or components[previous]["master"].startswith("SDF"),
                         f"scan: chain {index} ends on {previous}, which is no scan flop")
    check.expect(len(lengths) == chains, f"scan: {len(lengths)} of {chains} chains run from scan_in to scan_out")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, f"scan: chain lengths run from {min(lengths)} to {max(lengths)}")
    check.expect(chained == scan_flops, f"scan: {len(scan_flops - chained)} scan flops are in no chain")
    plain = [name for name, component in components.items() if re.match(r"DFF|DHL", component["master"])]

    # Synchronizers stay plain flop pairs outside the chains
    for path in synchronizers:
        flops = [name for name, component in components.items()
                 if name.replace("/", ".").startswith(path + ".") and re.match(r"DFF|SDF", component["master"])]
        check.expect(len(flops) >= 2, f"scan: synchronizer {path} has {len(flops)} flops in the layout, not 2 or more")
        scanned = [name for name in flops if components[name]["master"].startswith("SDF")]
        check.expect(not scanned, f"scan: synchronizer {path} has {len(scanned)} scan flops ({', '.join(scanned[:2])})")
        linked = [name for name in flops if name in chained]
        check.expect(not linked, f"scan: synchronizer {path} has {len(linked)} flops in a chain ({', '.join(linked[:2])})")
    check.notes.append(f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {lockups} lockup latches, {len(plain)} plain flops left, {len(synchronizers)} synchronizers outside them")


def cell_kind(cell):
    """A register has a CLK input and a Q or QN output, a buffer or inverter one input and one output."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "INPUT"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "OUTPUT"]
    if "CLK" in inputs and ("Q" in outputs or "QN" in outputs):
        return "register"
    if "CLK" not in inputs and len(inputs) == 1 and len(outputs) == 1:
        return "buffer"
    return "logic" if outputs else "other"


def check_ports(design, settings, cells, check):
    components = design["components"]
    nets = design["nets"]
    pins = design["pins"]
    exempt = set(settings["port_register_exempt"].split())
    gated = set(settings["port_gated_outputs"].split())
    reset_ports = set(settings["reset_ports"].split())
    bound = float(settings["port_register_distance"])
    by_pin = {}
    for net, connections in nets.items():
        for connection in connections:
            by_pin[connection] = net

    def cell(inst):
        found = cells.get(components[inst]["master"]) if inst in components else None
        if found is None:
            raise Unreadable(f"ports: no LEF cell for {inst}")
        return found

    def kind(inst):
        return cell_kind(cell(inst))

    def pins_of(inst, direction):
        return [pin for pin, pin_direction in cell(inst)["pins"].items()
                if pin_direction == direction and (inst, pin) in by_pin]

    def source(net):
        """('port', name), ('pin', (inst, pin)) or None, through buffers and inverters."""
        for _ in range(100):
            driver = None
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    if pins.get(pin, {}).get("direction") == "INPUT":
                        return ("port", pin)
                elif cell(inst)["pins"].get(pin) == "OUTPUT":
                    driver = (inst, pin)
            if driver is None:
                return None
            if kind(driver[0]) != "buffer":
                return ("pin", driver)
            net = by_pin[(driver[0], pins_of(driver[0], "INPUT")[0])]
        return None

    def loads(net):
        """Inputs of registers and gates that a net reaches through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" or cell(inst)["pins"].get(pin) != "INPUT":
                    continue
                if kind(inst) == "buffer":
                    queue.extend(by_pin[(inst, output)] for output in pins_of(inst, "OUTPUT"))
                else:
                    found.append(inst)
        return found

    def is_port_gate(inst):
        """A register set or cleared from a reset port, or a gate that takes one and a reset port (the test bypass)."""
        sources = [source(by_pin[(inst, pin)]) for pin in pins_of(inst, "INPUT")]
        from_port = any(found and found[0] == "port" and found[1] in reset_ports for found in sources)
        if kind(inst) == "register":
            return from_port
        return from_port and any(found and found[0] == "pin" and kind(found[1][0]) == "register" and is_port_gate(found[1][0])
                                 for found in sources)

    def distance(port, inst):
        component = components[inst]
        size = cell(inst)
        width, height = size["width"], size["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return abs(component["x"] + width / 2 - pins[port]["x"]) + abs(component["y"] + height / 2 - pins[port]["y"])

    def group(port):
        return re.sub(r"\[\d+\]$", "", port)

    worst = {}
    routes = defaultdict(lambda: defaultdict(int))
    unused = []
    far = []
    for port, pin in sorted(pins.items()):
        if pin["special"] or port in exempt:
            continue
        net = by_pin.get(("PIN", port))
        if pin["x"] is None:
            check.expect(False, f"ports: {port} is not placed")
            continue
        registers = []
        if pin["direction"] == "OUTPUT":
            driver = source(net) if net else None
            if not driver or driver[0] != "pin":
                check.expect(False, f"ports: {port} is driven by {driver[1] if driver else 'nothing'}, not by a register")
                continue
            inst = driver[1][0]
            if kind(inst) == "register":
                registers, route = [inst], "from a register"
            elif port in gated:
                sources = [source(by_pin[(inst, input_pin)]) for input_pin in pins_of(inst, "INPUT")]
                found = [source_pin[0] for kind_name, source_pin in filter(None, sources)
                         if kind_name == "pin" and kind(source_pin[0]) == "register" and not is_port_gate(source_pin[0])]
                others = [item for item in sources
                          if not (item and item[0] == "pin" and (kind(item[1][0]) == "register" or is_port_gate(item[1][0])))]
                if len(found) != 1 or others:
                    check.expect(False, f"ports: {port} comes through {components[inst]['master']} ({inst}), "
                                        "whose inputs are not one register and the reset port gate")
                    continue
                registers, route = found, "through the reset port gate"
            else:
                check.expect(False, f"ports: {port} is driven through logic, by {components[inst]['master']} ({inst})")
                continue
        else:
            first = loads(net) if net else []
            if not first:
                unused.append(port)
                continue
            # Synthesis may build a register's load multiplexer as two cells, so up to two gates may stand
            # between an input and its first registers.
            level = first
            for route in ("through buffers", "through one gate", "through two gates"):
                registers = sorted({inst for inst in level if kind(inst) == "register"})
                if registers:
                    break
                level = [load for inst in level for output in pins_of(inst, "OUTPUT")
                         for load in loads(by_pin[(inst, output)])]
            if not registers:
                check.expect(False, f"ports: {port} reaches no register through buffers or two gates")
                continue
        routes[group(port)][route] += 1
        for inst in registers:
            length = distance(port, inst)
            if length > bound:
                far.append((port, inst, length))
            if length > worst.get(group(port), ("", "", -1.0))[2]:
                worst[group(port)] = (port, inst, length)

    for name in sorted(worst):
        port, inst, length = worst[name]
        how = ", ".join(f"{count} {route}" for route, count in sorted(routes[name].items()))
        check.notes.append(f"ports: {name} ({how}) worst {length:.1f} um, {port} at {inst}")
    if unused:
        check.notes.append(f"ports: {len(unused)} inputs drive nothing: {' '.join(unused)}")
    for port, inst, length in sorted(far, key=lambda item: -item[2])[:20]:
        check.expect(False, f"ports: {inst} stands {length:.1f} um from {port}, over {bound} um")
    check.expect(len(far) <= 20, f"ports: {len(far)} registers in all stand over {bound} um from their pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--checks", default="floorplan,scan,ports",
                        help="comma-separated: floorplan, scan, ports (registers next to their pins)")
    parser.add_argument("--synchronizers", help="the elaborated synchronizer instance paths, one a line")
    args = parser.parse_args()
    checks = set(args.checks.split(","))
    if not checks or not checks <= {"floorplan", "scan", "ports"}:
        print(f"check_floorplan: FAIL unknown checks {args.checks}")
        return 1

    try:
        settings = read_settings(args.settings)
        for name in ("die_width", "core_width", "macro_band", "cell_lefs", "macro_lefs", "scan_chains", "max_placed_utilization",
                     "port_register_exempt", "port_gated_outputs", "reset_ports", "port_register_distance"):
            if name not in settings:
                raise Unreadable(f"settings {args.settings}: no {name}")
        cells = read_lefs(settings["cell_lefs"].split() + settings["macro_lefs"].split())
        design = read_def(args.def_file)
        synchronizers = []
        if "scan" in checks:
            if not args.synchronizers:
                raise Unreadable("the scan check needs --synchronizers, the elaborated synchronizer instances")
            try:
                synchronizers = open(args.synchronizers).read().split()
            except OSError as error:
                raise Unreadable(f"synchronizers {args.synchronizers}: {error}")
            if not synchronizers:
                raise Unreadable(f"synchronizers {args.synchronizers}: no instance listed")
    except Unreadable as error:
        print(f"check_floorplan: FAIL cannot read {error}")
        return 1

    check = Checker()
    if "floorplan" in checks:
        check_outline(design, settings, cells, check)
        boxes = macro_boxes(design, cells)
        if not check.expect(boxes, "macros: none in the DEF"):
            band_bottom = design["die"][3]
        else:
            check_macros(design, settings, boxes, check)
            band_bottom = min(box[1] for box in boxes.values())
        check_keepouts(design, settings, cells, boxes, check)
        check_taps(design, cells, check)
        check_pins(design, settings, band_bottom, check)
        check_layers(design, settings, check)
    if "scan" in checks:
        check_scan(design, settings, cells, synchronizers, check)
    if "ports" in checks:
        try:
            check_ports(design, settings, cells, check)
        except Unreadable as error:
            print(f"check_floorplan: FAIL cannot read {error}")
            return 1

    for note in check.notes:
        print(f"check_floorplan: {note}")
    for failure in check.failures:
        print(f"check_floorplan: FAIL {failure}")
    if check.failures:
        print(f"check_floorplan: {len(check.failures)} failures")
        return 1
    passed = {"floorplan": ["outline", "macros", "keep-outs", "taps", "pins", "layers"], "scan": ["scan chains"],
              "ports": ["port registers"]}
    names = [item for name in ("floorplan", "scan", "ports") if name in checks for item in passed[name]]
    listed = names[0] if len(names) == 1 else f"{', '.join(names[:-1])} and {names[-1]}"
    print(f"check_floorplan: {listed} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
