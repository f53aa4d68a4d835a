First synthesis and the choice of N_MUL
=======================================

The strip was synthesized at every allowed multiplier count with the project's synthesis script (slow corner,
registers kept, clock gates kept), from the RTL of commit 96259b5 with only ``N_MUL`` changed in a copy of the
package. Logic cells leave out buffers and tie cells. Slack is the synthesis tool's own estimate with ideal
clocks and fan-out wires, before any repair, so it only ranks the counts.

=====  ===========  =======  ==========  ===============  ======================
N_MUL  Logic cells  Buffers  Registers   Cell area (um2)  Worst slack, estimate
=====  ===========  =======  ==========  ===============  ======================
11     15,797       413      1,745       224,280          -0.36 ns
12     16,081       382      1,757       227,368          -0.76 ns
13     16,617       446      1,756       232,861          -0.63 ns
14     17,480       436      1,757       241,093          -0.80 ns
15     17,710       589      1,757       245,907          -0.91 ns
16     18,146       571      1,768       249,701          -0.68 ns
=====  ===========  =======  ==========  ===============  ======================

The planned size is about 17,000 cells a strip. N_MUL = 13 comes nearest (16,617 logic cells, 17,065 with buffers
and ties), so the package now sets 13 in place of the planned 12. At 13 the schedule is that of 12 with one more
multiplier in slot 0 for channel 3, and channel 2 keeps slot 2 alone (specification, section Slot schedule), so
the weight loop and the banks' read and spare slots are unchanged.

The strip's configuration node (about 1,300 cells) is included in every row.

How the counts were made: a copy of ``rtl/`` per value under the build folder, the package's ``N_MUL`` edited
there, and ``tools/synth.tcl`` run on ``tpg_strip`` with ``constraints/tpg_strip.func.sdc``. Nothing of that copy
is kept.

The top
-------

The top's own logic, with the strips as hardened blocks read from their placed views, came to 13,927 logic cells
(379 buffers, 2 ties, 1,092 registers, 178,352 um2) from ``make synth-top`` at commit fde6577, against the plan's
estimate of about 10,000. A synthesis of the top with its hierarchy kept put about 11,100 cells in the spike
filter: each of the 16 crystals compares 256 times its neighbour sum with the product of the 8-bit fraction and
its 12-bit energy, which is about 440 cells a crystal, and the neighbour sums take about 3,000 more. The adder
tree took about 2,200, the framer about 220 and the ring master and the top's node about 350. The count is well
inside the sign-off's bound of 1.5 times the locked 20,000.
