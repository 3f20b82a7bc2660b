345: The flat checks with every SLVT cell read
==============================================

Run 345 built both levels of commit a1fbed4 in a clean build folder, as CI calls the
flow (``make bank-place``, ``make bank-views`` with ``BANK_ROUTE_OVERFLOW=allow``,
``make top-place``, ``make top-final``), with ``NUM_CORES=4``. The flow took 52
minutes and gave the layouts of CI run 280 and run 313 to the tenth of a picosecond:

===================================  ==========================  ==========================
figure                               partition                   top
===================================  ==========================  ==========================
router violations                    148,541                     0
setup WNS SS / FF (ps)               -272.7 / -36.7              -364.7 / -24.6
hold WNS SS / FF (ps)                -42.1 / -61.3               +20.2 / +0.8
===================================  ==========================  ==========================

The restored checks then ran on those layouts.

Cause
-----

The clock report reached 66,940 register clock pins on the routed layouts, where the
placed design has over 100,000 registers. The flat design read the Liberty of LVT and
RVT cells and of the SLVT buffers and inverters only. Two kinds of cell had none:

* The timing repair of the partition's clock tree step (``flow/scripts/cts_repair.tcl``)
  swaps every one of its 23 clock gates to SLVT, despite ``ICG*`` in the don't-use
  list. ``3_place.odb`` holds 23 ``ICGx1_ASAP7_75t_R``, and ``4_1_cts.odb`` holds 19
  ``ICGx8DC_ASAP7_75t_SL`` and 4 ``ICGx3_ASAP7_75t_SL``.
* The top's placement leaves 245 ``SDFH`` and one ``DFFHQN`` flop in SLVT.

The link warned about each (ORD-2011) and went on. The clock stopped at the gates, so
8,807 registers of each copy were no registers of ``clk``, and the 246 flops were no
registers at all. Read alone with the old libraries, the partition's routed database
gives::

    reach: registers 20972, clk pins 12165
    reach: masters without liberty ICGx8DC_ASAP7_75t_SL 19 ICGx3_ASAP7_75t_SL 4 ...

Fix
---

``scripts/flat_design.tcl`` now reads AO, OA, SIMPLE, INVBUF and SEQ in LVT, RVT and
SLVT, and fails on any master with a signal pin that has no Liberty. The clock report
counts each level's registers and fails when one is reached by no clock.

Results
-------

==============================  ==============================  ==============================
figure                          before (old scripts, same       after
                                layouts)
==============================  ==============================  ==============================
registers of ``clk``            66,940 (18,280 top, 12,165      102,414 (18,526 top, 20,972
                                a copy)                         a copy, 54 on ``apb_pclk``)
insertion SS / TT / FF (ps)     923.2 / 738.9 / 646.5           958.2 / 778.4 / 686.9
skew SS / TT / FF (ps)          118.6 / 89.7 / 92.2             150.6 / 129.2 / 134.2
flat setup func SS / FF (ps)    -262.6 / -3.7                   -363.1 / -34.0
flat hold func SS / FF (ps)     +5.3 / -52.5                    -36.2 / -61.3
flat hold shift SS / FF (ps)    +5.3 / -52.5                    -36.2 / -61.3
worst station hop hold (ps)     +19.6 at FF                     +23.3 at FF
==============================  ==============================  ==============================

The before column equals run 312. Insertion now misses 650 ps and skew misses 120 ps
at every corner, and the latest registers sit behind the partition's write-buffer
gates. Below the partition's own hold misses, the output budgets at FF still miss
(``scan_out[16]`` -54.1 ps, against -52.5 ps in run 312, and ``up1_rd_data[193]``
-53.9 ps). The worst flat setup is a clock gating check that the old reading could not
see::

    Startpoint: u_bank0/u_east2/out_data_valid$_DFF_P_
    Endpoint: u_bank1/u_east1/u_data_gate/u_cell
              (rising clock gating-check end-point clocked by clk)
                                -363.1   slack (VIOLATED)

The other restored checks on the same layouts:

===============================  ===========================================================
check                            result
===============================  ===========================================================
``bank-vt-check``                pass, 25.9% SLVT of 128,842 cells in ``6_final.def``
                                 (20.4% at placement; 24,764 INV, 8,597 BUF, 23 ICG)
``top-vt-check``                 pass, 5.7% SLVT of 71,634 cells (5.3% at placement)
``bank-routed-check``            pass, each WNS equal to the figure of its pending row
``top-routed-check``             pass, setup -364.7 ps at SS within the -546.5 ps bound of
                                 the listed -364.3 ps, -24.6 ps at FF within the bound of
                                 -56.8 ps
===============================  ===========================================================

Every ``-fails`` twin passed: ``clock-report-fails`` and ``flat-timing-fails`` (a cut
SPEF or the top's SPEF at the banks, no SLVT Liberty, the partition's first gate tied
low at its clock and at both enables, about 65 s each on 3 threads),
``check-routed-fails``, ``check-vt-fails`` and ``ir-sum-fails``.

Flat timing now also holds every register to a clock (102,468 registers, 0 without an
arrival in each mode and corner). A gate with ``ENA`` or ``SE`` held at 1 gave its
register no arrival in OpenROAD 26Q2 in a small case, where the router's timer passed
the clock, so a ``shift`` session in OpenROAD would have left every gated register
untimed without a word.

IR and what was not checked
---------------------------

``make ir-sum`` read the ``--only ir`` runs of both levels on these layouts (27
minutes for the partition on 2 threads, 18 minutes for the top on 3) and held each
level to its locked share::

    ir_sum: shares from slc_bank 2%, slc_top 1% in signoff
    ir_sum: FAIL VDD 7.061% of 3% (slc_bank 3.098% of 2%, slc_top 3.962% of 1%)
    ir_sum: note slc_bank VDD takes 3.098%, above its 2% share
    ir_sum: note slc_top VDD takes 3.962%, above its 1% share
    ir_sum: FAIL VSS 5.785% of 3% (slc_bank 3.091% of 2%, slc_top 2.693% of 1%)

The drops equal runs 281 and 316, as the layouts do.

``FLAT_VTS`` in the twins leaves out every SLVT family, where the
old reading lacked all but the buffers and inverters. ``make placed-views`` now reads
the SLVT Liberty too, and the clock report on its views of these placements reached all
102,414 registers of ``clk`` at SS (its insertion has no meaning without a tree).
