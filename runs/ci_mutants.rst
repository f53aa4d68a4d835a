Mutant draws of both levels in CI (ci_mutants)
==============================================

Until commit c36b8f7, CI ran coverage and mutants for the top only. The strip's function step stopped at
lock, design and bench, although the strip's draw is the one that missed its bar in a whole run (signoff3).
CI now runs ``--only lock,design,bench,coverage,mutants`` at both levels. The two function steps start
together on 8 and 7 of the machine's 15 cores, and each writes its output and exit status to ``build/ci``.
Both are printed and counted after both have ended, and the flow gate and the two early runs follow one after
the other as before.

The run below is CI on a clean clone of c36b8f7 with an empty home folder, started as ``.ci/run`` is started
in CI::

    ci: ci-function-top passed, 606 s
    ci: ci-function-strip passed, 510 s
    ci: ci-flow passed, 17 s
    ci: ci-early-strip passed, 24 s
    ci: ci-early-top passed, 57 s
    ci: 5 passed, 0 failed
    real    11m48.714s

CI of the commit before this change took about 13 minutes on a clean clone, with every step in sequence.
CI is now about a minute shorter and also runs the strip's draw. The top's function step sets the time, and its mutant
check alone took 605 s.

Results of the CI draws
-----------------------

===============  ======================  ======================  ===============================
Level, draw      CI (ci_top, ci_strip)   Bar                     Earlier runs, same draw
===============  ======================  ======================  ===============================
strip, all       27 of 30                26 of 30                27 of 30 (strip_mutants)
strip, control   19 of 20                14 of 20                19 of 20 (strip_mutants)
top, all         28 of 30                26 of 30                28 of 30 (top_mutants)
top, control     19 of 20                14 of 20                19 of 20 (top_mutants)
===============  ======================  ======================  ===============================

Coverage in the same runs was 100% of 328 lines and 99.3% of 147 branches in the strip, and 100% of 535
lines and 99.6% of 235 branches in the top. The branch not reached is at both levels the hold arm of the
window register (``rtl/tpg_window.sv:39``), which mutants1 explains. All ten bench runs passed on the RTL at
both levels. The strip's function step was also run alone in this worktree before the change
(``--only lock,design,bench,coverage,mutants -j 7``, folder strip_fn), in 7 min 36 s, with the same four
survivors.

Survivors
---------

CI draws the same mutants as the whole runs, because the draw comes from the text of the RTL and the seed.
Its seven survivors are the ones that the earlier records already explain, and none of them has a new
reason or test here. We read each argument again against the interface and the mutated modules, and we
found no behaviour at the ports, within the interface's rules, that a test could check:

====  ========  ======================================================  ===================================
No.   Level     Mutant                                                  Reason, record
====  ========  ======================================================  ===================================
8     strip     held above-threshold bit of channel 0 inverted          mutants2
17    strip     test_mode inverted at the ring reset's bypass           mutants2
29    strip     ``core_applied`` stuck at 1 where the reload flag        mutants2
                is cleared
103   strip     ``copy`` inverted in the copy register's enable         mutants2
2     top       strip 1's ``above_q[3]`` inverted                       mutants1
23    top       test_mode inverted at strip 3's ring reset bypass       mutants1 (the strip's 17 in one
                                                                        strip)
96    top       ``is_read`` stuck at 1 in strip 1's data shift          mutants1
====  ========  ======================================================  ===================================

What the second reading added to the arguments:

- Strip 8 and top 2 toggle a held bit between the load and the read two edges later. The load and the read
  come from one strobe in every case that the interface allows, because a strobe out of step leaves the
  words unspecified until the next core reset.
- Strip 17 and top 23 change only when the strip's ring side leaves reset, by two ring edges, and not when
  it enters it. Every ring reset also resets the master, which forwards nothing for 96 ring cycles. The only
  ring-side activity that starts earlier is the reload after a core reset, which sends values equal to the
  core copies (the reset values after both resets) and ends within the interface's 120 ring cycles either
  way. A core reset alone leaves ``ring_rst_n`` high, and both inputs of the bypass then agree.
- Strip 29 clears the reload flag up to three core cycles early, at the copy of the reload's first word
  instead of at its application. The first word is a pedestal, which applies at the end of the next slot 2.
  A core reset in that window sets the flag asynchronously and holds it. The data-path reset clears the
  copy register on a clock edge two cycles after the reset is asserted, inside the four-cycle minimum, so
  no old mark is left to clear the new flag after the release.
- Strip 103 lets the copy register follow the holding register outside the copy cycle. The holding register
  loads only while request and acknowledge are both low, so it is stable from the copy to the acknowledge.
  After a ring reset, even the reload, which starts without waiting for the master, begins after the
  synchronized reset of at least three ring cycles. By then the core side has applied its word and dropped
  its acknowledge.

Open
----

- The ``lock`` check compares the project's limits only where the locked copies stand beside the checkout.
  In a clone without them it reports N/A, so such a CI run compares no locked file.
- The whole CI run used 77 min of processor time in 11.8 min, about 6.5 cores on average. The split of 8
  and 7 cores keeps the two steps within the machine, and no other split was tried.
- No second seed was drawn for the strip in CI, and no bench change was made, so the bench was not rerun
  beyond the runs named above.
