#!/usr/bin/env python3
"""Functional patch of ECO 1, computed from the routed start netlist and the patched RTL's synthesis.

Every net is given a signature, its value over a few thousand random assignments of the register outputs and
ports that both netlists share. A register input of the new netlist whose signature differs from the start's
is rebuilt in the start netlist from the new netlist's gates, and wherever a gate's output has a signature that
the start netlist already carries, that net is used instead. Where a net of the new netlist depends on the
monitor bit and equals a start net with the monitor at 0, the new gate is inserted at that start net, which
moves the change to the point where the compare result meets the zeroing. Start gates that drive nothing
afterwards are removed. The patched start netlist is then simulated against the new one, and the script
fails unless every register input agrees."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

SIGNATURE_BITS = 1 << 16
FANOUT_LIMIT = 8
LOCAL_PINS = 6
SCAN_TWINS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
              "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
STORAGE = re.compile(r"^(sg13g2_s?df|sg13g2_dll|sg13g2_slgcp|sg13g2_lgcp|RM_IHPSG13_)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
PREFIX = "eco1_"


# Liberty: pin directions and functions of every cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path, errors="replace"):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                cells[cell] = {"dir": {}, "func": {}}
                pin = None
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                cells[cell]["dir"][pin] = found.group(1)
            found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if found and cell and pin:
                cells[cell]["func"][pin] = found.group(1)
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("+", "|").replace("*", "&")
    text = re.sub(r"\)\s*\(", ")&(", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1&", text)
    text = re.sub(r"\)\s+(?=[\w(~])", ")&", text)
    return text


# Flat gate-level Verilog, bus connections of blocks included
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        text = Path(path).read_text()
        self.ports = {}
        for direction, high, low, name in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", text, re.M):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.insts = {}
        body = text[text.index(");") + 2:]
        for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", body, re.M | re.S):
            master, name, pins = found.groups()
            if master in ("input", "output", "wire", "assign", "module", "endmodule"):
                continue
            name = name[1:] if name.startswith("\\") else name
            self.insts[name] = (master, self.parse_pins(pins))
        self.index()

    @staticmethod
    def net_name(word):
        word = word.strip()
        return word[1:].strip() if word.startswith("\\") else word

    def parse_pins(self, text):
        pins = {}
        for found in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?=,|$)", text, re.S):
            pin, value = found.groups()
            if value.startswith("{"):
                words = [word for word in re.split(r",(?![^\[]*\])", value[1:-1]) if word.strip()]
                for bit, word in enumerate(reversed(words)):
                    pins[f"{pin}[{bit}]"] = self.net_name(word)
            elif value:
                pins[pin] = self.net_name(value)
        return pins

    def driver_net(self, key):
        """The net that INSTANCE/PIN drives"""
        name, pin = key.rsplit("/", 1)
        return self.insts[name][1][pin]

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return "input"
        base = pin.split("[")[0]
        return cell["dir"].get(pin, cell["dir"].get(base, "input"))

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads[port].append(("", port))

    def storage(self, name):
        master = self.insts[name][0]
        if STORAGE.match(master) or master not in self.cells:
            return True
        cell = self.cells[master]
        outputs = [pin for pin, direction in cell["dir"].items() if direction == "output"]
        return bool(outputs) and not cell["func"]

    def combinational_inputs(self, name):
        master, pins = self.insts[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) == "input"}


# Bit-parallel simulation over random values of the shared register outputs and ports
class Signatures:
    def __init__(self, netlist, seed, forced=None, forced_nets=None):
        self.netlist = netlist
        self.mask = (1 << SIGNATURE_BITS) - 1
        self.seed = seed
        self.forced = forced or {}
        self.values = {net: self.mask if value else 0 for net, value in (forced_nets or {}).items()}

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        return net if driver is None else f"{driver[0]}/{driver[1]}"

    def leaf(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        key = self.leaf_key(net)
        if key in self.forced:
            return self.mask if self.forced[key] else 0
        return biased_bits(f"{self.seed}:{key}")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is not None and self.netlist.insts[driver[0]][0] in TIE:
                self.values[current] = self.mask if TIE[self.netlist.insts[driver[0]][0]][1] else 0
                stack.pop()
                continue
            if driver is None or self.netlist.storage(driver[0]):
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            name, pin = driver
            master = self.netlist.insts[name][0]
            inputs = self.netlist.combinational_inputs(name)
            waiting = [input_net for input_net in inputs.values() if input_net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            environment = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            function = self.netlist.cells[master]["func"][pin]
            self.values[current] = eval(python_expression(function), {}, environment) & self.mask
            stack.pop()
        return self.values[net]


def biased_bits(key):
    """Random bits in four equal parts: the first even, each other part with this leaf's own bias of 1/16,
    1/2 or 15/16, so that wide decodes (an address equal to 0x001, a counter at 27) are met as well"""
    draw = random.Random(key)
    part = SIGNATURE_BITS // 4
    value = draw.getrandbits(part)
    for index in range(1, 4):
        bias = draw.choice((1, 2, 15))
        words = [draw.getrandbits(part) for _ in range(4)]
        if bias == 1:
            bits = words[0] & words[1] & words[2] & words[3]
        elif bias == 15:
            bits = words[0] | words[1] | words[2] | words[3]
        else:
            bits = words[0]
        value |= bits << (part * index)
    return value


def read_locations(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    locations = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
        locations[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return locations


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"] and words[2] == "in":
            current = words[1]
            chains[current] = {"in": words[3], "items": []}
        elif words[:1] in (["flop"], ["lockup"]):
            chains[current]["items"].append((words[0], words[1].replace("\\", ""), words[2:]))
    return chains


class Patch:
    def __init__(self, start, new, monitor_key, locations):
        self.start = start
        self.new = new
        self.locations = locations
        self.start_sig = Signatures(start, 1)
        self.new_sig = Signatures(new, 1)
        self.new_sig_off = Signatures(new, 1, {monitor_key: 0})
        self.monitor_key = monitor_key
        self.cells = {}          # new cell: (master, {pin: net})
        self.new_nets = []
        self.rewired = []        # (instance, pin, old net, new net)
        self.insertions = []     # (start net, new net, moved loads)
        self.realized = {}
        self.monitor_gates = {}
        self.anchors = {}
        self.mask = (1 << SIGNATURE_BITS) - 1
        self.by_signature = defaultdict(list)
        self.count = 0

    def index_start(self, nets):
        for net in nets:
            self.by_signature[self.start_sig.value(net)].append(net)

    def fanout(self, net):
        return len(self.start.loads.get(net, [])) + sum(
            1 for _, pins in self.cells.values() for pin, value in pins.items() if value == net and not pin.startswith("@"))

    def choose(self, candidates, near):
        # a start net with spare fanout, nearest to where the new load will stand
        def distance(net):
            driver = self.start.driver.get(net)
            if driver is None or near is None or driver[0] not in self.locations:
                return 0.0
            x, y = self.locations[driver[0]]
            return abs(x - near[0]) + abs(y - near[1])
        def delay_cell(net):
            driver = self.start.driver.get(net)
            return driver is not None and self.start.insts[driver[0]][0].startswith("sg13g2_dlygate")
        usable = [net for net in candidates if self.fanout(net) < FANOUT_LIMIT and not net.startswith("clknet")]
        if not usable:
            return None
        return min(usable, key=lambda net: (delay_cell(net), distance(net), self.fanout(net), net))

    def new_net(self):
        self.count += 1
        name = f"{PREFIX}net_{self.count}"
        self.new_nets.append(name)
        return name

    def add_cell(self, master, pins, name=None):
        if name is None:
            self.count += 1
            name = f"{PREFIX}cell_{self.count}"
        self.cells[name] = (master, pins)
        return name

    def constant(self, value):
        tie = "sg13g2_tiehi" if value else "sg13g2_tielo"
        pin = TIE[tie][0]
        nets = [net for net, (name, driver_pin) in self.start.driver.items()
                if self.start.insts[name][0] == tie and self.fanout(net) < FANOUT_LIMIT]
        if nets:
            return sorted(nets)[0]
        net = self.new_net()
        self.add_cell(tie, {pin: net})
        return net

    def realize(self, net, near=None):
        """A start net, existing or new, with the new netlist's function of net"""
        if net in self.realized:
            return self.realized[net]
        signature = self.new_sig.value(net)
        driver = self.new.driver.get(net)
        literal = net in ("1'b0", "1'h0", "1'b1", "1'h1") or (driver is not None and self.new.insts[driver[0]][0] in TIE)
        if literal:
            result = self.constant(1 if signature else 0)
            self.realized[net] = result
            return result
        # A net that no random cycle moved is taken for no start net: it may be a rare event, not a constant.
        if signature in (0, self.new_sig.mask):
            return self.copy(net)
        found = self.choose(self.by_signature.get(signature, []), near)
        if found is not None:
            self.realized[net] = found
            return found
        return self.copy(net, near)

    def monitor_gate(self, new_net, start_net, monitor_net):
        """A gate on start_net that gives new_net's function, start_net or (a and monitor) or start_net and not
        (a and monitor), with a one of the registers that new_net reads. It stands where start_net's driver
        stands."""
        target = self.new_sig.value(new_net)
        x = self.start_sig.value(start_net)
        driver = self.start.driver.get(start_net)
        gates_before = set(self.cells)
        output = self.monitor_gate_form(target, x, driver, start_net, new_net, monitor_net)
        if output is not None and driver is not None:
            for name in set(self.cells) - gates_before:
                self.anchors[name] = driver[0]
        return output

    def monitor_gate_form(self, target, x, driver, start_net, new_net, monitor_net):
        inverter = None
        if driver is not None and self.start.insts[driver[0]][0].startswith("sg13g2_inv_"):
            inverter = self.start.insts[driver[0]][1]["A"]
        m = self.new_sig.leaf(self.new.driver_net(self.monitor_key))
        for register, pin in sorted(support_registers(self.new, new_net)):
            key = f"{register}/{pin}"
            if key == self.monitor_key or register not in self.start.insts:
                continue
            a_net = self.start.insts[register][1][pin]
            a = self.start_sig.value(a_net)
            if x | (a & m) == target:
                output = self.new_net()
                name = self.add_cell("sg13g2_a21o_1", {"A1": a_net, "A2": monitor_net, "B1": start_net, "X": output},
                                     name=f"{PREFIX}monitor_{len(self.monitor_gates) + 1}")
                self.monitor_gates[output] = [name]
                return output
            if x & ~(a & m) & self.mask == target and inverter is not None:
                # the start's inverter onto the zeroing net becomes an AND-OR-invert with the monitor term
                output = self.new_net()
                name = self.add_cell("sg13g2_a21oi_1", {"A1": a_net, "A2": monitor_net, "B1": inverter, "Y": output},
                                     name=f"{PREFIX}monitor_{len(self.monitor_gates) + 1}")
                self.monitor_gates[output] = [name]
                return output
            if x & ~(a & m) & self.mask == target:
                both = self.new_net()
                output = self.new_net()
                first = self.add_cell("sg13g2_nand2_1", {"A": a_net, "B": monitor_net, "Y": both},
                                      name=f"{PREFIX}monitor_{len(self.monitor_gates) + 1}a")
                second = self.add_cell("sg13g2_and2_1", {"A": start_net, "B": both, "X": output},
                                       name=f"{PREFIX}monitor_{len(self.monitor_gates) + 1}b")
                self.monitor_gates[output] = [first, second]
                return output
        return None

    def needed_value(self, start_net, movable, reach, moves, cells):
        """The signature that the movable loads of start_net would need, from the start with those loads on
        a probe net held at 0 and at 1, or None where no value gives the new function"""
        probe = f"{PREFIX}probe"
        trial = apply(self.start, self, moves + [(load, pin, start_net, probe) for load, pin in movable], cells)
        low = Signatures(trial, 1, forced_nets={probe: 0})
        high = Signatures(trial, 1, forced_nets={probe: 1})
        needed = 0
        known = 0
        for name, pin in reach:
            net = trial.insts[name][1][pin]
            target = self.new_sig.value(self.new.insts[name][1][pin])
            at_low, at_high = low.value(net), high.value(net)
            care = at_low ^ at_high
            if (at_low ^ target) & ~care & self.mask:
                return None
            value = ~(at_high ^ target) & care & self.mask
            if (needed ^ value) & known & care:
                return None
            needed |= value
            known |= care
        if not known:
            return None
        return needed, known

    def monitor_gate_for(self, start_net, needed, monitor_net):
        """A monitor gate on start_net whose output has the needed value, beside start_net's driver: the net or
        the monitor bit, the net and not the monitor bit, or the same with the monitor bit gated by one of the
        registers that the net reads"""
        value, known = needed
        x = self.start_sig.value(start_net)
        m = self.new_sig.leaf(self.new.driver_net(self.monitor_key))
        driver = self.start.driver.get(start_net)
        inverter = None
        if driver is not None and self.start.insts[driver[0]][0].startswith("sg13g2_inv_"):
            inverter = self.start.insts[driver[0]][1]["A"]
        choices = [(None, None)] + [(register, pin) for register, pin in sorted(support_registers(self.start, start_net))]
        for register, pin in choices:
            if register is None:
                # the monitor bit alone, where the registers behind the loads need nothing more
                forms = [("or_monitor", x | m), ("and_not_monitor", x & ~m & self.mask)]
            else:
                a_net = self.start.insts[register][1][pin]
                a = self.start_sig.value(a_net)
                forms = [("or", x | (a & m)), ("and_not", x & ~(a & m) & self.mask)]
            for form, result in forms:
                if (result ^ value) & known:
                    continue
                before = set(self.cells)
                number = len(self.monitor_gates) + 1
                output = self.new_net()
                if form == "or_monitor":
                    names = [self.add_cell("sg13g2_or2_1", {"A": start_net, "B": monitor_net, "X": output},
                                           name=f"{PREFIX}monitor_{number}")]
                elif form == "and_not_monitor":
                    names = [self.add_cell("sg13g2_nor2b_1", {"A": monitor_net, "B_N": start_net, "Y": output},
                                           name=f"{PREFIX}monitor_{number}")]
                elif form == "or":
                    names = [self.add_cell("sg13g2_a21o_1", {"A1": a_net, "A2": monitor_net, "B1": start_net, "X": output},
                                           name=f"{PREFIX}monitor_{number}")]
                elif inverter is not None:
                    # the start's inverter onto the zeroing net gives way to an AND-OR-invert
                    names = [self.add_cell("sg13g2_a21oi_1", {"A1": a_net, "A2": monitor_net, "B1": inverter, "Y": output},
                                           name=f"{PREFIX}monitor_{number}")]
                else:
                    both = self.new_net()
                    names = [self.add_cell("sg13g2_nand2_1", {"A": a_net, "B": monitor_net, "Y": both}, name=f"{PREFIX}monitor_{number}a"),
                             self.add_cell("sg13g2_and2_1", {"A": start_net, "B": both, "X": output}, name=f"{PREFIX}monitor_{number}b")]
                self.monitor_gates[output] = names
                if driver is not None:
                    for name in set(self.cells) - before:
                        self.anchors[name] = driver[0]
                return output
        return None

    def drop_gate(self, output):
        for name in self.monitor_gates.pop(output):
            del self.cells[name]
            self.anchors.pop(name, None)

    def copy(self, net, near=None):
        signature = self.new_sig.value(net)
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit(f"patch: the new netlist's port net {net} has no equal in the start netlist")
        name, pin = driver
        master, pins = self.new.insts[name]
        # Buffers and inverter pairs of the new netlist are its own fanout repair: the start net is buffered
        # where it stands, so the patch takes what they carry.
        if re.match(r"sg13g2_(buf|dlygate)", master):
            result = self.realize(pins["A"], near)
            self.realized[net] = result
            return result
        if master.startswith("sg13g2_inv_"):
            inner = self.new.driver.get(pins["A"])
            if inner is not None and self.new.insts[inner[0]][0].startswith("sg13g2_inv_"):
                result = self.realize(self.new.insts[inner[0]][1]["A"], near)
                self.realized[net] = result
                return result
        if self.new.storage(name):
            if name in self.start.insts:
                # a register that both have: its output, whichever net carries it in the start netlist
                matches = [value for value_pin, value in self.start.insts[name][1].items() if value_pin == pin]
                result = matches[0]
            else:
                result = f"{PREFIX}{re.sub(r'[^A-Za-z0-9_]', '_', name)}_{pin}"
                self.new_nets.append(result)
            self.realized[net] = result
            return result
        output = self.new_net()
        self.realized[net] = output
        connections = {pin: output}
        for input_pin, input_net in self.new.combinational_inputs(name).items():
            connections[input_pin] = self.realize(input_net, near)
        self.add_cell(master, connections)
        # Where the monitor enters: a start net equal to this one with the monitor off takes the new gate.
        off = self.new_sig_off.value(net)
        if off != signature and off not in (0, self.new_sig.mask) and self.by_signature.get(off):
            self.insertions.append((net, output, off))
        return output


