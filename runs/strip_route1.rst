Strip, first route (strip_route1)
=================================

The first strip run through the new stages (clock trees, global route, detailed route, ECO, final
database, GDS) routed clean: no overflow after the layer adjustments, no router marker and no antenna
violation. The sign-off's slack and electrical groups (``--only slack,electrical``) then gave::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
    PASS  slack        39 of 39 items passed
    figures: period_ns=8.333 setup_slack_ns=0.87809 hold_slack_ns=0.037241

Placement had given ``ring_rst_n`` its own buffer. The repairs after the clock tree joined the first stage
of the ring reset synchronizer straight to the port, next to that buffer. The clock tree stage now sets
``set_opt_config -keep_port_buffers 1`` before any repair, so that every port keeps a buffer of its own.

The first global route had a few edges over capacity at the top corner of the I/O gap, where the sample bus
turns towards its input registers. A region adjustment over the gap made it worse (32 tracks), since
the router takes a region's share off on top of the layer's. Metal2 at 0.5 and Metal3 at 0.4, with 0.15
above, routed without overflow.

==========================  ===================  ==================
Figure                      strip_route1         strip_route2
==========================  ===================  ==================
ports without own buffer    1 (ring_rst_n)       0
setup slack, sign-off       +0.878 ns            +0.818 ns
hold slack, sign-off        +0.037 ns            +0.031 ns
global route overflow       0                    0
router markers              0                    0
==========================  ===================  ==================

strip_route2 is the same flow with the port buffers kept, checked with ``--only
slack,electrical,clocks,placement,macros,grid,routing,antenna,power,ir``. Every group it ran passed but
power and ir, which could not run: the testbench's workload ends with ``BENCH PASS workload`` where the
sign-off wants ``BENCH PASS`` as the last line. Static IR drop was therefore not measured in this run.
