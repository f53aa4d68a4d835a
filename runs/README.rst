Layout runs
===========

Each run below took both levels, or one, from the placed database to the stage named, with the flow of
that time. Timing is the sign-off's, at the slow corner for setup and the worst of all corners and modes
for hold, where the sign-off ran; figures marked (flow) are the router's own extraction in the ECO or
final stage. The top is timed by the strip's Liberty views, so its figures are estimates for the paths
that cross into a strip. Cell area leaves out fill. Overflow is the global route's, in tracks over the
adjusted capacity. DRC count is the router's markers after detailed routing, and the kit's deck where it
ran.

=============  =====  ==============  ===========  ======  ===========  ========  ================  =========
Run            Level  Stage reached   WNS (ns)     TNS     Hold WNS     Overflow  DRC count         Cell area
=============  =====  ==============  ===========  ======  ===========  ========  ================  =========
strip_route1   strip  GDS             +0.878       0       +0.037       0         0 (router)        n/r
strip_route2   strip  GDS             +0.818       0       +0.031       0         0 (router)        279,942
top_route1     top    detailed route  n/r          n/r     n/r          83, 0     1,742 (router)    n/r
top_route2     top    GDS             +0.480       0       -0.125       0         0 (router)        221,115
strip_route3   strip  GDS, signoff2   +0.827       0       +0.082       0         0 router, 0 deck  281,036
top_route3     top    GDS, signoff1   -0.168       -0.438  n/r          0         0 (router)        n/r
top_route4     top    GDS, signoff2   +0.496       0       +0.016       0         0 router, 0 deck  236,286
strip_current  strip  GDS             +0.909       0       +0.074       0         0 router, 0 deck  281,280
strip_route4   strip  GDS, signoff3   +0.909       0       +0.074       0         0 router, 0 deck  281,283
top_route5     top    GDS, signoff3   +0.402       0       +0.007       1, 0      0 router, 0 deck  233,952
strip_route5   strip  GDS, signoff4   +0.909       0       +0.040       0         0 router, 0 deck  281,706
top_route6     top    GDS             +0.290 flow  0       +0.077 flow  1, 0      0 (router)        n/r
strip_route6   strip  GDS, signoff6   +0.913       0       +0.087       0         0 router, 0 deck  283,331
top_route7     top    GDS, signoff6   +0.682       0       +0.089       0         0 router, 0 deck  237,011
eco1 round 3   top    ECO, GDS        +0.024       0       +0.060       n/a       0 (router)        n/r
eco1           top    ECO, GDS,       +0.183       0       +0.061       n/a       0 router, 0 deck  237,717
                      signoff7
eco2           strip  ECO, GDS,       +0.913       0       +0.087       n/a       0 router, 0 deck  283,339
                      trial
eco2           top    ECO, GDS,       +0.183       0       +0.061       n/a       0 router          237,786
                      trial
=============  =====  ==============  ===========  ======  ===========  ========  ================  =========

n/r: not recorded by that run. top_route5's overflow is that of the run before and after the grid change
(``top_route5.rst``), top_route6's that of the run before and after the Metal3 adjustment (``route6.rst``).
The eco1 rows are ECO 1 on top_route7, with the sign-off's timing of round 3's layout (eco1_try2) and of the
kept one (eco1_record, the trial sign-off eco1_signoff1 and the release run signoff7); an ECO's incremental
route has no overflow of its own to report. The eco2 rows are ECO 2 on strip_route6 and on eco1, with the
sign-off's timing from the partial trial runs of ``eco2.rst`` (the strip's DRC count from its deck run there;
the top's deck run had not ended when the row was written). top_route1 reached global routing with 83 tracks of overflow and, after
the change of guides and layer adjustments, routed globally with none, then failed detailed routing.

Records of the runs that decided something:

- ``strip_route1.rst``: a port that lost its own buffer in the repairs; layer adjustments of the strip.
- ``top_route1.rst``: strip guides that pushed the top's logic to their edges; pins inside the abstract's
  obstruction.
