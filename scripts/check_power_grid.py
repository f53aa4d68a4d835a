#!/usr/bin/env python3
"""Static drop of the strip and the top added up against the specification's 3%, and every segment of each
level's grid against the technology LEF's DC current limits (DCCURRENTDENSITY)."""
# Seen to fail (tests/cases/power_grid/README.rst): the strip's current file with one Metal1 rail segment
# raised to 1 mA, and a drop limit of 0.1%.

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
BUCKET_UM = 50.0


def read_lef_limits(path):
    """{layer: (type, mA per um of width or per cut)} and {via name: (cut layer, cuts)} of the technology LEF"""
    limits = {}
    vias = {}
    layer = None
    kind = None
    via = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer, kind = words[1], None
        elif words[0] == "TYPE" and layer:
            kind = words[1].rstrip(";")
        elif words[0] == "DCCURRENTDENSITY" and layer:
            if words[1] != "AVERAGE" or len(words) < 3:
                raise SystemExit(f"check_power_grid: FAIL, unread DCCURRENTDENSITY form in {path}: {line.strip()}")
            limits[layer] = (kind, float(words[2].rstrip(";")))
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = [None, 0]
            current = None
        elif via and words[0] == "LAYER":
            current = words[1].rstrip(";")
        elif via and words[0] == "RECT" and current and limits.get(current, ("",))[0] == "CUT":
            vias[via] = [current, vias[via][1] + 1]
        elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
    return limits, vias


class Grid:
    """The special wires, vias and macros of one level's DEF"""

    def __init__(self, path, limits, tech_vias, sizes):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        cut_layers = {name for name, (kind, _) in limits.items() if kind == "CUT"}
        self.via_cuts = {name: tuple(value) for name, value in tech_vias.items()}
        vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
        for entry in (vias.group(1).split(";") if vias else []):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            if layers and rowcol:
                self.via_cuts[match.group(1)] = (layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2)))
            elif layers:
                self.via_cuts[match.group(1)] = (layers.group(2), 1)
            else:
                rects = re.findall(r"\+ RECT (\S+)", entry)
                cut = [layer for layer in rects if layer in cut_layers]
                if not cut:
                    raise SystemExit(f"check_power_grid: FAIL, via {match.group(1)} of {path} has no cut layer")
                self.via_cuts[match.group(1)] = (cut[0], len(cut))

        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
        if not special:
            raise SystemExit(f"check_power_grid: FAIL, {path} has no SPECIALNETS")
        for entry in special.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if match and match.group(1) in NETS:
                self.read_net(match.group(1), entry)

        self.macros = []
        self.cells = defaultdict(list)
        components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
        for entry in components.group(1).split(";"):
            match = re.search(r"-\s+\S+\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
            if not match:
                continue
            if match.group(1) not in sizes:
                raise SystemExit(f"check_power_grid: FAIL, no LEF for {match.group(1)} of {path}")
            width, height, block = sizes[match.group(1)]
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(2)) / self.units, int(match.group(3)) / self.units
            box = (x, y, x + width, y + height)
            if block:
                self.macros.append(box)
            else:
                for key in self.buckets(box):
                    self.cells[key].append(box)

    def read_net(self, net, entry):
        # each ROUTED or NEW part: layer, width, options, then points and at most one via
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            layer, width = words[0], int(words[1]) / self.units
            index = 2
            while index < len(words) and words[index] == "+":
                index += 3 if words[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
            points = []
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0]) / self.units
                    y = points[-1][1] if values[1] == "*" else int(values[1]) / self.units
                    points.append((x, y))
                    index = close + 1
                elif words[index] in self.via_cuts:
                    self.add_via(net, words[index], points[-1])
                    index += 1
                elif words[index] in ("+", "USE", "POWER", "GROUND"):
                    break
                else:
                    raise SystemExit(f"check_power_grid: FAIL, unread word {words[index]} in the wiring of {net}")
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2
                box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                for key in self.buckets(box):
                    self.wires[(net, layer)][key].append((box, width))

    def add_via(self, net, name, point):
        cut, cuts = self.via_cuts[name]
        for key in self.buckets((point[0], point[1], point[0], point[1])):
            self.vias[(net, cut)][key].append((point, cuts))

    @staticmethod
    def buckets(box):
        for i in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
            for j in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
                yield i, j

    def wire_width(self, net, layer, a, b):
        key = (math.floor((a[0] + b[0]) / 2 / BUCKET_UM), math.floor((a[1] + b[1]) / 2 / BUCKET_UM))
        widths = [width for box, width in self.wires[(net, layer)].get(key, [])
                  if all(box[0] - 0.01 <= p[0] <= box[2] + 0.01 and box[1] - 0.01 <= p[1] <= box[3] + 0.01 for p in (a, b))]
        return min(widths) if widths else None

    def via_cut_count(self, net, cut, a, b):
        middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
        near = [(math.dist(point, middle), cuts) for key in self.buckets((middle[0] - 5, middle[1] - 5, middle[0] + 5, middle[1] + 5))
                for point, cuts in self.vias[(net, cut)].get(key, [])]
        near = [entry for entry in near if entry[0] <= 5.0]
        return min(near)[1] if near else None

    def in_macro(self, a, b):
        return any(all(m[0] <= p[0] <= m[2] and m[1] <= p[1] <= m[3] for p in (a, b)) for m in self.macros)

    def in_cell(self, a, b):
        """both ends in cells, which may be two that abut on a rail"""
        def inside(p):
            key = (math.floor(p[0] / BUCKET_UM), math.floor(p[1] / BUCKET_UM))
            return any(c[0] - 0.01 <= p[0] <= c[2] + 0.01 and c[1] - 0.01 <= p[1] <= c[3] + 0.01
                       for c in self.cells.get(key, []))
        return inside(a) and inside(b)


