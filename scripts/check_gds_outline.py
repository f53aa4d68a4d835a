#!/usr/bin/env python3
"""A level's GDS lies inside the outline that its LEF gives (MACRO ... SIZE W BY H, origin 0 0)."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    lef = Path(args.lef).read_text()
    macro = re.search(rf"^MACRO {re.escape(args.cell)}\s*$(.*?)^END {re.escape(args.cell)}", lef, re.M | re.S)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M) if macro else None
    if not size:
        print(f"FAIL  {args.lef} gives no SIZE for {args.cell}")
        return 2
    width, height = float(size.group(1)), float(size.group(2))

    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        print(f"FAIL  {args.gds} has no cell {args.cell}")
        return 2

    # compared in database units, since the outline in micrometres carries rounding
    right, top = round(width / layout.dbu), round(height / layout.dbu)
    outside = []
    for index in layout.layer_indexes():
        box = cell.bbox_per_layer(index)
        if box.empty():
            continue
        if box.left < 0 or box.bottom < 0 or box.right > right or box.top > top:
            outside.append(f"{layout.get_info(index)} {cell.dbbox_per_layer(index)}")
    for line in outside:
        print(f"      outside: {line}")
    verdict = "FAIL" if outside else "PASS"
    print(f"{verdict}  {args.cell}: every layer inside the {width:.2f} x {height:.2f} um outline "
          f"({len(outside)} layers reach past it)")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
