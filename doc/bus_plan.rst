Bus plan
========

Every lane between the top and banks 1 to 3 runs through the partitions to its
west. A partition registers each foreign lane once, in a station at the edge
where the lane enters, and the lane then crosses the whole partition as a chain
of repeaters to the opposite edge, where the next copy's station takes it. The
own lane (``wi_l0_`` in, ``wo_l0_`` out) goes between the west pins and the
bank's logic without a station. This page gives each bus of ``slc_bank`` with
its layers, station, repeaters and slowest stage, so that you can see where the
lanes' time goes before you change the floorplan or the stations.

Lanes
-----

=========================  =========  ========  ===========================  ==========================
bus                        direction  bits      station                      crossing
=========================  =========  ========  ===========================  ==========================
``wi_l0_``                 east, in   334       none, own lane               west pins to the lookup,
                                                                             the table and the fill buffer
``wi_l1_`` to ``eo_l0_``   east       334       ``u_east0``, west strip      west strip to east pins
``wi_l2_`` to ``eo_l1_``   east       334       ``u_east1``, west strip      west strip to east pins
``wi_l3_`` to ``eo_l2_``   east       334       ``u_east2``, west strip      west strip to east pins
``wo_l0_``                 west, out  390       none, own lane               response and request
                                                                             registers to the west pins
``ei_l0_`` to ``wo_l1_``   west       390       ``u_west0``, east strip      east strip to west pins
``ei_l1_`` to ``wo_l2_``   west       390       ``u_west1``, east strip      east strip to west pins
``ei_l2_`` to ``wo_l3_``   west       390       ``u_west2``, east strip      east strip to west pins
=========================  =========  ========  ===========================  ==========================

The eastbound bits are the command (65), the data beat with its fill, slot and
beat fields (265), three credits and the lane's ``rst_n``. The westbound bits
are the response beat (270), the memory request (40), the snoop (55), five
request, credit and ready bits and 20 bits of events and ECC record. The
station registers stand in regions of the strip at the height of the lane they
drive. Each crossing is a chain of SLVT ``INVx6`` repeaters about 60 um apart,
placed in the pair channels between the macros, which the placement's repair may
only buffer between its inverters (``flow/scripts/lane_repeaters.tcl``). The
foreign lanes' pins are on M6 over the macro rows and the own lane's pins on M4
and M6 in the middle band.

Routed figures
--------------

The table below is ``make bank-bus-plan`` on the partition of CI run 280 (run 288,
commit 1a86e1c, the frozen RTL). For every bus it sums the routed wire of all its
bits by layer, follows the worst bit's path at SS with extracted parasitics, counts
the repeaters on it, and gives the slowest stage between two cell inputs on that
path. A stage that starts at a register includes its clock-to-output delay. The
slack is the worst bit's against the port budgets of doc/plan.rst.

Note that this route is not clean. It was taken past 115,094 tracks of global
overflow and left 148,541 router violations, and the finish refused to extract it.
Its parasitics come from the stand-in extraction described in tools/README.rst, so
the delays are estimates of a layout that will change, and the wire lengths include
the detours that the congestion forced. The first version of this table, on the
route of run 245 with 24,027 violations, gave worst stages of 46.5 to 139.8 ps and
worst slacks of -39.1 to -244.8 ps.

=================  ============================================  =========  ==========  ==========
bus                routed wire by layer (um)                     repeaters  worst       worst bit
                                                                            stage (ps)  slack (ps)
=================  ============================================  =========  ==========  ==========
``wi_l0_``         M2 16,525, M3 8,861, M4 32,111, M5 14,768,    0          50.4        -154.3
                   M6 15,908
``wi_l1_``         M2 3,840, M3 14,609, M4 3,976, M5 11,908,     0          100.7       -118.0
                   M6 3,655
``wi_l2_``         M2 1,621, M3 16,161, M4 4,880, M5 29,694,     0          69.2        -141.1
                   M6 5,928
``wi_l3_``         M2 1,378, M3 4,953, M4 1,857, M5 3,230,       0          141.0       -103.0
                   M6 1,308
``eo_l0_``         M2 2,603, M3 2,122, M4 29,547, M5 9,288,      5          48.3        -70.7
                   M6 63,812
``eo_l1_``         M2 2,254, M3 12,653, M4 12,995, M5 67,064,    5          98.9        -213.9
                   M6 75,721