def near_nets(netlist, net, levels, depth=4):
    """The start nets within depth gates before a register input, zeroing nets behind an inverter first,
    then the farther ones first"""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, distance = frontier.pop(0)
        if current in seen or distance > depth:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or netlist.storage(driver[0]):
            continue
        found.append((current, distance))
        for item in netlist.combinational_inputs(driver[0]).values():
            frontier.append((item, distance + 1))

    def order(item):
        current, distance = item
        driver = netlist.driver[current]
        behind_inverter = netlist.insts[driver[0]][0].startswith("sg13g2_inv_")
        return (not behind_inverter, -distance, current)
    return [current for current, _ in sorted(found, key=order)]


def logic_level(netlist, net, levels):
    """Gates between the net and the nearest register outputs or ports, on the longest path"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in levels:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None or netlist.storage(driver[0]):
            levels[current] = 0
            stack.pop()
            continue
        inputs = list(netlist.combinational_inputs(driver[0]).values())
        waiting = [item for item in inputs if item not in levels]
        if waiting:
            stack.extend(waiting)
            continue
        levels[current] = 1 + max((levels[item] for item in inputs), default=0)
        stack.pop()
    return levels[net]


def support_registers(netlist, net):
    """The register and block outputs that a net's combinational cone reads"""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            continue
        if netlist.storage(driver[0]):
            found.add(driver)
            continue
        stack.extend(netlist.combinational_inputs(driver[0]).values())
    return found


