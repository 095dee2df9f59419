#!/usr/bin/env python3
"""Hold buffers of the routed netlist by endpoint class and by the corners that need them."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_count import Netlist, Unreadable, read_liberty, read_settings, table  # noqa: E402

HOLD_NAME = re.compile(r"hold\d+$")
HOLD_STATEMENT = re.compile(r"^[ \t]*(\S+)[ \t]+(hold\d+)[ \t]*\(\s*\.A\((.+?)\),\s*\.Y\((.+?)\)\);[ \t]*\n",
                            re.MULTILINE | re.DOTALL)
IDENTIFIER = re.compile(r"(\\\S+\s)|([A-Za-z_][\w$]*)")
SPEF_NODE = re.compile(r"\*(\d+):(\S+)")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
COPIES = ("routed", "bypassed")


class Failure(Exception):
    pass


def pin_name(pin, bits, position):
    return pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"


# Netlist: hold buffers, their groups and what they drive

def read_netlist(path, settings_path):
    settings = read_settings(settings_path)
    cells = {}
    for lib in settings["slow_libs"]:
        read_liberty(lib, cells, macro=False)
    for lib in settings["macro_libs"]:
        read_liberty(lib, cells, macro=True)
    netlist = Netlist(path)

    drivers = {}
    loads = defaultdict(list)
    for cell, name, pins, _ in netlist.instances:
        directions = cells[cell]["pins"] if cell in cells else {}
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                if net is None:
                    continue
                bit = pin_name(pin, bits, position)
                if directions.get(pin) == "output":
                    drivers[net] = (name, bit)
                else:
                    loads[net].append((name, bit))
    return netlist, cells, drivers, loads


def hold_buffers(netlist, cells):
    buffers = {}
    for cell, name, pins, _ in netlist.instances:
        if not HOLD_NAME.match(name):
            continue
        if not cell.startswith(("HB", "BUF")) or set(pins) != {"A", "Y"} or cell not in cells:
            raise Failure(f"{name} is named as a hold buffer but is a {cell} with pins {sorted(pins)}")
        buffers[name] = {"cell": cell, "input": pins["A"][0], "output": pins["Y"][0]}
    if not buffers:
        raise Failure("the netlist has no hold buffers (hold<N>)")
    return buffers


def group_buffers(buffers, loads, ports, endpoints):
    """Each group of hold buffers driving one another, with the net that stays when they are bypassed."""
    by_output = {buffer["output"]: name for name, buffer in buffers.items()}
    for name, buffer in buffers.items():
        if buffer["output"] in ports:
            raise Failure(f"{name} drives the port {buffer['output']}, which a bypass cannot merge")

    def top(name):
        while buffers[name]["input"] in by_output:
            name = by_output[buffers[name]["input"]]
        return name

    for name, buffer in buffers.items():
        head = top(name)
        buffer["group"] = head
        buffer["root"] = buffers[head]["input"]

    def downstream(name):
        pins = []
        for instance, pin in loads[buffers[name]["output"]]:
            if instance in buffers:
                pins += downstream(instance)
            else:
                pins.append((f"{instance}/{pin}", instance in endpoints))
        return pins

    for name, buffer in buffers.items():
        buffer["pins"] = sorted(set(downstream(name)))
        if not buffer["pins"]:
            raise Failure(f"{name} drives no pin but hold buffers")


def clock_paths(netlist, cells, drivers):
    """For each register, clock gate and macro, the clock cells from the port down to its clock pin."""
    instances = {name: (cell, pins) for cell, name, pins, _ in netlist.instances}
    paths = {}
    for cell, name, pins, _ in netlist.instances:
        info = cells.get(cell)
        if info is None or not (info["storage"] or info["clock_gate"] or info["macro"]):
            continue
        clock_pin = "CLK" if "CLK" in pins else "clk" if "clk" in pins else None
        if clock_pin is None or pins[clock_pin][0] is None:
            continue
        chain = []
        net = pins[clock_pin][0]
        while net in drivers and len(chain) < 40:
            instance, pin = drivers[net]
            chain.append(instance)
            master, driver_pins = instances[instance]
            if cells[master]["clock_gate"]:
                net = driver_pins["CLK"][0]
            elif re.match(r"(BUF|INV|HB)", master):
                net = driver_pins["A"][0]
            else:
                break
        kind = "macro" if info["macro"] else "gate" if info["clock_gate"] else "register"
        paths[name] = (kind, net, list(reversed(chain)))
    return paths


def scan_pairs(netlist, drivers, buffers, paths):
    """Each scan input, the cell that drives it and the hold buffers between them."""
    by_output = {buffer["output"]: name for name, buffer in buffers.items()}
    pairs = []
    for _, name, pins, _ in netlist.instances:
        if "SI" not in pins or name not in paths or pins["SI"][0] is None:
            continue
        net = pins["SI"][0]
        count = 0
        while net in by_output:
            count += 1
            net = buffers[by_output[net]]["input"]
        pairs.append((name, drivers[net][0] if net in drivers else "-", count))
    return pairs


# SPEF: the nets of each group of hold buffers merged into the net that stays

def read_name_map(path):
    names = {}
    with open(path, encoding="utf-8") as handle:
        mapping = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                mapping = True
                continue
            if mapping:
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    break
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[1].replace("\\", "")] = words[0][1:]
    if not names:
        raise Failure(f"{path} has no name map")
    return names


def spef_sections(path):
    """Yields (net index, lines) for each *D_NET, and (None, lines) for the text between them."""
    with open(path, encoding="utf-8") as handle:
        lines = []
        net = None
        for line in handle:
            if line.startswith("*D_NET"):
                if lines:
                    yield net, lines
                net = line.split()[1][1:]
                lines = [line]
            elif net is not None and line.startswith("*END"):
                lines.append(line)
                yield net, lines
                net, lines = None, []
            else:
                lines.append(line)
        if lines:
            yield net, lines


def merge_spef(path, output, buffers, names):
    index = {}
    for key in ("root", "output"):
        for buffer in buffers.values():
            if buffer[key] not in names:
                raise Failure(f"net {buffer[key]} of {path} is not in its name map")
            index[buffer[key]] = names[buffer[key]]
    for name in buffers:
        if name not in names:
            raise Failure(f"instance {name} is not in the name map of {path}")

    merged = {index[buffer["output"]]: index[buffer["root"]] for buffer in buffers.values()}
    kept = set(merged.values())
    highest = Counter()
    held = {}
    for net, lines in spef_sections(path):
        if net in merged:
            held[net] = lines
        if net in merged or net in kept:
            for line in lines:
                for owner, node in SPEF_NODE.findall(line):
                    if owner == net and node.isdigit():
                        highest[net] = max(highest[net], int(node))
    missing = set(merged) - set(held)
    if missing:
        raise Failure(f"{len(missing)} nets of hold buffers have no parasitics in {path}")

    # New node numbers on the net that stays
    renamed = {}
    following = {net: highest[net] + 1 for net in kept}
    for net, root in sorted(merged.items()):
        offset = following[root]
        following[root] += highest[net] + 1
        for number in range(highest[net] + 1):
            renamed[f"{net}:{number}"] = f"{root}:{offset + number}"
    for name, buffer in buffers.items():
        root = index[buffer["root"]]
        joint = f"{root}:{following[root]}"
        following[root] += 1
        renamed[f"{names[name]}:A"] = joint
        renamed[f"{names[name]}:Y"] = joint
    buffer_indices = {names[name] for name in buffers}

    def rename(line):
        return SPEF_NODE.sub(lambda match: "*" + renamed.get(f"{match.group(1)}:{match.group(2)}", match.group(0)[1:]),
                             line)

    added = defaultdict(list)
    for net, root in merged.items():
        added[root].append(held[net])

    written = 0
    with open(output + ".part", "w", encoding="utf-8") as handle:
        for net, lines in spef_sections(path):
            if net is None:
                handle.writelines(lines)
                continue
            if net in merged:
                continue
            if net not in kept:
                handle.writelines(rename(line) for line in lines)
                continue
            sections = [lines] + added[net]
            total = sum(float(section[0].split()[2]) for section in sections)
            parts = {"*CONN": [], "*CAP": [], "*RES": []}
            for section in sections:
                part = None
                for line in section[1:]:
                    word = line.split()[0] if line.split() else ""
                    if word in parts:
                        part = word
                    elif word == "*END" or part is None or not word:
                        continue
                    elif part == "*CONN":
                        if word == "*I" and line.split()[1].split(":")[0][1:] in buffer_indices:
                            continue
                        parts[part].append(rename(line))
                    else:
                        parts[part].append(rename(line).split(None, 1)[1])
            handle.write(f"*D_NET *{net} {total:g}\n")
            handle.write("*CONN\n")
            handle.writelines(parts["*CONN"])
            for part in ("*CAP", "*RES"):
                handle.write(f"{part}\n")
                handle.writelines(f"{number} {line}" for number, line in enumerate(parts[part], 1))
            handle.write("*END\n\n")
            written += 1
    os.replace(output + ".part", output)
    return written


# Verilog: the hold buffers taken out and their output nets joined to the net that stays

def bypass_netlist(path, output, buffers):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    spelling = {}
    removed = 0

    def drop(match):
        nonlocal removed
        name = match.group(2)
        if name not in buffers:
            return match.group(0)
        if match.group(4) != buffers[name]["output"] or not re.fullmatch(r"net\d+", match.group(4)):
            raise Failure(f"{name} drives {match.group(4)}, which is not a plain net name that can be joined")
        spelling[name] = match.group(3)
        removed += 1
        return ""

    text = HOLD_STATEMENT.sub(drop, text)
    if removed != len(buffers):
        raise Failure(f"{removed} of {len(buffers)} hold buffer statements found in {path}")
    outputs = {buffer["output"]: spelling[buffer["group"]] for buffer in buffers.values()}
    text = re.sub(r"^[ \t]*wire[ \t]+(net\d+);[ \t]*\n",
                  lambda match: "" if match.group(1) in outputs else match.group(0), text, flags=re.MULTILINE)

    def join(match):
        if match.group(2) in outputs:
            return outputs[match.group(2)]
        return match.group(0)

    text = IDENTIFIER.sub(join, text)
    with open(output + ".part", "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(output + ".part", output)


def prepare(args):
    netlist, cells, drivers, loads = read_netlist(args.netlist, args.settings)
    ports = {net for net, direction in netlist.directions.items() if direction in ("input", "output", "inout")}
    ports |= {f"{net}[{bit}]" for net in list(ports) if net in netlist.ranges
              for bit in range(min(netlist.ranges[net]), max(netlist.ranges[net]) + 1)}
    buffers = hold_buffers(netlist, cells)
    endpoints = {name for cell, name, _, _ in netlist.instances
                 if cell in cells and (cells[cell]["storage"] or cells[cell]["clock_gate"] or cells[cell]["macro"])}
    group_buffers(buffers, loads, ports, endpoints)
    os.makedirs(args.work, exist_ok=True)

    with open(os.path.join(args.work, "buffers.tsv"), "w", encoding="utf-8") as handle:
        handle.write("buffer\tcell\tgroup\troot\tendpoints\tthrough\n")
        for name in sorted(buffers, key=lambda name: int(name[4:])):
            buffer = buffers[name]
            ends = " ".join(pin for pin, endpoint in buffer["pins"] if endpoint) or "-"
            through = " ".join(pin for pin, endpoint in buffer["pins"] if not endpoint) or "-"
            handle.write(f"{name}\t{buffer['cell']}\t{buffer['group']}\t{buffer['root']}\t{ends}\t{through}\n")

    paths = clock_paths(netlist, cells, drivers)
    with open(os.path.join(args.work, "clock_paths.tsv"), "w", encoding="utf-8") as handle:
        handle.write("instance\tkind\tsource\tcells\n")
        for name, (kind, source, chain) in sorted(paths.items()):
            handle.write(f"{name}\t{kind}\t{source}\t{' '.join(chain)}\n")

    with open(os.path.join(args.work, "scan_pairs.tsv"), "w", encoding="utf-8") as handle:
        handle.write("instance\tsource\tbuffers\n")
        for name, source, count in sorted(scan_pairs(netlist, drivers, buffers, paths)):
            handle.write(f"{name}\t{source}\t{count}\n")

    bypass_netlist(args.netlist, os.path.join(args.work, "bypassed.v"), buffers)
    written = merge_spef(args.spef, os.path.join(args.work, "bypassed.spef"), buffers, read_name_map(args.spef))
    groups = Counter(buffer["group"] for buffer in buffers.values())
    print(f"hold_buffers: {len(buffers)} hold buffers in {len(groups)} groups "
          f"({Counter(groups.values())[1]} alone), {written} nets merged in {args.work}/bypassed.spef")


# Table

MARGIN = 10.0
LEAD_TARGET = 25.0
TRIM_GUARD = 5.0
PORT_MIN_DELAY = 20.0
SCAN_CHAINS = 16
CLASSES = ["SRAM inputs", "port registers: inputs", "port registers: outputs", "gated branches",
           "crossings timed in shift", "scan inputs", "the rest"]


def read_tsv(path):
    if not os.path.isfile(path):
        raise Failure(f"no {path}")
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"no report {path}; its run failed or did not run")
    sections = {}
    name = None
    with open(path, encoding="utf-8") as handle:
        for line in handle.read().splitlines():
            if line.startswith("== "):
                name = line[3:]
                sections[name] = []
            elif name is not None:
                sections[name].append(line.split("\t"))
    for name in ("summary", "paths", "end"):
        if name not in sections:
            raise Failure(f"{path} has no section {name}")
    header = sections["paths"][0]
    sections["paths"] = {row[0]: dict(zip(header, row)) for row in sections["paths"][1:]}
    return sections


def number(text):
    return None if text in ("none", "-") else float(text)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


class Buffers:
    def __init__(self, work):
        self.buffers = {row["buffer"]: row for row in read_tsv(os.path.join(work, "buffers.tsv"))}
        self.clocks = {row["instance"]: row for row in read_tsv(os.path.join(work, "clock_paths.tsv"))}
        self.pairs = read_tsv(os.path.join(work, "scan_pairs.tsv"))
        if not self.pairs:
            raise Failure(f"{work}/scan_pairs.tsv lists no scan input")
        self.reports = {}
        for copy in COPIES:
            for corner in CORNERS:
                for mode in MODES:
                    path = os.path.join(work, f"{copy}_{corner}_{mode}.tsv")
                    report = read_report(path)
                    missing = set(self.buffers) - set(report["paths"])
                    if missing:
                        raise Failure(f"{path} lacks {len(missing)} buffers, {sorted(missing)[0]} among them")
                    self.reports[copy, corner, mode] = report
        self.leads = {}
        self.means = {}
        for corner in CORNERS:
            path = os.path.join(work, f"routed_{corner}_func.tsv")
            rows = self.reports["routed", corner, "func"].get("lead")
            if not rows or len(rows) < 3:
                raise Failure(f"{path} has no SRAM leads")
            for row in rows[1:]:
                if row[0] == "all_flops":
                    self.means[corner] = float(row[3])
                else:
                    self.leads.setdefault(row[0], {})[corner] = (float(row[4]), float(row[5]), float(row[1]))
            if corner not in self.means:
                raise Failure(f"{path} has no mean clock arrival")
        self.classify()

    def slack(self, copy, corner, mode, buffer):
        return number(self.reports[copy, corner, mode]["paths"][buffer]["slack"])

    def parting(self, start, end):
        """Whether the two clock paths part above a clock gate, and whether they end on one leaf buffer."""
        launch = self.clocks[start]["cells"].split()
        capture = self.clocks[end]["cells"].split()
        common = 0
        while common < min(len(launch), len(capture)) and launch[common] == capture[common]:
            common += 1
        apart = launch[common:] + capture[common:]
        return any(self.clocks.get(cell, {}).get("kind") == "gate" for cell in apart), not apart

    def classify(self):
        for name, buffer in self.buffers.items():
            runs = [(self.slack("bypassed", corner, mode, name), corner, mode)
                    for corner in CORNERS for mode in MODES]
            timed = [run for run in runs if run[0] is not None]
            if not timed:
                raise Failure(f"{name} drives no pin on a timed hold path in any run, so it cannot be classified")
            slack, corner, mode = min(timed)
            path = self.reports["bypassed", corner, mode]["paths"][name]
            start, end = instance_of(path["start"]), instance_of(path["end"])
            for instance in (start, end):
                if instance is not None and instance not in self.clocks:
                    raise Failure(f"{name}: {instance} on its worst path has no clock path")
            gated, one_leaf = self.parting(start, end) if start and end else (False, False)
            if end is not None and self.clocks[end]["kind"] == "macro":
                kind = "SRAM inputs"
            elif start is None:
                kind = "port registers: inputs"
            elif end is None:
                kind = "port registers: outputs"
            elif path["launch"] != path["capture"]:
                kind = "crossings timed in shift"
            elif gated:
                kind = "gated branches"
            elif path["end"].endswith("/SI"):
                kind = "scan inputs"
            else:
                kind = "the rest"

            # Clock part of the path: the nominal skew, and all that the clocks take from hold (skew, uncertainty
            # and the derates that reconvergence does not give back)
            launch_mean = number(path["launch_mean"]) if start else self.means[corner]
            capture_mean = number(path["capture_mean"]) if end else self.means[corner]
            clock_term = None
            if start:
                required = float(path["arrival"]) - slack
                clock_term = required - float(path["hold"]) - float(path["launch_early"])
            routed = self.slack("routed", corner, mode, name)
            if routed is None:
                raise Failure(f"{name} is timed in the bypassed copy at {corner} {mode} but not in the routed one")
            buffer.update(kind=kind, worst=slack, corner=corner, mode=mode, path=path, one_leaf=one_leaf,
                          skew=capture_mean - launch_mean, clock_term=clock_term, gain=routed - slack,
                          fails={corner for slack, corner, mode in timed if slack < 0},
                          shift_only=all(slack >= 0 for slack, corner, mode in timed if mode == "func"))

    def need(self, names, extra=lambda buffer: 0.0, margin=MARGIN):
        """Buffers that the margin needs, from each chain's gain shared evenly among its buffers."""
        chains = defaultdict(list)
        for name in names:
            buffer = self.buffers[name]
            chains[buffer["endpoints"], buffer["through"]].append(buffer)
        total = 0
        for chain in chains.values():
            worst = min(buffer["worst"] + extra(buffer) for buffer in chain)
            gain = chain[0]["gain"]
            if worst >= margin:
                continue
            total += len(chain) if gain <= 0 else min(len(chain), math.ceil(len(chain) * (margin - worst) / gain))
        return total

    def group(self, instance):
        """The clock gate above a register, or its clock's name where no gate is."""
        for cell in self.clocks[instance]["cells"].split():
            if self.clocks.get(cell, {}).get("kind") == "gate":
                return cell
        return self.clocks[instance]["source"]

    def names(self, *kinds):
        return [name for name, buffer in self.buffers.items() if not kinds or buffer["kind"] in kinds]


