#!/usr/bin/env python3
"""Clock-gating check: every register of inc, with the clock gates real and with them transparent."""

import argparse
import collections
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GATE_CELL = "ICGx1_ASAP7_75t_L"
KIT_FLOP = "DFFASRHQNx1_ASAP7_75t_L"
TRANSPARENT_GATE = ROOT / "tests/gating/ICGx1_ASAP7_75t_L.sv"
BUILDS = ["real", "transparent"]
DUT = "inc_tb.dut"

# Port lists for elaboration, where the kit cells and macros are black boxes
STUBS = f"""module {GATE_CELL} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
endmodule
module {KIT_FLOP} (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);
endmodule
module fakeram_256x128 (output logic [127:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                        input logic [127:0] wd_in, input logic clk, input logic ce_in);
endmodule
module fakeram_256x64 (output logic [63:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                       input logic [63:0] wd_in, input logic clk, input logic ce_in);
endmodule
"""
STUB_MODULES = re.findall(r"^module (\w+)", STUBS, re.M)


class CheckFailed(Exception):
    pass


# Allowed list
def pattern_regex(pattern):
    # Only * is special, so that generate indices such as [3] stay literal
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_allowed(path):
    entries = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckFailed(f"allowed list: {error}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or fields[1] not in ("differ", "keep"):
            raise CheckFailed(f"{path}:{number}: expected a pattern, differ or keep, and a reason")
        entries.append({"pattern": fields[0], "action": fields[1], "reason": fields[2],
                        "regex": pattern_regex(fields[0])})
    return entries


def matching_entry(entries, name):
    return next((entry for entry in entries if entry["regex"].match(name)), None)


# New gate for the negative run. It puts shifted in inc_output, which loads only with read_data_valid, under a
# gate of its own. The good variant enables the gate with read_data_valid, as the rule allows. The broken one
# enables it a cycle late, so the first word of every burst from buffer B is lost.
SHIFTED_LOAD = """  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      shifted <= shift_result;
    end
  end
"""
SHIFTED_GATED = """  logic shifted_enable;
  logic shifted_gated_clk;

{enable}
  inc_clock_gate u_shifted_word_gate (
    .clk         (clk),
    .enable      (shifted_enable),
    .test_enable (scan_en),
    .gated_clk   (shifted_gated_clk)
  );

  always_ff @(posedge shifted_gated_clk) begin
    if (read_data_valid) begin
      shifted <= shift_result;
    end
  end
"""
VARIANTS = {
    "good": "  assign shifted_enable = read_data_valid;\n",
    "broken": "  always_ff @(posedge clk) begin\n    shifted_enable <= read_data_valid;\n  end\n",
}


def copy_with_gate(rtl, work, variant):
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy)
    target = copy / "inc_output.sv"
    text = target.read_text()
    if text.count(SHIFTED_LOAD) != 1:
        raise CheckFailed(f"{rtl}/inc_output.sv has no single load of shifted to put under a gate")
    target.write_text(text.replace(SHIFTED_LOAD, SHIFTED_GATED.format(enable=VARIANTS[variant])))
    return copy


