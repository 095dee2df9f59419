#!/usr/bin/env python3
"""Scan shift check: traces every chain of a gate netlist, then judges a shift simulation of all of them."""

# The simulator runs between the two steps, so that its commands stay with the make rules. prepare writes
# the bench's include and file list, and judge reads the bench's log.
#
# To see it fail, give it a copy of the netlist with a broken chain. Feeding one flop's SI from the flop two
# places back fails the trace, and tying one flop's SE low fails only the simulation, on that flop's chain.

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatelevel  # noqa: E402

BUFFERS = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTERS = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDFHx")
LOCKUP = re.compile(r"^DLLx")
ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.sv", ROOT / "tb/models/fakeram_256x64.sv"]


class CheckFailed(Exception):
    pass


def read_chains(path):
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckFailed(f"chains: {error}")
    for line in lines:
        match = re.match(r"chain (\d+) length (\d+): (.*)$", line)
        if not match:
            raise CheckFailed(f"chains: cannot read '{line[:80]}'")
        number, length, members = int(match.group(1)), int(match.group(2)), match.group(3)
        names = [gatelevel.plain(braced or bare) for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", members)]
        chains[number] = {"length": length, "members": names}
    if not chains:
        raise CheckFailed(f"chains: {path} lists no chain")
    return chains


class Tracer:
    """Walks a net back through buffers and inverters to the chain element or port that drives it."""

    def __init__(self, netlist):
        self.netlist = netlist
        _, _, outputs = gatelevel.read_kit()
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            base = gatelevel.base_name(cell)
            for pin, net in pins.items():
                if base in outputs and pin in outputs[base]:
                    self.drivers[net] = (name, cell, pin)

    def source(self, net):
        """(driving chain element or port, inversions on the way, buffers and inverters passed)."""
        inversions = 0
        passed = []
        for _ in range(64):
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            base_port = net.split("[")[0]
            if base_port in self.netlist.ports and self.netlist.ports[base_port][0] == "input":
                return ("port", net), inversions, passed
            if net not in self.drivers:
                return ("undriven", net), inversions, passed
            name, cell, pin = self.drivers[net]
            if BUFFERS.match(cell) or INVERTERS.match(cell):
                inversions += 1 if INVERTERS.match(cell) else 0
                passed.append(name)
                net = self.netlist.instances[name][1].get("A", "")
                continue
            return ("instance", name), inversions, passed
        raise CheckFailed(f"trace: over 64 buffers in a row behind {net}")


def trace_chain(number, chain, netlist, tracer):
    """Checks the chain's order in the netlist against the list and returns its flop count and parity."""
    problems = []
    members = chain["members"]
    flops = 0
    parity = 0
    expected_source = ("port", f"scan_in[{number}]")
    for member in members:
        if member not in netlist.instances:
            raise CheckFailed(f"chain {number}: {member} is not in the netlist")
        cell, pins = netlist.instances[member]
        if SCAN_FLOP.match(cell):
            data_pin, inverting = "SI", 1
            flops += 1
        elif LOCKUP.match(cell):
            data_pin, inverting = "D", 0
        else:
            raise CheckFailed(f"chain {number}: {member} is a {cell}, neither a scan flop nor a lockup latch")
        source, inversions, _ = tracer.source(pins.get(data_pin, ""))
        if source != expected_source:
            problems.append(f"chain {number}: {member}.{data_pin} is fed by {source[0]} {source[1]}, "
                            f"the list gives {expected_source[1]}")
        parity ^= (inversions + inverting) & 1
        expected_source = ("instance", member)

    port = f"scan_out[{number}]"
    source, inversions, _ = tracer.source(port)
    if source != expected_source:
        problems.append(f"chain {number}: {port} is fed by {source[0]} {source[1]}, the list ends with {expected_source[1]}")
    parity ^= inversions & 1
    if flops != chain["length"]:
        problems.append(f"chain {number}: {flops} scan flops, the list gives length {chain['length']}")
    return flops, parity, problems


def prepare(args):
    chains = read_chains(args.chains)
    design = gatelevel.Design(args.design)
    netlist = gatelevel.Netlist(args.netlist)
    design.check_netlist(netlist)
    tracer = Tracer(netlist)
    expected = list(range(len(chains)))
    if sorted(chains) != expected or "scan_in" not in netlist.ports or netlist.ports["scan_in"][1] != len(chains):
        raise CheckFailed(f"chains: the list numbers {sorted(chains)}, the netlist has "
                          f"{netlist.ports.get('scan_in', (None, 0))[1]} scan inputs")

    lengths, parities, problems = [], [], []
    on_chains = set()
    for number in expected:
        flops, parity, found = trace_chain(number, chains[number], netlist, tracer)
        lengths.append(flops)
        parities.append(parity)
        problems += found
        on_chains.update(chains[number]["members"])

    # Every scan flop of the netlist sits on a chain
    stray = sorted(name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell) and name not in on_chains)
    if stray:
        problems.append(f"chains: {len(stray)} scan flops are on no chain, such as {stray[:3]}")
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chains: lengths run from {min(lengths)} to {max(lengths)}, more than one apart")
    for problem in problems[:40]:
        print(f"scan_shift: FAIL {problem}")
    if problems:
        raise CheckFailed(f"{len(problems)} faults in the chains' structure")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    models = gatelevel.write_cell_models(netlist, work / "cells")
    # Each chain gets its own pattern, and the shift runs until every chain has passed its whole length twice
    cycles = 2 * max(lengths) + 16
    include = [f"localparam int CHAINS = {len(expected)};",
               f"localparam int CYCLES = {cycles};",
               f"localparam real PERIOD_NS = {args.period_ns};",
               f"localparam real INPUT_DELAY_NS = {args.input_delay_ns};",
               f"localparam real OUTPUT_DELAY_NS = {args.output_delay_ns};",
               f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
               f"localparam bit PARITY [CHAINS] = '{{{', '.join(map(str, parities))}}};",
               f"localparam int SEED = {args.seed};"]
    (work / "scan_chains.svh").write_text("\n".join(include) + "\n")
    sources = models + [str(path) for path in SRAM_MODELS] + [os.path.abspath(args.netlist), str(BENCH)]
    options = [f"+incdir+{os.path.abspath(work)}"] + design.options()
    (work / "files.f").write_text("\n".join(options + sources) + "\n")
    (work / "expected.json").write_text(json.dumps({"netlist": args.netlist, "top": netlist.top, "lengths": lengths, "parities": parities,
                                                    "cycles": cycles, "period_ns": args.period_ns}, indent=1) + "\n")
    for number in expected:
        print(f"scan_shift: chain {number} traced, {lengths[number]} flops, "
              f"{sum(1 for name in chains[number]['members'] if LOCKUP.match(netlist.instances[name][0]))} lockup latches, "
              f"{'inverting' if parities[number] else 'not inverting'}")
    print(f"scan_shift: bench prepared in {work} for {netlist.top}, {cycles} shift cycles at {args.period_ns} ns")


