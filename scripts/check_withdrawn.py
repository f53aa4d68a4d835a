#!/usr/bin/env python3
"""Fail on any list entry or instance of the withdrawn SRAM macro."""
# Seen to fail: python3 scripts/check_withdrawn.py tests/cases/withdrawn_macro/*  (exit 1, one finding per file)

import gzip
import re
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# A list names files one a line; anything else is searched as a netlist, DEF, LEF or Liberty.
LIST_SUFFIXES = {".list", ".mk", ".f", ".tcl", ".json", ".toml"}


def lines_of(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        yield from handle


def findings(path):
    # A word boundary keeps a longer macro name from matching.
    word = re.compile(rf"(?<![A-Za-z0-9_]){re.escape(WITHDRAWN)}(?![A-Za-z0-9_])")
    kind = "list entry" if path.suffix in LIST_SUFFIXES else "reference"
    for number, line in enumerate(lines_of(path), 1):
        if word.search(line):
            yield f"{path}:{number}: {kind} of {WITHDRAWN}: {line.strip()[:120]}"


def main(paths):
    if not paths:
        print("check_withdrawn: no file given", file=sys.stderr)
        return 2
    found = 0
    for name in paths:
        path = Path(name)
        if not path.is_file():
            print(f"check_withdrawn: {path} is missing", file=sys.stderr)
            return 2
        for finding in findings(path):
            print(finding)
            found += 1
    if found:
        print(f"check_withdrawn: FAIL, {found} finding(s) in {len(paths)} file(s)")
        return 1
    print(f"check_withdrawn: PASS, {len(paths)} file(s) free of {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