def load_reach_of(netlist, name, pin):
    """The registers that one load pin leads to: itself if it is a register's, else those after its cell"""
    if netlist.storage(name):
        return {(name, pin)}
    master, pins = netlist.insts[name]
    reach = set()
    for out_pin, out_net in pins.items():
        if netlist.direction(master, out_pin) == "output":
            reach |= forward_registers(netlist, out_net)
    return reach


def forward_registers(netlist, net, limit=20000):
    reached = set()
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            if name == "" or netlist.storage(name):
                reached.add((name, pin))
                continue
            master, pins = netlist.insts[name]
            for out_pin, out_net in pins.items():
                if netlist.direction(master, out_pin) == "output":
                    stack.append(out_net)
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="routed start netlist")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True, help="scan chain report of the start")
    parser.add_argument("--chain", default="16", help="the top chain that takes the new flops")
    parser.add_argument("--monitor", default="u_config.spike_monitor$_DFF_PN0_/Q")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    start = Netlist(args.start, cells)
    new = Netlist(args.new, cells)
    locations = read_locations(args.start_def)
    chains = read_chains(args.chains)
    patch = Patch(start, new, args.monitor, locations)

    start_regs = {name for name in start.insts if start.storage(name)}
    new_regs = {name for name in new.insts if new.storage(name)}
    added = sorted(new_regs - start_regs)
    dropped = sorted(name for name in start_regs - new_regs if not name.startswith("scan_lockup"))
    if dropped:
        raise SystemExit(f"patch: registers of the start are missing from the new netlist: {dropped[:5]}")

    start_nets = set(start.driver) | set(start.loads)
    patch.index_start(sorted(start_nets))

    # Register and block inputs whose function changed
    targets = []
    for name in sorted(new_regs & start_regs):
        new_master, new_pins = new.insts[name]
        start_pins = start.insts[name][1]
        for pin, net in new_pins.items():
            if new.direction(new_master, pin) != "input" or pin not in start_pins:
                continue
            if patch.new_sig.value(net) != patch.start_sig.value(start_pins[pin]):
                targets.append((name, pin))
    for port, direction in new.ports.items():
        if direction == "output" and not port.startswith("scan_out") and patch.new_sig.value(port) != patch.start_sig.value(port):
            raise SystemExit(f"patch: output port {port} changes, which this script does not patch")

    # New registers, as scan flops beside a sibling of the same register
    for name in added:
        master, pins = new.insts[name]
        scan_master = SCAN_TWINS.get(master)
        if scan_master is None:
            raise SystemExit(f"patch: new register {name} ({master}) has no scan twin")
        q_net = patch.realize(pins["Q"])
        patch.add_cell(scan_master, {"Q": q_net}, name=name)

    # Rebuild every changed input; a changed clock gate enable counts too
    for name, pin in targets:
        near = locations.get(name)
        net = patch.realize(new.insts[name][1][pin], near)
        patch.rewired.append((name, pin, start.insts[name][1][pin], net))
    for name in added:
        master, pins = new.insts[name]
        near = locations.get(sibling_of(name, start_regs))
        for pin, net in pins.items():
            if pin in ("Q", "CLK"):
                continue
            patch.cells[name][1][pin] = patch.realize(net, near)

    # Clocks of the new flops: a leaf of the sibling's tree with spare fanout, or a buffer beside the full one
    clock_buffers = []
    for name in added:
        sibling = sibling_of(name, start_regs)
        clock = start.insts[sibling][1]["CLK"]
        if patch.fanout(clock) >= FANOUT_LIMIT:
            leaves = [net for net in set(start.driver) if net.startswith("clknet") and
                      patch.start_sig.value(net) == patch.start_sig.value(clock) and patch.fanout(net) < FANOUT_LIMIT]
            if leaves:
                clock = sorted(leaves)[0]
            else:
                buffer_name, _ = start.driver[clock]
                buffer_master, buffer_pins = start.insts[buffer_name]
                clock_net = patch.new_net()
                buffer = patch.add_cell(buffer_master, {"A": buffer_pins["A"], "X": clock_net},
                                        name=f"{PREFIX}clkbuf_{len(clock_buffers) + 1}")
                clock_buffers.append((buffer, buffer_name))
                clock = clock_net
        patch.cells[name][1]["CLK"] = clock

    # Insertions, deepest first: a start net's loads that serve only changed registers move to the new gate's
    # output, where that alone gives those registers the new function.
    target_set = set(targets)
    satisfied = set()
    moves = []
    levels = {}
    monitor_net = patch.realize(new.driver_net(args.monitor))

    # First the start's own nets near the changed registers: for each, the value that it would need for the
    # registers behind it to take the new function, from two simulations with the net held at 0 and at 1,
    # and a monitor gate on it where one of its forms gives that value.
    for name, pin in targets:
        if (name, pin) in satisfied:
            continue
        for start_net in near_nets(start, start.insts[name][1][pin], levels):
            # the loads of the net that serve changed registers alone; the others keep the start net
            movable = []
            reach = set()
            for load, load_pin in start.loads[start_net]:
                if load == "":
                    continue
                load_reach = load_reach_of(start, load, load_pin)
                if load_reach and load_reach <= target_set - satisfied:
                    movable.append((load, load_pin))
                    reach |= load_reach
            if not movable:
                continue
            needed = patch.needed_value(start_net, movable, reach, moves, cells)
            if needed is None:
                continue
            gate = patch.monitor_gate_for(start_net, needed, monitor_net)
            if gate is None:
                continue
            candidate = [(load, load_pin, start_net, gate) for load, load_pin in movable]
            trial = apply(start, patch, moves + candidate, cells)
            trial_sig = Signatures(trial, 1)
            newly = {(load, load_pin) for load, load_pin in reach
                     if trial_sig.value(trial.insts[load][1][load_pin]) == patch.new_sig.value(new.insts[load][1][load_pin])}
            if newly == reach:
                moves += candidate
                satisfied |= newly
                # the gate stands among the loads that it takes over, where the start net already reaches
                for cell in patch.monitor_gates[gate]:
                    patch.anchors[cell] = [load for load, _ in movable]
                break
            patch.drop_gate(gate)

    for new_net, output, off in patch.insertions:
        # A zeroing net behind an inverter goes first, since the inverter can take the monitor term itself.
        def order(net):
            driver = start.driver.get(net)
            behind_inverter = driver is not None and start.insts[driver[0]][0].startswith("sg13g2_inv_")
            return (not behind_inverter, logic_level(start, net, levels), net)
        for start_net in sorted(patch.by_signature[off], key=order):
            candidate = []
            reached = set()
            for name, pin in start.loads.get(start_net, []):
                if name == "" or name in patch.cells:
                    continue
                reach = load_reach_of(start, name, pin)
                if reach and reach <= target_set - satisfied:
                    candidate.append((name, pin, start_net, output))
                    reached |= reach
            if not candidate:
                continue
            # The monitor gate goes on the start net itself where one of its forms gives the new function, so
            # that it stands beside the start's own zeroing; the new netlist's gates stand in otherwise.
            gate = patch.monitor_gate(new_net, start_net, monitor_net)
            if gate is not None:
                candidate = [(name, pin, start_net, gate) for name, pin, _, _ in candidate]
            trial = apply(start, patch, moves + candidate, cells)
            trial_sig = Signatures(trial, 1)
            newly = {(name, pin) for name, pin in reached
                     if trial_sig.value(trial.insts[name][1][pin]) == patch.new_sig.value(new.insts[name][1][pin])}
            if newly and reached <= newly:
                moves += candidate
                satisfied |= newly
            elif gate is not None:
                patch.drop_gate(gate)

    # Every other changed input is rebuilt whole from the new netlist's gates
    rewire = [(name, pin, old, net) for name, pin, old, net in patch.rewired if (name, pin) not in satisfied]
    patched = apply(start, patch, moves, cells, rewire=rewire)
    removed = sweep(patched, start)
    for name in [name for name in patch.cells if name not in patched.insts]:
        del patch.cells[name]
    keep_targets = rewire + [(name, pin, old, old) for name, pin, old, net in patch.rewired if (name, pin) in satisfied]

    verify(patched, new, args.monitor)

    # Scan: each new flop after its sibling in one chain
    chain = chains[args.chain]
    scan = []
    for name in added:
        sibling = sibling_of(name, start_regs)
        names = [item[1] for item in chain["items"]]
        if sibling not in names:
            raise SystemExit(f"patch: {sibling} is not in chain {args.chain}")
        scan.append((name, sibling))

    write_outputs(Path(args.out), patch, patched, start, keep_targets, moves, removed, added, clock_buffers, scan,
                  chains, args.chain, locations)


