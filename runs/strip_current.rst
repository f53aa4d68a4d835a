Strip from the current RTL (strip_current)
==========================================

The strip of strip_route3 and signoff1 was built from the RTL of commit 1df60e5, before the phase estimator's
fix. A clean clone of commit fd1ac22 was taken through ``make gds-strip`` (four threads) and through the
sign-off's layout, timing, logic and deck groups, in two runs (``--only slack,electrical,clocks,placement,
macros,grid,routing,antenna,equiv,structure,crossings`` and ``--only size,sdc,constrained,exceptions,corners,
parasitics,power,ir,drc,lvs``). Every group passed::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed, 259 s
    PASS  drc          3 of 3 items passed, 569 s
    PASS  ir           2 of 2 items passed, 558 s
    figures: setup_slack_ns=0.90933 hold_slack_ns=0.074392 power_mw=16.903 ir_drop_pct=0.0267

=====================================  ===================  ===================
Figure                                 signoff1 (1df60e5)   strip_current (fd1ac22)
=====================================  ===================  ===================
setup, func, slow                      +0.827 ns            +0.909 ns
hold, worst (func and shift, fast)     +0.082 ns            +0.074 ns
clock latency, skew (slow)             1.19 ns, 0.095 ns    1.14 ns, 0.076 ns
clock slew at typical                  64.7 ps              62.7 ps
placed cells, cell area                19,389, 281,036 um2  19,418, 281,280 um2
router markers, DRC markers            0, 0                 0, 0
static IR drop                         not run              0.027% (0.32 mV)
=====================================  ===================  ===================

The power of this run (16.9 mW) was averaged over the whole workload run, most of which loads the
configuration, because the configuration did not yet name the workload's window. It now takes the window
between the figures ``workload_start_ns`` and ``workload_end_ns`` that the run prints, and a third run
(``--only power,ir``) gave 22.9 mW over that window and passed the IR check again; its drop figure was not kept,
since that run's folder was removed with its clone. The drop is fed at the strip's TopMetal1 pins, as the top's
grid joins them; its limit is 2.0%.

Not run on this strip yet: the gate simulations, the RTL check, the bench, coverage and mutants (which judge the
RTL and pass there, see mutants1), and the record.
