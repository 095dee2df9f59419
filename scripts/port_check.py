#!/usr/bin/env python3
"""Port check: every port of inc in every time step, release 1.0's RTL against the current one."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from gating_check import STUB_MODULES, STUBS, CheckFailed, bench_verdict, chosen_runs, lane_verdict, shown

ROOT = Path(__file__).resolve().parent.parent
BUILDS = ["release", "current"]
DUT = "inc_tb.dut"

# Broken copy for the negative run. The east port's data is inverted while m_axis_tvalid is low, where the bench
# never samples it, so the bench still passes and only a comparison of the ports can see the change.
EAST_DATA = "  assign m_axis_tdata = east_data[127:0];\n"
EAST_DATA_BROKEN = "  assign m_axis_tdata = m_axis_tvalid ? east_data[127:0] : ~east_data[127:0];\n"


def broken_copy(rtl, work):
    copy = work / "broken" / "rtl"
    shutil.rmtree(copy.parent, ignore_errors=True)
    shutil.copytree(rtl, copy)
    target = copy / "inc.sv"
    text = target.read_text()
    if text.count(EAST_DATA) != 1:
        raise CheckFailed(f"{rtl}/inc.sv has no single assignment of m_axis_tdata to change")
    target.write_text(text.replace(EAST_DATA, EAST_DATA_BROKEN))
    return copy


# Design files
def rtl_files(design, rtl):
    try:
        names = json.loads(Path(design).read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckFailed(f"{design}: {error}")
    files = [Path(rtl) / Path(name).relative_to("rtl") for name in names]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckFailed(f"missing RTL: {', '.join(missing)}")
    return files


def top_ports(files, folder, lanes=None):
    folder.mkdir(parents=True, exist_ok=True)
    json_path = folder / "inc.json"
    (folder / "stubs.sv").write_text(STUBS)
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in STUB_MODULES)
    parameters = f"-G LANES={lanes} " if lanes else ""
    script = folder / "ports.ys"
    script.write_text(
        f"read_slang {parameters}--top inc {blackboxes} {' '.join(str(name) for name in files)} {folder / 'stubs.sv'}\n"
        f"hierarchy -top inc\nselect -module inc\nwrite_json -selected {json_path}\n")
    json_path.unlink(missing_ok=True)
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "ports.log"), str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not json_path.exists():
        raise CheckFailed(f"the RTL in {files[0].parent} could not be elaborated, see {folder / 'ports.log'}")
    ports = json.loads(json_path.read_text())["modules"]["inc"]["ports"]
    json_path.unlink()
    return [[name, port["direction"], len(port["bits"])] for name, port in ports.items()]


def write_probe(path, ports):
    lines = ["// Generated for the port check: every port of inc, dumped to +port_vcd", "", "module port_probe;"]
    lines += [f"  wire [{width - 1}:0] {name} = {DUT}.{name};" for name, _, width in ports]
    lines += ["", "  string vcd;", "",
              "  initial begin",
              '    if (!$value$plusargs("port_vcd=%s", vcd)) begin',
              '      $fatal(1, "port_probe: no +port_vcd=FILE");',
              "    end",
              "    $dumpfile(vcd);",
              "    $dumpvars(1, port_probe);",
              "  end",
              "endmodule", ""]
    path.write_text("\n".join(lines))


def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("ports.json", "runs.txt", "release.f", "current.f"):
        (work / stale).unlink(missing_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]["files"]
    models = [Path(model).resolve() for model in args.model]
    if not models or not all(model.is_file() for model in models):
        raise CheckFailed(f"kit cell models missing: {' '.join(args.model) or 'none given'}")

    current_rtl = Path(args.current_rtl)
    if args.broken:
        current_rtl = broken_copy(current_rtl, work)
    sources = {"release": rtl_files(args.release_design, args.release_rtl),
               "current": rtl_files(args.current_design, current_rtl)}

    # Both RTLs must have the same ports, or nothing can be compared
    ports = {build: top_ports(files, work / "elaborate" / build, args.lanes) for build, files in sources.items()}
    if ports["release"] != ports["current"]:
        raise CheckFailed(f"the ports differ: release {ports['release']}, current {ports['current']}")
    ports = ports["current"]
    if not ports:
        raise CheckFailed("inc has no ports")
    write_probe(work / "port_probe.sv", ports)

    for build, files in sources.items():
        listed = [f"+define+INC_LANES={args.lanes}"] if args.lanes else []
        listed += [str(model) for model in models] + [str(ROOT / name) for name in bench]
        listed += [str(path.resolve()) for path in files] + [str(work / "port_probe.sv")]
        (work / f"{build}.f").write_text("\n".join(listed) + "\n")

    # Named as the bench runner names them, so that logs of both line up
    runs = chosen_runs(design, args.runs)
    (work / "runs.txt").write_text("".join(f"{name} {plusargs}\n" for name, plusargs in runs))
    (work / "ports.json").write_text(json.dumps({
        "release": args.release_name, "current": str(current_rtl), "lanes": args.lanes, "ports": ports}, indent=1))
    outputs = [port for port in ports if port[1] == "output"]
    lanes = f" at {args.lanes} lanes" if args.lanes else ""
    print(f"port-check: {len(ports)} ports of inc, {len(outputs)} outputs ({sum(port[2] for port in outputs)} bits) "
          f"and {len(ports) - len(outputs)} inputs, {args.release_name} against {current_rtl}{lanes}, {len(runs)} runs")


# VCD reading. A simulator may give several wires one code when they carry the same net.
def read_header(handle):
    codes = {}
    for line in handle:
        words = line.split()
        if words[:1] == ["$var"]:
            codes.setdefault(words[3], []).append(words[4])
        elif words[:1] == ["$enddefinitions"]:
            return codes
    raise CheckFailed(f"{handle.name} has no $enddefinitions")


def steps(handle):
    time = 0
    changes = []
    for line in handle:
        first = line[:1]
        if first == "#":
            if changes:
                yield time, changes
                changes = []
            time = int(line[1:])
        elif first in "bB":
            value, code = line[1:].split()
            changes.append((code, value.lower()))
        elif first in "01xXzZ":
            changes.append((line[1:].strip(), first.lower()))
    if changes:
        yield time, changes


def widened(value, width):
    if len(value) >= width:
        return value
    return value.rjust(width, "0" if value[0] == "1" else value[0])


def first_bit(release, current, width):
    release, current = widened(release, width), widened(current, width)
    bits = [width - 1 - index for index in range(width) if release[index] != current[index]]
    return min(bits), len(bits)


def compare_run(work, run, ports, differences):
    width = {name: size for name, _, size in ports}
    files = [work / run / f"{build}.vcd" for build in BUILDS]
    for path in files:
        if not path.exists() or path.stat().st_size == 0:
            raise CheckFailed(f"{run}: {path} was not written")
    handles = [open(path, encoding="ascii", errors="replace") for path in files]
    codes = [read_header(handle) for handle in handles]
    for build, table in zip(BUILDS, codes):
        names = sorted(name for group in table.values() for name in group)
        if names != sorted(width):
            raise CheckFailed(f"{run}: the {build} VCD does not hold exactly the probe's {len(width)} ports")

    state = [{}, {}]
    cycles = {"clk": 0, "hclk": 0}
    streams = [steps(handle) for handle in handles]
    pending = [next(stream, None) for stream in streams]
    while pending[0] or pending[1]:
        now = min(step[0] for step in pending if step)
        touched = set()
        for side in (0, 1):
            if pending[side] and pending[side][0] == now:
                for code, value in pending[side][1]:
                    for name in codes[side][code]:
                        if side == 0 and name in cycles and value == "1" and state[0].get(name) == "0":
                            cycles[name] += 1
                        state[side][name] = value
                        touched.add(name)
                pending[side] = next(streams[side], None)

        for name in touched:
            release, current = state[0].get(name, "x"), state[1].get(name, "x")
            if name in differences or widened(release, width[name]) == widened(current, width[name]):
                continue
            bit, count = first_bit(release, current, width[name])
            differences[name] = {
                "run": run, "time_ps": now, "clk": cycles["clk"], "hclk": cycles["hclk"], "bit": bit, "bits": count,
                "release": shown(release, width[name]), "current": shown(current, width[name])}
    for handle in handles:
        handle.close()
    if cycles["clk"] == 0:
        raise CheckFailed(f"{run}: no clk cycle in the VCD")
    return cycles


def load_table(work):
    try:
        table = json.loads((work / "ports.json").read_text())
        runs = [line.split(None, 1)[0] for line in (work / "runs.txt").read_text().splitlines() if line.strip()]
    except (OSError, ValueError) as error:
        raise CheckFailed(f"prepare first: {error}")
    if not table["ports"]:
        raise CheckFailed("zero ports to compare")
    if not runs:
        raise CheckFailed("zero runs to compare")
    return table, runs


def judge(args):
    work = Path(args.work)
    table, _ = load_table(work)
    folder = work / args.run
    result = {"problems": [], "unreadable": None, "cycles": {"clk": 0, "hclk": 0}, "differences": {}}
    for build in BUILDS:
        try:
            log = (folder / f"{build}.log").read_text(errors="replace")
            status = int((folder / f"{build}.status").read_text())
        except (OSError, ValueError) as error:
            result["problems"].append(f"{args.run}, {build} build: {error}")
            continue
        verdict = bench_verdict(log, status) or lane_verdict(log, table.get("lanes"))
        if verdict:
            errors = [line.strip() for line in log.splitlines() if re.match(r"\s*(ERROR|Error|error)\b", line)]
            detail = f" ({errors[0][:160]})" if errors else ""
            result["problems"].append(f"{args.run}, {build} build: {verdict}{detail}")
    try:
        result["cycles"] = compare_run(work, args.run, table["ports"], result["differences"])
    except CheckFailed as error:
        result["unreadable"] = str(error)
    (folder / "result.json").write_text(json.dumps(result, indent=1))

    # A VCD stays only when it shows a difference or could not be read
    if not result["differences"] and not result["unreadable"]:
        for build in BUILDS:
            (folder / f"{build}.vcd").unlink(missing_ok=True)
    bench = "bench passes in both builds" if not result["problems"] else "bench FAILS"
    print(f"port-check: {args.run}: {result['cycles']['clk']} clk cycles, {bench}, "
          f"{len(result['differences'])} ports differ")


def summary(args):
    work = Path(args.work)
    table, runs = load_table(work)
    direction = {name: kind for name, kind, _ in table["ports"]}
    problems = []
    unreadable = []
    differences = {}
    cycles = 0
    for run in runs:
        try:
            result = json.loads((work / run / "result.json").read_text())
        except (OSError, ValueError) as error:
            unreadable.append(f"{run} was not judged: {error}")
            continue
        problems += result["problems"]
        if result["unreadable"]:
            unreadable.append(result["unreadable"])
        cycles += result["cycles"]["clk"]
        for name, found in result["differences"].items():
            differences.setdefault(name, found)

    found_order = sorted(differences.items(),
                         key=lambda item: (runs.index(item[1]["run"]), item[1]["time_ps"], item[0]))
    for name, found in found_order:
        print(f"port-check: {direction[name]} {name} differs in {found['run']} at clk cycle {found['clk']}, "
              f"hclk cycle {found['hclk']} ({found['time_ps'] / 1000:.3f} ns), first at bit {found['bit']} "
              f"of {found['bits']}: release {found['release']}, current {found['current']}")
    for problem in problems + unreadable:
        print(f"port-check: FAIL {problem}")
    print(f"port-check: {len(table['ports'])} ports compared over {cycles} cycles in {len(runs)} runs, "
          f"{len(differences)} differ")

    # The broken copy must be found at the ports, whether or not the bench sees it
    if args.expect_difference:
        if unreadable or "m_axis_tdata" not in differences:
            raise CheckFailed("the change to m_axis_tdata was not found")
        if problems:
            print("port-check: the change is found, and the bench sees it too")
        else:
            print("port-check: the change is found, and the bench passes in both builds")
        return
    if differences or problems or unreadable:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps_parser = parser.add_subparsers(dest="step", required=True)
    step = steps_parser.add_parser("prepare", help="ports, probe, file lists and runs")
    step.add_argument("--work", required=True)
    step.add_argument("--release-rtl", required=True)
    step.add_argument("--release-design", required=True)
    step.add_argument("--release-name", required=True, help="the release's commit, for the record")
    step.add_argument("--current-rtl", default=str(ROOT / "rtl"))
    step.add_argument("--current-design", default=str(ROOT / "design.json"))
    step.add_argument("--model", action="append", default=[], help="a model of a kit cell that the RTL instantiates")
    step.add_argument("--runs", nargs="*", help="bench runs by name (all by default)")
    step.add_argument("--lanes", type=int, choices=[2, 4], help="the lane count of both builds (the default if left out)")
    step.add_argument("--broken", action="store_true", help="compare a broken copy of the current RTL")
    step = steps_parser.add_parser("judge", help="one run's two builds")
    step.add_argument("--work", required=True)
    step.add_argument("--run", required=True)
    step = steps_parser.add_parser("summary", help="every run, and the verdict")
    step.add_argument("--work", required=True)
    step.add_argument("--expect-difference", action="store_true")
    args = parser.parse_args()
    try:
        {"prepare": prepare, "judge": judge, "summary": summary}[args.step](args)
    except CheckFailed as error:
        sys.exit(f"port-check: FAIL {error}")


if __name__ == "__main__":
    main()
