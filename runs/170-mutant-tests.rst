170: Tests for the top's surviving mutants
==========================================

Run 170 is the top's mutant check on commit fc79502 (``signoff run
signoff/slc_top.toml --only mutants --out build/mut_top_base -j 4``, 1687 s).
It caught 22 of 30 drawn and 12 of 20 control mutants, below the bars of 26
and 14, the same figures as run 039. Neither proof finished (Yosys stopped
after 15 minutes each), so no survivor was replaced as equivalent. This record
gives what each survivor changes at the ports and the test added for it. Only
testbench files changed. The RTL and the draw are those of run 170.

Survivors
---------

Each survivor was repeated alone on a Verilator build of the check's mutated
netlist with the new bench (the build and run commands of
``mutants/bench0/build.log.cmd`` and ``mutants/runs/NUMBER.log.cmd``, run 173).
The no-mutant case (number 150) passed the same_line and table_full runs in
that build.

======  =======  ============================================  ===========================================
number  draw     place and change                              outcome with the new bench
======  =======  ============================================  ===========================================
2       all      slc_spill_engine.sv:109, bank 0 reports       survives (below)
                 another tracker's set
9       all      slc_lane_scheduler.sv:517, bank 3 credit      caught by table_full, EVICT burst to bank 3:
                 check compares with 0, not 1                  ``line 000a000a7 was back-invalidated at
                                                               0020 after every holder sent EVICT``
13      all      slc_apb_bridge.sv:61, request_wdata[25]       survives, changes no output
                 inverted
19      all      slc_dir_ecc_correct.sv:39, uncorrectable      survives, changes no output that a port
                 stuck at 0 (bank 0 lookup, way 7)             can reach
21      all      slc_registers.sv:148, low half flag of bank   survives (below)
                 0's refetch counter updated every cycle
23      all      slc_bank.sv:970, bank 1 writes beat 1 of a    caught by table_full, WR_BACKs with every
                 WR_BACK that holds no entry                   entry in use: ``line 000a80371 beat 1 is
                                                               not the newest value``
26      all      slc_sram_64x256.sv:12, bank 2 tag macro 1     caught by same_line, tag macro pair:
                 enabled in every cycle                        ``line 002c00992 beat 0 is not the newest
                                                               value``
28      all      slc_clock_gate.sv:10, line register of        caught by same_line, victim pair in bank 0:
                 writeback entry 5 loaded in every cycle       ``line 001880f18 beat 0 is not the newest
                                                               value``
90      control  slc_transaction_table.sv:617, bank 1 drops    survives (below)
                 the latched DRAM read for one cycle
95      control  slc_bank_sequencer.sv:678, bank 2 keeps the   survives (below)
                 old victim slot index
96      control  slc_bank_lookup.sv:744, bank 2 holds back     caught by same_line, EVICT then read: ``bank
                 the wrong lookups behind a directory write    2: EVICT and a read 1 cycles later leave
                                                               line 00040050a back-invalidated at 000e``
100     control  slc_bank_sequencer.sv:833, bank 3 writes      survives (below)
                 all ways of its copy of the tags
103     control  slc_bank_lookup.sv:1069, bank 0 s5_write      survives (below)
                 not reset
106     control  slc_bank_sequencer.sv:921, every hit of       survives (below)
                 bank 3 touches set 22's replacement bits
108     control  slc_dir_ecc_correct.sv:39, uncorrectable      survives, as number 19
                 stuck at 0 (bank 1 spill decode)
109     control  slc_transaction_table.sv:734, bank 2 keeps    survives (below)
                 entry 11's DRAM flag at allocation
======  =======  ============================================  ===========================================

Causes and new tests
~~~~~~~~~~~~~~~~~~~~

Number 9 lets the top issue to bank 3 on its last lookup credit in the cycle
after an issue, which wraps the count. No run had used up a bank's 12 credits.
EVICTs of held lines each write a record, so 32 of them from both ports in
consecutive cycles drain the credits. The burst runs in banks 0 and 3, and a
RD_UNIQUE of every line afterwards must back-invalidate nobody.

