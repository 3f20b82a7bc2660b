150: Band macros against the north row
======================================

Runs 150 to 157 change the partition's floorplan to bring down the overflow of global
routing after the clock tree (``make bank-grt``), which was 179,966 tracks in run 095.
All ran on 4 threads with the RTL and SDC of run 094, the layer reserves of
``flow/scripts/global_route_layers.tcl`` (25% of M2 and M3, 15% of M4 to M6) and signals
on M2 to M6. Each was judged at global routing and read on its congestion map. No run
reached detailed routing.

Cause
-----

A horizontal wire must cross every vertical cut of the partition, so the cut with the
fewest tracks limits the crossing. The table gives the tracks of one cut after the
reserves, from the layer pitches (M2 0.036 um less one rail in 15 tracks, M4 0.048 um,
M6 0.064 um less the M6 straps) and the macro obstructions. The 256x128 and 64x256
macros block M1 to M4 over their whole outline, and the 128x64 register files block M1
to M3 and nearly all of M4, so over any macro M6 is the only horizontal layer.

================================  ===========
cut through                       tracks
================================  ===========
open band and both rows           6,998
band at a fill macro              5,750
band at a tag                     5,260
================================  ===========

The guides of run 095 fill these cuts in the east half. Summed over M2, M4 and M6, the
cuts at x = 185, 215 and 235 um carry 7,383, 7,331 and 7,249 tracks, of which the band
takes 4,700 to 4,800 and the south row 1,400 to 1,550 on M6 alone (1,069 tracks). A
bounding-box estimate of the nets puts the least demand at x = 185 um at 6,557 tracks,
so the east half is short of room even without detours. The way buses make most of it.
The sequencer, which moves every fill and every data beat between the fill buffer and
the 16 data macros, was placed beside the fill buffer at x = 200 to 250 um, and about
2,750 bus wires of the data macros crossed x = 185 um to reach it. The lane crossings add
about 2,170 wires at every cut.

Probes
------

Run 150 moved the fill buffer 26 um west toward the tags, swapped the slots of lanes 2
and 3 and widened every slot to 40 um. The overflow did not move (179,200), and placed
setup fell to -257 ps, with the lookup's paths out of the write buffer among the worst.

Run 151 put the fill buffer back and the lanes in y order (0 over the south row, then 1,
2 and 3), so that each lane steps one slot where it is rotated. The vertical overflow
over the south row of ways 6 and 7, which came from the step of lane 2 from the north
row to lane 1 over the south row, mostly went (M3 and M5 18,390 and 14,428 against 23,936
and 21,823). The horizontal overflow stayed, and the own lane over the south row moved
the lookup away from its inputs (-224 ps, ``u_lookup/s3`` paths at -210 ps). The lane
slots of run 094 were therefore kept.

Run 152 placed the floorplan of run 094 again on 4 threads and gave the same figures
as on 6 (-136.3 ps, -150.7 ns, 115,582 cells), so the runs below compare with it.

Run 153 stood the fill pairs against the north row, each centred under the pair
channel of way 2 or way 3, so that M2 and M4 run unbroken below them where the buses
of the south row rise. The overflow fell to 122,291 and M6 to 81.5%. The map showed what
was left over the fill macros, in the band below them and in the two strips that the
tags leave above and below them.

Run 154 stood the tags against the north row as well. M2 and M4 then run along the
lower 41 um of the band from edge to edge, broken by no macro. The overflow fell to
85,322, with M6 at 77.7%, and placement needed 6,000 fewer repair cells. The map shows
what is left in three places: over and below the west fill pair (x = 184 to 216 um),
in the corridor below the tags, and at the lane pin columns of the west edge. The east
fill pair, under the channel of way 3, is clear. In the guides the cut at x = 185 um
(the west fill pair) now carries 6,914 tracks against 5,750, and the cuts east of the
fill buffer 3,174 and 2,324 against 8,126 and 4,589 in run 095::

    [INFO GRT-9011] Tightest area (207.5, 150.5) (209.8, 152.8) um: 219% of what detailed routing can fill; 52.8% of the die is above 100%.

