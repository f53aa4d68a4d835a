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
