ECO 2 on the routed strip and top (eco2)
========================================

ECO 2 gives the block one core-reset release, keeps a ring node's acknowledge through a core reset, and
bounds the top's core reset at one period, as the plan *ECO 2: one core-reset release, and transfers that keep
their acknowledge* describes. This record gives the faults that it mends, how the routed databases were
patched, the trial sign-off runs of the two ECO'd levels and what they left open. Every figure below is from
the trial runs named beside it, on the working tree of 2026-12-28; release 1.2's release run is signoff11
(``signoff11.rst``).

The faults
----------

Three faults of release 1.1 (release 1.0 has them too) were shown in simulation before the change:

1. The raw ``core_rst_n`` went to five synchronizers, the top's and one in each strip, and the release reached
   strip 3's about 2.2 ns after the top's. Whenever a ``core_clk`` edge fell between the two arrivals, or a
   synchronizer resolved late, strip 3 left reset a cycle after the others: the strobe of the first accepted
   cycle was taken by three strips, strip 3's sum ran one sample behind for good, and ``bc0`` could be lost.
2. A second core reset that came after the ring side had sampled a transfer's acknowledge cleared that
   acknowledge and the request synchronizer. The core side then copied and acknowledged again a request that
   the ring side was about to drop, and the stale second acknowledge ended the next transfer after one ring
   cycle, so later transfers of the reload took about 2 ring cycles instead of 6.
3. The top's constraint bounded ``core_rst_n`` at two core periods, after flat timing had missed one period by
   0.53 ns on the way to strip 3.

The mend: the top's synchronized core reset drives the strips' ``core_rst_n`` pins, and each strip synchronizes
it again, so only the top's synchronizer sees the asynchronous release and every strip leaves reset on one
edge, two edges after the top; the framer takes ``bcr`` two cycles later to match (cycle 4 after the release);
the core side's request synchronizer and acknowledge have no reset; the top's bound is one core period, and the
port now reaches only the top's synchronizer.

The tests
---------

The testbench patch was written from the specification and the interface by another engineer than the RTL
patch's author, in two parts (``eco/eco2/tb.patch``). Each new test was run on release 1.1's RTL first:

========================  ======================================================  ===========================
Test                      What it does                                            Release 1.1's RTL
========================  ======================================================  ===========================
``first_access_skew``     one strip's ``core_rst_n`` pin (strip 3, then strip 0)  fails, 265 mismatches
(own check)               gets its neighbour's reset 2.5 ns late, the release     (``BENCH FAIL
                          1 ns before a core edge, strobe and ``bcr`` in the      first_access_skew``);
                          first-access cycle or the one before; every word        passes on release 1.2's
                          against the model, the first strobe's word present,     RTL and on the final
                          ``bc0`` exactly when its ``bcr`` was taken              netlists
