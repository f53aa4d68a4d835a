Waiheke-TPG specification
=========================

Waiheke-TPG is the trigger-primitive block of a crystal-calorimeter front-end ASIC. One chip reads one 4x4
trigger tower. Sixteen ADC channels deliver a 12-bit sample and a gain bit every bunch crossing (40 MHz). Each
channel gets a five-sample shaping fit per crossing, with weights that the pulse phase of the same channel chose
two crossings earlier. The top of the block filters spikes, sums the four strips and the tower, and sends one
96-bit trigger word per crossing as three 32-bit beats. The core runs at 120 MHz on IHP SG13G2, so a crossing is
three core cycles, called slots 0, 1 and 2.

The ports, registers, ring protocol and resets are specified in the companion document *Waiheke-TPG interface*.
This document gives the arithmetic, the pipeline and the physical plan.

Levels and names
----------------

========================  =========  ==================================  =============================
Level                     Module     Instances                           Hardened
========================  =========  ==================================  =============================
Top (the block)           tpg_top    one                                 yes
Strip (partition)         tpg_strip  ``u_strip0`` to ``u_strip3``, R0    yes, one GDS, LEF and Liberty
========================  =========  ==================================  =============================

Strip s holds channels 4s to 4s+3. Crystal (s, j) of the tower is channel c = 4s+j. Its in-tower neighbours are
the crystals (s', j') with \|s'-s\| <= 1 and \|j'-j\| <= 1, other than itself: eight for the four centre crystals,
five on an edge and three in a corner.

The number of multipliers in each strip is the package parameter ``N_MUL`` in ``tpg_pkg`` (allowed 11 to 16,
planned 12). The top instantiates the strips with no parameter override.

Units
-----

======================  =========  ==============================================================
Module                  Level      Function
======================  =========  ==============================================================
tpg_sample_stage        strip      input register, pedestal subtraction, gain scaling
tpg_window              strip      five-sample window and gain history of a channel
tpg_multiplier_array    strip      ``N_MUL`` shared multipliers, slot schedule, carry-save sums
tpg_coef_bank           strip      one bank: two 512x32 SRAM macros at one address
tpg_coef_read           strip      read addresses, spare-slot writes, weight data registers
tpg_energy              strip      carry-propagate add, energy clip and threshold compare
tpg_phase_estimator     strip      normalisation, reciprocal table and phase bin
tpg_ring_node           both       ring frame decoder, shadow registers, transfer to the core
tpg_spike_filter        top        neighbour sums, spike decision, threshold zeroing
tpg_adder_tree          top        strip sums, tower sum, tower time
tpg_framer              top        trigger word, three beats, bc0
tpg_ring_master         top        ring port interface and daisy-chain master
tpg_reset_sync          both       reset synchronizers of one level
tpg_sync                both       two-flop synchronizer (wrapper)
tpg_clock_gate          both       clock gate with test enable (wrapper of ``sg13g2_slgcp_1``)
======================  =========  ==============================================================

The split of the strip datapath into modules may be finer than this table. The names in it are kept.

Number formats
--------------

All widths below are exact. Signed values are two's complement, and ``>>>`` is an arithmetic shift right
(rounding towards minus infinity).

Sample stage
~~~~~~~~~~~~

For channel c with ADC code ``code`` (12 bits, unsigned) and gain bit ``g`` (1 = low gain), the sample stage
computes::

    d = code - PEDESTAL[c][g]                  13 bits signed, -4095 to 4095
    x = (g == 1) ? 12 * d : d                  17 bits signed, -49140 to 49140

The gain ratio of 12 is built as ``(d << 3) + (d << 2)``. The pedestals are ring registers (12 bits each, one
per channel and gain).

Window
~~~~~~

Each channel keeps its last five values of x and their gain bits. Position 0 is the oldest and position 4 the
newest sample. The window shifts once per accepted sample. After a core reset every position holds x = 0 and
g = 0.

Fit
~~~

