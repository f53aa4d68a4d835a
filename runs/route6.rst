Via resistance in the flow's extraction (strip_route5, top_route6)
==================================================================

signoff3 read the top's worst hold as +0.007 ns (shift mode, fast corner) on the configuration transfer's
path from ``u_config.u_transfer.holding[4]`` (ring_clk) to the D pin of ``core_data[4]`` (core_clk). The
flow's final report had +0.082 ns on the same path. We timed the routed database of top_route5 in one session
with both corners loaded, once with the sign-off's parasitics and once with the flow's extraction, so that
only the parasitics differed. The data path agreed to within 5 ps. The clock paths did not::

    clock pin of              flow extraction    sign-off parasitics
    holding[4] (ring_clk)     0.883 ns           0.936 ns
    core_data[4] (core_clk)   1.034 ns           1.159 ns
    slack                     +0.082 ns          +0.008 ns

The difference sat on the clock trees' long nets (``clkbuf_2_0_0_core_clk`` 0.124 against 0.163 ns,
``clkbuf_7_1__f_core_clk`` 0.142 against 0.198 ns). Those nets climb to the upper layers through many cuts.
The database carried 2 ohms per cut on Via1 to Via4, where the technology LEF gives 20 ohms and the sign-off
extracts with 20. The platform's wire file sets each via layer to a tenth of the LEF's value with
``set_layer_rc -via``, and that command also writes the value into the database, where the extraction reads it.
With the LEF's values restored in the same session, the flow read -0.010 ns on that path, 18 ps below the
sign-off.

Fix (commit c2bd299): the technology set-up takes each via layer's resistance from the technology LEF, and
``flow/wire_rc.tcl`` restores it after the platform's wire file, in every stage's estimates, the ECO's and
final stage's extraction and the strip's timing views. So the hold margins of the flow (HOLD_MARGIN 0.1 ns
after the tree and at global route, ECO_HOLD_MARGIN 0.05 ns on the routed database) now act on figures close
to the sign-off's. No margin was raised. The trees' shape was left alone, since the miss came from the
parasitics and not from the trees.

Both levels changed from placement on, because the repairs now see slower clock and data nets. The top's
global route then left one gcell edge beside a TopMetal1 strap, at (1418.4, 288.0) um, one track over the
adjusted capacity (the same place as in ``top_route5.rst``), after the incremental pass and after a whole
second route (commit 0a8492e keeps that second route as the flow's answer to any overflow the incremental
pass leaves). Metal3 carries 18% of its tracks at the top, so it now holds back 30% for pin access in place
of 35%. The global route then had no overflow.

=========================================  ====================  ====================
Figure (flow's final report)               before (route4/5)     after (route5/6)
=========================================  ====================  ====================
strip setup, func, slow                    +0.936 ns             +0.984 ns
strip hold, func, fast / shift, fast       +0.094 / +0.083 ns    +0.056 / +0.088 ns
top setup, func, slow                      +0.595 ns             +0.290 ns
top hold, func, fast / shift, fast         +0.095 / +0.082 ns    +0.077 / +0.077 ns
top global route overflow                  0                     0 (Metal3 at 0.3)
router markers, antennas (both levels)     0, 0                  0, 0
=========================================  ====================  ====================

The flow's setup at the top fell by 0.3 ns because it now reads the clock and data nets as the sign-off does.
signoff3 had read +0.402 ns on top_route5 where the flow said +0.595 ns.