def thousands(value):
    return f"{value:,}"


def class_table(data):
    rows = []
    for kind in CLASSES + [None]:
        picked = [data.buffers[name] for name in (data.names(kind) if kind else data.names())]
        corners = Counter("".join(corner for corner in CORNERS if corner in buffer["fails"]) for buffer in picked)
        odd = sum(number for key, number in corners.items() if key not in ("SSTTFF", "TTFF", "FF", ""))
        rows.append([kind or "total", thousands(len(picked)), thousands(corners["SSTTFF"]), thousands(corners["TTFF"]),
                     thousands(corners["FF"]), thousands(odd),
                     thousands(sum(not buffer["fails"] and buffer["worst"] < MARGIN for buffer in picked)),
                     thousands(sum(buffer["worst"] >= MARGIN for buffer in picked)),
                     thousands(sum(buffer["path"]["end"].endswith("/SI") for buffer in picked)),
                     thousands(data.need(data.names(kind) if kind else data.names()))])
    return table(["endpoints", "buffers", "fail at SS, TT, FF", "at TT, FF", "at FF", "elsewhere",
                  "only the margin", "surplus", "on SI", "need"], rows[:-1] + [None, rows[-1]])


def lead_table(data):
    rows = []
    by_sram = defaultdict(list)
    for name in data.names("SRAM inputs"):
        by_sram[instance_of(data.buffers[name]["path"]["end"])].append(name)
    for sram in sorted(data.leads):
        leads = data.leads[sram]
        names = by_sram.get(sram, [])
        shift = max(0.0, LEAD_TARGET - leads["FF"][0])
        rows.append([f"``{sram.removesuffix('.u_macro')}``"] + [f"{leads[corner][0]:.1f}" for corner in CORNERS]
                    + [f"{leads['SS'][1]:.0f}", thousands(len(names)), thousands(data.need(names)),
                       thousands(data.need(names, lambda buffer: shift))])
    means = [sum(data.leads[sram][corner][0] for sram in data.leads) / len(data.leads) for corner in CORNERS]
    names = data.names("SRAM inputs")
    rows.append(["mean, total or worst"] + [f"{mean:.1f}" for mean in means]
                + [f"{min(data.leads[sram]['SS'][1] for sram in data.leads):.0f}", thousands(len(names)),
                   thousands(data.need(names)), thousands(data.need(names, lead_shift(data)))])
    overall = [data.means[corner] - sum(data.leads[sram][corner][2] for sram in data.leads) / len(data.leads)
               for corner in CORNERS]
    rows.append(["over all registers"] + [f"{lead:.1f}" for lead in overall] + ["", "", "", ""])
    return table(["SRAM", "lead SS", "TT", "FF", "input setup SS", "buffers", "need", f"need at {LEAD_TARGET:.0f} ps"],
                 rows[:-2] + [None] + rows[-2:])


