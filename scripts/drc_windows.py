#!/usr/bin/env python3
"""Which of the die's DRC windows each sign-off draw checked, and how many all draws cover together."""

import argparse
import glob
import json
import os
import re
import sys

# Horizontal and vertical routing layers of the kit's GDS map (M2, M4, M6 and M3, M5, M7)
ROW_LAYERS = ((20, 0), (40, 0), (60, 0))
COLUMN_LAYERS = ((30, 0), (50, 0), (70, 0))
BOUNDARY = (235, 0)


def fail(message):
    sys.exit(f"drc_windows: {message}")


def centre(layout, cell, layers, axis):
    """Median of the layers' extents along one axis: a window keeps whole wires, so one layer alone can overhang."""
    centres = []
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        box = cell.dbbox_per_layer(index)
        if box.empty():
            continue
        centres.append((box.left + box.right) / 2 if axis == "x" else (box.bottom + box.top) / 2)
    if not centres:
        return None
    return sorted(centres)[len(centres) // 2]


def list_draw(folder, columns, rows):
    import klayout.db as db

    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{report_path} has no drc check")
    counted = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            counted = (int(match.group(1)), int(match.group(2)))
    if counted is None:
        fail(f"{report_path} does not say how many windows the deck ran on")
    if counted[1] != columns * rows:
        fail(f"{report_path} counts {counted[1]} windows, not {columns} x {rows}")

    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if len(files) != counted[0]:
        fail(f"{folder} holds {len(files)} window layouts, the report says {counted[0]}")

    windows = []
    for path in files:
        layout = db.Layout()
        layout.read(path)
        cell = layout.top_cell()
        die = cell.dbbox_per_layer(layout.find_layer(*BOUNDARY)) if layout.find_layer(*BOUNDARY) is not None else None
        if die is None or die.empty():
            fail(f"{path} has no die boundary")
        pitch_x = die.width() / columns
        pitch_y = die.height() / rows
        x = centre(layout, cell, COLUMN_LAYERS, "x")
        y = centre(layout, cell, ROW_LAYERS, "y")
        if x is None or y is None:
            fail(f"{path} has no routing to place it by")
        column = int((x - die.left) // pitch_x)
        row = int((y - die.bottom) // pitch_y)
        offset_x = x - die.left - (column + 0.5) * pitch_x
        offset_y = y - die.bottom - (row + 0.5) * pitch_y
        # A window at the die's corner holds little routing, so its centre can sit 3 um off
        if abs(offset_x) > 0.4 * pitch_x or abs(offset_y) > 0.4 * pitch_y:
            fail(f"{path} is centred {offset_x:.2f}, {offset_y:.2f} um off window {column},{row}: ambiguous")
        windows.append((column, row))
    if len(set(windows)) != len(windows):
        fail(f"{folder} maps two window layouts to the same window")

    figures = drc.get("figures", {})
    markers = figures.get("drc_violations", {}).get("value")
    if markers is None:
        fail(f"{report_path} has no drc_violations figure")
    return {"status": drc.get("status"), "markers": markers, "windows": sorted(windows)}


def macro_share(windows, def_file, lef_files, columns, rows):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    die = None
    boxes = []
    units = None
    with open(def_file, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [float(words[index]) / units for index in (2, 3, 6, 7)]
            elif len(words) > 8 and words[0] == "-" and words[2] in sizes and "FIXED" in words:
                at = words.index("FIXED")
                x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
                width, height = sizes[words[2]]
                if words[at + 5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((x, y, x + width, y + height))
            elif words[:1] == ["PINS"]:
                break
    if die is None or not boxes:
        fail(f"{def_file} gives no die area or no placed macro of the LEFs given")
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    kinds = {"inside": 0, "partly": 0, "clear": 0}
    for column, row in windows:
        left, bottom = die[0] + column * pitch_x, die[1] + row * pitch_y
        right, top = left + pitch_x, bottom + pitch_y
        if any(x0 <= left and y0 <= bottom and right <= x1 and top <= y1 for x0, y0, x1, y1 in boxes):
            kinds["inside"] += 1
        elif any(x0 < right and y0 < top and left < x1 and bottom < y1 for x0, y0, x1, y1 in boxes):
            kinds["partly"] += 1
        else:
            kinds["clear"] += 1
    return kinds


def read_left(path, columns, rows):
    """The windows of a file as --write-left writes it: a first line that counts them, then column,row lines."""
    left = set()
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+),(\d+)", line.strip())
        if not match:
            fail(f"{path}:{number}: cannot read {line!r}")
        window = (int(match.group(1)), int(match.group(2)))
        if window[0] >= columns or window[1] >= rows or window in left:
            fail(f"{path}:{number}: window {line} is outside the die or listed twice")
        left.add(window)
    count = re.search(r"the (\d+) of the die's (\d+) DRC windows", lines[0], re.IGNORECASE)
    if not count or int(count.group(1)) != len(left) or int(count.group(2)) != columns * rows:
        fail(f"{path} lists {len(left)} windows, which its first line does not give")
    return left


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--columns", type=int, default=25)
    parser.add_argument("--rows", type=int, default=17)
    sub = parser.add_subparsers(dest="command", required=True)
    listing = sub.add_parser("list", help="write the windows of one draw")
    listing.add_argument("folder")
    listing.add_argument("--draw", required=True, help="name of the draw, such as its seed")
    listing.add_argument("--output", required=True)
    cover = sub.add_parser("cover", help="count what the listed draws cover together")
    cover.add_argument("lists", nargs="+")
    cover.add_argument("--def", dest="def_file", help="routed DEF, to tell which windows left lie over the SRAMs")
    cover.add_argument("--lef", action="append", default=[], help="LEF of a macro that the DEF places")
    cover.add_argument("--left", help="windows that earlier draws left, in the form that --write-left writes; "
                                      "every other window counts as covered before the lists")
    cover.add_argument("--write-left", help="write the windows still not covered to this file")
    args = parser.parse_args()

    if args.command == "list":
        result = list_draw(args.folder, args.columns, args.rows)
        result["draw"] = args.draw
        with open(args.output + ".new", "w", encoding="utf-8") as handle:
            json.dump(result, handle)
        os.replace(args.output + ".new", args.output)
        print(f"drc_windows: draw {args.draw}: {len(result['windows'])} windows, {result['markers']} markers, "
              f"{result['status']}")
        return

    total = args.columns * args.rows
    every = {(column, row) for column in range(args.columns) for row in range(args.rows)}
    seen = set()
    drawn = []
    if args.left:
        seen = every - read_left(args.left, args.columns, args.rows)
        print(f"drc_windows: {len(seen)} of {total} windows covered before, as {args.left} gives")
    print(f"{'draw':>8} {'windows':>8} {'new':>5} {'covered':>8} {'markers':>8}  drc")
    for path in args.lists:
        try:
            with open(path, encoding="utf-8") as handle:
                draw = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        windows = {tuple(window) for window in draw["windows"]}
        drawn.append(str(draw["draw"]))
        new = windows - seen
        seen |= windows
        print(f"{draw['draw']:>8} {len(windows):>8} {len(new):>5} {len(seen):>8} {draw['markers']:>8}  {draw['status']}")
    missing = sorted(every - seen)
    if args.write_left:
        with open(args.write_left + ".new", "w", encoding="utf-8") as handle:
            handle.write(f"# Generated by scripts/drc_windows.py cover: the {len(missing)} of the die's {total} DRC windows\n"
                         f"# that no draw listed below has checked, as column,row from the lower left.\n"
                         f"# Earlier windows file: {args.left or 'none'}\n"
                         f"# Draws: {' '.join(drawn)}\n")
            for column, row in missing:
                handle.write(f"{column},{row}\n")
        os.replace(args.write_left + ".new", args.write_left)
    print(f"drc_windows: {len(seen)} of {total} windows covered")
    if missing:
        print("drc_windows: not covered: " + " ".join(f"{column},{row}" for column, row in missing))
        if args.def_file:
            kinds = macro_share(missing, args.def_file, args.lef, args.columns, args.rows)
            print(f"drc_windows: of those, {kinds['inside']} lie wholly over an SRAM, {kinds['partly']} partly, "
                  f"{kinds['clear']} clear of them")
        sys.exit(1)


if __name__ == "__main__":
    main()
