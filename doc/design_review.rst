Design review
=============

The plan was reviewed before any design work by reviewers who had taken no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported faults that they could show. A
second reading of the plan and the requirements added the cases R9 to R11. The table keeps each failing case,
its severity, what the design does about it, and the test or run that covers it. Tests named ``test=...`` are runs
of the top-level testbench (see the testbench section of the README).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The latency table registered every channel's sums at the end of cycle 4, although a channel needs two
       cycles from its products to registered sums. Channel 2 (slot 2) would have sent the previous crossing's
       energy, or the last beat would have moved to cycle 15. A second slot of 18 Booth rows with the
       carry-propagate add also passed setup by only 0.18 ns.
     - serious
     - Sums are registered in carry-save form at the end of each channel's last product slot, and the
       carry-propagate add moved into the energy stage and the first phase step. ``phase`` is registered for all
       four channels in cycle 8, and the last beat is in cycle 14.
     - Every word compared with the model cycle by cycle in every run; goal ``bench_latency_cycles`` at most 15;
       slow-corner setup of the product cycles at placement.
   * - R2
     - A ring reset between the two stages of the core's request synchronizer cleared the address and data
       holding registers, so the core wrote {address 0, data 0} into a bank in its spare slot, or a mix of two
       words.
     - serious
     - The holding registers have no reset and load only while request and acknowledge are both low. The core
       copies them on the edge at which its synchronized request rises.
     - ``test=ring_reset_sweep``: a ring reset of minimum length at offsets across a pedestal write and a
       coefficient write, each judged through the words as whole old or whole new.
   * - R3
     - A core reset alone cleared the core copies of pedestals, thresholds and the spike fraction while the ring
       side still held them, so every channel reported wrong energies and the ring could not tell.
     - serious
     - A core-reset flag crosses back to the ring side and makes every node send all its registers again. The
       sticky status bit CORE_RESET_SEEN records the core reset.
     - ``test=core_reset_sweep``: a core reset of minimum length every 8 core cycles through a transfer, then
       every core copy checked through the words and CORE_RESET_SEEN read back; ``test=core_reset``.
   * - R4
     - An asynchronous reset assertion cleared the registers that drive ``A_MEN``, ``A_WEN`` and ``A_ADDR``
       between clock edges, inside the macro's setup and hold windows, in about 6% of random reset times.
     - serious
     - Registers that drive macro pins have no asynchronous reset. A core reset whose assertion also passes two
       flops clears them on a clock edge.
     - ``make check-macro-pin-resets`` on the synthesized and the final strip netlist, seen to fail on a netlist
       in which one phase register's reset is connected.
   * - R5
     - The spike filter summed neighbours that the strips had already zeroed below threshold. A crystal of 100
       with neighbours of 5 and 1 against a threshold of 8 saw a neighbour sum of 0 and was zeroed as a spike.
     - serious
     - Strips send clipped, unthresholded energies and an ``above_threshold`` bit per channel. The top sums the
       unthresholded neighbours, then applies the spike and threshold zeroing.
     - ``test=spike``: a large crystal with sub-threshold neighbours (not flagged) and an isolated one (flagged),
       at the tower's corners, edges and centre.
   * - R6
     - Energy was zeroed below the threshold while bin 64 was forced at or below it, so a fit exactly at the
       threshold kept its energy but lost its measured phase.
     - minor
     - One comparison (E greater than the threshold) gives the ``above_threshold`` bit and the forced bin.
     - ``test=arithmetic``: energies equal to the threshold and one above it.
   * - R7
     - A six-step divider for the phase bin needs about 10.2 ns at the slow corner against 8.333 ns.
     - minor
     - The phase estimator normalises and uses a reciprocal table; there is no divider.
     - Slow-corner setup at placement and at sign-off.
   * - R8
     - A 60 um I/O gap gave 250 Metal2 and Metal4 tracks for about 150 strip pins and their 211 um corridor; at
       two-track pin spacing only 124 fit.
     - minor
     - The gap is about 75 um, holds no cells, and the pins are placed at one-track spacing.
     - The CI floorplan check (pin sides and positions, empty gap) and the strip's global-route overflow.
   * - R9
     - The SRAM-pin registers were cleared by a reset that was synchronized only on release. Its assertion is
       asynchronous, so a reset just before the edge of a spare-slot write could clear some address registers and
       miss the write enable, and the macro would overwrite another weight set. Coefficients are not re-sent after
       a core reset, so the damage would stay.
     - serious
     - Already handled by R4's fix: the registers that reach a macro pin, and the registers that feed them, take
       a reset whose assertion and release both pass two ``core_clk`` flops, so every pin moves only on an edge
       and a write that was copied before the reset is repeated whole after it.
     - The macro-pin register check (R4). A simulation cannot show an asynchronous assertion between edges, so
       the structure of the netlist is what is checked; ``test=core_reset_sweep`` and ``test=ring_reset_sweep``
       check that writes cut by a reset land whole.
   * - R10
     - ``trigger_valid`` did not say where a 96-bit word begins. High in every beat, it stays high for ever once
       words flow, and a serializer that leaves its reset late cannot find beat 0.
     - serious
     - ``trigger_valid`` is high in beat 0 alone, and beats 1 and 2 always follow in the next two cycles
       (interface, section Trigger bus).
     - Every run checks ``trigger_valid`` and ``trigger_data`` in every cycle against the model.
   * - R11
     - The crossing that a ``bcr`` pulse marks was undefined, since ``bcr`` is one cycle wide and a crossing three.
       Two readings shift every word's bunch crossing by one against each other.
     - serious
     - ``bcr`` in a sample's strobe cycle or in one of the two cycles before it marks that sample (interface,
       section Where requests meet).
     - ``test=workload``: a pulse in each of the three cycles relative to the strobe, and two pulses that mark
       one sample; ``test=config`` and ``test=core_reset`` (a pulse in cycles 0, 1 and 2 after a reset).