def lead_shift(data, corner="FF"):
    """Hold gained at FF if an SRAM's lead at the corner came up to the target, scaled with the tree's delays."""
    def shift(buffer):
        leads = data.leads[instance_of(buffer["path"]["end"])]
        return max(0.0, LEAD_TARGET - leads[corner][0]) * leads["FF"][0] / leads[corner][0]
    return shift


def scan_table(data):
    """Scan inputs by how their launching flop shares the clock, and the need if the chains kept to gate groups."""
    buffers_at = defaultdict(list)
    for name, buffer in data.buffers.items():
        if buffer["path"]["end"].endswith("/SI"):
            buffers_at[instance_of(buffer["path"]["end"])].append(name)
    kinds = defaultdict(lambda: {"pairs": 0, "names": []})
    groups = set()
    for pair in data.pairs:
        capture, source = pair["instance"], pair["source"]
        if source not in data.clocks or data.clocks[source]["kind"] != "register":
            kind = "from a latch, port or gate"
        elif data.clocks[source]["cells"] == data.clocks[capture]["cells"]:
            kind = "one leaf"
        elif data.group(source) == data.group(capture):
            kind = "one gate group, two leaves"
        else:
            kind = "two gate groups"
        groups.add(data.group(capture))
        kinds[kind]["pairs"] += 1
        kinds[kind]["names"] += buffers_at.get(capture, [])
    counted = sum(len(kind["names"]) for kind in kinds.values())
    ending = sum(len(names) for names in buffers_at.values())
    if counted != ending:
        raise Failure(f"{ending - counted} buffers end on a scan input that scan_pairs.tsv does not list")

    rows = []
    rates = {}
    for kind in ("one leaf", "one gate group, two leaves", "two gate groups", "from a latch, port or gate"):
        pairs, names = kinds[kind]["pairs"], kinds[kind]["names"]
        rates[kind] = data.need(names) / pairs if pairs else 0.0
        rows.append([kind, thousands(pairs), thousands(len(names)), thousands(data.need(names))])

    # Chains that keep to one gate group at a time cross between groups once a group and once a chain. The pairs
    # that no longer cross are spread over one leaf and two leaves as the pairs within a group are now.
    within = kinds["one leaf"]["pairs"] + kinds["one gate group, two leaves"]["pairs"]
    share = kinds["one leaf"]["pairs"] / within
    crossings = len(groups) + SCAN_CHAINS
    moved = kinds["two gate groups"]["pairs"] - crossings
    after = (sum(data.need(kinds[kind]["names"]) for kind in ("one leaf", "one gate group, two leaves",
                                                             "from a latch, port or gate"))
             + crossings * rates["two gate groups"]
             + moved * (share * rates["one leaf"] + (1 - share) * rates["one gate group, two leaves"]))
    return table(["scan input fed from", "pairs", "buffers", "need"], rows), \
        {"groups": len(groups), "crossings": crossings, "need": sum(data.need(kinds[kind]["names"]) for kind in kinds),
         "after": round(after), "buffers": counted}