Number 23 writes beat 1 of a WR_BACK that got no fill-buffer entry into the
entry last offered for one. That entry is in use only when the table is full,
which no run combined with WR_BACKs. Four WR_BACKs now go to banks 1 and 2
while 11 misses wait for held fill data, and each line is read back.

Number 26 enables the upper tag macro of bank 2 in every cycle, so a tag write
of a lower set also overwrites the upper set at the same address. The bench
never had a dirty line in one macro and a fill at the same address of the
other. Every bank now gets that pair in both directions.

Number 28 reloads the line address of writeback entry 5 in every cycle. Bank 0
never had six victims in the buffer at once. The reworked victim pair (below)
queues up to eight writes of one id in bank 0 behind a held B response and
reads every line back.

Number 96 holds back lookups that could have been stacked and lets a read act
on a record slot that the lookup ahead has just rewritten. Only bank 0 and
bank 3 ran same-line pairs, and those start with reads, which the scheduler
never issues in consecutive cycles. An EVICT takes one cycle, so an EVICT
followed 0 to 3 cycles later by another agent's read of the same cached line
now runs in every bank. In the same cycle the RTL may take the read first, and
the EVICT then leaves its presence bit, which the specification allows.

Survivors left
~~~~~~~~~~~~~~

Numbers 13, 19 and 108 change no output that a port can reach. Bits 31 to 2 of
``apb_pwdata`` are never read, and a directory record with a bit error cannot
be made from the ports, because ``rst_n`` clears the directory and nothing
writes a record with bad check bits.

Number 21 shows only when the low half of bank 0's refetch counter reaches
0xFFFF, after 65,535 refetches, which no run of a few seconds reaches.

Number 90 drops the latched DRAM read of bank 1 for the cycle after a read is
taken, so the next read leaves one cycle later. The outcome is the same, and
the specification bounds no miss latency.

Number 95 copies a victim into the slot index of the previous victim. That slot
is free again unless two dirty victims of bank 2 wait in the bank at once,
which needs all 16 of its writeback credits in use. A trial that held every B
response of one write id and installed 20 uncached lines in four sets of that
id evicted only one dirty line, because the fills before it had not left every
way dirty, and it was not kept.

Number 100 writes every way of the sequencer's own copy of the tags in
TAG_WRITE. The macro receives the correct set, and the copy is reloaded by the
next TAG_READ, so the mutant looks equivalent, but no proof finished.

Number 103 leaves ``s5_write`` to follow ``s4_write`` in the first cycle of
``rst_n``. The stray directory write lands while ``rst_n`` is low, and the
directory is cleared after ``rst_n`` rises.

Number 106 touches set 22's replacement bits on every hit of bank 3. It
changes only which way of that set is replaced, which the specification leaves
open.

Number 109 keeps entry 11's DRAM flag when the entry is allocated. Only
``rst_n`` (or the all-ones start) can leave the flag set on a free entry, and
the first allocation of entry 11 after that is a read miss of a line that no
agent holds, which wants the same DRAM read.

Number 2 shows only in the cycles in which a spill tracker moves a record
whose line is still unknown and a request of that line arrives, which no run
times.

Two bench weaknesses
--------------------

Two victim writes of one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same_line run now gets two victim writes of one line into the cluster at
once. The line's first write has its B response held, and fourteen lines of
the set that agents hold but the cache no longer does are written back, which
installs them and evicts the line a second time. The bench then lets one B
response through and reads the line while the second write's B is held::

    [26061] bank 0 line 001800118: second write issued 5 cycles after the first one's B response
    [31923] bank 3 line 001800127: second write issued 5 cycles after the first one's B response

