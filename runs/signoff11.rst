Eleventh sign-off run (signoff11): release 1.2, one ``make signoff RELEASE=1`` from a clean clone
=================================================================================================

The release run of release 1.2, commit c40a967: release 1.1 with ECO 2, the pending flag's fix of EC5
(*Design review*) included, and the record figures renewed in ae6e7e0. We cloned main at c40a967 into a fresh
folder under /var/cache, linked ``build/`` to an empty folder, put a copy of the specification's lock beside
the clone so that the sign-off's ``lock`` check could compare it, and ran ``make signoff RELEASE=1`` on
2026-12-28 from 21:58:40, with nothing else heavy on the machine and a sampler writing the machine's used
memory each minute. ``RELEASE=1`` passes ``--release`` to both sign-off runs, the command's release bars,
under which nothing may be open; ``RECORD=1`` was left off, so the record check compared the run's figures
with ``runs/signoff.csv``. ``RELEASE_SET`` kept its default, 1.2: the ECO'd strip ``tpg_strip_eco2`` and the
ECO'd top ``tpg_top_eco2``. The sign-off command was version 1.6d, as in signoff9 and signoff10.

What changed since signoff10 (commit d989318): the recorded excepted endpoints of both levels (ae6e7e0), and
documents and run records. The design, its patches and the ECO stages are those of signoff10.

Layouts
-------

``make layouts`` rebuilt release 1.0's strip and top from the committed flow and the frozen RTL, ran ECO 1 on
the top and ECO 2 on both levels (21:58:40 to 22:05:26). Every start check of the ECO stages passed
(``build/eco1/start.hash.txt``, ``build/eco2/strip_start.hash.txt``, ``build/eco2/top_start.hash.txt``: all
``OK``), and ECO 2 gave the ECO'd levels byte for byte equal to those of signoff10 (SHA-256: strip final DEF
``7faa6150…``, GDS ``465ed471…``; top final DEF ``1b1ca4fb…``, GDS ``5298dab5…``).

Strip
-----

The ECO'd strip gave SIGNOFF PASS under the release bars (``release: true`` in its report), 31 checks passed
and nothing open; its lock check passed and its record check found all 19 recorded figures within the
command's 2%, the renewed excepted endpoints (2188) among them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
            note: the design has 16697 of the 34000 cells planned
    PASS  frozen       6 of 6 items passed, 66 s
    PASS  crossings    7 of 7 items passed, 496 s
    PASS  slack        39 of 39 items passed, 509 s
    PASS  drc          3 of 3 items passed, 551 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  equiv        6 of 6 items passed, 566 s
    PASS  exceptions   3 of 3 items passed, 1052 s
    PASS  lvs          10 of 10 items passed, 1092 s
    PASS  bench        15 of 15 items passed, 1441 s
    PASS  coverage     3 of 3 items passed, 1471 s
    PASS  power        4 of 4 items passed, 1525 s
    PASS  ir           2 of 2 items passed, 1557 s
    PASS  gatesim      22 of 22 items passed, 1565 s
    PASS  mutants      2 of 2 items passed, 1758 s
    PASS  rtl          7 of 7 items passed, 5373 s
            note: not a full proof: 7 of 5974 compare points rest on 20000 random cycles (channel_fit[0].u_phase.bin_q[2], ...)
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tpg_strip_eco2: 31 passed; not applicable: rebuilt, levels, faults

