010: Setup repair after placement
=================================

The stock flow repairs only slew, load and fanout at placement and leaves setup
repair to the clock tree step. Placed timing then showed the partition's westbound
lanes, which cross 350 um from the east stations to the west pins, at 1.1 ns
through fourteen small repeaters that repair had put in for slew alone::

    u_west1/out_rsp_kind[2]$_DFF_P_/QN        64 ps
    ... INVx2, BUFx3 repeaters ...
    wo_l2_rsp_kind[2] (out)                 1105 ps   slack -662

Fix
---

The place stage now runs the stock flow's setup repair after detailed placement
(``3_6_place_repair_timing``), and its database becomes ``3_place.odb``, which the
abstract and the later stages read. On the partition it took 17 s the first time
(run 009, on the placement of run 007).

==============================  ==========  ==========  ==========  ==========
figure                          007         010         008 (top)   011 (top)
==============================  ==========  ==========  ==========  ==========
setup WNS (ps)                  -815        -297        -1,461      -1,064
setup TNS (ns)                  -3,708      -972        -1,783      -476
hold WNS (ps)                   -1.2        18.8        38.0        37.9
cells                           138,531     125,644     65,711      65,375
placed utilization              62.90%      61.87%
==============================  ==========  ==========  ==========  ==========

Run 010 also has a newer bank netlist (25,404 flops against 25,049). Repair
removed 20,333 buffers, resized 205,135 cells and put in 7,591, and reports the
worst path from ``u_lookup/same_set_next4`` to ``u_lookup/rsp_data[110]``, which
needs a period of 1,011 ps. 17,327 partition endpoints still miss, 176 of the worst
200 in the lookup pipeline, so the remaining misses are in the RTL's logic depth.

At the top the worst endpoints are the partitions' ``scan_en`` pins (-1,064 ps):
the functional SDC leaves ``scan_en`` free and times it at the full clock from the
south-west corner to ``u_bank3``, 1.4 mm away. Next come the partitions' own-lane
inputs ``wi_l0_cmd`` of banks 1 to 3 (-314 ps), whose required time in the
partition's abstract is 47 ps after the clock, which is the partition's own
lookup path again.

No pictures of this run were kept; those of runs 016 and 017 are in doc/images.
