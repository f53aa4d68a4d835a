Ninth sign-off run (signoff9): a release 1.2 candidate, one ``make signoff RELEASE=1`` from a clean clone
=========================================================================================================

A release run of a release 1.2 candidate, commit 285483b. Both levels gave SIGNOFF PASS under the release bars
and every own check passed. The candidate was then withdrawn: a later case through the top's reset
synchronizer (*Design review*, EC5) showed that a transfer open at a core-reset release could copy 0 when the
top's data-path reset leaves reset an edge after its asynchronous reset. Release 1.2 is the fixed design of
the next release run, signoff10; this record keeps what signoff9 measured. We cloned main at commit 285483b into a fresh folder under /var/cache,
linked ``build/`` to an empty folder, put a copy of the specification's lock beside the clone so that the
sign-off's ``lock`` check could compare it, and ran ``make signoff RELEASE=1`` on 2026-12-28 from 08:01:46,
with nothing else heavy on the machine and a sampler writing the machine's used memory each minute.
``RELEASE=1`` passes ``--release`` to both sign-off runs, the command's release bars, under which nothing may
be open; ``RECORD=1`` was left off, so the record check compared the run's figures with ``runs/signoff.csv``.
``RELEASE_SET`` kept its default, 1.2: the ECO'd strip ``tpg_strip_eco2`` and the ECO'd top ``tpg_top_eco2``.

What changed since signoff8 (commit 4843bdd): ``make layouts`` for release 1.2 also builds the patched copy's
synthesized strip, which the strip's sign-off counts and proves the ECO'd netlist against (285483b), and the
record of signoff8. The released design's inputs are locked and unchanged.

``make layouts`` rebuilt release 1.0's strip and top from the committed flow and the frozen RTL, ran ECO 1 on
the top and ECO 2 on both levels. Every start check of the ECO stages passed (``build/eco1/start.hash.txt``,
``build/eco2/strip_start.hash.txt``, ``build/eco2/top_start.hash.txt``: all ``OK``), and ECO 2 gave the ECO'd
levels byte for byte equal to those of signoff8 and of the trial builds of ``eco2.rst`` (SHA-256: strip final
DEF ``5e77be81…``, GDS ``8f307d8d…``; top final DEF ``f28a216b…``, GDS ``17846b42…``). The patched copy's
synthesized strip came out with SHA-256 ``48a7774b…``.

Where the time went
-------------------

=================================================  ==============  ==========================================
Step                                               Wall time       Note
=================================================  ==============  ==========================================
layouts of both levels, ECO 1, ECO 2, views        7 min           08:01:46 to 08:09:00
strip sign-off, 8 jobs, release bars               1 h 29 min      08:09:00 to 09:37:49, SIGNOFF PASS
hand-off views and their checks                    1 min           09:37:49 to 09:38:23
ECO'd top sign-off, 8 jobs, release bars           3 h 13 min      09:38:23 to 12:51:33, SIGNOFF PASS
the project's own checks                           7 min           12:51:33 to 12:58:59, all passed
whole run                                          4 h 57 min      ``exit 0``
=================================================  ==============  ==========================================

The machine's used memory peaked at 44,579 MB of 47 GB (sampler, once a minute), during the top's last
checks.

Strip
-----

