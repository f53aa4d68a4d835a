#!/usr/bin/env python3
"""Small layouts of two TopMetal2 lines for the spacing check: DIR/close.gds breaks the rule, short.gds and
narrow.gds stand just outside it."""

import sys
from pathlib import Path

import klayout.db as db

# name: (line width, space between the lines, run side by side), in um
CASES = {
    "close": (6.0, 4.0, 60.0),
    "short": (6.0, 4.0, 40.0),
    "narrow": (4.8, 4.0, 60.0),
}


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "/tmp/tpg_bad/tm2")
    out.mkdir(parents=True, exist_ok=True)
    for name, (width, space, run) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(f"tm2_{name}")
        metal = layout.layer(134, 0)
        cell.shapes(metal).insert(db.DBox(0.0, 0.0, run, width))
        cell.shapes(metal).insert(db.DBox(0.0, width + space, run, 2 * width + space))
        layout.write(str(out / f"{name}.gds"))
        print(f"draw: {out / name}.gds, two {width:g} um lines {space:g} um apart over {run:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
