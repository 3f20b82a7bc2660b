047: The own lane's credit path, and the congestion probe after the repeaters
=============================================================================

Run 046 left ``wi_l0_cmd_valid`` into ``u_lookup/credits_due`` as its worst path
(-97 ps, 10 cells and 9 repeaters). A drain of the directory write buffer happens only
in a cycle without a directory read, so the command on the own lane decided the drain,
the drain decided the retire, and the retire fed the credit adder in the same cycle.
Run 047 registers the retire before it is counted (commit bd69a1b). The credit of a
write that drains then returns one cycle later, which the spare credit of the loop
covers. Every testbench run but workload passes (seeds 1 to 3 for random,
random_dense, same_line and table_full), the hit latency stays at 12 cycles and the
read rate at 1.000 beats a cycle. Synthesis gave 82,302 cells instead of 81,645.

Run 048 spreads the lane repeaters that fall over a macro row across the free stretch
beside the macro. Run 047 had moved them to the nearer macro edge, so each lane's
inverters stood in one column at every channel edge, and its probe's tightest spot
(204% at 209.8, 54.7 um) was such an edge.

=================================  ==========  ==========  ==========
figure                             046         047         048
=================================  ==========  ==========  ==========
cells after the floorplan          82,123      82,704      82,704
placed cells                       109,843     111,676     109,373
utilization                        61.90%      62.06%      61.90%
setup WNS (ps)                     -97.0       -65.9       -51.2
setup TNS (ns)                     -7.41       -4.45       -2.95
hold WNS (ps)                      +37.8       +36.2       +35.4
SLVT share                         18.3%       18.7%       18.5%
global route overflow (tracks)     65,758      178,217     188,595
M6 usage                           78.5%       84.1%       83.3%
extra rounds of global routing     26          15          15
=================================  ==========  ==========  ==========

The worst endpoints of run 048 are lookup and table logic of 9 to 16 cells::

    group                                          count  worst  worst path
    u_lookup/join_trackers                         8      -51    u_lookup/current -> u_lookup/join_trackers     15 + 6
    u_lookup/join_entries                          12     -46    u_lookup/current -> u_lookup/join_entries      15 + 6
    u_table/queue_count                            14     -37    u_table/targets -> u_table/queue_count         11 + 5
    u_table/record_stale                           1      -36    u_sequencer/way -> u_table/record_stale        9 + 3
    u_directory/g_macro[*].u_sram/u_macro/addr_in  28     -30    u_table/deps -> directory addr_in              9 + 9

No lane output and no path from ``credits_due`` is among them.

The congestion probe did not follow the timing. Runs 047 and 048 overflow by 178,000 to
189,000 tracks, close to run 040's 215,071, while run 046 ended at 65,758. The probe
stopped after 26 extra rounds in run 046 and after 15 in runs 047 and 048, and its
figure moves by that much between placements of nearly the same netlist, so run 046's
figure is not taken as the partition's. In run 048 the tightest spot is M6 over the
south row at lane 1 (176% at 187, 54 um), and 64% of the die asks for more than
detailed routing can fill. Spreading the repeaters moved the tightest spot off the
channel edges but did not lower the overflow.

Run 049 is the flow of commit 8bcdc23 from a clean build folder (``make clean-bank``,
``make bank-place``, 129 s on 4 threads). It repeated run 048 in every figure above,
the overflow included, and passed ``make bank-check``.

Not checked
-----------

The goal of -36 ps was not reached, and the overflow is not down. Why the probe ends
after different numbers of rounds was not looked into. The testbench ran on commit
bd69a1b; run 048 changes no RTL.