The ECO'd strip gave SIGNOFF PASS under the release bars (``release: true`` in its report), 31 checks passed
and nothing open; its lock check passed and its record check found all 19 recorded figures within the
command's 2%::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
            note: the design has 16527 of the 34000 cells planned
    PASS  frozen       6 of 6 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 1091 s
    PASS  lvs          10 of 10 items passed, 1094 s
    PASS  bench        15 of 15 items passed, 1590 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed, 1618 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      22 of 22 items passed, 1727 s
    PASS  mutants      2 of 2 items passed, 1908 s
    PASS  rtl          7 of 7 items passed, 5329 s
            note: not a full proof: 7 of 5974 compare points rest on 20000 random cycles (channel_fit[0].u_phase.bin_q[2], ...)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tpg_strip_eco2: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` found no change to the start's ports, pins, pin order, outline, placement or clock tree, and
measured 1 cell added, 0 removed, resized or moved, and 2 nets rerouted; the goals check passed the locked die
area and the ECO's own goals (cells added 1 of at most 10, removed, moved and resized 0 of 0, nets rerouted 2
of at most 20). ``equiv`` proved the ECO'd netlist against the patched copy's synthesis (17,013 cells,
16,527 logic cells, 1,756 registers), with ``scan_en`` = 0 and the four scan outputs not compared. LVS
compared 57,412 instances, 19,765 nets and 152 ports. The mutant draw's survivors were 8, 15, 16 and 29 of
all and 103 of the control draw, the same as in the trial runs (15, the ring request without its reset, has
a written reason in ``eco2.rst`` and no test). Every check but the RTL check had ended after 1,908 s; the RTL
check, in the sign-off's own process on one core, set the strip's time.

ECO'd top
---------

The ECO'd top gave SIGNOFF PASS under the release bars, 32 checks passed and nothing open; ``levels`` read
the strip's passing report of this run, and ``record`` found all 20 recorded figures within the command's 2%::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        45 of 45 items passed, 1311 s
            note: timed by the project's Liberty views as given, not flat: tpg_strip
    PASS  equiv        6 of 6 items passed, 1321 s
    PASS  constrained  19 of 19 items passed, 1351 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
    PASS  bench        16 of 16 items passed, 1355 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       7 of 7 items passed, 1367 s
    PASS  gatesim      24 of 24 items passed, 11260 s
    PASS  rtl          7 of 7 items passed, 11275 s
            note: not a full proof: 208 of 3577 compare points rest on 20000 random cycles (u_spike_filter.filtered[0], ...)
    PASS  lvs          10 of 10 items passed, 11419 s
    PASS  drc          3 of 3 items passed, 11436 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 11590 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tpg_top_eco2: 32 passed; not applicable: rebuilt, faults

``frozen`` measured 8 cells added, 6 removed, 0 resized or moved, and 46 nets rerouted, within the ECO's goals
(at most 30, 20, 0, 0 and 60). The mutant draw's survivors were 2 and 23 of all and 96 of the control draw.

Figures
-------

===============================  ===========================  ===========================
Figure (signoff9)                ``tpg_strip_eco2``           ``tpg_top_eco2``
===============================  ===========================  ===========================
setup, func: slow / typ / fast   +0.913 / +1.336 / +1.558     +0.183 / +1.934 / +2.666
hold, func: slow / typ / fast    +0.272 / +0.167 / +0.087     +0.210 / +0.116 / +0.061
setup, shift: slow / typ / fast  +13.780 / +16.130 / +17.391  +10.430 / +14.067 / +16.110
hold, shift: slow / typ / fast   +0.336 / +0.181 / +0.087     +0.210 / +0.116 / +0.061
synthesized cells / registers    17,013 / 1,756               14,322 / 1,099
placed cells, cell area          19,580, 283,339 um2          18,428, 237,786 um2
power over the workload          22.87 mW (SRAMs 7.74)        102.23 mW (strips 91.47)
static drop, worse rail          0.026%                       0.256%
DRC, router violations           0, 0                         0, 0
line / branch coverage           100% / 98.63%                100% / 99.15%
mutants killed, all / control    86.7% / 95%                  93.3% / 95%
===============================  ===========================  ===========================

All slacks in ns, from the reports' figures.

Own checks
----------

=========================================  ==================================================================
Own check                                  Result (``run.log``)
=========================================  ==================================================================
scan shift through every chain             strip 4 of 4, top 18 of 18 chains
reset values known after reset             strip 14 of 14, top 58 of 58 signals
flat timing, both levels' netlists         func slow setup +0.183, fast hold +0.047; shift slow setup +6.671,
                                           fast hold +0.047 ns
clock trees, power grid, TopMetal2         pass; static drop of both levels together 0.280% VDD, 0.270% VSS
spacing, macro pin resets, floorplans
first_access_skew, RTL and final netlists  pass
hand-off views: LEF pins, Liberty read     pass; 20 files in the manifest
back, withdrawn SRAM, GDS outlines
=========================================  ==================================================================


The hand-off folder's manifest (``build/eco2/views/MANIFEST.tsv``; a copy is ``signoff9_manifest.tsv``)
lists the same twenty files as release 1.1's. The strip's LEF, Liberty views and SDC and the top's LEF are
byte for byte release 1.1's (and so release 1.0's); the strip's GDS, netlists and SPEF and the top's GDS,
netlists, SPEF, Liberty views and SDC are the ECO'd levels'.

What this run did not close
---------------------------

- The candidate itself: withdrawn for EC5 (*Design review*). ``test=data_path_reset_late`` did not exist
  yet and was not run here.
- The RTL check is not a full proof at either level (7 of 5,974 and 208 of 3,577 compare points on random
  cycles).
- The sign-off times the top with the strip's Liberty views, not flat; the own flat-timing check stands in.
- DRC ran the deck without the kit's extra rules, which the command skips above 10,000 cells.
- The benches took 44 s (strip) and 42 s (top), over the 40 s that the command advises.
- first_access_skew runs as an own check, not in the sign-off's bench, since it forces the design's pins.
- The run needed the machine alone: 44.6 GB of 47 GB at its peak.
