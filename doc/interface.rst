Waiheke-TPG interface
=====================

This document gives what is seen at the ports and registers of ``tpg_top``: the port list, the sample and
trigger buses, the configuration ring, its registers, the resets, and the outcome wherever two requests can meet
on one address or resource. The arithmetic of the fit and the trigger word layout are in *Waiheke-TPG
specification*, sections Number formats and Trigger word. The testbench is written from these two documents.

Cycles are ``core_clk`` cycles unless a ring cycle is named. Inputs are sampled on the rising edge of their
clock, and outputs change after it.

Top ports
---------

==================  ====  =====  ===========  =====================================================
Port                Dir   Width  Clock        Meaning
==================  ====  =====  ===========  =====================================================
``core_clk``        in    1                   core clock, 120 MHz (25 MHz in scan shift)
``ring_clk``        in    1                   ring clock, 10 MHz, asynchronous to ``core_clk``
``core_rst_n``      in    1      async        core reset, active low
``ring_rst_n``      in    1      async        ring reset, active low
``sample_data``     in    208    core_clk     channel c: ADC code in bits 13c+11 to 13c, gain bit in 13c+12
``sample_strobe``   in    1      core_clk     high for one cycle a crossing, with the new samples
``bcr``             in    1      core_clk     bunch-crossing reset: one-cycle pulse that marks crossing zero
``trigger_data``    out   32     core_clk     trigger word beats
``trigger_valid``   out   1      core_clk     high in beat 0 of each word
``ring_in``         in    1      ring_clk     configuration frames from the ring's host
``ring_out``        out   1      ring_clk     frames back to the host, with read data and status
``scan_en``         in    1      static       scan shift enable
``test_mode``       in    1      static       test mode: reset synchronizers bypassed
``scan_in``         in    18     core_clk     scan chain inputs (index 4s+k: strip s chain k; 16, 17: top)
``scan_out``        out   18     core_clk     scan chain outputs, same order
==================  ====  =====  ===========  =====================================================

The gain bit is 1 for low gain. In functional operation ``scan_en`` and ``test_mode`` are 0.

Strip ports
-----------

The strip ``tpg_strip`` is a hardened partition placed four times. Its ports are seen only inside the block and
are listed for integration of the partition.

=====================  ====  =====  ==============================================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ==============================================================
``core_clk``           in    1
``ring_clk``           in    1
``core_rst_n``         in    1      the top's synchronized core reset; the strip synchronizes it again
``ring_rst_n``         in    1      raw ring reset; the strip synchronizes its own
``sample_data``        in    52     the strip's four channels, channel j in bits 13j+12 to 13j
``sample_strobe``      in    1
``energy``             out   48     channel j's energy E in bits 12j+11 to 12j, registered
``above_threshold``    out   4      bit j: E of channel j is above its threshold, registered
``phase``              out   28     channel j's phase bin in bits 7j+6 to 7j, registered
``fit_valid``          out   1      high for one cycle when ``energy`` holds a new crossing
``ring_in``            in    1      ring, from the previous node
``ring_out``           out   1      ring, to the next node, registered on ``ring_clk``
``scan_en``            in    1
``test_mode``          in    1
``scan_in``            in    4      the strip's four chains
``scan_out``           out   4
=====================  ====  =====  ==============================================================

``energy``, ``above_threshold`` and ``fit_valid`` of crossing n are held in cycle 6 after the sample's strobe,
and ``phase`` of the same fits in cycle 8. Between fits the outputs keep their last values and ``fit_valid`` is
low.

Sample bus
----------

``sample_strobe`` is high in exactly one cycle of every crossing, and the samples of all 16 channels are on
``sample_data`` in that cycle. Once samples flow, the strobe must come every third cycle. Each strobed sample
gives one trigger word. The first 14 cycles after the first strobe that follows a reset give no word yet, and
the words of the first four crossings come from partly filled windows (positions that have not been loaded yet
hold x = 0).

If the strobe pauses for whole crossings, no words are sent meanwhile, and the next fit of a channel takes its
weights with the bin of that channel's previous fit. If it comes out of step (not a multiple of three cycles
after the previous one), the strips restart their slot count from it. That is a fault of the sample source,
and the words after it are not specified until the next core reset.

Trigger bus
-----------

