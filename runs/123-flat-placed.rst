123: Flat timing and clock report on the placed levels
======================================================

Run 122 placed both levels of commit 703f3eb with ``make place NUM_CORES=2`` (bank
162 s, top 202 s). ``make placed-views`` then wrote each level's netlist and a SPEF
estimated from the placement, and run 123 ran ``make flat-timing
FLAT_VIEWS=build/placed_views FLAT_IDEAL_CLOCKS=1`` and ``make clock-report
FLAT_VIEWS=build/placed_views``, with ``CHECK_THREADS=2``. The clocks were kept ideal
for the timing, since nothing has a clock tree yet.

==============================  ===============  ===============  ===============
figure                          slc_bank alone   slc_top alone    flat, run 123
==============================  ===============  ===============  ===============
setup WNS at SS (ps)            -140.1           -161.8           -161.4
hold WNS at SS (ps)             2.5              33.5             33.5
hold WNS at FF (ps)             not run          not run          -3.1
placed cells                    115,836          65,437           588,167
                                                                  instances
==============================  ===============  ===============  ===============

The flat setup figure agrees with the top's own placement within 0.4 ps, and the
worst path is the same own-lane hop::

    Startpoint: u_bank0/u_east0/out_cmd_valid$_DFF_P_
    Endpoint: u_bank1/u_lookup/credits_due[4]$_SDFF_PP0_
    flat_timing: FAIL func SS worst setup slack -161.4 ps

At FF the worst hold path lies inside each partition, from the directory's write
buffer into a directory macro. Neither level's flow times FF yet, so this is the
first sight of it::

    Startpoint: u_bank0/u_directory/u_write_buffer/g_entry[9].stored_data[234]$_DFF_P_
    Endpoint: u_bank0/u_directory/g_macro[1].u_sram/u_macro
    flat_timing: FAIL func FF worst hold slack -3.1 ps

Every station hop holds at both corners and in both modes. The eastbound hops have
204.7 ps or more, and the westbound ones 69.2 ps at FF, all from
``u_table/snp_slot`` into the next copy's ``u_west0/out_snp_slot``.

The clock report reached all 102,406 register clock pins and failed at every corner
(insertion 933.6 ns at SS, 840.6 at TT and 701.7 at FF), since ``clk`` is still one
net to every register. Its figures say nothing about the tree to come.

Both ``-fails`` twins passed. The timer stopped at the end of a bank SPEF cut at
4 MB, and refused the top's SPEF read at ``u_bank0`` (tools/log_excerpts.rst).

The first version of ``flat_design.tcl`` linked without LEFs, which the router's timer
allows and OpenROAD refuses (ORD-2010), and then checked that each copy's module is
``slc_bank``, while the hierarchical link names the copies' modules
``slc_bank_u_bank1`` and so on. Both were mended before the figures above. In
OpenROAD 26Q2 the session then took 586 s and failed on 27 top nets without
parasitics, which the router's timer annotates from the same file. Which of the two
readers is right about those nets was not settled.
