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

The partition is sized from the synthesized 12-entry netlist so that cells, taps and
macros fill 62% of its core after placement. The placement growth was measured on the
first placement of that netlist (run 018).

=============================================  ===========
item                                           area (um²)
=============================================  ===========
cells after the scan swap (84,046 cells)       14,567
repair at placement, 12.6% of that             1,835
taps and end caps                              413
macros (20 + 2 + 4, from their LEF)            32,325
total                                          49,140
core at 62%                                    79,258
=============================================  ===========

The height is not free, because the die must come out about 4.5 times as wide as it
is high. ``plan.py`` tries every partition height from 800 to 1,200 rows, derives the
partition width, the top logic and the die from it, and keeps the height whose die
is nearest 4.5 to 1. That gives 996 rows, a partition of 296.256 x 270.0 um and a core
295.164 um wide. A taller partition also widens the middle band between the macro
rows, which carries most of the horizontal wiring. Heights of 985 to 1,005 rows give
aspect ratios of 4.59 to 4.42.

Partition interior
------------------

The twenty 256x128 macros stand in a south row and a north row of ten, each row
flush with the core edge. A row is five pairs, each pair facing a logic channel with
its pin edges. The macros carry their read data pins at one end and their address
pins at the other, so the south row is flipped in y (R180 and MX) and the north row
is not (MY and R0). The read and write pins of both rows then face the middle band,
and the address pins face the die edges. A flipped macro is lifted by 0.024 um so that
its pins stay on the M4 tracks.

=====================  ========================================  ===========
region                 contents                                  width (um)
=====================  ========================================  ===========
west strip             eastbound stations, own-lane input logic  13.5
pair channel (x5)      logic between the pin edges of a pair     19.3
east strip             westbound stations                        13.5
=====================  ========================================  ===========

From west to east, the north row holds directory macros 0 and 1 and then the data
ways 0 to 3, and the south row holds directory macros 2 and 3 and the data ways 4
to 7, so way *w* stands above way *w* + 4. The middle band (86.18 to 183.6 um) holds
the two tag macros as a facing pair 30 um east of the west strip, with the tag compare
logic in their 30.24 um channel, and the four fill-buffer macros as two facing pairs
with 15.12 um channels, each pair centred under the pair channel of way 2 or way 3
of the north row. The tags and the fill buffer stand 4 um below the north row, so
that M2 and M4 run unbroken along the lower 41 um of the band. A channel is wide enough
when the macro pins facing into it take no more than about 70% of its vertical tracks
(about 49 a micron on M3 and M5).

Each station is held by a region in the strip of its input edge, at the height of
the lane it drives: ``u_east0`` to ``u_east2`` in the west strip and ``u_west0`` to
``u_west2`` in the east strip. Every lane then crosses the partition after its
register, as the hop budgets assume, on a straight run of the partition width. The
step between the input and the output lane, up to 158 um from lane 2 to lane 1, stays
on the short input side. Stations placed level with their input lanes put that step
into the crossing, which then ran diagonally through the band for up to 456 um (run
041).

Before the resize step of placement, every crossing from a station register to its
output pin is rebuilt as a chain of INVx6 SLVT inverters about 60 um apart
(``flow/scripts/lane_repeaters.tcl``). Over the macro rows the inverters are moved into
the pair channels. Later repairs keep the chain and may only buffer the wires between
its inverters, because setup repair otherwise left the crossings at 850 to 1,100 ps/mm
against about 340 ps/mm for the best repeated wire (run 046). The inverters are spread
over the width of the channel, so that a lane's repeaters do not stand in one column
(run 048). The estimate prices these
wires at the platform's average. Holding them to M4 to M6 for a cheaper estimate made
the global router detour them more, so that range is not used (run 041).

Every macro has a soft keep-out of 4 um, which global placement respects and
repair buffers may use. Rows are cut 2 um from every macro edge.

Horizontal routing
------------------

Every east-west wire crosses each vertical cut of the partition, so the cuts through
the band macros limit the crossing. The macros block M1 to M4 (the register files leave
only 0.1 um of M4 at each side), and over a macro row or a band macro M6 is the only
horizontal layer. With the reserves of global routing, one rail in 15 M2 tracks and the
M6 straps, a cut offers these tracks:

=============  =============  ==============  ===============
layer          tracks per um  band (97.4 um)  each row (84 um)
=============  =============  ==============  ===============
M2             25.9           1,894
M4             20.8           1,725
M6             15.0           1,240           1,069
=============  =============  ==============  ===============

An open cut has 6,998 tracks, a cut through a fill macro 5,750 and one through a tag
5,260. About 2,170 lane wires cross every cut. The buses of the data macros add up to
2,750 more, because they gather at the sequencer, which the placer puts between the fill
buffer and the data macros. In run 095, with the fill buffer in the middle of the band's
east half, the cuts from x = 185 to 235 um carried 7,250 to 7,380 tracks. Standing the
band macros against the north row keeps their cuts, but it gives the wires below them
one unbroken corridor in place of two strips, and it took the overflow from 179,966 to
85,322 tracks (runs 153 and 154). Moving the fill buffer west, or both of its pairs side
by side in the east, draws the sequencer and its buses after it (runs 150, 155 and 156).