``eo_l2_``         M2 1,577, M3 6,994, M4 10,344, M5 44,705,     5          128.2       -272.7
                   M6 58,470
``ei_l0_``         M2 1,507, M3 6,386, M4 2,086, M5 4,471,       0          59.9        -32.1
                   M6 1,758
``ei_l1_``         M2 1,674, M3 18,269, M4 4,739, M5 24,719,     0          46.9        -102.1
                   M6 6,557
``ei_l2_``         M2 1,547, M3 4,050, M4 2,075, M5 4,769,       0          118.3       -121.4
                   M6 2,439
``wo_l0_``         M2 10,614, M3 6,932, M4 26,043, M5 15,905,    0          81.7        -73.1
                   M6 34,411
``wo_l1_``         M2 2,698, M3 7,507, M4 16,387, M5 59,784,     5          83.6        -172.7
                   M6 86,625
``wo_l2_``         M2 2,325, M3 11,240, M4 15,423, M5 77,968,    5          100.6       -223.1
                   M6 89,334
``wo_l3_``         M2 5,687, M3 4,817, M4 28,200, M5 37,982,     5          61.0        -76.5
                   M6 79,117
=================  ============================================  =========  ==========  ==========

A straight crossing of 334 bits over the 296 um partition is 98.9 mm of wire.
The crossings of lanes 1 and 2 in both directions hold 45 to 78 mm of M5 beside
58 to 89 mm of M6, so nearly as much vertical wire as horizontal. That is the
step between the station's height and the output pins' slot, which the
placement put into the crossing, together with the detours around the congested
band below the west fill pair (doc/floorplan.rst). Lane 0 east (``eo_l0_``),
whose station is level with its slot, holds 9.3 mm of M5 and is the only crossing
whose worst stage stays under 50 ps. In the first route the stages over 80 ps all
started at buffers that a repair added (``load_slew``, ``rebuffer``, ``hold`` or
``max_cap``), on the wire from the input pins to a station register or between two
of a crossing's repeaters where the route detoured.

Hops between partitions
-----------------------

A hop from one copy's ``eo_`` or ``wo_`` pins to its neighbor's ``wi_`` or ``ei_``
pins crosses an 8.064 um channel at the top on M4 and M6, with no cell in the
channel, so the hop's stage is the output crossing's last repeater driving the
channel and the next copy's input wire. ``make flat-timing`` judges its setup, and
its hold under OCV, with every copy's parasitics read at its instance path. On the
routed top after its clock ECO and the partition of CI run 280, with every SLVT cell
timed (run 345), against the top of run 282 with the SLVT clock gates and flops left
untimed (run 284):

==============================  =============  =============  =============  =============
hop                             SS, run 284    FF, run 284    SS, run 345    FF, run 345
==============================  =============  =============  =============  =============
``u_bank0`` eo to ``u_bank1``   +219.2         +108.2         +196.3         +66.0
``u_bank1`` eo to ``u_bank2``   +227.3         +118.5         +182.7         +107.9
``u_bank2`` eo to ``u_bank3``   +204.5         +92.6          +228.9         +103.8
``u_bank1`` wo to ``u_bank0``   +31.8          -37.2          +72.8          +23.3
``u_bank2`` wo to ``u_bank1``   +86.8          +7.7           +133.6         +23.7
``u_bank3`` wo to ``u_bank2``   +134.8         +52.4          +108.5         +45.1
==============================  =============  =============  =============  =============

(hold slack in ps, func and shift alike.)

The westward hops are the tight ones, because their data leaves a table register
and reaches the neighbor's west station with little logic between. Before the ECO,
``u_bank0``'s clock pin came 33 ps after ``u_bank1``'s at FF and the snoop slot of
lane 1 missed by 37.2 ps. The ECO (doc/top.rst) puts each pin a little ahead of its
east neighbor at FF, and every hop now holds. Flat setup at SS misses by up to 363.1 ps
(run 345), on the clock gating check of ``u_bank1/u_east1/u_data_gate``, whose enable
comes from ``u_bank0/u_east2/out_data_valid`` across the hop. The dirty route makes the
partitions' outputs late (``eo_l2_`` -272.7 ps and ``wo_l2_`` -223.1 ps inside the
partition alone).
