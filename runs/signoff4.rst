Fourth whole sign-off runs (signoff4)
=====================================

The RTL is that of the freeze (6cc52fb) and the bench that of db63262 throughout. Each run was a whole run at
8 jobs on layouts that ``make layouts`` built from the committed flow.

Strip on strip_route5 (flow of commit 0a8492e)
----------------------------------------------

The first run had the strip alone on the machine, with the flow's via resistance corrected
(``route6.rst``). Every check passed but the record, which had gained 13 figures that ``runs/signoff.csv``
did not yet hold (the file had the bench's figures only)::

    PASS  mutants      2 of 2 items passed, 1116 s
    PASS  rtl          7 of 7 items passed, 5756 s
    FAIL  record       5 of 6 items passed, 0 s
            fail listed: 13 figures are not in runs/signoff.csv (--record writes them)
    SIGNOFF FAIL tpg_strip (not signed off): 29 passed; failed: record

The mutant draw caught 27 of 30 and 19 of 20 with the bench of db63262, against the bars of 26 and 14.
This run decided the bench question of signoff3. Its layout was then replaced (``route7.rst``), so its
figures stand in the table below only for comparison.

Strip on strip_route6 (flow of commit 47590c8)
----------------------------------------------

The same run on the strip with its core inset a row and a site from the outline, beside the top's run for
its last 25 minutes. Again every check passed but the record::

    PASS  drc          3 of 3 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  rtl          7 of 7 items passed, 5111 s
    FAIL  record       5 of 6 items passed, 0 s
    SIGNOFF FAIL tpg_strip (not signed off): 29 passed; failed: record

Two ``--only ... --record`` runs of the checks that measure those figures (design, size, placement,
routing, power, slack, exceptions, then constrained) wrote them into ``runs/signoff.csv``. Their values equal
the whole run's (setup +0.913 ns, hold +0.087 ns, 22.87 mW).

The run took 86 minutes (the strip_route5 run, with this one beside it, 96).

A second whole run on the same layout, with ``runs/signoff.csv`` holding those figures (the top's first run beside it for
47 minutes), passed every check in 78 minutes::

    PASS  rtl          7 of 7 items passed, 4634 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tpg_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the first run's, as the table below gives them. The RTL check is its critical path: it runs in the sign-off's own process on one
core (14 GB) and took 5,111 s, while every other check had ended after 1,099 s.

=====================================  =======================  ========================  ========================
Figure (sign-off)                      signoff3 (strip_route4)  signoff4 (strip_route5)   signoff4 (strip_route6)
=====================================  =======================  ========================  ========================
setup, func, slow                      +0.909 ns                +0.909 ns                 +0.913 ns
hold, func: slow / typ / fast          n/r                      +0.201 / +0.093 / +0.040  +0.273 / +0.167 / +0.087
hold, shift: slow / typ / fast         n/r                      +0.307 / +0.168 / +0.085  +0.336 / +0.181 / +0.087
scan shift setup, slow                 +13.219 ns               +14.329 ns                +13.653 ns
clock latency, skew, port skew (slow)  1.14, 0.076, 0.039 ns    1.07, 0.119, 0.066 ns     1.17, 0.119, 0.046 ns
placed cells, cell area                19,418, 281,283 um2      19,390, 281,706 um2       19,579, 283,331 um2
power over the workload window         22.92 mW                 22.66 mW                  22.87 mW (7.75 mW SRAMs)
static IR drop at the TopMetal1 pins   0.027%                   0.027%                    0.026% (0.31 mV)
DRC, LVS                               0, pass                  0, pass                   0, pass
coverage, lines and branches           100%, 99.3%              100%, 99.3%               100%, 99.3%
mutants, all and control               25 of 30, 19 of 20       27 of 30, 19 of 20        27 of 30, 19 of 20
=====================================  =======================  ========================  ========================

The strip's worst hold was +0.040 ns on strip_route5 (func, fast), where the flow's final report had read
+0.056 ns. On strip_route6 it is +0.087 ns, where the flow read +0.095 ns, 8 ps above the sign-off.

Top on top_route7 (flow of commit 47590c8)
------------------------------------------

The top's first whole run started while the strip's second run was still going, and its checks that read the
strip's report (drc, lvs, power, ir and levels) found none and ended in an error at once::

    ERROR drc          2 of 3 items passed, 2287 s
            error run: macro.report: there is no file build/signoff/tpg_strip/report.json
    ERROR goals        3 of 4 items passed, 0 s
            error outline_aspect: this run measured no figure width_um
    SIGNOFF FAIL tpg_top (not signed off): 24 passed; failed: power, ir, drc, lvs, levels, goals

So the top must start only once the strip's whole run has ended, as ``make signoff`` orders them. Every
other check passed, the timing, the bench on RTL and netlists, coverage, mutants and the RTL check among them.

The locked goal ``outline_aspect`` divides ``width_um`` by ``height_um``, and the sign-off measures no figures of
those names; it measures ``die_width_um`` and ``die_height_um`` (3,870.72 and 1,546.02 um, a ratio of 2.504
inside 2.49 to 2.51). The goal stays on ``signoff/pending``, and a goal ``die_aspect`` in
``signoff/tpg_top.toml`` bounds the same ratio on the measured figures.

=====================================  ========================  ========================
Figure (sign-off)                      signoff3 (top_route5)     signoff4 (top_route7)
=====================================  ========================  ========================
setup, func: slow / typ / fast         +0.402 / +2.246 / +2.917  +0.682 / +2.239 / +2.861
hold, func: slow / typ / fast          +0.291 / +0.141 / +0.054  +0.382 / +0.193 / +0.089
hold, shift: slow / typ / fast         +0.154 / +0.066 / +0.007  +0.382 / +0.193 / +0.089
scan shift setup, slow                 +13.914 ns                +14.332 ns
clock latency, skew, port skew (slow)  2.34, 0.250, 0.145 ns     2.32, 0.175, 0.034 ns
logic cells at synthesis               13,938                    14,017
coverage, lines and branches           100%, 99.6%               100%, 99.6%
mutants, all and control               28 of 30, 19 of 20        28 of 30, 19 of 20
=====================================  ========================  ========================

The shift-mode hold path of signoff3 (``holding`` to ``core_data`` in the top's configuration transfer) is no
longer among the worst ones. The worst hold, +0.089 ns at the fast corner in both modes, runs from the input
``scan_in[16]`` to the first stage of the core reset synchronizer.

The project's flat timing on this run's netlists and parasitics (both levels, ``make check-flat-timing``)
passed with setup +0.682 ns (func, slow) and hold +0.048 ns (func, fast) and +0.046 ns (shift, fast). The
worst flat hold lies inside strip 1, from the configuration transfer's ``acknowledge`` register to the first
stage of its synchronizer, a crossing that shift mode times in one clock. It is 40 ps below the strip's own
figure (+0.087 ns), since the top's two trees reach the strip's core_clk and ring_clk pins at different
times. The clock-tree check passed at every level, mode and corner (top core_clk skew 0.145 ns and slew at most
0.183 ns at the slow corner).

The checks that had found no strip report ran again on their own once the strip had passed
(``signoff run signoff/tpg_top.toml --only drc,lvs,power,ir,levels,goals,record --record -j 8``, top_rest7).
The power check passed after 5,005 s, nearly all of it in the sign-off's own process on one core::

    PASS  power        4 of 4 items passed, 5005 s
            note: each tpg_strip counts with the 22.87 mW of its own run

The run was stopped at the end of the session, 2 hours in, while the same process was still preparing the
DRC and LVS (27 GB, one core, no deck started). So the top's DRC, LVS, static IR drop and levels check have
not reported on top_route7, and the run's power figure was not written. On signoff3 the same phase took about
90 minutes and the decks another 35, so the top's part of ``make signoff`` needs about four hours.

