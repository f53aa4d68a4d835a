Top, first route (top_route1)
=============================

The top first reached global routing with 83 tracks of overflow, on 76 edges, with the strip guides over
the full height of the band. The congestion report put nearly all of them at the edges of the strip 2
guide (x = 2206 and 2606 um), on the nets ``energy``, ``u_adder_tree.phase_q``,
``u_spike_filter.filtered`` and the strip maxima::

    [INFO GRT-9010] 108 gcell edges exceed the adjusted capacity by 127 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (2174.4, 316.8) (2203.2, 345.6) um: 98% of what detailed routing can fill

A map of cell area in 50 um bins showed why. A guide holds only its strip's 225 input and sum registers,
about 7% of its area, and the placer keeps every other cell out of it. The logic of those registers
therefore packed at 60 to 78% on both sides of each guide, and all nets between the strips crossed the
guides' edges there. A lower placement density (0.55, 0.5) changed nothing, because the guides bound the
cells. Each strip guide now takes the top 100 um of the band, under its strip's pins, 400 um wide as
before, and the logic spreads below it.

With the thin guides the overflow moved to the guides' lower edge (57 tracks at the stock adjustments).
Metal2 at 0.2, Metal3 at 0.35 and 0.1 above took it to zero. That edge is still the tightest place of the
top (99% of what detailed routing can fill), so the margin is small.

The first detailed route then left 1,742 markers, all at the strips' pin edges::

    violation type: Short
        srcs: net:net3140 inst:u_strip0
        bbox = (491.4200, 423.1400) - (491.6200, 423.8800) on Layer Metal2
    [WARNING DRT-9910] 1742 violations are left after 4 rounds; this layout does not close.

The strip's abstract closed every layer over the whole strip, from 0.22 um below its edge, and the pins
on Metal2 and Metal4 lay inside that obstruction, so every wire into a pin shorted it. Inside the strip
only each pin's own net runs in the pin's column below 1.3 um (checked on the routed strip's DEF: 150
nets, all with a port). The abstract now has a notch in the obstruction of each pin's layer, from 0.22 um
below the edge to the pin's end, one spacing wider on each side.

=========================  ==================  ==================
Figure                     top_route1          top_route2
=========================  ==================  ==================
global route overflow      83 tracks           0
router markers             1,742               0
antenna violations         106                 0
setup slack (flow, slow)   n/a (not routed)    +0.689 ns
=========================  ==================  ==================