(An excerpt: the other 12 passed checks are design, grid, structure, antenna, macros, placement, parasitics,
corners, electrical, clocks, constrained, sdc and routing; ``rebuilt``, ``levels`` and ``faults`` do not apply
to the strip.) ``frozen`` found no change to the start's ports, pins, pin order, outline, placement or clock
tree, and measured 2 cells added (the tie cell and the pending flag's AND gate), 0 removed, resized or moved,
and 5 nets rerouted, within the ECO's goals (at most 10, 0, 0, 0 and 20). ``equiv`` proved the ECO'd netlist
against the patched copy's synthesis (17,110 cells, 16,697 logic cells, 1,756 registers): 82 of 82 outputs,
1,756 of 1,756 registers' next states, clocks and resets, 624 of 624 macro inputs, with ``scan_en`` = 0 and the
four scan outputs not compared. LVS compared 57,412 instances, 19,766 nets and 152 ports. The bench's runs
took 37.3 s. Lines 99.39% and branches 97.96% were covered: lines 101 and 102 of the patched
``tpg_ring_transfer.sv``, the pending flag's clearing by the data-path reset alone, are never reached in a
strip, whose two reset pairs leave reset together; the two other missed branches are the ``else`` arms of
``tpg_window.sv`` lines 31 and 39. The mutant draw caught 26 of 30 and 19 of 20 of the control draw;
the survivors were 8, 15, 16 and 29 of all and 103 of the control draw, as in signoff9 and signoff10 (15, the
ring request without its reset, has a written reason in ``eco2.rst`` and no test). Every check but the RTL
check had ended after 1,758 s; the RTL check, in the sign-off's own process on one core, set the strip's time.

ECO'd top
---------

The ECO'd top gave SIGNOFF PASS under the release bars, 32 checks passed and nothing open; ``levels`` read the
strip's passing report of this run, and ``record`` found all 20 recorded figures within the command's 2%, the
renewed excepted endpoints (2296) among them::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  crossings    8 of 8 items passed, 29 s
    PASS  slack        45 of 45 items passed, 1482 s
            note: timed by the project's Liberty views as given, not flat: tpg_strip
    PASS  equiv        6 of 6 items passed, 1488 s
    PASS  bench        16 of 16 items passed, 1510 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    PASS  constrained  19 of 19 items passed, 1519 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
    PASS  exceptions   3 of 3 items passed, 1520 s
    PASS  frozen       7 of 7 items passed, 1554 s
    PASS  coverage     3 of 3 items passed, 2824 s
    PASS  gatesim      24 of 24 items passed, 4915 s
    PASS  power        4 of 4 items passed, 9586 s
    PASS  rtl          7 of 7 items passed, 9592 s
            note: not a full proof: 208 of 3577 compare points rest on 20000 random cycles (u_spike_filter.filtered[0], ...)
    PASS  ir           2 of 2 items passed, 9661 s
    PASS  lvs          10 of 10 items passed, 9708 s
    PASS  drc          3 of 3 items passed, 9710 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 9841 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tpg_top_eco2: 32 passed; not applicable: rebuilt, faults

(An excerpt: the other 12 passed checks are size, design, structure, antenna, placement, grid, parasitics,
electrical, corners, clocks, sdc, macros and routing.) ``frozen`` found no change to the start's ports, pins,
pin order, outline, placement or clock tree beyond the listed exceptions, and measured 10 cells added, 6
removed, 0 resized or moved, and 50 nets rerouted, within the ECO's goals (at most 30, 20, 0, 0 and 60).
``equiv`` proved the ECO'd netlist against the patched copy's synthesis (14,304 cells, 13,915 logic cells,
1,099 registers): 34 of 34 outputs, 1,099 of 1,099 registers' next states, clocks and resets, 256 of 256 macro
inputs, with ``scan_en`` = 0 and the scan outputs not compared. LVS compared 127,688 instances, 18,422 nets
and 289 ports, with the strips as black boxes that passed in the strip's report. Lines 99.63% and branches
98.73% were covered (the same two lines of the pending flag's data-path clearing and the two ``else`` arms of
``tpg_window.sv``). The mutant draw caught 28 of 30 and 19 of 20 of the control draw; survivors 2 and 23 of
all and 96 of the control draw, as in signoff9. The top's sign-off took 2 h 44 min (3 h 13 min in signoff9
and signoff10), most of it in the command's own process on one core.

Figures
-------

