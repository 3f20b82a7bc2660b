008: Port limits at the partition edges
=======================================

In run 006 the worst top paths ran from one partition's westbound pins to the
next partition's east pins, 8 um away across a channel, through 16 buffers and
4.3 ns::

    u_bank2/wo_l2_rsp_data[34] (slc_bank)        707 ps
    ... 16 slew buffers ...
    u_bank1/ei_l2_rsp_data[34] (slc_bank)       4703 ps   slack -4346

Cause
-----

The partition left 1,009 outputs without a buffer and without a slew limit, the
slowest (``wo_l2_rsp_data[214]``) at 1.5 ns.

Its abstract therefore gave outputs of 300 ps and more and inputs of up to 34 fF.
The top's repair buffered the crossing, but the channels carry no rows, so the
buffers were legalized in the spine channel and the north margin, and each one
lengthened the wire it was meant to fix.

Fix
---

The partition floorplan sets 100 ps on every output and 8 fF on every input
(``flow/scripts/port_limits.tcl``), and placement repair buffers the ports to meet
them. The limits stay in the floorplan's SDC, which later stages read.

===================================  ===========  ===========
figure                               004 / 006    007 / 008
===================================  ===========  ===========
partition setup TNS (ns)             -8,717       -3,708
partition setup WNS (ps)             -841         -815
top setup WNS (ps)                   -4,346       -1,461
top setup TNS (ns)                   -1,962       -1,783
===================================  ===========  ===========

The top's worst endpoints are now the partitions' ``scan_en`` pins (the scan enable
timed at the functional clock over 1.4 mm, -1,461 ps) and top registers fed by the
partitions' westbound outputs, whose clock-to-output is 1.1 ns in the abstract
because the partition's crossing repeaters were not sized at placement (run 009).