def sibling_of(name, registers):
    base, bit = re.match(r"(.*)\[(\d+)\](\$.*)$", name).group(1, 2) if "[" in name else (None, None)
    if base is not None:
        suffix = name[name.index("]") + 1:]
        for lower in range(int(bit) - 1, -1, -1):
            for candidate in registers:
                if candidate.startswith(f"{base}[{lower}]"):
                    return candidate
    # a new single-bit register sits beside the register whose output it copies on the same clock
    scope = name.rsplit(".", 1)[0]
    siblings = sorted(candidate for candidate in registers if candidate.startswith(scope + ".spike_fraction[7]"))
    if siblings:
        return siblings[0]
    raise SystemExit(f"patch: no sibling register for {name}")


def apply(start, patch, moves, cells, rewire=()):
    patched = object.__new__(Netlist)
    patched.cells = cells
    patched.ports = dict(start.ports)
    patched.insts = {name: (master, dict(pins)) for name, (master, pins) in start.insts.items()}
    for name, (master, pins) in patch.cells.items():
        patched.insts[name] = (master, dict(pins))
    for name, pin, old, net in moves:
        patched.insts[name][1][pin] = net
    for name, pin, old, net in rewire:
        patched.insts[name][1][pin] = net
    patched.index()
    return patched


def check_pin(patched, new, patch, name, pin, old):
    """The start pin already has the new function once the insertions are in"""
    now = Signatures(patched, 1).value(patched.insts[name][1][pin])
    return now == patch.new_sig.value(new.insts[name][1][pin])


