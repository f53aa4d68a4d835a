Waiheke-TPG integration notes
=============================

Waiheke-TPG is placed on the chip as one hard block, ``tpg_top``, with its four strips (``tpg_strip``) already
inside. These notes give the chip team what it needs to place, power, clock, constrain and test the block. The
ports' function, the ring protocol and the resets are specified in *Waiheke-TPG interface*.

These notes describe release 1.2: the strip and the top after ECO 2, on release 1.1 (the strip of release
1.0 and the top after ECO 1). Release 1.2 was signed off in signoff11, its release run: one ``make signoff
RELEASE=1`` from a clean checkout of commit c40a967, which rebuilt release 1.0's strip and release 1.1's top
byte for byte, ran ECO 2 on both and gave SIGNOFF PASS for the ECO'd strip and top under the sign-off
command's release bars, with every one of the project's own checks passing (section Release 1.2 gives the
figures that ECO 2 changed). Unless a figure names another run, it comes from release 1.0's layout,
top_route7 / strip_route6, both levels routed to GDS with the flow of commit 47590c8, and its sign-off figures
from signoff6, the release run of release 1.0 (one ``make signoff RELEASE=1`` from a clean checkout of commit
912c0cd). Where ECO 1 changed a figure of the top, section Release 1.1 gives it from signoff7, the release run
of release 1.1: one ``make signoff RELEASE=1`` from a clean checkout of commit c942775, which rebuilt release
1.0's layouts byte for byte, ran ECO 1 on the top and signed off the strip and the ECO'd top. Releases 1.0 and
1.1 too gave SIGNOFF PASS at both levels under the sign-off command's release bars, with nothing pending and
every one of the project's own checks passing. The weaknesses that remain are listed under "What was not
checked" below.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 2 (*ECO 2: one core-reset release, and transfers that keep their
acknowledge*). The top's synchronized core reset drives the strips' ``core_rst_n`` pins, so the whole block
leaves the core reset on one edge, and the first strobe and ``bcr`` after a core reset are accepted in cycle 4
(cycle 2 in releases 1.0 and 1.1). The ring nodes' transfers keep their acknowledge through a core reset, and
each node's pending flag is cleared by the data-path reset as well as by the asynchronous one, so a transfer
open at a core-reset release copies its word even when the top's two reset pairs resolve the release on
different edges. The top's constraint bounds ``core_rst_n`` at one core period, which the port now meets
with 0.84 ns to spare, since it reaches only the top's synchronizer at the left edge.

In the hand-off views of release 1.2 (``make views``, in ``build/eco2/views``; manifest of signoff11) the
strip's LEF and SDC are byte for byte release 1.0's, and its GDS, netlists, SPEF and Liberty views change by one
tie cell and one AND gate and their nets. The top's LEF is byte for byte release 1.1's; its GDS, netlists,
SPEF, Liberty views and SDC change (the SDC's bound on
``core_rst_n`` is 8.333 ns, was 16.666 ns). Chain 17 holds 548 flops (546 before), so a full scan load still
takes 551 shift cycles, set by chain 16.

In signoff11 the ECO'd strip kept release 1.0's timing (setup +0.913 ns at the slow corner, hold +0.087 ns at
the fast) and the ECO'd top release 1.1's (setup +0.182 ns, hold +0.061 ns); flat timing across both levels'
netlists gave setup +0.182 ns (func, slow) and hold +0.047 ns (fast, both modes). The top with its four strips
drew 102.23 mW over the workload window at the typical corner, and the static drop of both levels together
was 0.280% of VDD and 0.270% of VSS.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which adds ``MONITOR`` as bit 8 of the top node's ``SPIKE_FRACTION``
(address 0x001, reset 0). With ``MONITOR`` = 1 the spike flags are sent as before but a flagged crystal keeps
its energy in the sums and the tower time, and with ``MONITOR`` = 0 the block behaves as release 1.0 bit for
bit. A write now keeps bits 8 to 0 of the data field, so a host that writes ones above bit 7 turns the
monitor on (*Waiheke-TPG interface*, section Registers). The strip is unchanged.

