#!/usr/bin/env python3
"""Holds each level's sign-off configuration to the level's own settings in flow/levels."""

import argparse
import subprocess
import sys
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


def core_path(level_file):
    script = f'source {{{level_file}}}\nputs "core_path\\t$core_path"\n'
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{level_file}: {error}")
    if result.returncode != 0 or result.stderr.strip():
        raise Unreadable(f"{level_file}: {result.stderr.strip()}")
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        if name == "core_path":
            return value
    raise Unreadable(f"{level_file}: no core_path")


def check_level(root, level, failures):
    level_file = f"flow/levels/{level}.tcl"
    config_file = root / "signoff" / f"{level}.toml"
    path = core_path(root / level_file)
    try:
        config = tomllib.loads(config_file.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{config_file}: {error}")

    # Table names under the core take [vars] core, which is the instance path with its separator
    wanted = f"{path}." if path else ""
    core = config.get("vars", {}).get("core")
    if core != wanted:
        failures.append(f"{level}: [vars] core is {core!r}, the level's core_path {path!r} gives {wanted!r}")
    if "signoff/core.toml" not in config.get("include", []):
        failures.append(f"{level}: the configuration does not include signoff/core.toml")

    # The constraints take core_path from the level's file, so it comes first in every mode
    modes = config.get("mode", [])
    if not modes:
        failures.append(f"{level}: no [[mode]]")
    for mode in modes:
        sdc = mode.get("sdc", [])
        if not sdc or sdc[0] != level_file:
            failures.append(f"{level}: mode {mode.get('name')} reads {sdc[:1]} first, not {level_file}")

    # The flow writes each level's files under its own folder, named after its top
    folder = "build" if level == "inc" else f"build/{level}"
    expected = {"synth": f"{folder}/synth/{level}.v", "def": f"{folder}/route/{level}_final.def",
                "gds": f"{folder}/route/{level}_final.gds"}
    files = config.get("files", {})
    for key, value in expected.items():
        if files.get(key) != value:
            failures.append(f"{level}: [files] {key} is {files.get(key)!r}, the flow writes {value!r}")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="the project's root")
    args = parser.parse_args()
    root = Path(args.root)

    levels = sorted(path.stem for path in (root / "flow" / "levels").glob("*.tcl"))
    if not levels:
        print(f"check_levels: FAIL no level files in {root / 'flow' / 'levels'}")
        return 1
    failures = []
    notes = []
    try:
        for level in levels:
            path = check_level(root, level, failures)
            notes.append(f"{level} (core {path or 'at the top'})")
    except Unreadable as error:
        print(f"check_levels: FAIL cannot read {error}")
        return 1
    for failure in failures:
        print(f"check_levels: FAIL {failure}")
    if failures:
        return 1
    print(f"check_levels: {', '.join(notes)} agree with their sign-off configurations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
