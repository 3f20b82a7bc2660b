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

The table below is ``make bank-bus-plan`` on the first routed partition (run
245). For every bus it sums the routed wire of all its bits by layer, follows
the worst bit's path at SS with extracted parasitics, counts the repeaters on
it, and gives the slowest stage between two cell inputs on that path. A stage
that starts at a register includes its clock-to-output delay. The slack is the
worst bit's against the port budgets of doc/plan.rst.

Note that this route is not clean. It was taken past 57,602 tracks of global
overflow and left 24,027 router violations, among them 8,297 shorts, and the
finish refused to extract it. Its parasitics come from the stand-in extraction
described in tools/README.rst, so the delays are estimates of a layout that
will change, and the wire lengths include the detours that the congestion
forced.

=================  ============================================  =========  ==========  ==========
bus                routed wire by layer (um)                     repeaters  worst       worst bit
                                                                            stage (ps)  slack (ps)
=================  ============================================  =========  ==========  ==========
``wi_l0_``         M2 20,093, M3 10,133, M4 22,937, M5 7,670,    0          52.6        -108.8
                   M6 8,720
``wi_l1_``         M2 1,088, M3 5,111, M4 1,695, M5 5,029,       0          107.9       -185.0
                   M6 1,950
``wi_l2_``         M2 827, M3 5,780, M4 2,140, M5 8,825,         0          139.8       -188.8
                   M6 2,723
``wi_l3_``         M2 619, M3 2,617, M4 1,789, M5 3,603,         0          129.2       -107.2
                   M6 1,667
``eo_l0_``         M2 1,196, M3 1,513, M4 27,983, M5 6,565,      5          46.5        -62.5
                   M6 66,649
``eo_l1_``         M2 1,527, M3 11,842, M4 10,883, M5 69,907,    5          107.4       -200.7
                   M6 81,644
``eo_l2_``         M2 1,367, M3 12,319, M4 11,806, M5 58,344,    5          110.5       -217.4
                   M6 79,869
``ei_l0_``         M2 1,131, M3 6,135, M4 2,550, M5 5,217,       0          119.5       -90.7
                   M6 2,026
``ei_l1_``         M2 1,284, M3 14,044, M4 3,807, M5 21,306,     0          102.1       -157.4
                   M6 5,780
``ei_l2_``         M2 1,499, M3 5,801, M4 2,952, M5 7,572,       0          80.6        -139.4
                   M6 3,532
``wo_l0_``         M2 14,820, M3 8,649, M4 24,516, M5 14,149,    0          94.7        -71.2
                   M6 28,091
``wo_l1_``         M2 2,124, M3 9,573, M4 14,158, M5 61,107,     5          102.7       -114.7
                   M6 89,666
``wo_l2_``         M2 1,598, M3 12,001, M4 11,854, M5 80,939,    5          117.8       -244.8
                   M6 97,354
``wo_l3_``         M2 5,036, M3 4,601, M4 29,516, M5 39,675,     5          94.0        -39.1
                   M6 78,797
=================  ============================================  =========  ==========  ==========

A straight crossing of 334 bits over the 296 um partition is 98.9 mm of wire.
The crossings of lanes 1 and 2 in both directions hold 58 to 81 mm of M5 beside
80 to 97 mm of M6, so about as much vertical wire as horizontal. That is the
step between the station's height and the output pins' slot, which the
placement put into the crossing, together with the detours around the congested
band below the west fill pair (doc/floorplan.rst). Lane 0 east (``eo_l0_``),
whose station is level with its slot, holds 6.6 mm of M5. Every stage over 80
ps starts at a buffer that a repair added (``load_slew``, ``rebuffer``,
``hold`` or ``max_cap``), on the wire from the input pins to a station register
or between two of a crossing's repeaters where the route detoured. Only the
crossing of lane 0 east keeps its worst stage under 50 ps.

Hops between partitions
-----------------------

A hop from one copy's ``eo_`` or ``wo_`` pins to its neighbor's ``wi_`` or
``ei_`` pins crosses an 8.064 um channel at the top. Its setup and its hold
under OCV are judged by ``make flat-timing`` with every copy's parasitics read
at its instance path. That has not yet run on routed partitions, because the
partition's route is not clean. On the routed top with the placed partition's
abstract (run 216), the worst setup path is the own-lane hop from ``u_bank0`` to
``u_bank1`` (-65.2 ps at SS), and hold into ``u_bank0`` misses by 33.2 ps at FF
(doc/top.rst).