``core_reset_handshake``  two core resets of 5 core cycles, the second released   fails, 560 mismatches
                          4.4, 4.8, 10.4, 10.6 and 10.8 ring cycles after the     ("PEDESTAL[1][1] and
                          first; each reloaded pedestal's arrival read from the   PEDESTAL[3][1], 4
                          strip sums; registers k transfers apart must arrive at  transfers apart, reached
                          least 4k ring cycles apart; then a core reset of 100    the core within 8.58 ring
                          ring cycles in which a reload opens, the ring reset     cycles"); 6.07 to 6.11
                          released before a long core reset, and a core reset in  ring cycles a transfer on
                          each core cycle from 8 to 22 after a write's last bit   release 1.2
``core_reset`` and        the first access in cycle 4: strobe and ``bcr`` two     fails (49 and 6
``monitor_reset``         cycles before, in it and after                          mismatches)
========================  ======================================================  ===========================

``first_access_skew`` reaches into the design to delay one strip's pin, which the sign-off's bench rules
forbid, so the bench builds it only with ``TPG_RESET_SKEW`` and the project runs it itself: ``make
check-first-access-skew`` on the patched copy's RTL and on the final netlists, one of the own checks of ``make
signoff``, and ``make check-first-access-skew-fault``, which passes only when the run fails on release 1.1's
RTL. The late cases of ``core_reset_handshake`` (EC1 of the design review) each failed on a scratch copy of
release 1.2's RTL whose core side waits for the synchronized request to rise: 6,293 mismatches ("PEDESTAL[0][0]
of strip 0 did not reach the core"), 41,487 ("node 4 still has RELOAD_BUSY 120 ring cycles after the core
reset ended") and 45,145.

The sign-off allows twelve bench runs, so ``coefficient`` and ``monitor`` share one run (both at the 100.7 ns
ring clock), and the top has twelve runs, the strip eleven.

The edits
---------

=========================================  =====  ======================================================
Edit                                       Cells  Detail
=========================================  =====  ======================================================
tie cell on the transfer's reset pins      1 + 1  strip and top: ``u_config.u_transfer``'s request
                                                  synchronizer (two flops) and acknowledge
strips' reset pins onto the synchronized   0      each pin onto the branch of ``u_core_reset_sync``'s
reset                                             tree whose driver is nearest: 130.6, 121.6, 115.5 and
                                                  123.1 um for strips 0 to 3
raw reset's inverters to the strips        -6     ``rebuffer5170``, ``5171``, ``5173``, ``5174``,
                                                  ``6666``, ``6667``, with their three antenna diodes
framer flops ``ready[1]``, ``ready[2]``    2      after ``u_framer.ready`` in chain 17 (now 548 flops)
clock buffer beside ``ready``'s leaf       1      ``clkbuf_leaf_134_core_clk`` clocks 8 flops, the
                                                  fanout limit; the copy hangs on the same parent
test-mode mux for ``bcr``                  1      ``sg13g2_mux2_1``
``test_mode`` buffer                       1      ``sg13g2_buf_4`` beside the nearest driver of
                                                  ``test_mode``'s tree, 851 um from the framer
=========================================  =====  ======================================================

The first placement of the two flops took the nearest leaf with room, 397 um away, and gave -0.70 ns of hold
before repair; the copy of ``ready``'s own leaf buffer gave +0.227 ns (slow) and +0.059 ns (fast) at placement,
and no hold buffer. The mux on the start's ``test_mode`` net broke the slew limit at its select (2.92 ns
against 2.51 ns) in the first trial, which the buffer mends. The repair added two fanout buffers on the scan
enable net of the new flops.

The ECO stage's own report (the flow's extraction, slow and fast loaded together):

=====================  ===============  ===============  ===============  ===============
Item                   strip, 1.0       strip, ECO 2     top, ECO 1       top, ECO 2
=====================  ===============  ===============  ===============  ===============
setup func, slow       +0.957 ns        +0.969 ns        +0.297 ns        +0.297 ns
hold func, fast        +0.095 ns        +0.094 ns        +0.057 ns        +0.057 ns
hold shift, fast       +0.094 ns        +0.094 ns        +0.057 ns        +0.057 ns
route markers          0                0                0                0
antennas               0                0                0                0
start cells moved                       0                                 0
=====================  ===============  ===============  ===============  ===============

Trial sign-off
--------------

Partial runs of the command on the layouts of this record, on 2026-12-27 and 28 (the strip's RTL check alone
took 5,159 s on one core):

- trial_strip_eco2 and tpg_strip_eco2 (first record run): every check but the bench's passed, 23 of them, with
  ``rtl`` (7 of 7, not a full proof as in release 1.0), ``equiv``, ``frozen`` (1 cell added, 0 removed, moved
  or resized, 2 nets rerouted), ``drc`` and ``lvs``.
- trial_top_eco2: 19 checks passed after three fixes that the first trial showed: the new flops' names now
  carry the database's escaped brackets (the parasitics check had found their nets partly extracted), the
  frozen list no longer names the antenna diodes (the check does not count them), and the strips' core reset
  pins are no longer listed as a crossing. ``frozen`` measured 8 cells added (the six above and two repair
  buffers), 6 removed, 0 moved or resized, 46 nets rerouted. trial_top_eco2_decks: ``rtl`` passed (2,857 s).

