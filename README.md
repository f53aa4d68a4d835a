# Waiheke-TPG

Waiheke-TPG is the trigger-primitive block of a crystal-calorimeter front-end ASIC on IHP SG13G2. It takes the
16 channels of one 4x4 trigger tower at 40 MHz, runs a five-sample shaping fit per channel and crossing with
weights chosen by the pulse phase that the channel measured two crossings earlier, filters spikes, sums the
strips and the tower, and sends one 96-bit trigger word per crossing as three 32-bit beats. The core runs at
120 MHz. The design has two hardened levels: the strip partition `tpg_strip` (four channels, 13 shared
multipliers, two coefficient banks of two 512x32 SRAMs each), placed four times, and the top `tpg_top`.

![Routed top level (run top_route3): four strips over the band of top logic, the sample bus entering from the bottom edge under each strip and the trigger bus at the right end](runs/pictures/tpg_top_route3.jpg)

The design is **not signed off**. See Status below.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit whose RTL it was built from.
"Flow" marks the router's own extraction; everything else is the sign-off command's.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | 8.333 ns, slack >= 0 | strip +0.909 ns; top +0.496 ns | strip_current (fd1ac22); top_route4 with the strip of 1df60e5 |
| Hold at slow and fast, func and shift, 50 ps | slack >= 0 | strip +0.074 ns; top +0.016 ns | strip_current (fd1ac22); top_route4 |
| Scan shift, 25 MHz | slack >= 0 | strip setup +13.22 ns, hold +0.074 ns | strip_current (fd1ac22) |
| Flat timing across the hierarchy, both modes, slow and fast | slack >= 0 | func slow -0.527 ns on the core reset (own views; bound since raised, see Status) | own check, 1df60e5 |
| Throughput | 3 cycles a word | 3.0 | bench workload, lead_bench; 6cc52fb |
| Latency, sample port to last beat | at most 15 cycles | 14 | bench workload, lead_bench; 6cc52fb |
| Strip size, N_MUL in 11 to 16 | about 17,000 cells | 16,571 logic cells at N_MUL = 13 | synthesis, fde6577 |
| Top's own size | about 10,000 cells | 13,927 logic cells | synthesis, fde6577 |
| Starting utilization of the strip | 53% | 52.9% at the floorplan | floorplan check; 1df60e5 |
| Channels between strips | at most 40 um | 11.04 um | floorplan check; 1df60e5 |
| Outline | 2.5:1 | 3,870.72 x 1,546.02 um (2.504) | floorplan check; 1df60e5 |
| Static IR drop, strip plus top | 3% (2.0% + 1.0%) | strip 0.027% (sign-off, activity of the whole bench run); strip plus top 0.26% on VDD, 0.22% on VSS, estimate (own grid analysis, default activity) | strip_current (fd1ac22); own check, 1df60e5 |
| Grid current density | DC limits of the technology LEF | worst Metal1 at 33% of its limit, estimate | own check, 1df60e5 |
| TopMetal2 spacing of wide lines | 5 um beside lines over 5 um wide, over 50 um | no line over 5 um (straps 4.8 um) | own check, 1df60e5 |
| DRC and LVS | clean, no waiver | strip: DRC 0 markers, LVS clean; top: not yet reported | strip_current (fd1ac22) |
| Routing layers | strip Metal1 to Metal5; top up to TopMetal1 | strip signals on Metal2 to Metal5, routing check passes at both levels | strip_current; top_route4 |
| Scan | 4 chains a strip, 2 at the top | 4 x 439 flops a strip; 546 and 545 at the top; every chain flushed | own check, 1df60e5 |
| Coverage of the RTL | 90% of lines and branches | 100% lines, 99.6% branches | lead_coverage; 6cc52fb |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 (seed 1), 26 and 17 (seed 2) | mutants1; bench of 1b53346 |


## Status

What is closed:

- Specification, interface and design review (`doc/`), with the review's eleven cases each covered by a test
  or a run.
- RTL of every unit at full size (16 SRAMs, `N_MUL` = 13), the reference model and the self-checking
  testbench. All ten bench runs pass on the RTL, with every trigger word compared cycle by cycle.
- Constraints by mode, the technology set-up without the withdrawn 512x64 SRAM (the build fails on any
  instance of it), and the flow from synthesis to GDS at both levels, with scan, clock trees, routing, ECO and
  the strip's abstract views. Both levels route with no overflow and no router marker.
- The early sign-off passes on both placed levels. The strip built from the current RTL passes every layout,
  timing, logic, power, IR, DRC and LVS group of the sign-off that has been run on it (strip_current), and the
  top of top_route4 passes the timing, electrical, clock, placement, grid, routing and antenna groups.

What is open (see `signoff/pending` and `runs/`):

- The design is not signed off. The strip's only whole sign-off run (signoff1) was on a layout built from the
  RTL of commit 1df60e5, before the phase estimator's fix (6cc52fb) and before the testbench's final form, so
  its bench, gate simulation, coverage, mutant, power and IR checks failed on the testbench's closing line and
  on that fault. On the current RTL the strip still lacks the gate simulations and the RTL check. The top's
  whole run on top_route4 (signoff2, with strips of 1df60e5) passed every check that reported before the
  session stopped, bench, coverage and gate simulation among them; its mutants, RTL check, routing, power,
  IR, DRC and LVS had not reported. Both levels then need
  `--record`, and the top's levels check needs the strip's passing run on the same GDS.
- Flat timing missed by 0.527 ns on the core reset's path across the band; the constraints now bound that
  asynchronous path by two core periods, which has not been run yet.
- Static IR drop and current density rest on the project's own grid analysis with default activity (estimates);
  the sign-off's IR check has not yet run with the workload.
- RTL freeze is not declared yet.
- Mutants: the bars are met in two draws, but three survivors of the first draw change nothing at the ports and
  seven of the second have not been analysed yet (`runs/mutants1.rst`).


## Building and testing

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: installs what it needs and runs `make ci` |
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants of the top, lock, design and bench of the strip, the strip's flow gate (through scan stitching, gate checks, equivalence of the stitched netlist with the RTL, floorplan and scan check), and the early sign-off of both placed levels; ends with `ci: N passed, N failed` |
| `make all` | synthesis and layout of both levels through placement |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off of the strip and of the top and the project's own checks |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) before the first build.
The flow needs the installed sign-off command `signoff` (version 1.6d), OpenROAD, Verilator and the IHP SG13G2
kit in `$PDK_ROOT`, and the four tools that `tools/README.rst` lists with their versions and the steps that
each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; `tpg_pkg.sv` holds `N_MUL` |
| `model/` | the reference model that the testbench uses |
| `tb/` | the self-checking top-level testbench; `tb/pending` lists its open items |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | technology set-up and one Tcl script per layout stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits, and `pending` |
| `designs/` | the design descriptions that the sign-off reads |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | inputs written for the project's own checks |
