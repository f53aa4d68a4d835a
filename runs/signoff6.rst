Sixth sign-off run (signoff6): release 1.0, one ``make signoff RELEASE=1`` from a clean clone
=============================================================================================

The release run. We cloned main at commit 912c0cd into a fresh folder, linked ``build/`` to an empty folder
under /var/cache, and ran ``make signoff RELEASE=1`` with nothing else heavy on the machine. ``RELEASE=1``
passes ``--release`` to both sign-off runs, the command's release bars, under which nothing may be open.
``RECORD=1`` was left off, so the record check compared the run's figures with ``runs/signoff.csv``.

What changed since signoff5 (commit 55a83d9):

- The specification's locked goal ``outline_aspect`` now divides ``die_width_um`` by ``die_height_um``. The
  project's copy of the top's limits equals the locked file (``signoff lock``: LOCK PASS), ``signoff/pending``
  is empty, and the project's own goal ``die_aspect``, which had stood in for it, is gone. Before this run,
  the top's placement and goals groups alone on the signoff5 layout gave ``outline_aspect`` 2.5037, inside
  2.49 to 2.51, and ``--record`` wrote it into ``runs/signoff.csv`` (commit 912c0cd).
- ``make signoff`` reads each level's verdict from its report and fails unless both give PASS (45ba703). This
  run is the first whole run of that change.
- The hand-off parasitics are one file a level, ``LEVEL.nominal.spef``, instead of three equal files under
  the corner names (59ed044).

