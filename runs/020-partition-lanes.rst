020: Lane slots and the capacity of the band
============================================

Run 019 left 317,220 tracks of overflow, most of it in two strips along the edges of
the middle band (86 to 112 um and 154 to 183 um), on M2, M4 and M6 at once. The nets
in the crowded gcells, traced through their repeaters to a named end, were:

=================================  ===========
nets                               share
=================================  ===========
lane crossings (station outputs)   39%
own lane (``wi_l0_``, ``wo_l0_``)  10%
data macro reads                   12%
data macro writes and addresses    3%
fill buffer                        4%
other logic                        27%
=================================  ===========

Cause
-----

All four lane slots sat in the band, so every lane crossed it, while M6 over the
macro rows ran at 40 to 70%. Inside the band the tags and the fill buffer leave only
the strips above and below them to M2 and M4, and those strips are also where the
data pins of both rows now arrive. A long horizontal wire over a macro row has M6
alone, and one in the band loses M2 and M4 wherever a band macro stands, so the
tightest vertical cut is where the back-to-back macros of the rows line up with a
tag or a fill macro. The layer map of run 024 puts those cuts at 93 to 104% of all
horizontal tracks::

    x (um)   M2 + M4 + M6 used / tracks
        56    6373 / 6824   93%   tag 1
       112    6974 / 6824  102%   tag 2
       168    9126 / 9334   98%   fill buffer
       210    9061 / 9008  101%   back-to-back macros, open band

Fix
---

Lanes 1 and 2 were centred 30 um outside the band, so that half of each slot lies
over a macro row, and lanes 0 and 3 20 um inside it. Each through lane then runs
between a row and the band, and the lanes use the rows' M6. M2 and M3 went back to
the stock reserve of 0.25; only M4 to M6 keep 0.15. Run 022 spaced the partition's
M6 straps 10.8 um apart, which added 6% to M6.

=====================  ==========  ==========  ==========  ==========
figure                 019         020         021         022
=====================  ==========  ==========  ==========  ==========
M2 usage               74.9%       56.7%       60.3%       58.6%
M4 usage               65.6%       61.5%       65.5%       62.7%
M6 usage               85.9%       80.1%       87.9%       83.0%
overflow (tracks)      317,220     144,796     229,065     162,720
setup WNS (ps)         -322        -324        -255        -227
=====================  ==========  ==========  ==========  ==========

Run 021 moved lanes 1 and 2 to the middle of the rows and lanes 0 and 3 to the
middle of the band: the rows' M6 went to 88%, so it was taken back. Two moves of
the fill buffer were also taken back: over the pair channels with two macros
stacked (run 024, 159,172 tracks, with the worst spot over the stack) and 20 um
under the north row (run 027, 176,486 tracks).

What remains
------------

The RTL changed between every pair of these runs, and floorplans that differ only in
the details above overflowed by 145,000 to 210,000 tracks (runs 020, 022, 024, 026
and 031).
About 55% of the gcells remain above what detailed routing can fill, so the
partition does not route at placement. The wires, 3.6 m of them in 79,000 um² of
core, fill 65 to 69% of all derated tracks, and a third of the horizontal demand
at any cut is the 2,172 through lanes and the own lane. Ways out that were not tried:
a taller partition with a lower die aspect ratio, fewer lane bits, or a lower
utilization. Detailed routing, which decides whether the 0.15 reserve of M4 to M6
holds, was not run.

Worst endpoints of run 022 (top rows of 22 groups)::

    u_table/table_match                            17  -227  wi_l0_cmd -> u_table/table_match      8 + 10
    eo_l0_data                                     71  -224  u_east0/out_data -> eo_l0_data         0 + 8
    u_directory/g_macro[*].u_sram/u_macro/addr_in  26  -223  wi_l0_cmd -> .../addr_in               7 + 12
