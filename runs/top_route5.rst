Top from the current RTL, overflow beside the straps (top_route5)
=================================================================

``make layouts`` rebuilt both levels from the RTL of commit a8b476d: the strip (strip_route4, the same RTL
and flow as strip_current) and the top with the four strips from that strip's abstract. The strip reached
GDS as before. The top stopped ahead of detailed routing, since the global route left one track of overflow::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1411.2, 288.0) (1440.0, 316.8) um: 103% of what detailed routing can fill
    violation type: Vertical congestion
        comment: capacity:11 usage:12 congestion:1
        bbox = (1483.2000, 316.8000) - (1490.4000, 324.0000) on Layer -

top_route4 had routed with the tightest edge at 99%, so the new strip views only tipped a place that was
already at its limit. We first took it for the guide's lower edge of top_route1. A 30 um band of half
density under each guide moved the overflow 30 um down and raised it to 13 tracks, a placement density of
0.5 in place of 0.62 left 2 tracks, and a Metal2 adjustment of 0.15 in place of 0.2 left 1 track at
strip 0's guide. None of the three was kept.

Every edge over capacity in those four runs lay in a gcell column that holds a TopMetal1 strap of the band
(straps at 9.84 um + 39.36 um x k and 19.68 um to the right; the edge at x = 1483.2 holds the strap at
1485.9 um). Each strap is joined to the Metal1 rails of every row by a stack of one-by-eight cut arrays,
3.16 um wide on Metal2 to Metal5, so that under a strap the vertical tracks of Metal2 and Metal4 are cut in
every row. A gcell with a strap keeps 11 of its vertical tracks where one without keeps 17 or more. The band's
cells draw about 11 mW, so the stacks now take two columns of cuts (``add_pdn_connect -max_columns 2``).

=========================================  ==================  ==================
Figure (flow)                              Full stacks         Two columns
=========================================  ==================  ==================
global route overflow                      1 track             0
setup, func, slow (final, flow)            n/r                 +0.595 ns
hold, func / shift, fast (final, flow)     n/r                 +0.095 / +0.082 ns
router markers, antennas                   n/r                 0, 0
cell area without the strips               n/r                 233,952 um2
=========================================  ==================  ==================

The static IR drop and the grid's current density with the thinner stacks are judged by the top's whole
sign-off run and the project's grid check, which had not run when this record was written.
