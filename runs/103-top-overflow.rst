103 to 107: Global routing overflow of the top
==============================================

``make top-route`` stops before detailed routing when any congestion report of the
global router lists a gcell edge over capacity. From run 103 on, every route of the top
stopped there. The runs below changed one cause at a time, and each figure is the
number of gcell edges over the reserve in the first report, then after the repairs.

Run 103 gave the top its own reserves (``flow/scripts/top_route_layers.tcl``) and 100
congestion rounds. The overflow sat between the top's cells and ``u_bank0``'s west pins,
where 2,896 lane pins stand about 15 to the micron and the top logic is packed to the
partition's edge.

Run 104 kept a 4 um strip along that edge free of cells. An 8 um strip was worse and was
taken back.

Run 105 moved the spine into the band under the first rail, where the grid has no via
stacks, at 0.16 um width, and routed globally without timing weights
(``-critical_nets_percentage 0``). Its clock stage estimates the pins at 322 to 332 ps
at SS and 207 to 215 ps at FF, 10.9 and 8.5 ps apart, with the top's registers at a mean
of 369 ps and 229 ps, setup WNS -199.5 ps, TNS -100.3 ns and hold WNS +0.8 ps.

Run 106 padded the cells of the fullest part of the top logic and, separately, lowered
the M2 and M6 reserves. Both were worse and were taken back.

=====  ==============================================  ================  ===========
run    change                                           edges over        short of
                                                                          tracks
=====  ==============================================  ================  ===========
103    reserves M3 0.20, M5 0.10, M7 0.05                148, then 129     0
103    M3 0.15                                          101               0
104    4 um strip clear of cells, M3 0.10, M5 0.05      68                0
104    8 um strip                                       111               0
105    spine under the first rail                       22, then 16       0
105    routing without timing weights                   4; 10, 4, 7       0
106    padding at x 30 to 60, y 110 to 140 um           9; 7, 94, 111     0
106    M2 0.20, M6 0.10                                 9                 0
=====  ==============================================  ================  ===========

Every remaining edge is one track over its reserve, with free tracks left, in the top
logic at x 35 to 62 um and y 119 to 134 um. The wide spine and the register files' via
rule are therefore unrouted. A clock stage takes 65 to 80 s and a global route with its
repairs 100 to 130 s on 4 threads. What is left is a placement matter: a lower density
in the top logic beside ``u_bank0``, or a wider gap between the top logic and the
partition, at the floorplan.

Run 107 is ``make top-route NUM_CORES=4`` on the committed flow, starting from the build
of run 033. The partition's stages were kept, and the top's synthesis, floorplan
and placement ran again, because ``flow/slc_top/config.mk`` had changed. Placement gave
the same clock stage as run 105 to the picosecond, and global routing again stopped with
4 edges over the reserve.

======================  ========
stage                   time (s)
======================  ========
top floorplan           21
top placement           151
top clock stage         78
top global routing      about 125
======================  ========

The top's scan stitch was also run once on a bad input: with ``request_addr`` flops
of the APB bridge named as synchronizer stages, it stopped with "synchronizer stage
u_apb_bridge/request_addr[0] is a scan flop".
