First whole sign-off runs (signoff1)
====================================

The layouts of strip_route3 and top_route3 went through whole runs of the sign-off, the strip first,
each at 8 jobs (``signoff run signoff/NAME.toml -j 8``). Neither is signed off.

Strip
-----

The strip's run took 85 minutes, most of it in the gate simulations and the RTL check. Every check of
the layout passed::

    PASS  placement  grid  antenna  macros  parasitics  corners  slack  electrical  clocks  routing
    PASS  lvs          10 of 10 items passed, 521 s
    PASS  drc          3 of 3 items passed, 841 s
    figures: cell_area_um2=2.8104e+05 setup_slack_ns=0.82725 hold_slack_ns=0.08165
    SIGNOFF FAIL tpg_strip (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim,
             crossings, power, ir, record

==============================  ===============  ===============
Figure                          Slow             Fast
==============================  ===============  ===============
setup, func                     +0.827 ns        +1.544 ns
hold, func                      +0.313 ns        +0.082 ns
hold, shift                     +0.317 ns        +0.083 ns
clock latency, skew             1.19 ns, 0.095 ns (mean over corners as reported)
clock slew at typical           64.7 ps
port skew                       0.044 ns
==============================  ===============  ===============

What failed, and why, as the report gives it:

- bench, gatesim, coverage, mutants: the testbench ends each passing test with ``BENCH PASS NAME``, where
  the sign-off wants ``BENCH PASS`` as the last line. ``arithmetic`` and ``core_reset_sweep`` fail with
  mismatches (``cycle 141812 word 60 beat 2: seen 007f48e7, expected 000f48e7``).
- power and ir could not run, since the workload does not pass on the final netlist. Static IR drop is
  therefore not measured by the sign-off. The router's own analysis of the final strip, at the typical
  corner with the timer's default activity (34.9 mW) and the TopMetal1 pins as sources, read 0.15% on VDD
  and on VSS, an estimate against the limit of 2.0%.
- crossings: 88 crossings have no ``[[crossing]]`` entry (the reset synchronizers, the request and
  acknowledge synchronizers, and ring_clk registers that end a scan chain at a ``scan_out`` port that
  the constraints time on core_clk).
- record: ``runs/signoff.csv`` has no row for the strip yet.

Top
---

The top's run on top_route3 was stopped after 45 minutes, once the bench and the checks of the layout
had reported, because two of those failed and the layout had to change (``top_route3.rst``)::

    PASS  lock  design  size  structure  placement  equiv  parasitics  electrical  grid  corners
          constrained  clocks  exceptions  sdc  bench  macros
    FAIL  crossings    1 of 2 items passed
    FAIL  antenna      0 of 1 items passed
    FAIL  slack        44 of 45 items passed

Gate simulation, power, IR drop, DRC, LVS and the check of the levels did not run in it. The whole run on
top_route4 is ``signoff2``.
