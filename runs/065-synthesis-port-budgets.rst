065: Port budgets counted from the registers' clock in synthesis
================================================================

Synthesis takes the port delays of a clock that has no latency from the clock's
source, and adds the estimated depth of the tree to every input. The top's
budgets count from the mean arrival at the registers, which is what the ideal
clocks of placement give, so synthesis took every input as some hundreds of ps
earlier than placement did and left the port paths deep (run 064). The flow's part
of the top SDC now gives both clocks a latency of 0, which leaves placement
unchanged and is not read in sign-off.

The run also decodes each westbound lane's kind once beside the lane's pins, for
both read merges, so that each kind pin drives one gate nearby in place of four
far apart.

=====================================  ===========  ===========
figure                                 064          065
=====================================  ===========  ===========
cells, synthesis                       53,080       52,064
cells, floorplan                       56,930       55,926
cells, placed                          66,370       65,322
utilization                            90.88%       90.87%
setup WNS (ps)                         -161.8       -161.8
setup TNS (ns)                         -26.5        -25.0
hold WNS (ps)                          +30.6        +29.4
top's own worst slack (ps)             -52.2        -45.9
top's own TNS (ns), failing ends       -2.6, 182    -1.1, 120
=====================================  ===========  ===========

The reads from the pins went from -43.6 to -22.6 ps and ``up0_wd_ready`` from -45.1
to -14.5 ps. The worst own end is a kind flag of port 0, from ``wo_l1_rsp_kind``
(-45.9 ps). The setup repair printed RSZ-9960: with the partition-to-partition hops
23% of the period late on the partition's own arcs, it took the clock as out of
reach and made fewer steps. Run 066 set ``PNR_CLOSE_REACHABLE`` in the top's
configuration, which the flow's repair does not read, and placed exactly as 065.
The bench passed as before, with a hit latency of 12 cycles.
