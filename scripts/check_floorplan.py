#!/usr/bin/env python3
"""Hold a placed strip or top to its floorplan and scan targets."""
# Seen to fail (tests/cases/flow_checks/README.rst): bank A's lower SRAM turned R0 in the legalized DEF,
#   sed 's/\(u_bank_a\.u_lo RM_\S* + [A-Z]* ( [0-9]* [0-9]* )\) FS/\1 N/' build/tpg_strip/reports/5_scan_stitch.legal.def
#   > /tmp/bad.def; python3 scripts/check_floorplan.py --level tpg_strip --results build/tpg_strip --def /tmp/bad.def

import argparse
import re
import sys
from pathlib import Path

SCAN_MASTERS = re.compile(r"^sg13g2_sdf")
LOCKUP = "sg13g2_dllrq_1"
CLOCK_GATES = re.compile(r"^sg13g2_(s?lgcp)_")
# buffers and the delay cells of hold repair, which pass a chain or a read path on from A to X
PASS_ON = re.compile(r"^sg13g2_(buf_|dlygate)")
# filler and decap cells of the routed layout, which the utilization leaves out
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")
# Macros and rows keep one row (3.78 um) from the lower and upper edges, and rows one site from the sides, so
# that no rail, via stack or strap reaches past the outline.
EDGE_ROW_UM = 3.78
EDGE_SITE_UM = 0.48
STRIP_PIN_ORDER = ["sample_data*", "sample_strobe", "core_clk", "core_rst_n", "ring_clk", "ring_rst_n", "ring_in",
                   "ring_out", "scan_en", "test_mode", "scan_in*", "scan_out*", "energy*", "above_threshold*",
                   "fit_valid", "phase*"]
TOP_LEFT_ORDER = ["core_clk", "core_rst_n", "bcr", "ring_clk", "ring_rst_n", "ring_in", "ring_out", "scan_en",
                  "test_mode", "scan_in*", "scan_out*"]


class Checks:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, ok, what):
        (self.passes if ok else self.failures).append(what)
        return ok


def unescape(name):
    return name.replace("\\", "")


def bus_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ordered(names, patterns):
    result = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        result += sorted((n for n in names if regex.match(n)), key=bus_key)
    return result


def top_pin_plan(names):
    """The top's planned pin edges: sample bus, strobe and trigger bus on the bottom, the rest on the left."""
    sample = sorted((n for n in names if n.startswith("sample_data")), key=bus_key)
    trigger = sorted((n for n in names if n.startswith("trigger_data")), key=bus_key) + ["trigger_valid"]
    bottom = sample + ["sample_strobe"] + trigger
    left = ordered([n for n in names if n not in bottom], TOP_LEFT_ORDER)
    return {"sample": sample, "trigger": trigger, "bottom": bottom, "left": left}


