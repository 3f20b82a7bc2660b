Caracara-SLC protocol models
============================

The upstream protocol and the bank's lookup pipeline are checked in two Murphi
models in ``model/murphi/``. ``slc_messages.m`` follows every message between
the agents, one bank and DRAM, one step at a time, at the smallest size at
which requests collide. ``slc_pipeline.m`` steps the lookup pipeline of one
bank clock edge by clock edge, with its transaction table, directory write
buffer and lookup credits. Both were written from doc/interface.rst and
``rtl/slc_pkg.sv``, and the rules that those do not yet state are listed at the
end of this page, so that they can be added to the specification.

Running the models
------------------

You need ``rumur`` from Debian (``apt-get install rumur``). Run::

    make -C model/murphi model

The Makefile generates each verifier, compiles it with ``-O2 -mcx16`` and runs
it on 4 threads with a limit of 300 s. It prints every reached case, then the
verdict and state count of each run, and fails when a run finds an error,
misses a case or runs out of time. Logs and counterexample traces are written
to ``build/model/``. ``THREADS`` and ``TIME_LIMIT`` can be set on the command
line.

``make -C model/murphi fault-NAME`` runs the base configuration with one rule
switched off. Each of these targets is expected to fail, and its trace is in
``build/model/*_FAULT_*.log``.

Results of the last ``make model`` run (4 min 43 s in all, including
compilation):

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 14 12

   * - run
     - size
     - states
     - rules fired
     - time
   * - ``slc_messages``
     - 2 agents, 2 lines, 2 entries, budget 3
     - 800,851
     - 2,682,613
     - 33 s
   * - ``slc_messages_agents3``
     - 3 agents, 2 lines, 2 entries, budget 2
     - 3,001,798
     - 12,024,330
     - 199 s
   * - ``slc_messages_lines3``
     - 2 agents, 3 lines, 2 entries, budget 2
     - 110,577
     - 352,081
     - 5 s
   * - ``slc_pipeline``
     - 3 lines in 2 sets, 2 entries, 6 credits, 6 buffer entries
     - 219,604
     - 2,477,932
     - 16 s

Every run passed. State counts vary by a few percent between runs, because the
verifier's threads meet states in a different order.

Message model
-------------

Contents
~~~~~~~~

The model holds one bank. Every line maps to one directory set and one cache
set, so that every request to another line competes for the same record, spill
slot and way.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - part
     - model
   * - agents
     - 2 (or 3), each with one outstanding request, a copy state per line
       (invalid, shared, unique clean, unique dirty) and one inbound
       back-invalidation per line
   * - data
     - 2 values. A unique clean copy can be stored to once, with the other
       value, which makes it dirty.
   * - directory set
     - one record (line, presence, shared or unique), with its spill summary
   * - cache set
     - one way, holding a data line (clean or dirty) or the spill line
   * - spill line
     - one record slot
   * - spill engine
     - one move register for a victim record and one back-invalidation
       tracker with its own data slot
   * - transaction table
     - 2 entries. An entry waits behind an older request, for SNP_ACKs, for
       DRAM or for a way, and holds a late response until its RETURN slot.
   * - victims
     - one dirty line in the bank waiting for a VICTIM slot, then a writeback
       buffer of 2 lines in the top, each freed by its B response
   * - DRAM
     - one value per line. Writes complete in order, as one AXI id requires.

The interconnect is modelled as follows. Requests are taken in any order, so
both ports and every arrival order are covered. The answers of all targets to
one back-invalidation are gathered into one SNP_ACK, which carries the dirty
line or the pending bit of whichever target had it. Responses and
back-invalidations reach an agent in any order, except that read data of a
line is delivered before a back-invalidation of that line that was sent after
it. RETRY sends the request again at once.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - check
   * - ownership
     - At most one agent holds a line unique, and then no other agent holds it.
       Every copy is in its record (directory, spill slot or move register) or
       has a back-invalidation on its way.
   * - data
     - Every DATA response carries the newest value, and every copy holds it.
       A line that nothing is using has the newest value in DRAM, and a clean
       cached copy matches it.
   * - order
     - Writes of one line complete in DRAM in the order in which they entered
       the writeback buffer. No back-invalidation of a line is sent to an
       agent while read data of that line for that agent waits for a RETURN
       slot.
   * - unexpected messages
     - A response without a request, a second response, ERROR, a WR_BACK
       from an agent that is not the unique holder, an answer to a
       back-invalidation that nothing waits for, and two dirty answers to one
       back-invalidation all stop the run.
   * - progress
     - From every reachable state, a continuation exists in which every
       request is answered, every entry is freed and every victim reaches
       DRAM.
   * - reached cases
     - RETRY, a WR_BACK joining a back-invalidation, a WR_BACK waiting behind
       a new back-invalidation, SNP_ACK with data and with the pending bit,
       refetch, a victim record moved to the spill engine, a spilled record
       back-invalidated, room made in a full spill line (three-line run
       only), a WR_BACK waiting for a way, two writes of one line in the
       writeback buffer, a miss waiting for a victim still in the bank, dirty
       data in the spill tracker, and both entries and the tracker busy at
       once. A case that is never reached fails the run.

Each agent issues at most its budget of requests (3, or 2 in the larger
runs), so every run ends. Retries do not count against the budget.

The progress check assumes strong fairness. Every RETRY is sent again, and a
choice that stays possible (a port, an issue slot, a RETURN or VICTIM slot, a
DRAM write) is eventually taken. The specification does not guarantee the
fairness of RETRY, so the check shows that no request can be blocked for
good, not that one cannot be retried for ever. The bound of one RETURN slot in
every four issue slots is not modelled, because under this assumption it
changes nothing. It must be checked in the testbench.

Left out
~~~~~~~~

* Sizes: 8 ways, 8 records per set, 8 spill slots, 8 spill trackers, 32
  entries and 16 agents are cut to the sizes above. With two lines, a full
  spill line and a partial-tag false match cannot occur. The three-line run
  reaches the first, and no run reaches the second.
* The back-invalidation of all eight records of an evicted spill line is one
  record, and the tracker is the only one.
* A refetch swaps the records in one step. The transaction table must keep
  fills, evictions and spills of the cache set away from the spill line
  between the read and the rewrite, which the model takes as given.
* Directory ECC errors, resets, the snoop, memory and writeback credits of the
  lanes, memory-read credits, the partition timing and the data beats are
  not modelled.
* The larger runs cut the request budget to 2, so they cover shorter
  histories than the base run.

Pipeline model
--------------

Contents
~~~~~~~~

The model steps one bank at each clock edge. The top issues at most one
lookup a cycle, and only with a credit. The lookup is the plan's pipeline for
the own lane, without the stations.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - work in the model
   * - 1
     - The directory macro captures the set and the table match is
       registered. The line is compared with the three lookups issued one,
       two and three cycles earlier, and a match cancels the fixed slot.
   * - 2
     - The macro outputs are registered.
   * - 3
     - The directory check takes the newest write-buffer entry of the set, if
       there is one, in place of the macro contents.
   * - 4
     - The verdict takes the write of the lookup one cycle ahead, if it wrote
       the same set, and then decides. A cancelled lookup takes an entry or
       RETRY. Any other lookup answers in its fixed slot or takes an entry (or
       RETRY when the table is full), and may write its set. A write enters
       the write buffer at this edge.

The directory holds 2 sets and 3 lines (two lines share set 0). Set contents
are tracked as their age against the newest write of the set. The transaction
table has 2 entries, and any entry may finish in any cycle. The top has 6
credits and the write buffer 6 entries, because the plan gives the buffer one
entry for each of its 12 credits. The plan's thirteenth entry serves the
replays, which the model leaves out. A credit comes back one cycle after the lookup turns out to
write nothing, or after its write drains. A write drains, oldest first, in a
cycle without a lookup. A drain may also be skipped, because refetch swaps use
the same idle cycles of the directory port.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - no stale directory state
     - A lookup that is not cancelled decides on the newest contents of its
       set.
   * - no fixed slot under a pending transaction
     - A lookup answered in its fixed slot finds no table entry of its line.
   * - credits
     - Credits at the top, credits on their way back, lookups before their
       verdict and buffered writes add up to exactly the credit count in
       every state, so no credit is lost or counted twice.
   * - write buffer
     - A write never finds the buffer full.
   * - progress
     - From every reachable state, the bank can drain its buffer, finish its
       entries and get every credit back.
   * - reached cases
     - table match, the same line one, two and three cycles apart, a held
       drain, a check from the write buffer, a verdict forwarded from the
       lookup ahead, RETRY with the table full, a full write buffer and no
       credit left

Left out
~~~~~~~~

* Record contents, tags, data beats, the read-bus slot rules, RETURN and
  VICTIM commands (they appear only as cycles without a lookup) and SNP_ACK
  lookups are not modelled. Whether a lookup writes or takes an entry is a
  free choice at its verdict.
* Replays of waiting entries and the directory writes that entries make when
  they finish are not modelled. The model assumes that a transaction's
  directory record is written by the lookup that takes its entry.
* The credit loop is one cycle instead of twelve, and the stations of banks 1
  to 3 are left out, since they only delay the lookup and its credit.
* The pipeline follows the four edges of the plan. The RTL pipeline in
  doc/bank.rst (S0 to S6, with the push to the write buffer in S5 and
  forwarding from S4, S5 and S6) is more detailed and is not modelled.

Seeded faults
-------------

Each fault target switches off one rule of the base configuration. Every one
failed, with the error and the number of states explored before it shown
below. The last column gives the essence of its counterexample.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - target
     - error
     - states
     - counterexample
   * - ``fault-ignore-pending``
     - stale read data
     - 599
     - Agent B holds X dirty and sends WR_BACK. A's RD_UNIQUE of X
       back-invalidates B, which answers with the pending bit. The bank
       completes on the SNP_ACK alone, and A gets the old value.
   * - ``fault-early-free``
     - back-invalidation ahead of read data
     - 42
     - B's RD_SHARED of X misses, and its DATA waits for a RETURN slot with
       the entry freed. A's RD_UNIQUE of X then finds B in the record and
       back-invalidates B before B has its data, so B would answer and then
       install an untracked copy.
   * - ``fault-late-join``
     - progress
     - 780,918
     - A holds X dirty, and X has the only record of the set. B's RD_SHARED
       of Y moves X's record to the spill engine, and A's WR_BACK of X waits
       behind the move. The spill line takes the way, and Y's fill then
       evicts it, so the tracker back-invalidates X at A. A answers with the
       pending bit, and the tracker waits for the WR_BACK, which waits behind
       the tracker.
   * - ``fault-write-order``
     - DRAM write order
     - 98,881
     - X is dirty in the cache and again at A. A miss of Y spills X's record,
       and the spill line takes the way, so X's cached copy becomes a victim
       write. Y's fill evicts the spill line, and A's dirty answer becomes a
       second victim write of X. Completing the second first leaves the
       older value in DRAM.
   * - ``fault-miss-past-victim``
     - stale read data
     - 15,177
     - B writes X back into the cache. B's miss of Y evicts X, which waits in
       the bank for a VICTIM slot. A's RD_UNIQUE of X misses, reads DRAM
       before the victim has left, and gets the old value.
   * - ``fault-no-inflight``
     - fixed slot under a pending transaction
     - 1,662
     - Two lookups of one line two cycles apart. The older takes an entry at
       edge 4, after the younger's table match was registered, and the
       younger answers in its fixed slot.
   * - ``fault-short-inflight``
     - fixed slot under a pending transaction
     - 26,035
     - With the compare cut to two older lookups, the same happens three
       cycles apart, where the older allocates at the edge that registers the
       younger's table match.
   * - ``fault-no-bypass``
     - stale directory state
     - 1,408
     - Two lookups of different lines of one set two cycles apart. The older
       writes the set, and the younger decides on the macro contents that it
       read before the write.
   * - ``fault-no-forward``
     - stale directory state
     - 1,622
     - The same one cycle apart. The older's write enters the buffer at the
       edge of the younger's check, so only forwarding at the verdict gives
       the younger the new contents.
   * - ``fault-drain-under-lookup``
     - stale directory state
     - 17,903
     - A lookup reads the macro while an older write of its set is still
       buffered. The write drains in the next cycle, which has no lookup, and
       the lookup's check at edge 3 finds it in neither the buffer nor its
       macro read.
   * - ``fault-early-credit``
     - credit count
     - 68
     - A writing lookup returns its credit at the verdict and again at the
       drain, so the top can issue more lookups than the buffer holds.

The pending-bit and read-before-back-invalidation faults break rules that
doc/interface.rst already states. The drain fault is the plan's pipeline as
written, which has no rule for a drain between a lookup's macro read and its
check. The late-join and miss-past-victim faults break rules that the
specification does not yet state.

Rules to add to the specification
---------------------------------

The models rely on the following rules, which doc/interface.rst does not state
yet. Rules 1 to 3 and 11 to 14 are each shown necessary by a fault above.
The others were chosen while the models were written, and the models pass
with them.

1. A WR_BACK that waits behind an older request to its line joins any
   back-invalidation of that line to its agent that an entry or the spill
   engine sends later, and completes with DONE. It never waits for an entry
   that waits for it.
2. A read miss is not sent to DRAM while a victim of its line is still in the
   bank waiting for a VICTIM slot, as well as while its victim write has no B
   response.
3. A transaction entry matches its line until its late response has left in a
   RETURN slot.
4. A request whose record must displace the directory victim (allocation, or
   the swap of a refetch) completes with RETRY when the victim's line has a
   pending request or the spill engine is still moving a record, and changes
   nothing. The record of a line with a pending request therefore stays in
   the directory until the request finishes. This adds a RETRY case to the
   list in doc/interface.rst.
5. A waiting request completes once it has the SNP_ACK and, if the SNP_ACK
   had the pending bit, the joined WR_BACK. The two can arrive in either
   order, and a WR_BACK can join before the back-invalidation reaches its
   agent.
6. Back-invalidations of the spill engine take a joining WR_BACK and wait for
   it, like those of a transaction.
7. Dirty data that a back-invalidation brings to a waiting read is written
   into the cache as dirty before the read completes, and the requester gets
   the line clean (shared for RD_SHARED, unique clean for RD_UNIQUE).
   Without this, a clean EVICT of the new copy would lose the data. In the
   model, dirty data taken by the spill engine goes to DRAM as a victim
   write. The RTL installs it as a dirty line instead, which the model does
   not cover.
8. EVICT never waits and never retries. On a line with a pending request, or
   whose record is spilled or being moved, it changes nothing and completes
   with DONE. The presence bit that stays set only causes a later
   back-invalidation that the agent answers without data.
9. A record whose presence vector becomes empty is freed, and its spill
   summary stays valid.
10. RD_SHARED gives a shared copy even when no other agent holds the line.
11. Between a lookup's macro read and its write-buffer check, no write of its
    set leaves the buffer unseen. Either the drain is held, as in the model,
    or the check also sees the entry that drains in the same cycle.
12. The directory check takes the newest buffered write of its set, and the
    verdict takes the write of the lookup one cycle ahead when it wrote the
    same set. A write enters the buffer at its verdict.
13. The in-flight compare is made when the lookup's table match is
    registered, against the lookups issued one, two and three cycles
    earlier. The oldest of them allocates its entry at that same edge.
14. A cancelled lookup and a RETRY write nothing and return their credit at
    the verdict. A writing lookup's credit returns when its write drains.
15. A transaction's directory record is written once, by the lookup that
    takes its entry, with its final holders.

Testbench cases
---------------

Each counterexample above becomes one directed case of the top-level
testbench. Every case also checks that each request gets exactly one response
and that the memory model holds the newest data at the end.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - fault
     - directed case
   * - ignore-pending
     - A holds X dirty and sends WR_BACK of X. B's RD_UNIQUE of X reaches the
       bank first. The agent model answers SNP_ACK without data and with the
       pending bit, once with the WR_BACK arriving before the SNP_ACK and once
       after. B must receive A's data, and the WR_BACK must complete with
       DONE.
   * - early-free
     - B's RD_SHARED of X misses, and RETURN slots are held off by keeping
       the port's issue slots busy. A's RD_UNIQUE of X follows. The
       back-invalidation of X to B must appear on ``snp_*`` only after B's
       DATA on the read channel.
   * - late-join
     - A holds X dirty, with the cache set and directory set of X full. B's
       read of Y in the same directory set spills X's record, A's WR_BACK of
       X arrives in the next cycles, and a fill in the cache set evicts the
       spill line. A answers the back-invalidation with the pending bit. The
       WR_BACK must complete with DONE, X's data must reach DRAM, and nothing
       may hang.
   * - write-order
     - Two victim writes of X wait in the writeback buffer, one from an
       eviction of X's cached line and one from a dirty answer to a
       spill-line eviction. The memory model reorders writes across ids and
       keeps one id in order. DRAM must end with the newer line.
   * - miss-past-victim
     - B writes X back, and a fill of another line in the cache set evicts X
       while VICTIM slots are held off. A's RD_UNIQUE of X must return B's
       data, and its AXI read must follow the B response of X's write.
   * - no-inflight, short-inflight
     - Same-line requests one, two and three cycles apart from both ports,
       the older one a miss or a back-invalidation, the younger a hit. The
       younger must not answer in its fixed slot and must see the older's
       result.
   * - no-bypass, no-forward
     - RD_SHARED of X and RD_SHARED of Y, with X and Y in one directory set,
       one and two cycles apart. A later RD_UNIQUE of X from a third agent
       must back-invalidate the first reader.
   * - drain-under-lookup
     - A lookup that writes set S, then a lookup of S in the cycle after that
       write enters the buffer, followed by a cycle without a lookup. The
       second lookup must see the first one's change, checked as in the
       previous case.
   * - early-credit
     - A stream in which every lookup writes (one EVICT per read) at the
       highest rate. The top must never issue without a credit, and the
       write buffer's overflow assertion must stay silent.
