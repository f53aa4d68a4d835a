Seventh sign-off run (signoff7): release 1.1, one ``make signoff RELEASE=1`` from a clean clone
===============================================================================================

The release run of release 1.1. We cloned main at commit c942775 into a fresh folder, linked ``build/`` to an
empty folder under /var/cache, put a copy of the specification's lock beside the clone so that the sign-off's
``lock`` check could compare it, and ran ``make signoff RELEASE=1`` with nothing else heavy on the machine.
``RELEASE=1`` passes ``--release`` to both sign-off runs, the command's release bars, under which nothing may
be open. ``RECORD=1`` was left off, so the record check compared the run's figures with ``runs/signoff.csv``.
``RELEASE_SET`` kept its default, 1.1: the strip ``tpg_strip`` and the ECO'd top ``tpg_top_eco1``.

What changed since signoff6 (commit 912c0cd): ECO 1 (``eco1.rst``), its sign-off configuration
``signoff/tpg_top_eco1.toml`` on the locked limits, ``make signoff`` signing off the ECO'd top in place of
the unchanged top, the views of release 1.1, and the 18 recorded figures of the ECO'd top (2c44859). The
released design's inputs are locked and unchanged.

``make layouts`` rebuilt both levels of release 1.0 from the committed flow and the frozen RTL (6cc52fb). The
strip's GDS and the top's final DEF and GDS came out byte for byte equal to signoff6's (SHA-256: strip GDS
``215425ba…``, top DEF ``5dd5ba3a…``, top GDS ``285a6ff9…``), so the ECO stage's own start check passed
(``build/eco1/start.hash.txt``: both ``OK``). ECO 1 then gave the ECO'd top byte for byte equal to the eco1
build that the trial sign-off eco1_signoff1 judged (final DEF ``6e32c47d…``, GDS ``5f49eb58…``). The patch
reported ``new cells 44 (registers 5, clock buffers 3, gates 36)``.

Where the time went
-------------------

The run started at 11:27 and ended at 16:27, 5 hours 0 minutes, with the machine's 15 cores mostly idle
(the machine's used memory, sampled each minute, peaked at 43 of its 47 GB). ``make signoff`` ended with "signoff: release 1.1, tpg_strip
and tpg_top_eco1 SIGNOFF PASS, every own check passed" and exit status 0.

===============================================  ===========  ==============================================
Step                                             Wall time    Note
===============================================  ===========  ==============================================
layouts of both levels, ECO 1, hand-off views    8 min        11:27 to 11:35
strip sign-off, 8 jobs, release bars             1 h 48 min   RTL check 6,455 s on one core
ECO'd top sign-off, 8 jobs, release bars         2 h 58 min   mostly the sign-off's own process on one core
the project's own checks                         5 min        one at a time, four threads each
===============================================  ===========  ==============================================

Strip
-----

The strip gave SIGNOFF PASS under the release bars (``release: true`` in its report), its lock check passed
and its record check found all 19 recorded figures within the command's 2%::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1098 s
    PASS  rtl          7 of 7 items passed, 6455 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tpg_strip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check but the RTL check had ended after 1,098 s; the RTL check, in the sign-off's own process on one
core, set the strip's time (6,455 s, against 5,853 s in signoff6). Every figure equals signoff6's.

ECO'd top
---------

The ECO'd top's run started when the strip's had ended (13:24) and gave SIGNOFF PASS under the release
bars, 32 checks passed and nothing open, ``lock``, ``frozen`` and ``equiv`` among them::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        45 of 45 items passed, 1654 s
    PASS  equiv        6 of 6 items passed, 1672 s
    PASS  frozen       7 of 7 items passed, 1731 s
    PASS  bench        16 of 16 items passed, 1731 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 6593 s
    PASS  power        4 of 4 items passed, 10446 s
    PASS  coverage     3 of 3 items passed, 10450 s
    PASS  rtl          7 of 7 items passed, 10460 s
            note: not a full proof: 208 of 3577 compare points rest on 20000 random cycles (u_spike_filter.filtered[0], ...)
    PASS  ir           2 of 2 items passed, 10513 s
    PASS  drc          3 of 3 items passed, 10562 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          10 of 10 items passed, 10581 s
    PASS  mutants      2 of 2 items passed, 10688 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tpg_top_eco1: 32 passed; not applicable: rebuilt, faults

The lock check found 0 of 68 locked files missing or changed, no pending row off the locked list, and the
locked limits of this name included. ``frozen`` found no change to the start's ports, pins, pin order,
outline, placement or clock tree but those named under ``except``, and measured 56 cells added, 19 removed,
0 resized, 0 moved and 167 nets rerouted. ``equiv`` proved, against the patched copy's synthesis, the same
port bits, 34 of 34 outputs, 1,097 of 1,097 registers' next states, clocks and edges, and resets and sets,
and 256 of 256 macro inputs, with ``scan_en`` = 0 and the 18 scan outputs not compared. The goals check
passed all ten goals: the locked four (throughput 3 cycles a word, latency 14 cycles, die area 5.9842e+06
um2, ``outline_aspect`` 2.5037 against both bounds) and the ECO's own (cells added 56 of at most 80, removed
19 of at most 30, moved 0, resized 0, nets rerouted 167 of at most 250). The record check compared the 20
recorded figures of ``tpg_top_eco1`` in ``runs/signoff.csv`` (written by eco1_record), all within 2%. LVS
compared 127,681 instances, 18,418 nets and 289 ports, with the strips as black boxes that passed in the
strip's report.