===============================  ===========================  ===========================
Figure (signoff11)               ``tpg_strip_eco2``           ``tpg_top_eco2``
===============================  ===========================  ===========================
setup, func: slow / typ / fast   +0.913 / +1.336 / +1.558     +0.182 / +1.934 / +2.666
hold, func: slow / typ / fast    +0.272 / +0.167 / +0.087     +0.210 / +0.116 / +0.061
setup, shift: slow / typ / fast  +13.780 / +16.129 / +17.391  +10.431 / +14.067 / +16.110
hold, shift: slow / typ / fast   +0.336 / +0.181 / +0.087     +0.210 / +0.116 / +0.061
synthesized cells / registers    17,110 / 1,756               14,304 / 1,099
placed cells, cell area          19,581, 283,348 um2          18,430, 237,801 um2
power over the workload          22.87 mW (SRAMs 7.74)        102.23 mW (strips 91.47)
static drop, worse rail          0.026%                       0.256%
DRC, router violations           0, 0                         0, 0
line / branch coverage           99.39% / 97.96%              99.63% / 98.73%
mutants killed, all / control    86.7% / 95%                  93.3% / 95%
bench runs                       37.3 s                       50.1 s
excepted endpoints               2,188                        2,296
===============================  ===========================  ===========================

All slacks in ns, from the reports' figures. Every figure equals signoff10's, whose layouts were the same; the
top's clock latency was 2.330 ns and its skew 0.274 ns (slow).

Own checks
----------

=========================================  ==================================================================
Own check                                  Result (``run.log``)
=========================================  ==================================================================
scan shift through every chain             strip 4 of 4 (439 flops each), top 18 of 18 (chains 16 and 17:
                                           551 and 548 flops)
reset values known after reset             strip 14 of 14, top 58 of 58 signals
flat timing, both levels' netlists         func slow setup +0.182, fast hold +0.047; shift slow setup +6.670,
                                           fast hold +0.047 ns
clock trees, power grid, TopMetal2         pass; static drop of both levels together 0.280% VDD, 0.270% VSS;
spacing, macro pin resets, floorplans      worst current density top Metal1 28.1%, strip Metal1 13.7%
first_access_skew, RTL and final netlists  pass
data_path_reset_late, RTL and final        pass
netlists
hand-off views: LEF pins, Liberty read     pass; 20 files in the manifest
back, withdrawn SRAM, GDS outlines
=========================================  ==================================================================

The hand-off folder's manifest (``build/eco2/views/MANIFEST.tsv``; a copy is ``signoff11_manifest.tsv``)
lists the same twenty files as signoff9's. The strip's LEF and SDC files and the top's LEF and SDC files are
byte for byte signoff9's (and so, for the strip's LEF and SDC and the top's LEF, release 1.1's); the GDS,
netlists, SPEF and Liberty views of both levels carry the pending flag's AND gate.

Where the time went
-------------------

=================================================  ==============  ==========================================
Step                                               Wall time       Note
=================================================  ==============  ==========================================
layouts of both levels, ECO 1, ECO 2, views        7 min           21:58:40 to 22:05:26
strip sign-off, 8 jobs, release bars               1 h 30 min      22:05:26 to 23:35:01, SIGNOFF PASS
hand-off views and their checks                    1 min           23:35:01 to 23:35:37
ECO'd top sign-off, 8 jobs, release bars           2 h 44 min      23:35:37 to 02:19:38, SIGNOFF PASS
the project's own checks                           8 min           02:19:38 to 02:27:27, all passed
whole run                                          4 h 29 min      ``exit 0``
=================================================  ==============  ==========================================

The machine's used memory peaked at 44,553 MB of 47 GB (sampler, once a minute), at 02:08, during the top's
last checks.

What this run did not close
---------------------------

- The RTL check is not a full proof at either level (7 of 5,974 and 208 of 3,577 compare points rest on
  random cycles).
- The sign-off times the top with the strip's Liberty views, not flat; the own flat-timing check stands in.
- DRC ran the deck without the kit's extra rules, which the command skips above 10,000 cells.
- The top's bench runs took 50 s, over the 40 s that the command advises (the strip's 37 s).
- ``first_access_skew`` and ``data_path_reset_late`` run as own checks, not in the sign-off's bench, since
  they force pins inside the design. The pending flag's clearing by the data-path reset alone (lines 101 and
  102 of the patched ``tpg_ring_transfer.sv``) is never taken in the sign-off's bench, and never at all in a
  strip.
- The strip's mutant survivor 15 (the ring request without its reset) has a written reason and no test.
- The run needed the machine alone: 44.6 GB of 47 GB at its peak.
