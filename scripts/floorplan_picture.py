#!/usr/bin/env python3
"""Floorplan picture of a routed DEF: SRAMs named, cells shaded by unit, supply straps faint, no signal wires."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Unreadable, cell_kind, read_def, read_lefs, read_settings  # noqa: E402

# Units in the legend's order, each with its colour and its name there
UNITS = [
    ("u_transform", "#4e79a7", "transform"),
    ("u_fit", "#f28e2b", "fit"),
    ("u_output", "#59a14f", "output"),
    ("u_peak", "#e15759", "peak"),
    ("u_symbol_store", "#b07aa1", "symbol store"),
    ("u_sequencer", "#edc948", "sequencer"),
    ("u_slice_in", "#76b7b2", "slice in"),
    ("u_slice_out", "#9c755f", "slice out"),
    ("u_obs_table", "#ff9da7", "obs table"),
    ("u_capture", "#1a9e9e", "capture"),
    ("u_regs", "#8c1d40", "regs"),
    ("u_cdc", "#6a3d9a", "cdc"),
    ("resets", "#8f8f00", "resets"),
]
RESETS = re.compile(r"u_\w*reset$")
OTHER = ("other", "#a8a8a8", "buffers, no unit")
BACKGROUND = "#ffffff"
MACRO_FILL = "#ece9e1"
MACRO_EDGE = "#303030"
STRAP = "#5a6f8c"
STRAP_ALPHA = 0.12
PORT_MARK = "#000000"

# Short names of a macro's units in its label (u_symbol_store.u_bank0_lo.u_macro is "store bank0 lo")
MACRO_UNIT_NAMES = {"u_symbol_store": "store", "u_obs_table": "obs"}

ANONYMOUS = re.compile(r"_\d+_$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "ENDCAP")
SUPERSAMPLE = 4


def rgb(colour):
    return np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


def core_name(name, core_path):
    """An instance's name inside the core, or the name itself where it stands outside."""
    if core_path and name.startswith(core_path + "."):
        return name[len(core_path) + 1:]
    return name


def unit_of_name(name, core_path):
    top = core_name(name, core_path).split(".")[0]
    if RESETS.match(top):
        return "resets"
    return top


def classify(design, cells, core_path):
    """Instance -> 'macro', 'physical', 'named', 'anonymous' or 'layout'."""
    kinds = {}
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        local = core_name(name, core_path)
        if cell is None:
            raise Unreadable(f"no LEF cell {component['master']} for {name}")
        if cell["class"].startswith("BLOCK"):
            kinds[name] = "macro"
        elif cell["class"] in PHYSICAL_CLASSES:
            kinds[name] = "physical"
        elif "." in local:
            kinds[name] = "named"
        elif ANONYMOUS.match(local):
            kinds[name] = "anonymous"
        else:
            kinds[name] = "layout"
    return kinds