What is left stands at the west fill pair, in the corridor below the tags and at the
lane pin columns of the west edge, so ``make bank-grt`` still fails. On the placement
of run 240 the overflow after the clock tree is 57,602 tracks, spread thin (at most 7
tracks on any gcell edge), and a route taken past it on purpose left 24,027 router
violations (runs 244 and 245, runs/245-first-route.rst). Those cuts need
fewer wires through them, such as a sequencer data path split per way pair, or a second
horizontal layer above M6 (runs 090 to 092).

.. figure:: images/slc_bank_congestion_run154.png
   :width: 600

   Overflow of the global route of run 154, horizontal in red and vertical in blue,
   over the macros in green, north up.

The partition's aspect gives no more band. The die must stay about 4.5 to 1 with the
four partitions in a row, and the macro rows already take 292 um of the 295 um core
width (ten macros, five channels of 19.3 um and the two strips). A taller partition would
need narrower channels, where the data pins already rise on M3 and M5.

Partition pins
--------------

The lane pins of one copy must meet the pins of the next copy straight across the
channel. Because the partition rotates the lanes (``wi_l1_`` leaves as ``eo_l0_``),
``eo_lK_`` is placed level with ``wi_lK_`` and ``ei_lK_`` with ``wo_lK_``, each field
on the same track and layer. The rotation then takes place inside the partition,
where M5 carries the vertical step.

Over the macro rows, M6 is the only horizontal layer, and in the band the tags and
the fill buffer leave M2 and M4 only below them. The lanes are therefore
split between the two. Lanes 1 and 2 are centred 30 um outside the band, half over a
macro row, and lanes 0 and 3 20 um inside it. Each through lane runs between a row
and the band, and the own lane arrives next to the lookup logic (run 020).

=======  =====================  ==============================================
lane     height (um)            use
=======  =====================  ==============================================
1        41.7 to 70.7           south row and lower band
0        91.7 to 120.7          own lane, lower band
3        149.1 to 178.1         upper band, west edge only
2        199.1 to 228.1         north row and upper band
=======  =====================  ==============================================

Within a slot, the eastbound group (334 pins) takes the lower 46% and the westbound
group (390 pins) the rest. The pins of a group alternate between M4 and M6 and are
spread evenly over the free tracks of the slot. A track counts as free when no supply
wire or via lies on it within 3 um of either side edge. The M5 straps therefore start
4.86 um inside the core on both sides (the offset is worked out in ``plan.py``),
because the via stacks of a strap at the edge took half of the M4 tracks.

The clock pin is on the south edge at the middle of the third pair channel, and
the scan and test pins at the middle of the second, so that every copy takes its
clock at the same place above the spine.

Top outline
-----------

The die is 1,059 rows high (285.93 um). The partitions stand on a 11.904 um channel
along the south edge (62 steps of 0.192 um), which carries the clock spine, and
leave 4.03 um at the north edge. They are 8.064 um apart, and the rows in those
channels are removed (``ROW_MIN_WIDTH``), so that the lanes cross the channels on
straight M4 and M6 wires. The top's core starts 3.24 um (twelve rows) above the south
edge, not 0.54 um as on the other sides, so that the band below the first rail, which
has no rail stacks, holds the spine's wide wires (doc/top.rst).

The top logic takes the west end. Its 12-entry synthesis gave 56,346 cells after the
scan swap and the tie cells (10,250 um²). With the partition's growth of 12.6% and the
writeback buffer with its keep-out (1,860 um²), a density of 70% needs 19,145 um²,
which is 67.0 um of the die height. Soft blockages keep the top logic out of the spine
channel and the north margin east of the top logic region, while tree and repair
buffers can still use them.

==================  ================
item                size (um)
==================  ================
top logic           67.008
partitions          4 x 296.256
channels            3 x 8.064
east margin         10.0
die                 1,286.4 x 285.93
==================  ================

The die is 4.50 times as wide as it is high. The east margin keeps rows beside the
last partition for the tie cells of its unused lane inputs (run 017).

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
corner of the top logic, between the AXI pins and the partitions' west lanes. Their
pins are 24 nm squares on the M4 tracks, 24 nm from the ends of the macro's M4 supply
rails. The western copies (MY) stand on the macro grid, which puts their pin edge
4 nm west of an M5 track. The eastern copies (R0) stand off the grid at x = 32.128 um, 0.16 um
east of their grid point, so that their pin edge stands 4 nm east of an M5 track in the
same way.
On the grid their pins lay on M5 tracks, and the router's M4 met the rail ends there,
644 times even with vias kept inside M4 pins (runs 102 and 217).

Power grid
----------

=========  ============  ===========  ===========  =====================================
level      layer         width (um)   pitch (um)   role
=========  ============  ===========  ===========  =====================================
partition  M1, M2        0.018        0.54         rails
partition  M5            0.12         5.4          straps, which also cross every macro
                                                   and take its M4 supply pins
