064: SLVT at the top, the arriving head decoded last
====================================================

After run 063 the top's own misses were paths from partition pins and from the
upstream ports, whose budgets leave the top 35% and 45% of the period. Two changes
went into run 064.

* Placement and repair at the top may use SLVT (``ASAP7_USE_VT`` in
  ``flow/slc_top/config.mk``). The partition keeps LVT and RVT, because its repair
  with SLVT went over the limit (run 025).
* The ingress decides from registers alone whether the request at the pins becomes
  a bank's head, so that the decode of the request meets that choice in the last
  gate before the head registers. The reset is folded into the registered terms of
  the reads from the pins, so that their grant registers need no reset of their own.

=====================================  ===========  ===========
figure                                 063          064
=====================================  ===========  ===========
cells, floorplan                       56,454       56,930
cells, placed                          66,003       66,370
utilization                            90.89%       90.88%
setup WNS (ps)                         -161.8       -161.8
setup TNS (ns)                         -28.7        -26.5
hold WNS (ps)                          +32.4        +30.6
top's own worst slack (ps)             -85.0        -52.2
top's own TNS (ns), failing ends       -4.8, 268    -2.6, 182
SLVT share                             0%           7.2%
=====================================  ===========  ===========

The bench passed as before, with a hit latency of 12 cycles. The flow's picture
step then stopped on the SLVT cells, whose LEF the top's picture and
``make top-check`` did not read, so ``make top-place`` ended with an error after the
reports of this run and of runs 065 and 066 were written. Run 067 reads that LEF.
The worst own paths were a port's ``rd_last`` (-52.2 ps), its kind flags (-45.4 ps)
and ``up0_wd_ready`` (-45.1 ps). Synthesis had built the paths from the ports seven
gates deep: the reads from the pins, for example, passed INV, AND3, AND4, AND3, AND4,
AND4 and OA331 after the input buffer.
