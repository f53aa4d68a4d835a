#!/usr/bin/env python3
"""Copy of a flat netlist with some instance pins moved to other nets, for the bad inputs of the own checks."""
# --set INSTANCE PIN NET puts the pin on NET; NET may be @OTHER/PIN, the net that another instance's pin is on.
# Names are given without the netlist's escapes.

import argparse
import re
import sys
from pathlib import Path


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name + " "
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"edit_netlist: no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + re.escape(pin) + r"\((.*?)\)\s*[,)]", text[start:end], re.S)
    if not match:
        raise SystemExit(f"edit_netlist: {name} has no pin {pin} connected")
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--set", nargs=3, action="append", required=True, metavar=("INSTANCE", "PIN", "NET"))
    args = parser.parse_args()

    text = Path(args.source).read_text()
    # nets are looked up in the original before any edit
    edits = []
    for name, pin, net in args.set:
        if net.startswith("@"):
            other, other_pin = net[1:].rsplit("/", 1)
            net = pin_net(text, other, other_pin)
        # an escaped name ends at white space
        edits.append((name, pin, net + " " if net.startswith("\\") else net))
    for name, pin, net in edits:
        old = pin_net(text, name, pin)
        start, end = instance_span(text, name)
        block = re.sub(r"\." + re.escape(pin) + r"\(.*?\)(\s*[,)])", lambda m: f".{pin}({net}){m.group(1)}",
                       text[start:end], count=1, flags=re.S)
        text = text[:start] + block + text[end:]
        print(f"edit_netlist: {name}/{pin} from {old} to {net}")
    Path(args.copy).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
