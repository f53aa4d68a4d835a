ECO 1 on the routed top (eco1)
==============================

ECO 1 adds ``MONITOR`` (``SPIKE_FRACTION`` bit 8) to the routed top of release 1.0, as the plan *ECO 1: spike
filter monitor mode* describes. This record gives how the patch was found, what it added, removed and moved,
the repairs, the proofs and the slack before and after. The start is release 1.0's ``top_route7`` as
``make layouts`` rebuilt it on 2026-12-27: its ``final.def`` and ``final.gds`` hashed equal to signoff6's
(``build/eco1/start.hash.txt``: both ``OK``). The same check on a copy of the start whose DEF has one
filler cell placed 1 um off stops the ECO (``make eco1-start-fault``: ``build/tpg_top/final.def: FAILED``,
``PASS  the changed start stops the ECO``). A clean clone at commit 1dd1cb9 rebuilt both the start and the
ECO'd top byte for byte (DEF, GDS and netlist, SHA-256 compared).

Patch method
------------

The patched copy's synthesis has five more registers and 55 more logic cells than release 1.0's. A first
comparison of the two syntheses by net signatures (the method of the plan, section Method) found the inputs
that change: the 192 ``u_spike_filter.filtered`` flops, ``u_config.u_node.data_shift[7]``,
``u_config.u_node.ring_out`` and the enable of ``u_config.u_node.u_data_gate``. In the start netlist each
crystal's twelve ``filtered`` bits share one zeroing net behind the compare, for crystal 0 ``_02879_``
(``sg13g2_inv_4`` of ``_02878_``), which reaches no other register. Copying the cones would have brought in
the compares, about 440 cells a crystal, so the monitor gate goes on the zeroing nets instead.

``eco/eco1/patch.py`` took five rounds to reach the patch that was kept. Each round's ECO stage ran in
under two minutes, so every idea was judged on the routed, extracted result.

=============================================  =========  =======  ========================================
Round                                          new cells  removed  routed setup, func, slow (flow's RC)
=============================================  =========  =======  ========================================
1. copy of the new netlist's gates at the      64         46       -0.776 ns before repair, -0.283 after
   insertion points, cells at the mean of all
   their pins
2. the same, cells at the mean of their small  64         46       -0.662 ns before repair, +0.244 after
   nets only
3. monitor gate forms on the start nets that   86         22       -0.437 ns before repair, +0.209 after
   the new netlist's structure pointed to;
   start cells and untouched nets held
4. each start net near a changed register      76         29       +0.072 ns before repair, +0.246 after
   solved for the value it needs; new
   netlist's buffers looked through
5. reach counted from each load pin, not the   44         19       +0.149 ns before repair, +0.297 after
   whole net; monitor gates among the loads
   they take over
=============================================  =========  =======  ========================================

In rounds 1 and 2 the new gates took the new netlist's structure: for crystal 14 an ``a21oi`` at x = 2,258 um
fed a ``nand2b`` at x = 3,080 um, with three slew buffers on the way (the worst path, -0.806 ns at placement).
In the same listing a gate input whose signature no random cycle had moved was taken for a tie-high net,
although it was a rare event of the compare. Since then no net with a constant signature is matched, and three
quarters of the signature bits carry a bias of 1/16, 1/2 or 15/16 per input.

Round 3 put the monitor gate on the start's own zeroing nets, but only where the new netlist had a net of the
same function with the monitor off. Crystal 4's bits, whose start logic has no such net, still took copies
of the new netlist's compare stages (``eco1_cell_420`` moved 96 um, and signoff's first timing of that layout,
eco1_try2, gave setup +0.024 ns at the slow corner on that path). Round 4 asks each start net near a changed
register what value it would need, by simulating the start with the net at 0 and at 1, and puts a gate of one
of four forms on it. In round 5 a load pin of a shared net (crystal 14's ``net6155`` feeds the spike flag's
logic too) counts by what that pin alone reaches, so the gate takes over the pins of the zeroing alone, and
the gate stands among the loads that it takes over.

