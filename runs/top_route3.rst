Top, antenna and sign-off setup (top_route3)
============================================

top_route3 was the first top to go into a whole sign-off run (stopped after 45 minutes, once the layout
checks had reported; its bench had passed). Two checks of the layout failed::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net3321 on Metal4 at u_strip0/scan_in[1]
                 (ratio 221.72, at most 200.00)
    FAIL  slack        44 of 45 items passed
            fail setup/func/slow_1p08V_125C: -0.16809 ns (at least 0), energy[73]$_DFF_PN0_/Q to
                 u_spike_filter.neighbour_q[2][3][13]$_DFF_PN0_/D; 4 of 2435 endpoints miss

The flow's own checks had read no antenna violation and +0.177 ns of setup.

Antenna. The sign-off's checker adds the pin's own Metal4 inside the strip (15.7 um2 in the abstract,
143 of the ratio) to the top's Metal4 on the net (65 more), against the gate area of the strip's input
buffer. The flow's checker counts from Metal5 on, the layer at which the abstract places that gate, and
saw nothing. The diode beside the pin did not help, since the top's Metal4 piece reached it only through
Metal5. Nets into the strips now route on Metal5 and TopMetal1 (``set_net_routing``) and come down to a
pin only at the pin, so the top adds next to nothing on the pin's layer.

Setup. The failing nets are the neighbour energies between strips, about 900 um long, driven by an
``xor2_1`` and an ``inv_1`` at slews of 1.15 and 0.99 ns, under the library's limit of 2.5 ns. The
sign-off extracts the slow corner with 12% more capacitance than the rules' nominal values, which the
flow uses, and these wire-bound stages lost 0.35 ns by it. The top's repairs now hold data slews to
0.6 ns (a flow setting, ``REPAIR_MAX_SLEW``, not a constraint), aim 0.2 ns past zero at the clock tree
and global route stages, and the ECO aims at 0.2 ns too.

=================================  ==================  ==================
Figure                             top_route3          top_route4
=================================  ==================  ==================
antenna nets, sign-off             1 (221.72 / 200)    0
setup, func, slow, sign-off        -0.168 ns           +0.496 ns
setup, func, slow, flow            +0.177 ns           +0.792 ns
hold, worst, sign-off              n/r                 +0.016 ns (shift, fast)
cell area, sign-off                n/r                 236,286 um2
=================================  ==================  ==================

top_route4 was checked with ``--only slack,electrical,clocks,placement,grid,routing,antenna``, and every
group passed. Its hold slack is thin: the sign-off's fast corner has 12% less capacitance than the flow's
extraction, which the hold margin of 0.05 ns in the ECO barely covers.
