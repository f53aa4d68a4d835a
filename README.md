# Waiheke-TPG

Waiheke-TPG is the trigger-primitive block of a crystal-calorimeter front-end ASIC on IHP SG13G2. It takes the
16 channels of one 4x4 trigger tower at 40 MHz, runs a five-sample shaping fit per channel and crossing with
weights chosen by the pulse phase that the channel measured two crossings earlier, filters spikes, sums the
strips and the tower, and sends one 96-bit trigger word per crossing as three 32-bit beats. The core runs at
120 MHz. The design has two hardened levels: the strip partition `tpg_strip` (four channels, 13 shared
multipliers, two coefficient banks of two 512x32 SRAMs each), placed four times, and the top `tpg_top`.

![Routed top of release 1.2 (ECO 2 on release 1.1's top; picture of signoff10's layout, whose DEF and GDS signoff11 rebuilt byte for byte): four strips over the band of top logic, the sample bus entering from the bottom edge under each strip and the trigger bus at the right end](runs/pictures/tpg_top_eco2_signoff10.jpg)

**Release 1.2 is commit c40a967.** One `make signoff RELEASE=1` from a clean clone of it (run signoff11,
`runs/signoff11.rst`, 21:58 to 02:27, 4 h 29 min) gave **SIGNOFF PASS** for the ECO'd strip `tpg_strip_eco2` and the ECO'd top
`tpg_top_eco2` under the sign-off command's release bars, with `frozen`, `equiv`, `lock` and `levels` among
the passed checks, nothing pending, every own check passing (among them `check-first-access-skew` and
`check-data-path-reset-late`) and the hand-off views built and checked; `make signoff` exited 0 through its
own verdict check. Release 1.2 is release 1.1 with ECO 2: the top's synchronized core reset drives the
strips' reset pins, so the whole block leaves a core reset on one edge and takes its first strobe and `bcr`
in cycle 4 after the release; the ring nodes' transfers keep their acknowledge through a core reset, so every
transfer makes the full round trip; each node's pending flag is cleared by the data-path reset too, so a
transfer open at a core-reset release copies its word even when the top's data-path reset leaves reset an
edge after its asynchronous reset; and the top bounds `core_rst_n` at one core period again. Both levels
are changed by ECOs on their released routed databases, after a check that those rebuilt byte for byte
(`eco/eco2/`, plan in `doc/eco2.rst`, record in `runs/eco2.rst`). `make signoff` builds and signs off
release 1.2; the earlier release runs of release 1.2 are recorded too: signoff9 (a candidate without the
pending flag's fix, withdrawn) and signoff10 (the fixed design, failed on one recorded figure that
ae6e7e0 renewed).

**Release 1.1 is commit c942775.** One `make signoff RELEASE=1` from a clean clone of it (run signoff7,
`runs/signoff7.rst`, 11:27 to 16:27, 5 h 0 min) gave **SIGNOFF PASS** for the strip `tpg_strip` and for the
ECO'd top `tpg_top_eco1` under the sign-off command's release bars. Release 1.1 is release 1.0 with ECO 1,
which adds `MONITOR` (bit 8 of `SPIKE_FRACTION`: spikes flagged, their energy kept) to the routed top as a
functional ECO (plan in `doc/eco1.rst`, record in `runs/eco1.rst`). Rebuild and sign it off with
`make signoff RELEASE_SET=1.1`; its targets table is in the README of commit c942775.

**Release 1.0 is commit 912c0cd** (run signoff6, `runs/signoff6.rst`, 5 h 28 min, SIGNOFF PASS at both
levels under the release bars). Rebuild and sign it off with `make signoff RELEASE_SET=1.0` from a clean
clone of that commit or of any later one.

## Targets and results of release 1.2

