Mutants of the strip's draw and the top's second draw (mutants2)
================================================================

The strip's mutant check runs the top bench, in which all four strips carry the mutant. With the bench of
commit 1b53346 it missed its bar by one mutant (``signoff run signoff/tpg_strip.toml --only mutants -j 4``,
folder strip_mutants_before)::

    FAIL  mutants      1 of 2 items passed, 399 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Two of its five survivors came from gaps in the stimulus. Survivor 14 holds address bit 3 of bank B's upper
macro at 0, so two words that differ only in that bit share one location. It survived because no test loaded
two such words in one bank and then read both of them. Survivor 20 inverts the leading-one test at bit 20 of
channel 3, and that fit then reads bin 64. The reciprocal sweep always puts the leading one at bit 13, and no
other test put it at bit 20 on channel 3 with a time sum that moves the bin. The top's second draw
(``--seed 2``) had two gaps of the same kind. Survivor 24 needs the leading one at bit 21 with A[16] = 0 on
channel 11. Survivor 5 needs a time weight whose bits 5 to 3 are 101 in Booth digit 2 of multiplier 5, and
no loaded word had one.

What was added
--------------

The arithmetic run now ends with a sweep of the phase paths, after the reciprocal table. For channel c the
sweep loads these words:

=======================  =========================================  =================================
Word                     Weights                                    Read by
=======================  =========================================  =================================
bin 64, gain 0           a0 = 64, t0 = 40 + (c mod 8)               fits with samples in x0 and x1
bin 64, gain 1           a0 = 127, a1 = 64, a2 = -128,              fits with samples in x0 and x1
                         t0 = -(81 + (c mod 8))
bins 65 to 127 and 63    a3 and a4 different in every word of a     one fit, with samples in x3 and x4
                         bank, t2 = 0
=======================  =========================================  =================================

That makes 96 words in all. Outside bin 64 a word is read only by a fit whose samples are in positions 3 and
4, or by a fit with an empty window. The bench therefore needs no other words.

In each bank one channel reads bins 64, 65, 67, 71, 79, 95, 127 and 63 in turn. Each step flips one bin bit,
so every address bit of the bank has a loaded pair that differs in that bit alone. The other channel reads
bins 64 and 63. The two gains at bin 64 give the pair for bit 7, and the two channels of a bank give the pair
for bit 8. Every channel therefore reads both values of every address bit. To read the word at bin b, the
bench uses a fit at bin 64 with A = 64 x 126, which has index 31, so its bin is 64 + floor(t0 v / 128) for a
time sample v. The fit two crossings later reads the chosen word with samples of 1000 and 3000 in positions 3
and 4.

The normalisation part puts the leading one of A at every bit from 8 to 23 on every channel. Where the
amplitude allows, it uses the indices 10101 and 01010. The gain-0 word gives a positive time sum and the
gain-1 word a negative one. Only one channel fits in each third crossing, so that channel's bin is the tower
time. Bit 24 takes three large products in one fit, and the fits after such a pulse would read words
outside the loaded set. That shift is therefore reached only by the arithmetic scenes (``CORNER_LEAD_HIGH``).
Bits 5 to 3 of both time weights are 101 on every channel.

Before the traffic starts, the bench runs the whole plan through the model. It fails unless every probe's
bin is the tower time, every planned read takes its word, and no fit with a sample in its window reads a word
that was not loaded. This check was seen to fail once, with one planned address moved by bit 3::

    MISMATCH at 1789736.7 ns: bench: phase paths: 0 channel shifts not shown, 0 of 80 address reads

The random-start run now ends in test mode with ``scan_en`` low. It applies both resets together, then reads
the status of every node, writes and reads a strip's registers, and runs traffic with the probe of every
register. The samples pause over that reset, because in test mode the strips accept a strobe before cycle 2.

Results
-------

================  ==========================================  ==========================================
Draw              Bench of 1b53346                            This bench
================  ==========================================  ==========================================
strip, all        25 of 30 (strip_mutants_before)             27 of 30 (strip_mutants)
strip, control    19 of 20 (strip_mutants_before)             19 of 20 (strip_mutants)
top seed 1, all   28 of 30 (mutants1)                         28 of 30 (top_mutants)
top seed 1, ctl   19 of 20 (mutants1)                         19 of 20 (top_mutants)
top seed 2, all   26 of 30 (top_mutants_seed2_before)         29 of 30 (top_mutants_seed2)
top seed 2, ctl   17 of 20 (top_mutants_seed2_before)         17 of 20 (top_mutants_seed2)
================  ==========================================  ==========================================

