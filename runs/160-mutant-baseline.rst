160: Mutant baseline
====================

Run 160 is the mutant check's no-mutant baseline (``signoff run signoff/slc_top.toml
--only mutants -j 4`` and the same for ``slc_bank.toml``) on commit 1362a64, with the
runs behind its cause and fix. Before the fix, seven runs failed on the RTL as Yosys
reads it while every run but the workload passed on the RTL as written::

    BENCH FAIL cycle 7229: bank 0 hit latency 87 (probe 1) differs from 12
    BENCH FAIL cycle 2478: agent 10 gets line 000c000a1 unique while agent 0 holds it (state 1)

Cause
-----

Each of ``slc_transaction_table``, ``slc_spill_engine``, ``slc_bank_sequencer`` and
``slc_bank`` was read through the check's Yosys script and put back into the RTL, the
first two behind a wrapper that packs their unpacked array ports. Only the sequencer
(and the whole bank) failed, and both failed at the same cycles as the check. The
sequencer as written and as Yosys reads it were then run side by side for 200,000
cycles on random inputs, and 33,245 output samples differed, all on ``tag_data`` and
``data_write_data`` in ``TAG_WRITE`` and ``WORD_WRITE``.

A part-select write at a variable base, such as ``tags[32*way +: 32] <= new_entry``,
is written by Yosys as a mask and a shift of the data with a negative offset
(``_25572_[$signed(_05182_) +: 256]``, with the offset ``-{way, 5'h00}``). Verilator
reads that shift as zero, so the slot was cleared instead of written. Seven sites were
affected: two in ``tag_data``, two in ``tags``, one in ``data_write_data`` and two in
``spill_words``. The last two lost the spilled records of an evicted spill line.

Fix
---

The seven writes now go through a loop of constant slices that compares the way, beat
or record slot with the loop index. Nothing else changed. After the fix the side-by-side
run showed no difference in 200,000 cycles, and the Yosys reading of the sequencer has
no shift with a negative offset left (the two left are reads at a base that is never
negative).

=======================================  ================  ================
run (seed 1)                             before            after
=======================================  ================  ================
RTL as written, 12 runs                  11 pass           11 pass
as Yosys reads it, top, 12 runs          5 pass            11 pass
as Yosys reads it, bank, 12 runs         5 pass            11 pass
hit latency as Yosys reads it            87 cycles         12 cycles
hit latency as written                   12 cycles         12 cycles
=======================================  ================  ================

The one run that still fails is the workload, in both readings and at the same cycle,
on the known mismatch between the miss counter and the bench's DRAM read count::

    BENCH FAIL cycle 8972: bank 0 miss counter reads 320, expected 74

The check therefore still judges no mutant (631 s for the top, 158 s for the bank).
It will judge them once the workload run passes, which is a change to the bench or
to the specification of the counter and not to this construct.

Mutants without the workload run
--------------------------------

To see how far the bench reaches once the workload run passes, the bank's check was
also run on a copy of the tree whose ``designs/slc_bank.json`` leaves out
``+test=workload``, so its figures are lower bounds and not sign-off figures. It took
1002 s and judged every mutant:

==========  =======  ====  ======
draw        caught   bar   result
==========  =======  ====  ======
all         24/30    26    fail
control     14/20    14    pass
==========  =======  ====  ======

The twelve survivors, by place and change:

* ``slc_transaction_table.sv:210``, ``valid[2]`` stuck at 1 in ``valid[e] && refetch[e]``
* ``slc_sram_64x256.sv:12``, ``u_tags.g_macro[1].u_sram.ce`` stuck at 1
* ``slc_transaction_table.sv:324``, ``highest_onehot_q[2]`` stuck at 0
* ``slc_transaction_table.sv:238``, ``full[t] && (full_line[t] == address)`` stuck at 0
  (replay trackers)
* ``slc_bank_sequencer.sv``, bit 5 of the constant written into ``dirty`` inverted
* ``slc_bank_lookup.sv:971``, ``rst_n`` stuck at 0 in the reset of ``join_trackers``
* ``slc_bank_sequencer.sv:499``, ``proceed`` stuck at 0 in ``fill_write = !proceed``
* ``slc_bank_sequencer.sv:574``, ``rst_n`` stuck at 1 in the reset of ``tracker_reserve``
* ``slc_bank_sequencer.sv:904``, ``rst_n`` stuck at 0 in ``dirty[s] <= '0``
* ``slc_transaction_table.sv:723``, ``allocate_valid && allocate_onehot[e]`` stuck at 1
  (``deferred``)
* ``slc_bank_lookup.sv:1147``, ``others_here != '0`` stuck at 1 (``evict_candidate``)
* ``slc_bank_sequencer.sv:910``, ``install_touch`` inverted in ``install_touch || spill_touch``

The top's check on the same copy (``designs/slc_top.json`` without the workload run)
took 1362 s and caught 22 of 30 drawn mutants (bar 26) and 12 of 20 control mutants
(bar 14), so both fail there. Its survivors are listed in
``mutants/mutants.csv`` of that run, numbers 2, 9, 13, 19, 21, 23, 26 and 28 (drawn)
and 90, 95, 96, 100, 103, 106, 108 and 109 (control). Survivor 100 is
``way == 3'(w)`` stuck at 1 in the new loop that writes ``tags`` in ``TAG_WRITE``
(``u_bank3``), so no run checks the other ways' tags after a tag write.

Not checked
-----------

Other seeds, and the transaction table and spill engine read alone through their
wrappers beyond five runs, were not run.