def strip_pin_plan(names):
    """The strip's planned pin edge: every pin on the bottom, in the order of STRIP_PIN_ORDER."""
    return {"bottom": ordered(names, STRIP_PIN_ORDER), "left": []}


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    # ROW name site x y orient DO columns BY rows STEP step_x step_y
    design["rows"] = [(int(x), int(y), int(x) + int(count) * int(step), int(y))
                      for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    design["components"] = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", rest)
        status = place.group(1) if place else "UNPLACED"
        x, y, orient = (int(place.group(2)), int(place.group(3)), place.group(4)) if place and place.group(2) else (0, 0, "N")
        design["components"][unescape(name)] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    design["pins"] = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
        }

    design["nets"] = {}
    for entry in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        # the connections come before the first option, and a routed DEF's wiring follows them
        connections = match.group(2).split("+")[0]
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        design["nets"][unescape(match.group(1))] = pins

    design["blockages"] = [tuple(int(v) for v in box) for box in
                           re.findall(r"- PLACEMENT(?: \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                      section("BLOCKAGES"))]
    return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        settings[key] = value
    return settings


class Layout:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.units = design["units"]
        self.pin_nets = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                self.pin_nets[(inst, pin)] = net

    def box(self, name):
        comp = self.design["components"][name]
        width, height = self.lef[comp["master"]]["size"]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (comp["x"], comp["y"], comp["x"] + round(width * self.units), comp["y"] + round(height * self.units))

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design["pins"].get(pin)
            return "OUTPUT" if port and port["direction"] == "INPUT" else "INPUT"
        master = self.design["components"][inst]["master"]
        return self.lef.get(master, {"pins": {}})["pins"].get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def clock_domain(self, inst):
        inverted = False
        net = self.pin_nets.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return "unclocked"
            source = self.driver(net)
            if source is None:
                return "undriven"
            cell, pin = source
            if cell == "PIN":
                return ("~" if inverted else "") + pin
            master = self.design["components"][cell]["master"]
            if CLOCK_GATES.match(master):
                net = self.pin_nets.get((cell, "CLK"))
                continue
            if master.startswith("sg13g2_inv_"):
                inverted = not inverted
            inputs = [p for (c, p) in self.pin_nets if c == cell and self.direction(c, p) == "INPUT"
                      and p not in ("VDD", "VSS")]
            if len(inputs) != 1:
                return "through " + master
            net = self.pin_nets[(cell, inputs[0])]
        return "too deep"


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_chains(checks, layout, ports, strip_links):
    design = layout.design
    flops = {n for n, c in design["components"].items() if SCAN_MASTERS.match(c["master"])}

    def reached(net, depth=0, inverted=False):
        # the pins that a net reaches through buffers and pairs of inverters, which repair may put on a chain
        found = set()
        for cell, pin in layout.loads(net):
            master = design["components"][cell]["master"] if cell != "PIN" else ""
            if depth < 32 and (PASS_ON.match(master) or master.startswith("sg13g2_inv_")):
                output = "X" if PASS_ON.match(master) else "Y"
                found |= reached(layout.pin_nets.get((cell, output)), depth + 1, inverted ^ (output == "Y"))
            elif not inverted:
                found.add((cell, pin))
        return found

    seen = set()
    lengths = []
    for port in ports:
        start = f"scan_in[{port}]"
        end = f"scan_out[{port}]"
        if not checks.expect(start in design["pins"] and end in design["pins"], f"chain {port}: ports {start} and {end} exist"):
            continue
        net = design["pins"][start]["net"]
        order = []
        domains = []
        ended = False
        stop = "a loop"
        for _ in range(len(flops) + 64):
            if net is None:
                stop = "an open output"
                break
            ahead = reached(net)
            loads = [(i, p) for (i, p) in ahead if i != "PIN" and p in ("SCD", "D") and
                     (p == "SCD" or design["components"][i]["master"] == LOCKUP)]
            if ("PIN", end) in ahead:
                ended = True
                break
            if len(loads) != 1:
                stop = f"net {net} with {len(loads)} scan loads"
                break
            inst, pin = loads[0]
            master = design["components"][inst]["master"]
            if master == LOCKUP:
                domains.append(("lockup", inst, layout.pin_nets.get((inst, "GATE_N"))))
                net = layout.pin_nets.get((inst, "Q"))
                continue
            order.append(inst)
            domains.append(("flop", inst, layout.clock_domain(inst)))
            net = layout.pin_nets.get((inst, "Q"))
        checks.expect(ended, f"chain {port}: runs from {start} to {end} through {len(order)} flops"
                      + ("" if ended else f" (stops after {order[-1] if order else start} at {stop})"))
        repeated = seen & set(order)
        checks.expect(not repeated, f"chain {port}: takes no flop of another chain ({len(repeated)} repeated)")
        seen |= set(order)
        lengths.append(len(order))

        # a lockup latch on every change of clock, opened by the clock that launches into it
        previous = None
        latch_pending = False
        missing = 0
        for kind, inst, value in domains:
            if kind == "lockup":
                latch_pending = True
                continue
            if previous is not None and value != previous[1] and not latch_pending:
                missing += 1
            previous = (inst, value)
            latch_pending = False
        checks.expect(missing == 0, f"chain {port}: a lockup latch at each change of clock domain ({missing} missing)")
        if order:
            checks.expect("first_stage" not in order[-1], f"chain {port}: ends on {order[-1]}, no synchronizer first stage")
        # a synchronizer's first stage is followed by its own second stage
        wrong = 0
        for current, following in zip(order, order[1:] + [None]):
            if "first_stage" in current:
                q = layout.pin_nets.get((current, "Q"))
                data_loads = [i for (i, p) in layout.loads(q) if p == "D"]
                if following is None or following not in data_loads:
                    wrong += 1
        checks.expect(wrong == 0, f"chain {port}: every synchronizer first stage feeds its own second stage next ({wrong} not)")
    checks.expect(seen == flops, f"chains: all {len(flops)} scan flops are stitched ({len(flops - seen)} left out)")
    if lengths:
        checks.expect(max(lengths) <= 1.1 * min(lengths) + 2, f"chains: lengths {min(lengths)} to {max(lengths)} are balanced")
    for top_port, inst, pin in strip_links:
        net = design["pins"].get(top_port, {}).get("net")
        joined = net is not None and (inst, pin) in reached(net)
        if not joined and top_port.startswith("scan_out") and net is not None:
            # back through buffers, delay cells and pairs of inverters to the strip's pin
            source = layout.driver(net)
            inverted = False
            while source and source[0] != "PIN" and (PASS_ON.match(design["components"][source[0]]["master"])
                                                     or design["components"][source[0]]["master"].startswith("sg13g2_inv_")):
                inverted ^= design["components"][source[0]]["master"].startswith("sg13g2_inv_")
                source = layout.driver(layout.pin_nets.get((source[0], "A")))
            joined = source == (inst, pin) and not inverted
        checks.expect(joined, f"chain {top_port} joins {inst}/{pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tpg_strip", "tpg_top"])
    parser.add_argument("--results", required=True)
    parser.add_argument("--stage", default="5_scan_stitch")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--tech", default="build/tech")
    args = parser.parse_args()

    results = Path(args.results)
    def_file = Path(args.def_file) if args.def_file else results / f"{args.stage}.def"
    settings_file = results / "reports" / "settings.txt"
    lef_files = []
    for key in ("tech_lef", "cell_lef", "macro_lef"):
        lef_files += Path(args.tech, f"{key}.list").read_text().split()
    if args.level == "tpg_top":
        lef_files.append("build/views/tpg_strip.lef")
    for path in [def_file, settings_file] + [Path(p) for p in lef_files]:
        if not path.is_file():
            print(f"check_floorplan: FAIL, {path} is missing")
            return 2

    design = read_def(def_file)
    lef = read_lef(lef_files)
    settings = read_settings(settings_file)
    layout = Layout(design, lef)
    checks = Checks()
    units = design["units"]
    die = design["die"]
    die_w = (die[2] - die[0]) / units
    die_h = (die[3] - die[1]) / units
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in lef})
    if unknown:
        print(f"check_floorplan: FAIL, no LEF for {', '.join(unknown[:5])}")
        return 2
    macros = {n: c for n, c in components.items() if lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1] > 10000}
    cells = {n: c for n, c in components.items() if n not in macros}
    cell_area = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1] for c in cells.values()
                    if not PHYSICAL.match(c["master"]))
    macro_area = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1] for c in macros.values())
    halo = float(settings.get("macro_halo_um", "0")) * units
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}

    checks.expect(all(c["status"] != "UNPLACED" for c in components.values()), "placement: every instance is placed")
    for name, comp in cells.items():
        box = layout.box(name)
        if not inside(box, die):
            checks.expect(False, f"placement: {name} lies inside the die")
            break

    # keep-outs: no cell on a macro or its halo
    crowded = []
    for mname in macros:
        mbox = layout.box(mname)
        grown = (mbox[0] - halo, mbox[1] - halo, mbox[2] + halo, mbox[3] + halo)
        crowded += [n for n in cells if overlap(layout.box(n), grown)]
    checks.expect(not crowded, f"keep-outs: no cell within {halo / units:.1f} um of a macro ({len(crowded)} found"
                  + (f", such as {crowded[0]})" if crowded else ")"))

    max_layer = settings.get("routing_layers", "").split()
    if args.level == "tpg_strip":
        check_rows(checks, layout)
        check_strip(checks, layout, settings, macros, cells, signal_pins, cell_area, macro_area, die_w, die_h)
        checks.expect(max_layer[-1:] == ["Metal5"], f"routing layers: signals end on Metal5 (flow sets {' '.join(max_layer)})")
        check_chains(checks, layout, [0, 1, 2, 3], [])
    else:
        links = []
        for strip in range(4):
            for chain in range(4):
                links.append((f"scan_in[{4 * strip + chain}]", f"u_strip{strip}", f"scan_in[{chain}]"))
                links.append((f"scan_out[{4 * strip + chain}]", f"u_strip{strip}", f"scan_out[{chain}]"))
        check_rows(checks, layout)
        check_top(checks, layout, settings, macros, cells, signal_pins, die_w, die_h)
        checks.expect(max_layer[-1:] == ["TopMetal1"], f"routing layers: signals end on TopMetal1 (flow sets {' '.join(max_layer)})")
        check_chains(checks, layout, [16, 17], links)

    for line in checks.passes:
        print(f"pass  {line}")
    for line in checks.failures:
        print(f"FAIL  {line}")
    verdict = "FAIL" if checks.failures else "PASS"
    print(f"check_floorplan: {verdict}, {len(checks.passes)} passed, {len(checks.failures)} failed ({args.level}, {def_file})")
    return 1 if checks.failures else 0


