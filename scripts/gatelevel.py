"""Gate netlist reading and the kit's cell models for the project's own gate-level checks."""

import json
import os
import re
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVOURS = ["L", "SL", "R"]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}


class NetlistError(Exception):
    pass


def plain(name):
    """Instance or net name without Verilog or DEF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    """One flat module: ports, instances with their pin connections, and assigns."""

    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise NetlistError(f"netlist {path}: {error}")
        header = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not header:
            raise NetlistError(f"netlist {path}: no module")
        self.path = path
        self.top = header.group(1)
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise NetlistError(f"netlist {path}: only a flat netlist with one module is read")

        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            width = abs(int(high) - int(low)) + 1 if high else 1
            self.ports[name] = (direction, width, int(low) if low else 0)

        self.instances = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            self.instances[plain(name)] = (cell, {pin: plain(net) for pin, net in CONNECTION.findall(body)})

        self.assigns = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
        if not self.instances:
            raise NetlistError(f"netlist {path}: no instances")

    def cells(self):
        return {cell for cell, _ in self.instances.values()}


class Design:
    """A level's design file: its top, RTL files and the defines that put the top in the benches."""

    def __init__(self, path):
        try:
            design = json.loads(Path(path).read_text())
            self.top = design["top"]
            self.files = list(design["files"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise NetlistError(f"design {path}: {error}")
        self.path = path
        self.defines = list(design.get("bench", {}).get("defines", []))

    def check_netlist(self, netlist):
        if netlist.top != self.top:
            raise NetlistError(f"netlist {netlist.path}: module {netlist.top}, but {self.path} has top {self.top}")

    def options(self):
        return [f"+define+{define}" for define in self.defines]


def _blocks(text, keyword):
    return re.findall(rf"^{keyword}\s+(\w+).*?^end{keyword}\b", text, re.S | re.M)


def read_kit():
    """The kit's primitives and RVT cell models by base name, with each cell's output pins."""
    primitives = {}
    modules = {}
    outputs = {}
    for name in KIT_FILES:
        path = KIT_MODELS / name
        try:
            text = path.read_text()
        except OSError as error:
            raise NetlistError(f"cell models: {error}")
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"(?:^`timescale[^\n]*\n)?(?:^`celldefine\n)?^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b(?:\n`endcelldefine)?",
                                 text, re.S | re.M):
            base = match.group(1)
            modules[base] = match.group(0)
            declared = re.findall(r"^\s*output\s+([^;]+);", match.group(0), re.M)
            outputs[base] = {pin.strip() for line in declared for pin in line.split(",")}
    if not modules or not primitives:
        raise NetlistError(f"cell models: nothing read from {KIT_MODELS}")
    return primitives, modules, outputs


def base_name(cell):
    """Cell name without its flavour suffix, or None for a cell outside the kit's logic."""
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(?:L|SL|R)", cell)
    return match.group(1) if match else None


def write_cell_models(netlist, folder, used=None):
    """Write the kit's models for every flavour the netlist (or the list of cells) uses, and empty modules for its physical cells.

    The kit ships RVT models only, and the flavours differ in timing alone, so each copy renames the cells.
    Returns the list of files to compile.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    primitives, modules, _ = read_kit()

    used = set(used) if used is not None else netlist.cells()
    files = [folder / "primitives.v"]
    files[0].write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")
    for flavour in FLAVOURS:
        suffix = f"_ASAP7_75t_{flavour}"
        wanted = sorted(cell[:-len(suffix)] for cell in used if cell.endswith(suffix) and cell[:-len(suffix)] in modules)
        if not wanted:
            continue
        text = "\n\n".join(modules[base].replace("_ASAP7_75t_R", suffix) for base in wanted)
        path = folder / f"cells_{flavour}.v"
        path.write_text(text + "\n")
        files.append(path)

    # Taps, fill and decaps carry no logic; any other cell without a model is an error
    empty = []
    for cell in sorted(used):
        if cell.startswith("fakeram") or base_name(cell) in modules:
            continue
        connected = [inst for inst, (kind, pins) in netlist.instances.items() if kind == cell and pins] if netlist else [cell]
        if connected:
            raise NetlistError(f"cell models: no model for {cell}, used by {connected[0]}")
        empty.append(f"module {cell};\nendmodule\n")
    if empty:
        path = folder / "physical.v"
        path.write_text("\n".join(empty))
        files.append(path)
    return [os.path.abspath(path) for path in files]
