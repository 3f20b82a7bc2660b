041: Station crossings and their routing layers
===============================================

Run 040 is the flow of commit 703f3eb from a clean build folder. It repeats run 033:
82,063 cells after the floorplan, 115,836 placed, 62.62%, setup WNS -140.1 ps and TNS
-146.9 ns, hold +2.5 ps. Every worst endpoint is a station output, and a crossing of
about 300 um took 400 to 580 ps.

Cause
-----

Three things made the crossings slow, and the worst-path report of the router
(``report_failing_paths``) shows all of them on run 040::

    group              slack   launch  buffers  wire   best wire  distance  ps/mm
    eo_l0_data        -140.1     61.5    252.8   80.9      131.9     343.5    966
    eo_l1_data        -119.4     53.3    394.0  107.3      183.2     455.6   1100
    wo_l2_rsp_data    -119.7     52.0    402.7   95.1      177.1     440.8   1130

* Each station stood in its strip at the height of its input lane, so the lane rotation
  was added to the crossing. ``u_east1`` (``wi_l2_`` in, ``eo_l1_`` out) and ``u_west1``
  stood 158 um from the height of their output pins, and their wires ran diagonally
  through the band for 440 to 456 um. ``u_east0`` and the others were 50 um off.
* Setup repair buffered the crossings with small repeaters (INVx1 to INVx3, BUFx2 to
  BUFx5) at 60 to 100 um, often in pairs of inverters a few microns apart, and reached
  966 to 1,130 ps/mm against 380 to 400 ps/mm for the best repeated wire. It reported
  the clock as out of reach (RSZ-9960) and took fewer steps.
* The estimate prices every signal wire at the platform's average (32.3 ohm/um,
  0.173 fF/um). The lane pins are on M4 and M6, which have 20.3 and 11.9 ohm/um.

The station registers themselves were in their regions (x 0.6 to 10.6 um in the west
strip, 284.3 to 294.2 um in the east strip), SDFHx1 or SDFHx2 with a fanout of two
(the crossing and their own scan input).

Run 041
-------

Run 041 moved every station region to the height of its output lane, still in the
strip of its input edge (commit c77fcb0), and held the nets from each station register
to its pins to M4 to M6 with ``set_net_routing``, which the estimate then prices by
those layers and which the repair buffers take over.

================================  ==========  ==========
figure                            040         041
================================  ==========  ==========
placed cells                      115,836     109,323
utilization                       62.62%      61.34%
setup WNS (ps)                    -140.1      -79.9
setup TNS (ns)                    -146.9      -17.5
hold WNS (ps)                     +2.5        +37.7
global route overflow (tracks)    215,071     96,279
M6 usage                          83.8%       82.1%
================================  ==========  ==========

The global router honoured the range: 98.9% of the lane wire lay on M4 to M6, and
the estimate's split of the horizontal wire between M4 and M6 is no better than the
router's (32% and 68%). The lengths were not honoured. With the range, the crossings
were routed 1.56 times their pin box length, against 1.26 in run 040 and 1.38 with
the same stations and no range (run 045), because the detours that congestion forces
could no longer use M2 and M3. Timed on the global routes, the crossings came out worse
with the range than without it::

    lanes           041 placed   041 routed   045 placed   045 routed   (mean slack, ps)
    eo_l1_            +59.4       -234.5        +21.3       -118.6
    wo_l1_            +67.8       -263.7        +25.8       -119.7

The range therefore made the placement estimate of the crossings more optimistic than
the routed result, and it was dropped. The station move was kept.

Not checked
-----------

Detailed routing was not run, so the routed figures come from global routes that
still overflow. The congestion figures are the total overflow of the final global
routing report (``make bank-congestion``); run 040's was taken from a copy of run 033's
placement with the same script.
