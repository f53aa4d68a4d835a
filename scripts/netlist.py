"""Flat gate-level Verilog as the layout tool writes it, and what the netlist simulations share."""

import re
from pathlib import Path

MODULE = re.compile(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# Flops and latches whose outputs get a small clock-to-output delay in simulation. Clock gates keep
# zero delay, so that a gated clock edge stays in step with the free clock.
STORAGE_PRIMITIVES = re.compile(r"^\s*ihp_(dff|latch)\w*\s*\(", re.M)
SPECIFY_PATH = re.compile(r"\(\s*(?:posedge\s+|negedge\s+)?(\w+)\s*[*=]>\s*\(\s*(\w+)")


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            for name, body in MODULE.findall(Path(path).read_text()):
                self.modules[name] = body

    def ports(self, module):
        found = []
        for direction, high, low, name in PORT.findall(self.modules[module]):
            width = abs(int(high) - int(low)) + 1 if high else 1
            found.append((direction, name, width, int(low) if low else 0))
        return found

    def instances(self, module):
        return [(master, name[1:] if name.startswith("\\") else name)
                for master, name in INSTANCE.findall(self.modules[module]) if master not in KEYWORDS]

    def scopes(self, module, prefix="dut"):
        """(scope path, module) of the module and of every instance of another netlist module below it"""
        found = [(prefix, module)]
        for master, name in self.instances(module):
            if master in self.modules:
                found += self.scopes(master, f"{prefix}.{reference(name)}")
        return found


def reference(name):
    """A name as one element of a hierarchical reference"""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def storage_paths(model_files):
    """{cell: [(input, output)]} of the kit's flops and latches, from their specify blocks"""
    found = {}
    for path in model_files:
        for name, body in MODULE.findall(Path(path).read_text(errors="replace")):
            if not STORAGE_PRIMITIVES.search(body) or "specify" not in body:
                continue
            # the kit declares several outputs on one line
            outputs = {word.strip() for names in re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
                       for word in names.split(",")}
            if "GCLK" in outputs:
                continue
            specify = body[body.index("specify"):]
            found[name] = sorted({(a, b) for a, b in SPECIFY_PATH.findall(specify) if b in outputs})
    return found


def write_sdf(path, netlist, module, paths, delay_ns):
    """Clock-to-output and reset-to-output delays of every flop and latch of one module"""
    lines = ['(DELAYFILE', '(SDFVERSION "3.0")', f'(DESIGN "{module}")', '(DIVIDER /)', '(TIMESCALE 1ns)']
    count = 0
    for master, name in netlist.instances(module):
        if master not in paths:
            continue
        lines.append(f'(CELL (CELLTYPE "{master}") (INSTANCE {sdf_name(name)}) (DELAY (ABSOLUTE')
        for source, output in paths[master]:
            lines.append(f'  (IOPATH {source} {output} ({delay_ns}) ({delay_ns}))')
        lines.append(')))')
        count += 1
    lines.append(')')
    Path(path).write_text("\n".join(lines) + "\n")
    return count


def connections(netlist, module, driven):
    """Named port connections: the driven ports as given, every other input tied low, outputs open"""
    words = []
    for direction, name, width, _ in netlist.ports(module):
        if name in driven:
            words.append(f".{name}({driven[name]})")
        elif direction == "input":
            words.append(f".{name}({width}'d0)")
        else:
            words.append(f".{name}()")
    return ",\n    ".join(words)


def simulation_ended(out, level, check):
    """The simulator's status as the make macro records it: 0 for a clean end"""
    status = out / "sim.status"
    if status.is_file() and status.read_text().strip() == "0":
        return True
    print(f"FAIL  {level}: the simulation did not end cleanly ({status}: "
          f"{status.read_text().strip() if status.is_file() else 'missing'}), see {out / 'sim.log'}")
    print(f"{check}: FAIL")
    return False
