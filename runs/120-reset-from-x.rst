120: Reset from X
=================

Run 120 is ``make reset-sim`` on commit 703f3eb. The four-state simulator started
``slc_top`` with every register and memory at X, held ``rst_n`` low for 32 ``clk``
cycles and ``apb_presetn`` for 4 ``apb_pclk`` cycles, and sampled 17 control outputs
for 400 cycles after each reset rose. Compile and run took under a second.

One output stayed X::

    reset_sim: X axi_wlast from cycle 0, in 400 of 400 cycles
    reset_sim: not judged, X at the end: axi_aw* axi_wdata/wstrb axi_ar*
    reset_sim: summary 1 of 17 control outputs X after reset

``axi_wlast`` comes from a register of ``slc_writeback_buffer`` that has no reset and
loads only when a write beat moves to the AXI port (``axi_wlast <= hold_beat`` under
``hold_moves``), so it holds its start value until the first victim write. The
``axi_wvalid`` register beside it is reset, and AXI asks only that ``axi_wlast`` be
known while ``axi_wvalid`` is high, so no transfer is wrong. The check holds it to the
rule of doc/checks.rst all the same, and the miss stays listed until the RTL gives the
register a reset or the rule is changed.

=================================  ==========================  ============
case                               control outputs X           verdict
=================================  ==========================  ============
both resets at minimum length      1 (``axi_wlast``)           FAIL
no reset (``reset-sim-fails``)     15, all but ``axi_bready``  FAIL, as it
                                   and ``apb_pready``          must
=================================  ==========================  ============

The run without resets also fired the RTL's assertions in every ``u_lookup``, and the
simulator exited 1. The outside's readies were held low, and the resets were not
applied apart or overlapping.