Word n leaves on ``trigger_data`` in cycles 12, 13 and 14 after sample n's strobe, as beats 0, 1 and 2.
``trigger_valid`` is high in beat 0 only. A receiver finds the start of each word by ``trigger_valid`` and takes
the two following cycles as beats 1 and 2, so that a receiver that leaves its own reset late still frames the
words correctly. In every cycle that carries no beat, ``trigger_data`` and ``trigger_valid`` are 0.

Configuration ring
------------------

The ring is a serial daisy chain on ``ring_clk``. Frames from the host enter on ``ring_in``, pass the ring
master, then the top's node and the nodes of strips 0, 1, 2 and 3 in that order, and return through the master
to ``ring_out``. Nodes are addressed by their position in the chain, so that the four strips stay identical.

Frame
~~~~~

The line is 0 when idle. A frame is 85 bits long, and each field is sent least significant bit first:

=======  ======  ===========================================================================
Bits     Field   Meaning
=======  ======  ===========================================================================
1        start   always 1
4        hop     position of the target node: 0 the top's node, 1 to 4 strips 0 to 3
2        op      1 write, 2 read, 0 and 3 no operation
12       addr    register address within the node
64       data    write data; on the way back the read data for a read
2        status  bit 0 ``taken``, bit 1 ``busy``; sent as 0 by the host
=======  ======  ===========================================================================

Consecutive frames need at least one idle bit between them. Each node decrements the hop field by one as the
frame passes, and the node that receives a hop of 0 is the target. A frame therefore returns with its hop
decreased by five (modulo 16), and a frame with a hop of 5 or more reaches no node. A node that is not the target
passes every other field unchanged.

A frame leaves on ``ring_out`` exactly 7 ring cycles after it entered on ``ring_in``: one each for the master's
input and output registers and one for each of the five nodes.

The target of a write sets ``taken`` if it carried out the write, and sets ``busy`` instead if it refused it
because its transfer to the core side is still open or it is re-sending its registers (see Reload). A refused
write changes nothing, and the host sends it again. The target of a read replaces the data field with the
register's value, zero-extended, and sets ``taken``. An address that the node does not have gives ``taken`` = 0
and ``busy`` = 0, changes nothing, and reads as 0.

After a ring reset the master forwards nothing until ``ring_in`` has been 0 for 96 consecutive ring cycles. A
frame that starts earlier is dropped whole: the master ignores the 85 ring cycles from its start bit, whatever
they hold, and counts idle cycles again from the next one. In normal
operation one frame every 86 ring cycles, back to back, is accepted by every node, because a transfer to the
core side ends in at most 8 ring cycles.

Registers
~~~~~~~~~

Every node has a status register. The ring side of each node holds a shadow copy of every configuration value,
which reads return, and the core side holds the copy that the logic uses.

Top node (hop 0):

========  ==================  ======  =====  ======================================================
Address   Register            Access  Reset  Bits
========  ==================  ======  =====  ======================================================
0x000     STATUS              R/W1C   0      see below
0x001     SPIKE_FRACTION      R/W     0      7:0 f; a spike when 256 x neighbour sum < f x energy
                                             8 MONITOR (release 1.1): flag spikes, keep their energy
========  ==================  ======  =====  ======================================================

``MONITOR`` is in release 1.1 only, which adds it to release 1.0 as ECO 1. With ``MONITOR`` = 0 the trigger
words are those of release 1.0, bit for bit. With ``MONITOR`` = 1 the spike flags in the word are unchanged,
but a flagged crystal keeps its energy: it enters its strip sum, the tower sum and the choice of tower time as if it
were no spike (see the specification, section Spike filter and sums). This lets the flag rate be compared with
the real spike rate while the fraction is being set on a running detector.

A write keeps as many low bits of the data field as its register has and drops the rest. For
``SPIKE_FRACTION`` that is bits 8 to 0 in release 1.1, so bits 63 to 9 are dropped, and a read returns bit 8
with f. Release 1.0 kept bits 7 to 0 only. A host that writes ones above bit 7 (for example
0xFFFF_FFFF_FFFF_FF5A) therefore turns the monitor on in release 1.1, and reads back 0x15A.

Strip nodes (hop 1 to 4, strip s = hop - 1):

