240: Replays off the macro inputs
=================================

Run 037 left the partition 3.7 ps short of the placed bar of -36 ps. Its worst group
was the directory macros' enables, reached from the transaction table's dependency
registers::

    group                                          count  worst  worst path
    u_directory/g_macro[*].u_sram/u_macro/ce_in    4      -40    u_table/deps -> directory ce_in    12 + 6
    u_directory/g_macro[*].u_sram/u_macro/addr_in  32     -24    u_table/deps -> directory addr_in  11 + 8

A replay went into S0 only while its entry still had no dependency, and that check
read the entry's dependency vector, reduced it and selected it by the latched entry in
the same cycle in which the macros took the address. The macros now read the set of
the replay that the table offers (``replay_offered``, a register) in every cycle
without a lane command, and only a replay whose entry still wants it enters S0. A read
that is not taken is dropped at S1 and costs at most one write-buffer drain cycle. The
tag enable lost a term that could never be true together with a lane command.

All 16 items of the top's bench check and all of the partition's pass on the new RTL.

=================================  ==========  ==========
figure                             037         240
=================================  ==========  ==========
cells after the floorplan          82,773      82,773
placed cells                       108,249     107,773
utilization                        61.81%      61.71%
setup WNS (ps)                     -39.7       -32.1
setup TNS (ns)                     -1.28       -1.53
hold WNS (ps)                      +16.1       +17.2
SLVT share                         19.6%       19.2%
=================================  ==========  ==========

The worst groups of run 240 are the own lane's paths from the west pins into the tag
and directory macros (-32 and -31 ps) and the lookup's joins (-27 ps). No path from
``u_table/deps`` reaches a macro any more.

Column read chain (run 241)
---------------------------

The data macros' read buses all ran to one multiplexer near the fill buffer (x = 200 to
220 um), so every way's 256 read wires crossed the band. Run 241 gated each way pair's
read data beside its macros, combined the north and south way of each column, and
chained the columns along the band, the hit data west and the sequencer's read east.
Without kept wires synthesis rebuilt the chain as one wide OR at the reader and nothing
changed. With the column and chain wires kept, the data macros' nets crossing the cuts
at 185 and 200 um fell from 1,667 and 1,616 to 757 and 521, and the peak of all nets
crossing one vertical cut fell from 6,481 to 6,097, but the peak moved east (5,914 nets
at 235 um against 4,675), and placed setup fell to -67.2 ps in the lookup and the own
lane. It was taken back. The cut counts are bounding boxes of the placed nets, so they
are a lower bound of the routed demand.

Not checked
-----------

The clock tree and global routing were not run on run 240's placement, so its overflow
is not known. Run 241 was not routed.
