031: Both levels placed on the new outline
==========================================

Run 031 is the committed flow on the RTL of the day (12 transaction entries), from
synthesis through placement and setup repair at the slow corner, with the congestion
probe on both levels. Run 029 is the same flow from a clean build folder and gives the
times. Timing rests on estimated wires, ideal clocks, typical-only macro views and, at
the top, the partition's abstract.

=========================  ===============  ===============
figure                     slc_bank         slc_top
=========================  ===============  ===============
cells after the floorplan  81,346           58,102
placed cells               114,392          67,327
placed utilization         62.48%           (partitions)
setup WNS (ps)             -183             -301
setup TNS (ns)             -170             -211
hold WNS (ps)              1.6              29.8
global route overflow      209,716          32,349
M6 usage                   84.7%            24.0%
SLVT share                 0%               0%
=========================  ===============  ===============

Both levels pass ``make bank-check`` and ``make top-check``: utilization, keep-outs,
pin sides, lane alignment, flipped rows, stations in their strips, channels of
8.064 um and a die 4.50 times as wide as high.

Worst endpoints
---------------

The partition's 200 worst endpoints fall into 15 groups. The first 15::

    group                 count  worst (ps)  worst path                                        depth
    eo_l0_cmd             32     -183        u_east0/out_cmd -> eo_l0_cmd                      0 + 10
    u_table/table_match   17     -178        wi_l0_cmd -> u_table/table_match                  4 + 5
    eo_l0_data            112    -172        u_east0/out_data -> eo_l0_data                    0 + 9
    wo_l2_rsp_data        15     -161        u_west1/out_rsp_data -> wo_l2_rsp_data            0 + 11
    eo_l0_data_slot       5      -161        u_east0/out_data_slot -> eo_l0_data_slot          0 + 10
    eo_l0_credit_memory   1      -154        u_east0/out_credit_memory -> eo_l0_credit_memory  0 + 8
    wo_l2_mem_line        6      -151        u_west1/out_mem_line -> wo_l2_mem_line            0 + 11
    wo_l2_ecc_record      3      -149        u_west1/out_ecc_record -> wo_l2_ecc_record        0 + 11
    eo_l0_credit_snoop    1      -148        u_east0/out_credit_snoop -> eo_l0_credit_snoop    0 + 9
    eo_l0_data_beat       1      -144        u_east0/out_data_beat -> eo_l0_data_beat          0 + 9
    u_sequencer/set_plru  1      -142        u_sequencer/cache_set -> u_sequencer/set_plru     9 + 4
    eo_l1_data            3      -138        u_east1/out_data -> eo_l1_data                    0 + 12
    eo_l0_cmd_valid       1      -136        u_east0/out_cmd_valid -> eo_l0_cmd_valid          0 + 8
    eo_l1_cmd             1      -133        u_east1/out_cmd -> eo_l1_cmd                      0 + 11
    wo_l2_rsp_kind        1      -132        u_west1/out_rsp_kind -> wo_l2_rsp_kind            0 + 10

The top's 200 worst endpoints fall into 10 groups::

    group                           count  worst (ps)  worst path                                          depth
    u_bank1/wi_l0_cmd               35     -301        u_bank0/eo_l0_cmd -> u_bank1/wi_l0_cmd              0 + 0
    u_bank2/wi_l0_cmd               35     -301        u_bank1/eo_l0_cmd -> u_bank2/wi_l0_cmd              0 + 0
    u_bank3/wi_l0_cmd               35     -301        u_bank2/eo_l0_cmd -> u_bank3/wi_l0_cmd              0 + 0
    u_bank1/wi_l0_cmd_valid         1      -245        u_bank0/eo_l0_cmd_valid -> u_bank1/wi_l0_cmd_valid  0 + 0
    u_bank2/wi_l0_cmd_valid         1      -245        u_bank1/eo_l0_cmd_valid -> u_bank2/wi_l0_cmd_valid  0 + 0
    u_bank3/wi_l0_cmd_valid         1      -245        u_bank2/eo_l0_cmd_valid -> u_bank3/wi_l0_cmd_valid  0 + 0
    g_east[*].u_lane/issue_q_cmd    89     -202        up0_req_valid -> g_east[*].u_lane/issue_q_cmd       7 + 4
    u_bank1/wi_l0_credit_writeback  1      -189        u_bank0/eo_l0_credit_writeback -> ...               0 + 0
    u_bank2/wi_l0_credit_writeback  1      -189        u_bank1/eo_l0_credit_writeback -> ...               0 + 0
    u_bank3/wi_l0_credit_writeback  1      -189        u_bank2/eo_l0_credit_writeback -> ...               0 + 0

Most misses at both levels are one hop: a partition's eastbound station ``u_east0``
drives ``eo_l0_`` across the whole partition, and the next copy takes it on
``wi_l0_`` straight into the table match and the directory address. The launching
side has 40% of the period (264.6 ps after uncertainty), and the crossing arrived 334
to 472 ps after the clock in runs 028 to 031, through 8 to 12 repeaters::

    u_east0/out_data[129]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)     83.06
    ... INVx2, BUFx4, six INVx1, BUFx3, BUFx5 ...
    eo_l0_data[129] (out)                                   472.14   slack -207.54

The best placement of this hop (run 028 before its SLVT step) missed by 70 ps. Even
well buffered, 290 um of the estimated average wire and the register's 70 ps of
clock to output come to about 300 ps at the slow corner, so the hop does not fit 40%
of the period. The hop into the own lane needs either the 65% of the other hops,
with the own lane's register taking the spare cycle, or an input register at
``wi_l0_``. The RTL paths in the lists (``u_table/table_match``,
``u_sequencer/set_plru``, the top's ``issue_q_cmd``) need 4 to 9 logic cells less.

The repair of this crossing also varies from run to run: the same floorplan gave
-70 to -208 ps on it. Holding the lane output nets to M4 to M6 for placement, so that
they are timed with those layers' resistance (run 030), made the partition worse
(-373 ps) and was taken back.

Run time
--------

``make place`` from a clean build folder (run 029, 8 threads, with the machine
otherwise idle) took 188 s::

    stage bank-synth: done in 9 s
    stage bank-floorplan: done in 14 s
    stage bank-place: done in 61 s
    stage bank-abstract: done in 5 s
    stage top-synth: done in 11 s
    stage top-floorplan: done in 13 s
    stage top-place: done in 74 s

Global routing for the congestion probes took 21 s (partition) and 14 s (top). Run
031 ran ``make place bank-congestion top-congestion`` in 218 s, with the partition
rebuilt because the RTL had changed.

Not checked
-----------

The partition overflows global routing at placement (run 020), so clock tree,
routing and hold at the fast corner were not run. The hold figures come from ideal
clocks at the slow corner. The top's worst spot (301% at 665, 177 um) is the
channel east of bank 1 at the height of lane 3, where the tie cells of the unused
``wi_l3_`` inputs sit in the north margin and their wires run down the channel.

Pictures: doc/images/slc_bank_place_run031.png, doc/images/slc_top_place_run031.png
and doc/images/slc_top_place_west_run031.png.
