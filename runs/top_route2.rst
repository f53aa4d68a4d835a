Top, scan shift hold (top_route2)
=================================

top_route2 routed clean, and the sign-off's timing groups (``--only
slack,electrical,clocks,placement,macros,grid,routing,antenna``) failed on hold in scan shift alone::

    fail hold/shift/fast_1p32V_m40C: -0.12508 ns (at least 0), u_config.u_transfer.request$_DFFE_PN0P_/Q
         to u_config.u_transfer.u_request_sync.first_stage$_DFF_PN0_/D; 10 of 2415 endpoints miss
    figures: setup_slack_ns=0.47993 hold_slack_ns=-0.12508

In functional mode the crossings between ``core_clk`` and ``ring_clk`` have no hold check. In shift mode
both clocks run at 40 ns with no exception between them, so the crossing into each synchronizer's first
stage is timed like any other path, against the other tree's latency. The flow had repaired hold only in
functional mode, with ``scan_en`` and ``test_mode`` free.

The repairs now run mode by mode: setup in functional mode, hold in functional mode and then in shift
mode, at the slow and fast corners together. The ECO stage checks both modes on extracted wires. Reading
the shift constraints after the functional ones keeps the functional bounds between the clocks, since a
later SDC only replaces exceptions on the same points, so ``read_shift_constraints`` removes those
first. Without that the shift mode read -14.6 ns of setup on the strip.

Repairing setup with ``scan_en`` and ``test_mode`` free also timed the reset bypass and shift paths at the
functional period, and the ECO chased them (-1.24 ns, made worse to -1.36 ns). Setup is repaired in
functional mode alone now.

===========================  ==================  ==================
Figure (flow, extracted)     top_route2          top_route3
===========================  ==================  ==================
shift hold, fast             -0.125 (sign-off)   +0.139 ns
functional hold, fast        +0.098 ns           +0.136 ns
functional setup, slow       +0.689 ns           +0.177 ns
===========================  ==================  ==================

The setup slack of top_route3 is lower, because the tighter layer adjustments of the thin guides route
longer wires. It is still met.