def sweep(patched, start):
    removed = []
    changed = True
    patched.index()
    while changed:
        changed = False
        for name in list(patched.insts):
            if patched.storage(name):
                continue
            master, pins = patched.insts[name]
            if master.startswith("sg13g2_antenna") or master.startswith("sg13g2_fill") or master.startswith("sg13g2_tie"):
                continue
            outputs = [net for pin, net in pins.items() if patched.direction(master, pin) == "output"]
            if outputs and all(not patched.loads.get(net) and net not in patched.ports for net in outputs):
                del patched.insts[name]
                if name in start.insts:
                    removed.append(name)
                changed = True
        if changed:
            patched.index()
    # antenna diodes left alone on a dead net go too
    for name in list(patched.insts):
        master, pins = patched.insts[name]
        if master.startswith("sg13g2_antenna") and name in start.insts:
            net = pins.get("A")
            if net is not None and net not in patched.driver:
                del patched.insts[name]
                removed.append(name)
    patched.index()
    return removed


def verify(patched, new, monitor):
    failures = []
    for seed in (2, 3):
        ours = Signatures(patched, seed)
        theirs = Signatures(new, seed)
        for name, (master, pins) in new.insts.items():
            if not new.storage(name):
                continue
            ours_pins = patched.insts[name][1]
            for pin, net in pins.items():
                if new.direction(master, pin) != "input" or pin not in ours_pins:
                    continue
                if pin == "CLK" or pin.startswith("SC"):
                    continue
                if ours.value(ours_pins[pin]) != theirs.value(net):
                    failures.append(f"{name}/{pin}")
        for port, direction in new.ports.items():
            if direction == "output" and not port.startswith("scan_out") and ours.value(port) != theirs.value(port):
                failures.append(port)
    if failures:
        raise SystemExit(f"patch: {len(set(failures))} register inputs differ after the patch: {sorted(set(failures))[:8]}")
    print(f"patch: every register input and output of the patched start equals the new netlist's (2 x {SIGNATURE_BITS} random cycles)")


