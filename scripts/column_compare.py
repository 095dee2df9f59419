#!/usr/bin/env python3
"""Results of the column: each copy's slack against the block's in both modes, the exceptions and constraint checks
of every session, and the models' port arcs and reset bounds against flat timing."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"column_compare: {message}")


def read_table(path, empty=False):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"{path}: {error}")
    if not rows and not empty:
        fail(f"{path} holds no row")
    return rows


def signoff_figures(path):
    """Worst setup and hold, in ps, from a sign-off record or from the report.json of a sign-off run."""
    try:
        text = Path(path).read_text()
        figures = json.loads(text).get("figures", {}) if path.endswith(".json") else None
    except (OSError, ValueError) as error:
        fail(f"sign-off record: {error}")
    found = {}
    for key in ("setup_slack_ns", "hold_slack_ns"):
        if figures is not None:
            if not isinstance(figures.get(key), (int, float)):
                fail(f"{path} gives no {key}")
            found[key] = figures[key] * 1000
            continue
        match = re.search(rf"\b{key}=(-?[0-9.]+)", text)
        if not match:
            fail(f"{path} gives no {key}")
        found[key] = float(match.group(1)) * 1000
    return found


def slack_of(run_dir, run):
    table = {}
    for row in read_table(run_dir / run / "slack.tsv"):
        table[(row["copy"], row["check"])] = (float(row["slack_ps"]), row["endpoint"])
    return table


def exception_lines(run_dir, run):
    # Shift mode has no exception, so only its header may stand there.
    rows = read_table(run_dir / run / "exceptions.txt", empty=run.startswith("shift_"))
    for row in rows:
        if row["result"] not in ("matched", "UNMATCHED"):
            fail(f"{run}/exceptions.txt: unparsed row {row}")
    return rows


def check_setup_lines(run_dir, run):
    path = run_dir / run / "check_setup.txt"
    if not path.exists():
        fail(f"{path} is missing")
    return [line for line in path.read_text().splitlines() if line.startswith("Warning")]


def reset_bounds(run_dir, run):
    table = {}
    for row in read_table(run_dir / run / "resets.tsv"):
        table[(row["copy"], row["port"])] = float(row["slack_ps"])
    return table


def copies_against_block(flat, block, copy_limit, mode, failures):
    """Rows of each copy's worst setup at SS and hold at FF against the block alone, and the failures."""
    copies = sorted({copy for copy, _ in flat["SS"]}, key=lambda name: int(name.rsplit("_", 1)[1]))
    rows = []
    for copy in copies:
        row = [copy]
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            if (copy, check) not in flat[corner]:
                fail(f"no {check} at {corner} for {copy} in {mode} mode")
            value = flat[corner][(copy, check)][0]
            alone = block[corner][("block", check)][0]
            row += [value, value - alone]
            if abs(value - alone) > copy_limit:
                failures.append(f"{copy} {check} at {corner} in {mode} mode is {value - alone:+.2f} ps from the "
                                f"block alone")
        row += [flat["SS"][(copy, "hold")][0], flat["FF"][(copy, "setup")][0]]
        rows.append(row)
    return copies, rows


