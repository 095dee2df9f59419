#!/usr/bin/env python3
"""Count the ASAP7 threshold flavours in a gate netlist and hold SLVT to its share of the cells."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Fill, taps and decaps carry no logic, and a routed netlist holds far more of them than logic cells
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def count(text):
    flavours = Counter()
    others = Counter()
    physical = 0
    for cell, _ in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if PHYSICAL.match(cell):
            physical += 1
            continue
        match = FLAVOUR.search(cell)
        if match:
            flavours[match.group(1)] += 1
        else:
            others[cell] += 1
    return flavours, others, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=0.35, help="largest SLVT share of the standard cells")
    args = parser.parse_args()

    try:
        with open(args.netlist, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"vt_share: {error}")

    flavours, others, physical = count(text)
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"vt_share: no ASAP7 standard cell in {args.netlist}")

    share = flavours["SL"] / total
    print(f"standard cells {total}: LVT {flavours['L']}, SLVT {flavours['SL']}, RVT {flavours['R']}")
    print(f"other instances: {', '.join(f'{name} {number}' for name, number in sorted(others.items())) or 'none'}")
    print(f"fill, tap and decap cells left out: {physical}")
    print(f"SLVT share {share:.1%} (limit {args.max_slvt:.0%})")
    if share > args.max_slvt:
        sys.exit(f"vt_share: SLVT share {share:.1%} is over {args.max_slvt:.0%}")


if __name__ == "__main__":
    main()