================  ==================  ======  =====  ==============================================
Address           Register            Access  Reset  Bits
================  ==================  ======  =====  ==============================================
0x000             STATUS              R/W1C   0      see below
0x010 + 2j + g    PEDESTAL[j][g]      R/W     0      11:0, channel j of the strip, gain g
0x020 + j         THRESHOLD[j]        R/W     0      11:0, channel j of the strip
0x800 + 512b + w  COEFFICIENT[b][w]   W       none   63:0, bank b (0 = A, 1 = B), word w
================  ==================  ======  =====  ==============================================

A coefficient word is written to the SRAM and is not readable over the ring. A read of a coefficient address
gives ``taken`` = 0 and data 0. The word address w is {pair channel, gain, phase bin} as in the specification's
section Weight address. Bank A holds the strip's channels 0 and 1, bank B channels 2 and 3. The SRAM content is
undefined at power-up, and no reset changes it.

STATUS bits (every node):

=====  ==================  ======  ===============================================================
Bit    Name                Access  Meaning
=====  ==================  ======  ===============================================================
0      CORE_RESET_SEEN     R/W1C   set when the node starts a reload after a core reset; sticky
1      RELOAD_BUSY         R       the node is re-sending its registers to the core side
2      TRANSFER_OPEN       R       a transfer to the core side is in progress
=====  ==================  ======  ===============================================================

Writing 1 to bit 0 clears it; the other bits ignore writes. A write to STATUS is always taken.

Transfers to the core side
~~~~~~~~~~~~~~~~~~~~~~~~~~

A taken write updates the shadow register (except for a coefficient) and opens a transfer: the node loads its
holding register with the address and data, and raises its request. The core side copies the holding register
on the first edge, outside a core reset, at which its synchronized request is high and it has neither a copy
waiting to be applied nor a raised acknowledge. It applies the value at its boundary (below) and raises its
acknowledge. The ring side then drops the request, the core side drops the acknowledge, and the transfer ends
when the ring side sees the acknowledge low. One transfer is open at a time in each node. With two-flop
synchronizers in both directions a transfer takes at least 4 ring cycles, and every transfer makes this whole
round trip, also across a core reset (Core reset alone).

Configuration timing
~~~~~~~~~~~~~~~~~~~~

A value applies from a boundary on. The core copy changes on the edge that ends the boundary cycle, so every
fit and word uses either the old value or the new one, never a mix.

=================  =========================================  ========================================
Register           Core copy changes                          First user of the new value
=================  =========================================  ========================================
PEDESTAL           at the end of slot 2                       the next sample accepted after that edge
THRESHOLD          at the end of slot 0                       the fit of the crossing after that slot
SPIKE_FRACTION     when the top input register takes a fit,   the next word after that edge
(f and MONITOR)    or every third cycle while no fit arrives
COEFFICIENT        in the bank's next spare slot              every read of that word after the slot
=================  =========================================  ========================================

The slot count of each strip runs on when no samples arrive, so a configuration write also takes effect before
samples flow. While samples flow, the end of slot 2 is the edge on which the window loads.

f and ``MONITOR`` are written by one frame and reach the core side in one transfer, so a word uses the f and
``MONITOR`` of one write, and the first word that uses a write's ``MONITOR`` is the first that uses its f.

From the ring edge that samples the last data bit of a write frame at the target to the edge at which the core
copy changes, at most 2 ring cycles pass. The testbench may therefore see the switch at any crossing boundary in
that window, but at exactly one of them, and never a word that mixes the two values.

Reload after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the core copies (pedestals, thresholds, the spike fraction and ``MONITOR`` become 0)
and sets a flag in each node's core side. The flag crosses to the ring side through a synchronizer. The ring
side then sets CORE_RESET_SEEN and RELOAD_BUSY, waits for any open transfer to end, and sends its shadow
registers to the core side one by one, in address order, ``SPIKE_FRACTION`` with its bit 8. RELOAD_BUSY falls
when the last one has been acknowledged. The node starts its reload, and sets both bits, within 4 ring cycles of
the assertion of ``core_rst_n``, even while the reset is still held, or else when the reload under way ends. The
first transfer of a reload clears the flag, so a core reset that comes during a reload starts another one after
it. A reload completes within 120 ring cycles after the core reset ends, or within 150 when that reset came
during another reload. While it runs, the words use the core copies as far as they have been sent.

Resets
------