def estimates(data, scan):
    """Need before and after each proposed change, each on its own."""
    rows = []
    names = data.names("SRAM inputs")
    rows.append(["SRAM inputs", f"lead of {LEAD_TARGET:.0f} ps at FF over the channel flops", len(names),
                 data.need(names), data.need(names, lead_shift(data))])
    rows.append(["SRAM inputs", f"lead of {LEAD_TARGET:.0f} ps at SS, scaled to FF", len(names),
                 data.need(names), data.need(names, lead_shift(data, "SS"))])
    rows.append(["scan inputs", f"chains kept to one gate group at a time ({scan['groups']} groups)",
                 scan["buffers"], scan["need"], scan["after"]])
    names = data.names("port registers: inputs")
    rows.append(["input ports", f"{PORT_MIN_DELAY:.0f} ps of minimum input delay", len(names), data.need(names),
                 data.need(names, lambda buffer: PORT_MIN_DELAY)])
    names = data.names("crossings timed in shift")
    rows.append(["crossings in shift", "no hold check into the D pins in shift", len(names), data.need(names), 0])
    # All of them together: each buffer counts once, under the first change that covers it
    on_si = [name for name, buffer in data.buffers.items() if buffer["path"]["end"].endswith("/SI")]
    rest = [name for name in data.names() if name not in set(on_si)]
    together = (data.need([name for name in rest if data.buffers[name]["kind"] == "SRAM inputs"], lead_shift(data))
                + scan["after"]
                + data.need([name for name in rest if data.buffers[name]["kind"] == "port registers: inputs"],
                            lambda buffer: PORT_MIN_DELAY)
                + data.need([name for name in rest if data.buffers[name]["kind"] not in
                             ("SRAM inputs", "port registers: inputs", "crossings timed in shift")]))
    rows.append(["every buffer", "the FF lead, chains, ports and crossings", len(data.buffers),
                 data.need(data.names()), together])

    kept = data.need(data.names(), margin=MARGIN + TRIM_GUARD)
    return table(["buffers on", "change", "buffers", "need", "need after"],
                 [row[:2] + [thousands(value) for value in row[2:]] for row in rows]) + [
        "", f"A routed trim of every hold buffer whose endpoints keep {MARGIN + TRIM_GUARD:.0f} ps without it would "
        f"keep about {thousands(kept)} of the {thousands(len(data.buffers))}."]