def judge(args):
    work = Path(args.work)
    try:
        expected = json.loads((work / "expected.json").read_text())
        log = Path(args.log).read_text(errors="replace")
    except (OSError, ValueError) as error:
        raise CheckFailed(f"judge: {error}")
    problems = []
    if args.status != 0:
        problems.append(f"the simulation ended with exit status {args.status}")

    results = {}
    for match in re.finditer(r"^scan_shift: chain (\d+) length (\d+) parity (\d) checked (\d+) mismatches (\d+) unknown (\d+)$",
                             log, re.M):
        number, length, parity, checked, mismatches, unknown = map(int, match.groups())
        results[number] = (length, parity, checked, mismatches, unknown)
    for number, length in enumerate(expected["lengths"]):
        if number not in results:
            problems.append(f"chain {number}: no result in the log")
            continue
        got_length, parity, checked, mismatches, unknown = results[number]
        wanted_checks = expected["cycles"] - length
        if got_length != length or parity != expected["parities"][number]:
            problems.append(f"chain {number}: the bench ran length {got_length} parity {parity}, the trace gave {length} {expected['parities'][number]}")
        if checked != wanted_checks:
            problems.append(f"chain {number}: {checked} bits checked, {wanted_checks} expected")
        if mismatches or unknown:
            problems.append(f"chain {number}: {mismatches} wrong and {unknown} unknown bits of {checked} at scan_out")
        print(f"scan_shift: chain {number}: {length} flops, {checked} bits checked, {mismatches} wrong, {unknown} unknown")
    ran = re.search(r"^scan_shift: top (\w+)$", log, re.M)
    if not ran or ran.group(1) != expected["top"]:
        problems.append(f"the bench ran {ran.group(1) if ran else 'no named top'}, not {expected['top']}")
    if not re.search(r"^SCAN SHIFT PASS$", log, re.M):
        problems.append("the bench did not print SCAN SHIFT PASS")

    for line in re.findall(r"^scan_shift: chain \d+ .*(?:expected|arrived).*$", log, re.M)[:10]:
        print(line)
    for problem in problems:
        print(f"scan_shift: FAIL {problem}")
    if problems:
        raise CheckFailed(f"{len(problems)} faults in the shift of {expected['netlist']} ({args.run})")
    print(f"scan_shift: PASS {len(results)} chains of {expected['netlist']} shift at {expected['period_ns']} ns ({args.run})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--design", default=str(ROOT / "design.json"), help="the level's design file, whose top the bench takes")
    step.add_argument("--work", required=True)
    step.add_argument("--period-ns", type=float, default=10.0)
    step.add_argument("--input-delay-ns", type=float, default=1.25, help="scan_in changes this long after the clock edge")
    step.add_argument("--output-delay-ns", type=float, default=1.25, help="scan_out is sampled this long before the edge")
    step.add_argument("--seed", type=int, default=1)
    step = steps.add_parser("judge")
    step.add_argument("--work", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    step.add_argument("--run", default="zero delay", help="what the simulation was, for the messages")
    args = parser.parse_args()
    try:
        prepare(args) if args.step == "prepare" else judge(args)
    except (CheckFailed, gatelevel.NetlistError) as error:
        sys.exit(f"scan_shift: FAIL {error}")


if __name__ == "__main__":
    main()