Run 155 moved the west fill pair east, 4.6 um beside the east pair, to leave the band
clear over way 2. The sequencer followed the fill buffer, and the overflow rose to
126,190, gathered below the two pairs. Run 156 put the west pair just east of the tags
instead, 4.3 um from them, to spread the sequencer between the pairs. The overflow rose
to 104,232, M6 to 85.7%, and placed TNS fell to -174.2 ns. Both were taken back. Run 157
placed and routed the floorplan of run 154 again, so that the build folder holds it.

Run 157 gave the figures of run 154 to the track (85,322, placed setup -133.5 ps and
-117.6 ns). ``make bank-check`` passes on its placement, with utilization at 61.74%,
every lane pin level with its partner and every station register in its strip.

Cause of what is left
---------------------

The floorplan of run 154 is kept. Its overflow stands where the cuts are still too
small for the wires through them. At the west fill pair (x = 184 to 216 um) the cut
has 5,750 tracks for about 6,900, because the sequencer still sits beside it with the
buses of the west ways. Below the tags the corridor carries the own lane, the lanes of
slots 0 and 3 and the lookup logic's wires east past a cut of 5,260 tracks. At the west
edge the pin columns of the lane slots over the rows step from M4 to M6 inside the
13.5 um strip. Moving the fill buffer further does not help, since the sequencer follows
it (runs 150, 155 and 156). What is left needs fewer wires through these cuts: a
sequencer whose data path is split per way pair, so that the way buses meet it in the
pair channels, or the second horizontal layer of runs 090 to 092.

.. image:: ../doc/images/slc_bank_congestion_run154.png
   :width: 600

The map of run 154 draws horizontal overflow in red and vertical in blue, with the
macros in green and north up.

Results
-------

=====  ===================================================  ========  ========  =======  ========  =======
run    floorplan                                            WNS (ps)  TNS (ns)  cells    overflow  M6
=====  ===================================================  ========  ========  =======  ========  =======
095    run 094                                              -136.3    -150.7    115,582  179,966   87.2%
150    fill 26 um west, lanes 2 and 3 swapped, 40 um slots  -257.1    -239.7    115,541  179,200   86.7%
151    lanes in y order, 40 um slots                        -223.6    -195.8    116,351  169,223   87.5%
152    run 094 on 4 threads (placement only)                -136.3    -150.7    115,582
153    fill pairs against the north row                     -189.5    -138.9    113,815  122,291   81.5%
154    153 with the tags against the north row              -133.5    -117.6    109,507  85,322    77.7%
155    154 with the fill pairs side by side in the east     -117.5    -133.5    114,873  126,190   82.2%
156    154 with the west fill pair beside the tags          -134.8    -174.2    114,980  104,232   85.7%
157    run 154 again                                        -133.5    -117.6    109,507  85,322    77.7%
=====  ===================================================  ========  ========  =======  ========  =======

WNS, TNS and cells are those of placement (``make bank-place``) at SS. After the clock
tree the floorplan of run 154 reads as follows against run 094:

========================  ==========  ==========
figure                    run 094     run 154
========================  ==========  ==========
setup WNS at SS (ps)      -196.7      -209.9
setup TNS at SS (ns)      -314.5      -223.6
setup WNS at FF (ps)      -15.6       -39.1
hold WNS at SS / FF (ps)  1.4 / 0.9   6.8 / 1.0
hold buffers              14,648      17,546
cells                     131,347     127,009
========================  ==========  ==========

Not checked
-----------

Global routing still overflows, so detailed routing, fill, GDS, routed timing and the
views were not run. After the clock tree the fast corner reads 23.5 ps worse at the
worst endpoint than in run 094 and hold repair adds 2,898 more buffers, which were not
traced. The M6 straps were left as they are, because they take about 4% of the M6
tracks, and the drop of the grid was not measured. The aspect of the partition was not
changed (doc/floorplan.rst gives the reason). The lane slots and the station regions
are those of run 094.