The ECO changed the routed top in place, so the views change as follows (manifest of signoff7, a copy in
the run records). The top's GDS, netlists, SPEF and Liberty views are those of the ECO'd top. Its outline,
pins, pin order, placement of every release 1.0 cell and clock tree are as in release 1.0, which the
sign-off's ``frozen`` check holds, and its LEF is byte for byte release 1.0's. 44 cells were added by the
patch (five flops, three clock buffers, 36 gates) and 12 by hold repair, and 19 that drove nothing afterwards
were removed. Scan chain 16 has 551 flops instead of 546, the five new flops sitting in the ring_clk and
core_clk parts of it, so a full scan load takes 551 shift cycles (22.0 us at 25 MHz). The SDC of each mode
sets the same budgets, but its port delays now stand against other reference registers,
``energy[9]`` for core_clk and ``u_config.u_transfer.holding[7]`` for ring_clk (release 1.0:
``u_adder_tree.strip_max[0][7]`` and ``u_config.u_node.address[10]``), since the constraints take the register
nearest the mean clock arrival and the new flops moved that mean. The strip's views are release 1.0's, byte
for byte.

The ECO'd top's sign-off in signoff7 (release 1.0's figure in brackets): setup +0.183 ns (+0.682) at the slow
corner in the functional mode; hold +0.210 / +0.116 / +0.061 ns (+0.382 / +0.192 / +0.089) at slow, typical
and fast in both modes; scan shift setup +14.32 ns (+14.33); clock latency 2.33 ns and skew 0.277 ns
(2.32 and 0.175) at the slow corner; power 102.24 mW (102.23) over the workload window; static drop 0.257%
(VDD) and 0.244% (VSS), as before; DRC 0 markers (590 rules) and LVS clean. Flat timing across both levels
gave setup +0.183 ns and hold +0.048 ns (func, fast) and +0.046 ns (shift, fast).

Outline and placement
---------------------

The block is a 3,870.72 x 1,546.02 um rectangle (ratio 2.504) with its origin at the lower left corner. The
four strips stand in a row one cell row (3.78 um) below the top edge, and the band of top logic under them runs
along the bottom edge, 419.58 um high. The core keeps one row from the lower and upper edges and one site
(0.48 um) from the sides, for the reason given in *Waiheke-TPG specification*, section Floorplans.

All signal pins sit on two edges. The bottom edge carries the sample bus under the strips and the trigger bus at
the right end. The left edge carries the clocks, resets, ring and test ports in the lowest 60 um of the block.
The right and top edges have no signal pins.

==================  =========  =====================  ===================  ==================================
Group               Edge       Layers                 Pin pitch            Position (um from the origin)
==================  =========  =====================  ===================  ==================================
``sample_data``     bottom     Metal2, Metal4         0.96 um              x 503.52 to 3,370.56, 52 bits under
                               alternating                                 each strip's centre
``sample_strobe``   bottom     Metal2                                      x 3,371.52, beside bit 207
``trigger_data``,   bottom     Metal4, Metal2         0.96 um              x 3,779.04 to 3,809.76
``trigger_valid``              alternating
clocks, resets,     left       Metal3, Metal5         0.84 um              y 20.16 to 57.12, in the order
ring, test, scan               alternating                                 of the generated table
==================  =========  =====================  ===================  ==================================

Every pin is 0.2 x 0.8 um and reaches 0.8 um into the block from its edge. The full table below is generated
from the top's routed DEF by ``make pin-table`` and lists each pin with its layer and position.

Pins as built
~~~~~~~~~~~~~

.. include:: integration_pins.rst

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V, with no level shifters or switched domains. The block's
own TopMetal2 straps are its supply pins. They run horizontally from the left edge to the right edge, 4.8 um
wide on a 40 um pitch that counts from the core's lower edge at y = 3.78 um. VSS is centred at
y = 13.78 um + 40 um x k (39 straps, k = 0 to 38) and VDD 10 um above it (38 straps, k = 0 to 37, since a
39th would leave the core). The chip's grid joins them at their ends on the left and right edges, 78 ends of
VSS and 76 of VDD.

The sign-off's IR analysis (signoff6) fed the block at exactly these strap ends, 78 of VSS and 76 of VDD. A
chip that joins fewer ends must check the drop again.

Inside the block the TopMetal2 straps drop onto the TopMetal1 straps at every crossing. The top's TopMetal1
straps are 3.28 um wide on a 39.36 um pitch (first at x = 10.32 um, 9.84 um from the core's left edge, VDD
and VSS 19.68 um apart) and join the band's Metal1 rails with two columns of cuts a via. Each strip brings its
own TopMetal1 straps on the same pitch, which serve as its supply pins. The Metal1 rails end inside the core,
so the DEF lists TopMetal2 alone as the block's supply pins.

The specification's static IR-drop limit of 3% is shared as 2.0% in the strip and 1.0% at the top, counted
from the TopMetal2 strap ends. The drop in the chip's own grid up to those ends lies outside it, and the
specification sets no figure for it.

==========================  ==========  =====================================================
Drop                        Limit       Measured (signoff6, top_route7 / strip_route6)
==========================  ==========  =====================================================
Strip, at its TopMetal1     2.0%        0.024% VDD (0.29 mV), 0.026% VSS (0.31 mV), sign-off
Top                         1.0%        0.257% VDD (3.08 mV), 0.244% VSS (2.93 mV), sign-off
Strip plus top              3.0%        0.280% VDD (3.37 mV), 0.270% VSS (3.24 mV), own check
==========================  ==========  =====================================================

The block uses under a tenth of its 3% share, with the chip feeding every strap end as above.

Routing over the block
----------------------

The top routes its signals on Metal2 to TopMetal1, with Metal1 for the cells and rails. The strips route on
Metal1 to Metal5 and use TopMetal1 for their grid. TopMetal2 carries the block's supply straps across the
whole width. The chip must therefore route nothing over the block on any layer. Wires to the pins come in
from outside the outline on the pin's own layer.

Every layer of both GDS lies inside the outline, so the chip's wiring may run right up to the block's edges.
The views check ``check-views-outline`` holds each level's GDS to the outline in its LEF, in database units.
On this layout (views written by ``make views`` from top_route7 / strip_route6) it passed at both levels: none
of the strip's layers reaches past 928.32 x 1,122.66 um, and none of the top's past 3,870.72 x 1,546.02 um. The
boundary layer fills the outline, and the TopMetal2 straps end exactly on the left and right edges.

Clocks
------

==========  ========  ============  =====================  ========================================
Clock       Mode      Period        Uncertainty            Notes
==========  ========  ============  =====================  ========================================
core_clk    func      8.333 ns      setup 0.25, hold 0.05  120 MHz
ring_clk    func      100.0 ns      setup 0.25, hold 0.05  10 MHz, asynchronous to core_clk
both        shift     40.0 ns       setup 0.25, hold 0.05  25 MHz from the tester
==========  ========  ============  =====================  ========================================

The uncertainty (ns) is that of the block's constraints, with a 5% derate for on-chip variation (early 0.95,
late 1.05). Each clock enters at its left-edge pin with no input buffer and drives its own tree. The tree of
the top reaches the strips' clock pins, and each strip has its own tree behind its pin.

