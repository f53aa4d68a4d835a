Fifth sign-off run (signoff5): one ``make signoff`` from a clean clone
======================================================================

This is the first time the whole sign-off ran as one command from a clean checkout. We cloned main at
commit 55a83d9 into a fresh folder, linked ``build/`` to an empty folder under /var/cache, and ran
``make signoff RECORD=1`` with nothing else on the machine. It was not made with the release bars, since
``signoff/pending`` still holds the top's locked goal ``outline_aspect`` (see below).

``make layouts`` rebuilt both levels from the committed flow and the frozen RTL (6cc52fb). Both final DEF
and GDS files came out byte for byte equal to those of strip_route6 and top_route7 (SHA-256 compared with the
builds of signoff4), so this run judges the same layouts as signoff4, now in one go.

Where the time went
-------------------

The run started at 12:39 and ended at 18:00, 5 hours 21 minutes, with the machine's 15 cores mostly idle.

===============================================  ===========  ==========================================
Step                                             Wall time    Note
===============================================  ===========  ==========================================
layouts and hand-off views of both levels        5 min        most of it the top's final report (220 s)
strip sign-off, 8 jobs                           90 min       RTL check 5,383 s on one core (14 GB)
top sign-off, 8 jobs                             3 h 35 min   mostly the sign-off's own process on one core
the project's own checks                         10 min       one at a time, four threads each
===============================================  ===========  ==========================================

Strip
-----

The strip gave SIGNOFF PASS. With ``--record`` the record check writes the run's 17 figures into
``runs/signoff.csv`` and compares nothing, so it counts as not applicable::

    PASS  mutants      2 of 2 items passed, 965 s
    PASS  rtl          7 of 7 items passed, 5383 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS tpg_strip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check but the RTL check had ended after 965 s. The RTL check runs in the sign-off's own process on
one core, so it alone sets the strip's time. Its figures equal signoff4's to the last digit.

Top
---

The top's run started when the strip's had ended (14:14) and gave SIGNOFF OPEN: 29 checks passed, the
record check wrote its 18 figures, and the goals check left only the locked goal on the pending list::

    PASS  power        4 of 4 items passed, 10788 s
    PASS  rtl          7 of 7 items passed, 10804 s
    PASS  ir           2 of 2 items passed, 10963 s
    PASS  lvs          10 of 10 items passed, 10984 s
    PASS  mutants      2 of 2 items passed, 11232 s
    PASS  drc          3 of 3 items passed, 12887 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        5 of 6 items passed, 0 s
            error outline_aspect: this run measured no figure width_um
    SIGNOFF OPEN tpg_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The goal ``die_aspect`` (``die_width_um / die_height_um``) read 2.5037 and passed both bounds (2.49 and
2.51), as did the locked goals on throughput, latency and die area. The locked goal ``outline_aspect``
divides ``width_um`` by ``height_um``, which the sign-off does not measure, so it errs on every run and stays
on ``signoff/pending``. This is the one item between the top and SIGNOFF PASS, and it can be closed only by
mending the specification's locked limit.

The top's DRC (862 rules, 0 markers), LVS (127,680 instances, 18,381 nets and 289 ports compared, no open,
short or port fault) and static IR drop (0.257% on VDD and 0.244% on VSS, at most 1%) reported on
top_route7 for the first time. They equal signoff3's figures on the layout before the core inset.

Where the top's time went. The timing groups had ended after 1,230 s and the bench after 2,458 s. From then
on the sign-off's own process ran on one core (up to 36 GB, 42 GB used on the machine at 17:02), and every
other check waited on it: the gate simulations ended at 5,414 s, then the power analysis over the workload
window (with the power check ending at 10,788 s), the RTL check, routing, IR drop and LVS, all within
10,800 to 11,000 s, and the mutant draw. The KLayout decks of the DRC took the last 28 minutes. In
signoff4's first run, where the checks that read the strip's report had ended at once, the same gate
simulations had passed after 2,461 s, so the wait on that process nearly doubles them. No setting of the
sign-off changes how much of its work runs in its own process, and no check was left out.

