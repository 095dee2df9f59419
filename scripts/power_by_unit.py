#!/usr/bin/env python3
"""Standard-cell power of a sign-off power run by unit, split into flops, clock tree and logic."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Unreadable, read_def, read_lefs, read_settings  # noqa: E402
from floorplan_picture import classify, connections, core_name, units_by_fanout  # noqa: E402

FLOP_PREFIXES = ("SDF", "DFF", "DHL", "DLL")
CLASSES = ("flops", "clock", "logic")
REPORT_FIGURES = {"flops": "sequential_power_mw", "clock": "clock_power_mw", "logic": "combinational_power_mw"}
TOLERANCE_MW = 0.01


def power_class(instance, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG") or instance.startswith("clkbuf"):
        return "clock"
    if cell.startswith(FLOP_PREFIXES):
        return "flops"
    return "logic"


def read_instances(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or ())
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(sorted(missing))}")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append((row["instance"].replace("\\", ""), row["cell"], float(row["total_w"]) * 1e3))
            except (TypeError, ValueError):
                raise Unreadable(f"{path} line {line}: {row}")
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_activity(path):
    """Pin -> (toggles a second, share of time high), from the run's activity script."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Unreadable(f"{path}: no activity")
    return activity


def gate_rows(design, cells, instances, units, sinks, activity):
    """Each clock gate's unit, the flops below it and the share of clock edges that it passes."""
    rows = []
    masters = {name: component["master"] for name, component in design["components"].items()}
    for gate in sorted(name for name, cell in ((instance, cell) for instance, cell, _ in instances)
                       if cell.startswith("ICG")):
        flops = 0
        stack = list(sinks.get(gate, ()))
        seen = set()
        while stack:
            inst = stack.pop()
            if inst is None or inst in seen:
                continue
            seen.add(inst)
            master = masters[inst]
            if master.startswith(FLOP_PREFIXES):
                flops += 1
            elif inst.startswith("clkbuf") or master.startswith("ICG"):
                stack.extend(sinks.get(inst, ()))
        clock = activity.get(f"{gate}.CLK") or activity.get(f"{gate}/CLK")
        gated = activity.get(f"{gate}.GCLK") or activity.get(f"{gate}/GCLK")
        if clock is None or gated is None or clock[0] <= 0:
            raise Unreadable(f"activity: no toggle rate for the clock pins of {gate}")
        rows.append([gate, units.get(gate) or "no unit", flops, gated[0] / clock[0]])
    return rows


def table(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    rule = "  ".join("=" * width for width in widths)
    body = []
    for number, line in enumerate(lines):
        cells = [line[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(line[1:], widths[1:])]
        body.append("  ".join(cells).rstrip())
        if number == 0 or number == len(lines) - 2:
            body.append(rule)
    return "\n".join([rule] + body + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder, with report.json and power/instances.tsv")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the run measured")
    parser.add_argument("--output", help="write the table here as well")
    parser.add_argument("--gates", help="write each clock gate's flops and open share here")
    args = parser.parse_args()
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    try:
        with open(os.path.join(args.run, "report.json")) as handle:
            figures = json.load(handle).get("figures", {})
        for name in REPORT_FIGURES.values():
            if name not in figures:
                raise Unreadable(f"{args.run}/report.json: no figure {name}")
        instances = read_instances(os.path.join(args.run, "power", "instances.tsv"))
        settings = read_settings(args.settings)
        if "core_path" not in settings:
            raise Unreadable(f"settings {args.settings}: no core_path")
        core_path = settings["core_path"]
        cells = read_lefs(settings["cell_lefs"].split() + settings["macro_lefs"].split())
        design = read_def(args.def_file)
    except (OSError, KeyError, json.JSONDecodeError, Unreadable) as error:
        print(f"power_by_unit: FAIL cannot read {error}")
        return 1

    # Buffers that layout added count with the unit they drive, as synthesis's unnamed cells do.
    kinds = {name: "anonymous" if kind == "layout" else kind
             for name, kind in classify(design, cells, core_path).items()}
    sinks, drivers = connections(design, cells)
    units = units_by_fanout(kinds, sinks, drivers, core_path)

    power = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
    flops = defaultdict(int)
    totals = dict.fromkeys(CLASSES, 0.0)
    unplaced = []
    for instance, cell, milliwatts in instances:
        kind = power_class(instance, cell)
        if kind == "macro":
            continue
        if instance not in design["components"]:
            unplaced.append(instance)
            continue
        unit = units.get(instance) or "no unit"
        power[unit][kind] += milliwatts
        totals[kind] += milliwatts
        if kind == "flops":
            flops[unit] += 1
    if unplaced:
        print(f"power_by_unit: FAIL {len(unplaced)} instances of the power table are not in the DEF, "
              f"such as {unplaced[0]}")
        return 1

    status = 0
    for kind, name in REPORT_FIGURES.items():
        if abs(totals[kind] - figures[name]) > TOLERANCE_MW:
            print(f"power_by_unit: FAIL {kind} add up to {totals[kind]:.3f} mW, the report's {name} is "
                  f"{figures[name]:.3f}")
            status = 1

    lines = [["unit", "flops", "flops (mW)", "per flop (uW)", "clock tree (mW)", "logic (mW)", "total (mW)"]]
    for unit in sorted(power, key=lambda name: -sum(power[name].values())):
        row = power[unit]
        if not flops[unit] and abs(sum(row.values())) < 0.005:
            continue
        per_flop = f"{row['flops'] * 1e3 / flops[unit]:.2f}" if flops[unit] else ""
        lines.append([f"``{unit}``", f"{flops[unit]:,}", f"{row['flops']:.2f}", per_flop, f"{row['clock']:.2f}",
                      f"{row['logic']:.2f}", f"{sum(row.values()):.2f}"])
    count = sum(flops.values())
    lines.append(["total", f"{count:,}", f"{totals['flops']:.2f}", f"{totals['flops'] * 1e3 / count:.2f}" if count else "",
                  f"{totals['clock']:.2f}", f"{totals['logic']:.2f}", f"{sum(totals.values()):.2f}"])
    text = table(lines)
    summary = (f"cell power {sum(totals.values()):.2f} mW (clock {figures['clock_power_mw']:.2f}, sequential "
               f"{figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}); "
               f"power_mw {figures.get('power_mw', float('nan')):.2f}, macros "
               f"{figures.get('macro_power_mw', float('nan')):.2f}, workload {figures.get('workload_ns', 0):.0f} ns")
    print(text)
    print(f"power_by_unit: {summary}")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    if args.gates:
        try:
            activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
            rows = gate_rows(design, cells, instances, units, sinks, activity)
        except (OSError, Unreadable) as error:
            print(f"power_by_unit: FAIL cannot read {error}")
            return 1
        lines = [["clock gate", "unit", "flops", "open (%)"]]
        lines += [[f"``{core_name(gate, core_path).replace(unit + '.', '', 1)}``", f"``{unit}``", f"{flops:,}",
                   f"{share * 100:.1f}"]
                  for gate, unit, flops, share in rows]
        weighted = sum(flops * share for _, _, flops, share in rows)
        gated = sum(flops for _, _, flops, _ in rows)
        lines.append(["total", "", f"{gated:,}", f"{weighted * 100 / gated:.1f}" if gated else ""])
        with open(args.gates, "w") as handle:
            handle.write(table(lines) + "\n")
        print(f"power_by_unit: {len(rows)} clock gates drive {gated:,} flops, open {weighted * 100 / max(gated, 1):.1f}% "
              f"of the edges weighted by flops")
    return status


if __name__ == "__main__":
    sys.exit(main())