def connections(design, cells):
    """Each instance's driven instances and its drivers, from the nets and the LEF pins' directions."""
    components = design["components"]
    sinks = defaultdict(list)
    drivers = defaultdict(list)
    for net, pins in design["nets"].items():
        source = []
        loads = []
        for inst, pin in pins:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                (source if direction == "INPUT" else loads).append(None)
                continue
            direction = cells[components[inst]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                source.append(inst)
            elif direction == "INPUT":
                loads.append(inst)
            elif direction == "INOUT":
                source.append(inst)
                loads.append(inst)
        for driver in source:
            if driver is not None:
                sinks[driver].extend(loads)
        for load in loads:
            if load is not None:
                drivers[load].extend(source)
    return sinks, drivers


def units_by_fanout(kinds, sinks, drivers, core_path):
    """Instance -> unit, for named cells by name and for anonymous ones by the cells they drive (through
    anonymous and layout cells); cells that drive no unit take the unit of their drivers."""
    units = {name: unit_of_name(name, core_path) for name, kind in kinds.items() if kind == "named"}
    passing = ("anonymous", "layout")
    destination = {}
    for start, kind in kinds.items():
        if kind not in passing or start in destination:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            inst, expanded = stack.pop()
            if inst in destination:
                continue
            pending = [sink for sink in sinks.get(inst, ())
                       if sink is not None and kinds.get(sink) in passing and sink not in destination
                       and sink not in open_cells]
            if not expanded and pending:
                open_cells.add(inst)
                stack.append((inst, True))
                stack.extend((sink, False) for sink in pending)
                continue
            votes = Counter()
            for sink in sinks.get(inst, ()):
                if sink is None:
                    continue
                if kinds.get(sink) == "named":
                    votes[units[sink]] += 1
                elif destination.get(sink):
                    votes[destination[sink]] += 1
            destination[inst] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else None
            open_cells.discard(inst)

    def source(inst, visiting):
        if kinds.get(inst) == "named":
            return units[inst]
        if destination.get(inst):
            return destination[inst]
        if inst in visiting:
            return None
        visiting.add(inst)
        votes = Counter(filter(None, (source(driver, visiting) for driver in drivers.get(inst, ()) if driver)))
        visiting.discard(inst)
        destination[inst] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else None
        return destination[inst]

    for inst in [inst for inst, unit in destination.items() if unit is None]:
        source(inst, set())
    for inst, unit in destination.items():
        if kinds[inst] == "anonymous":
            units[inst] = unit
    return units


def port_registers(design, settings, cells, sinks, drivers):
    """Registers next to the ports: the register that drives an output through buffers (for the gated outputs,
    the registers behind the gate), and the first registers that an input reaches through buffers and up to two
    gates, as the floorplan check traces them."""
    components = design["components"]
    exempt = set(settings.get("port_register_exempt", "").split())
    gated = set(settings.get("port_gated_outputs", "").split())
    port_nets = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets[pin].append(net)

    def kind(inst):
        return cell_kind(cells[components[inst]["master"]])

    def through_buffers(inst, step):
        seen = set()
        while inst is not None and inst not in seen and kind(inst) == "buffer":
            seen.add(inst)
            following = [other for other in step.get(inst, ()) if other is not None]
            if len(following) != 1:
                return following
            inst = following[0]
        return [inst] if inst is not None else []

    def loads_through_buffers(insts):
        found, queue, seen = [], list(insts), set()
        while queue:
            inst = queue.pop()
            if inst is None or inst in seen:
                continue
            seen.add(inst)
            if kind(inst) == "buffer":
                queue.extend(sinks.get(inst, ()))
            else:
                found.append(inst)
        return found

    def direction(inst, pin):
        return cells[components[inst]["master"]]["pins"].get(pin)

    reset_loads = set(loads_through_buffers(
        inst for port in settings.get("reset_ports", "").split() for net in port_nets.get(port, ())
        for inst, name in design["nets"][net] if inst != "PIN" and direction(inst, name) == "INPUT"))

    def reset_register(inst):
        return inst in reset_loads

    registers = set()
    for port, pin in design["pins"].items():
        if pin["special"] or port in exempt:
            continue
        ends = [(inst, name) for net in port_nets.get(port, ()) for inst, name in design["nets"][net] if inst != "PIN"]
        if pin["direction"] == "OUTPUT":
            for inst in (inst for inst, name in ends if direction(inst, name) == "OUTPUT"):
                for found in through_buffers(inst, drivers):
                    if kind(found) == "register":
                        registers.add(found)
                        continue
                    if port not in gated:
                        continue
                    # A gated output: the registers behind the gate, but not the reset synchronizer's
                    for before in drivers.get(found, ()):
                        for register in through_buffers(before, drivers) if before else []:
                            if kind(register) == "register" and not reset_register(register):
                                registers.add(register)
        else:
            level = loads_through_buffers(inst for inst, name in ends if direction(inst, name) == "INPUT")
            for _ in range(3):
                found = {inst for inst in level if kind(inst) == "register"}
                if found:
                    registers |= found
                    break
                level = loads_through_buffers(sink for inst in level for sink in sinks.get(inst, ()))
    return registers


def special_straps(path, layers, scale):
    """Rectangles (x0, y0, x1, y1) in microns of the stripes on the given layers of the special nets."""
    straps = []
    inside = False
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE (.*)", line)
            if not match or match.group(1) not in layers or int(match.group(2)) == 0:
                continue
            points = point.findall(match.group(3))
            if len(points) < 2:
                continue
            half = int(match.group(2)) / 2
            (x0, y0), (x1, y1) = points[0], points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            straps.append(((min(x0, x1) - half) / scale, (min(y0, y1) - half) / scale,
                           (max(x0, x1) + half) / scale, (max(y0, y1) + half) / scale))
    return straps


def footprint(component, cell):
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def macro_label(name, core_path):
    parts = [part for part in core_name(name, core_path).split(".") if part != "u_macro"]
    words = [MACRO_UNIT_NAMES.get(parts[0], parts[0].removeprefix("u_"))]
    words += [part.removeprefix("u_").replace("_", " ") for part in parts[1:]]
    return " ".join(words).replace("_", " ")


def text_arg(text):
    # ImageMagick reads % as an escape and a leading @ as a file
    return text.replace("%", "%%").lstrip("@")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800, help="width of the die in pixels")
    parser.add_argument("--colors", type=int, default=128, help="colours of the PNG's palette")
    parser.add_argument("--by-name", action="store_true",
                        help="grey for every cell without a hierarchical name, synthesis's own too")
    args = parser.parse_args()
    # The unit of a cell that drives none is found through its drivers, one call a cell of the chain
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    convert = shutil.which("convert")
    if convert is None:
        print("floorplan_picture: FAIL ImageMagick's convert is not on PATH")
        return 1
    try:
        settings = read_settings(args.settings)
        for name in ("cell_lefs", "macro_lefs", "core_path"):
            if name not in settings:
                raise Unreadable(f"settings {args.settings}: no {name}")
        core_path = settings["core_path"]
        cells = read_lefs(settings["cell_lefs"].split() + settings["macro_lefs"].split())
        design = read_def(args.def_file)
        kinds = classify(design, cells, core_path)
    except Unreadable as error:
        print(f"floorplan_picture: FAIL cannot read {error}")
        return 1
    scale = 1000.0
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                scale = float(match.group(1))
                break
    sinks, drivers = connections(design, cells)
    if args.by_name:
        units = {name: unit_of_name(name, core_path) for name, kind in kinds.items() if kind == "named"}
    else:
        units = units_by_fanout(kinds, sinks, drivers, core_path)
    ports = port_registers(design, settings, cells, sinks, drivers)
    straps = special_straps(args.def_file, ("M8", "M9"), scale)

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    pixels = args.width / (die_x1 - die_x0)
    width = args.width
    height = int(round((die_y1 - die_y0) * pixels))

    def to_pixels(x, y):
        return (x - die_x0) * pixels, (die_y1 - y) * pixels

    def slices(box, factor=1):
        """Rows and columns of the pixels that a box in microns covers, at least one of each."""
        left, top = (int(round(value * factor)) for value in to_pixels(box[0], box[3]))
        right, bottom = (int(round(value * factor)) for value in to_pixels(box[2], box[1]))
        return (slice(max(top, 0), min(max(bottom, top + 1), height * factor)),
                slice(max(left, 0), min(max(right, left + 1), width * factor)))

    # Cells: each subpixel holds the unit of the cell over it, 0 where there is none
    index = {unit: number + 1 for number, (unit, _, _) in enumerate(UNITS)}
    other = len(UNITS) + 1
    grid = np.zeros((height * SUPERSAMPLE, width * SUPERSAMPLE), dtype=np.uint8)
    counted = Counter()
    uncoloured = Counter()
    for name, kind in kinds.items():
        if kind not in ("named", "anonymous", "layout"):
            continue
        component = design["components"][name]
        if component["x"] is None:
            continue
        unit = units.get(name)
        label = index.get(unit, other)
        counted[unit if label != other else OTHER[0]] += 1
        if label == other and unit is not None:
            uncoloured[unit] += 1
        grid[slices(footprint(component, cells[component["master"]]), SUPERSAMPLE)] = label
    colours = [rgb(colour) for _, colour, _ in UNITS] + [rgb(OTHER[1])]
    image = np.zeros((height, width, 3))
    covered = np.zeros((height, width))
    for label, colour in enumerate(colours, start=1):
        share = (grid == label).reshape(height, SUPERSAMPLE, width, SUPERSAMPLE).mean(axis=(1, 3))
        image += share[:, :, None] * colour
        covered += share
    del grid
    image += (1 - covered)[:, :, None] * rgb(BACKGROUND)

    # Macros, filled and outlined
    macros = []
    for name, kind in kinds.items():
        if kind != "macro":
            continue
        component = design["components"][name]
        box = footprint(component, cells[component["master"]])
        macros.append((name, box))
        image[slices(box)] = rgb(MACRO_FILL)
    # Supply straps, faint, over cells and macros
    strap_cover = np.zeros((height, width), dtype=bool)
    for box in straps:
        strap_cover[slices(box)] = True
    image[strap_cover] = image[strap_cover] * (1 - STRAP_ALPHA) + rgb(STRAP) * STRAP_ALPHA
    edge = max(1, int(round(pixels * 0.5)))
    for _, box in macros:
        rows, columns = slices(box)
        inside = image[rows, columns]
        inside[:edge] = inside[-edge:] = inside[:, :edge] = inside[:, -edge:] = rgb(MACRO_EDGE)
    # Port registers, as dots
    dot = max(1, int(round(pixels * 0.3)))
    for name in ports:
        component = design["components"][name]
        x0, y0, x1, y1 = footprint(component, cells[component["master"]])
        centre_x, centre_y = to_pixels((x0 + x1) / 2, (y0 + y1) / 2)
        cx, cy = int(round(centre_x)), int(round(centre_y))
        image[max(cy - dot, 0):cy + dot + 1, max(cx - dot, 0):cx + dot + 1] = rgb(PORT_MARK)
    # Die outline
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = rgb(MACRO_EDGE)

    # Legend below the die: swatch and name, in columns
    font_size = max(10, int(round(width / 40)))
    entries = [(colour, text, "swatch") for unit, colour, text in UNITS if counted[unit]]
    entries.append((OTHER[1], OTHER[2], "swatch"))
    entries.append((MACRO_FILL, "SRAM macro", "macro"))
    entries.append((PORT_MARK, "port register", "dot"))
    entries.append((STRAP, "M8/M9 supply strap", "strap"))
    # As few rows as fit the width, with each column as wide as its longest name (DejaVu Sans is about 0.55 em a
    # letter on average)
    row_height = int(font_size * 1.45)
    margin = int(font_size * 0.6)
    swatch = int(font_size * 0.8)
    gap = font_size // 3

    def column_widths(rows):
        return [swatch + gap + int(0.56 * font_size * max(len(text) for _, text, _ in entries[start:start + rows]))
                + 2 * margin for start in range(0, len(entries), rows)]

    rows = next(rows for rows in range(1, len(entries) + 1) if sum(column_widths(rows)) <= width)
    column_left = np.concatenate(([0], np.cumsum(column_widths(rows))))
    legend_height = rows * row_height + 2 * margin
    canvas = np.full((height + legend_height, width, 3), 255.0)
    canvas[:height] = image
    texts = []
    for number, (colour, text, style) in enumerate(entries):
        column, row = number // rows, number % rows
        x = int(column_left[column]) + margin
        y = height + margin + row * row_height + (row_height - swatch) // 2
        box = canvas[y:y + swatch, x:x + swatch]
        if style == "swatch":
            box[:] = rgb(colour)
        elif style == "macro":
            box[:] = rgb(MACRO_EDGE)
            box[2:-2, 2:-2] = rgb(MACRO_FILL)
        elif style == "dot":
            middle = swatch // 2
            box[middle - dot:middle + dot + 1, middle - dot:middle + dot + 1] = rgb(PORT_MARK)
        else:
            box[:] = box * (1 - STRAP_ALPHA) + rgb(STRAP) * STRAP_ALPHA
        texts.append((x + swatch + gap, height + margin + row * row_height + (row_height - font_size) // 2 - 1,
                      text))

    with tempfile.TemporaryDirectory() as folder:
        base = os.path.join(folder, "base.ppm")
        with open(base, "wb") as handle:
            handle.write(f"P6 {width} {height + legend_height} 255\n".encode())
            handle.write(np.clip(np.rint(canvas), 0, 255).astype(np.uint8).tobytes())
        command = [convert, base, "-font", "DejaVu-Sans", "-pointsize", str(font_size), "-fill", "#111111"]
        command += ["-gravity", "NorthWest"]
        for x, y, text in texts:
            command += ["-annotate", f"+{x}+{y}", text_arg(text)]
        command += ["-gravity", "Center"]
        total_height = height + legend_height
        for name, box in macros:
            left, top = to_pixels(box[0], box[3])
            right, bottom = to_pixels(box[2], box[1])
            offset_x = (left + right) / 2 - width / 2
            offset_y = (top + bottom) / 2 - total_height / 2
            rotation = "270x270" if bottom - top > right - left else "0x0"
            command += ["-annotate", f"{rotation}{offset_x:+.0f}{offset_y:+.0f}", text_arg(macro_label(name, core_path))]
        command += ["+dither", "-colors", str(args.colors), "-strip", f"PNG8:{args.output}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"floorplan_picture: FAIL convert: {result.stderr.strip()}")
            return 1

    shown = ", ".join(f"{unit} {counted[unit]}" for unit, _, _ in UNITS if counted[unit])
    if uncoloured:
        print("floorplan_picture: units without a colour, drawn grey: "
              + ", ".join(f"{unit} ({count} cells)" for unit, count in sorted(uncoloured.items())))
    print(f"floorplan_picture: {width}x{height + legend_height} px, {len(macros)} macros, "
          f"{sum(counted.values())} cells "
          f"({shown}, no unit {counted[OTHER[0]]}), {len(ports)} port registers, {len(straps)} M8/M9 straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
