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

Not checked
-----------

Other seeds, and the transaction table and spill engine read alone through their
wrappers beyond five runs, were not run.
