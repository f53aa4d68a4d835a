Eighth sign-off run (signoff8): release 1.2, a ``make signoff RELEASE=1`` that failed at the strip
==================================================================================================

The first release run of release 1.2. We cloned main at commit 4843bdd into a fresh folder under /var/cache,
linked ``build/`` to an empty folder, put a copy of the specification's lock beside the clone so that the
sign-off's ``lock`` check could compare it, and ran ``make signoff RELEASE=1`` on 2026-12-28 from 04:37:49,
with nothing else heavy on the machine and a sampler writing the machine's used memory each minute.
``RELEASE_SET`` kept its default, 1.2: the ECO'd strip ``tpg_strip_eco2`` and the ECO'd top ``tpg_top_eco2``.

The run did not give a verdict for the release: the strip's sign-off failed on a build step that the Makefile
left out, and the machine was shut down during the top's sign-off, which ended the run. This record keeps what
the run showed; release 1.2's verdict comes from the next release run, signoff9.

Where the time went
-------------------

=================================================  ==============  ==========================================
Step                                               Wall time       Note
=================================================  ==============  ==========================================
layouts of both levels, ECO 1, ECO 2, views        8 min           04:37:49 to 04:45:32
strip sign-off, 8 jobs, release bars               about 1 h 46 m  04:45:32 to about 06:31, SIGNOFF FAIL
ECO'd top sign-off, 8 jobs, release bars           cut off         from about 06:31 until the machine's
                                                                   shutdown at about 08:00
the project's own checks                           not run
=================================================  ==============  ==========================================

Layouts
-------

Every start hash of the ECO stages matched (``start.hash.txt``: all ``OK``), so release 1.0's strip and
release 1.1's top rebuilt byte for byte, and ECO 2 gave the ECO'd levels byte for byte equal to the trial
builds of ``eco2.rst``: strip final DEF ``5e77be81…``, GDS ``8f307d8d…``; top final DEF ``f28a216b…``, GDS
``17846b42…`` (SHA-256). The views' manifest listed its twenty files.

Strip: SIGNOFF FAIL
-------------------

The strip's sign-off failed four checks, all for one cause, and passed the 27 others::

    FAIL  gatesim      11 of 12 items passed
    FAIL  size         files.synth: there is no file build/eco2/tpg_strip/synth/tpg_strip.v
    FAIL  equiv        files.synth: there is no file build/eco2/tpg_strip/synth/tpg_strip.v
    FAIL  record       17 of 18 items passed (synth_cells not measured)
    PASS  rtl          7 of 7 items passed, 6307 s
            note: not a full proof: 7 of 5974 compare points rest on random cycles

Cause: the configuration ``tpg_strip_eco2`` reads the patched copy's synthesized netlist of the strip, to
count its cells and to prove the ECO'd netlist against it. The strip's ECO stage starts from release 1.0's
routed strip and does not need that synthesis, so ``make layouts`` never built it; the trial runs had found
it in the working tree's build folder, made there by an earlier step. Fix, commit 285483b: ``make layouts``
for release 1.2 also runs ``eco2-synth-strip``; ``make -n`` on a scratch clone showed it in the plan.

What the strip's run did measure (every figure equals the trial runs' of ``eco2.rst``):

=====================================  ===================================================================
Check                                  signoff8, ``tpg_strip_eco2``
=====================================  ===================================================================
setup, func: slow / typ / fast         +0.913 / +1.336 / +1.558 ns
hold, func: slow / typ / fast          +0.272 / +0.167 / +0.087 ns
setup, shift: slow / typ / fast        +13.780 / +16.130 / +17.391 ns
hold, shift: slow / typ / fast         +0.336 / +0.181 / +0.087 ns
frozen                                 pass: 1 cell added, 2 nets rerouted
DRC, LVS                               0 markers (590 rules), LVS pass
bench, coverage                        15 of 15 items (the RTL runs 39.3 s); lines 100%, branches 98.6%
mutants, all and control               26 of 30 (86.7%), 19 of 20 (95%); survivors 8, 15, 16, 29 and
                                       control 103
power, static drop                     22.868 mW; 0.026%
placed cells, cell area                19,580; 283,339 um2
=====================================  ===================================================================

ECO'd top: cut off
------------------

By 07:31 the top's run had passed ``lock``, ``size``, ``design``, ``structure``, ``crossings``, ``antenna``
(654 s), ``placement``, ``grid`` (1,530 s), ``parasitics``, ``slack`` (45 of 45), ``electrical``, ``corners``,
``equiv`` (6 of 6, 2,020 s), ``frozen`` (7 of 7), ``clocks`` (3,341 s), ``constrained``, ``bench`` (16 of 16,
3,555 s), ``macros``, ``exceptions``, ``sdc`` and ``coverage`` (3,566 s). ``gatesim``, ``power``, ``rtl``,
``ir``, ``drc``, ``lvs``, ``mutants``, ``levels``, ``goals`` and ``record`` had not reported when the machine
was shut down, and the project's own checks never ran.

What this run did not close
---------------------------

- No verdict of release 1.2: the strip failed for the build step above, and the top's run was cut off.
- The top's ``drc``, ``lvs`` and ``levels`` on the ECO'd top were not judged, as in the trial runs.
