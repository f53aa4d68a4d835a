#!/usr/bin/env python3
"""Hold a level's LEF abstract to its final netlists and to the floorplan's pin edges."""
# Seen to fail (tests/cases/views/README.rst): a copy of the top's LEF with one pin moved off its edge, one
# pin deleted and one notch closed

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import strip_pin_plan, top_pin_plan  # noqa: E402

# a pin shape touches an edge when it lies within this distance of it, in microns
TOUCH = 0.001


def read_abstract(path, macro):
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_macro = in_obs = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == macro
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "rects": []}
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                rect = tuple(float(v) for v in words[1:5])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed RECT: {line.strip()}")
            if in_obs:
                obstructions.append((layer, rect))
            elif pin:
                pins[pin]["rects"].append((layer, rect))
        elif words[0] == "END" and len(words) > 1:
            if pin and words[1] == pin:
                pin = None
            elif words[1] == macro:
                break
    if size is None:
        raise ValueError(f"{path}: no MACRO {macro} with a SIZE")
    return size, pins, obstructions


def read_ports(path, module):
    """Port bits and directions of a module in a netlist, buses expanded."""
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        raise ValueError(f"{path}: module {module} declares no port")
    return ports


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tpg_strip", "tpg_top"])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist without supplies")
    parser.add_argument("--pg-netlist", required=True, help="final netlist with supplies")
    args = parser.parse_args()
    for path in (args.lef, args.netlist, args.pg_netlist):
        if not Path(path).is_file():
            print(f"check_block_lef: FAIL, {path} is missing")
            return 2
    try:
        (width, height), pins, obstructions = read_abstract(args.lef, args.level)
        ports = read_ports(args.netlist, args.level)
        pg_ports = read_ports(args.pg_netlist, args.level)
    except ValueError as error:
        print(f"check_block_lef: FAIL, {error}")
        return 2

    failures = []
    passes = []

    def expect(ok, what):
        (passes if ok else failures).append(what)

    signal = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    supply = {n: p for n, p in pins.items() if p["use"] in ("POWER", "GROUND")}
    supply_ports = {n: d for n, d in pg_ports.items() if n not in ports}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    expect(not missing and not extra, f"pins: {len(signal)} signal pins for the netlist's {len(ports)} ports "
           f"({len(missing)} without a pin{', such as ' + missing[0] if missing else ''}, "
           f"{len(extra)} without a port{', such as ' + extra[0] if extra else ''})")
    expect(set(supply) == set(supply_ports) and supply,
           f"pins: supply pins {' '.join(sorted(supply))} match the supply ports {' '.join(sorted(supply_ports))}")
    wrong_direction = sorted(n for n in signal if n in ports and signal[n]["direction"] != ports[n])
    expect(not wrong_direction, f"pins: each pin's direction is its port's ({len(wrong_direction)} differ"
           f"{', such as ' + wrong_direction[0] if wrong_direction else ''})")
    shapeless = sorted(n for n, p in pins.items() if not p["rects"])
    expect(not shapeless, f"pins: every pin has a shape ({len(shapeless)} have none)")

    plan = top_pin_plan(signal) if args.level == "tpg_top" else strip_pin_plan(signal)
    edge_of = {n: "bottom" for n in plan["bottom"]}
    edge_of.update({n: "left" for n in plan["left"]})
    unplanned = sorted(set(signal) - set(edge_of))
    expect(not unplanned, f"edges: every pin has a planned edge ({len(unplanned)} not"
           f"{', such as ' + unplanned[0] if unplanned else ''})")
    for side in ("bottom", "left"):
        names = [n for n in signal if edge_of.get(n) == side]
        if not names:
            continue
        off = []
        for name in names:
            touching = [r for _, r in signal[name]["rects"] if (r[1] if side == "bottom" else r[0]) <= TOUCH]
            if not touching:
                off.append(name)
        expect(not off, f"edges: {len(names)} pins planned for the {side} edge lie on it ({len(off)} off"
               f"{', such as ' + off[0] if off else ''})")

    # From outside the edge a wire reaches each signal pin without crossing an obstruction of its layer.
    closed = []
    for name, pin in signal.items():
        for layer, rect in pin["rects"]:
            side = edge_of.get(name, "bottom")
            lane = (rect[0], -1e6, rect[2], rect[3]) if side == "bottom" else (-1e6, rect[1], rect[2], rect[3])
            if any(layer == o_layer and overlaps(lane, o_rect) for o_layer, o_rect in obstructions):
                closed.append(name)
                break
    expect(not closed, f"access: every signal pin is open from its edge on its layer ({len(closed)} closed"
           f"{', such as ' + closed[0] if closed else ''})")

    for line in passes:
        print(f"pass  {line}")
    for line in failures:
        print(f"FAIL  {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_block_lef: {verdict}, {len(passes)} passed, {len(failures)} failed ({args.level}, {args.lef}, "
          f"{width} x {height} um)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