# Registers and gates
def elaborate(files, work, lanes=None):
    json_path = work / "inc.json"
    (work / "stubs.sv").write_text(STUBS)
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in STUB_MODULES)
    parameters = f"-G LANES={lanes} " if lanes else ""
    script = work / "elaborate.ys"
    script.write_text(
        f"read_slang {parameters}--top inc {blackboxes} {' '.join(str(name) for name in files)} {work / 'stubs.sv'}\n"
        "hierarchy -top inc\nproc\nmemory_collect\nflatten\n"
        f"write_json {json_path}\n")
    json_path.unlink(missing_ok=True)
    result = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not json_path.exists():
        raise CheckFailed(f"the RTL could not be elaborated, see {work / 'elaborate.log'}")
    module = json.loads(json_path.read_text())["modules"]["inc"]
    json_path.unlink()

    bit_names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    bit_names[bit].append(name)

    # A flop is named by the deepest signal on its output, which is the one its own module declares
    def owner(bit):
        names = bit_names.get(bit)
        if not names:
            raise CheckFailed(f"a flop output (bit {bit}) has no name")
        return min(names, key=lambda name: (-name.count("."), len(name), name))

    registers = {}
    clocks = collections.defaultdict(set)
    gates = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind.startswith("$") and ("dff" in kind or "dlatch" in kind):
            for bit in connections["Q"]:
                name = owner(bit)
                registers[name] = len(module["netnames"][name]["bits"])
                clocks[connections.get("CLK", [None])[0]].add(name)
        elif kind == "$mem_v2" and int(cell["parameters"]["WR_PORTS"], 2) > 0:
            parameters = cell["parameters"]
            memory = parameters["MEMID"].lstrip("\\")
            offset = int(parameters["OFFSET"], 2)
            elements = [f"{memory}[{index}]" for index in range(offset, offset + int(parameters["SIZE"], 2))]
            for name in elements:
                registers[name] = int(parameters["WIDTH"], 2)
            for bit in connections.get("WR_CLK", []):
                clocks[bit].update(elements)
        elif kind == KIT_FLOP:
            name = cell_name.lstrip("\\") + ".QN"
            registers[name] = 1
            clocks[connections["CLK"][0]].add(name)
        elif kind == GATE_CELL:
            gates[cell_name.lstrip("\\")] = connections["GCLK"][0]

    # Flattening leaves a buffer at every port, so a gated clock is traced back through them to its gate
    buffered = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$buf", "$pos") and len(cell["connections"]["A"]) == len(cell["connections"]["Y"]):
            buffered.update(zip(cell["connections"]["Y"], cell["connections"]["A"]))
    under = collections.defaultdict(set)
    for bit, names in clocks.items():
        seen = set()
        while bit in buffered and bit not in seen:
            seen.add(bit)
            bit = buffered[bit]
        under[bit] |= names
    gated = {gate: sorted(under.get(bit, ())) for gate, bit in gates.items()}
    return registers, gated


def write_probe(path, registers, gates, kept):
    lines = ["// Generated for the clock-gating check: every register of inc and gate enable, dumped to +gating_vcd",
             "", "module gating_probe;"]
    for index, (name, width) in enumerate(registers):
        lines.append(f"  wire [{width - 1}:0] r{index} = {{>>{{{DUT}.{name}}}}};")
    for index, gate in enumerate(gates):
        lines.append(f"  wire e{index} = {DUT}.{gate}.ENA;")
    lines += [f"  wire clk = {DUT}.clk;", ""]
    if kept:
        lines.append("`ifdef GATING_TRANSPARENT")
        lines += [f"  defparam {DUT}.{gate}.KEEP = 1'b1;" for gate in kept]
        lines += ["`endif", ""]
    lines += ["  string vcd;", "",
              "  initial begin",
              '    if (!$value$plusargs("gating_vcd=%s", vcd)) begin',
              '      $fatal(1, "gating_probe: no +gating_vcd=FILE");',
              "    end",
              "    $dumpfile(vcd);",
              "    $dumpvars(1, gating_probe);",
              "  end",
              "endmodule", ""]
    path.write_text("\n".join(lines))


# Bench runs, named as the bench runner names them
def bench_runs(design):
    try:
        period = design["clocks"][0]["period_ns"]
    except (KeyError, IndexError, TypeError):
        raise CheckFailed("the design names no clock period")
    runs = []
    for plusargs in design["bench"].get("plusargs") or [""]:
        name = ",".join(word.lstrip("+") for word in plusargs.split()) or "default"
        runs.append((name, f"{plusargs} +period_ns={period}".strip()))
    return runs


def chosen_runs(design, names):
    runs = bench_runs(design)
    if names:
        unknown = set(names) - {name for name, _ in runs}
        if unknown:
            raise CheckFailed(f"no bench run named {', '.join(sorted(unknown))}")
        runs = [run for run in runs if run[0] in names]
    return runs