- ``top_route2.rst``: hold of the clock crossings in scan shift; repair mode by mode.
- ``top_route3.rst``: an antenna at a strip pin and a setup miss seen only by the sign-off.
- ``signoff1.rst``: the first whole sign-off runs of both levels.
- ``strip_current.rst``: the strip rebuilt from the current RTL, through most of the sign-off.
- ``signoff2.rst``: the top's second whole run, on top_route4, and a whole run of strip_route3's strip.
- ``top_route5.rst``: global-route overflow beside the band's grid straps, and thinner via stacks.
- ``signoff3.rst``: whole runs of both levels built from the frozen RTL.
- ``route6.rst``: the vias at a tenth of their resistance in the flow's extraction, which hid the top's thin
  hold; the top's Metal3 adjustment.
- ``route7.rst``: rails, straps and wells past both outlines, and cores kept a row and a site inside them.
- ``signoff4.rst``: whole runs of strip_route5, strip_route6 and top_route7, and the records that the sign-off
  wrote.
- ``signoff5.rst``: one ``make signoff`` from a clean clone of 55a83d9, which rebuilt strip_route6 and
  top_route7 byte for byte: the strip SIGNOFF PASS, the top SIGNOFF OPEN on the locked goal alone, every own
  check passing, and where the run's five hours went.
- ``signoff6.rst``: release 1.0, one ``make signoff RELEASE=1`` from a clean clone of 912c0cd, which rebuilt
  strip_route6 and top_route7 byte for byte: SIGNOFF PASS at both levels under the release bars, nothing
  pending, every own check passing, the views built and checked.
- ``signoff7.rst``: release 1.1, one ``make signoff RELEASE=1`` from a clean clone of c942775, which rebuilt
  release 1.0's layouts byte for byte and ran ECO 1 on the top: SIGNOFF PASS for the strip and the ECO'd
  top under the release bars, ``lock``, ``frozen`` and ``equiv`` among the passed checks, every own check
  passing, the views of release 1.1 built and checked (manifest copy ``signoff7_manifest.tsv``).
- ``signoff8.rst``: release 1.2's first release run, from a clean clone of 4843bdd: both ECO'd levels rebuilt
  byte for byte, the strip's sign-off failed for want of the patched copy's synthesized strip, which
  ``make layouts`` did not build (fixed in 285483b), and the machine's shutdown cut off the top's.
- ``signoff9.rst``: a release 1.2 candidate, one ``make signoff RELEASE=1`` from a clean clone of 285483b:
  SIGNOFF PASS for both ECO'd levels under the release bars and every own check passing, in 4 h 57 min; the
  candidate was withdrawn for the case EC5 of *Design review* (manifest copy ``signoff9_manifest.tsv``).
- ``signoff10.rst``: release 1.2 with EC5's fix, one ``make signoff RELEASE=1`` from a clean clone of d989318:
  both levels failed their ``record`` check on the excepted endpoints that the fix adds, which ae6e7e0
  renewed, and the top ``levels`` with the strip's verdict; every other check passed.
- ``signoff11.rst``: release 1.2, one ``make signoff RELEASE=1`` from a clean clone of c40a967, which rebuilt
  release 1.0's strip and release 1.1's top byte for byte and ran ECO 2 on both: SIGNOFF PASS for the ECO'd
  strip and top under the release bars, ``lock``, ``frozen``, ``equiv`` and ``levels`` among the passed
  checks, every own check passing, the views of release 1.2 built and checked (manifest copy
  ``signoff11_manifest.tsv``).
- ``eco1.rst``: ECO 1 on the routed top of release 1.0: the patch method in five rounds, the patch, the ECO
  stage, the size goals, the equivalence proof and the testbench on the patched copy.
- ``rc_corners.rst``: what the sign-off does with wire RC at each corner, and the capacitance per micron of
  the kit's rule sets on the routed strip.
- ``first_synthesis.rst``, ``mutants1.rst`` and ``mutants2.rst``: the choice of N_MUL, and the mutant draws,
  their survivors and coverage.
- ``ci_mutants.rst``: both levels' mutant draws and coverage in CI, and the survivors of those draws.

``signoff.csv`` is written by the sign-off command itself (``signoff run ... --record``) and holds the figures
that its record check compares later runs with.

Pictures of the routed levels are in ``pictures/``, named by the run that made them.
