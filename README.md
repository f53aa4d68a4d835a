# Waiheke-TPG

Waiheke-TPG is the trigger-primitive block of a crystal-calorimeter front-end ASIC on IHP SG13G2. It takes the
16 channels of one 4x4 trigger tower at 40 MHz, runs a five-sample shaping fit per channel and crossing with
weights chosen by the pulse phase that the channel measured two crossings earlier, filters spikes, sums the
strips and the tower, and sends one 96-bit trigger word per crossing as three 32-bit beats. The core runs at
120 MHz. The design has two hardened levels: the strip partition `tpg_strip` (four channels, 13 shared
multipliers, two coefficient banks of two 512x32 SRAMs each), placed four times, and the top `tpg_top`.

![Routed top level (run top_route5): four strips over the band of top logic, the sample bus entering from the bottom edge under each strip and the trigger bus at the right end](runs/pictures/tpg_top_route5.jpg)

The design is **not signed off**. See Status below.

## Targets and results

Each figure names the run that made it (records in `runs/`) and the commit whose RTL or bench it came from.
The RTL is frozen at commit 6cc52fb (see the specification, RTL freeze). Both levels were built from it with
the flow of commit 367e7ad (strip_route4, top_route5) and had whole sign-off runs (signoff3). "Flow" marks the
router's own extraction; everything else is the sign-off command's or, where named, the project's own checks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | 8.333 ns, slack >= 0 | strip +0.909 ns; top +0.402 ns | signoff3, 6cc52fb |
| Hold at slow and fast, func and shift, 50 ps | slack >= 0 | strip +0.074 ns; top +0.054 ns (func, fast), +0.007 ns (shift, fast) | signoff3, 6cc52fb |
| Scan shift, 25 MHz | slack >= 0 | strip setup +13.22 ns, hold +0.074 ns; top setup +13.91 ns, hold +0.007 ns | signoff3, 6cc52fb |
| Flat timing across the hierarchy, both modes, slow and fast | slack >= 0 | setup +0.402 ns (func, slow), hold +0.007 ns (shift, fast) | own check on the sign-off's netlists and parasitics of signoff3 |
| Throughput | 3 cycles a word | 3.0 | signoff3 bench, bench of db63262 |
| Latency, sample port to last beat | at most 15 cycles | 14 | signoff3 bench, bench of db63262 |
| Strip size, N_MUL in 11 to 16 | about 17,000 cells | 16,656 logic cells at N_MUL = 13 | signoff3, 6cc52fb |
| Top's own size | about 10,000 cells | 13,938 logic cells | synthesis of top_route5, 6cc52fb |
| Starting utilization of the strip | 53% | 52.97% in the fixed outline | floorplan of strip_route4, 6cc52fb |
| Channels between strips | at most 40 um | 11.04 um | floorplan check of top_route5 |
| Outline | 2.5:1, fixed at RTL freeze | strip 928.32 x 1,122.66 um; top 3,870.72 x 1,546.02 um (2.504) | floorplan check of top_route5 |
| Static IR drop, strip plus top | 3% (2.0% + 1.0%) | strip 0.027%; top 0.257% (fed at the 78 TopMetal2 strap ends of each net on signoff3's layout, strips at their own run's 22.9 mW); strip plus top 0.284% on VDD, 0.270% on VSS | signoff3; own check on signoff3 |
| Grid current density | DC limits of the technology LEF | worst Metal1 at 29% of its limit, every via layer lower | own check on signoff3 |
| TopMetal2 spacing of wide lines | 5 um beside lines over 5 um wide, over 50 um | no line over 5 um (straps 4.8 um) | own check, top_route5 |
| DRC and LVS | clean, no waiver | strip: 0 markers, LVS clean; top: 0 markers, LVS clean | signoff3 |
| Power, workload window, typical | none | strip 22.9 mW; top with four strips 102.6 mW (91.7 mW of it in the strips) | signoff3 |
| Routing layers | strip Metal1 to Metal5; top up to TopMetal1 | routing check passes at both levels | signoff3 |
| Scan | 4 chains a strip, 2 at the top | 4 x 439 flops a strip; 547 and 545 at the top; every chain flushed | own check, top_route5 |
| Coverage of the RTL | 90% of lines and branches | 100% lines, 99.6% branches (top), 99.3% (strip) | signoff3 |
| Mutants | 26 of 30 and 14 of 20 | strip 27 and 19 (bench of db63262; 25 of 30 in the strip's whole run, bench of a8b476d); top 28 and 19 (seed 1); seed 2 gave 29 of 30 with the bench of db63262 (mutants2); CI draws: strip 27 and 19, top 28 and 19 | strip_bench3, signoff3; ci_mutants |


## Status

What is closed:

- Specification, interface and design review (`doc/`), with the review's eleven cases each covered by a test
  or a run.
- RTL of every unit at full size (16 SRAMs, `N_MUL` = 13), the reference model and the self-checking
  testbench. All ten bench runs pass on the RTL, with every trigger word compared cycle by cycle.
- RTL freeze at 6cc52fb, with both outlines fixed and derived in `doc/spec.rst`.
- Constraints by mode, the technology set-up without the withdrawn 512x64 SRAM (the build fails on any
  instance of it), and the flow from synthesis to GDS at both levels, with scan, clock trees, routing, ECO and
  the strip's abstract views. Both levels route with no overflow and no router marker.
- Floorplans whose cores keep a row from the lower and upper edges and a site from the sides (see the
  specification, Floorplans). On the current layout (top_route7 / strip_route6, flow of commit 47590c8) every
  layer of both levels' GDS lies inside its outline: the strip's by `check-views-outline`, the top's by a read of
  its GDS against 3,870.72 x 1,546.02 um, since the top's LEF was not built with it.
- Whole sign-off runs of both levels on the layouts of the frozen RTL (signoff3). The strip passed every check but its mutant draw (25 of 30, bench of a8b476d) and its record; the top gave SIGNOFF OPEN, with all 29 checks passed and only the levels check (the strip's run failed) and its record open. Both records have since been
  written by `--record` runs of the bench, coverage and mutants (strip_bench3, top_record3).
- The project's own checks on the final layouts: scan shift through all 22 chains, the four-state reset check,
  flat timing in both modes at the slow and fast corners, clock trees, grid current density and IR drop of
  strip plus top, TopMetal2 spacing, macro-pin resets and the floorplan targets. All pass on the sign-off's netlists, parasitics and grid analysis of signoff3 (`make own-checks`).

What is open (see `signoff/pending` and `runs/`):

- The design is not signed off. The strip needs a whole run that passes with the current bench, which then also closes the top's levels check; `runs/signoff.csv` holds the figures of `--record` runs of the benches only.
- Mutants: the strip's whole run (signoff3) missed the bar with 25 of 30 caught; the bench was then extended
  (db63262) and catches 27 of 30, but a whole run with it was stopped by the machine's memory limit before its
  RTL check ended (`runs/signoff3.rst`). Survivors that no port-level test can see are explained in
  `runs/mutants1.rst` and `runs/mutants2.rst`. CI runs both levels' draws, and its seven survivors are those
  explained there (`runs/ci_mutants.rst`).
- `check-views-outline` compares the edges in floating-point micrometres, and on the top's GDS it flags the
  three layers that end exactly on the right edge at 3,870.72 um, so it does not pass on the top as written.
- Hold margins are thin in places: +0.007 ns in flat timing (shift, fast) on a top-level path between the ring
  and core domains' registers of the configuration transfer.

## Building and testing

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: installs what it needs and runs `make ci` |
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants of the top and of the strip, the two levels side by side on 8 and 7 cores, then the strip's flow gate (through scan stitching, gate checks, equivalence of the stitched netlist with the RTL, floorplan and scan check), and the early sign-off of both placed levels; ends with `ci: N passed, N failed` |
| `make all` | synthesis and layout of both levels through placement |
| `make views` | the hand-off set of both levels in `build/views` (GDS, LEF, Liberty and SPEF at slow, typ and fast, netlists with and without supplies, SDC of each mode) with `MANIFEST.tsv`, then their checks (`make check-views`) |
| `make signoff` | every level from a clean checkout to GDS and its hand-off views, then the sign-off of the strip and of the top and the project's own checks |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) before the first build.
The flow needs the installed sign-off command `signoff` (version 1.6d), OpenROAD, Verilator and the IHP SG13G2
kit in `$PDK_ROOT`, and the four tools that `tools/README.rst` lists with their versions and the steps that
each one runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review table (`design_review.rst`), integration notes for the chip team (`integration.rst`, with the pin tables that `make pin-table` generates) |
| `rtl/` | SystemVerilog, one module per file; `tpg_pkg.sv` holds `N_MUL` |
| `model/` | the reference model that the testbench uses |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | technology set-up and one Tcl script per layout stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the pin-table generator and the clock-arrival report (`make clock-arrival`) |
| `signoff/` | sign-off configurations, the specification's locked limits, and `pending` |
| `designs/` | the design descriptions that the sign-off reads |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | inputs written for the project's own checks |
