Geometry past the outline (strip_route6, top_route7)
====================================================

While the hand-off views were written, their LEF check and a look at the GDS found metal outside both
outlines. Both floorplans set the core equal to the die, so the rows ran from edge to edge:

- the Metal1 rails of the lowest and highest rows were centred on the die's edges, half (0.22 um) outside;
- the via stacks that join those rails to the vertical TopMetal1 straps carried the straps 0.63 um past the
  upper edge;
- the wells and implants of the cells at the rows' ends reached 0.24 um past the left and right edges;
- the top's strips, flush with its upper edge, brought their own overhang with them.

The strip's GDS spread over (-0.24, -0.22) to (928.56, 1123.29) um on its 928.32 x 1122.66 um outline, 18 of
its layers past the outline, and the top's over (-0.24, -0.63) to (3870.96, 1546.65) um. The sign-off judges each level alone, so none of its checks saw this, but the
chip may route its own wires right up to the block.

The fix (commit 47590c8) keeps the core one row (3.78 um) from the lower and upper edges and one site
(0.48 um) from the sides. The SRAMs and the strips stand one row inside the edges that they face, the fixed
read-data registers take the orientation of the row they stand in (the rows now start one row higher, so
their orientations swapped), and the top's TopMetal2 straps are extended to both side edges, where the chip
joins them. The outlines are unchanged. The strip keeps its starting utilization (52.97% of the outline);
one row of 297 is lost to the margins.

=========================================  ====================  ====================
Figure (flow's final report)               core = die            core inset
=========================================  ====================  ====================
strip GDS extent past the outline          0.24 um, 18 layers    none
top GDS extent past the outline            0.63 um, 18 layers    none
strip setup, func, slow                    +0.984 ns             +0.957 ns
strip hold, func, fast / shift, fast       +0.056 / +0.088 ns    +0.095 / +0.094 ns
top setup, func, slow                      +0.290 ns             +0.793 ns
top hold, func, fast / shift, fast         +0.077 / +0.077 ns    +0.079 / +0.093 ns
top global route overflow                  0                     0
router markers, antennas (both levels)     0, 0                  0, 0
=========================================  ====================  ====================

Two checks now hold this. The floorplan check requires every row to keep a row from the lower and upper
edges and a site from the sides, and the macros to stand a row inside their edges; on the old strip it
failed with 194 rows too close and all four SRAMs on the edge. The views check ``check-views-outline``
requires every layer of each level's GDS to lie inside its LEF's outline; on the old strip's GDS it failed
with 18 layers past the outline.
