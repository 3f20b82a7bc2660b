246: First whole sign-off run of the partition
==============================================

``signoff run signoff/slc_bank.toml -j 4 --out build/signoff/slc_bank`` ran on the
dirty route of run 245 (runs/245-first-route.rst), to see which checks the partition
already passes. It reported 14 checks in 84 minutes and was then killed out of memory
(its main process held 16 GB while the mutant step of a CI run beside it held two
proofs of 10 GB each), so the run has no verdict and no report.json.

==================================  ==========================================================
check                               result
==================================  ==========================================================
lock, size, design, bench           pass (design 14 of 14, bench 15 of 15)
antenna, placement, structure,      pass, but for the stale pending rows that each reported
grid, crossings, corners, equiv,    ("nothing fails under the pending row ... remove the
macros, rtl, power                  row"), which now name only the top
lvs                                 open: 1,862 shorts and 2 open nets, the router's faults
parasitics                          open: the same 2 open nets have partial parasitics
electrical                          open: 78 pins over the 320 ps slew limit at SS, worst
                                    848 ps at ``rebuffer52067/A``; ``wi_l0_cmd[2]`` meets
                                    logic without a buffer
slack                               open: setup -224.6 ps at SS, -111.1 ps at TT, -60.5 ps
                                    at FF; hold -17.3 ps at FF in both modes
==================================  ==========================================================

The worst setup paths are lane outputs and the enables of the stations' data clock
gates::

    fail output_setup/func/SS: -0.22457 ns, u_west1/out_rsp_data[173]$_DFF_P_/QN to wo_l2_rsp_data[173]; 1155 of 2566 endpoints miss
    fail setup/func/SS: -0.20248 ns, wi_l1_data_valid to u_east0/u_data_gate/u_cell/ENA; 3335 of 45492 endpoints miss
    fail hold/func/FF: -0.017337 ns, u_directory/u_write_buffer/g_entry[9].stored_data[193]$_DFF_P_/QN to u_directory/u_write_buffer/g_entry[0].stored_data[193]$_DFF_P_/SI

The equivalence and RTL checks prove the routed netlist, 1,095 of 69,279 compare
points of the RTL check resting on random cycles. Power passed at 248 mW (the VDD
analysis of the ir step gives the total). That analysis had written its report before
the run ended::

    Total power      : 2.48e-01 W
    Worstcase IR drop: 2.17e-02 V
    Percentage drop  : 3.10 %

so the partition's VDD drop on this route is 3.10%, three times its 1% share. VSS was
not analysed.

Not checked
-----------

gatesim, coverage, mutants, ir (as a verdict), drc, routing, clocks, sdc,
constrained, exceptions and record did not report. The partition's mutants pass (run
177). No whole run of the top was made:
it would wait on a partition report. Run one whole sign-off at a time with nothing
else large beside it, since this level needs more than 16 GB for the run's own
process.
