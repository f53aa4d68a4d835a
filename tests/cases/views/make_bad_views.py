#!/usr/bin/env python3
"""A copy of the hand-off folder with one fault for each check of the views."""

import re
import shutil
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
if out.exists():
    shutil.rmtree(out)
shutil.copytree(source, out)

# LEF: sample_data[0] 5 um above the bottom edge, no pin trigger_valid, and an obstruction over scan_in[0]
lef = (out / "tpg_top.lef").read_text()
lef = re.sub(r"(  PIN sample_data\[0\]\n(?:.*\n)*?\s+RECT\s+\S+ )(\S+)( \S+ )(\S+)",
             lambda m: f"{m[1]}{float(m[2]) + 5:.3f}{m[3]}{float(m[4]) + 5:.3f}", lef, count=1)
lef = re.sub(r"  PIN trigger_valid\n(?:.*\n)*?  END trigger_valid\n", "", lef, count=1)
pin = re.search(r"  PIN scan_in\[0\]\n(?:.*\n)*?\s+LAYER (\S+) ;\n\s+RECT\s+([^;]+);", lef)
lef = lef.replace("  OBS\n", f"  OBS\n    LAYER {pin[1]} ;\n     RECT  {pin[2]};\n", 1)
(out / "tpg_top.lef").write_text(lef)

# Liberty: the strip's typical view cut short, the top's fast view naming another cell
lines = (out / "tpg_strip.typ.lib").read_text().splitlines(keepends=True)
(out / "tpg_strip.typ.lib").write_text("".join(lines[:3000]))
fast = (out / "tpg_top.fast.lib").read_text()
(out / "tpg_top.fast.lib").write_text(re.sub(r'cell \("?tpg_top"?\)', "cell (tpg_top_old)", fast, count=1))

# GDS: the strip's SRAM cell renamed to the withdrawn one, a name of the same length
gds = (out / "tpg_strip.gds").read_bytes()
(out / "tpg_strip.gds").write_bytes(gds.replace(b"RM_IHPSG13_1P_512x32_c2_bm_bist", b"RM_IHPSG13_1P_512x64_c2_bm_bist"))
print(f"make_bad_views: faults written into {out}")
