Floorplan
=========

The die holds the top logic at its west end and the four copies of ``slc_bank`` in
a row to the east, all in R0, above a channel that carries the clock spine. Every
number below comes from ``flow/floorplan/plan.py``, which ``flow/floorplan/bank.py``
and ``flow/floorplan/top.py`` turn into the outline, macro, pin and blockage scripts
of each level (``make bank-floorplan``, ``make top-floorplan``). The scripts find
macros and ports by query, so a change of the RTL's instance names does not touch
them.

Grids
-----

Partition edges and macro corners are snapped to grids that keep pins on tracks at
both levels.

==================  =========  ==================================================
grid                step (um)  reason
==================  =========  ==================================================
rows                0.27       cell row height
sites               0.054      cell site width
partition origin    0.192      common multiple of the M4 to M7 pitches, so that a
                               partition's pins lie on the top's tracks
macro y             2.16       common multiple of the row height and the M4 pitch,
                               so that macro pins land on M4 tracks
macro x             0.432      common multiple of the site width and the M5 pitch
==================  =========  ==================================================

Partition outline
-----------------

The partition is 885 rows high (238.95 um of core inside a 0.54 um margin, 240.03 um
in all). Its width is set so that cells, taps and macros fill 62% of the core after
placement. The first synthesis of ``slc_bank`` gave the figures in the table, and the
growth at placement was measured on the first placement of that netlist (run 001).

=============================================  ===========
item                                           area (um²)
=============================================  ===========
cells after synthesis (96,665 cells)           14,738
scan flops over plain flops, 23,665 x 0.0729   1,725
taps and end caps                              370
repair at placement, 17% of synthesis          2,505
macros (20 + 2 + 4, from their LEF)            32,326
total                                          51,664
core at 62%                                    83,329
=============================================  ===========

That gives a core 348.7 um wide and a partition of 350.208 x 240.03 um, against
the 264 x 240 um that the plan estimated for 62,000 cells. The synthesized bank
holds 56% more cells than planned, so the partition is 33% wider.

Partition interior
------------------

The twenty 256x128 macros stand in a south row and a north row of ten, each row
flush with the core edge (2.16 um from the die edge). A row is five pairs. In each
pair the west macro is mirrored (MY), so that the pin edges of both face the pair's
logic channel. Neighbouring pairs stand back to back, because the macros have no
pins on their other edge.

=====================  ========================================  ===========
region                 contents                                  width (um)
=====================  ========================================  ===========
west strip             eastbound stations, own-lane input logic  13.5
pair channel (x5)      logic between the pin edges of a pair     30.1
east strip             westbound stations                        13.5
=====================  ========================================  ===========

From west to east, the north row holds directory macros 0 and 1 and then the data
ways 0 to 3, and the south row holds directory macros 2 and 3 and the data ways 4
to 7. The directory and the tags are therefore next to the lookup logic at the west
end. The middle band between the rows (86.16 to 153.36 um) holds the two tag macros
as a facing pair 30 um east of the west strip, with the tag compare logic in their
30 um channel, and the four fill-buffer macros as two facing pairs east of them.
A 14 um tag channel, with 1,042 macro pins facing into it, was the worst spot of
global routing (run 013).

Every macro has a soft keep-out of 4 um, which global placement respects and
repair buffers may use. It keeps the macro pin edges open for routing and leaves
room for the hold buffers that the macro inputs need. Rows are cut 2 um from every
macro edge.

Partition pins
--------------

The lane pins of one copy must meet the pins of the next copy straight across the
channel. Because the partition rotates the lanes (``wi_l1_`` leaves as ``eo_l0_``),
the copy to the east takes bank *n*'s ``eo_lK_`` on its ``wi_lK_``, and bank *n*'s
``wo_lK_`` comes from the east copy's ``ei_lK_``. The pins are therefore placed so
that ``eo_lK_`` is level with ``wi_lK_`` and ``ei_lK_`` with ``wo_lK_``, each field
on the same track and layer. The rotation then takes place inside the partition,
where M5 carries the vertical step.

=======  =====================  ==============================================
lane     height (um)            west and east groups
=======  =====================  ==============================================
0        86.66 to 152.86        middle band, next to the lookup logic
1        0.5 to 85.66           over the south macro row
2        153.86 to 196.2        over the north macro row
3        197.2 to 239.53        over the north macro row, west edge only
=======  =====================  ==============================================

Within a lane, the eastbound group (334 pins) takes the lower 46% of the slot and
the westbound group (390 pins) the rest. The pins of a group alternate between M4
and M6 and are spread evenly over the free tracks of the slot. A track counts as
free when no supply wire or via lies on it within 3 um of either side edge, so the
M6 straps and the stacked vias of the M5 straps are avoided. The same free tracks
serve both edges, so a matching pair of groups comes out on the same tracks.

The clock pin is on the south edge at the middle of the third pair channel, and
the scan and test pins at the middle of the second, so that every copy takes its
clock at the same place above the spine.

Top outline
-----------

The die is 949 rows high (256.23 um). The partitions stand on a 11.904 um channel
along the south edge (62 steps of 0.192 um), which carries the clock spine, and
leave 4.3 um at the north edge. They are 8.064 um apart, and the rows in those
channels are removed (``ROW_MIN_WIDTH``), so that the lanes cross the channels on
straight M4 and M6 wires.

The top logic takes the west end. Its first synthesis gave 49,567 cells with
17,315 flops, which is 9,817 um² of cells after the scan swap and the tie cells at
the floorplan. With the 17% growth of the partition and the writeback buffer with
its keep-out (1,860 um²), a density of 70% needs 18,270 um², which is 71.6 um of the
die height. The plan's 52 um would hold the top logic at about 97%. Soft blockages
keep the top logic out of the spine channel and the north margin east of the top
logic region, while tree and repair buffers can still use them.