ECO 1
-----

ECO 1 (monitor mode of the spike filter, *ECO 1: spike filter monitor mode*) had two reviews. The first, of the
change's plan with the released design, gave E1 to E5. The second was by a reviewer with no part in the change,
who had the requirements, the specification, the interface and the ECO's implementation plan only, and gave
ER1 to ER6. Tests named ``test=...`` are runs of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The release's bench writes 0xFFFF_FFFF_FFFF_FF5A to ``SPIKE_FRACTION`` to show that bits above 7 are
       dropped. With bit 8 kept, that write turns the monitor on and reads back 0x15A, and the traffic after it
       runs unfiltered while a release 1.0 model filters.
     - serious
     - The testbench patch changes that case to show bits 63 to 9 dropped, and the model patch keeps bit 8. The
       interface says that bit 8 is now kept.
     - The patched bench's register width case and ``test=monitor``, compared with the patched model word by word.
   * - E2
     - Copying the changed registers' cones from the new synthesis brings in all 16 spike compares, about 7,000
       cells, beside the old ones, which still feed ``spike``.
     - serious
     - The monitor gate goes where the compare result meets the zeroing, one or two gates per crystal, found by
       signature on the start netlist (ECO plan, section Method). ``equiv`` must decide every point.
     - ``equiv`` of the ECO'd netlist against the copy's synthesis, and the ``[frozen]`` goals on the size of the
       change.
   * - E3
     - The new transfer bit crosses from a gated ring clock to a gated core clock, which shift mode times for hold
       in one clock; at the fast corner it would miss by about 0.1 ns.
     - serious
     - The ECO stage repairs hold in both modes at both corners with the flow's margin; repair cells count in the
       size goals.
     - Hold at slow, typical and fast in both modes in the ECO'd top's sign-off, and flat timing.
   * - E4
     - Signing off the strip, the unchanged top and the ECO'd top takes about 9.6 hours, beyond a session, and two
       top runs cannot overlap in memory.
     - minor
     - ``make signoff`` signs off the strip and the ECO'd top; the unchanged top stands on release 1.0's run
       (``RELEASE_SET=1.0`` still signs it off), and the ECO stage shows by hash that it is rebuilt unchanged.
     - The release 1.1 run's wall time in its record.
   * - E5
     - The synthesis script, layout hooks and the tools' make include build the ECO's start too and were not
       locked, so the start could drift.
     - minor
     - They are locked, and the ECO stage stops unless the rebuilt top's DEF and GDS hash to release 1.0's.
     - The hash check, seen to fail once on a changed start (``make eco1-start-fault``).
   * - ER1
     - The hash of the rebuilt GDS would fail on every clean rebuild if the GDS writer stamped the date of
       writing.
     - none shown
     - Not a fault here: the flow's GDS writer stamps no date, and the GDS rebuilt on 2026-12-27 hashed equal to
       signoff6's of 2026-12-26 (as signoff5 and signoff6 did).
     - The hash check in every ``make signoff``.
   * - ER2
     - Random signatures miss a change that shows only in a rare case: the read-back of bit 8 needs a read at
       address 0x001 with the bit counter at data bit 8, about one vector in 2^23, so ``ring_out`` could be taken
       as unchanged, and a new net whose signature is constant could be replaced by a tie.
     - serious
     - No net with a constant signature is matched; three quarters of the signature bits are drawn with a
       bias of 1/16, 1/2 or 15/16 per input, which meets such decodes; the script fails unless the patched
       netlist equals the new one on two more seeds; and ``equiv`` proves every register.
     - ``equiv`` (every register, output and macro input decided), and gate simulation of ``test=monitor``
       (read-back of 0x15A) on the ECO'd netlist.
   * - ER3
     - The plan counted three changed start registers and one clock gate enable where it named two registers
       and one enable.
     - minor
     - Corrected: two registers and one enable in ``u_config``, and 192 ``filtered`` flops, 195 inputs.
     - The patch listing in the run record.
   * - ER4
     - The plan gave about 600 cells per crystal for the cones; the cone ends at the registered neighbour sums,
       so it is about 440 (7,000 in all).
     - minor
     - Corrected in the plan.
     - Documentation.
   * - ER5
     - The plan named the shadow's and the core copy's gated clocks for the new hold crossing, where the new
       path is ``holding[9]`` into ``core_data[9]``; a check set up by those clocks would find no path.
     - minor
     - The plan names the path. The stage repairs hold on all paths in both modes, not on named clocks, and the
       crossing entry of ``u_transfer.holding`` covers bit 9.
     - Hold in shift mode at every corner in the sign-off, the ``crossings`` check, and flat timing.
   * - ER6
     - ``make signoff`` leaves release 1.0's top out, where the requirements ask for every level to pass.
     - minor
     - As E4 decides: release 1.1 is the strip and the ECO'd top, and ``tpg_top`` is the ECO's start, signed off
       by signoff6 and by ``make signoff RELEASE_SET=1.0``. The README and the specification say so.
     - The release 1.1 run, and signoff6 for release 1.0.