The insertion delay below runs from the clock pin of the block to the clock pins of its registers, midway
between the early and late arrival. It comes from ``make clock-arrival`` on top_route7 / strip_route6, flow of
commit 47590c8, with the flow's extraction of the routed wires, one set of parasitics for all corners.

=================================  ===============  ===============  ===============
Insertion delay                    Slow             Typical          Fast
=================================  ===============  ===============  ===============
core_clk, top's registers          2.183-2.315 ns   1.458-1.549 ns   1.035-1.102 ns
core_clk, strip clock pins         1.058-1.071 ns   0.704-0.736 ns   0.495-0.541 ns
core_clk, within a strip           1.070-1.192 ns   0.699-0.773 ns   0.489-0.532 ns
ring_clk, top's registers          2.110-2.158 ns   1.406-1.433 ns   0.995-1.006 ns
ring_clk, strip clock pins         1.134-1.231 ns   0.778-0.842 ns   0.575-0.615 ns
ring_clk, within a strip           0.996-1.038 ns   0.639-0.671 ns   0.431-0.456 ns
=================================  ===============  ===============  ===============

At the slow corner a strip's registers thus see core_clk 2.13 to 2.26 ns after the block's pin, the sum of the
two rows, close to the range of the top's own registers. The sum is an estimate, since the strip's
tree was timed with its own pin's input slew. The trees themselves are described in *Waiheke-TPG
specification*, section Clock trees.

