Mutants and coverage of the top's bench (mutants1)
==================================================

The sign-off's mutant check (``signoff run signoff/tpg_top.toml --only mutants -j 6``) ran on the RTL of commit
6cc52fb with the bench of commit e634a6c. It passed the bars, with six survivors::

    PASS  mutants      2 of 2 items passed, 338 s
      survivor 2 (all): rtl/tpg_strip.sv:232: u_strip1.above_q[3] inverted
      survivor 21 (all): rtl/tpg_top.sv:80: u_config.fraction_boundary stuck at 0 ...
      survivor 23 (all): rtl/tpg_reset_sync.sv:32: ... test_mode inverted at pin S of u_strip3.u_ring_reset.u_arst_bypass
      survivor 32 (all): rtl/tpg_phase_estimator.sv:99: bit 0 of a constant inverted in 'index_q == 5'(entry)' ...
      survivor 92 (control): rtl/tpg_strip_config.sv:119: u_strip1.u_config.is_pedestal stuck at 1 ...
      survivor 96 (control): rtl/tpg_ring_node.sv:124: u_strip1.u_config.u_node.is_read stuck at 1 ...

The bench of commit 1b53346 adds three tests: every channel through all 32 reciprocal entries at Tn = +32 and
-32, a write to every mapped and several unmapped addresses of every node followed by a read-back of all, and
sixteen spike-fraction writes while words flow, in a scene where the two fractions give different flags.

=================  ==========================  ==========================
Draw               Bench of e634a6c            Bench of 1b53346
=================  ==========================  ==========================
seed 1, all        26 of 30                    28 of 30
seed 1, control    18 of 20                    19 of 20
seed 2, all        not run                     26 of 30
seed 2, control    not run                     17 of 20
=================  ==========================  ==========================

Survivor 32 is caught by the table sweep (tower time 96 where 97 was expected), survivor 92 by the read-back
(0x017 of strip 1 read 0xf72, expected 0x11f), and survivor 21 by the spike-fraction writes: with boundaries every
fourth cycle, one falls between the spike decisions of channels 0 to 7 and those of channels 8 to 15, so one
word mixes two fractions.

The three that remain change nothing at the ports, as far as the analysis below goes:

- Survivor 2 turns the held above-threshold bit of one channel into a toggle between loads. The output is wrong
  in cycle 6 and right again in cycle 7, when the top reads it for that channel. Only strobes in consecutive
  cycles, which the interface calls a fault of the source, would show it.
- Survivor 23 releases strip 3's ring side two ring edges early. That falls inside the 96 idle cycles after a
  ring reset, in which the master forwards no frame.
- Survivor 96 loads the read-data shift register on a write as well. The register shifts through the whole data
  field before it is used, and a write's returned data field passes the input through.

The second draw left seven survivors that have not been analysed or tested yet: 5 (a Booth weight bit of
multiplier 5), 22 (the top's ring reset bypass), 23 (a request synchronizer that never resets), 24 (an amplitude
bit of the phase index stuck at 1, which a sweep of the normalisation shift would reach), 96 and 97 (the top
node's reload end) and 108 (a carry-save sum's slot condition). They stay listed here as open weaknesses of the
bench.

Coverage (``--only coverage``) is the same before and after: 100% of 535 lines and 99.6% of 235 branches. The one
branch not reached is the hold arm of the window register (``rtl/tpg_window.sv``), whose clock is gated on load
or the synchronous reset, so that arm runs only when ``scan_en`` forces the gate open. The total bench time
(``rtl_simulation_s``) rose from 23.0 s to 30 to 32 s on a loaded machine, under the bar of 40 s.