==================  ================
item                size (um)
==================  ================
top logic           71.616
partitions          4 x 350.208
channels            3 x 8.064
east margin         10.0
die                 1,506.816 x 256.23
==================  ================

The east margin keeps rows beside the last partition for the tie cells of its unused
lane inputs. With 3 um, those cells went to the margins far from their pins and the
die's east edge was the worst spot of global routing (run 015). The die is 5.88
times as wide as it is high, against about 4.5 in the plan. The
difference comes from the bank's size. At the planned 62,000 cells per bank, the
same derivation gives the plan's outline.

===============  =================  ========
port prefix      edge               layers
===============  =================  ========
``up0_``         west, south half   M4, M6
``up1_``         west, north half   M4, M6
``snp_``         west, north end    M4, M6
``clk``          south, 1 um        M5
``rst_n``,       south, 1.6 to 9    M5, M7
``test_mode``,
``scan_``
``axi_``         south, 9.5 um to   M5, M7
                 the top logic's
                 east edge
``apb_``         north, over the    M5, M7
                 top logic
===============  =================  ========

The writeback buffer's four macros stand as two facing pairs near the south-east
corner of the top logic, between the AXI pins and the partitions' west lanes.

Power grid
----------

=========  ============  ===========  ===========  =====================================
level      layer         width (um)   pitch (um)   role
=========  ============  ===========  ===========  =====================================
partition  M1, M2        0.018        0.54         rails
partition  M5            0.12         5.4          straps, which also cross every macro
                                                   and take its M4 supply pins
partition  M6            0.16         5.4          straps and the partition's supply pins
top        M1, M2        0.018        0.54         rails, joined to M7 by stacked vias
top        M7            0.544        10.8         straps over the whole die, joined to
                                                   the partitions' M6 pins
top        M8            1.6          20           straps
top        M9            1.6          20           straps, fed from the bumps
top        M5, M6        0.12, 0.288  2.7, 5.4     local straps over the writeback macros
=========  ============  ===========  ===========  =====================================

The partition's M6 straps are narrow, because M6 is the only horizontal layer
over the macro rows and the lanes need its tracks (run 013). The M6 to M7 vias (at
the partitions and the writeback macros, and in the rail stacks) use a cut pitch of
0.078 um, and the M8 to M9 vias 0.114 um, because the
default via arrays break the kit's spacing rules there. The top gives M8 and M9 the
resistance of the kit's extraction rules, which the platform leaves out. The
floorplan report runs
``check_power_grid`` on both nets, and the floorplan stage fails if a macro or cell
is cut off.

Scan
----

After the floorplan, every plain flop is rebuilt as its scan twin (``DFFHQNx*``
as ``SDFHx*``, ``DFFLQNx*`` as ``SDFLx*``) with the same name, nets and place,
because the kit has no scan insertion in the router. The scan enable goes to the
level's ``scan_en`` net, and each scan input is tied to its flop's own output until
the chains are stitched by location after global placement (the hook is
``flow/scripts/scan_stitch.tcl``). Synchronizer stages (``*sync_stage*``) stay
plain.

Checking a floorplan
--------------------

``make bank-check`` and ``make top-check`` hold the placed DEF and the flow's
settings to the targets above with ``scripts/check_floorplan.py``: utilization
between 60 and 64% in the partition, no cell inside a macro keep-out, ports on the
edges of their prefixes, lane pins level across the partition, macro orientation
and pairing, partition orientation and channels at the top, routing layers (M6 in
the partition, M7 at the top) and scan flops, with chains traced once they are
stitched. ``make check-floorplan-fails`` runs it on a small generated bank outline
whose ``eo_l1_cmd_valid`` pin is moved by two tracks
(``tests/cases/bank_lane_pin_moved.def``) and passes only if the check fails there.

What was run
------------

Both levels were taken through placement with setup repair at the slow corner, at
the 0.714 ns clock, with the constraints in ``constraints/`` (5% derates, 21 ps of
setup and 10 ps of hold uncertainty). The figures rest on estimated wires and
ideal clocks, on macros that have a typical view only, and on a partition abstract
written from the placed partition. Clock tree, routing and hold at the fast corner
were not run. runs/runs.csv lists every run, and the records in runs/ explain the
ones that changed the floorplan.

=====================  ===============  ===============
figure                 slc_bank (016)   slc_top (017)
=====================  ===============  ===============
cells after synthesis  108,874          52,438
placed cells           139,826          65,608
placed utilization     63.88%           (partitions)
setup WNS (ps)         -269             -254
setup TNS (ns)         -623             -176
hold WNS (ps)          18.8             29.2
=====================  ===============  ===============

Global routing of the placed databases (``make bank-congestion``,
``make top-congestion``) left 350,166 tracks of overflow in the partition (run 014),
with M6 at 99.7% of its capacity, and 31,649 at the top (run 017). The partition
would not route as it stands (run 013 explains why).

.. figure:: images/slc_bank_place_run016.png

   The placed partition of run 016: directory and data macros in two rows of facing
   pairs, tags and fill buffer in the middle band, lane pins on the side edges and
   the clock and scan pins on the south edge.

.. figure:: images/slc_top_place_run017.png

   The placed top of run 017: the four partitions on the spine channel, with the
   top logic and the writeback buffer at the west end.

.. figure:: images/slc_top_place_west_run017.png

   The west end of run 017 at a larger scale, where the top logic's cells show.