Figures
-------

=====================================  ========================================  ===========================================
Figure (sign-off)                      tpg_strip (strip_route6)                  tpg_top (top_route7)
=====================================  ========================================  ===========================================
verdict                                SIGNOFF PASS, 29 passed                   SIGNOFF OPEN, 29 passed, open: goals
setup, func: slow / typ / fast         +0.913 / +1.336 / +1.558 ns               +0.682 / +2.239 / +2.861 ns
hold, func: slow / typ / fast          +0.272 / +0.167 / +0.087 ns               +0.382 / +0.192 / +0.089 ns
setup, shift: slow / typ / fast        +13.653 / +16.051 / +17.391 ns            +14.332 / +16.486 / +17.682 ns
hold, shift: slow / typ / fast         +0.336 / +0.181 / +0.087 ns               +0.382 / +0.192 / +0.089 ns
clock latency, skew, port skew (slow)  1.17, 0.119, 0.046 ns                     2.32, 0.175, 0.034 ns
logic cells at synthesis, registers    16,656, 1,756                             14,017, 1,092
placed cells, cell area                19,579, 283,331 um2                       18,392, 237,011 um2
power over the workload window         22.87 mW (7.75 mW SRAMs)                  102.23 mW (91.49 mW the four strips)
static IR drop, VDD                    0.026% (0.31 mV)                          0.257% (3.08 mV)
DRC, LVS                               0, pass                                   0, pass
coverage, lines and branches           100%, 99.3%                               100%, 99.6%
mutants, all and control               27 of 30, 19 of 20                        28 of 30, 19 of 20
throughput, latency                    3 cycles a word, 14 cycles                3 cycles a word, 14 cycles
die, aspect                            928.32 x 1,122.66 um                      3,870.72 x 1,546.02 um, 2.504
=====================================  ========================================  ===========================================

The top's power counts each strip at the 22.87 mW of the strip's own run. ``runs/signoff.csv`` gained the
top's ``power_mw`` and ``die_aspect``; every other recorded figure equals signoff4's.

Own checks
----------

Every own check passed on this run's netlists, parasitics and grid analysis. The target printed "every
level and own check passed" and exited 0 although the top was OPEN, since the command exits 0 on OPEN.
``make signoff`` now reads each level's verdict from its report and fails unless both give PASS.

==============================================  ==============================================================
Check                                           Result
==============================================  ==============================================================
scan shift through every chain                  4 of 4 strip chains, 18 of 18 top chains
four-state reset                                14 of 14 strip signals, 58 of 58 top signals known after reset
flat timing, func: slow / fast                  setup +0.682 / +2.966 ns, hold +0.272 / +0.048 ns
flat timing, shift: slow / fast                 setup +10.791 / +16.264 ns, hold +0.275 / +0.046 ns
clock trees, both levels, every mode and corner pass (top core_clk skew 0.145 ns, slew at most 0.183 ns, slow)
static drop, strip plus top                     VDD 0.29 + 3.08 = 3.37 mV (0.280%), VSS 3.24 mV (0.270%), limit 3%
current density                                 worst top Metal1 at 28.0% of its DC limit, strip Metal1 13.7%
TopMetal2 spacing, macro-pin resets, floorplan  pass
views (LEF, Liberty, withdrawn SRAM, outline)   pass, every layer of both GDS inside its outline
==============================================  ==============================================================

The worst flat hold (+0.046 ns, shift, fast) is the one of signoff4, inside strip 1 from the configuration
transfer's ``acknowledge`` register to its synchronizer.

What this run did not close
---------------------------

- The top is SIGNOFF OPEN on the locked goal ``outline_aspect`` alone. The design is not signed off and the
  run was not made with the release bars, which allow nothing open.
