Second whole sign-off runs (signoff2)
=====================================

The layout of top_route4 (top logic synthesized from the RTL of fd1ac22; the four strips from the strip of
strip_route3, built from the RTL of 1df60e5) went into a whole run of the sign-off
(``signoff run signoff/tpg_top.toml -j 8``), and ran to its end. The strip of strip_route3 had a whole run
of its own alongside, started by a dry run of the Makefile's ``signoff`` target (``make -n signoff`` ran the recipe, since
its line held ``$(MAKE)``; the target no longer does), into ``build/signoff/tpg_strip``, with
the testbench, crossing list and RTL of that time. The strips in both still carry the phase-estimator fault
of 1df60e5 (see ``strip_current.rst`` for the strip from the current RTL).

Strip
-----

The strip's layout passes every check of the sign-off. What fails lies outside the layout, and the RTL
check's four registers are the phase-estimator fault of the strip's old RTL::

    SIGNOFF FAIL tpg_strip
    fail mutants all: 83.333 % (at least 85), 25 of 30 caught
    fail gatesim synth/test=arithmetic: BENCH FAIL arithmetic: 11 mismatches ... seen 007f34db,
         expected 000f34db
    fail rtl registers: 4 of 1756 registers' next states differ from the RTL:
         channel_fit[0..3].u_phase.time_q[7]
    open record run: runs/signoff.csv has no row for tpg_strip

======================================  ===========================================
Figure (sign-off)                       Value
======================================  ===========================================
setup slack, func, slow                 +0.827 ns
hold slack, worst (func, fast)          +0.082 ns
power, workload, typical                23.04 mW (7.75 mW of it in the SRAMs)
static IR drop, VDD / VSS               0.025% / 0.035% (limit 2.0%), fed over the TopMetal1 pins
cell area, utilization                  281,036 um2, 69.5% with the SRAMs
router markers, DRC, LVS                0, pass, pass
======================================  ===========================================

The gate-level ``arithmetic`` failure is on the synthesized netlist of the old RTL, ahead of the layout.

Top
---

The top's run took 3 hours 20 minutes at 8 jobs, most of it in the power, RTL and DRC checks, and held
up to 44 GB of memory for a while. Every check of the layout passed::

    PASS  placement  antenna  grid  parasitics  electrical  equiv  slack  corners  clocks  constrained
          exceptions  sdc  bench  macros  coverage  gatesim  power  routing  rtl  ir  lvs  drc  goals
    ERROR mutants      error run: mutant 5 was stopped from outside: no verdict after 12.2 minutes
    OPEN  levels       fail tpg_strip: build/signoff/pd_strip_full1/report.json says FAIL
    OPEN  record       runs/signoff.csv has no row for tpg_top
    SIGNOFF FAIL tpg_top (not signed off): 28 passed; failed: mutants; open: levels, record

==============================  ===============  ===============
Figure (sign-off)               Slow             Fast
==============================  ===============  ===============
setup, func                     +0.496 ns        +2.762 ns
hold, func                      +0.276 ns        +0.023 ns
hold, shift                     +0.197 ns        +0.016 ns
==============================  ===============  ===============

Clock latency 2.61 ns and skew 0.357 ns at the top's own registers, clock slew 87.3 ps at typical, port
skew 0.134 ns. Cell area 236,286 um2 (73.6% of the core with the strips). Cycles per word 3, latency 14
cycles. The strips are timed by their Liberty views, so the top's slack is an estimate for the paths that
cross into a strip.

Static IR drop read 0.148% on VDD and 0.134% on VSS against the limit of 1.0%, fed at both ends of the 78
TopMetal2 straps (``[power] sources``). That figure left out the strips' own current: the run found the
strip's signoff1 report, whose power check had not run, and took 0 mW for each strip (``macro_power_mw
= 0``). The top's ``[[macro]]`` entry for the strip now names the strip's run of ``make signoff``
(``report = "build/signoff/tpg_strip/report.json"``), and a run of ``--only power,ir,levels`` on the same
layout counted each strip with the 23.04 mW of that run::

    PASS  power        4 of 4 items passed, 141 s
            note: each tpg_strip counts with the 23.04 mW of its own run
    PASS  ir           2 of 2 items passed, 222 s
    drop/VDD 0.2585 % (at most 1), 3.1 mV at u_strip1 (1467.18, 986.38)
    drop/VSS 0.24667 % (at most 1), 2.96 mV at u_strip1 (1467.17, 983.008)
    figures: power_mw=103.16 (92.15 of it in the strips)

The worst drop is over strip 1, between the straps' fed ends, as expected. The strip's own drop (0.035%)
comes on top of it, and the two together stay well under the 3% of the specification.
