046: Planned repeaters on the station crossings
===============================================

Run 045 has the stations level with their output lanes (run 041), SLVT buffers and
inverters and the don't-use hook (run 044), and the platform's average wire in the
estimate. Its crossings were still the worst endpoints::

    group            slack   launch  buffers  wire   best wire  ps/mm  best ps/mm
    eo_l0_cmd       -115.9     61.8    222.6   88.2       97.7   1072         337
    eo_l0_data      -113.1     57.2    233.3   78.1      101.9   1040         340
    eo_l1_data       -80.2     62.6    289.8  162.0      103.4    885         340

The crossings are now straight and 290 to 300 um long, and the best repeated wire
would take about 100 ps of them. Setup repair still spent 220 to 290 ps in 6 to 8
small repeaters, and a chain that it was given in the same run came back out of its
sizing at the same speed (a trial on run 045's placement: eo_l0 went from +18 ps after
the planned chain to -53 ps after the repair).

Fix
---

Before the resize step, ``flow/scripts/lane_repeaters.tcl`` rebuilds every crossing
from a station register to its output pin, 2,172 in all. It walks back from the pin
through the buffers and inverters to the register or to the first net with another
load (the register's own scan input), removes that chain and puts in INVx6 SLVT
inverters about 60 um apart on the straight line, moved off the macros into the
nearest channel, with as many inverters as keep the old polarity. The chain is kept
from later repairs, which can still buffer the wires between its inverters. Run 046
rebuilt 2,172 crossings with 10,882 inverters. The estimate still prices these wires
at the platform's average.

===============================  ==========  ==========  ==========
figure                           040         045         046
===============================  ==========  ==========  ==========
cells after the floorplan        82,063      82,123      82,123
placed cells                     115,836     114,222     109,843
utilization                      62.62%      62.12%      61.90%
setup WNS (ps)                   -140.1      -115.9      -97.0
setup TNS (ns)                   -146.9      -39.7       -7.41
hold WNS (ps)                    +2.5        +38.3       +37.8
SLVT share                       0%          15.6%       18.3%
global route overflow (tracks)   215,071     --          65,758
M6 usage                         83.8%       --          78.5%
===============================  ==========  ==========  ==========

No lane output is among the 200 worst endpoints any more. The worst crossing,
``eo_l0_``, is at -7.4 ps with a mean of +12.4 ps, and the others have 60 ps or more.
Timed on the global routes of the congestion probe, the crossings keep a mean slack
of -17 to +118 ps by lane, where run 040 had -95 to -197 ps. The congestion probe's
tightest spot moved from the fill-buffer end of the south row (204% at 238, 75 um) to
the west edge at lane 2 (151% at 1, 196 um), and 56% of the die is still above what
detailed routing can fill. The overflow of run 046 did not hold in runs 047 and 048
(178,000 to 189,000 tracks), so it is not a result of the repeaters.

What is left
------------

The worst endpoints are now inside the partition::

    group                                          count  worst  worst path
    u_lookup/credits_due                           5      -97    wi_l0_cmd_valid -> u_lookup/credits_due          10 + 9
    u_directory/g_macro[*].u_sram/u_macro/addr_in  31     -78    wi_l0_cmd_valid -> directory addr_in             4 + 9
    u_sequencer/set_plru                           7      -71    u_sequencer/cache_set -> u_sequencer/set_plru    10 + 5
    u_lookup/release_valid                         1      -62    u_lookup/current -> u_lookup/release_valid       12 + 2
    u_lookup/credit_now                            1      -59    u_lookup/current -> u_lookup/credit_now          14 + 2

The first two start at the own lane's pins, which keep 60% of the period. Runs 041 and
044 had the same paths at -33 to -15 ps, so the setup repair moves them by about 60 ps
from one placement to the next, and it reported the clock as out of reach again
(RSZ-9960). The own lane's receiving side therefore needs all of its 60%, and the split
of the own-lane hop was left at 40/60. The others are logic of 10 to 14 cells.

Not checked
-----------

The goal of -36 ps was not reached. Detailed routing, the clock tree and hold at the
fast corner were not run. The testbench was not rerun on this flow change, which
touches no RTL.
