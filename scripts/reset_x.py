#!/usr/bin/env python3
"""Four-state reset of a level's netlist from unknown registers: after the resets, no control output and no
SRAM enable may be unknown."""
# Seen to fail (tests/cases/reset_x/README.rst): a strip netlist whose data-path reset never reaches its
# registers.

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, connections, simulation_ended, reference, storage_paths, write_sdf  # noqa: E402

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_ENABLES = ["A_MEN", "A_WEN", "A_REN"]
CONTROL_OUTPUTS = ["trigger_valid", "fit_valid", "ring_out"]

# Core clock at 120 MHz and ring clock at 10 MHz, on no common edge. Both resets stay low for 40 core cycles,
# which covers the minimum lengths (4 core cycles, 3 ring cycles), and the watch starts after the two core
# cycles in which the data-path reset reaches the SRAM pins, with a margin.
CORE_HALF_NS = 4.1665
RING_HALF_NS = 50.0
RING_OFFSET_NS = 13.7
RESET_NS = 400.0
WATCH_FROM_NS = 8 * 2 * CORE_HALF_NS
RUN_AFTER_NS = 3000.0

TESTBENCH = """`timescale 1ns/1ps
module tb;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  integer report;
  integer samples = 0;
  integer unknown [{count}];
  realtime first [{count}];
  realtime last [{count}];

  {module} dut (
    {ports}
  );

  always #{core_half} core_clk = ~core_clk;
  initial begin
    #{ring_offset};
    forever #{ring_half} ring_clk = ~ring_clk;
  end

  wire [{count}-1:0] watched = {{
{signals}
  }};

  initial begin
    for (int i = 0; i < {count}; i++) begin
      unknown[i] = 0;
      first[i] = -1.0;
      last[i] = -1.0;
    end
{annotate}
    #{reset};
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #{run_after};
    report = $fopen("watch.txt", "w");
    $fwrite(report, "samples %0d\\n", samples);
    for (int i = 0; i < {count}; i++) $fwrite(report, "%0d %0d %0.3f %0.3f\\n", i, unknown[i], first[i], last[i]);
    $fwrite(report, "end\\n");
    $fclose(report);
    $finish;
  end

  // sampled midway between core clock edges, from the watch start to the end
  always @(negedge core_clk) begin
    if ($realtime >= {watch_from}) begin
      samples++;
      for (int i = 0; i < {count}; i++) begin
        if (watched[i] !== 1'b0 && watched[i] !== 1'b1) begin
          if (unknown[i] == 0) first[i] = $realtime;
          unknown[i]++;
          last[i] = $realtime;
        end
      end
    end
  end
endmodule
"""


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    if args.top not in netlist.modules:
        raise SystemExit(f"reset_x: FAIL, no module {args.top} in {' '.join(args.netlist)}")
    ports = {name for _, name, _, _ in netlist.ports(args.top)}
    needed = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "test_mode"]
    missing = [name for name in needed if name not in ports]
    if missing:
        raise SystemExit(f"reset_x: FAIL, {args.top} has no port {', '.join(missing)}")

    # watched: the level's control outputs and every enable of every SRAM below it
    watched = [(name, f"dut.{name}") for name in CONTROL_OUTPUTS if name in ports]
    for scope, module in netlist.scopes(args.top):
        if scope != "dut":
            block_ports = {name for _, name, _, _ in netlist.ports(module)}
            watched += [(f"{scope[4:]}/{name}", f"{scope}.{name}") for name in CONTROL_OUTPUTS if name in block_ports]
        for master, name in netlist.instances(module):
            if master == SRAM:
                path = f"{scope}.{reference(name)}"
                label = f"{scope[4:] + '/' if scope != 'dut' else ''}{name}"
                watched += [(f"{label}/{pin}", f"{path}.{pin}") for pin in SRAM_ENABLES]
    if not any("/" in label for label, _ in watched):
        raise SystemExit(f"reset_x: FAIL, no instance of {SRAM} below {args.top}")

    paths = storage_paths(args.model)
    annotate = []
    for index, (scope, module) in enumerate(netlist.scopes(args.top)):
        sdf = out / f"delays_{index}.sdf"
        if write_sdf(sdf, netlist, module, paths, 0.1):
            annotate.append(f'    $sdf_annotate("{sdf.name}", {scope});')
    # watched[0] is the last in the concatenation
    signals = ",\n".join(f"    {path}" for _, path in reversed(watched))
    driven = {"core_clk": "core_clk", "ring_clk": "ring_clk", "core_rst_n": "core_rst_n", "ring_rst_n": "ring_rst_n",
              "scan_en": "1'b0", "test_mode": "1'b0"}
    (out / "tb.sv").write_text(TESTBENCH.format(
        count=len(watched), module=args.top, ports=connections(netlist, args.top, driven), core_half=CORE_HALF_NS,
        ring_half=RING_HALF_NS, ring_offset=RING_OFFSET_NS, signals=signals, annotate="\n".join(annotate),
        reset=RESET_NS, run_after=RUN_AFTER_NS, watch_from=WATCH_FROM_NS))
    files = [str(Path(p).resolve()) for p in args.model + args.netlist] + ["tb.sv"]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "watched.json").write_text(json.dumps({"level": args.top, "watched": [label for label, _ in watched]}))
    print(f"reset_x: {args.top}, {len(watched)} signals watched, prepared in {out}")
    return 0


def judge(args):
    out = Path(args.out)
    setup = json.loads((out / "watched.json").read_text())
    level = setup["level"]
    labels = setup["watched"]
    if not simulation_ended(out, level, "reset_x"):
        return 1
    report = out / "watch.txt"
    rows = report.read_text().split("\n") if report.is_file() else []
    if not rows or rows[0].split()[:1] != ["samples"] or "end" not in rows:
        print(f"FAIL  {level}: the simulation wrote no complete {report}")
        print("reset_x: FAIL")
        return 1
    samples = int(rows[0].split()[1])
    failures = 0
    for row in rows[1:rows.index("end")]:
        index, unknown, first, last = row.split()
        label = labels[int(index)]
        if int(unknown) == 0:
            print(f"PASS  {label}: known in all {samples} samples")
        else:
            failures += 1
            print(f"FAIL  {label}: unknown in {unknown} of {samples} samples, from {first} ns to {last} ns")
    if len(rows[1:rows.index("end")]) != len(labels) or samples == 0:
        failures += 1
        print(f"FAIL  {level}: the report holds {len(rows) - 2} rows and {samples} samples for {len(labels)} signals")
    verdict = "FAIL" if failures else "PASS"
    print(f"reset_x: {verdict}, {len(labels) - failures} of {len(labels)} signals known after reset ({level})")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("prepare")
    make.add_argument("--top", required=True)
    make.add_argument("--netlist", action="append", required=True)
    make.add_argument("--model", action="append", required=True, help="cell or macro model file of the kit")
    make.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