Worst slack, sign-off's timing (ns, slow / typ / fast):

=============  ============================  ============================
               top, ECO 1 (signoff7)         top, ECO 2 (trial_top_eco2)
=============  ============================  ============================
setup, func    +0.183 / +2.239 / +2.861      +0.183 / +1.934 / +2.666
hold, func     +0.210 / +0.116 / +0.061      +0.210 / +0.116 / +0.061
setup, shift   +14.318 / +16.460 / +17.662   +10.430 / +14.067 / +16.110
hold, shift    +0.210 / +0.116 / +0.061      +0.210 / +0.116 / +0.061
=============  ============================  ============================

The strip's figures equal release 1.0's (setup +0.913 ns, hold +0.087 ns). Shift setup fell by 3.9 ns
because in scan shift ``test_mode`` passes the raw reset through the top's bypass into the synchronized
reset's tree, which now runs on to the strips' synchronizers; the bound of one 40 ns period still leaves 10.4
ns.

The core reset's paths (flat timing on our own extraction of the trial layouts, slow corner): the port to the
top's synchronizer meets the bound of one period with +0.837 ns (assertion synchronizer's D) and +0.951 ns
(release synchronizer's reset pins); the synchronized reset reaches the strips' synchronizers with +4.07,
+2.95, +2.09 and +1.31 ns of recovery slack (strips 0 to 3, about 30 buffers along the band) and +3.28 to
+5.83 ns of removal slack. The top's synchronizer is clocked 2.327 ns (slow) and 1.111 ns (fast) after the
clock pin, 0.08 and 0.06 ns after the mean arrival to which the port budgets refer.

The own checks on the trial layouts with our own extraction all passed once the chain list was mended: scan
shift through 22 chains (chain 17 548 flops), reset-X (14 and 58 signals known), flat timing in both modes
(setup +0.408 ns, hold +0.043 ns at fast), 24 clock tree runs, TopMetal2 spacing, macro-pin resets, floorplan
(55 and 93 items) and the views of release 1.2.

The bench-dependent checks ran in rec_strip_bench and rec_top_bench (``--record``, 6 jobs each, side by side):

===========================  ======================================  ======================================
Check                        Strip (tpg_strip_eco2)                  Top (tpg_top_eco2)
===========================  ======================================  ======================================
bench                        15 of 15 items, 11 runs, 50 s of runs   16 of 16 items, 12 runs, 51 s of runs
coverage                     lines 100%, branches 98.6%              lines 100%, branches 99.2%
mutants                      26 of 30 (86.7%), 19 of 20              28 of 30 (3 equivalent), 19 of 20
gatesim                      22 of 22 items                          24 of 24 items
power                        22.87 mW (release 1.0: 22.87 mW)        102.23 mW with the four strips
                                                                     (rec_top_power)
ir                           0.024% (VDD), 0.026% (VSS)              0.257% (VDD), 0.244% (VSS)
===========================  ======================================  ======================================

The top's survivors are release 1.1's (2, 23 and 96, ``mutants1.rst``). The strip's are its release 1.0
survivors 8, 29 and 103 and the ring reset's bypass (16, release 1.0's 17, ``mutants2.rst``), and one that is
new in this draw, 15: ``u_config.u_transfer.request`` without its ring reset. A ring reset then leaves an
open request high, and the transfer completes after the reset instead of being dropped; the interface allows
either ("completes whole or not at all"), and the holding register keeps the word. At power-up the request
starts at a random value, and a stray transfer can only apply a word while both resets' reload rewrites every
register, or write a coefficient word, which is undefined at power-up until the host writes it. We found no
behaviour at the ports, within the interface's rules, that a test could check. The draw differs from release
1.1's because the draw follows the RTL's text.

