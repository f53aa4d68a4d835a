#!/usr/bin/env python3
"""Fail on any list entry or instance of the withdrawn SRAM macro."""
# Seen to fail: python3 scripts/check_withdrawn.py tests/cases/withdrawn_macro/*  (exit 1, one finding per file),
#   and on a GDS whose SRAM cell was renamed (tests/cases/views/README.rst)

import gzip
import re
import struct
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# A list names files one a line; anything else is searched as a netlist, DEF, LEF or Liberty.
LIST_SUFFIXES = {".list", ".mk", ".f", ".tcl", ".json", ".toml"}


def lines_of(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        yield from handle


def is_gds(path):
    name = path.name[:-3] if path.name.endswith(".gz") else path.name
    return name.endswith((".gds", ".gds2", ".gdsii"))


# GDS records: a two-byte length, a record type and a data type. STRNAME names a cell where it is
# defined, SNAME and the array reference's SNAME where it is placed.
HEADER, ENDLIB, STRNAME, SNAME = 0x00, 0x04, 0x06, 0x12


def gds_cell_names(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rb") as handle:
        data = handle.read()
    names = {}
    offset = 0
    first = True
    ended = False
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"broken record at byte {offset}")
        if first and record != HEADER:
            raise ValueError("no GDS header record")
        first = False
        if record in (STRNAME, SNAME):
            name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")
            kind = "cell" if record == STRNAME else "placement"
            names.setdefault(name, (kind, offset))
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record: the file is cut short")
    return names


def findings(path):
    # A word boundary keeps a longer macro name from matching.
    word = re.compile(rf"(?<![A-Za-z0-9_]){re.escape(WITHDRAWN)}(?![A-Za-z0-9_])")
    if is_gds(path):
        names = gds_cell_names(path)
        for name, (kind, offset) in names.items():
            if word.search(name):
                yield f"{path}: byte {offset}: GDS {kind} {name}"
        print(f"check_withdrawn: {path}: {len(names)} GDS cell names read")
        return
    kind = "list entry" if path.suffix in LIST_SUFFIXES else "reference"
    for number, line in enumerate(lines_of(path), 1):
        if "\0" in line:
            raise ValueError(f"line {number} holds binary data, and the file is neither text nor GDS")
        if word.search(line):
            yield f"{path}:{number}: {kind} of {WITHDRAWN}: {line.strip()[:120]}"


def files_of(names):
    """Files named, and every file below a folder named."""
    for name in names:
        path = Path(name)
        if path.is_dir():
            yield from sorted(p for p in path.rglob("*") if p.is_file())
        else:
            yield path


def main(paths):
    if not paths:
        print("check_withdrawn: no file given", file=sys.stderr)
        return 2
    found = 0
    files = list(files_of(paths))
    if not files:
        print("check_withdrawn: no file in the folders given", file=sys.stderr)
        return 2
    for path in files:
        if not path.is_file():
            print(f"check_withdrawn: {path} is missing", file=sys.stderr)
            return 2
        try:
            for finding in findings(path):
                print(finding)
                found += 1
        except (ValueError, OSError, EOFError) as error:
            print(f"check_withdrawn: FAIL, {path} can't be read: {error}")
            return 2
    if found:
        print(f"check_withdrawn: FAIL, {found} finding(s) in {len(files)} file(s)")
        return 1
    print(f"check_withdrawn: PASS, {len(files)} file(s) free of {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
