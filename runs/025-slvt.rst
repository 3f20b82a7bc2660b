025: SLVT in placement repair
=============================

The specification allows SLVT for at most 28% of the cells. Synthesis and placement
used LVT and RVT only. Three ways of adding SLVT at placement were run, each with the
share counted by ``scripts/check_vt_share.py`` on the placed DEF.

==========================================  ==========  ==========  ==========  ==========
run                                         bank WNS    bank SLVT   top WNS     top SLVT
==========================================  ==========  ==========  ==========  ==========
025, SLVT free in placement and repair      -61 ps      31.3%       -74 ps      9.9%
026, SLVT in a last setup repair            -98 ps      25.4%       -115 ps     6.3%
028, last repair on half the failing ends   -107 ps     30.3%       -169 ps     6.5%
==========================================  ==========  ==========  ==========  ==========

Run 025 met timing best but broke the limit in the partition. The last repair of
runs 026 and 028 kept placement and its first repair to LVT and RVT, then freed SLVT.
It resized about 28,000 cells, 17,400 of them to another threshold voltage
(tools/log_excerpts.rst).

On the placement of run 028 the partition timed at -69.6 ps WNS and -32.9 ns TNS
before that step and at -106.8 ps and -57.6 ns after it, with 30.3% SLVT. The step
made timing worse and the share depended on the netlist, so it was dropped (run 029).
Placement uses LVT and RVT again, and bank-check and top-check run the share check on
every placement, so that a later change of library choice is caught. The check fails
on a case of 30% SLVT (``make check-vt-fails``).

The RTL changed between these runs. A limit on SLVT by cell kind, for instance
repeaters only, was not tried.