def check_rows(checks, layout):
    units = layout.units
    die = layout.design["die"]
    rows = layout.design["rows"]
    row, site = round(EDGE_ROW_UM * units), round(EDGE_SITE_UM * units)
    outside = [r for r in rows if r[0] < die[0] + site or r[2] > die[2] - site or r[1] < die[1] + row
               or r[3] + row > die[3] - row]
    checks.expect(bool(rows) and not outside,
                  f"rows: {len(rows)} rows, each a row from the lower and upper edges and a site from the sides ({len(outside)} closer)")


def check_strip(checks, layout, settings, macros, cells, pins, cell_area, macro_area, die_w, die_h):
    units = layout.units
    die = layout.design["die"]
    synth_area = float(settings.get("synth_cell_area_um2", "0"))
    start = (synth_area + macro_area) / (die_w * die_h)
    checks.expect(abs(start - 0.53) <= 0.01, f"utilization: {100 * start:.1f}% at the floorplan, from the synthesized cells (53% planned)")
    placed = (cell_area + macro_area) / (die_w * die_h)
    checks.expect(placed <= 0.70, f"utilization: {100 * placed:.1f}% placed, with scan and repair")

    banks = {}
    for name in macros:
        match = re.search(r"u_bank_([ab])\W+u_(lo|hi)$", name)
        if checks.expect(bool(match), f"macros: {name} is an SRAM of bank A or B"):
            banks[match.groups()] = name
    checks.expect(len(banks) == 4, f"macros: four SRAMs ({len(banks)} found)")
    if len(banks) != 4:
        return
    for half in ("lo", "hi"):
        a = layout.design["components"][banks[("a", half)]]
        b = layout.design["components"][banks[("b", half)]]
        abox = layout.box(banks[("a", half)])
        bbox = layout.box(banks[("b", half)])
        edge = round(EDGE_ROW_UM * units)
        checks.expect(a["orient"] == "FS" and abox[1] == die[1] + edge, f"macros: bank A {half} along the bottom edge, a row inside it, mirrored (MX), pins up ({a['orient']})")
        checks.expect(b["orient"] == "N" and bbox[3] == die[3] - edge, f"macros: bank B {half} along the top edge, a row inside it, in R0, pins down ({b['orient']})")
    left = layout.box(banks[("a", "lo")])
    right = layout.box(banks[("a", "hi")])
    gap = ((left[2], 0, right[0], left[3] + float(settings.get("macro_halo_um", "0")) * units))
    gap_um = (gap[2] - gap[0]) / units
    checks.expect(65.0 <= gap_um <= 85.0, f"I/O gap: {gap_um:.2f} um between bank A's SRAMs (about 75 planned)")
    in_gap = [n for n in cells if overlap(layout.box(n), gap)]
    checks.expect(not in_gap, f"I/O gap: holds no cell ({len(in_gap)} found)")
    blocked = any(b[0] <= gap[0] and b[2] >= gap[2] and b[1] <= gap[1] and b[3] >= left[3] for b in layout.design["blockages"])
    checks.expect(blocked, "I/O gap: a placement blockage covers it")

    # each bank's read data registers (those that its SRAMs' A_DOUT pins load) along the SRAMs' pin edge,
    # the multipliers between the rows
    pin_edge = {"a": layout.box(banks[("a", "lo")])[3], "b": layout.box(banks[("b", "lo")])[1]}
    for bank in ("a", "b"):
        registers = set()
        for half in ("lo", "hi"):
            sram = banks[(bank, half)]
            for (inst, pin), net in layout.pin_nets.items():
                if inst != sram or not pin.startswith("A_DOUT"):
                    continue
                pending = [net]
                while pending:
                    for cell, load in layout.loads(pending.pop()):
                        master = layout.design["components"].get(cell, {}).get("master", "")
                        if PASS_ON.match(master):
                            pending.append(layout.pin_nets.get((cell, "X")))
                        elif load == "D" and re.match(r"^sg13g2_s?df", master):
                            registers.add(cell)
        ys = [(layout.box(n)[1] + layout.box(n)[3]) / 2 for n in registers]
        far = [y for y in ys if abs(y - pin_edge[bank]) > 60 * units]
        checks.expect(len(ys) == 64 and not far, f"units: bank {bank.upper()}'s {len(ys)} read data registers within 60 um of its pin edge ({len(far)} farther)")
    ys = [(layout.box(n)[1] + layout.box(n)[3]) / 2 for n in cells if n.startswith("u_multiplier_array.")]
    span = pin_edge["b"] - pin_edge["a"]
    centre = sum(ys) / len(ys) if ys else -1
    checks.expect(pin_edge["a"] + span / 4 <= centre <= pin_edge["b"] - span / 4,
                  f"units: the multiplier array's {len(ys)} registers centre in the middle half between the SRAM rows")

    checks.expect(len(pins) == 150, f"pins: 150 signal pins ({len(pins)} found)")
    expected = strip_pin_plan(pins.keys())["bottom"]
    checks.expect(len(expected) == len(pins), f"pins: every pin is in the planned order ({len(pins) - len(expected)} are not)")
    off_edge = [n for n, p in pins.items() if p["y"] is None or p["y"] > 1 * units]
    checks.expect(not off_edge, f"pins: all on the bottom edge ({len(off_edge)} elsewhere)")
    outside = [n for n, p in pins.items() if p["x"] is None or not gap[0] <= p["x"] <= gap[2]]
    checks.expect(not outside, f"pins: all within the I/O gap ({len(outside)} outside)")
    by_x = [n for n, p in sorted(pins.items(), key=lambda item: item[1]["x"] or 0)]
    checks.expect(by_x == expected, "pins: left to right in the planned order")
    xs = [pins[n]["x"] for n in by_x]
    steps = {b - a for a, b in zip(xs, xs[1:])}
    checks.expect(steps == {round(0.48 * units)}, f"pins: one track (0.48 um) apart ({sorted(s / units for s in steps)[:4]})")
    layers = [pins[n]["layer"] for n in by_x]
    alternate = all(layer == ("Metal2" if i % 2 == 0 else "Metal4") for i, layer in enumerate(layers))
    checks.expect(alternate, "pins: alternately on Metal2 and Metal4")
    middle = (gap[0] + gap[2]) / 2
    centre = (xs[0] + xs[-1]) / 2 if xs else 0
    checks.expect(abs(centre - middle) <= 1 * units, f"pins: centred on the gap ({(centre - middle) / units:+.2f} um)")