Every figure comes from signoff11 (`runs/signoff11.rst`) unless a row says otherwise: one `make signoff
RELEASE=1` from a clean clone of commit c40a967, with `build/` empty. It rebuilt release 1.0's strip and
release 1.1's top byte for byte (the ECO stages' start checks all `OK`), ran ECO 2 on both, byte for byte
equal to signoff10's layouts, then the sign-off of the ECO'd strip and top at 8 jobs under the release bars
and the project's own checks. Everything is the sign-off command's figure unless a row names one of the
project's own checks; "strip" and "top" are the ECO'd levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup, slow corner (1.08 V, 125 C), 5% OCV, 250 ps | 8.333 ns, slack >= 0 | strip +0.913 ns; top +0.182 ns (typ +1.336 / +1.934, fast +1.558 / +2.666 ns) | signoff11 |
| Hold at slow, typical and fast, func and shift, 50 ps | slack >= 0 | strip func +0.272 / +0.167 / +0.087 ns, shift +0.336 / +0.181 / +0.087 ns; top func +0.210 / +0.116 / +0.061 ns, shift +0.210 / +0.116 / +0.061 ns (slow / typ / fast) | signoff11 |
| Scan shift, 25 MHz | slack >= 0 | strip setup +13.78 ns; top setup +10.43 ns (release 1.1 +14.32: in scan shift the raw reset now runs through the synchronized reset's tree to the strips) | signoff11 |
| Flat timing across the hierarchy, both modes, slow and fast | slack >= 0 | setup +0.182 ns (func, slow), +6.670 ns (shift, slow); hold +0.047 ns (func and shift, fast) | own check in signoff11 |
| `core_rst_n`, port to the top's reset synchronizer | one core period, 8.333 ns (was two in releases 1.0 and 1.1) | +0.837 ns (slow), our own extraction; the sign-off's `constrained` and `slack` pass with the bound | flat timing in `runs/eco2.rst`; signoff11 |
| Throughput | 3 cycles a word | 3.0 | signoff11 bench |
| Latency, sample port to last beat | at most 15 cycles | 14 | signoff11 bench |
| First strobe and `bcr` after a core reset | taken by the whole block or by none of it | cycle 4 at every strip and the top; one strip's reset pin 2.5 ns late passes on the RTL and the final netlists | signoff11 bench; own check `check-first-access-skew` in signoff11 |
| Transfer open at a core-reset release, data-path reset an edge late | word copied, flag cleared once | passes on the RTL and the final netlists; fails without the fix | own check `check-data-path-reset-late` in signoff11 |
| Strip size, N_MUL in 11 to 16 | about 17,000 cells | 16,697 logic cells at N_MUL = 13 in the patched copy's synthesis, 17,110 cells in all (release 1.0 16,656 logic cells) | signoff11 |
| Top's own size | about 10,000 cells (first estimate; the specification's Top floorplan gives the reason for the larger size) | 13,915 logic cells in the patched copy's synthesis (release 1.1 14,072) | signoff11 |
| Size of ECO 2 | `frozen` and the goals of `signoff/tpg_strip_eco2.toml` and `signoff/tpg_top_eco2.toml` | strip 2 cells added (at most 10), 0 removed, moved or resized, 5 nets rerouted (at most 20); top 10 added (at most 30), 6 removed (at most 20), 0 moved or resized, 50 nets rerouted (at most 60); ports, pins, pin order, outline, placement and clock tree of the start kept | signoff11 |
| Equivalence of the ECO'd netlists | every point proved | strip 1,756 of 1,756 registers, 82 of 82 outputs, 624 of 624 macro inputs; top 1,099 of 1,099 registers, 34 of 34 outputs, 256 of 256 macro inputs; each against its patched copy's synthesis, nothing undecided | signoff11 |
| Starting utilization of the strip | 53% | 52.97% of the fixed outline (53.4% of the inset core) | floorplan of strip_route6 |
| Channels between strips | at most 40 um | 11.04 um | floorplan check in signoff11 |
| Outline | 2.5:1, fixed at RTL freeze | strip 928.32 x 1,122.66 um; top 3,870.72 x 1,546.02 um (locked goal `outline_aspect` 2.5037, inside 2.49 to 2.51); every GDS layer inside it | goals and views check in signoff11 |
| Static IR drop, strip plus top | 3% (2.0% + 1.0%) | strip 0.024% (VDD), 0.026% (VSS); top 0.256% (VDD), 0.244% (VSS), fed at both ends of its 39 VSS and 38 VDD TopMetal2 straps, strips at their own run's 22.87 mW; strip plus top 0.280% (VDD), 0.270% (VSS) | signoff11; own check in signoff11 |
| Grid current density | DC limits of the technology LEF | worst top Metal1 at 28.1% of its limit, strip Metal1 13.7% | own check in signoff11 |
| TopMetal2 spacing of wide lines | 5 um beside lines over 5 um wide, over 50 um | no line over 5 um (straps 4.8 um) | own check in signoff11 |
| DRC and LVS | clean, no waiver | strip and top 0 markers under the release deck (590 rules; the kit's extra rules, 862 in all, gave 0 markers on release 1.0's GDS in signoff5 and were not run on the ECO'd levels); LVS clean at both levels | signoff11; signoff5 |
| Power, workload window, typical | none | strip 22.87 mW (7.74 mW SRAMs); top with four strips 102.23 mW | signoff11 |
| Routing layers | strip Metal1 to Metal5; top up to TopMetal1 | routing check passes at both levels | signoff11 |
| Scan | 4 chains a strip, 2 at the top | 4 x 439 flops a strip; 551 and 548 at the top; every chain shifts | own check in signoff11 |
| Coverage of the RTL | 90% of lines and branches | strip 99.39% and 97.96%; top 99.63% and 98.73% (patched copies; the pending flag's clearing by the data-path reset alone is never reached in the bench) | signoff11 |
| Mutants | 26 of 30 and 14 of 20 | strip 26 and 19; top 28 and 19 | signoff11 |

## Status

What is closed:

- Release 1.2 (commit c40a967, run signoff11): SIGNOFF PASS for `tpg_strip_eco2` and `tpg_top_eco2` under
  the release bars, `lock`, `frozen`, `equiv` and `levels` among the passed checks, nothing pending, every own
  check passing (`check-first-access-skew` and `check-data-path-reset-late` among them), the hand-off views of
  release 1.2 built and checked (`runs/signoff11.rst`, manifest copy `runs/signoff11_manifest.tsv`).
- ECO 2's design work for release 1.2: the RTL, constraint and testbench patches in `eco/eco2/`, the ECO
  stage on both released routed levels (after their hash check), the sign-off configurations
  `tpg_strip_eco2` and `tpg_top_eco2` on the locked limits, the specification, interface, integration notes,
  plan (`doc/eco2.rst`) and design review (section ECO 2, EC1 to EC5), and a test of each fault that fails
  without its fix (`runs/eco2.rst`), among them EC5's: the pending flag cleared by the data-path reset, one
  AND gate at each level. `make signoff` builds and signs off release 1.2; `make views` writes its
  hand-off set into `build/eco2/views`, and `make check-views` passes on it.
- Release 1.1 (commit c942775, run signoff7): SIGNOFF PASS for `tpg_strip` and `tpg_top_eco1` under the
  release bars, `lock`, `frozen` and `equiv` among the passed checks, nothing pending, every own check
  passing, the hand-off views of release 1.1 built and checked (`runs/signoff7.rst`, manifest copy
  `runs/signoff7_manifest.tsv`).
- Release 1.0 (commit 912c0cd, run signoff6): SIGNOFF PASS at both levels under the release bars, nothing
  pending, every own check passing, the hand-off views built and checked (`runs/signoff6.rst`). Its inputs
  are locked, and signoff7 rebuilt its strip and top byte for byte as ECO 1's start.
- Specification, interface, design review and integration notes (`doc/`), with the review's cases each covered
  by a test or a run; `MONITOR` in the specification and the interface, ECO 1's plan (`doc/eco1.rst`) and its
  review (`doc/design_review.rst`, section ECO 1, rows E1 to E5 and ER1 to ER6).
- RTL of every unit at full size (16 SRAMs, `N_MUL` = 13), frozen at 6cc52fb, with both outlines fixed and
  derived in the specification and held by the locked limits as goals. The reference model and the
  self-checking testbench pass all ten bench runs of release 1.0, with every trigger word compared cycle by
  cycle, all twelve runs on ECO 1's patched copy, and the twelve runs of release 1.2's top and eleven of its strip
  (rec_top_bench, rec_strip_bench).
- Constraints by mode, the technology set-up without the withdrawn 512x64 SRAM (the build fails on any
  instance of it), and the flow from synthesis to GDS at both levels, with scan, clock trees, routing, ECO and
  both levels' hand-off views. Both levels route with no overflow and no router marker.
- ECO 1: the RTL, model and testbench patches in `eco/eco1/`, and the ECO stage on the rebuilt routed top of
  release 1.0, which first checks the start's hashes against signoff6's (and stops on a changed start:
  `make eco1-start-fault`). The patch adds 44 cells (5 flops, 3 clock buffers, 20 monitor gates at the
  crystals' zeroing, 16 gates of the ring node's cones), removes 19 that it left unused and moves none; hold
  repair adds 12 buffers (`runs/eco1.rst`). In signoff7 `frozen` measured 56 cells added, 19 removed, 0 moved
  or resized and 167 nets rerouted, and `equiv` proved 1,097 of 1,097 registers, 34 outputs and 256 macro
  inputs against the patched copy's synthesis.
- The project's own checks in signoff11, on its netlists, parasitics and grid analysis: the scan shift
  through all 22 chains (chains 16 and 17 of the top 551 and 548 flops), the four-state reset check, flat timing in both modes at the
  slow and fast corners, the clock trees of both levels at every corner, the grid's drop and current density,
  TopMetal2 spacing, the macro-pin resets, the floorplan targets and the views' checks all pass.
- `make views` writes the hand-off set of release 1.2 (both ECO'd levels) into `build/eco2/views` with a
  manifest, and checks it; with `RELEASE_SET=1.1` or `1.0` it writes those releases' sets into `build/views`. The parasitics are one nominal extraction a level,
  `LEVEL.nominal.spef`; the sign-off times its slow and fast corners on that extraction with the wire
  capacitance scaled by 1.12 and 0.88 (`runs/rc_corners.rst`).
- CI runs release 1.2's ECO'd strip's and top's bench, coverage and mutant draws side by side, the lock check of
  every configuration, the strip's flow gate with its equivalence proof, and the early sign-off of the placed
  strip and top and of the ECO'd levels' synthesized netlists. On a clean clone of af11ab7 with an empty HOME,
  `.ci/run` passed 8 of its 9 steps in about 23 minutes (the ECO'd top's function step 1,218 s, the
  strip's 1,023 s, side by side); the ninth, `ci-lock-top`, failed there only because that folder had no copy
  of the lock beside the clone, and passed once the copy was put there. Later commits change documents,
  recorded figures and run records alone; CI passed on c40a967, the commit of release 1.2, and `.ci/run`
  passed all 9 steps in about 18 minutes on a clean clone of ea06d20 with the lock beside it.

What is open in release 1.2:

- The release run needs the machine to itself: used memory peaked at 44.6 GB of 47 GB in signoff11. The
  earlier release runs of release 1.2 stay recorded: signoff9 passed but was of the withdrawn candidate;
  signoff10, of the fixed design, failed both levels' `record` check on the excepted endpoints that the fix
  adds (renewed in ae6e7e0).
- `first_access_skew` and `data_path_reset_late`, the tests of the first fault and of EC5, reach into the
  design (one strip's reset pin, the top's assertion synchronizer), which the sign-off's bench rules forbid,
  so they run as the own checks `check-first-access-skew` and `check-data-path-reset-late` (on the RTL and
  the final netlists) rather than in the sign-off's bench. The fix's branch of the pending flag is never
  taken in the sign-off's bench, and in a strip never at all, since a strip's two reset pairs leave reset
  together: the strip's coverage fell to 99.39% of lines and 97.96% of branches (signoff11).
- The top's bench runs took 50 s under the sign-off in signoff11, over its advised 40 s (the strip's 37 s);
  case c of
  `core_reset_handshake` sweeps its reset over cycles taken from the interface's rule; the strip's mutant
  draw has one new survivor (15, the ring request without its reset) with a written reason and no test.
- The top keeps release 1.1's setup slack (+0.182 ns against +0.183) and hold (+0.061 ns); shift-mode setup fell from
  +14.32 to +10.43 ns, since in scan shift the raw reset now runs through the synchronized reset's tree to
  the strips.

What is open (weaknesses of releases 1.0 and 1.1; see `runs/`):

- The ECO'd top keeps less setup slack than release 1.0 (+0.183 against +0.682 ns): each crystal's monitor
  gate adds about a gate delay after its compare, and every start cell was held as it was. Its worst hold,
  +0.061 ns, is a start scan hop into `spike_fraction[7]`, whose gated clock now also drives the monitor
  flop's clock buffer. The top's clock skew in the sign-off rose from 0.175 to 0.277 ns (slow), the new clock
  buffers having the worst clock slew of the tree.
- The RTL check is not a full proof: 7 of the strip's 5,974 and 208 of the ECO'd top's 3,577 compare points
  rest on 20,000 random cycles (release 1.0's top: 208 of 3,562). `equiv` proves every register of the
  ECO'd netlist against the patched copy's synthesis.
- The patched bench's twelve runs take 45 to 47 s together, over the 40 s that the sign-off advises; a core
  reset's clearing of the `MONITOR` copy is not visible at the ports; no mutant of the draws fell in ECO 1's
  logic, which is held by the written faults instead (`runs/eco1.rst`).
- The hand-off step's comment in the locked `flow/handoff.tcl` still says that the nominal SPEF serves all
  three corners; the manifest, the integration notes and `runs/rc_corners.rst` give the sign-off's scaling.
- The worst hold in flat timing, +0.046 ns (shift, fast), lies below either level's own figure, on a strip's
  crossing from the configuration transfer's `acknowledge` register to its synchronizer, which shift mode
  times in one clock.
- The SPEF handed over, `LEVEL.nominal.spef`, is the router's one extraction of each level at nominal RC,
  with the kit's pattern rules, the only extraction rules that the layout and the sign-off use. The sign-off
  extracts each level once with the same rules and times each corner on a file of its own made from that
  extraction, with the wire capacitance scaled by 1.12 at slow and 0.88 at fast and the resistance left as
  it is (140.1, 125.1 and 110.1 pF on the strip). Corner RC is thus a fixed 12% on capacitance rather than an
  extraction at each corner, and the strips' timing views carry nominal wires at every corner. The kit's
  min, nom and max rules, made with open-source tools, give 0.33 to 0.42 fF per micron of routed wire on the
  strip, against 0.148 fF from the pattern rules and 0.126 to 0.160 fF in the sign-off's corner files
  (`make rcx-probe` on strip_route6, run record rc_corners). Neither the layout nor the sign-off uses them,
  and calibrated corner RC is left to the chip's own extraction.
- Survivors of the mutant draws that no port-level test can see are explained in `runs/mutants1.rst`,
  `runs/mutants2.rst` and `runs/ci_mutants.rst`.
- Under the release bars the sign-off's DRC runs its 590-rule deck and leaves out the kit's extra rules, since
  the design has over 10,000 cells; all 862 rules gave 0 markers on release 1.0's GDS in signoff5, and they
  have not run on the ECO'd levels' GDS (releases 1.1 and 1.2).
- The release run came near the machine's memory: used memory, sampled each minute, peaked at 43 of 47 GB
  during the ECO'd top's sign-off (signoff7).
- The sign-off of the top takes about three hours (2 h 44 min in signoff11, 2 h 58 min in signoff7, 3 h 41
  min in the trial eco1_signoff1), most of it in the command's own process on one core, after the strip's
  (1 h 30 min in signoff11, its RTL check on one core), so a whole `make signoff` takes four and a half to
  five hours (4 h 29 min in signoff11).

## Building and handing off

| Command | What it does |
|---|---|
| `bash .ci/run` | CI: installs what it needs and runs `make ci` |
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutants of release 1.2's ECO'd top and strip (on the patched copy), side by side on 8 and 7 cores, the lock check of the released top, then the strip's flow gate (through scan stitching, gate checks, equivalence of the stitched netlist with the RTL, floorplan and scan check), and the early sign-off of the placed strip and top and of the ECO'd levels' synthesized netlists; ends with `ci: N passed, N failed` (9 passed, 0 failed in 23 min on a clean clone of 292889b; on af11ab7 the same steps passed, the lock step once the lock stood beside the clone) |
| `make all` | synthesis and layout of both levels through placement |
| `make views` | the hand-off set of both levels of the release (GDS, LEF, Liberty at slow, typ and fast, one nominal SPEF, netlists with and without supplies, SDC of each mode) with `MANIFEST.tsv`, then their checks (`make check-views`); release 1.2's in `build/eco2/views`, release 1.1's and 1.0's (`RELEASE_SET=1.1`, `1.0`) in `build/views` |
| `make eco2-gds` | ECO 2: the patched copy (`make eco2-source`), the start hash checks, the ECO stage on the rebuilt routed strip of release 1.0 (`make eco2-strip`) and its views (`make eco2-strip-views`), the synthesis of the copy, and the ECO stage on the routed top of release 1.1 with its GDS, into `build/eco2` |
| `make eco1` | ECO 1 on the rebuilt routed top: the patched copy (`make eco1-source`), its synthesis, the start's hash check, the patch (`eco/eco1/patch.py`) and the ECO stage, into `build/eco1`; `make eco1-gds` its GDS |
| `make signoff` | every level from a clean checkout to GDS, ECO 1 and ECO 2 and the hand-off views of release 1.2, then the sign-off of the ECO'd strip `tpg_strip_eco2` and of the ECO'd top `tpg_top_eco2` (in that order, since the top reads the strip's run) and the project's own checks on those layouts (with `check-first-access-skew`), and fails unless both give SIGNOFF PASS and every own check passes; `RELEASE_SET=1.1` and `RELEASE_SET=1.0` build, hand over and sign off those releases instead; `RELEASE=1` adds the command's release bars and `RECORD=1` writes the runs' figures into `runs/signoff.csv` |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) before the first build.
The flow needs the installed sign-off command `signoff` (version 1.6d), OpenROAD, Verilator and the IHP SG13G2
kit in `$PDK_ROOT`, and the four tools that `tools/README.rst` lists with their versions, the steps that
each one runs and the tool that writes each hand-off view. The chip team's notes on placing, powering,
clocking, constraining and testing the block are in `doc/integration.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), ECO 1's and ECO 2's plans (`eco1.rst`, `eco2.rst`), design review table (`design_review.rst`), integration notes for the chip team (`integration.rst`, with the pin tables that `make pin-table` generates) |
| `rtl/` | SystemVerilog, one module per file; `tpg_pkg.sv` holds `N_MUL` (release 1.0, frozen) |
| `eco/` | ECO 1: RTL, model and testbench patches, the patch script, the ECO stage and its make include; ECO 2: RTL, constraint and testbench patches, the ECO stage with each level's edits, the start hashes and its make include |
| `model/` | the reference model that the testbench uses |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | technology set-up and one Tcl script per layout stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the pin-table generator and the clock-arrival report (`make clock-arrival`) |
| `signoff/` | sign-off configurations, the specification's locked limits, and `pending` (empty at releases 1.0, 1.1 and 1.2, and now) |
| `designs/` | the design descriptions that the sign-off reads |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | inputs written for the project's own checks |