Holding the start cells and the untouched nets (``setDoNotTouch``) from round 3 on kept the repairs to the
new cells: before that, the repair on the routes had buffered 50 start nets whose slew is over the flow's own
0.6 ns limit in release 1.0 as well. The detailed router diverged on its first try: 357 markers after its
first pass grew to 55,078 after four, as its later passes ripped up the strips' pin nets next to the touched
nets. Its clean-up after the first pass alone (``-droute_end_iter 0``) ends with 0 markers.

The patch
---------

=============================================  =====  ==================================================
Item                                           Count  Detail
=============================================  =====  ==================================================
new flops                                      5      ``u_config``: ``u_node.data_shift[8]``,
                                                      ``fraction_shadow[8]``, ``u_transfer.holding[9]``,
                                                      ``u_transfer.core_data[9]``, ``spike_monitor``
new clock buffers                              3      ``sg13g2_buf_16`` beside the full leaf buffers of the
                                                      shadow, core copy and node data gated clocks
monitor gates                                  20     on the zeroing of the 16 crystals: 11 ``a21oi`` in an
                                                      inverter's place, 6 ``or2`` (compare result or
                                                      MONITOR), 2 ``nor2b``, 1 ``a21o``
ring node and transfer gates                   16     the new cones of ``data_shift[7]``, ``ring_out``,
                                                      the data gate's enable, and the new flops' inputs
start pins moved to new nets                   71     68 at the monitor gates, 3 rewired in the ring node
start cells removed                            19     listed below
=============================================  =====  ==================================================

The removed cells drove nothing after the patch: nine inverters onto zeroing nets that an ``a21oi`` took over
(``_16753_``, ``_16755_``, ``_17845_``, ``_18321_``, ``_19296_``, ``_20247_``, ``_20717_``, ``_21194_``,
``rebuffer6841``) and two rebuffering inverters behind them (``rebuffer7397``, ``rebuffer7398``), and the
ring node's old ``ring_out`` and data-enable logic (``_13687_``, ``_13688_``, ``_13689_``, ``_26907_`` to
``_26909_``, ``_26913_``, ``_26914_``).

The ECO stage
-------------

The stage (``eco/eco1/eco_stage.tcl``) removed the fill, built the patch, stitched the five flops after their
siblings in chain 16 (now 551 flops; chain 17 keeps 546), legalized the new cells with every start cell
locked (no start cell moved), buffered the new nets for fanout and slew (12 buffers in 6 nets at placement,
the monitor bit's distribution to the 16 crystals among them), routed the touched nets and repaired on the
routes. No hold buffer was needed: the worst hold after routing was +0.057 ns in both modes at the fast
corner, over the 0.05 ns margin. The setup repair took func setup from +0.149 to +0.297 ns by sizing new
cells, as the flow's ECO margin is 0.2 ns. A rebuild of the stage in another folder gave byte-identical
DEF, GDS and netlist.

Figures of the stage's own report (``build/eco1/reports/final.summary.txt``, the flow's extraction, slow and
fast loaded together), beside the same report of release 1.0:

=====================  ==============  ==============
Item                   release 1.0     ECO 1
=====================  ==============  ==============
setup func, slow       +0.793 ns       +0.297 ns
hold func, slow        +0.347 ns       +0.223 ns
hold func, fast        +0.079 ns       +0.057 ns
hold shift, slow       +0.367 ns       +0.223 ns
hold shift, fast       +0.093 ns       +0.057 ns
route markers          0               0
antennas               0               0
=====================  ==============  ==============

Sign-off timing before and after
--------------------------------

The sign-off's timing of the kept layout (the release run signoff7 on a clean clone of c942775, with the
same figures in the trial run eco1_signoff1 and in eco1_record), beside release 1.0's top in signoff6. Every item of ``slack`` passed (45 of 45),
with ``parasitics``, ``electrical``, ``clocks``, ``corners``, ``constrained``, ``exceptions`` and ``sdc``.

===================  ==============================  ==============================
Worst slack (ns)     release 1.0 (signoff6)          ECO 1 (signoff7)     
                     slow / typ / fast               slow / typ / fast
