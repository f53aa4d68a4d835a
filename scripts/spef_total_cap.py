#!/usr/bin/env python3
"""Sum of the nets' total capacitance in each SPEF file, in pF; fails on a file with no net or no unit."""

import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def total(path):
    scale, nets, cap = None, 0, 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*D_NET"):
                nets += 1
                cap += float(line.split()[2])
    if scale is None or nets == 0:
        raise ValueError(f"{path}: no *C_UNIT or no *D_NET")
    return nets, cap * scale


status = 0
for path in sys.argv[1:]:
    try:
        nets, cap = total(path)
        print(f"{path}: {nets} nets, {cap:.1f} pF")
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        status = 1
sys.exit(status)