This run took 2 h 58 min where the trial eco1_signoff1 took 3 h 41 min on the same GDS; every figure is that
run's. The bench reported its twelve runs at 41 s in all (45 to 47 s in earlier runs), still over the 40 s that
the sign-off advises.

Figures
-------

=====================================  ========================================  ===========================================
Figure (sign-off)                      tpg_strip (strip_route6)                  tpg_top_eco1 (ECO 1 on top_route7)
=====================================  ========================================  ===========================================
verdict, release bars                  SIGNOFF PASS, 30 passed                   SIGNOFF PASS, 32 passed
setup, func: slow / typ / fast         +0.913 / +1.336 / +1.558 ns               +0.183 / +2.239 / +2.861 ns
hold, func: slow / typ / fast          +0.272 / +0.167 / +0.087 ns               +0.210 / +0.116 / +0.061 ns
setup, shift: slow / typ / fast        +13.653 / +16.051 / +17.391 ns            +14.318 / +16.460 / +17.662 ns
hold, shift: slow / typ / fast         +0.336 / +0.181 / +0.087 ns               +0.210 / +0.116 / +0.061 ns
clock latency, skew, port skew (slow)  1.17, 0.119, 0.046 ns                     2.33, 0.277, 0.041 ns
logic cells at synthesis, registers    16,656, 1,756                             14,072, 1,097 (the patched copy)
placed cells, cell area                19,579, 283,331 um2                       18,429, 237,717 um2
ECO: cells added, removed, moved       n/a                                       56, 19, 0 (0 resized), 167 nets rerouted
equivalence                            6 of 6 items                              1,097 / 1,097 registers, 34 / 34 outputs,
                                                                                 256 / 256 macro inputs
power over the workload window         22.87 mW (7.75 mW SRAMs)                  102.24 mW (91.49 mW the four strips)
static IR drop, VDD                    0.024%                                    0.257% (3.08 mV)
DRC, LVS                               0 markers (590 rules), pass               0 markers (590 rules), pass (127,681
                                                                                 instances, 18,418 nets, 289 ports)
coverage, lines and branches           100%, 99.3%                               100%, 99.6% (the patched copy)
mutants, all and control               27 of 30, 19 of 20                        28 of 30, 19 of 20 (the patched copy)
throughput, latency                    3 cycles a word, 14 cycles                3 cycles a word, 14 cycles
die, outline_aspect                    928.32 x 1,122.66 um                      3,870.72 x 1,546.02 um, 2.5037
=====================================  ========================================  ===========================================

Release 1.0's top in signoff6, for comparison: setup +0.682 / +2.239 / +2.861 ns, hold +0.382 / +0.192 /
+0.089 ns in both modes, shift setup +14.332 / +16.486 / +17.682 ns, clock skew 0.175 ns, 14,017 logic cells
and 1,092 registers, 18,392 placed cells, power 102.23 mW, LVS 127,680 instances and 18,381 nets. The paths
that set the ECO'd top's worst setup and hold are in ``eco1.rst``, section Sign-off timing before and after.
The top's power counts each strip at the 22.87 mW of the strip's own run.

Own checks
----------

Every own check passed on this run's netlists, parasitics and grid analysis, on the strip and the ECO'd top.

==============================================  ==============================================================
Check                                           Result
==============================================  ==============================================================
scan shift through every chain                  4 of 4 strip chains, 18 of 18 top chains (chain 16 551 flops,
                                                chain 17 546); the top's own chains hold its 1,097 scan flops
four-state reset                                14 of 14 strip signals, 58 of 58 top signals known after reset
flat timing, func: slow / fast                  setup +0.183 / +2.965 ns, hold +0.210 / +0.048 ns
flat timing, shift: slow / fast                 setup +10.791 / +16.263 ns, hold +0.210 / +0.046 ns
clock trees, both levels, all modes, corners    pass (top core_clk skew 0.247 ns, slew at most 0.303 ns at
                                                ``eco1_clkbuf_2``, slow)
static drop, strip plus top                     VDD 0.29 + 3.08 = 3.37 mV (0.280%), VSS 3.24 mV (0.270%), limit 3%
current density                                 worst top Metal1 at 28.1% of its DC limit, strip Metal1 13.7%
TopMetal2 spacing, macro-pin resets, floorplan  pass (floorplan 55 and 93 items, the top's on build/eco1)
views (LEF, Liberty, withdrawn SRAM, outline)   pass, every layer of both GDS inside its outline
==============================================  ==============================================================

The hand-off folder's manifest (``build/views/MANIFEST.tsv``; a copy is ``signoff7_manifest.tsv``) lists the
same twenty files as release 1.0's. The strip's ten and the top's LEF are byte for byte release 1.0's; the
top's GDS, netlists, SPEF, Liberty views and SDC are the ECO'd top's. The SDC files differ from release 1.0's
in the reference register of the port delays alone (*Waiheke-TPG integration notes*, section Release 1.1).

What this run did not close
---------------------------

- The RTL check is not a full proof: 7 of the strip's 5,974 and 208 of the ECO'd top's 3,577 compare points
  rest on 20,000 random cycles; ``equiv`` proves every register of the ECO'd netlist against the patched
  copy's synthesis.
- The worst flat hold, +0.046 ns (shift, fast), on a strip's crossing from the configuration transfer's
  ``acknowledge`` register to its synchronizer, lies below either level's own figure, as in release 1.0.
- The release DRC ran the command's 590-rule deck; the kit's extra rules ran in signoff5 on release 1.0's
  GDS and have not run on the ECO'd top.
- The bench's twelve runs took 41 s, over the 40 s that the sign-off advises.
- Used memory peaked at 43 of the machine's 47 GB, near its limit.