The strip's whole run (tpg_strip_eco2_whole, ``signoff run signoff/tpg_strip_eco2.toml --record -j 8`` on the
working tree at fddf7cf, 02:12 to 03:54, without the release bars) gave SIGNOFF PASS, with ``--record``
writing its 17 figures unchanged::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 11 s
    PASS  antenna      1 of 1 items passed, 22 s
    PASS  placement    3 of 3 items passed, 23 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  parasitics   3 of 3 items passed, 31 s
    PASS  crossings    7 of 7 items passed, 31 s
    PASS  corners      12 of 12 items passed, 32 s
    PASS  slack        39 of 39 items passed, 33 s
    PASS  electrical   19 of 19 items passed, 33 s
    PASS  frozen       6 of 6 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  routing      6 of 6 items passed, 553 s
    PASS  macros       7 of 7 items passed, 554 s
    PASS  lvs          10 of 10 items passed, 568 s
    PASS  clocks       16 of 16 items passed, 924 s
    PASS  constrained  19 of 19 items passed, 924 s
    PASS  sdc          21 of 21 items passed, 924 s
    PASS  exceptions   3 of 3 items passed, 924 s
    PASS  bench        15 of 15 items passed, 1003 s
    PASS  drc          3 of 3 items passed, 1423 s
    PASS  power        4 of 4 items passed, 1437 s
    PASS  coverage     3 of 3 items passed, 1453 s
    PASS  ir           2 of 2 items passed, 1491 s
    PASS  gatesim      22 of 22 items passed, 1616 s
    PASS  mutants      2 of 2 items passed, 1766 s
    PASS  rtl          7 of 7 items passed, 5776 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpg_strip_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

CI
--

