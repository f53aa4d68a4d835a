ECO 2: one core-reset release, and transfers that keep their acknowledge
========================================================================

ECO 2 changes the routed strip of release 1.0 and the routed top of release 1.1 so that every part of the
block leaves the core reset on the same edge, so that a core reset never leaves a stale acknowledge in a
ring node's transfer, and so that a transfer open at a core-reset release copies its word even when the top's
data-path reset leaves reset an edge after its asynchronous reset. It also restores the top's core-reset bound to one core period. The result is release
1.2, whose levels are signed off as ``tpg_strip_eco2`` and ``tpg_top_eco2``.

This document is the implementation plan of the change: what the RTL does now, how the routed databases are
patched, and how the result is judged. The behaviour at the ports is in *Waiheke-TPG interface*, sections
Resets and Transfers to the core side.

The change in the RTL
---------------------

=====================================  =============================  ====================================
Logic                                  Release 1.1                    Release 1.2
=====================================  =============================  ====================================
strips' ``core_rst_n`` pins            the raw port                   the top's synchronized reset
                                                                      (``u_core_reset_sync``, after its
                                                                      test-mode bypass)
framer's ``bcr`` acceptance            ``ready``, one flop after the  ``ready`` delayed by two more flops,
                                       top's release                  or ``ready`` itself in test mode
transfer's request synchronizer        cleared by the core reset      no reset
transfer's acknowledge                 cleared by the core reset      no reset
transfer's pending flag                cleared by the asynchronous    cleared by the asynchronous reset
                                       reset                          and by the data-path reset
top's bound on ``core_rst_n``          two core periods               one core period
=====================================  =============================  ====================================

With the raw reset at every level, five synchronizers decided when the block left reset: the top's and one in
each strip. The release reached strip 3 about 2.2 ns after the top, so whenever a ``core_clk`` edge fell
between the two arrivals, or a synchronizer resolved late, strip 3 left reset one cycle after the others. Now
only the top's synchronizer sees the asynchronous release. Its output is launched by a ``core_clk`` flop and
timed as a core path to each strip's synchronizer, so all four strips take the release on the same edge, two
edges after the top. The strips take their first strobe in cycle 4 after the release (cycle 2 at their own pin),
and the framer takes ``bcr`` from that cycle too, through ``ready[2]``. In test mode every synchronizer is
bypassed and both take cycle 0, so the framer uses ``ready[0]`` there.

In a ring node's four-phase transfer the ring side may already have sampled the acknowledge when a core reset
comes. Clearing the acknowledge and the request synchronizer then made the core side copy and acknowledge
again a request that the ring side was about to drop, and the second acknowledge ended the next transfer early.
The two now keep their values through a core reset. Both follow the request, which the ring reset clears,
within three ``core_clk`` edges, so no other reset is needed. The pending flag is still cleared, so a value
that the core had copied but not applied is copied and applied again after the reset. The same module serves
the top's node and every strip's node, so both levels change.

The top's ``u_core_reset_sync`` takes the raw release into two pairs of flops, one that releases the
asynchronous reset and one that releases the data-path reset, and each may resolve it on its own edge. Once
the request synchronizer kept its value through a core reset, a transfer open at the release could be copied
in the first edge after the asynchronous release while the data-path reset still held the copy register at 0:
the top node then applied 0, lost the reload mark and reloaded a second time, which set CORE_RESET_SEEN again
after the host had cleared it. The pending flag now says that the copy register holds a word, and the
data-path reset clears it too, so such a request is copied again on the next edge with its word. In the strips
both pairs take the synchronized reset and leave reset together; the module is shared, so they change too.

The RTL and constraint changes are patches in ``eco/eco2/`` (``rtl.patch``, ``pending_flag.patch`` for the
pending flag's data-path reset, ``constraints.patch``, and ``tb.patch`` for the testbench), which ``make eco2-source`` applies to a copy under ``build/eco2/src`` after
ECO 1's patches. ``rtl/``, ``tb/``, ``model/`` and ``constraints/`` stay as released. The patched copy of the
top's functional and shift constraints sources its own ``tpg_top.sdc``.

The patch in the netlists
-------------------------

Against the start netlists the change is small, so the edits are written by hand as two short scripts that
find every object by query, ``eco/eco2/strip_edits.tcl`` and ``eco/eco2/top_edits.tcl``:

=========================================  ================================================================
Edit                                       Cells
=========================================  ================================================================
transfer flops keep through a core reset   one ``sg13g2_tiehi`` beside ``u_config.u_transfer``'s request
(both levels)                              synchronizer and acknowledge; their ``RESET_B`` pins move to it
pending flag cleared by the data-path      one ``sg13g2_and2_1`` beside the node's ``core_pending`` flop,
reset (both levels)                        of its ``D`` net and the net of the data-path reset's tree, of
                                           the reset's polarity, whose driver stands nearest to the flop;
                                           the flop's ``D`` pin moves to its output
strips take the synchronized reset (top)   each strip's ``core_rst_n`` pin moves to the net of the
                                           synchronized reset's buffer tree, of the reset's polarity, whose
                                           driver stands nearest to the pin (115 to 131 um); the raw reset's
                                           inverter chain to the strips then drives nothing and is removed
                                           with its antenna diodes
bcr waits for the strips (top)             two scan flops ``u_framer.ready[1]`` and ``ready[2]`` after
                                           ``u_framer.ready`` in chain 17, on a copy of ``ready``'s full leaf
                                           buffer (same parent, same cell); a ``sg13g2_mux2_1`` on
                                           ``test_mode`` that the AND with ``bcr`` reads; a ``sg13g2_buf_4``
                                           that takes ``test_mode`` from the nearest branch of its tree
=========================================  ================================================================

The synthesis of the patched copy names the changed registers as the edits leave them, and ``equiv`` matches
registers by their function, so no start cell is renamed.

The ECO stage
-------------

``eco/eco2/eco_stage.tcl`` runs on each rebuilt routed level:

1. ``make`` compares the SHA-256 of the rebuilt strip's and ECO 1 top's final DEF and GDS with those of the
   release runs (``eco/eco2/start.sha256``) and stops on a mismatch.
2. Fill is removed, the level's edits are made, and the new flops are stitched into their chain.
3. Every start cell is locked and held from sizing while the new cells are legalized and ``repair_design``
   works on the new and touched nets.
4. The touched nets and every net on a new cell lose their wires and are routed again; the router keeps every
   other wire.
5. On extracted wires, setup and hold are checked in both modes at the slow and fast corners, and any miss
   below the flow's ECO margins is repaired on the routes with the start cells locked.
6. Antenna repair where needed, fill, a last detailed route, the final database, DEF, netlist, scan chain list
   and reports, then the GDS. The ECO'd strip's abstract and timing views are written one corner a session,
   and the ECO'd top reads them.

Sign-off
--------

``signoff/tpg_strip_eco2.toml`` and ``signoff/tpg_top_eco2.toml`` include the locked limits of the two
levels, which are the strip's and the top's limits unchanged. ``files.synth`` is the patched copy's
synthesis, and the bench, coverage and mutants run on the copy. ``[frozen]`` compares each final layout with
its start (ports, pins, pin order, outline, placement, clock tree), with the removed inverters, the new
flops and their clock buffer named under ``except``. Goals bound the size of each change.

``make signoff`` rebuilds release 1.0, ECO 1 and ECO 2 and signs off the ECO'd strip and the ECO'd top, with
the project's own checks on both. ``make signoff RELEASE_SET=1.1`` and ``RELEASE_SET=1.0`` sign off the
earlier releases as they were.
