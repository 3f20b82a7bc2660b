019: Outline for twelve transaction entries
===========================================

With 12 transaction entries the partition placed in the old 350.2 x 240 um outline
(run 018) at 58.9% utilization, under the 60 to 64% band, and the die stayed 5.9
times as wide as high. Global routing of that placement overflowed by 468,423
tracks, with M6 at 101.5%.

Cause
-----

Run 018 gave 84,046 cells after the scan swap (14,567 um²), 109,758 placed cells
(16,396 um², 12.6% more) and 413 um² of taps. Sized at 62% with the 32,325 um² of
macros, the core needs 79,260 um². The old height of 240 um would give a partition
about 331 um wide and a die of 5.2 to 1.

The layer map of run 018 showed M6 over 120% above every pair of macros that stand
back to back, in both rows. There M6 is the only horizontal layer, and it carried
lanes 1, 2 and 3 as well as everything that joins one pair channel to the next. The
south row's read and write pins lay at the south edge, so the read buses of ways 4
to 7 ran the height of the row before they met any logic, and the strip under the
row was the second worst spot. The router put the tightest gcell at (240.5, 114.0) um,
in the fill buffer's corridor, at 342% of what detailed routing can fill, with 48% of
the die above 100% (tools/log_excerpts.rst).

The first station of each eastbound lane had been placed by the east edge, so that
the lane crossed the partition before its register.

Fix
---

``plan.py`` now picks the partition height for a die of 4.5 to 1 and derives the
width, the top logic and the die from it (doc/floorplan.rst). The south row is
flipped in y, so that the data pins of both rows face the band. The stations are
held by regions in the strip beside the pins of their input lane. The M5 straps
start 4.9 um inside the side edges, which freed 2,232 more M4 tracks for lane pins
(the stacked vias of the old first strap blocked half of them). Lanes 0 to 3 were
stacked about the middle of the band, and global routing reserved 0.40 of M2, 0.30
of M3 and 0.15 of M4 to M6.

=============================  ===============  ===============
figure                         018              019
=============================  ===============  ===============
partition (um)                 350.2 x 240.0    296.3 x 270.0
die aspect ratio               5.9              4.50
placed utilization             58.90%           63.23%
M2 usage                       52.6%            74.9%
M4 usage                       70.0%            65.6%
M6 usage                       101.5%           85.9%
overflow (tracks)              468,423          317,220
setup WNS (ps)                 -278             -322
=============================  ===============  ===============

M6 fell below capacity, but the band now carried all the through lanes and its
edges overflowed on M2, M4 and M6 alike. The higher M2 and M3 reserve moved the
overflow onto M2. Run 020 follows up both.

The 200 worst endpoints of run 019 were all in the lookup pipeline, 183 of them
``u_lookup/rsp_data`` from ``u_lookup/s4_second_way`` through 22 cells and 10
repeaters (-318 ps). The RTL changed between runs 018 and 019.
