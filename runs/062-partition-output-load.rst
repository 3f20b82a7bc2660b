062: A load limit on the partition's westbound outputs (taken back)
===================================================================

The partition's view times its outputs into 5 fF, but the top loaded the pins of
``u_bank0/wo_*`` with 12 to 18 fF of wire before the first cell, which the view
turned into up to 90 ps of extra clock to output. Run 062 put
``set_max_capacitance 5`` on those pins in the flow's part of the SDC, so that the
layout would buffer each lane bit beside its pin.

The repair did buffer them, but with delay cells (``HB1xp67``) placed away from the
pin, and left chains of two or three buffers behind each, so every path from the
lanes grew::

    u_bank0/wo_l2_mem_line[10]   5.9 fF   525.4
    HB1xp67 (max_cap), BUFx2, BUFx3, AO221, AO32
    u_writeback_buffer/victim_line[12]/D  780.1   slack -128.9

=====================================  ===========  ===========
figure                                 061          062
=====================================  ===========  ===========
cells, floorplan                       57,143       56,684
cells, placed                          66,616       67,954
utilization                            90.91%       90.94%
setup WNS (ps)                         -161.8       -161.8
setup TNS (ns)                         -32.8        -44.7
hold WNS (ps)                          +33.9        +31.4
top's own worst slack (ps)             -78.6        -128.9
top's own TNS (ns), failing ends       -8.9, 463    -20.8, 733
=====================================  ===========  ===========

The limit was taken back. The same run also had four kind flags a port in place
of eight. Note that the partition's own arcs on ``wo_l2_`` already take 430 to
527 ps at the smallest load (mean 487 ps for ``wo_l2_rsp_data``), against the 464 ps
that the partition is budgeted to launch in, so about 25 to 60 ps of every miss on
lane 2 belongs to the partition.
