063: Request pins in the middle, victim line from the lane registers
====================================================================

In run 061 the pins of ``up0_`` filled the south half of the west edge in name
order (read data, requests, write data) and those of ``up1_`` the north half in the
same order, so the two ports' requests stood about 140 um apart. A read taken at
the pins needs both, because a request of the other port for the same bank can win
the bank. The victim line was captured from the partition pins of all four lanes
into one register beside the writeback buffer's line store, 150 um south of lane
2's pins.

Fix
---

Each port keeps its half of the west edge. The request pins of both ports now meet
in the middle (108 to 162 um), with the read data next and the write data at the
outer ends. The victim line is taken in the allocation cycle from the lane's own
capture register (``mem_line_q`` of the westbound capture), which the lane loads
every cycle and which holds beat 0's address in exactly that cycle, so the lanes
drive no register far from their pins. The load limit of run 062 is gone.

=====================================  ===========  ===========
figure                                 061          063
=====================================  ===========  ===========
cells, floorplan                       57,143       56,454
cells, placed                          66,616       66,003
utilization                            90.91%       90.89%
setup WNS (ps)                         -161.8       -161.8
setup TNS (ns)                         -32.8        -28.7
hold WNS (ps)                          +33.9        +32.4
top's own worst slack (ps)             -78.6        -85.0
top's own TNS (ns), failing ends       -8.9, 463    -4.8, 268
=====================================  ===========  ===========

The worst own end is still a kind flag of port 0 (-85.0 ps). The reads from the
pins improved to -66.2 ps (port 1) and -46.7 ps (port 0), and the victim line left
the list. The bench passed as in run 061, with a hit latency of 12 cycles.

This run's RTL also gates the top's assertions until the first reset. From a
random start state (``+verilator+rand+reset+2``, six seeds of ``reset_min``) the
ingress, scheduler, lane, read merge, writeback buffer and queue assertions had
fired at the first two edges, before the registered reset was valid. After the
change none of them fired. The partition's own assertions (``slc_bank_lookup``,
``slc_dir_write_buffer``, ``slc_spill_engine``) still fire there.
