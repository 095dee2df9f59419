#!/usr/bin/env python3
"""Run the testbench that design.json names, once for each plusargs entry, in the simulator or in Verilator."""

import argparse
import json
import os
import subprocess
import sys


def load_bench(path):
    with open(path, encoding="utf-8") as handle:
        design = json.load(handle)
    bench = design["bench"]
    sources = list(design.get("files", [])) + list(bench.get("files", []))
    includes = list(design.get("inc", [])) + list(bench.get("inc", []))
    period = design["clocks"][0]["period_ns"]
    runs = bench.get("plusargs") or [""]
    return bench["top"], sources, includes, runs, period, bench.get("timescale", "1ns/1ps")


# A run passes when the simulator exits 0, its last line is BENCH PASS and no line says BENCH FAIL.
def verdict(output, status):
    # The simulator's own closing lines begin with "- " and come after the bench's.
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if status != 0:
        return f"exit {status}"
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("engine", choices=["sim", "verilator"])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder for logs and builds")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--model", action="append", default=[], help="a model of a kit cell that the RTL instantiates")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the bench and the RTL")
    args = parser.parse_args()

    top, sources, includes, runs, period, timescale = load_bench(args.design)
    sources += args.model
    if not sources:
        sys.exit("bench: design.json names no sources")
    os.makedirs(args.out, exist_ok=True)
    include_options = [f"-I{folder}" for folder in includes] + [f"+define+{define}" for define in args.define]

    # Verilator builds once; the simulator compiles each run, with its cache kept between them.
    if args.engine == "verilator":
        build = os.path.join(args.out, "verilator")
        command = ["poppy", "verilate", "--binary", "--timing", "-j", args.threads, "--top-module", top,
                   "--timescale", timescale, "-Wno-fatal", "-Mdir", build, "-o", top] + include_options + sources
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(args.out, "verilate.log"), "w", encoding="utf-8") as handle:
            handle.write(result.stdout)
        if result.returncode != 0:
            sys.stdout.write(result.stdout[-4000:])
            sys.exit(f"bench: the Verilator build ended with {result.returncode}")

    passed = failed = 0
    for run in runs:
        plusargs = run.split() + [f"+period_ns={period}"]
        name = ",".join(word.lstrip("+") for word in run.split()) or "default"
        if args.engine == "verilator":
            command = [os.path.join(build, top), f"+verilator+seed+{args.seed}"] + plusargs
        else:
            command = ["poppy", "sim", "--threads", args.threads, "--build-threads", args.threads,
                       "--cache", os.path.join(args.out, "cache"), "--seed", args.seed, "--timescale", timescale,
                       "--top", top] + include_options + sources + plusargs
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(args.out, f"{name}.log"), "w", encoding="utf-8") as handle:
            handle.write(result.stdout)
        problem = verdict(result.stdout, result.returncode)
        if problem:
            failed += 1
            print(f"bench: {name} FAIL ({problem})")
        else:
            passed += 1
            print(f"bench: {name} pass")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