Port budgets
------------

The block's constraints assume the budgets below of the chip. Input and output delays are referred to the
clock as it reaches the block's registers, since the constraints take the register nearest the mean arrival
as their reference. The chip's flops that launch into the block and capture from it must therefore be
clocked in step with the block's registers, which means the chip balances its tree against the insertion
delay above.

========================================  ========================  ========================================
Ports                                     Functional mode           Scan shift (40 ns)
========================================  ========================  ========================================
``sample_data``, ``sample_strobe`` in     max 3.3 ns, min 0         max 20 ns, min 0
``bcr`` in                                max 4.2 ns, min 0         max 20 ns, min 0
``trigger_data``, ``trigger_valid`` out   max 3.75 ns, min 0        max 20 ns, min 0
``ring_in`` in, ``ring_out`` out          max 50 ns, min 0          max 20 ns, min 0
``scan_en``, ``test_mode``,               max 4.17 ns, min 0        max 20 ns, min 0
``scan_in`` in, ``scan_out`` out
``core_rst_n`` in                         max 4.17 ns; bound of     max 20 ns; bound of 40 ns
                                          8.333 ns; no hold check
``ring_rst_n`` in                         max 50 ns; bound of       max 20 ns; bound of 40 ns
                                          100 ns; no hold check
========================================  ========================  ========================================