A weight set is one 64-bit word of eight signed 8-bit weights, weight k in bits 8k+7 to 8k. Weights 0 to 4 are
the amplitude weights a0 to a4 and weights 5 to 7 the time weights t0 to t2::

    A = a0*x0 + a1*x1 + a2*x2 + a3*x3 + a4*x4            26 bits signed
    T = t0*x1 + t1*x2 + t2*x3                            26 bits signed

Each product is at most 128 x 49140 = 6,289,920 in magnitude, so five of them fit in 26 bits.

Energy and threshold
~~~~~~~~~~~~~~~~~~~~

::

    E     = min(max(A >>> 8, 0), 4095)                   12 bits unsigned
    above = (E > THRESHOLD[c])                           THRESHOLD is a 12-bit ring register

The strip sends E unthresholded together with ``above``. The same comparison forces the phase bin below.

Phase bin
~~~~~~~~~

When ``above`` is 0 the bin is 64 (zero phase). Otherwise A >= 256, and the bin is computed in two steps. The
first step normalises::

    e   = position of the leading one of A           8 to 24
    idx = (A >> (e - 5)) & 31                          the five bits below the leading one
    Tn  = min(max(T >>> (e - 5), -128), 127)           8 bits signed

The second step takes the reciprocal of the normalised amplitude D = 32 + idx from a 32-entry table and maps the
ratio T/A onto 128 bins::

    R[idx] = floor(8192 / (65 + 2*idx))                7 bits, 126 down to 64
    offset = (Tn * R[idx]) >>> 6
    bin    = min(max(64 + offset, 0), 127)

R approximates 4096 / (D + 0.5), so ``offset`` is about 64 T / A. A pulse whose time sum equals its amplitude
reads bin 127, and one with T = -A reads bin 0.

For example, A = 100,000 and T = 12,500 give e = 16, idx = (100000 >> 11) & 31 = 16, Tn = 12500 >>> 11 = 6,
R[16] = floor(8192 / 97) = 84, offset = 504 >>> 6 = 7 and bin 71.

Weight address
~~~~~~~~~~~~~~

The bank word that holds the weights of a fit is::

    word = {pair_channel, g_central, bin_previous}      9 bits

``pair_channel`` is 0 for the first channel of the bank's pair (channel 0 in bank A, channel 2 in bank B) and 1
for the second. ``g_central`` is the gain bit of the central sample (position 2) of the window that the fit
uses. ``bin_previous`` is the phase bin of the same channel's fit two crossings earlier. Bank A holds channels 0
and 1 and bank B channels 2 and 3, so a bank holds both gains and all 128 bins of two channels.

After a core reset every channel's phase register holds 64, so the first two fits use bin 64.