def check_top(checks, layout, settings, macros, cells, pins, die_w, die_h):
    units = layout.units
    die = layout.design["die"]
    checks.expect(abs(die_w / die_h - 2.5) <= 0.01, f"outline: {die_w:.2f} x {die_h:.2f} um is 2.5:1 ({die_w / die_h:.3f})")
    strips = {}
    for name, comp in macros.items():
        match = re.search(r"u_strip([0-3])$", name)
        if checks.expect(bool(match), f"macros: {name} is a strip"):
            strips[int(match.group(1))] = name
            checks.expect(comp["orient"] == "N", f"macros: {name} in R0 ({comp['orient']})")
    if not checks.expect(sorted(strips) == [0, 1, 2, 3], "macros: u_strip0 to u_strip3"):
        return
    boxes = [layout.box(strips[s]) for s in range(4)]
    edge = round(EDGE_ROW_UM * units)
    checks.expect(all(b[3] == die[3] - edge and b[1] == boxes[0][1] for b in boxes), "strips: side by side along the top edge, a row inside it")
    checks.expect(all(boxes[s][2] <= boxes[s + 1][0] for s in range(3)), "strips: in channel order, u_strip0 at the left")
    halo = float(settings.get("macro_halo_um", "0")) * units
    for s in range(3):
        width = (boxes[s + 1][0] - boxes[s][2]) / units
        checks.expect(0 < width <= 40.0, f"channel {s}: {width:.2f} um wide (at most 40)")
        channel = (boxes[s][2], boxes[s][1] - halo, boxes[s + 1][0], die[3])
        found = [n for n in cells if overlap(layout.box(n), channel)]
        checks.expect(not found, f"channel {s}: holds no cell ({len(found)} found)")
    above = [n for n in cells if layout.box(n)[1] >= boxes[0][1] - halo and
             boxes[0][0] - halo < layout.box(n)[2] and layout.box(n)[0] < boxes[3][2] + halo]
    checks.expect(not above, f"band: top logic lies below the strips ({len(above)} cells beside them)")

    # units: each strip's share of the band logic under it, the tower sum and framer at the right end,
    # the ring master and reset synchronizers at the left end
    share = {r"^energy\[(\d+)\]": 48, r"^u_spike_filter\.filtered\[(\d+)\]": 48, r"^u_adder_tree\.strip_sum\[(\d+)\]": 14}
    for pattern, bits in share.items():
        found = {}
        for name in cells:
            match = re.match(pattern, name)
            if match:
                found.setdefault(int(match.group(1)) // bits, []).append(layout.box(name))
        for strip in range(4):
            boxes_here = found.get(strip, [])
            centre = sum((b[0] + b[2]) / 2 for b in boxes_here) / len(boxes_here) if boxes_here else -1
            unit = pattern.strip("^").split("\\")[0]
            checks.expect(boxes[strip][0] <= centre <= boxes[strip][2],
                          f"units: {unit} of strip {strip} under that strip ({len(boxes_here)} registers)")
    for prefix, side in (("u_framer.", "right"), ("u_adder_tree.tower_", "right"), ("u_ring_master.", "left"),
                         ("u_core_reset_sync.", "left"), ("u_ring_reset_sync.", "left")):
        xs = [(layout.box(n)[0] + layout.box(n)[2]) / 2 for n in cells if n.startswith(prefix)]
        centre = sum(xs) / len(xs) if xs else -1
        edge = die[2] - 0.12 * (die[2] - die[0]) if side == "right" else die[0] + 0.12 * (die[2] - die[0])
        near = (centre >= edge) if side == "right" else (0 <= centre <= edge)
        checks.expect(bool(xs) and near, f"units: {prefix.rstrip('.')} at the {side} end ({len(xs)} cells)")

    plan = top_pin_plan(pins)
    sample, trigger, bottom = plan["sample"], plan["trigger"], plan["bottom"]
    off = [n for n in bottom if n not in pins or pins[n]["y"] is None or pins[n]["y"] > units]
    checks.expect(len(sample) == 208 and not off, f"pins: sample bus, strobe and trigger bus on the bottom edge ({len(off)} off)")
    if off:
        return
    xs = [pins[n]["x"] for n in bottom]
    checks.expect(xs == sorted(xs), "pins: sample bus in channel order, strobe beside it, then the trigger bus in lane order")
    under = all(boxes[i // 52][0] <= pins[n]["x"] <= boxes[i // 52][2] for i, n in enumerate(sample))
    checks.expect(under, "pins: each strip's sample bits lie under that strip")
    right_end = min(pins[n]["x"] for n in trigger) >= die[2] - 0.05 * (die[2] - die[0])
    checks.expect(right_end, "pins: trigger bus at the right end of the bottom edge")
    left = plan["left"]
    checks.expect(len(left) + len(bottom) == len(pins), f"pins: every other pin is planned for the left edge ({len(pins) - len(left) - len(bottom)} not)")
    on_left = all(pins[n]["x"] is not None and pins[n]["x"] <= units for n in left)
    checks.expect(on_left, "pins: clocks, resets, bcr, ring, test and scan ports on the left edge")
    ys = [pins[n]["y"] for n in left]
    checks.expect(ys == sorted(ys), "pins: left edge in the planned order from the bottom up")


if __name__ == "__main__":
    sys.exit(main())
