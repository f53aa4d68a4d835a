#!/usr/bin/env python3
"""Manifest of the hand-off folder: every view with its size, SHA-256, commit and description."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow corner (1.08 V, 125 C)", "typ": "typical corner (1.20 V, 25 C)",
           "fast": "fast corner (1.32 V, -40 C; SRAM at -55 C)"}
MODES = {"func": "functional mode", "shift": "scan shift mode"}

NOTES = """\
# Notes
# LEVEL.nominal.spef is the router's one extraction of the level at nominal RC, with the kit's pattern
#   rules (libs.tech/librelane/openrcx/IHP_rcx_patterns.rules, one nominal corner), the only rules that the
#   layout and the sign-off use. The sign-off extracts each level once with the same rules and times each
#   corner on a file made from that extraction, with the wire capacitance scaled by 1.12 at slow and 0.88 at
#   fast and the resistance as it is; a chip team that times on this file follows it by the same scaling.
#   The kit's min, nom and max rules for another extractor's tables give 2.2 to 2.8 times the pattern rules'
#   wire capacitance on the strip (make rcx-probe); neither the layout nor the sign-off uses them.
#   Calibrated corner RC, where it matters, must come from the chip's own extraction.
# The netlist LEVEL.v leaves out the cells with no output (fill, decap and antenna diodes). LEVEL.pg.v
#   holds every cell of the layout with its supply pins.
# The SDC files are written by the timer from the final database with the mode's constraints read: clocks
#   propagated, port budgets against the register clock pin nearest the mean arrival at the three corners.
# The strip's LEF and Liberty are the views that the top's synthesis, layout and sign-off read.
"""


def describe(name):
    patterns = [
        (r"^(\w+)\.gds$", lambda m: "layout" + (", strips merged" if m[1] == "tpg_top" else "")),
        (r"^(\w+)\.lef$", lambda m: "LEF abstract: pins on the edges, every layer in use closed except a notch to each pin"),
        (r"^(\w+)\.(slow|typ|fast)\.lib$", lambda m: f"Liberty timing view, {CORNERS[m[2]]}"),
        (r"^(\w+)\.pg\.v$", lambda m: "final netlist with supplies, every cell"),
        (r"^(\w+)\.v$", lambda m: "final netlist without supplies, no fill, decap or antenna cells"),
        (r"^(\w+)\.nominal\.spef$", lambda m: "parasitics, the one nominal extraction; capacitance x 1.12 at slow and x 0.88 at fast as in the sign-off"),
        (r"^(\w+)\.(func|shift)\.sdc$", lambda m: f"constraints of the {MODES[m[2]]}, plain SDC"),
    ]
    for pattern, text in patterns:
        match = re.match(pattern, name)
        if match:
            return text(match)
    return None


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True, help="the release whose views these are, with what it holds")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    out = Path(args.out)
    files = [Path(f) for f in args.files]
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        print(f"views_manifest: FAIL, missing {' '.join(missing)}")
        return 1
    folder = out.parent
    stray = sorted(p.name for p in folder.iterdir() if p.is_file() and p != out and p not in files)
    if stray:
        print(f"views_manifest: FAIL, files in {folder} that no view names: {' '.join(stray)}")
        return 1
    unknown = [f.name for f in files if describe(f.name) is None]
    if unknown:
        print(f"views_manifest: FAIL, no description for {' '.join(unknown)}")
        return 1

    source = commit()
    rows = []
    for path in sorted(files, key=lambda p: p.name):
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append("\t".join([path.name, str(path.stat().st_size), digest.hexdigest(), source, describe(path.name)]))
    out.write_text("# Waiheke-TPG hand-off views, written by scripts/views_manifest.py (make views)\n"
                   + f"# Release {args.release}\n" + NOTES
                   + "file\tbytes\tsha256\tcommit\tview\n" + "\n".join(rows) + "\n")
    print(f"views_manifest: {len(rows)} files from {source} in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
