003: Partition width from the first synthesis
=============================================

The first synthesis of the bank (run 002) gave 96,665 cells with 23,665 flops and
14,738 um² of cells, against the 62,000 cells of the plan. The partition was first
sized from the synthesized area, the scan swap and the taps alone, at 337.7 um,
and its placed utilization came out at 64.23%, over the 60 to 64% band.

Cause
-----

Placement added 2,444 um² (17% of the synthesized area): 1,890 um² (11%) in the
timing-driven repair of global placement, then 2,719 slew buffers and 1,151
resized cells.

Fix
---

``plan.py`` now adds the measured 17% to the synthesized area before it sizes the
core at 62%. The partition became 350.2 um wide, and the own lane's pins moved to
the middle band, next to the lookup logic.

==============================  =========  =========
figure                          002        003
==============================  =========  =========
partition width (um)            337.7      350.2
placed utilization              64.23%     61.64%
setup WNS (ps)                  -902       -956
setup TNS (ns)                  -9,397     -10,051
==============================  =========  =========

Timing is dominated by the RTL. The worst path in both runs starts at a transaction
table valid bit and runs through about 30 levels of allocation logic to a record
register (1,563 ps against 661 ps required). Synthesis had already reported the
clock missed by 411 ps.
