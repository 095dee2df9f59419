#!/usr/bin/env python3
"""Four-state reset check of the RTL or a gate netlist, in two steps around the simulator."""

# To see it fail, force an X on a control output in a copy of the netlist, such as 1'bx on the input of the
# buffer that drives hresp. That output is then unknown on every hclk edge the bench checks.

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatelevel  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/xcheck/xcheck_tb.sv"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]
CONTROL_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "hreadyout", "hresp"]


class CheckFailed(Exception):
    pass


def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    level = gatelevel.Design(args.design)
    if args.netlist:
        netlist = gatelevel.Netlist(args.netlist)
        level.check_netlist(netlist)
        missing = [port for port in CONTROL_OUTPUTS if netlist.ports.get(port, ("",))[0] != "output"]
        if missing:
            raise CheckFailed(f"{args.netlist} has no output {', '.join(missing)}")
        design = [os.path.abspath(args.netlist)]
        models = gatelevel.write_cell_models(netlist, work / "cells")
        subject = args.netlist
    else:
        design = [str(ROOT / name) for name in level.files]
        # The wrappers instantiate kit cells, which need the kit's models here too
        used = set()
        for name in design:
            try:
                used.update(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b", Path(name).read_text()))
            except OSError as error:
                raise CheckFailed(f"RTL: {error}")
        models = gatelevel.write_cell_models(None, work / "cells", used) if used else []
        subject = f"the RTL of {level.top}"
    sources = models + [str(path) for path in SRAM_MODELS] + design + [str(BENCH)]
    (work / "files.f").write_text("\n".join(level.options() + sources) + "\n")
    (work / "subject.txt").write_text(subject + "\n")
    (work / "top.txt").write_text(level.top + "\n")
    print(f"xcheck: bench prepared in {work} for {subject}")


def judge(args):
    work = Path(args.work)
    try:
        subject = (work / "subject.txt").read_text().strip()
        top = (work / "top.txt").read_text().strip()
        log = Path(args.log).read_text(errors="replace")
    except OSError as error:
        raise CheckFailed(f"judge: {error}")
    for line in re.findall(r"^xcheck: .*$", log, re.M)[:20]:
        print(line)
    problems = []
    if args.status != 0:
        problems.append(f"the simulation ended with exit status {args.status}")
    ran = re.search(r"^xcheck: top (\w+)$", log, re.M)
    if not ran or ran.group(1) != top:
        problems.append(f"the bench ran {ran.group(1) if ran else 'no named top'}, not {top}")
    counts = re.search(r"^xcheck: (\d+) clk and (\d+) hclk edges checked, (\d+) unknown control outputs$", log, re.M)
    if not counts:
        problems.append("the bench printed no count of checked edges")
    elif int(counts.group(1)) == 0 or int(counts.group(2)) == 0 or int(counts.group(3)) != 0:
        problems.append(f"{counts.group(3)} unknown control outputs on {counts.group(1)} clk and {counts.group(2)} hclk edges")
    if not re.search(r"^XCHECK PASS$", log, re.M):
        problems.append("the bench did not print XCHECK PASS")
    if problems:
        raise CheckFailed(f"{subject}: {'; '.join(problems)}")
    print(f"xcheck: PASS {subject}: no control output unknown after reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--work", required=True)
    step.add_argument("--design", default=str(ROOT / "design.json"), help="the level's design file, whose top the bench takes")
    subject = step.add_mutually_exclusive_group(required=True)
    subject.add_argument("--netlist")
    subject.add_argument("--rtl", action="store_true")
    step = steps.add_parser("judge")
    step.add_argument("--work", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    try:
        prepare(args) if args.step == "prepare" else judge(args)
    except (CheckFailed, gatelevel.NetlistError) as error:
        sys.exit(f"xcheck: FAIL {error}")


if __name__ == "__main__":
    main()