Both resets are asserted asynchronously and released through synchronizers on their own clock. The top
synchronizes ``core_rst_n`` and passes its synchronized reset to the four strips, which synchronize it again,
so every strip leaves the core reset on the same edge, two ``core_clk`` edges after the top. Each strip
synchronizes ``ring_rst_n`` itself. In ``test_mode`` every synchronizer is bypassed.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` low clears the fit and top pipelines, the windows (x = 0, g = 0), the phase registers (bin 64),
the slot counters, the pending bc0 mark and the core copies. ``trigger_data`` and ``trigger_valid`` go to 0 and
stay there until a word from a sample accepted after the reset is sent. The SRAM contents, the ring, and every
ring-side register keep their values. A transfer that was open completes after the reset ends: if the core side
had not acknowledged it, it copies and applies it again, and an acknowledge that it had given stays until the
ring side drops the request. A coefficient write is then written once the core runs. Each node then reloads its
registers, as above.

The registers whose outputs reach an SRAM pin are cleared on a clock edge, two cycles after the reset is
asserted. No SRAM write starts in the reset.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` low clears the ring side of every node and the master: the shadow registers and STATUS take their
reset values, frames in flight are lost, and ``ring_out`` is 0. The core copies, the SRAM contents and the fit
keep running unchanged. A transfer that was open when the reset came either completes whole or not at all,
because the holding register has no reset and the core side copies it only on its synchronized request. After a
ring reset alone the shadow registers read their reset values, while the core keeps the values last
transferred until each register is written again.

Minimum lengths and the first access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ======================================  ===============================================
Reset             Minimum low time                        First access after the reset ends
================  ======================================  ===============================================
``core_rst_n``    4 core_clk cycles                       a strobe or ``bcr`` in cycle 4 after the rising
                                                          edge of ``core_rst_n`` is accepted; in cycles 0
                                                          to 3 it is ignored
``ring_rst_n``    3 ring_clk cycles, with core_clk        a frame whose start bit follows 96 idle ring
                  running                                 cycles after the rising edge is accepted
================  ======================================  ===============================================

Cycle 0 is the cycle that begins with the first ``core_clk`` edge at which ``core_rst_n`` is high. Ring cycle 0
is likewise the one that begins with the first ``ring_clk`` edge at which ``ring_rst_n`` is high, and a start bit
in ring cycle 96 or later is accepted. The three ring cycles let the core side finish a transfer that the ring
reset cut, so that a new transfer after the reset cannot meet the old acknowledge. Both resets together need both
lengths. Edges are those of ``core_clk`` as it reaches the block's registers, to which every port budget
refers (the integration notes give the insertion delay), and the top's synchronizer is clocked within 0.1 ns of
that mean arrival. A release within the port's budget, up to 4.17 ns after an edge, is therefore taken on the
next edge, and a synchronizer that resolves late can move the first accepted cycle by one. In ``test_mode``,
where every synchronizer is bypassed, a strobe or ``bcr`` is accepted from cycle 0 on.

Where requests meet
-------------------

=============================================  ================================================================
Case                                           Outcome
=============================================  ================================================================
coefficient write and a read of the same word  never in one cycle: writes use the spare slot. A read after the
                                               write slot returns the new word, an earlier one the old word
ring write and a fit that uses the value       the fit uses the old or the new value whole (Configuration
                                               timing); which crossing is first is free within the window
``bcr`` and ``sample_strobe``                  ``bcr`` in the strobe cycle marks that sample, in the first or
                                               second cycle after a strobe it marks the next sample. Two pulses
                                               that mark the same sample mark it once
write to a node whose transfer is open         refused with ``busy``; the host sends it again
write during a reload                          refused with ``busy``
read of a register during its transfer         returns the new (shadow) value
two writes to one register, one after another  applied in frame order
both resets together                           everything that either reset clears is cleared; after the release
                                               every node reloads (its reset values) and sets CORE_RESET_SEEN
write of 1 to CORE_RESET_SEEN in the ring      the start wins, and the bit stays set
cycle in which a reload starts
core reset during an open transfer             the transfer completes after the reset (Core reset alone)
ring reset during an open transfer             the transfer completes whole or not at all
frame in the first 96 ring cycles after a      dropped whole (Configuration ring)
ring reset
strobe or ``bcr`` during a core reset          ignored
=============================================  ================================================================