def port_arcs(run_dir, run):
    table = {}
    for row in read_table(run_dir / run / "port_arcs.tsv"):
        table[(row["copy"], row["arc"], row["port"], row["clock"])] = float(row["value_ps"])
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run-dir", required=True, type=Path)
    parser.add_argument("--signoff", required=True, help="sign-off record with the block's figures")
    parser.add_argument("--copy-limit", type=float, default=0.5, help="ps a copy may differ from the block")
    parser.add_argument("--limit", type=float, default=10.0, help="ps a model's arc may differ from flat timing")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    signoff = signoff_figures(args.signoff)

    # Copies against the block alone (same extraction) and against sign-off
    block = {corner: slack_of(args.run_dir, f"block_{corner}") for corner in ("SS", "FF")}
    flat = {corner: slack_of(args.run_dir, f"flat_{corner}") for corner in ("SS", "FF")}
    copies, rows = copies_against_block(flat, block, args.copy_limit, "function", failures)
    lines.append("copy\tsetup_SS\tminus_block\tminus_signoff\thold_FF\tminus_block\tminus_signoff\t"
                 "hold_SS\tsetup_FF")
    for copy, setup, setup_gap, hold, hold_gap, hold_slow, setup_fast in rows:
        lines.append("\t".join([copy, f"{setup:.2f}", f"{setup_gap:+.2f}",
                                f"{setup - signoff['setup_slack_ns']:+.2f}", f"{hold:.2f}", f"{hold_gap:+.2f}",
                                f"{hold - signoff['hold_slack_ns']:+.2f}", f"{hold_slow:.2f}", f"{setup_fast:.2f}"]))
    lines.append("block\t" + "\t".join([
        f"{block['SS'][('block', 'setup')][0]:.2f}", "", f"{block['SS'][('block', 'setup')][0] - signoff['setup_slack_ns']:+.2f}",
        f"{block['FF'][('block', 'hold')][0]:.2f}", "", f"{block['FF'][('block', 'hold')][0] - signoff['hold_slack_ns']:+.2f}",
        f"{block['SS'][('block', 'hold')][0]:.2f}", f"{block['FF'][('block', 'setup')][0]:.2f}"]))
    lines.append(f"sign-off\t{signoff['setup_slack_ns']:.1f}\t\t\t{signoff['hold_slack_ns']:.1f}")
    lines.append("")

    # Scan shift: copies against the block alone in shift mode
    shift_block = {corner: slack_of(args.run_dir, f"shift_block_{corner}") for corner in ("SS", "FF")}
    shift_flat = {corner: slack_of(args.run_dir, f"shift_flat_{corner}") for corner in ("SS", "FF")}
    shift_copies, rows = copies_against_block(shift_flat, shift_block, args.copy_limit, "shift", failures)
    if shift_copies != copies:
        failures.append(f"shift mode has the copies {shift_copies}, function mode {copies}")
    lines.append("shift\tsetup_SS\tminus_block\thold_FF\tminus_block\thold_SS\tsetup_FF")
    for copy, setup, setup_gap, hold, hold_gap, hold_slow, setup_fast in rows:
        lines.append("\t".join([copy, f"{setup:.2f}", f"{setup_gap:+.2f}", f"{hold:.2f}", f"{hold_gap:+.2f}",
                                f"{hold_slow:.2f}", f"{setup_fast:.2f}"]))
    lines.append("\t".join(["block", f"{shift_block['SS'][('block', 'setup')][0]:.2f}", "",
                            f"{shift_block['FF'][('block', 'hold')][0]:.2f}", "",
                            f"{shift_block['SS'][('block', 'hold')][0]:.2f}",
                            f"{shift_block['FF'][('block', 'setup')][0]:.2f}"]))
    lines.append("")

    # Exceptions and constraint checks
    runs = sorted(path.name for path in args.run_dir.iterdir() if (path / "exceptions.txt").exists())
    for run in runs:
        rows = exception_lines(args.run_dir, run)
        unmatched = [row for row in rows if row["result"] != "matched"]
        lines.append(f"{run}: {len(rows) - len(unmatched)} of {len(rows)} exceptions matched")
        for row in unmatched:
            failures.append(f"{run}: unmatched in {row['where']}: {row['command']}")
        for warning in check_setup_lines(args.run_dir, run):
            lines.append(f"{run}: check_setup: {warning}")
    lines.append("")

    # Reset bounds through the models against flat timing, and the block alone
    for corner in ("SS", "FF"):
        flat_resets = reset_bounds(args.run_dir, f"flat_{corner}")
        model_resets = reset_bounds(args.run_dir, f"model_{corner}")
        alone = reset_bounds(args.run_dir, f"block_{corner}")
        for key in sorted(set(flat_resets) ^ set(model_resets)):
            failures.append(f"{corner}: reset bound on {' '.join(key)} only in "
                            f"{'flat' if key in flat_resets else 'model'} timing")
        for port in ("rst_n", "hresetn"):
            keys = [key for key in sorted(set(flat_resets) & set(model_resets)) if key[1] == port]
            if not keys:
                failures.append(f"{corner}: no reset bound on {port}")
                continue
            gaps = [model_resets[key] - flat_resets[key] for key in keys]
            for key, gap in zip(keys, gaps):
                if abs(gap) > args.limit:
                    failures.append(f"{corner}: reset bound on {' '.join(key)} is {model_resets[key]:.2f} ps "
                                    f"through the model, {flat_resets[key]:.2f} ps flat")
            lines.append(f"{corner}: {port} bound in {len(keys)} copies, flat {min(flat_resets[key] for key in keys):.2f}"
                         f" to {max(flat_resets[key] for key in keys):.2f} ps (block alone "
                         f"{alone[('block', port)]:.2f}), model less flat {min(gaps):+.2f} to {max(gaps):+.2f} ps")
    lines.append("")

    # Port arcs of the models against flat timing
    for corner in ("SS", "FF"):
        flat_arcs = port_arcs(args.run_dir, f"flat_{corner}")
        model_arcs = port_arcs(args.run_dir, f"model_{corner}")
        for key in sorted(set(flat_arcs) ^ set(model_arcs)):
            side = "flat" if key in flat_arcs else "model"
            failures.append(f"{corner}: {' '.join(key)} only in {side} timing")
        largest = {}
        for key in sorted(set(flat_arcs) & set(model_arcs)):
            difference = model_arcs[key] - flat_arcs[key]
            arc = key[1]
            if arc not in largest or abs(difference) > abs(largest[arc][0]):
                largest[arc] = (difference, key)
            if abs(difference) > args.limit:
                failures.append(f"{corner}: {' '.join(key)} differs by {difference:+.2f} ps")
        shared = len(set(flat_arcs) & set(model_arcs))
        lines.append(f"{corner}: {shared} port arcs in both views")
        for arc in sorted(largest):
            difference, key = largest[arc]
            lines.append(f"{corner}: largest {arc} difference {difference:+.2f} ps, {key[2]} to {key[3]}")
        for copy in copies:
            values = [model_arcs[key] - flat_arcs[key] for key in set(flat_arcs) & set(model_arcs) if key[0] == copy]
            if not values:
                failures.append(f"{corner}: no port arc of {copy}")
                continue
            lines.append(f"{corner}: {copy} {len(values)} arcs, differences from {min(values):+.2f} "
                         f"to {max(values):+.2f} ps")
    lines.append("")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"column_compare: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-30:] if failures else lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
