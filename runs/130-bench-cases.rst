130: Testbench cases for livelock, victim writes, spill trackers and snoop order
==================================================================================

The top-level testbench was run on the RTL of commit 703f3eb with the counter
check changed and five cases added, all inside the twelve runs. Every figure
below comes from Verilator builds of commit aa2c8c0 and, for the two-port
phase of table_full and the run times, of commit ed2f69e (``--x-initial unique
--x-assign unique --assert``, seed 1 unless given).

Counter check
-------------

The workload run failed because the bench counted a miss as a read that goes to
DRAM, while the bank counts every lookup of a read whose line is not installed.
The run now reads, per bank::

    bank 0: 516 read lookups, 196 hits, 320 misses, 74 DRAM reads, 246 retried, 0 overlapping

Hits and misses add up to the read lookups, misses lie between the DRAM reads
and the DRAM reads plus retried and overlapping reads, and the stream of 768
hits moved the hit counter by exactly its reads and the miss counter not at
all.

Results
-------

===============================  ==========  ====================================================
case                             run         result
===============================  ==========  ====================================================
finished misses against retries  table_full  passes: 11 late responses alone take up to 205
                                             cycles from their fill data, 48 under 442 retries
                                             on port 0 at most 225, 48 under reads on both
                                             ports in every cycle at most 227, bound 293
two victim writes of one line    same_line   passes: DRAM ends with the newer line in every bank,
                                             but the second eviction came only after the first
                                             B response (below)
SNP_ACK with the pending bit     crossing    passes: 24 SNP_ACKs without data and with the
                                             pending bit, WR_BACK before or after them
spill engine full                spill       passes: 8 spill trackers waiting, 4 of 4 reads that
                                             needed a victim retried, every holder found later
read data before snoop           crossing    passes: 16 pairs in order, 8 of 8 back-invalidations
                                             met the holder's pending RD_UNIQUE, no deadlock
===============================  ==========  ====================================================

The twelve runs take 21.3 s one after another (spill 4.1 s, same_line 2.1 s,
reset_handshake 2.2 s, every other run under 2 s). ``signoff run
signoff/slc_top.toml --only bench -j 4`` on commit 38ef3ad passed all twelve
runs in 27.5 s of simulation (figure ``rtl_simulation_s``), with
``bench_hit_latency_cycles`` 12 and ``bench_read_beats_per_port_cycle`` 1.0.
It failed only on the three pending rows of bench runs that now pass.

Two faults were put into a copy of the RTL outside the repository. With the
scheduler's port and bank yield removed, table_full passed with the same
figures, so the livelock case does not reach the every-fourth-slot rule: RETURN
slots still find cycles without an eligible read head, and retries reached
about one every three cycles. With the lookup's spill-tracker check removed,
the spill run stopped on the RTL's assertion at rtl/slc_spill_engine.sv:242
before the bench's own check.

With the first write's B response held, reads of the line's cache set wait for
it, because they share its AXI write id, and eight WR_BACKs of other lines of
the set did not evict the line. Two writes of one line were therefore never
outstanding at once, and the reordering memory could only check the order of
writes that the RTL had already serialized. The first version of the case held
B until the second write appeared and hung on those reads, which is how the
shared-id wait was seen.

Random start and mutants
------------------------

From ``+verilator+rand+reset+2`` with seeds 1 to 3, all twelve runs pass with
seed 1. With seeds 2 and 3 all 24 stop at time 0 on the assertion at
rtl/slc_lane_scheduler.sv:599, whose ``disable iff`` reads a synchronized reset
that is still random. The same 24 runs pass with ``+verilator+noassert``.

``signoff run signoff/slc_top.toml --only mutants -j 4`` ran for 10 min 20 s
and judged no mutant: with no mutant on, workload, same_line, crossing, spill,
random, random_dense and cases fail on the RTL as Yosys reads it (hit latency
87 cycles beside a spill line, lost directory records), while the RTL as
written passes every run. ``signoff/slc_bank.toml`` stops the same way after
2 min 50 s, so the difference lies inside ``slc_bank``. Read alone through the
same Yosys script and put back into the RTL, ``slc_bank_lookup``, the arrays
(directory, tag, data, fill buffer) and both stations pass spill and workload.
The transaction table, spill engine and sequencer have unpacked array ports
and could not be swapped alone, so the fault lies in one of them or in
``slc_bank`` itself. No caught counts exist yet against the bars of 26 of 30
and 14 of 20.