partition  M6            0.16         10.8         straps and the partition's supply pins
top        M1, M2        0.018        0.54         rails, joined to M7 by stacked vias
top        M7            0.544        10.8         straps over the whole die, joined to
                                                   the partitions' M6 pins
top        M8            1.6          20           straps
top        M9            1.6          20           straps, fed from the bumps
top        M5, M6        0.12, 0.288  2.7, 5.4     local straps over the writeback macros
=========  ============  ===========  ===========  =====================================

The partition's M6 straps are narrow and 10.8 um apart, because M6 is the only
horizontal layer over the macro rows and the lanes need its tracks (runs 013 and 020).
The top's M7 straps feed them at the same pitch, and no M5 strap runs further than
5.4 um to an M6 strap. The drop of this grid has not been measured.

A stack of vias joins each rail to every M7 strap that crosses it, so in the top logic a
stack stands every 0.54 um under each strap. The stacks have two cuts, and their M3 to
M6 landings lie on tracks. Stacks of the strap's full width took the vertical tracks of
every strap column, where all of the top's global routing overflow stood (runs 202 to
209). The M6 to M7 vias (at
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
plain. doc/bank_layout.rst describes the chains.

Checking a floorplan
--------------------

``make bank-check`` and ``make top-check`` hold the placed DEF and the flow's
settings to the targets above with ``scripts/check_floorplan.py``: utilization
between 60 and 64% in the partition, no cell inside a macro keep-out, ports on the
edges of their prefixes, lane pins level across the partition, macro rows facing the
band and paired across their channels, station registers in the strip of their input
edge, partition orientation and channels at the top, a die 4.4 to 4.6 times as wide
as high, routing layers (M6 in the partition, M7 at the top) and scan flops, with
chains traced once they are stitched. ``make check-floorplan-fails`` runs it on a
small generated bank outline whose ``eo_l1_cmd_valid`` pin is moved by two tracks
(``tests/cases/bank_lane_pin_moved.def``) and passes only if the check fails there.

The same targets run ``scripts/check_vt_share.py``, which fails when more than 28% of
the placed cells are SLVT. The partition uses SLVT for buffers and inverters alone,
which came to 18.5% of its cells (run 048), and the top may use SLVT for any cell
(7.2% in run 064). The clock tree, hold repair and the top's ECO add cells after
placement, so ``make bank-vt-check`` and ``make top-vt-check`` hold each level's
``6_final.def`` to the same limit, and CI runs them after the routes. Fill, decap and
tap cells are not counted. ``make check-vt-fails`` shows the check failing at 30%,
also among the fill cells of a final layout, and on a DEF of fill cells alone or one
that is missing.

Timing reports
--------------

Every placement writes its 200 worst setup endpoints, with start point and logic
depth, to ``build/LEVEL/reports/3_place.endpoints.tsv``, and
``scripts/endpoint_groups.py`` groups them by register, port or macro pin into
``3_place.endpoint_groups.rst`` beside it. Each group shows its count, its worst
slack and its worst path with the number of logic cells plus repeaters. The run
records in runs/ copy these tables, so the RTL owners can see which paths to
pipeline.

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
figure                 slc_bank (048)   slc_top (031)
=====================  ===============  ===============
cells after synthesis  82,302           54,314
placed cells           109,373          67,327
placed utilization     61.90%           (partitions)
setup WNS (ps)         -51              -301
setup TNS (ns)         -2.9             -211
hold WNS (ps)          35.4             29.8
global route overflow  188,595          32,349
=====================  ===============  ===============

The partition does not yet route. Its overflow was 145,000 to 215,000 tracks in runs
020 to 040 and 66,000 to 189,000 in runs 046 to 048, with M6 at 78 to 84% of its
capacity. The probe's figure moves that much between placements of nearly the same
netlist (run 047), and more than half of the gcells still ask for more than detailed
routing can fill. The partition's worst paths are lookup and table logic of 9 to 16
cells (run 048), and the top's worst is the hop into the next copy's own lane (run 031,
on an older partition abstract).

You can time the flow with ``make clean-bank clean-top`` and ``make place``. From a
clean build folder on 8 threads it took 188 s for both levels (run 029): partition
synthesis 9 s, floorplan 14 s, placement 61 s, abstract 5 s, then top synthesis
11 s, floorplan 13 s and placement 74 s. The congestion probes add 21 s and 14 s of
global routing.

.. figure:: images/slc_bank_place_run048.png

   The placed partition of run 048: directory and data macros in two rows of facing
   pairs, the south row flipped, tags and fill buffer in the middle band, lane pins on
   the side edges with the station registers beside them, and the clock and scan pins
   on the south edge.

.. figure:: images/slc_top_place_run035.png

   The placed top of run 035: the four partitions on the spine channel, with the
   top logic and the writeback buffer at the west end.

.. figure:: images/slc_top_place_west_run035.png

   The west end of run 035 at a larger scale, where the top logic's cells show.
