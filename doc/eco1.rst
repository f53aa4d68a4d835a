ECO 1: spike filter monitor mode
================================

ECO 1 adds ``MONITOR``, bit 8 of the top node's ``SPIKE_FRACTION``, to the routed top of release 1.0. With
``MONITOR`` = 1 a crystal that the spike filter flags keeps its energy, and the flag is sent as before (see
*Waiheke-TPG specification*, section Spike filter and sums, and *Waiheke-TPG interface*, section Registers).
The strip does not change. The result is release 1.1, whose top is signed off as the level ``tpg_top_eco1``.

This document is the implementation plan of the change: what is patched, how the patch is found, the ECO
stage on the routed database and how the result is judged.

The change in the RTL
---------------------

=====================================  ======================  =========================================
Register or logic                      Release 1.0             Release 1.1
=====================================  ======================  =========================================
top node data (``u_node.data_shift``)  8 bits kept              9 bits kept
shadow ``fraction_shadow``             8 bits                   9 bits, bit 8 = ``MONITOR``
transfer word                          9 bits (f, mark)         10 bits (f, mark in bit 8, MONITOR in 9)
core copy                              ``spike_fraction`` (8)   ``spike_fraction`` and ``spike_monitor``
zeroing of crystal c                   ``spike``                ``spike and not spike_monitor``
=====================================  ======================  =========================================

``MONITOR`` stands above the mark in the transfer word, so that every register of release 1.0 keeps its name
and bit. The change adds five flops: ``u_node.data_shift[8]``, ``fraction_shadow[8]``,
``u_transfer.holding[9]``, ``u_transfer.core_data[9]`` and ``spike_monitor``, all in ``u_config``. It changes
the next-state function of two start registers and one clock gate enable in ``u_config``
(``u_node.data_shift[7]``, ``u_node.ring_out`` and the enable of ``u_node.u_data_gate``, since the kept data
field is one bit longer) and of all 192 ``u_spike_filter.filtered`` flops, 195 inputs in all.

The RTL, model and testbench changes are patches in ``eco/eco1/`` (``rtl.patch``, ``model.patch``,
``tb.patch``), which ``make eco1-source`` applies to a copy under ``build/eco1/src``. ``rtl/``, ``model/``
and ``tb/`` stay as released, so that the release 1.0 databases rebuild from them.

Measuring the patch
-------------------

The copy is synthesised with the release's script, constraints and strip views. Against release 1.0's
synthesis it has 55 more logic cells (14,072 against 14,017) and five more registers. Copying the fan-in
cones of the 192 changed ``filtered`` flops from it would bring in the whole 8 x 12 product and compare of
each crystal, about 440 cells each and 7,000 in all (the cone ends at the registered neighbour sums), beside
the start's own compare, which still feeds ``spike``.

In the start netlist each crystal's zeroing is one net that the twelve ``filtered`` bits share: for crystal
0 it is ``_02879_``, the inverse of ``_02878_`` = ``above[0]`` and not spike, and it reaches no other register.
The monitor gate therefore goes at that net, and changes nothing upstream of it.

Method
------

``eco/eco1/patch.py`` computes the patch from the routed start netlist (``build/tpg_top/final.v``) and the
new synthesis. It gives every net of both netlists a signature, its value over 65,536 random assignments of
the register outputs, block outputs and ports that both share. A quarter of the bits are even, and in each
other quarter every input has its own bias of 1/16, 1/2 or 15/16, so that wide decodes such as an address of
0x001 with the bit counter at 27 are met too. A net that no assignment moved is never matched by its signature,
since it may be a rare event rather than a constant. The script finds:

1. the registers whose input signatures differ (the 195 above) and the five new ones;
2. for each changed input, the new netlist's cone, rebuilt gate by gate, where every gate whose output has a
   signature that the start netlist already carries takes that start net instead (with spare fanout, nearest
   first);
3. where a new gate depends on ``spike_monitor`` and equals a start net with ``spike_monitor`` = 0, a monitor
   gate on that start net: ``x or (a and MONITOR)`` (an AND-OR, ``sg13g2_a21o_1``) or ``x and not (a and
   MONITOR)``, with ``a`` one of the registers that the new gate reads (in practice ``above`` of the crystal).
   Where the start's inverter drives the zeroing net, the inverter's place is taken by an AND-OR-invert with
   the monitor term. The start net's loads that serve only changed registers move to the gate. This is tried
   on zeroing nets behind an inverter first, then deepest first, and kept only where the changed registers then
   equal the new netlist's, which places the monitor gate where the compare result meets the zeroing and
   beside the start's own zeroing logic;
4. the start cells that drive nothing afterwards, which are removed;
5. the scan position of each new flop, right after its sibling (``data_shift[8]`` after ``data_shift[7]``,
   ``spike_monitor`` after ``spike_fraction[7]``, and so on) in the top's chain 16, which holds all of
   ``u_config``, so no chain changes clock and no lockup latch is added;
6. the clock of each new flop: a leaf of its sibling's gated clock with spare fanout, or else a clock buffer
   of the same cell beside the full leaf buffer. Three gated clocks (shadow, core copy, node data) each
   clock eight flops through one buffer today, the Liberty's fanout limit, and get such a buffer.

The script then simulates the patched start netlist against the new netlist on two more random seeds and
fails unless every register input and output agrees. ``equiv`` proves it afterwards.

The ECO stage
-------------

``eco/eco1/eco_stage.tcl`` runs on the rebuilt routed top:

1. ``make`` compares the SHA-256 of the rebuilt ``build/tpg_top/final.def`` and ``final.gds`` with release
   1.0's (``eco/eco1/start.sha256``, from signoff6) and stops on a mismatch. The flow's GDS writer stamps no
   date, so a rebuild from the same inputs is byte for byte equal: signoff5 and signoff6 on two days, and the
   rebuild of 2026-12-27, all hashed alike.
2. Fill is removed. The patch's cells and nets are created, its pins moved, its dead cells removed, and the
   new flops stitched into chain 16.
3. Every start cell is locked while the new cells are legalized and while ``repair_design`` buffers the new
   nets for fanout and slew (the monitor bit reaches 16 crystals along the 3.9 mm band).
4. The touched nets lose their wires and are routed again, globally and in detail; the router keeps every
   other wire.
5. On extracted wires, setup and hold are checked in both modes at the slow and fast corners together, and
   any miss below the flow's ECO margins (0.2 ns setup, 0.05 ns hold) is repaired on the routes with the start
   cells locked and left as they are (no start cell or untouched net is sized or buffered). The new crossing is
   ``u_transfer.holding[9]`` (holding gate, ring clock) into ``u_transfer.core_data[9]`` (copy gate, core
   clock), which shift mode times for hold in one clock, and the five new scan hops.
6. Antenna repair, fill, a last detailed route, the final database, DEF, netlist and reports, then the GDS
   with the strips merged.

Sign-off
--------

``signoff/tpg_top_eco1.toml`` includes the locked limits of the ECO'd top, which are the top's limits
unchanged. ``files.synth`` is the copy's synthesis, so ``equiv`` proves the ECO'd netlist against it, and the
bench, coverage and mutants run on the copy. ``[frozen]`` compares the final layout with the rebuilt start:
ports, pins, pin order, outline, placement and clock tree, with every removed cell, new flop and new clock
buffer named under ``except``. Goals of its own bound the size of the change (cells added, removed and
moved, nets rerouted), derived in ``runs/eco1.rst``.

``make signoff`` signs off the strip and the ECO'd top, with the project's own checks on the ECO'd top, and
``make signoff RELEASE_SET=1.0`` signs off release 1.0's strip and top as before.
