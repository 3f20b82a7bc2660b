013: Partition congestion at placement
======================================

Global routing of the placed partition (``make bank-congestion``) shows that the
floorplan runs short of horizontal tracks. Over the two macro rows, which cover 70%
of the partition's height, the macros block M1 to M4, so M6 is the only horizontal
layer there. It carries the 2,172 lane wires that cross the partition, the logic
that joins the pair channels, and the grid's M6 straps. In run 012 its demand was
102% of its capacity, and half of the partition's area asked for more tracks than
detailed routing can fill.

===========  ==========================  ==========================
layer        012 demand / capacity       013 demand / capacity
===========  ==========================  ==========================
M2           58.5%                       56.8%
M3           67.7%                       66.8%
M4           74.8%                       73.4%
M5           63.3%                       64.1%
M6           102.0%                      100.0%
total        72.1%, overflow 387,570     71.5%, overflow 352,115
===========  ==========================  ==========================

Run 013 narrowed the M6 straps from 0.288 to 0.16 um at the same 5.4 um pitch.
The top's M7 straps feed them every 10.8 um, so no strap current runs further than
5.4 um, and the narrower strap costs little drop (not yet measured). The change gave
M6 6% more tracks, but 50% of the area stays above capacity. The worst spot moved
to the tag channel at (91, 98) um, where the two tag macros face each other with
1,042 pins across 14 um.

Run 014 widened the tag channel to 30 um.

The remaining shortage is not local. The plan puts 62% utilization, M1 to M6 and
about 2,900 lane pins into one partition, and with the synthesized bank at 98,000
to 105,000 cells (against 62,000 planned) the horizontal metal over the macro rows
is not enough. Ways out that were not tried: M7 for the partition's lanes, fewer
cells in the bank, or lanes over the middle band only with the macro rows moved
apart. Runs 012 and 013 also differ in the netlist (26,092 and 26,425 flops), since
the RTL changed between them.

Run 014 (26,480 flops) took the tag hot spot away. The total overflow stayed at
350,166, M6 at 99.7%, and the worst spot moved to the pin edge of a data macro at
(189, 6) um, so the shortage is the partition's and not the tags'.
