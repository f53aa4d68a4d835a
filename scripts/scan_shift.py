#!/usr/bin/env python3
"""Scan shift through every chain of a level's netlist: a pattern in at scan_in, the same pattern out at
scan_out after exactly the chain's length in cycles."""
# Seen to fail (tests/cases/scan_shift/README.rst): a strip netlist with one flop taken out of chain 1.

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, connections, simulation_ended, storage_paths, write_sdf  # noqa: E402

PERIOD_NS = 40.0
SCAN_FLOP = re.compile(r"^sg13g2_sdf")

TESTBENCH = """`timescale 1ns/10ps
module tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  integer response;

  {module} dut (
    {ports}
  );

  // Both clocks in phase, as the tester drives them in shift
  always #{half} clock = ~clock;

  initial begin
{annotate}
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fwrite(response, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
    end
    $fwrite(response, "end\\n");
    $fclose(response);
    $finish;
  end
endmodule
"""


def chain_lengths(report):
    """{port index: flops} from the stitch report's 'chain N out scan_out[N] length L' lines"""
    found = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"^chain (\d+) out scan_out\[\d+\] length (\d+)$", line)
        if match:
            found[int(match.group(1))] = int(match.group(2))
    if not found:
        raise SystemExit(f"scan_shift: FAIL, no chain lengths in {report}")
    return found


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    if args.top not in netlist.modules:
        raise SystemExit(f"scan_shift: FAIL, no module {args.top} in {' '.join(args.netlist)}")
    ports = {name: width for _, name, width, _ in netlist.ports(args.top)}
    needed = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]
    missing = [name for name in needed if name not in ports]
    if missing:
        raise SystemExit(f"scan_shift: FAIL, {args.top} has no port {', '.join(missing)}")
    chains = ports["scan_in"]

    # Expected lengths: the level's own chains, and the strips' chains at 4s+k through the top
    expected = chain_lengths(args.chains)
    if args.block_chains:
        for index, length in chain_lengths(args.block_chains).items():
            for strip in range(args.blocks):
                expected[4 * strip + index] = length
    if sorted(expected) != list(range(chains)):
        raise SystemExit(f"scan_shift: FAIL, lengths known for chains {sorted(expected)}, the netlist has {chains}")

    # Each chain gets the flush pattern 0011 over its length, then random bits of its own seed.
    longest = max(expected.values())
    cycles = 3 * longest + 64
    streams = []
    for chain in range(chains):
        draw = random.Random(1000 + chain)
        stream = [(i // 2) % 2 for i in range(longest)] + [draw.randint(0, 1) for _ in range(cycles - longest)]
        streams.append(stream)
    with open(out / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Flops and latches switch 0.1 ns after their clock, so that a capture never races a clock tree.
    paths = storage_paths(args.model)
    annotate = []
    for index, (scope, module) in enumerate(netlist.scopes(args.top)):
        sdf = out / f"delays_{index}.sdf"
        if write_sdf(sdf, netlist, module, paths, 0.1):
            annotate.append(f'    $sdf_annotate("{sdf.name}", {scope});')
    driven = {"core_clk": "clock", "ring_clk": "clock", "core_rst_n": "1'b1", "ring_rst_n": "1'b1",
              "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    (out / "tb.sv").write_text(TESTBENCH.format(chains=chains, cycles=cycles, module=args.top,
                                                ports=connections(netlist, args.top, driven), half=PERIOD_NS / 2,
                                                annotate="\n".join(annotate)))
    files = [str(Path(p).resolve()) for p in args.model + args.netlist] + ["tb.sv"]
    (out / "files.f").write_text("\n".join(files) + "\n")

    flops = {module: sum(1 for master, _ in netlist.instances(module) if SCAN_FLOP.match(master))
             for _, module in netlist.scopes(args.top)}
    (out / "expected.json").write_text(json.dumps({"level": args.top, "chains": chains, "cycles": cycles,
                                                   "lengths": expected, "streams": streams,
                                                   "scan_flops": flops, "own_chains": sorted(chain_lengths(args.chains)),
                                                   "block_chains": args.blocks if args.block_chains else 0}))
    print(f"scan_shift: {args.top}, {chains} chains of up to {longest} flops, {cycles} shift cycles prepared in {out}")
    return 0


def judge(args):
    out = Path(args.out)
    expected = json.loads((out / "expected.json").read_text())
    level = expected["level"]
    chains = expected["chains"]
    cycles = expected["cycles"]
    if not simulation_ended(out, level, "scan_shift"):
        return 1
    response_file = out / "response.txt"
    if not response_file.is_file():
        print(f"FAIL  {level}: the simulation wrote no {response_file}")
        print("scan_shift: FAIL")
        return 1
    lines = response_file.read_text().split()
    if len(lines) != cycles + 1 or lines[-1] != "end" or any(len(line) != chains for line in lines[:-1]):
        print(f"FAIL  {level}: {response_file} is cut short or unreadable ({len(lines)} lines, {cycles + 1} expected)")
        print("scan_shift: FAIL")
        return 1

    failures = 0
    for chain in range(chains):
        length = expected["lengths"][str(chain)]
        stream = [str(bit) for bit in expected["streams"][chain]]
        seen = [line[chains - 1 - chain] for line in lines[:-1]]
        # the bit shifted in at cycle t leaves at cycle t + length
        window = range(length, cycles)
        if all(seen[t] == stream[t - length] for t in window):
            print(f"PASS  chain {chain}: {cycles - length} bits out unchanged after {length} cycles")
            continue
        failures += 1
        unknown = sum(1 for t in window if seen[t] not in "01")
        delays = [d for d in range(1, cycles - 64) if all(seen[t] == stream[t - d] for t in range(d, cycles))]
        inverted = [d for d in range(1, cycles - 64)
                    if all(seen[t] == str(1 - int(stream[t - d])) for t in range(d, cycles))]
        if delays:
            cause = f"the pattern came out after {delays[0]} cycles"
        elif inverted:
            cause = f"the pattern came out inverted after {inverted[0]} cycles"
        else:
            wrong = sum(1 for t in window if seen[t] != stream[t - length])
            cause = f"{wrong} of {len(window)} bits differ, {unknown} unknown"
        print(f"FAIL  chain {chain}: expected {length} flops, {cause}")

    # every scan flop of the level sits on one of the chains counted above
    own = sum(expected["lengths"][str(c)] for c in expected["own_chains"])
    flops = expected["scan_flops"]
    own_flops = flops.get(level, 0)
    if own == own_flops:
        print(f"PASS  {level}: its own chains hold its {own_flops} scan flops")
    else:
        failures += 1
        print(f"FAIL  {level}: its own chains hold {own} flops, the netlist has {own_flops} scan flops")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan_shift: {verdict}, {chains - min(failures, chains)} of {chains} chains shift ({level})")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("prepare")
    make.add_argument("--top", required=True)
    make.add_argument("--netlist", action="append", required=True)
    make.add_argument("--model", action="append", required=True, help="cell or macro model file of the kit")
    make.add_argument("--chains", required=True, help="the stitch report of the level")
    make.add_argument("--block-chains", help="the stitch report of the strip, whose chains the top passes through")
    make.add_argument("--blocks", type=int, default=4)
    make.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