Spike filter and sums (top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each crystal, with E and ``above`` from the strips, f from bits 7 to 0 of the ring register
``SPIKE_FRACTION`` and ``MONITOR`` from its bit 8::

    N        = sum of E over the crystal's in-tower neighbours       15 bits unsigned
    spike    = above and (256 * N < f * E)
    zeroed   = spike and not MONITOR
    filtered = (above and not zeroed) ? E : 0

The neighbour sum uses the unthresholded energies, so small neighbours below their threshold still protect a
real shower. With f = 0 no crystal is ever a spike, and f = 0 is the reset value.

``MONITOR`` came with release 1.1 (ECO 1). In release 1.0 a spike is always zeroed, which is ``MONITOR`` = 0
here, and that remains the reset value. With ``MONITOR`` = 1 the spike flags are computed and sent as before,
but a flagged crystal is not zeroed, so ``filtered`` is E whenever ``above`` is set. The monitor takes effect
where the compare result meets the zeroing and changes neither the neighbour sums nor the compare. For
example, with f = 128, a crystal of E = 200 whose neighbours sum to 50 is a spike (12,800 < 25,600): its flag is
set in both modes, and its filtered energy is 0 with ``MONITOR`` = 0 and 200 with ``MONITOR`` = 1.

::

    strip_sum[s] = sum over j of filtered(s, j)                     14 bits unsigned
    tower_sum    = sum over s of strip_sum[s]                       16 bits unsigned
    tower_time   = bin of the crystal with the largest filtered energy; among equal energies the lowest
                   channel number; 64 when every filtered energy is 0

Trigger word
~~~~~~~~~~~~

A trigger word has 96 bits and is sent as three beats on ``trigger_data``. ``trigger_valid`` is high in beat 0
alone, and beats 1 and 2 always follow in the next two cycles.

======  ==========  =========================================
Beat    Bits        Field
======  ==========  =========================================
0       13:0        strip_sum[0]
0       27:14       strip_sum[1]
0       31:28       spike flags of channels 0 to 3 (bit 28 = channel 0)
1       13:0        strip_sum[2]
1       27:14       strip_sum[3]
1       31:28       spike flags of channels 4 to 7
2       15:0        tower_sum
2       22:16       tower_time
2       23          bc0
2       31:24       spike flags of channels 8 to 15 (bit 24 = channel 8)
======  ==========  =========================================

``bc0`` is set in the word of a sample when ``bcr`` was high in that sample's strobe cycle or in one of the two
cycles before it. With the strobe in cycle 0 of a crossing, a ``bcr`` pulse in cycle 0 marks that crossing's
sample, and a pulse in cycle 1 or 2 marks the next crossing's sample. Between words (no sample accepted) the
block drives ``trigger_data`` and ``trigger_valid`` low.

Pipeline
--------

A crossing's sample is on ``sample_data`` with ``sample_strobe`` high in cycle 0. The strobe must come every
third cycle once samples flow. Each strip counts slots from its own registered strobe, so slot 0 of the
crossing of the sample strobed in cycle 0 is cycle 2. Strobes may pause for whole crossings, and the
slot count runs on meanwhile. A strobe that arrives out of step (not a multiple of three cycles after the
previous one) restarts the count. That is a fault of the sample source: the phase bins carry it from fit to
fit, so the words after it are not specified until the next core reset.

Slot schedule
~~~~~~~~~~~~~

A fit has 8 products, so a strip has 32 products a crossing for 3 x ``N_MUL`` product places. The products are
taken in the order channel 0, channel 3, channel 1, channel 2, each channel in weight order 0 to 7. Every channel
falls in at most two consecutive slots of one crossing, and the two channels of a bank never both need their
weights in one slot, because a bank has one weight data register. The schedule is:

======  ============================  ============================  ============================
N_MUL   Slot 0                        Slot 1                        Slot 2
======  ============================  ============================  ============================
11      ch0 (8), ch3 (3)              ch3 (5), ch1 (6)              ch1 (2), ch2 (8)
12      ch0 (8), ch3 (4)              ch3 (4), ch1 (8)              ch2 (8)
13      ch0 (8), ch3 (5)              ch3 (3), ch1 (8)              ch2 (8)
14      ch0 (8), ch3 (6)              ch3 (2), ch1 (8)              ch2 (8)
15      ch0 (8), ch3 (7)              ch3 (1), ch1 (8)              ch2 (8)
16      ch0 (8), ch3 (8)              ch1 (8), ch2 (8)              none
======  ============================  ============================  ============================

At 11, 12 and 16 this is the plain packing of the product order, ``N_MUL`` products a slot. At 13 to 15 the
plain packing would put channels 3 and 2 of bank B in slot 1 together, so channel 2 keeps slot 2 and some
multipliers stay idle in slots 1 and 2.

Products are added in carry-save form. A channel's amplitude and time sums are registered in carry-save form at
the end of its last product slot. The carry-propagate add follows in the next cycle, together with the energy
clip, the threshold compare and the first phase step. The second phase step takes one more cycle and loads the
channel's phase register.

Weight loop
~~~~~~~~~~~

A channel's read address goes to its bank's pins two slots before its first product slot. The macro captures
the address at the end of that slot, and the read data is registered at the macro pins at the end of the next
one. The data register then feeds the multiplier operands directly. With the first product slot f and the
last slot l of a channel, and the phase register loading at the end of cycle P:

=======================  ================================================
Cycle                    Stage
=======================  ================================================
P to P+1                 address multiplexer to the SRAM pins
P+1 to P+2               SRAM access; read data registered at the pins
P+2 to P+3               products of slot f, carry-save
P+3 to P+4               products of slot l; carry-save sums registered
P+4 to P+5               carry-propagate add, energy, normalisation
P+5 to P+6               reciprocal table, multiply, bin; phase register
=======================  ================================================

The loop of a two-slot channel is six cycles, the requirement's limit, with no cycle to spare. A one-slot
channel finishes a cycle early, and its phase register waits a cycle for the address slot. The fit of the
sample strobed at crossing n therefore chooses the weights of the fit at crossing n+2, at every ``N_MUL`` of
the allowed range.

With 12 multipliers, bank A presents channel 0's address in slot 1 and channel 1's in slot 2, and bank B
channel 3's in slot 1 and channel 2's in slot 0. A read in slot 1 or 2 serves the next crossing's fit, a read
in slot 0 the same crossing's. Bank A's spare slot is 0 and bank B's is 2. The same holds at 11 and at 13 to 15.
At 16 both banks read in slots 1 and 2 and keep slot 0 spare. The weight data register of a bank
loads only in the cycle after a read, so a channel whose products span two slots keeps its weights for both.

A bank writes only in its spare slot. A coefficient write from the ring waits for it and writes the whole
64-bit word to both macros in that cycle. A read in a later cycle sees the new word and a read in an earlier
one the old word, and the two never meet in one cycle.

The bin in the address is the one in the channel's phase register at the read. With regular strobes that is
the bin of the fit two crossings earlier. After a pause of one crossing or more, it is the bin of the
channel's previous fit. Before the first strobe after a reset the slot count has no relation to the samples
yet, so every read of a bank fetches the word of its channel whose products come first (channel 0 in bank A,
channel 3 in bank B). The first fits after a reset therefore use words {pair channel, 0, 64}, since the window
and the phase registers start at g = 0 and bin 64.

The gain bit in the address is that of the window's central sample at the time of the fit. For a read one
crossing ahead of the fit this is the second newest sample in the window at read time, and for a read in the
fit's own crossing the central one.

Latency
~~~~~~~

==========  ===================================================================
Cycle       Event (sample on the port in cycle 0)
==========  ===================================================================
1           strip input register
2           sample stage result in the window
2, 3, 4     slots 0, 1 and 2
5           channel 2's energy completed, clipped and compared
6           strip ``energy``, ``above_threshold`` and ``fit_valid``
7           top input register
8           neighbour sums; strip ``phase`` of all four channels
9           spike decision and threshold zeroing; top phase register
10          strip sums; largest energy and its bin within each strip
11          tower sum and tower time; framer register
12, 13, 14  beats 0, 1 and 2 on ``trigger_data``
==========  ===================================================================

Each row names the cycle in which the register holds its value. The latency from the cycle in which sample n is
on ``sample_data`` with its strobe to the cycle in which the last beat of word n is on ``trigger_data`` is 14
cycles, against the requirement's limit of 15. A new word starts every third cycle, so the block delivers one
word per crossing.

Clocks, resets and crossings
----------------------------

``core_clk`` (120 MHz) clocks the fit, the top logic and the core side of every ring node. ``ring_clk``
(10 MHz, asynchronous) clocks the ring and the ring side of every node. In scan shift both run at 25 MHz. Each
level has one tree per clock, entered from the level's clock pins.

Every reset is asserted asynchronously and released through a synchronizer of two flops on its own clock, at
each level. The top synchronizes ``core_rst_n`` and gives its synchronized reset to the strips' ``core_rst_n``
pins, so only the top's reset synchronizer, ``u_core_reset_sync``, sees the asynchronous release. Each strip synchronizes that reset again,
which costs two cycles and puts every strip on the same edge. Five synchronizers of the raw release would each
resolve on their own edge, since the release reaches strip 3 about 2.2 ns after the top, and a strip that left
reset a cycle late would take its first strobe a cycle after the others. The framer takes ``bcr`` from the
cycle of the strips' first strobe, cycle 4 after the release, through two more flops after its ``ready``.
``ring_rst_n`` goes raw to each strip, since no frame is accepted until 96 idle ring cycles have passed.
``test_mode`` bypasses the synchronizers. The registers whose outputs reach an SRAM pin through logic
(the slot counters, phase and gain registers, write staging, enables) have no asynchronous reset. They are
cleared on a clock edge by a core reset whose assertion also passes through two ``core_clk`` flops, so that a
reset never moves a macro pin between edges. In the top, that data-path reset comes from a second pair of
flops in ``u_core_reset_sync``, which takes the raw release as data and may resolve it on another edge than
the pair that releases the asynchronous reset. The two resets meet in the top node's transfer (below), whose
copy register the data-path reset clears: its pending flag is cleared by both, so a copy is marked only once
both have left reset. In the strips both pairs take the top's synchronized reset and leave reset on the same
edge.

Each configuration value crosses from ``ring_clk`` to ``core_clk`` by a four-phase request and acknowledge,
one transfer at a time per node, through ``tpg_sync`` synchronizers in both directions. The ring side's holding
register has no reset and loads only while request and acknowledge are both low. The core side copies it on
the first edge at which the synchronized request is high while it has no pending copy and no raised
acknowledge, so a copy that a core reset cleared before it was applied is made again after the reset. The
pending flag marks a word in the copy register, which the data-path reset clears, so that reset clears the
flag too: a request seen while only the asynchronous reset has been released is copied on the next edge,
with its word, and not taken as a copy of 0. A ring reset therefore cuts a transfer either before the core
has copied it or after, and a transfer completes whole or not at all. The core side's request synchronizer and
acknowledge have no reset: the ring side may already have seen the acknowledge when a core reset comes, and
clearing it then would let the core acknowledge the same request again, which would end the next transfer
early. Both follow the request, which the ring reset clears, within three core edges. The core side applies a value only at a
crossing boundary (see the interface document, section Configuration timing). The top node's transfer word is
10 bits: f in bits 7 to 0, the reload mark in bit 8 and ``MONITOR`` in bit 9, so one transfer carries f and
``MONITOR`` together. ECO 1 put ``MONITOR`` above the mark so that the release's registers keep their bit
positions and names. A core reset alone clears the core copies. A flag carried back through a synchronizer then makes every ring node send all its registers again.

Clock gates use ``tpg_clock_gate`` with its test enable on ``scan_en``. They serve the window, the weight data
registers, the phase registers and the configuration copies.

Clock trees
~~~~~~~~~~~

Each level's trees are built by the flow's clock tree stage from ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16``,
with a ``sg13g2_buf_16`` at the root, at most 8 sinks a leaf buffer and a skew target of 0.15 ns. The clock pins
have no input buffer, so each tree starts at its pin. Clock gates sit inside the trees, and the registers behind
them are counted with the others. At the top, each strip's clock pin is a sink that the tree reaches early by
the insertion delay of the strip's timing view, so that the strip's own tree brings its registers level with
the top's.

The figures below come from ``make clock-arrival`` on top_route7 / strip_route6, flow of commit 47590c8. It
reads each level's final database with the flow's extraction of the routed wires, one set of parasitics for all
three corners, in functional mode. Arrival is taken midway between the early and late arrival, so it leaves out
the 5% derate, and skew is the spread of that arrival over the level's own registers.

=====  ========  ===================================  ==============================  ======  =====
Level  Clock     Sinks                                Buffers                         Stages  Gates
=====  ========  ===================================  ==============================  ======  =====
strip  core_clk  1,433 registers, 4 SRAM clock pins   274 (37 x 16, 107 x 8,          7       23
                                                      111 x 4, 19 x 2)
strip  ring_clk  323 registers                        103 (20 x 16, 62 x 8, 18 x 4,   6       14
                                                      3 x 2)
top    core_clk  1,020 registers, 4 strip clock pins  185 (15 x 16, 25 x 8, 126 x 4,  11      2
                                                      19 x 2)
top    ring_clk  72 registers, 4 strip clock pins     31 (12 x 16, 7 x 8, 10 x 4,     11      3
                                                      2 x 2)
=====  ========  ===================================  ==============================  ======  =====

Buffers are counted by drive strength (37 x 16 is 37 of ``sg13g2_buf_16``). Stages are the buffers from the
level's clock pin to a register. In the strip, core_clk reaches the SRAM clock pins after 6 stages. At the top,
core_clk reaches every strip's clock pin after 5 stages and ring_clk after 6.

Arrival of the rising edge at each strip's clock pins, from the top's clock pins:

======================  =========  =========  =========
Pin                     Slow       Typical    Fast
======================  =========  =========  =========
``u_strip0/core_clk``   1.069 ns   0.713 ns   0.501 ns
``u_strip1/core_clk``   1.058 ns   0.704 ns   0.495 ns
``u_strip2/core_clk``   1.068 ns   0.723 ns   0.522 ns
``u_strip3/core_clk``   1.071 ns   0.736 ns   0.541 ns
``u_strip0/ring_clk``   1.230 ns   0.841 ns   0.615 ns
``u_strip1/ring_clk``   1.231 ns   0.842 ns   0.615 ns
``u_strip2/ring_clk``   1.134 ns   0.778 ns   0.575 ns
``u_strip3/ring_clk``   1.151 ns   0.799 ns   0.595 ns
======================  =========  =========  =========

Insertion delay (lowest to highest, mean in parentheses) and skew at each level's own registers:

================  ============================  ============================  ============================
Level, clock      Slow                          Typical                       Fast
================  ============================  ============================  ============================
top, core_clk     2.183-2.315 (2.241), 0.132    1.458-1.549 (1.496), 0.091    1.035-1.102 (1.062), 0.067
top, ring_clk     2.110-2.158 (2.140), 0.048    1.406-1.433 (1.421), 0.027    0.995-1.006 (1.000), 0.010
strip, core_clk   1.070-1.192 (1.141), 0.122    0.699-0.773 (0.740), 0.075    0.489-0.532 (0.510), 0.043
strip, ring_clk   0.996-1.038 (1.018), 0.041    0.639-0.671 (0.658), 0.032    0.431-0.456 (0.446), 0.026
================  ============================  ============================  ============================

All figures are in ns. The strip's SRAM clock pins see core_clk at 0.955 to 0.965 ns (slow), one stage and about
0.11 ns ahead of its earliest register. A strip register thus sees core_clk about 2.13 to 2.26 ns after the
top's pin at the slow corner, the sum of the two tables, against 2.18 to 2.32 ns at the top's own registers. The
sum is an estimate, because the strip's tree was timed with the input slew of its own constraints. Every skew
above is within the tree stage's target of 0.15 ns.

The sign-off measures these trees its own way and on an earlier layout. Its figures from signoff3 (top_route5 /
strip_route4, slow corner) are a clock latency of 2.34 ns and a skew of 0.250 ns at the top's registers, and
1.14 ns and 0.076 ns in the strip.

Port budgets
~~~~~~~~~~~~

The top's budgets are the requirement's: the sample bus arrives 3.3 ns and ``bcr`` 4.2 ns after the clock, the
trigger bus must leave 3.75 ns before the next edge, and the ring ports get half the ring period. The strip's
budgets follow from the top's wires. The sample path runs from the top's pin across the band to the strip's pin
and into the strip's input register in one cycle. Of the 8.333 ns, 3.3 ns lie outside the die and about 2.0 ns
in the top's buffered wire (about 0.45 mm across the band for the bits under their own strip), so the strip's
sample inputs are constrained at 5.3 ns, which leaves about 3.0 ns from the pin to the input register. The
strip's registered outputs get 5.0 ns outside, for the top's wire to its input register in the band under the
strip, and keep 3.3 ns for clock to output and the wire to the pin. The scan ports of a strip get half the core
period plus 2.0 ns, since the top's scan pins sit on its left edge up to 3.5 mm away.

Test
----

Full scan with clock gating: four chains in each strip and two at the top, stitched by location after global
placement. A chain that passes from one clock's flops to the other's goes through a lockup latch. No chain ends
on a synchronizer's first stage. In mode ``shift`` both ``scan_en`` and ``test_mode`` are 1. The SRAM enables
``A_MEN`` and ``A_WEN`` are held off while ``scan_en`` is high.

Memories
--------

Each bank is ``tpg_coef_bank``, two ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros at one address: ``u_lo`` holds
weights 0 to 3 (word bits 31 to 0) and ``u_hi`` weights 4 to 7. Two 512x32 macros were chosen over two 256x64
because one address reaches both halves with no bank select in the loop, and because the pair takes 159,440 um2
against 186,360 um2. The price is the slower access, 6.44 ns at the slow corner against 5.15 ns, which leaves
about 1.0 ns for the data register's wire and clock skew, so the data register stands at the macro pins.
``A_BM`` is all ones, ``A_DLY`` is tied to 1 and the BIST pins are tied inactive. The withdrawn 512x64 macro
appears in no list that the flow reads, and the build fails on any instance of it.

Floorplans
----------

At both levels the core keeps one row (3.78 um) from the die's lower and upper edges and one site (0.48 um)
from its left and right edges. The chip's wiring may run right up to the block, so no rail, via stack, well or
strap may reach past the outline. With a core that filled the die, the Metal1 rails of the edge rows lay half
outside it, the via stacks on those rails carried the TopMetal1 straps past it, and the end cells' wells reached
past the sides. The SRAMs and the strips keep the same row from the edges that they face.

Strip
~~~~~

The strip is a tall rectangle. Bank B stands in R0 one row below the top edge, its pins facing down. Bank A
stands in MX one row above the bottom edge (y = 3.78 um), its pins facing up, with its two macros apart by an
I/O gap of about 75 um through which all 150 signal pins reach the logic. The gap holds no cells. The logic
lies between the two macro rows, each bank's data registers along its pin edge and the multiplier array between
them. Signals route on Metal1 to Metal5. The grid has Metal1 rails, TopMetal1 straps over the whole strip, and
Metal5 straps across the SRAMs that cross their Metal4 supply pins. The strip's supply pins are on TopMetal1.

The strip's outline follows from its first synthesis at ``N_MUL`` = 13. The width is set by the two macros of a
row and the gap, and the height by the starting utilization of 53%, counted as cells and macros over the
outline:

==============================================  =================  =================
Quantity                                        Plan               Built
==============================================  =================  =================
SRAM area, 4 x 416.64 x 191.34 um               318,880 um2        318,880 um2
Standard-cell area at synthesis                 about 280,000 um2  233,140 um2
Outline at 53%, (cells + macros) / outline      about 1,130,000    1,041,550 um2
Width, 2 x 416.64 + 75 + margins                about 928 um       928.32 um
Height, outline area / width, whole rows        about 1,220 um     1,122.66 um
==============================================  =================  =================

The built width is 2 x 416.64 um of macros, the 75.00 um gap, 10.00 um at the left side and 10.04 um at the
right for the macros' halo and the grid. The outline was fixed before the core kept its margins, so the
utilization is counted over the outline. Over the core, 927.36 x 1,115.10 um (1,034,100 um2), the same cells
and macros start at 53.4% (floorplan of strip_route6). Placement, the clock tree and repair then add cells, so
the placed utilization is higher than the starting one.

Top
~~~

The four strips stand side by side in channel order, strip 0 at the left, one row below the top edge, with
plain channels of at most 40 um between them and no cells in the channels. Below them a band spans the die. It
carries the sample bus up to the strips and holds the top logic, with each strip's part of the spike filter and
its strip sum under that strip, and the tower sum and framer at the right end above the trigger pins. The ring
master and the top's reset synchronizers sit at the left end near their pins. The outline is 2.5:1. Signals
route up to TopMetal1, and TopMetal2 straps carry the chip's power from the left edge to the right edge and join
the strips' TopMetal1 pins. Their 40 um pitch is counted from the core's lower edge, not the die's.

The top's outline follows from the strips:

==============================================  =================  =================
Quantity                                        Plan               Built
==============================================  =================  =================
Width, 4 strips, 3 channels, 2 end regions      about 3,950 um     3,870.72 um
Channel between strips                          at most 40 um      11.04 um
End region at each side                         60 um              63.84 um left,
                                                                   60.48 um right
Height at 2.5:1                                 about 1,580 um     1,546.02 um
Band under the strips                           about 320 um       419.58 um
Top's own logic at synthesis                    about 10,000       13,938 cells
                                                cells (estimate)
==============================================  =================  =================

The strips stand on a grid of 9.12 um, which gives channels of 11.04 um. Strip 0 starts at the grid point
nearest 60 um (x = 63.84 um), and strip 3 ends 60.48 um from the right edge. The height is the width over 2.5,
rounded to whole rows, and the band takes what is left under the strips once they keep a row from the top edge
(1,546.02 - 3.78 - 1,122.66 = 419.58 um).

The top's own logic was first estimated at about 10,000 cells. The design needs 13,938 logic cells at
synthesis (top_route5, RTL of 6cc52fb), and this is the size we now plan with. Synthesis for top_route6 (layout
of commit f0f33d5) gave 13,874 and for top_route7 (flow of commit 47590c8) 14,017, from the same RTL and
script, reading the strip's later timing views. The extra
size comes mostly from the spike filter's 16 compares. Each crystal compares 256 times its neighbour sum with the
product of the 8-bit spike fraction and its 12-bit energy, so each compare holds an 8 x 12 multiplier, about 440
cells. A synthesis with the hierarchy kept (commit fde6577) put about 11,100 cells in the spike filter, about
7,000 of them in the compares and about 3,000 in the neighbour sums. top_route6's synthesis builds the 16
products as 24-bit sums of products of 4,245 um2 each, 67,926 um2 of its 178,344 um2 of cells. Nothing was
added to reach a size or taken out to meet the estimate, and the band holds the logic in the fixed outline.

The static IR-drop limit of 3% is shared as 2.0% in the strip and 1.0% at the top, since the drops add.

RTL freeze
----------

The RTL is frozen as of commit 6cc52fb, the last change to ``rtl/``, and the freeze was declared once the
strip's whole sign-off run on a layout of that RTL (signoff3) had passed its gate simulations, its RTL check and
its equivalence proof. From then on an RTL change needs a reason from a report, a review or a failing test,
and the change and its reason are recorded in ``runs/``.

The outline is fixed with the freeze:

=========  ======================  ==========================================================================
Level      Outline                 Derivation
=========  ======================  ==========================================================================
tpg_strip  928.32 x 1,122.66 um    width from two SRAMs, the 75 um gap and the side channels; height from
                                   233,141 um2 of cells and 318,880 um2 of SRAMs at 53% of the outline
                                   (52.97% as built)
tpg_top    3,870.72 x 1,546.02 um  four strips on a 9.12 um grid with 11.04 um channels and end regions of
                                   63.84 um (left) and 60.48 um (right); height at 2.5:1 in whole rows
                                   (ratio 2.504)
=========  ======================  ==========================================================================

Both floorplan scripts hold these figures. The strip's stops when a netlist's starting utilization in the
fixed outline leaves 52 to 54%, and the top's when the strips no longer give the fixed outline.

Releases
--------

==========  ==========================================================================================
Release     Content
==========  ==========================================================================================
1.0         the frozen RTL of commit 6cc52fb, laid out as strip_route6 and top_route7
1.1         release 1.0 with ECO 1: ``MONITOR`` (``SPIKE_FRACTION`` bit 8) in the top; the strip unchanged
==========  ==========================================================================================

ECO 1 leaves ``rtl/``, ``model/``, ``tb/``, the constraints and the flow as they are, so that the release 1.0
databases still rebuild from them. Its RTL, model and testbench changes are patches in ``eco/eco1/``, which the
build applies to a copy of the sources. The copy is synthesised with the release's script, and the ECO stage
then edits the routed top of release 1.0: it adds the new flops and their small cones from that netlist and
inserts the monitor gates where the compare result meets the zeroing, with every existing cell locked in place.
The ECO'd top is signed off as its own level, ``tpg_top_eco1``, against the patched copy.

In the RTL the change widens the top node's data, its shadow register, its transfer word and its core copy by
one bit each, and changes each crystal's zeroing from ``spike`` to ``spike and not MONITOR``. The strips, the
ring frame and every other register are unchanged.
