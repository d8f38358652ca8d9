.. ==========================================================================
.. r01_slice_sizing.rst
.. Slice synthesis and the rule count
.. ==========================================================================

======================================
r01 Slice synthesis and the rule count
======================================

The first synthesis of the whole slice (``flow/lib/synth.tcl``, ASAP7 LVT
at SS, ABC mapping at 909 ps) counted 27,415 cells at the planned 24
rules, against the estimate of 25,000. The rule count moves the slice most,
so the slice was synthesized again at 16, 17, 18 and 20 rules with nothing
else changed. The following table gives the counts.

==========  ===========  ==========
NUM_RULES   Cells        Area (um2)
==========  ===========  ==========
16          24,470       3,860
17          24,737       3,920
18          25,207       3,990
20          25,933       4,110
24          27,415       4,350
==========  ===========  ==========

Each rule costs about 370 cells (130 flops of active and shadow copies,
two 26-bit comparators and its share of the P2 multiplexer tree). 18 rules
give the count nearest 25,000, so ``NUM_RULES`` is 18. The address copies
for the comparators drop from four registers to three (one per six rules).

Sequential cells are 60% of the slice's cell area (8,160 flops, of which
2,340 hold the rules), which sets both the scan cost and the hold cost
after the clock tree (r04).