A copy of the RTL outside the repository (run 171) cleared the writeback
buffer's per-id tail on any B response of the id, not only on the tail's own.
The same_line run of commit fc79502 passed on that copy. The new run failed on
it, on the RTL's assertion at slc_writeback_buffer.sv:478 and, with
``+verilator+noassert``, with the read of the line still waiting::

    BENCH FAIL cycle 46080: request opcode 0 agent 3 line 001800118 id 20 on port 0 has no response after 20000 cycles

An earlier version of the same run, which sent the fourteen WR_BACKs at once,
failed on that copy with ``AR of line 001800118 before the B response of its
victim write`` and stale read data. Sent together, some evictions were linked
after the first B response and the copy then passed, so the WR_BACKs are sent
one at a time. The ``bench_victim_pair`` row is removed from signoff/pending.

RETURN yield
~~~~~~~~~~~~

No run reaches the every-fourth-slot rule yet. A RETURN takes the cycle after
each read grant, because the read heads are not eligible in that cycle, so
reads alone never hold it off. Three streams were tried in table_full against
six finished misses of bank 0 on port 0 (run 172), on a copy of the RTL with
the port yield or the bank yield removed:

==========================================  ====================  ====================
stream                                      worst, with yield     worst, without yield
==========================================  ====================  ====================
RD_SHARED hits, port 0 to banks 1 to 3      123 (alone 121)       123
RD_UNIQUE hits and WR_BACKs, port 0         122 (alone 121)       122
RD_UNIQUE and WR_BACK, 64 lines, port 0     123 (alone 124)       123
RD_UNIQUE and WR_BACK, port 1 to bank 0     214 (alone 123)       214 (bank yield)
==========================================  ====================  ====================

Figures are cycles from the last fill beat to the DATA response. The mixed
streams reached only 0.3 to 0.46 requests a cycle, short of the read and
WR_BACK heads in every cycle that would hold a RETURN off. With RD_SHARED hits
from port 1 to bank 0, 3 of the 6 misses had not returned after 3,000 cycles,
and the scheduler had no RETURN request of the bank, so the bank itself did not
produce them. The specification does not bound that pace. None of these streams
was kept, and the ``bench_return_yield`` row stays.

Results
-------

The checks below ran on commit af5baf2, whose RTL is that of run 170::

    signoff run signoff/slc_top.toml --only mutants --out build/mut_top -j 4
    signoff run signoff/slc_bank.toml --only mutants --out build/mut_bank -j 4
    signoff run signoff/slc_top.toml --only design,bench --out build/bench_top
    signoff run signoff/slc_bank.toml --only design,bench --out build/bench_bank

=====================  ===========  ===========  =====  ======
check                  before       after        bar    result
=====================  ===========  ===========  =====  ======
top, all drawn         22 of 30     26 of 30     26     pass
top, control           12 of 20     13 of 20     14     fail
partition, all drawn   26 of 30     26 of 30     26     pass
partition, control     14 of 20     14 of 20     14     pass
=====================  ===========  ===========  =====  ======

The top's check (run 176, 1662 s) caught numbers 9 and 23 in table_full and
26, 28 and 96 in same_line, and left the eleven survivors above. Its control
figure stays one short of the bar, so the ``slc_top:mutants`` row of
signoff/pending stays with the new figures. Neither proof finished in this run
either. The partition's check (run 177, 1456 s) passes as in run 039.

Both bench checks pass. For the top (run 174) the twelve runs took 39.4 s of
simulation, with ``bench_hit_latency_cycles`` 12 and
``bench_read_beats_per_port_cycle`` 1.0. For the partition (run 175) they took
43 s while both mutant checks ran beside them, which the check reports as a
note. Run one after another beside the runs of commit fc79502, built the same
way on the same loaded machine, the twelve runs took 38.2 s against 35.1 s
(run 178). same_line grew by 0.9 s and table_full by 0.4 s. The ten runs that
did not change differed by up to 0.6 s either way, so the margin under 40 s
depends on the machine's load.

Not checked
-----------

Other seeds of the draw and the gate-level runs were not run. The survivors
that look equivalent were not proved, because both proofs of run 170 stopped
at their time-out.
