006: Top logic width and spine channel blockages
================================================

The first top netlist (run 005) held 49,567 cells, 17,315 of them flops, which is
9,817 um² after the scan swap and the tie cells. The plan's 52 um of top logic
holds about 10,000 um² of rows, so global placement spread the logic along the
spine channel and the north margin::

    cells in the top logic region      39,575
    cells in the spine channel         23,157
    cells in the north margin           3,760

Paths then ran the length of the die. The worst internal one, from the writeback
buffer's victim bank select to its line registers, took 1,848 ps through 40 buffers.

Fix
---

The top logic is 71.6 um wide, for 70% density with the partition's placement
growth (doc/floorplan.rst), and soft blockages keep global placement out of the
spine channel and the north margin more than 10 um east of the top logic. Tree and
repair buffers may still use those rows.

============================================  ===========  ===========
figure                                        005          006
============================================  ===========  ===========
top logic width (um)                          52           71.6
cells outside the top logic region            26,917       9,550
setup TNS (ns)                                -5,766       -1,962
setup WNS (ps)                                -1,253       -4,346
============================================  ===========  ===========

Run 005 used the port stub's abstract, and run 006 the real partition's. The worse
WNS of run 006 comes from the lanes between partitions (run 008).
