Tenth sign-off run (signoff10): release 1.2 with the pending flag's fix, a release run that failed one recorded figure
======================================================================================================================

A release run of commit d989318, release 1.2 with the fix of EC5 (*Design review*): the pending flag of each
ring node's transfer cleared by the data-path reset too. We cloned main at d989318 into a fresh folder under
/var/cache, linked ``build/`` to an empty folder, put a copy of the specification's lock beside the clone so
that the sign-off's ``lock`` check could compare it, and ran ``make signoff RELEASE=1`` on 2026-12-28 from
16:09:30, with a sampler writing the machine's used memory each minute. ``RELEASE_SET`` kept its default, 1.2.

The run did not sign off release 1.2: the strip's sign-off failed its ``record`` check on one figure, the
excepted endpoints, which the fix moves (below), and every other check of the strip passed. The top failed
the same figure and, with the strip's verdict, ``levels``; its other 30 checks passed. The committed record
was renewed in ae6e7e0, so the next release run is that of a commit at or after ae6e7e0.

Where the time went
-------------------

===========================================  ==========  ===================================================
Step                                         Wall time   Note
===========================================  ==========  ===================================================
layouts of both levels, ECO 1, ECO 2, views  6 min       16:09:30 to 16:15:42
strip sign-off, 8 jobs, release bars         1 h 45 min  16:15:42 to 18:01:04, SIGNOFF FAIL (record)
ECO'd top sign-off, 8 jobs, release bars     3 h 13 min  18:01:57 to 21:14:47, SIGNOFF FAIL (levels, record)
the project's own checks                     not run     ``make signoff`` stopped at the top's failed run
===========================================  ==========  ===================================================

Layouts
-------

Every start hash of the ECO stages matched (all ``OK``). The ECO'd levels came out byte for byte equal to the
work build of ``eco2.rst`` (section The pending flag's data-path reset): strip final DEF ``7faa6150…``, GDS
``465ed471…``; top final DEF ``1b1ca4fb…``, GDS ``5298dab5…`` (SHA-256). Against signoff9's hand-off set, the
strip's and the top's LEF and SDC files are byte for byte the same, and the GDS, netlists, SPEF and Liberty
views of both levels change.

Strip: SIGNOFF FAIL on one recorded figure
------------------------------------------

::

    PASS  frozen       6 of 6 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 532 s
    PASS  lvs          10 of 10 items passed, 1069 s
    PASS  bench        15 of 15 items passed, 1075 s
    PASS  drc          3 of 3 items passed, 1115 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      22 of 22 items passed, 1614 s
    PASS  mutants      2 of 2 items passed, 1777 s
    PASS  rtl          7 of 7 items passed, 6322 s
            note: not a full proof: 7 of 5974 compare points rest on 20000 random cycles (channel_fit[0].u_phase.bin_q[2], ...)
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 2188, recorded as 2186 (within 0.02)
    SIGNOFF FAIL tpg_strip_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Cause: the AND gate on the pending flag's ``D`` input is one more endpoint, in each of the two modes, of the
path from the ``core_rst_n`` port through the test-mode bypass of the data-path reset, which the constraints
bound by ``set_max_delay`` and exempt from hold. The exception itself is unchanged (12 exceptions, every one
matching a path). The record had been written before the fix. ``signoff run … --only exceptions --record`` on
the same layouts, in the working tree, renewed it: strip 2188, top 2296 (was 2294); commit ae6e7e0.

The strip's other figures: setup +0.913 / +1.336 / +1.558 ns (func, slow / typ / fast), hold +0.272 / +0.167 /
+0.087 ns, shift setup +13.780 ns and hold +0.087 ns (fast), all as in signoff9; ``frozen`` 2 cells added, 0
removed, moved or resized, 5 nets rerouted (goals at most 10, 0, 0, 0 and 20); 17,110 synthesized cells
(16,697 logic, 1,756 registers), 19,581 placed, 283,348 um2; 22.87 mW (SRAMs 7.74 mW); static drop 0.026%;
DRC 0; lines 99.39% and branches 97.96% covered (signoff9: 100% and 98.63%: the new branch of the pending
flag is never taken in the strip, whose two reset pairs leave reset together); mutants 26 of 30 and 19 of 20,
survivors 8, 15, 16, 29 and control 103 as before; bench runs 34 s.

ECO'd top
---------

The ECO'd top passed 30 checks and failed two, both from the recorded figure::

    PASS  slack        45 of 45 items passed, 1696 s
    PASS  frozen       7 of 7 items passed, 1757 s
    PASS  equiv        6 of 6 items passed, 3260 s
    PASS  bench        16 of 16 items passed, 5100 s
    PASS  gatesim      24 of 24 items passed, 10810 s
    PASS  rtl          7 of 7 items passed, 11248 s
            note: not a full proof: 208 of 3577 compare points rest on 20000 random cycles (u_spike_filter.filtered[0], ...)
    PASS  drc          3 of 3 items passed, 11385 s
    PASS  lvs          10 of 10 items passed, 11386 s
    PASS  mutants      2 of 2 items passed, 11569 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tpg_strip: build/signoff/tpg_strip_eco2/report.json says FAIL
    PASS  goals        10 of 10 items passed, 0 s
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 2296, recorded as 2294 (within 0.02)
    SIGNOFF FAIL tpg_top_eco2 (not signed off): 30 passed; failed: levels, record; not applicable: rebuilt, faults

``levels`` fails because the strip's run failed; ``record`` on the same figure as the strip's, 2296 as renewed
in ae6e7e0. The top's figures: setup +0.182 / +1.934 / +2.666 ns and hold +0.210 / +0.116 / +0.061 ns (func,
slow / typ / fast), shift setup +10.431 ns (slow) and hold +0.061 ns (fast), as in signoff9; ``frozen`` 10
cells added, 6 removed, 0 moved or resized, 50 nets rerouted (goals at most 30, 20, 0, 0 and 60); 14,304
synthesized cells (13,915 logic, 1,099 registers), 18,430 placed, 237,801 um2; 102.23 mW with the strips at
91.47 mW; static drop 0.256%; DRC 0; lines 99.63% and branches 98.73% covered; mutants 28 of 30 and 19 of 20.

The bench took 5,100 s and ``equiv`` 3,260 s to report, against 1,355 s and 1,321 s in signoff9: from 18:38 to
19:05 a CI run of af11ab7 shared the machine (README). The top's time was still 3 h 13 min. Used memory peaked
at 44.5 GB of 47 GB near the end, as in signoff9.

``make signoff`` runs the own checks only after both levels' runs exit 0, so none ran here; in the work build
``check-data-path-reset-late`` and ``check-first-access-skew`` passed on the same layouts (``eco2.rst``).

What this run did not close
---------------------------

- Release 1.2's verdict: both levels failed ``record`` on the excepted endpoints alone (and the top ``levels``
  with it), so the run does not sign off release 1.2. The next release run is that of a commit at or after
  ae6e7e0, whose record holds the new figure.
- The project's own checks did not run in this run.
- The RTL check is not a full proof (7 of the strip's 5,974 and 208 of the top's 3,577 compare points rest on
  random cycles).
- DRC ran the deck without the kit's extra rules, which the command skips above 10,000 cells.
- The fix's branch of the pending flag is never taken by the sign-off's bench; its own check
  ``check-data-path-reset-late`` takes it in the top.
