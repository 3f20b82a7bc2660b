290: Coverage of both levels
============================

Runs 290 to 298 measure sign-off's coverage check at both levels, add bench
cases for what the twelve runs did not reach, and put the check into CI. Run 296
is the top's mutant check on the same bench.

Starting point
--------------

Runs 290 and 291 ran ``signoff run signoff/LEVEL.toml --only coverage -j 4`` on
commit 4212c68. Both levels were already above the bar of 90%, and each failed
only on the ``slc_*:coverage`` row of signoff/pending, under which nothing
failed::

    FAIL  coverage     3 of 4 items passed, 173 s
            fail pending/*: nothing fails under the pending row slc_*:coverage: remove the row

Each run took about 3 minutes (2 min 55 s for the partition and 3 min 3 s for
the top, wall clock) and held at most 2.4 GB. Of the 23 points that the
partition missed, 7 lie in the handling of directory records with bad check
bits. The top missed the same points and 8 more: the ECC log, the carry into a
counter's high half and the three test-mode bypasses of the resets.

New cases
---------

Every case checks outcomes that doc/interface.rst or doc/bank.rst fixes, and
tb/README.rst describes them.

* Victims without writeback credits (table_full, bank 2). Five cache sets of
  dirty lines are evicted by 40 writebacks while every B response is held, so
  the bank's 16 writeback credits and its 16 victim slots fill up and the last
  installs wait for a slot. All 40 lines must reach DRAM with their newest
  value, and no read of a line may reach AXI while its write waits for B. The
  AXI model now also fails a bank with more than 16 writes waiting for B.
* A burst of 32 EVICTs to bank 1 with two lines in each directory set
  (table_full), so that an EVICT meets the directory write of the one just
  ahead. No line may be back-invalidated afterwards.
* A fill after a hit (same_line, banks 0 and 3). The line hit last in a cache
  set must not be the next one replaced, also after hits of eight lines of
  another set.

The first case reaches the install that waits for a victim slot
(rtl/slc_bank_sequencer.sv:683), and the second the stacked EVICT of the lookup
(rtl/slc_bank_lookup.sv:1181, 1182 and 1231). The third covers no new line but
catches a control mutant (below).

Exclusions
----------

``[[coverage.exclude]]`` entries in both configurations leave out the handling
of directory records with bad check bits in ``slc_bank_lookup`` and
``slc_bank_sequencer``, and, at the top, the ECC log of ``slc_registers`` that
only such records fill. ``rst_n`` clears every record to the all-zero codeword,
every write is encoded and the macro models return what was written, so no
input produces a bad record. Each entry matched its points in run 297 (6 in
each bank unit and 9 in the registers).

Results
-------

Run 298 is the new CI step alone on commit cd11b2e with the pending row
removed: both levels side by side, two threads each.

=========  ======================  ======================  ==================
level      lines                   branches                run
=========  ======================  ======================  ==================
slc_bank   97.89% (1483 of 1515)   96.70% (645 of 667)     290, before
slc_bank   99.33% (1486 of 1496)   98.17% (644 of 656)     298
slc_top    98.22% (2375 of 2418)   97.07% (992 of 1022)    291, before
slc_top    99.50% (2375 of 2387)   98.40% (986 of 1002)    298
=========  ======================  ======================  ==================

The step took 299 s (296 s for the partition and 249 s for the top, each
beside the other). Run 297, the same step before the pending row was removed,
failed at both levels on that row and ended with exit 1 after 271 s, which
shows that the step fails when either level fails.

The bench check passes at both levels with the new cases (runs 293 and 294).
The twelve runs of the top took 39.0 s of simulation against 42 s on commit
4212c68 (run 292), on a machine under different load. Simulated time grew from
178 to 186 us: table_full from 11 to 16 us and same_line from 23 to 26 us. The
partition's run (294) took 47 s beside a simulator build and reported the 40 s
note.

Mutants
-------

The two survivors were first tried on a copy of the RTL outside the repository
(run 295), with each change applied in every bank. Survivor 106 failed same_line::

    BENCH FAIL cycle 25263: bank 3: line 00340005b, hit last in cache set 22, was evicted by the next fill of the set

A change of the victim slot index failed table_full on stale lines read back
from DRAM. The draw's survivor 95 turned out to be another change, though: run
296 names it as ``chosen_spill`` inverted as the condition that picks the
victim slot, and it survives the new case.

Run 296 (``signoff run signoff/slc_top.toml --only mutants -j 2``, 42 min, at
most 14.2 GB) caught survivor 106 in same_line and left the ten others of run
176. The top now catches 26 of 30 drawn and 14 of 20 control mutants, which
meets both bars, so the ``slc_top:mutants`` row is removed from signoff/pending.
Neither proof finished within its time-out, so no survivor was replaced as
equivalent.

Not reached or not run
----------------------

These points stay uncovered at the top (the partition misses the same ones
inside ``slc_bank``):

* The reserved-opcode branch of the lookup (rtl/slc_bank_lookup.sv:1325), which
  the top never sends to a bank.
* A replay blocked by a tracker (rtl/slc_bank_lookup.sv:1024, 1032, 1034), a
  late ERROR for a WR_BACK (982), a unique record with other holders (878), a
  WR_BACK that joins a spill tracker (rtl/slc_spill_engine.sv:239) and a new
  spill line that waits for a victim slot (rtl/slc_bank_sequencer.sv:711).
* A DRAM read held while the bank has no memory credit
  (rtl/slc_transaction_table.sv:618 and 621), the defensive ``default`` of the
  sequencer's state machine (889) and a condition that is always true in its
  arm (699).
* The carry into a counter's high half (rtl/slc_registers.sv:160), which needs
  65,536 events in one bank.
* The test-mode bypasses of the reset synchronizers (rtl/slc_top.sv:318 to
  320), since the bench holds ``test_mode`` at 0.

The partition's mutant check, gate-level runs and other seeds were not run.
Survivor 95 and the other control survivors remain as runs/170-mutant-tests.rst
describes them, apart from 106.
