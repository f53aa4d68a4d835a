#!/usr/bin/env python3
"""TopMetal2 spacing of 5 um wherever a line 5 um wide or wider runs beside another for more than 50 um,
straps and rings included, on a level's layout (GDS, or DEF with its LEFs before the GDS exists)."""
# Seen to fail (tests/cases/tm2_spacing/README.rst): two 6 um lines drawn 4 um apart over 60 um.
# A line of exactly 5 um counts as wide, the stricter reading of the rule.

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

TOP_METAL2 = [(134, 0), (134, 22)]
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def load(args):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if args.layout.endswith(".def") or args.layout.endswith(".def.gz"):
        config = options.lefdef_config
        config.map_file = args.map
        config.lef_files = args.lef
        config.read_lef_with_def = False
        config.produce_fills = True
        options.lefdef_config = config
    layout.read(args.layout, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS, or DEF read with --lef and --map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", help="the kit's LEF/DEF layer map")
    parser.add_argument("--report", help="a marker database of the violations for the layout viewer")
    args = parser.parse_args()
    for path in [args.layout] + args.lef + ([args.map] if args.map else []):
        if not Path(path).is_file():
            print(f"FAIL  TopMetal2 spacing: {path} is missing")
            print("check_tm2_spacing: FAIL")
            return 1

    layout = load(args)
    top = layout.top_cell()
    if top is None:
        print(f"FAIL  TopMetal2 spacing: {args.layout} has no top cell")
        print("check_tm2_spacing: FAIL")
        return 1
    metal = db.Region()
    for layer, datatype in TOP_METAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()
    to_dbu = 1.0 / layout.dbu

    # Wide parts: what survives shrinking by half the width and growing back. The check against them runs
    # unshielded, because each wide part lies on its own line's edge, which would otherwise hide it.
    half = round(WIDE_UM / 2 * to_dbu)
    wide = metal.sized(-half).sized(half)
    found = metal.separation_check(wide, round(SPACE_UM * to_dbu), False, db.Region.Euclidian, None,
                                   round(RUN_UM * to_dbu) + 1, None, False)
    print(f"info  TopMetal2 of {top.name}: {metal.count()} shapes, {metal.area() / to_dbu ** 2:.0f} um2, "
          f"{wide.count()} parts 5 um wide or wider")
    if args.report:
        markers = rdb.ReportDatabase("TopMetal2 spacing")
        markers.top_cell_name = top.name
        category = markers.create_category("TM2 wide-line spacing")
        cell = markers.create_cell(top.name)
        for pair in found.each():
            markers.create_item(cell.rdb_id(), category.rdb_id()).add_value(pair.to_dtype(layout.dbu))
        markers.save(args.report)

    if metal.is_empty():
        print(f"PASS  TopMetal2 spacing of {top.name}: the layout has no TopMetal2")
    elif found.is_empty():
        print(f"PASS  TopMetal2 spacing of {top.name}: no line 5 um wide or wider comes closer than {SPACE_UM:g} um "
              f"to another over more than {RUN_UM:g} um")
    else:
        for number, pair in enumerate(found.each()):
            if number == 10:
                print(f"FAIL  ... and {found.count() - 10} more")
                break
            box = pair.bbox()
            print(f"FAIL  TopMetal2 spacing of {top.name}: {pair.distance() / to_dbu:.2f} um over a run of "
                  f"{max(pair.first.length(), pair.second.length()) / to_dbu:.1f} um at "
                  f"({box.left / to_dbu:.2f}, {box.bottom / to_dbu:.2f})")
    verdict = "FAIL" if not found.is_empty() else "PASS"
    print(f"check_tm2_spacing: {verdict}, {found.count()} edge pairs too close in {args.layout}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