def write_table(args):
    data = Buffers(args.work)
    scan_lines, scan = scan_table(data)
    text = ["Hold buffers by endpoint class", ""] + class_table(data)
    text += ["", "SRAM clock lead over the channel flops (ps)", ""] + lead_table(data)
    text += ["", "Scan inputs", ""] + scan_lines
    text += ["", "Estimates", ""] + estimates(data, scan)
    text += ["", "Worst hold (ps)", ""]
    text += table(["copy"] + [f"{corner} {mode}" for corner in CORNERS for mode in MODES],
                  [[copy] + [f"{float(data.reports[copy, corner, mode]['summary'][0][1]):.2f}"
                             for corner in CORNERS for mode in MODES] for copy in COPIES])
    if args.power:
        total = 0.0
        found = 0
        for row in read_tsv(args.power):
            if HOLD_NAME.match(row["instance"].replace("\\", "")):
                total += float(row["total_w"]) * 1e3
                found += 1
        if found != len(data.buffers):
            raise Failure(f"{args.power} has {found} of the {len(data.buffers)} hold buffers")
        text += ["", f"Power of the hold buffers: {total:.3f} mW ({args.power})"]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--spef", required=True)
    step.add_argument("--settings", default="flow/settings.tcl")
    step.add_argument("--work", required=True)
    step = commands.add_parser("table")
    step.add_argument("--work", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--power", help="the sign-off power check's instance table")
    args = parser.parse_args()
    try:
        for path in [getattr(args, key) for key in ("netlist", "spef") if hasattr(args, key)]:
            if not os.path.isfile(path):
                raise Failure(f"no file {path}")
        if args.command == "prepare":
            prepare(args)
        else:
            write_table(args)
    except (Failure, Unreadable) as error:
        sys.exit(f"hold_buffers: FAIL {error}")


if __name__ == "__main__":
    main()
