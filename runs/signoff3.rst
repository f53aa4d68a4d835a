Third whole sign-off runs (signoff3)
====================================

Both levels were rebuilt by ``make layouts`` from the RTL of 6cc52fb (``rtl/`` is unchanged since) with the
flow of commit 367e7ad: the strip of strip_route4 and the top of top_route5. Each level then had a whole run
of the sign-off at 8 jobs, the strip first (``signoff run signoff/tpg_strip.toml -j 8``, bench of a8b476d),
then the top (bench of db63262).

Strip
-----

Every check of the layout, the timing, the gate simulations and the RTL check passed. The one failure was the
mutant draw, and the record is open::

    PASS  gatesim      20 of 20 items passed, 671 s
    PASS  rtl          7 of 7 items passed, 4819 s
    FAIL  mutants      1 of 2 items passed, 860 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tpg_strip (not signed off): 27 passed; failed: mutants; open: record

The gate simulation's ``arithmetic`` failure and the RTL check's four differing registers of signoff2 are gone
with the phase estimator's fix, and the bench's closing line and the crossing list no longer fail. The run took
80 minutes, 67 of them in the RTL check.

=====================================  ======================  ======================
Figure (sign-off)                      signoff2 (1df60e5)      signoff3 (6cc52fb)
=====================================  ======================  ======================
setup, func, slow                      +0.827 ns               +0.909 ns
hold, worst (func and shift, fast)     +0.082 ns               +0.074 ns
scan shift setup, slow                 n/r                     +13.219 ns
clock latency, skew, port skew (slow)  1.19, 0.095 ns          1.14, 0.076, 0.039 ns
clock slew at typical                  64.7 ps                 62.7 ps
placed cells, cell area                19,389, 281,036 um2     19,418, 281,283 um2
power over the workload window         23.04 mW                22.92 mW (7.75 mW SRAMs)
static IR drop at the TopMetal1 pins   0.035%                  0.027% (0.32 mV)
router markers, DRC, LVS               0, pass, pass           0, 0 markers, pass
coverage, lines and branches           not reached             100%, 99.3%
mutants, all and control               25 of 30, n/r           25 of 30, 19 of 20
=====================================  ======================  ======================

The five survivors of the strip's draw are 8, 14, 17, 20 and 29 (with 103 in the control draw). The bench of
db63262 adds a weight-address and normalisation sweep that catches 14 and 20, and the reasons why the other four
cannot be seen at the ports are in ``mutants2.rst``. That bench came after this whole run, so the run keeps its
failure.

A second whole run of the same strip with the bench of db63262 (``build/signoff/tpg_strip4``, 6 jobs) went
alongside the top's run. Every check that reported passed, the mutant draw among them (27 of 30 and 19 of 20,
survivors 8, 17, 29 and 103). Its RTL check did not finish: the kernel ran out of memory 88 minutes in, with the
top's run holding 35 GB, and stopped this run, as it was set to be stopped first (``oom_score_adj`` 1000). It is
therefore no whole run, and the strip's whole run on record stays signoff3 above with its mutant failure. The
current bench's figure on the strip stands from this run and from strip_bench3 (``--only bench,coverage,mutants
--record``, 27 of 30 and 19 of 20). Two whole runs do not fit in this machine's 47 GB together.

Top
---

The top's whole run (``signoff run signoff/tpg_top.toml -j 8``) took 3 hours 45 minutes, with the strip's second
run beside it for 88 minutes, and ended open, with nothing failed::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed, 13493 s
    PASS  mutants      2 of 2 items passed, 11812 s
    OPEN  levels       fail tpg_strip: build/signoff/tpg_strip/report.json says FAIL
    OPEN  record       runs/signoff.csv has no row for tpg_top
    SIGNOFF OPEN tpg_top (not signed off): 29 passed; open: levels, record

The mutant error of signoff2 did not come back. The levels check reads the strip's whole run above, which failed
its mutant draw.

==============================  ===============  ===============  ===============
Figure (sign-off)               Slow             Typical          Fast
==============================  ===============  ===============  ===============
setup, func                     +0.402 ns        +2.246 ns        +2.917 ns
hold, func                      +0.291 ns        +0.141 ns        +0.054 ns
setup, shift                    +13.914 ns       +16.177 ns       +17.453 ns
hold, shift                     +0.154 ns        +0.066 ns        +0.007 ns
==============================  ===============  ===============  ===============

Clock latency 2.34 ns and skew 0.250 ns at the top's own registers (slow), clock slew 68.2 ps at typical, port
skew 0.145 ns. 18,141 placed cells with 233,952 um2 (73.6% of the core with the strips). Power over the workload
window is 102.6 mW, 91.7 mW of it in the four strips at the 22.92 mW of the strip's run. Static IR drop is 0.257%
(3.09 mV) against the top's 1.0%, fed at the 78 TopMetal2 strap ends. DRC 0 markers, LVS clean, coverage 100% of
lines and 99.6% of branches, mutants 28 of 30 and 19 of 20 (survivors 2, 23 and 96, as in ``mutants1.rst``).

The strips are timed by their Liberty views here. Flat timing on the sign-off's netlists and parasitics of both
levels (``make own-checks``) gave the same worst figures, +0.402 ns setup (func, slow, from the core reset's
release to the framer) and +0.007 ns hold (shift, fast). Its worst hold path is the D input of the configuration
transfer's ``core_data`` register from the ring side's ``holding`` register, inside the top. In shift mode both
clocks come from the tester and the path is timed, although with ``scan_en`` high the register takes its scan
input. The flow's final stage read +0.082 ns for shift hold at the fast corner with its own extraction, so the
flow's hold margin is thinner than its figure there.

Every project check passed on this run's views: scan shift through all 22 chains, the four-state reset check of
both levels, flat timing in both modes at the slow and fast corners, the clock trees, current density (worst
Metal1 at 29% of its limit) and IR drop of strip plus top (0.284% on VDD, 0.270% on VSS), TopMetal2 spacing,
macro-pin resets and the floorplan checks.