def read_sizes(paths):
    """{cell: (width, height, is_block)} of the LEF macros"""
    sizes = {}
    for path in paths:
        name = None
        block = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name, block = words[1], False
            elif name and words[:1] == ["CLASS"]:
                block = words[1] == "BLOCK"
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]), block)
    return sizes


def read_min_widths(path):
    widths = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return widths


def rows(path, header):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        first = next(reader, None)
        if first is None or [word.strip() for word in first] != header:
            raise SystemExit(f"check_power_grid: FAIL, {path} does not start with {','.join(header)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise SystemExit(f"check_power_grid: FAIL, {path}:{number} is unreadable")
            yield row


VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DIR", "DEF"),
                        help="DIR holds NET.voltage.csv and NET.current.csv of VDD and VSS")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and blocks")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis corner")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    for path in [args.tech_lef] + args.lef + [p for _, d, f in args.level for p in
                                              [f] + [f"{d}/{n}.{k}.csv" for n in NETS for k in ("voltage", "current")]]:
        if not Path(path).is_file():
            print(f"FAIL  power grid: {path} is missing")
            print("check_power_grid: FAIL")
            return 1

    limits, tech_vias = read_lef_limits(args.tech_lef)
    sizes = read_sizes(args.lef)
    cut_between = {frozenset(metals): cut for cut, metals in cut_neighbours(args.tech_lef).items()}
    min_widths = read_min_widths(args.tech_lef)
    failures = 0
    drops = defaultdict(dict)

    for name, folder, def_file in args.level:
        grid = Grid(def_file, limits, tech_vias, sizes)
        for net in NETS:
            # Static drop: the worst supply pin of the level, against its own feed points
            voltages = []
            for row in rows(f"{folder}/{net}.voltage.csv", VOLTAGE_HEADER):
                voltages.append(float(row[5]))
            if not voltages:
                failures += 1
                print(f"FAIL  {name} {net}: no pin voltage in {folder}/{net}.voltage.csv")
                continue
            drop = args.supply - min(voltages) if net == "VDD" else max(voltages)
            drops[net][name] = drop
            print(f"info  {name} {net}: worst static drop {1000 * drop:.2f} mV ({100 * drop / args.supply:.3f}%) over {len(voltages)} pins")

            # Current in each segment against its layer's limit
            worst = {}
            outside = 0
            in_cells = 0
            unmatched = []
            segments = 0
            for row in rows(f"{folder}/{net}.current.csv", CURRENT_HEADER):
                segments += 1
                a = (float(row[1]), float(row[2]))
                b = (float(row[4]), float(row[5]))
                milliamps = abs(float(row[6])) * 1000.0
                if row[0] == row[3]:
                    layer = row[0]
                    width = grid.wire_width(net, layer, a, b)
                    # a cell's own pin shapes, judged at the layer's minimum width, which no pin is below
                    if width is None and grid.in_cell(a, b) and layer in min_widths:
                        width = min_widths[layer]
                        in_cells += 1
                    if width is None:
                        if grid.in_macro(a, b):
                            outside += 1
                        else:
                            unmatched.append(f"{layer} {a} {b}")
                        continue
                    usage = milliamps / width
                else:
                    cut = cut_between.get(frozenset((row[0], row[3])))
                    cuts = grid.via_cut_count(net, cut, a, b) if cut else None
                    if cuts is None:
                        if grid.in_macro(a, b):
                            outside += 1
                        else:
                            unmatched.append(f"{row[0]}-{row[3]} {a}")
                        continue
                    layer = cut
                    usage = milliamps / cuts
                if layer not in limits:
                    unmatched.append(f"{layer} has no DCCURRENTDENSITY")
                    continue
                ratio = usage / limits[layer][1]
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, usage, a, b)
            if not segments:
                failures += 1
                print(f"FAIL  {name} {net}: no segment in {folder}/{net}.current.csv")
            if unmatched:
                failures += 1
                print(f"FAIL  {name} {net}: {len(unmatched)} segments match no wire or via of the DEF, such as {unmatched[0]}")
            for layer, (ratio, usage, a, b) in sorted(worst.items()):
                unit = "mA a cut" if limits[layer][0] == "CUT" else "mA/um"
                line = (f"{name} {net} {layer}: worst {usage:.4f} {unit} of {limits[layer][1]:g} ({100 * ratio:.1f}%) "
                        f"at {a[0]:.2f} {a[1]:.2f}")
                if ratio > 1.0:
                    failures += 1
                    print(f"FAIL  current density {line}")
                else:
                    print(f"PASS  current density {line}")
            print(f"info  {name} {net}: {segments} segments; {in_cells} lie in cell pins and are judged at their layer's "
                  f"minimum width, {outside} lie in macros and blocks, which their own views and levels cover")

    # The drops of the levels add up, since the strip is fed through the top's grid.
    for net in NETS:
        if set(drops[net]) != {name for name, _, _ in args.level}:
            failures += 1
            print(f"FAIL  static drop {net}: not every level has a figure")
            continue
        total = sum(drops[net].values())
        percent = 100 * total / args.supply
        parts = " + ".join(f"{name} {1000 * drop:.2f}" for name, drop in drops[net].items())
        line = f"static drop {net}: {parts} = {1000 * total:.2f} mV, {percent:.3f}% of {args.supply:g} V (limit {args.limit_pct:g}%)"
        if percent > args.limit_pct:
            failures += 1
            print(f"FAIL  {line}")
        else:
            print(f"PASS  {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_power_grid: {verdict}, {failures} failed")
    return 1 if failures else 0


def cut_neighbours(tech_lef):
    """{cut layer: (metal below, metal above)} from the layer order of the technology LEF"""
    layers = []
    name = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif name and words[:1] == ["TYPE"]:
            if words[1] in ("ROUTING", "CUT"):
                layers.append((name, words[1]))
            name = None
    return {name: (layers[i - 1][0], layers[i + 1][0]) for i, (name, kind) in enumerate(layers)
            if kind == "CUT" and 0 < i < len(layers) - 1}


if __name__ == "__main__":
    sys.exit(main())
