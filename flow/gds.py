#!/usr/bin/env python3
"""Merge the final DEF with the kit's cell layouts into one GDS, with the platform's layer map."""

import argparse
import re
import subprocess
import sys

import klayout.db as db


def read_settings(path, names):
    """Each named variable of the Tcl settings as a list of its words."""
    script = f"source {{{path}}}\n" + "".join(f'foreach item ${name} {{ puts "{name}\\t$item" }}\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0 or result.stderr.strip():
        sys.exit(f"gds: settings {path}: {result.stderr.strip()}")
    settings = {name: [] for name in names}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name].append(value)
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings, ["klayout_tech", "tech_lef", "cell_lefs", "macro_lefs", "cell_gds", "gds_allow_empty"])

    # The technology file's LEF paths count from the DEF's folder, so the LEFs are given in full here.
    tech = db.Technology()
    tech.load(settings["klayout_tech"][0])
    options = tech.load_layout_options
    options.lefdef_config.lef_files = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Cells from the LEF views are emptied and filled from the kit's layouts. Vias that the DEF made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in settings["cell_gds"]:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(settings["gds_allow_empty"][0])
    errors = 0
    empty = 0
    for cell in merged.each_cell():
        if cell.name != args.top and cell.is_empty():
            if allowed.fullmatch(cell.name):
                empty += 1
            else:
                print(f"gds: cell {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} faults, nothing written")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    merged.write(args.output, options)
    print(f"gds: {args.output} with {merged.cells()} cells, {empty} macros without layout")


if __name__ == "__main__":
    main()