===================  ==============================  ==============================
setup, func          +0.682 / +2.239 / +2.861        +0.183 / +2.239 / +2.861
hold, func           +0.382 / +0.192 / +0.089        +0.210 / +0.116 / +0.061
setup, shift         +14.332 / +16.486 / +17.682     +14.318 / +16.460 / +17.662
hold, shift          +0.382 / +0.192 / +0.089        +0.210 / +0.116 / +0.061
===================  ==============================  ==============================

The worst setup path now runs from ``u_config.spike_fraction[3]`` through crystal 9's compare and its monitor
gate ``eco1_monitor_3`` (``sg13g2_a21oi_2``, six loads) to ``u_spike_filter.filtered[110]``: the monitor gate
added about a gate delay to a path that the start's repair had left with half a nanosecond. The worst hold is
a scan hop of the start, ``u_config.u_transfer.core_data[7]`` into ``spike_fraction[7]``'s scan input, in both
modes at the fast corner, +0.139 ns in release 1.0. The clock buffer that the core copy's gated clock gained
for ``spike_monitor`` loads that gate's output (48.3 fF against 19.9 fF), so ``spike_fraction[7]`` clocks 80 ps
later (1.144 ns against 1.065 ns at its clock pin) while its scan source does not move.

Size of the change and its goals
--------------------------------