def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rtl = Path(args.rtl).resolve()
    if not rtl.is_dir():
        raise CheckFailed(f"no RTL folder {rtl}")
    try:
        design = json.loads(Path(args.design).read_text())
        sources = design["files"]
        bench = design["bench"]["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckFailed(f"{args.design}: {error}")
    models = [Path(model).resolve() for model in args.model]
    if not any(model.name == f"{GATE_CELL}.sv" for model in models):
        raise CheckFailed(f"no model of {GATE_CELL} among --model")
    if args.variant:
        rtl = copy_with_gate(rtl, work, args.variant)
    files = []
    for name in sources:
        path = rtl / Path(name).name if name.startswith("rtl/") else ROOT / name
        if not path.exists():
            raise CheckFailed(f"no {path}")
        files.append(path)

    runs = chosen_runs(design, args.runs)
    allowed = read_allowed(args.allowed)
    registers, gated = elaborate(files, work, args.lanes)
    if not registers:
        raise CheckFailed("the RTL has no registers")
    order = [(name, registers[name]) for name in sorted(registers)]

    # A gate stays real in the transparent build when the list keeps any register under it
    kept = sorted(gate for gate, names in gated.items()
                  if any((matching_entry(allowed, name) or {}).get("action") == "keep" for name in names))
    write_probe(work / "gating_probe.sv", order, sorted(gated), kept)

    for build in BUILDS:
        listed = ["+define+GATING_TRANSPARENT"] if build == "transparent" else []
        listed += [f"+define+INC_LANES={args.lanes}"] if args.lanes else []
        listed += [str(TRANSPARENT_GATE if build == "transparent" and model.name == f"{GATE_CELL}.sv" else model)
                   for model in models]
        listed += [str(ROOT / name) for name in bench] + [str(path) for path in files]
        listed.append(str(work / "gating_probe.sv"))
        (work / f"{build}.f").write_text("\n".join(listed) + "\n")
    (work / "runs.txt").write_text("".join(f"{name} {plusargs}\n" for name, plusargs in runs))
    (work / "registers.json").write_text(json.dumps({
        "rtl": str(rtl), "lanes": args.lanes, "allowed": str(Path(args.allowed).resolve()),
        "registers": order, "gates": gated, "kept": kept}, indent=1))
    lanes = f" at {args.lanes} lanes" if args.lanes else ""
    print(f"gating-check: {len(order)} registers ({sum(registers.values())} flop bits) and {len(gated)} clock gates "
          f"in {rtl}{lanes}, {len(kept)} gates kept real, {len(runs)} runs")


# VCD reading. The probe writes one scope of plain wires, so only $var, time and value lines matter.
def read_vcd(path):
    handle = open(path, encoding="ascii", errors="replace")
    names = {}
    for line in handle:
        words = line.split()
        if words[:1] == ["$var"]:
            names[words[3]] = words[4]
        elif words[:1] == ["$enddefinitions"]:
            break
    return names, handle


def steps(handle, names):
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
            changes.append((names[code], value))
        elif first in "01xXzZ":
            changes.append((names[line[1:].strip()], first))
    if changes:
        yield time, changes


def shown(value, width):
    if re.fullmatch(r"[01]+", value):
        return f"{int(value, 2):0{(width + 3) // 4}x}"
    if len(set(value)) == 1:
        return value
    return "b" + value.rjust(width, "0" if value[0] == "1" else value[0])


def bench_verdict(log, status):
    lines = [line.strip() for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    if status != 0:
        return f"exit {status}"
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


# The bench prints the lane count it found, which must be the one asked for
def lane_verdict(log, lanes):
    if lanes and f"{lanes} lanes" not in (line.strip() for line in log.splitlines()):
        return f"the bench did not run at {lanes} lanes"
    return None


def compare_run(work, run, table, allowed, differences, low_edges):
    """Both VCDs of a run, time step by time step, keeping the first difference of each register.

    Also counts, for each gate, the clk edges that sampled its enable low in the real build."""
    registers = table["registers"]
    gates = sorted(table["gates"])
    files = [work / run / f"{build}.vcd" for build in BUILDS]
    for path in files:
        if not path.exists() or path.stat().st_size == 0:
            raise CheckFailed(f"{run}: {path} was not written")
    (names_real, handle_real), (names_transparent, handle_transparent) = read_vcd(files[0]), read_vcd(files[1])
    expected = {f"r{index}" for index in range(len(registers))} | {f"e{index}" for index in range(len(gates))}
    expected.add("clk")
    for build, names in zip(BUILDS, (names_real, names_transparent)):
        if set(names.values()) != expected:
            raise CheckFailed(f"{run}: the {build} VCD does not hold exactly the probe's {len(expected)} signals")
    register_of = {f"r{index}": (name, width) for index, (name, width) in enumerate(registers)}
    gate_of = {f"e{index}": gate for index, gate in enumerate(gates)}
    low_since = {}

    state = [{}, {}]
    cycles = 0
    streams = [steps(handle_real, names_real), steps(handle_transparent, names_transparent)]
    pending = [next(stream, None) for stream in streams]
    while pending[0] or pending[1]:
        now = min(step[0] for step in pending if step)
        touched = set()
        for side in (0, 1):
            if pending[side] and pending[side][0] == now:
                for signal, value in pending[side][1]:
                    if side == 0 and signal == "clk" and value == "1" and state[0].get("clk") == "0":
                        cycles += 1
                    state[side][signal] = value
                    touched.add(signal)
                pending[side] = next(streams[side], None)

        # An enable that changes with an edge is sampled by the next one
        for signal in touched:
            if signal in gate_of:
                gate = gate_of[signal]
                if state[0].get(signal) == "0":
                    low_since.setdefault(gate, cycles)
                elif gate in low_since:
                    low_edges[gate] = low_edges.get(gate, 0) + cycles - low_since.pop(gate)

        for signal in touched:
            if signal == "clk" or signal in gate_of or state[0].get(signal) == state[1].get(signal):
                continue
            name, width = register_of[signal]
            if name in differences:
                continue
            entry = matching_entry(allowed, name)
            differences[name] = {
                "run": run, "cycle": cycles, "time_ps": now,
                "real": shown(state[0].get(signal, "x"), width),
                "transparent": shown(state[1].get(signal, "x"), width),
                "allowed": entry["reason"] if entry and entry["action"] == "differ" else None,
            }
    for gate, since in low_since.items():
        low_edges[gate] = low_edges.get(gate, 0) + cycles - since
    handle_real.close()
    handle_transparent.close()
    if cycles == 0:
        raise CheckFailed(f"{run}: no clk cycle in the VCD")
    return cycles


def load_table(work):
    try:
        table = json.loads((work / "registers.json").read_text())
        runs = [line.split(None, 1)[0] for line in (work / "runs.txt").read_text().splitlines() if line.strip()]
    except (OSError, ValueError) as error:
        raise CheckFailed(f"prepare first: {error}")
    if not table["registers"]:
        raise CheckFailed("zero registers to compare")
    if not runs:
        raise CheckFailed("zero runs to compare")
    return table, runs


def judge(args):
    work = Path(args.work)
    table, _ = load_table(work)
    allowed = read_allowed(table["allowed"])
    folder = work / args.run
    result = {"problems": [], "unreadable": None, "cycles": 0, "differences": {}, "low_edges": {}}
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
        result["cycles"] = compare_run(work, args.run, table, allowed, result["differences"], result["low_edges"])
    except CheckFailed as error:
        result["unreadable"] = str(error)
    (folder / "result.json").write_text(json.dumps(result, indent=1))

    # The VCDs are large, so they stay only when they show a difference that fails
    failing = [name for name, found in result["differences"].items() if not found["allowed"]]
    if not failing and not result["unreadable"]:
        for build in BUILDS:
            (folder / f"{build}.vcd").unlink(missing_ok=True)
    print(f"gating-check: {args.run}: {result['cycles']} cycles, {len(failing)} registers differ")


def summary(args):
    work = Path(args.work)
    table, runs = load_table(work)
    runs = args.runs or runs
    problems = []
    unreadable = []
    differences = {}
    low_edges = collections.Counter()
    cycles = 0
    share_run = None
    for run in runs:
        try:
            result = json.loads((work / run / "result.json").read_text())
        except (OSError, ValueError) as error:
            unreadable.append(f"{run} was not judged: {error}")
            continue
        problems += result["problems"]
        if result["unreadable"]:
            unreadable.append(result["unreadable"])
        cycles += result["cycles"]
        low_edges.update(result["low_edges"])
        if run == args.share_run and result["cycles"]:
            share_run = result
        for name, found in result["differences"].items():
            differences.setdefault(name, found)

    failing = sorted(((name, found) for name, found in differences.items() if not found["allowed"]),
                     key=lambda item: (runs.index(item[1]["run"]), item[1]["time_ps"], item[0]))
    for name, found in failing[:args.show]:
        print(f"gating-check: {name} differs in {found['run']} at clk cycle {found['cycle']} "
              f"({found['time_ps'] / 1000:.3f} ns): real gates {found['real']}, transparent {found['transparent']}")
    if len(failing) > args.show:
        print(f"gating-check: {len(failing) - args.show} more registers differ")
    for name, found in sorted(differences.items()):
        if found["allowed"]:
            print(f"gating-check: {name} differs as allowed ({found['allowed']}), "
                  f"first in {found['run']} at clk cycle {found['cycle']}")
    for problem in problems + unreadable:
        print(f"gating-check: FAIL {problem}")
    if table["kept"]:
        print(f"gating-check: {len(table['kept'])} of {len(table['gates'])} clock gates kept real by the allowed list")

    # A gate whose enable was never low was not put to the test, which is reported but does not fail
    tested = [gate for gate in sorted(table["gates"]) if gate not in table["kept"]]
    idle = [gate for gate in tested if low_edges[gate] == 0]

    # Open share: the clk edges that sampled the enable high, over all runs and in the share run alone
    width = dict(table["registers"])
    with open(work / "gates.tsv", "w") as handle:
        handle.write("gate\tregisters\tflop bits\tkept\tedges with the enable low\topen in all runs"
                     f"\topen in {args.share_run if share_run else 'no share run'}\n")
        for gate in sorted(table["gates"]):
            names = table["gates"][gate]
            open_all = f"{1 - low_edges[gate] / cycles:.2%}" if cycles else ""
            open_share = f"{1 - share_run['low_edges'].get(gate, 0) / share_run['cycles']:.2%}" if share_run else ""
            handle.write(f"{gate}\t{len(names)}\t{sum(width[name] for name in names)}\t{int(gate in table['kept'])}"
                         f"\t{low_edges[gate]}\t{open_all}\t{open_share}\n")
    print(f"gating-check: {len(tested) - len(idle)} of {len(tested)} transparent gates had their enable low "
          f"on at least one clk edge (see {work / 'gates.tsv'})")
    for gate in idle:
        print(f"gating-check: the enable of {gate} was never low, so its gate went untested")
    print(f"gating-check: {len(table['registers'])} registers compared over {cycles} cycles in {len(runs)} runs, "
          f"{len(failing)} differ")

    # A broken gate may fail the bench as well, but both VCDs of every run must still have been read
    if args.expect_difference:
        if unreadable or not failing:
            raise CheckFailed("the broken gate was not found")
        print("gating-check: the broken gate is found, as expected")
        return
    if failing or problems or unreadable:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps_parser = parser.add_subparsers(dest="step", required=True)
    step = steps_parser.add_parser("prepare", help="registers, probe and file lists")
    step.add_argument("--rtl", default=str(ROOT / "rtl"))
    step.add_argument("--design", default=str(ROOT / "design.json"))
    step.add_argument("--work", required=True)
    step.add_argument("--allowed", default=str(ROOT / "tests/gating/allowed.txt"))
    step.add_argument("--model", action="append", default=[], help="a model of a kit cell that the RTL instantiates")
    step.add_argument("--variant", choices=sorted(VARIANTS), help="a copy of the RTL with a new gate, good or broken")
    step.add_argument("--lanes", type=int, choices=[2, 4], help="the lane count of inc (the design's default if left out)")
    step.add_argument("--runs", nargs="*", help="bench runs by name (all by default)")
    step = steps_parser.add_parser("judge", help="one run's two builds")
    step.add_argument("--work", required=True)
    step.add_argument("--run", required=True)
    step = steps_parser.add_parser("summary", help="every run, and the verdict")
    step.add_argument("--work", required=True)
    step.add_argument("--runs", nargs="*", help="the runs to take (those that prepare chose by default)")
    step.add_argument("--share-run", default="test=workload", help="the run whose open share gates.tsv gives")
    step.add_argument("--show", type=int, default=10, help="differing registers printed")
    step.add_argument("--expect-difference", action="store_true")
    args = parser.parse_args()
    try:
        {"prepare": prepare, "judge": judge, "summary": summary}[args.step](args)
    except CheckFailed as error:
        sys.exit(f"gating-check: FAIL {error}")


if __name__ == "__main__":
    main()