ECO 2
-----

ECO 2 (one core-reset release for the whole block, transfers that keep their acknowledge through a core reset,
and the top's core-reset bound of one period; plan in *ECO 2: one core-reset release, and transfers that keep
their acknowledge*) was reviewed by a reviewer with no part in the change, who had the requirements, the plan of
the block, the specification, the interface and the ECO's plan only. The reviewer worked the first access in
both modes, resets shorter and longer than the minimum, a core or ring reset in each phase of a transfer, both
resets together, power-up with unknown flops, the new reset path's budget and scan, and reported the four cases
below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EC1
     - A reload can open while the core reset is still held. The request synchronizer, which no longer has a
       reset, then reaches 1 inside the reset and stays there, so a copy that waits for the synchronized
       request to rise would never come, and the reload would hang with every write refused busy.
     - serious, if the copy waited for a rise
     - The core side copies on a level, not on a rise: on the first edge at which the synchronized request is
       high and nothing is pending or acknowledged, and the pending flag is cleared by the reset. After a long
       reset the copy comes on the first edge after the release. The specification and the interface said
       "rises" and now give the level.
     - ``test=core_reset_handshake``: a core reset of 100 ring cycles in which a reload opens, the ring reset
       released 40 ring cycles before the core reset, and a core reset in each core cycle from 8 to 22 after a
       write's last bit; RELOAD_BUSY read at the interface's bound, every register's value in the words. Each
       case fails on a copy of the RTL whose core side waits for the rise.
   * - EC2
     - ``core_clk`` reaches the top's synchronizer about 2.3 ns after the clock pin at the slow corner, so a
       release early in a cycle, timed at the pin, could be taken an edge early and make cycle 3 the first
       accepted cycle.
     - minor
     - Every port budget, and the cycle count of the interface, refers to the clock at the block's registers
       (mean arrival), and the top's synchronizer is clocked 0.08 ns (slow) and 0.06 ns (fast) after that mean.
       A release within the budget therefore meets the next edge. The interface now says so.
     - Flat timing of the port's bound at the slow and fast corners (``runs/eco2.rst``).
   * - EC3
     - The ``[frozen]`` exceptions name the removed inverters but not the three antenna diodes removed with them.
     - minor
     - None needed: the ``frozen`` check does not count antenna diodes and rejects an exception that matches no
       change, which it did for the diodes in the first trial.
     - ``frozen`` in the trial sign-off of the top.
   * - EC4
     - The strip's core reset pin is still an asynchronous input in the strip's own constraints, so its timing
       view might give the top no check at the pin, and the new path would end unchecked.
     - minor
     - The strip's timing view carries a setup check of ``core_rst_n`` against ``core_clk`` (about 0.43 ns at the
       slow corner), which the top's timing uses; flat timing times the whole path to the strips' synchronizers,
       recovery and removal included.
     - ``slack`` of the ECO'd top and flat timing (``runs/eco2.rst``).

EC5 was found after the first complete release run of release 1.2 (``runs/signoff9.rst``), by a case worked
through the top's reset synchronizer and a ring node's transfer. That run's candidate was withdrawn and the
release run was made again with the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EC5
     - The top's ``u_core_reset_sync`` takes the raw release into two flop pairs, for the asynchronous and the
       data-path reset, and each may resolve it on its own edge. With the request synchronizer kept through a
       core reset, a transfer open at the release was copied in the first edge after the asynchronous release
       while the data-path reset still held the copy register at 0. The top node applied 0, lost the reload
       mark and reloaded a second time, so CORE_RESET_SEEN came back after the host had cleared it inside the
       reset.
     - minor (status and an extra reload; the words' values were the reset's)
     - The pending flag is cleared by the data-path reset too, so the copy is made again on the next edge with
       its word. The module serves every node, so both levels change by one AND gate.
     - ``test=data_path_reset_late`` (own check ``check-data-path-reset-late`` on the patched RTL and the final
       netlists): the top's data-path reset one edge late, a core reset of 196 ring cycles, STATUS cleared 5.8
       ring cycles after the assertion and read 121 ring cycles after the release. It fails on the patched RTL
       without the fix (``make check-data-path-reset-late-fault``).