A clean clone of 292889b, with ``build/`` linked to an empty folder, a copy of the lock beside it and an empty
HOME, ran ``bash .ci/run``: ``ci: 9 passed, 0 failed`` in 23 min 15 s, the function steps of
``tpg_top_eco2`` (1,249 s) and ``tpg_strip_eco2`` (1,105 s) side by side. The first such run, of fb75f40,
failed both function steps, because each rebuilt the patched copy at the same time (``patch`` failed on the
other's files); CI now makes the copy first. The synthesized netlists of both ECO'd levels in that clone were
byte for byte those of the working tree.

The pending flag's data-path reset (EC5)
----------------------------------------

After signoff9, a case worked through the top's ``u_core_reset_sync`` showed a fourth fault, EC5 of *Design
review*. That module takes the raw release into two flop pairs, one for the asynchronous reset and one for the
data-path reset, and each may resolve it on its own edge. With the request synchronizer kept through a core
reset, a transfer open at the release was copied in the first edge after the asynchronous release while the
data-path reset still held the copy register at 0; the top node applied 0, lost the reload mark, reloaded a
second time and set CORE_RESET_SEEN again after the host had cleared it.

The mend: the pending flag, which marks a word in the copy register, is cleared by the data-path reset as well
(``eco/eco2/pending_flag.patch``), so the copy is made again on the next edge with its word. In the netlist
that is one ``sg13g2_and2_1`` of the flag's ``D`` net with the data-path reset, at both levels
(``clear_on_data_path_reset`` in the ECO stage): the strip's flop takes ``net859`` of its reset tree, 22.8 um
from the flop, and the top's ``net4421``, 52.4 um away.

The test ``data_path_reset_late`` forces the top's assertion synchronizer output to its value one edge late,
writes ``SPIKE_FRACTION`` 0x066, holds a core reset of 196 ring cycles, clears STATUS 5.8 ring cycles after the
assertion and reads it 121 ring cycles after the release. Like ``first_access_skew`` it reaches into the
design, so it runs as the own check ``check-data-path-reset-late``, built with ``TPG_RESET_SKEW`` and, on the
final netlists, ``TPG_FLAT_TOP``.

====================================  ======================================================================
Run (work build, 2026-12-28)          Result
====================================  ======================================================================
``check-data-path-reset-late-rtl``    ``BENCH PASS`` on the patched copy's RTL
``check-data-path-reset-late-fault``  the run fails on the patched copy without ``pending_flag.patch``:
                                      2 mismatches, the STATUS frame and "CORE_RESET_SEEN 1 after the
                                      host cleared it"; the check passes
``check-data-path-reset-late-final``  ``BENCH PASS`` on the ECO'd netlists (own extraction)
``check-first-access-skew-final``     ``BENCH PASS`` on the ECO'd netlists, now built with ``TPG_FLAT_TOP``
strip ECO stage                       2 cells added (the tie cell and the AND gate), 0 route markers,
                                      0 antennas; setup +0.969 ns (slow), hold +0.094 ns (fast)
top ECO stage                         7 cells added, 9 removed (6 inverters, 3 diodes), 0 route markers;
                                      setup +0.297 ns (slow), hold +0.057 ns (fast)
strip, partial sign-off               13 checks passed, among them ``frozen`` 6 of 6, ``slack`` 39 of 39,
(stopped for the release run)         ``crossings`` 7 of 7
top, ``--only`` eleven checks         11 passed: ``equiv`` 6 of 6, ``frozen`` 7 of 7 (10 cells added,
(top_quick)                           6 removed, 50 nets rerouted), ``slack`` 45 of 45 (setup +0.182 ns
                                      slow, hold +0.061 ns fast), ``crossings``, ``corners``, ``electrical``
====================================  ======================================================================

The ECO stage's setup and hold equal those of the table in The edits: the gate changed neither. The partial runs were made
on the working tree at commits 04ff4b9 to d989318. The release runs of the fixed design are signoff10, which
failed one recorded figure, and signoff11, which signed off release 1.2.

Rebuild
-------

The same clean clone of 292889b then ran ``make view-files``: it rebuilt release 1.0's strip and release 1.1's
top byte for byte (both start checks ``OK``), and ECO 2 gave the same strip and top DEF and GDS as the working
tree (SHA-256: strip DEF ``5e77be81…``, GDS ``8f307d8d…``; top DEF ``f28a216b…``, GDS ``17846b42…``), with the
same Liberty and LEF views.

What the trial runs left open
-----------------------------

- The trial runs above were partial runs of the sign-off command on the working tree; the ``levels`` check,
  which needs the strip's whole run, did not run in them. It passed in the release run, signoff11.
- The top's ``power`` and ``ir`` count each strip at its own whole run's power. The strip's whole run
  (tpg_strip_eco2_whole, ``--record``, 8 jobs) gave SIGNOFF PASS, 30 passed (rtl 5,776 s), record written, and the top's power run
  (rec_top_power) read it through a copy of the top's configuration whose strip report pointed there, since
  the configured folder held the top's deck run's partial strip report. A first power run against the
  strip's partial report counted the strips at nothing (10.76 mW) and was not kept.
- The top's DRC and LVS trial (tpg_top_eco2) had not ended after four hours (00:13 to 04:13), all of it in the
  command's own process on one core with its ``drc`` folder still empty; it was paused for 49 minutes while
  memory was short (it held 32 GB then, and the strip's whole run 14 GB), and its process had grown to 44 GB
  of the machine's 47 GB when the session ended. signoff7 peaked at 43 GB of used memory for a whole run of
  the ECO 1 top, so the release run of release 1.2 must run alone on the machine.
- The bench runs take 50 s (strip) and 51 s (top) under the sign-off, over the 40 s that it advises.
- ``first_access_skew`` runs outside the sign-off's bench (it reaches into the design), as an own check.
- Case c of ``core_reset_handshake`` sweeps the reset's start over core cycles 8 to 22 after a write's last
  bit, taken from the interface's rule, not from the design; the round trip is checked there only through the
  reload ending within its bound and the final values. The reload watch checks the spacing of pedestals
  only, not of thresholds or the top node's register.
- The new survivor 15 of the strip's mutant draw (the ring request without its reset) has the reason above and
  no test.
