061: Read data zeroed after its register, reads from the pins counted late
==========================================================================

Run 060 left the partition-to-partition hops at the top of the list (-162 ps, no
cell of the top on them), and behind them the top's own paths. Counted without
those hops, 848 of the top's endpoints missed, by -53.5 ns in all. The worst were
the port read data and the reads taken at the pins::

    u_bank0/wo_l2_rsp_kind[0]  495.8
    rebuffer, OR3, OA21, INV, BUFx12f (18 loads), INV, NOR2
    u_read0/rd_data[111]/D     771.5   slack -119.9

    up1_req_payload[16]        395.4
    BUFx3, INV, AND5, AND3, AND4, AND4, OA21, AND4, AO32, AND2
    u_ingress0/stage_valid/D   756.0   slack -91.3

Cause and fix
-------------

The read merge zeroed each 32-bit group by a decode of the lane's kind in front of
the register, so the kind pins fanned out to 256 gates within the 35% that the
partition leaves the receiving side. The data now goes into the register unmasked,
and four registered flags, one for each 64-bit group, zero it between the register
and the port.

A read taken at the pins loaded the lane's issue register, and its grant also fed
the ingress register's valid bit, the heads, both bus timelines, the bus flags and
the credit count in the same cycle. Only the grant registers take it now. The
ingress drops the captured request a cycle later from its copy of the grant, the
scheduler adds the reservation two places nearer on the timeline and ORs the
registered grant into the bus flags and the credit count, and the lane ORs it into
its valid bit after the register. Every other state is as before, cycle by cycle.

=====================================  ===========  ===========
figure                                 060          061
=====================================  ===========  ===========
cells, floorplan                       56,437       57,143
cells, placed                          65,437       66,616
utilization                            90.88%       90.91%
setup WNS (ps)                         -161.8       -161.8
setup TNS (ns)                         -77.4        -32.8
hold WNS (ps)                          +33.5        +33.9
top's own worst slack (ps)             -119.9       -78.6
top's own TNS (ns), failing ends       -53.5, 848   -8.9, 463
=====================================  ===========  ===========

The bench passed every run but ``workload`` (its miss-counter check), with a hit
latency of 12 cycles in every bank. The worst own paths are now the registered
kind flags (-78.6 ps), the grant registers of reads from the pins (-71.5 ps) and
the victim line capture (-54.0 ps), all from partition pins or ports whose wires
cross most of the top logic.
