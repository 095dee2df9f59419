#!/usr/bin/env python3
"""Lay out one eqcheck job: the reference from the RTL, a copy of the netlist and the job file, under WORK/in."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

SCAN_CELL = re.compile(r"^\s*SDF[HL]x\d", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def liberty_cells(paths):
    names = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            names.update(LIBERTY_CELL.findall(handle.read()))
    return names


def strip_outputs(text, ports):
    """Turn the named output ports of the first module into plain wires."""
    header_end = text.index(");", text.index("module ")) + 2
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(rf"(?<![\w$]){re.escape(port)}\s*,\s*|,\s*{re.escape(port)}(?![\w$])", "", header, count=1)
        if count != 1:
            sys.exit(f"prepare: port {port} is not in the netlist's module header")
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(rf"\boutput(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", body, count=1)
        if count != 1:
            sys.exit(f"prepare: no output declaration of {port} in the netlist")
    return header + body


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--hints", help="the synthesis stages folder, if there is one")
    parser.add_argument("--scan-outputs", default="scan_out")
    parser.add_argument("--budget", default="3600")
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()

    inputs = os.path.join(args.work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for stale in ("job.yaml", "report.json", "eqcheck.log"):
        if os.path.exists(os.path.join(args.work, stale)):
            os.remove(os.path.join(args.work, stale))

    with open(args.netlist, encoding="utf-8") as handle:
        netlist = handle.read()

    # Scan changes the netlist's outputs, which the RTL ties low.
    scan = bool(SCAN_CELL.search(netlist))
    removed = args.scan_outputs.split() if scan else []
    if removed:
        netlist = strip_outputs(netlist, removed)
    with open(os.path.join(inputs, "net.v"), "w", encoding="utf-8") as handle:
        handle.write(netlist)

    # Cells that no library describes must be physical ones (taps, fill), which carry no logic.
    known = liberty_cells(args.lib)
    used = {cell for cell in INSTANCE.findall(netlist) if cell not in KEYWORDS}
    modules = set(re.findall(r"^\s*module\s+([\w$]+)", netlist, re.MULTILINE))
    unknown = sorted(used - known - modules)
    physical = sorted({cell for cell in unknown if cell.startswith(PHYSICAL_ONLY)})
    logic = [cell for cell in unknown if cell not in physical]
    if logic:
        sys.exit(f"prepare: the netlist uses cells that no library describes: {', '.join(logic)}")

    # Reference from the RTL
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(args.work, "findings.txt")
    command = ["gatesyn", "ref", "--top", args.top, "-f", args.rtl_list, "-o", reference, "--findings", findings]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in removed:
        command += ["--remove-port", port]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout)
        sys.exit(f"prepare: gatesyn ref ended with {result.returncode}")

    with open(findings, encoding="utf-8") as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"

    hints = []
    if args.hints and os.path.isdir(args.hints):
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    with open(args.template, encoding="utf-8") as handle:
        job = handle.read()
    job = job.replace("@TOP@", args.top)
    job = job.replace("@LIBERTY@", quoted_list(args.lib))
    job = job.replace("hints: @HINTS@\n", f"hints: {quoted_list(hints)}\n" if hints else "")
    job = job.replace("@BUDGET@", args.budget)
    job = job.replace("@THREADS@", args.threads)
    job = job.replace("golden_x: free", f"golden_x: {golden_x}")
    if scan:
        job += "constants: {scan_en: 0}\n"
    if physical:
        job += f"ignored_cells: {quoted_list(physical)}\n"
    with open(os.path.join(args.work, "job.yaml"), "w", encoding="utf-8") as handle:
        handle.write(job)

    notes = [f"scan {'found: scan_en held at 0, ' + ', '.join(removed) + ' removed' if scan else 'not found'}"]
    if physical:
        notes.append(f"physical cells ignored: {', '.join(physical)}")
    if golden_x != "free":
        notes.append(f"the reference holds x ({', '.join(sorted(kinds & X_FINDINGS))}), so golden_x is dont_care")
    print("prepare: " + "; ".join(notes))


if __name__ == "__main__":
    main()
