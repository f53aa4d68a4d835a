Top, second whole sign-off run (signoff2)
=========================================

The layout of top_route4 (top logic synthesized from the RTL of fd1ac22; the four strips from the strip of
strip_route3, built from the RTL of 1df60e5) went into a whole run of the sign-off
(``signoff run signoff/tpg_top.toml -j 8``). The session stopped before the run ended. The checks that had
reported by then, as the run printed them::

    N/A frozen the configuration freezes nothing
    PASS lock 2 of 2 items passed, 0 s
    N/A rebuilt no [[rebuilt]] view is listed
    PASS design 14 of 14 items passed, 2 s
    PASS size 2 of 2 items passed, 4 s
    PASS structure 7 of 7 items passed, 12 s
    PASS crossings 8 of 8 items passed, 26 s
    PASS placement 3 of 3 items passed, 439 s
    PASS antenna 1 of 1 items passed, 516 s
    PASS grid 7 of 7 items passed, 1261 s
    PASS parasitics 3 of 3 items passed, 1264 s
    PASS electrical 19 of 19 items passed, 1265 s
    PASS equiv 6 of 6 items passed, 1266 s
    PASS slack 45 of 45 items passed, 1266 s
    PASS corners 12 of 12 items passed, 1271 s
    PASS clocks 16 of 16 items passed, 1295 s
    PASS constrained 19 of 19 items passed, 1297 s
    PASS exceptions 3 of 3 items passed, 1299 s
    PASS sdc 21 of 21 items passed, 1299 s
    PASS bench 14 of 14 items passed, 1689 s
    PASS macros 7 of 7 items passed, 2582 s
    PASS coverage 3 of 3 items passed, 2697 s
    PASS gatesim 20 of 20 items passed, 4368 s

Every check that reported passed. Still running at the stop: mutants, rtl, routing, power, ir, drc, lvs,
levels, goals and record.

The strips inside this top still carry the phase-estimator fault of 1df60e5, but the top's bench runs on the
RTL and passed. The levels check will fail until the strip has a passing whole run on the same GDS and RTL.