The folders are the ``--out`` folders under ``build/signoff``. The runs of the new bench were made with
``--only bench,mutants -j 4``, and all ten bench runs pass on the RTL in all three. The strip now passes at
90% against its 85%. The new catches:

- Strip 14, word 1182: strip 0's sum is 753 where 695 was expected. Channel 3 reads bin 71 and gets the
  upper half of the word at bin 79.
- Strip 20, word 3590: the tower time is 64 where 119 was expected.
- Top 5, word 1146: the tower time is 100 where 127 was expected.
- Top 24, word 3854: the tower time is 111 where 112 was expected.
- Top 22, in the test-mode reset. The top's ring side never leaves reset, so the first status read of node 0
  does not come back.

Survivors left
--------------

As far as the analysis below goes, none of these survivors changes a port within the rules of the interface.

- Strip 8 inverts the held above-threshold bit of channel 0, which then toggles between loads. The bit is
  loaded at the end of cycle 3 and read by the output register at the end of cycle 5, two edges later, so
  the output is always right. Only strobes less than three cycles apart would show it, and the interface
  calls those a fault of the sample source.
- Strip 17 lets strip 0's ring side leave reset without its synchronizer. It is then released two ring edges
  before the top's (or two edges after it in test mode). That falls inside the 96 idle ring cycles in which
  the master forwards nothing. The reload after both resets sends the reset values, and it ends within the
  interface's 120 ring cycles in both cases.
- Strip 29 clears the core-reset flag when the reload's first transfer is copied, not when it is applied.
  That is at most three core cycles earlier. The ring side reads the flag only when it is idle or ends a
  reload, and a strip's reload has twelve transfers. A core reset clears the copy register before it ends,
  so no old mark is left to clear a new flag.
- Strip 103 makes the core copy follow the holding register in every cycle except the copy cycle. The holding
  register changes only after a transfer has closed on both sides, and the core uses its copy only while a
  transfer is pending, so the value applied is the same. The mutant would show only if a ring reset shorter
  than the interface's three ring cycles let a new transfer load the holding register while the core was
  still applying the old one.
- Top 23 removes the reset from the second stage of strip 3's request synchronizer. At the first core edge of
  the reset that stage takes the cleared first stage. In that one cycle it can only copy the word of the open
  transfer, and the core copies that word again after the reset.
- Top 96 and 97 end the top node's reload while its transfer is still open. The reload then sends the spike
  fraction a second time with the same shadow value, because writes are refused while RELOAD_BUSY or
  TRANSFER_OPEN is set. RELOAD_BUSY falls while TRANSFER_OPEN stays at 1 for up to one transfer. The
  interface bounds the reload only by its 120 ring cycles, and it lets TRANSFER_OPEN stay up after
  RELOAD_BUSY until the handshake ends, so the bench has no cycle at which to expect either bit.
- Top 108 loads the carry row of channel 1's time sum in every cycle, not only in slot 1. The add reads the
  row in the cycle after slot 1, before the next load, and the slot count repeats every third cycle whether
  or not samples arrive. Only a strobe out of step would move the add against the loads.

The first draw's survivors 2, 23 and 96 remain, with the analysis of the record mutants1.

Coverage and bench time
-----------------------

In top_coverage (``--only coverage -j 4``) the new bench covers 100% of 535 lines and 99.6% of 235 branches,
the same as before. The one branch not reached is still the hold arm of the window register
(``rtl/tpg_window.sv:39``).

The total bench time (``rtl_simulation_s``) was 30.7 s in strip_mutants, 30.9 s in top_mutants and 31.9 s
in top_mutants_seed2. The machine was loaded during those runs. The bench of 1b53346 took 25.2 s on the same
machine earlier that day (top_bench). Both figures are under the bar of 40 s. Run alone, the new arithmetic
run takes about 1.7 s longer than before and the random-start run about 0.9 s longer.
