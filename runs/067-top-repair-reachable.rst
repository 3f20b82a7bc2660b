067: Setup repair closes the top's reachable ends
=================================================

In runs 064 to 066 the top's setup repair printed RSZ-9960: the
partition-to-partition hops (``u_bankN/eo_l0_*`` to ``u_bankN+1/wi_l0_*``) miss by
162 ps, 23% of the period, on the partition's own arcs with no cell of the top on
them, so the repair took the clock as out of reach and made fewer steps. Run 066
set ``PNR_CLOSE_REACHABLE`` in the top's configuration, which the flow's repair
does not read, and placed exactly as run 065. Run 067 sets
``set_opt_config -close_reachable 1`` in a hook before the repair
(``flow/scripts/top_repair.tcl``), so that it goes on and closes the ends that are
within reach::

    [INFO RSZ-9943] Work on ends within reach took -0.81 % of area: 528 endpoints
    miss (648 before). Slack: worst -161.808 (-161.808 before), total -23889.2
    (-25015.4 before).

The flow's picture step and ``make top-check`` read the SLVT cells' LEF since this
run. Without it ``make top-place`` had stopped in the picture step on runs 064 to
066, after its reports were written.

Run 068 is the same flow from an empty build folder, both levels (make top-place,
357 s, then make top-check). It gave the same figures as run 067.

=====================================  ===========  ===========  ===========
figure                                 065          067          068
=====================================  ===========  ===========  ===========
cells, floorplan                       55,926       55,926       55,926
cells, placed                          65,322       65,234       65,234
utilization                            90.87%       90.85%       90.85%
setup WNS (ps)                         -161.8       -161.8       -161.8
setup TNS (ns)                         -25.0        -23.9        -23.9
hold WNS (ps)                          +29.4        +25.6        +25.6
top's own worst slack (ps)             -45.9        +13.4        +13.4
top's own failing ends                 120          0            0
SLVT share                             7.6%         7.6%         7.6%
=====================================  ===========  ===========  ===========

Every one of the 528 ends that still miss is a partition-to-partition hop. The
top's own worst end is a kind flag of port 0 from ``wo_l2_rsp_kind`` (+13.4 ps),
then victim data from ``wo_l2_rsp_data`` (+16.5 ps) and a head kind register from
``up0_req_payload`` (+22.2 ps). ``make top-check`` passes.

The bank's arcs on ``wo_l2_`` take 430 to 527 ps at the smallest load, over the
464 ps of its launching budget, so the top's margin on lane 2 rests on the
partition's current placement. Nothing was routed, the clocks are ideal, and hold
was checked at SS only.
