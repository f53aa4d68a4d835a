#!/usr/bin/env python3
"""Copy of a SPEF with the capacitances of one net multiplied, for the flat timing check's bad input."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--net", required=True, help="the net as the SPEF names it")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    lines = Path(args.source).read_text().splitlines()
    names = {}
    for line in lines:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match:
            names[match.group(2)] = "*" + match.group(1)
        elif line.startswith("*PORTS"):
            break
    wanted = {args.net, names.get(args.net, args.net)}
    inside = False
    section = None
    changed = 0
    out = []
    for line in lines:
        words = line.split()
        if line.startswith("*D_NET"):
            inside = words[1] in wanted
            if inside:
                words[2] = f"{float(words[2]) * args.factor:g}"
                line = " ".join(words)
        elif line.startswith("*END"):
            inside = False
        elif line.startswith("*"):
            section = words[0]
        elif inside and section == "*CAP" and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * args.factor:g}"
            line = " ".join(words)
            changed += 1
        out.append(line)
    if not changed:
        print(f"scale_net: no capacitance of {args.net} in {args.source}")
        return 1
    Path(args.copy).write_text("\n".join(out) + "\n")
    print(f"scale_net: {changed} capacitances of {args.net} times {args.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