``make layouts`` rebuilt both levels from the committed flow and the frozen RTL (6cc52fb). Both final DEF
and GDS files came out byte for byte equal to those of signoff5 (SHA-256 compared with that run's build), so this run
judges strip_route6 and top_route7 once more, now under the release bars.

Where the time went
-------------------

The run started at 18:46 and ended at 00:14 the next day, 5 hours 28 minutes, with the machine's 15 cores
mostly idle (the sign-off's own process held up to 33 GB).

===============================================  ===========  ==============================================
Step                                             Wall time    Note
===============================================  ===========  ==============================================
layouts and hand-off views of both levels        6 min        most of it the top's final report (247 s)
strip sign-off, 8 jobs, release bars             98 min       RTL check 5,853 s on one core
top sign-off, 8 jobs, release bars               3 h 36 min   mostly the sign-off's own process on one core
the project's own checks                         9 min        one at a time, four threads each
===============================================  ===========  ==============================================

Strip
-----

The strip gave SIGNOFF PASS under the release bars (``release: true`` in its report), and its record check
found all 19 recorded figures within the command's 2%::

    PASS  mutants      2 of 2 items passed, 1004 s
    PASS  rtl          7 of 7 items passed, 5853 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tpg_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check but the RTL check had ended after 1,004 s; the RTL check, in the sign-off's own process on one
core, set the strip's time. Its figures equal signoff5's.

Top
---

The top's run started when the strip's had ended (20:30) and gave SIGNOFF PASS under the release bars, 31
checks passed and nothing open::

    PASS  slack        45 of 45 items passed, 1564 s
    PASS  bench        14 of 14 items passed, 2063 s
    PASS  macros       7 of 7 items passed, 5141 s
    PASS  gatesim      20 of 20 items passed, 12526 s
    PASS  coverage     3 of 3 items passed, 12538 s
    PASS  routing      6 of 6 items passed, 12540 s
    PASS  rtl          7 of 7 items passed, 12550 s
    PASS  power        4 of 4 items passed, 12600 s
    PASS  lvs          10 of 10 items passed, 12721 s
    PASS  drc          3 of 3 items passed, 12741 s
    PASS  ir           2 of 2 items passed, 12756 s
    PASS  mutants      2 of 2 items passed, 12910 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tpg_top: 31 passed; not applicable: frozen, rebuilt, faults

The goals check passed all five locked goals: throughput (3 cycles a word, at most 3), latency (14 cycles,
at most 15), die area (5.9842e+06 um2, at most 5.9843e+06) and ``outline_aspect`` 2.5037 against both bounds.
The record check compared 20 figures, ``outline_aspect`` and ``power_mw`` among them, all within 2%.

The timing groups had ended after 1,607 s and the bench after 2,063 s; from then on the sign-off's own
process, on one core, gated the rest, and this time most checks reported within the last seven minutes
(12,526 to 12,910 s), where in signoff5 they had spread from 5,414 s on. The order differs from run to run;
the total (3 h 36 min against 3 h 35 min) hardly does.

What the release bars changed. In both levels the DRC note reads "the kit's extra rules were not run: this
is a release of over 10,000 cells": under ``--release`` the command ran 590 KLayout rules, where signoff5
(without ``--release``) ran 862 on the same GDS files, SHA-256 equal, with 0 markers in both runs. The
release run's DRC is thus the smaller deck, and the kit's extra rules stand on signoff5. Nothing in the
project's configuration selects either deck.

Figures
-------

Every figure equals signoff5's.

=====================================  ========================================  ===========================================
Figure (sign-off)                      tpg_strip (strip_route6)                  tpg_top (top_route7)
=====================================  ========================================  ===========================================
verdict, release bars                  SIGNOFF PASS, 30 passed                   SIGNOFF PASS, 31 passed
setup, func: slow / typ / fast         +0.913 / +1.336 / +1.558 ns               +0.682 / +2.239 / +2.861 ns
hold, func: slow / typ / fast          +0.272 / +0.167 / +0.087 ns               +0.382 / +0.192 / +0.089 ns
setup, shift: slow / typ / fast        +13.653 / +16.051 / +17.391 ns            +14.332 / +16.486 / +17.682 ns
hold, shift: slow / typ / fast         +0.336 / +0.181 / +0.087 ns               +0.382 / +0.192 / +0.089 ns
clock latency, skew, port skew (slow)  1.17, 0.119, 0.046 ns                     2.32, 0.175, 0.034 ns
logic cells at synthesis, registers    16,656, 1,756                             14,017, 1,092
placed cells, cell area                19,579, 283,331 um2                       18,392, 237,011 um2
power over the workload window         22.87 mW (7.75 mW SRAMs)                  102.23 mW (91.49 mW the four strips)
static IR drop, VDD / VSS              0.024% / 0.026%                           0.257% (3.08 mV) / 0.244% (2.93 mV)
DRC, LVS                               0 markers (590 rules), pass               0 markers (590 rules), pass (127,680
                                                                                 instances, 18,381 nets, 289 ports)
coverage, lines and branches           100%, 99.3%                               100%, 99.6%
mutants, all and control               27 of 30, 19 of 20                        28 of 30, 19 of 20
throughput, latency                    3 cycles a word, 14 cycles                3 cycles a word, 14 cycles
die, outline_aspect                    928.32 x 1,122.66 um                      3,870.72 x 1,546.02 um, 2.5037
=====================================  ========================================  ===========================================

Setup and hold in shift mode are the worst of the mode's timing items, the strip's shift setup being a
recovery check on ``core_rst_n``. The top's power counts each strip at the 22.87 mW of the strip's own run.

Own checks
----------

Every own check passed on this run's netlists, parasitics and grid analysis, with signoff5's figures, and
``make signoff`` ended with "signoff: both levels SIGNOFF PASS, every own check passed" and exit status 0,
the first whole run through its reading of each level's verdict.

==============================================  ==============================================================
Check                                           Result
==============================================  ==============================================================
scan shift through every chain                  4 of 4 strip chains, 18 of 18 top chains
four-state reset                                14 of 14 strip signals, 58 of 58 top signals known after reset
flat timing, func: slow / fast                  setup +0.682 / +2.966 ns, hold +0.272 / +0.048 ns
flat timing, shift: slow / fast                 setup +10.791 / +16.264 ns, hold +0.275 / +0.046 ns
clock trees, both levels, all modes, corners    pass (top core_clk skew 0.145 ns, slew at most 0.183 ns, slow)
static drop, strip plus top                     VDD 0.29 + 3.08 = 3.37 mV (0.280%), VSS 3.24 mV (0.270%), limit 3%
current density                                 worst top Metal1 at 28.0% of its DC limit, strip Metal1 13.7%
TopMetal2 spacing, macro-pin resets, floorplan  pass (floorplan 55 and 93 items)
views (LEF, Liberty, withdrawn SRAM, outline)   pass, every layer of both GDS inside its outline
==============================================  ==============================================================

The hand-off folder's manifest (``build/views/MANIFEST.tsv``, commit 912c0cd; a copy is
``runs/signoff6_manifest.tsv``) lists, for each of ``tpg_strip`` and ``tpg_top``: ``.gds``, ``.lef``,
``.v``, ``.pg.v``, ``.nominal.spef``, ``.slow.lib``, ``.typ.lib``, ``.fast.lib``, ``.func.sdc`` and
``.shift.sdc``, twenty files in all.

What this run did not close
---------------------------

- The worst flat hold, +0.046 ns (shift, fast), on a strip's crossing from the configuration transfer's
  ``acknowledge`` register to its synchronizer, lies 40 ps below either level's own figure.
- The RTL check is not a full proof: 7 of the strip's 5,974 and 208 of the top's 3,562 compare points rest on
  20,000 random cycles.
- The hand-off SPEF is one nominal extraction, which serves all three corners, as it does in the sign-off.
  (Corrected later, in ``rc_corners.rst``: the sign-off times slow and fast on that extraction with the wire
  capacitance scaled by 1.12 and 0.88.)
- The release DRC ran the command's 590-rule deck; the kit's extra rules ran in signoff5 on the same GDS.