The bound of a reset runs from its pin to the synchronizers without clock latency (one core period for the
core reset, which reaches only the top's synchronizer, and one ring period for the ring reset). The strips'
core reset pins take the top's synchronized reset, which is timed as a core_clk path. Every input is driven by
``sg13g2_buf_4`` and every output sees 20 fF. An output delay is the time that the
chip needs after the block's output settles, so ``trigger_data`` must be valid 3.75 ns before the next
core_clk edge at the block's registers. In functional mode ``scan_en`` and ``test_mode`` are held at 0.

Resets
------

Both resets are active low, asserted asynchronously and released through two-flop synchronizers on their own
clock. The top synchronizes the core reset and each strip synchronizes the top's synchronized reset again, so
the whole block leaves the core reset on one edge. Each strip synchronizes the ring reset itself. The minimum lengths and the first access after each reset are those of
*Waiheke-TPG interface*, section Minimum lengths and the first access. In short:

==============  ===========================================  ============================================
Reset           Minimum low time                             First access after release
==============  ===========================================  ============================================
``core_rst_n``  4 core_clk cycles                            a strobe or ``bcr`` from cycle 4 on
``ring_rst_n``  3 ring_clk cycles, with core_clk running     a frame after 96 idle ring cycles
==============  ===========================================  ============================================

At power-up we expect the chip to run both clocks, hold both resets low for both lengths, and release them in
either order. Each ring node then reloads its registers to the core side (within 120 ring cycles), the host
waits out the 96 idle ring cycles, writes the pedestals, thresholds, spike fraction and every coefficient word
(the SRAM content is undefined at power-up), and only then starts the sample strobes. A core reset alone keeps
the configuration, and a ring reset alone keeps the core running, as *Waiheke-TPG interface*, section Resets,
describes.

Scan
----

The block has 18 scan chains, stitched by location after placement. Chain ``4s+k`` is chain k of strip s, and
chains 16 and 17 are the top's own. Each chain runs from ``scan_in[i]`` to ``scan_out[i]`` with the same
index, with no top-level flop in front of or behind a strip's chain. Within each chain the core_clk flops come
first from ``scan_in``, then one lockup latch (``sg13g2_dllrq_1``, open while core_clk is low), then the
ring_clk flops.

======================  =====  ========  ========  ==============  ==================================
Chains                  Flops  core_clk  ring_clk  Lockup latches  Source
======================  =====  ========  ========  ==============  ==================================
0, 4, 8, 12 (k = 0)     439    405       34        1               strip's stitching, strip_route6
1, 5, 9, 13 (k = 1)     439    430       9         1               strip's stitching, strip_route6
2, 6, 10, 14 (k = 2)    439    407       32        1               strip's stitching, strip_route6
3, 7, 11, 15 (k = 3)    439    191       248       1               strip's stitching, strip_route6
16                      551    476       75        1               top_route7 with ECO 1's five flops
17                      546    546       0         0               top's stitching, top_route7
======================  =====  ========  ========  ==============  ==================================

The longest chain has 551 flops in release 1.1 (546 in release 1.0), so a full load takes 551 shift cycles,
22.0 us at 25 MHz. In shift both
``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz. ``test_mode`` bypasses every reset
synchronizer, so the tester controls both resets directly, and it holds them high while it shifts.
``scan_en`` also opens every clock gate and holds the SRAM enables ``A_MEN`` and ``A_WEN`` off, so that the
coefficients survive a scan test. The SRAMs themselves are not in the chains, and their BIST pins are tied
inactive.

On the current layout the project's scan shift check shifted a pattern through all 22 chains of the
gate-level netlists (each strip's four and the top's 18), and every chain passed.

Register access
---------------

The chip reaches every register of the block through the serial ring on ``ring_in`` and ``ring_out``,
clocked by ring_clk. Frames, node addresses, registers and the handshake are given in *Waiheke-TPG interface*,
section Configuration ring. A frame returns on ``ring_out`` 7 ring cycles after it entered, and one frame
every 86 ring cycles is accepted.

Power over the workload
-----------------------

Over the testbench's sustained workload window at the typical corner, the strip's sign-off run (signoff6,
strip_route6) measured 22.87 mW a strip, 7.75 mW of it in the SRAMs. The whole block took 102.23 mW on
top_route7 (signoff6), 91.49 mW of it in the four strips, each counted at the strip's own figure.

Views handed over
-----------------

``make views`` writes the hand-off folder ``build/views``. It holds:

- GDS of the strip and of the top, the top with the strips merged in
- LEF abstracts of the strip and of the top
- Liberty timing views of both levels at the slow, typical and fast corners
- gate-level netlists of both levels, with and without supply pins
- one SPEF of each level, ``LEVEL.nominal.spef``: the router's one extraction of the level with the kit's
  pattern-based extraction rules (``libs.tech/librelane/openrcx``), at nominal RC (see Wire RC at the
  corners below)
- the SDC of each mode, functional and scan shift
- a manifest of the files

===========  =================  ==============  ========================  ========================
Corner       Cells              SRAM            Wires in signoff6         Used for
===========  =================  ==============  ========================  ========================
slow         1.08 V, 125 C      1.08 V, 125 C   capacitance x 1.12        setup and hold
typical      1.20 V, 25 C       1.20 V, 25 C    nominal                   power and clock slew
fast         1.32 V, -40 C      1.32 V, -55 C   capacitance x 0.88        setup and hold
===========  =================  ==============  ========================  ========================

The kit's fast SRAM view is characterised at -55 C, while the cells' fast view is at -40 C. We use them
together as the fast corner.

Wire RC at the corners
~~~~~~~~~~~~~~~~~~~~~~

The extraction rules that the layout and the sign-off use hold one nominal corner. In signoff6 the sign-off
extracted each level once with them, in one session, and wrote a SPEF file for each corner from that
extraction. The three files differ in their capacitance unit alone (``*C_UNIT 1.12 PF`` at slow, ``1 PF``
at typical, ``0.88 PF`` at fast), and each corner was timed on its own file in both modes. Setup and hold
at the slow corner thus saw 12% more wire capacitance than nominal, and at the fast corner 12% less.
Resistance was not scaled, and the vias took the technology LEF's resistance at every corner.

A chip team that times the block on the hand-off SPEF follows the sign-off by giving it the same
capacitance unit at each corner. Note that the hand-off file is the router's extraction, which in signoff6
read 3.4% more wire capacitance than the sign-off's typical file on the strip (129.4 against 125.1 pF) and
2.9% more on the top (267.3 against 259.7 pF). The strips' Liberty views were written on the router's nominal
extraction at all three corners, so the top's sign-off scaled the top's own wires but not those inside the
strips.

The same folder of the kit also holds min, nom and max rules, which the kit's own flow configuration
describes as made with open-source tools, while the pattern rules came from a proprietary reference
extractor. Neither the layout nor the sign-off uses them. The table gives the strip's total wire
capacitance under each, ground and coupling with no pin capacitance, and the same divided by the strip's
routed signal wire, 873,441 um on Metal2 to Metal5 (signoff6's routing figures).

=============================  ================  ===========  ====================================
Extraction                     Wire capacitance  Per micron   Source
=============================  ================  ===========  ====================================
signoff6, slow                 140.1 pF          0.160 fF     sign-off report
signoff6, typical              125.1 pF          0.143 fF     sign-off report
signoff6, fast                 110.1 pF          0.126 fF     sign-off report
pattern rules, router          129.4 pF          0.148 fF     ``make rcx-probe`` on strip_route6
kit's min rules, router        287.2 pF          0.329 fF     ``make rcx-probe`` on strip_route6
kit's nom rules, router        326.0 pF          0.373 fF     ``make rcx-probe`` on strip_route6
kit's max rules, router        363.7 pF          0.416 fF     ``make rcx-probe`` on strip_route6
=============================  ================  ===========  ====================================

The min, nom and max rules give 2.2 to 2.8 times the pattern rules' capacitance, so no corner file is made
from them. Corner RC from a calibrated extraction of this metal stack, where it matters, must come from the
chip's own extraction.

What was not checked
--------------------

- The release run's DRC ran the sign-off command's 590-rule deck: under the release bars it leaves out the
  kit's extra rules for a design of over 10,000 cells. The full 862 rules ran in signoff5 on release 1.0's GDS
  files (SHA-256 equal to signoff6's), with 0 markers at both levels; they have not run on the ECO'd top.
- No level was extracted at an RC corner. The sign-off's slow and fast corners scale the capacitance of its
  one nominal extraction by 1.12 and 0.88 and keep its resistance, and the SPEF handed over is nominal (see
  Wire RC at the corners).
- The insertion delays in the table above are the flow's extraction, without coupling capacitance and with
  one set of parasitics for every corner. The sign-off's own figures in signoff6 are a clock latency of
  2.32 ns and a skew of 0.175 ns at the top's registers (slow).
- The top is timed by the strips' Liberty views, so paths that cross into a strip are estimates. Flat timing
  on signoff6's netlists and parasitics gave setup +0.682 ns and hold +0.046 ns (shift, fast), 40 ps below
  the top's own hold figure; on signoff7's, with the ECO'd top, setup +0.183 ns and the same hold.
- The IR drop assumes that the chip feeds all strap ends of each net at the nominal supply. Dynamic drop and
  the current density of the chip's joins were not analysed.
- Power is taken over one testbench workload at the typical corner, and the top adds the strips' power from
  the strip's own run, so it is an estimate for other workloads.
- The top's LEF was checked for its pins, their edges and their access from outside (``check-views-lef``),
  not for every obstruction against the routing rule above.
- The worst hold is +0.061 ns at the ECO'd top (signoff7; release 1.0's top +0.089 ns in signoff6) and
  +0.087 ns in the strip, at the fast corner in both modes, and +0.046 ns in flat timing.