def tcl_word(text):
    return "{" + text + "}"


def write_outputs(out, patch, patched, start, rewired, moves, removed, added, clock_buffers, scan, chains, chain_name, locations):
    out.mkdir(parents=True, exist_ok=True)
    nets = sorted({net for _, pins in patch.cells.values() for net in pins.values()
                   if net not in start.driver and net not in start.loads})

    # Where each new cell stands: a new register beside its sibling, a gate at the mean of the start cells
    # that it shares its small nets with. Nets of more than LOCAL_PINS pins, such as the monitor bit's, which
    # reaches every crystal, would pull a gate away from the compare that it extends.
    place = {}
    for name, sibling in scan:
        if sibling in locations:
            place[name] = locations[sibling]
    for name, anchor in patch.anchors.items():
        points = [locations[item] for item in ([anchor] if isinstance(anchor, str) else anchor) if item in locations]
        if name in patch.cells and points:
            place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    fixed = set(place)
    for _ in range(4):
        for name, (master, pins) in patch.cells.items():
            if name in fixed:
                continue
            local, wide = [], []
            for net in pins.values():
                members = [other for other, _pin in list(patched.loads.get(net, [])) +
                           ([patched.driver[net]] if net in patched.driver else []) if other not in (name, "")]
                points = [locations[other] if other in locations else place[other]
                          for other in members if other in locations or other in place]
                (local if len(members) <= LOCAL_PINS else wide).extend(points)
            points = local or wide
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Names as the database holds them, with the brackets of a flattened name escaped
    def word(name):
        return tcl_word(escape(name))
    lines = ["# Generated by eco/eco1/patch.py from the routed start and the patched RTL's synthesis; not edited by hand",
             "set eco_nets [list " + " ".join(word(net) for net in nets) + "]",
             "set eco_cells {}"]
    for name, (master, pins) in patch.cells.items():
        connections = " ".join(f"{pin} {word(net)}" for pin, net in sorted(pins.items()))
        x, y = place.get(name, (0.0, 0.0))
        lines.append(f"lappend eco_cells [list {word(name)} {master} [list {connections}] {x:.2f} {y:.2f}]")
    lines.append("set eco_rewire {}")
    for name, pin, old, net in list(moves) + [item for item in rewired if item[2] != item[3]]:
        lines.append(f"lappend eco_rewire [list {word(name)} {pin} {word(old)} {word(net)}]")
    lines.append("set eco_removed [list " + " ".join(word(name) for name in removed) + "]")
    lines.append("set eco_scan {}")
    for name, sibling in scan:
        lines.append(f"lappend eco_scan [list {word(name)} {word(sibling)}]")
    (out / "patch.tcl").write_text("\n".join(lines) + "\n")

    # Chain report with the new flops after their siblings
    report = []
    for chain, data in chains.items():
        report.append(f"chain {chain} in {data['in']}")
        length = 0
        for kind, name, rest in data["items"]:
            report.append(f"{kind} {escape(name)} {' '.join(rest)}")
            length += kind == "flop"
            for new_name, sibling in scan:
                if chain == chain_name and sibling == name:
                    report.append(f"flop {escape(new_name)} {' '.join(rest)}")
                    length += 1
        out_port = data["in"].replace("scan_in", "scan_out")
        report.append(f"chain {chain} out {out_port} length {length}")
    (out / "scan_chains.txt").write_text("\n".join(report) + "\n")

    masters = defaultdict(int)
    for name, (master, _) in patch.cells.items():
        masters[master] += 1
    summary = [f"new registers {len(added)}: {', '.join(added)}",
               f"new cells {len(patch.cells)} (registers {len(added)}, clock buffers {len(clock_buffers)}, gates {len(patch.cells) - len(added) - len(clock_buffers)})",
               "by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())),
               f"start pins moved to new nets {len(moves) + sum(1 for item in rewired if item[2] != item[3])}"
               f" (at the monitor's insertion points {len(moves)})",
               f"start cells removed {len(removed)}: {', '.join(removed)}",
               f"new nets {len(nets)}"]
    for name, pin, old, net in moves:
        summary.append(f"insert  {name}/{pin}: {old} -> {net}")
    for name, pin, old, net in rewired:
        summary.append(f"rewire  {name}/{pin}: {old} -> {net}" if old != net else f"kept    {name}/{pin}: {old}")
    for buffer, beside in clock_buffers:
        summary.append(f"clock buffer {buffer} beside {beside}")
    (out / "patch.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:6]))


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


if __name__ == "__main__":
    sys.exit(main())