The sign-off's ``frozen`` check on this layout (run eco1_try3, ``--only frozen,equiv,goals``) measured 56
cells added (the patch's 44 and 12 repair buffers), 19 removed, 0 resized, 0 moved and 167 nets rerouted,
with ports, pins, pin order, outline, placement and clock tree unchanged but for the names under
``except``. The goals of ``signoff/tpg_top_eco1.toml`` bound the change:

=================  =====  =============================================================================
Figure             Bound  Derivation
=================  =====  =============================================================================
cells_added        80     5 flops, 3 clock buffers, one or two monitor gates for each of 16 crystals, the
                          ring node's new cones (16 gates in this patch) and about 15 repair buffers for a
                          net that spans the band; a copied compare (about 440 cells) breaks it at once
cells_removed      30     one zeroing inverter a crystal and the ring node's old cones (8)
cells_moved        0      every start cell is locked
cells_resized      0      every start cell is held
nets_rerouted      250    the touched nets (about 150) and the neighbours that the router takes along,
                          1.4% of the top's 18,457 nets
=================  =====  =============================================================================

Equivalence
-----------

``equiv`` proved the ECO'd netlist against the copy's synthesis in both runs that had it (eco1_equiv on round
3's layout, eco1_try3 on the kept one): ports equal, 34 of 34 outputs, 1,097 of 1,097 registers' next states,
clocks and edges, resets and sets, and 256 of 256 macro inputs, with ``scan_en`` = 0 and the 18 scan outputs
not compared. Nothing was left undecided, where the release's RTL check had left 208 of the top's points to
random cycles.

Testbench on the patched copy
-----------------------------

The model and testbench patches were written from the specification and the interface by another engineer
than the RTL patch's author. ``signoff run signoff/tpg_top_eco1.toml --only design,bench,coverage,mutants``
(run h_function) passed:

==================  =========  ============================================================================
Run                 Seconds    What it covers of ECO 1
==================  =========  ============================================================================
config              7.0        the width case: 0xFFFF_FFFF_FFFF_FF5A reads back 0x15A and turns the monitor
                               on, which the model follows through the rest of the run
monitor             1.5        spikes at the corners, edges and centre flagged and kept with ``MONITOR`` = 1,
                               in the strip sums, the tower sum and the tower time; ``MONITOR`` toggled in
                               traffic with f and alone, the first word of each value; read-back of bit 8
monitor_reset       2.5        a ring reset alone and a core reset alone in each phase of a transfer that
                               carries bit 8, the reload that sends it again, the first access after each
the other nine      32.0       release 1.0's runs, unchanged
==================  =========  ============================================================================

Coverage was 100% of lines (540 of 540) and 99.57% of branches (234 of 235, the hold arm of
``tpg_window.sv:39``, as in release 1.0). The mutant draws caught 28 of 30 (3 others proved equivalent) and 19
of 20. The survivors are release 1.0's (``mutants1.rst``): none of the draw fell in ECO 1's logic, so that
logic is held by the faults below rather than by the mutant bars.

Each new check was seen to fail once on a bad input, in a scratch copy with faults switched on by plusargs:
the patched bench on release 1.0's RTL (``config`` 147 mismatches, reading 0x05A for 0x15A, ``monitor`` 9,463,
``monitor_reset`` 19,717); a spike zeroed with the monitor on; a crystal under its threshold let through by
the monitor; bits 7 to 0 or 9 to 0 kept on a write; ``MONITOR`` never loaded; ``MONITOR`` applied one word
after f; the switch about 10 crossings late; a reload without bit 8. Each fails at least one of the three runs.

Weaknesses found: the bench's twelve runs take 45 to 47 s together under the sign-off, over the 40 s that
the sign-off advises for gate simulation and mutants (release 1.0's nine runs take about 42 s of it). A core
reset's clearing of the ``MONITOR`` copy cannot be seen at the ports, since the same reset clears f, and with
f = 0 the monitor changes nothing; a lost reset there would go unseen. The switch point is checked within the
interface's window of two ring cycles, not to the crossing.

Trial sign-off (eco1_signoff1)
------------------------------

A clean clone of 1dd1cb9 with ``build/`` linked to an empty folder ran ``make view-files`` (468 s: both
levels, ECO 1 and the views, byte for byte equal to the working build), then the sign-off of the ECO'd top
under the release bars (``signoff run signoff/tpg_top_eco1.toml -j 8 --release``, 13,235 s, 3 h 41 min)
with the strip standing on signoff6's run of the same strip GDS, then the project's own checks (583 s)::

    PASS  equiv        6 of 6 items passed, 1959 s
    PASS  slack        45 of 45 items passed, 1966 s
    PASS  frozen       7 of 7 items passed, 2037 s
    PASS  gatesim      24 of 24 items passed, 6732 s
    PASS  power        4 of 4 items passed, 12899 s
    PASS  rtl          7 of 7 items passed, 12914 s
    PASS  lvs          10 of 10 items passed, 13060 s
    PASS  drc          3 of 3 items passed, 13067 s
    PASS  mutants      2 of 2 items passed, 13227 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tpg_top_eco1: run once with --record, and commit it
    SIGNOFF FAIL tpg_top_eco1 (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, faults

The record check failed because the clone predates the rows that eco1_record then wrote from the same
layout (setup 0.1827 ns, hold 0.061044 ns, power 102.238 mW in both), which are committed now. The lock was not
applicable in a clone with no lock beside it. The DRC ran the 590 rules of the release bars with 0 markers,
and the kit's extra rules were not run. The RTL check rests 208 of its 3,577 compare points on random cycles,
as release 1.0's did.

Every own check passed on the ECO'd top and the strip: scan shift through all 22 chains (chain 16 551 flops),
reset-X 14 and 58 signals, flat timing setup +0.183 ns (func, slow) and hold +0.048 ns (func, fast) and
+0.046 ns (shift, fast) on the strip's acknowledge crossing as in release 1.0, 24 clock tree runs (the new
clock buffers have the worst clock slew, 0.303 ns at the slow corner), drop 0.280% (VDD) and 0.270% (VSS)
of both levels, current density at most 28.1% (top Metal1), TopMetal2 spacing, macro-pin resets, floorplan
(93 items of the top), and the views.

Release run (signoff7)
----------------------

One ``make signoff RELEASE=1`` from a clean clone of c942775 (``signoff7.rst``, 5 h 0 min) rebuilt the start
byte for byte (both hashes ``OK``), ran this ECO to the same DEF and GDS as the kept build, and gave SIGNOFF
PASS for ``tpg_strip`` and ``tpg_top_eco1`` under the release bars, with ``lock``, ``frozen``, ``equiv``,
``goals`` and ``record`` among the ECO'd top's 32 passed checks and every own check passing. Its figures
equal the trial's: 56 cells added, 19 removed, 0 moved or resized, 167 nets rerouted; 1,097 of 1,097
registers, 34 of 34 outputs and 256 of 256 macro inputs proved; slack as in the table above.

What was not run
----------------

The patch's self-check in ``patch.py`` is a simulation on random, partly biased vectors and proves nothing;
the proof is ``equiv``. The kit's extra DRC rules, outside the release deck, have not run on the ECO'd top.
