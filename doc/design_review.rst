Caracara-SLC design review
==========================

The plan of Caracara-SLC (doc/plan.rst) was reviewed before design work, from
the requirements and the plan alone, in three passes: normal operation, limits
with errors and mode changes, and the budgets. Each pass worked concrete cases
through the plan and kept only faults that it could show with a failing case.
Rows 1 to 13 are those findings. Rows 14 to 19 came from a second reading of
the fixed plan, rows 20 to 22 from the first synthesis, placement and model runs, and row 23 from the testbench. Where a row settled a rule, that rule is now in
doc/interface.rst.

A row is closed when its test or run has passed, and runs/ records which have.
The testbench, the protocol models and the placement runs named in the last
column have run (runs/ and doc/protocol_models.rst); the project IR script has
not been written yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 12 30 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Port 0 sends RD_UNIQUE and port 1 RD_SHARED to one line of bank 3 two
       cycles apart. The second lookup's table match is registered before the
       first has an entry, so it returns shared data in its fixed slot while
       the first invalidates the holders, and one copy goes untracked. A
       RD_SHARED one cycle after a WR_BACK of the line reads the old data in
       the same way.
     - breaks coherence
     - Each lookup compares its line with the three older lookups still in the
       pipeline, and a match cancels its fixed slot as a table match does.
     - bank pipeline model, testbench case of same-line requests 1, 2 and 3
       cycles apart from both ports
   * - 2
     - Agent A holds X dirty. B's RD_SHARED back-invalidates A while A's
       WR_BACK of X is on its way. A answers SNP_ACK without data, the
       transaction completes from the stale array, and the late WR_BACK then
       overwrites a line that B holds.
     - breaks coherence
     - A WR_BACK from an agent under back-invalidation for the same line joins
       the waiting transaction, which completes only once it has both the
       SNP_ACK and the data. doc/interface.rst states the agent's side.
     - message model, testbench case of the crossing
   * - 3
     - Every table entry of a bank waits for SNP_ACKs while a read for that
       bank holds the ingress register. The SNP_ACKs that would free the
       entries queue behind the read on the same request channel, and the port
       deadlocks.
     - breaks progress
     - A request that needs an entry or a fill-buffer slot and finds none
       completes with RETRY. SNP_ACK never needs a new entry, and no request
       waits at the ingress for a bank's internal resources.
     - message model deadlock check, testbench case with the table full and
       SNP_ACKs queued behind reads
   * - 4
     - Once a set has a spill line, every directory miss has to read the spill
       line to learn whether the record is there. A common hit on a line with
       no upstream holder then reaches the port at cycle 14 or later.
     - misses the 12-cycle hit latency
     - Each record carries a 15-bit spill summary (a valid bit and the 14-bit
       partial tag of the spilled record in the same slot), so only a partial
       match refetches. doc/interface.rst states which outcomes the fixed
       latency covers.
     - workload latency figure with spill lines present, testbench case of a
       false summary match
   * - 5
     - Almost every lookup writes its directory set, and the single-port
       macros drain writes only in cycles without a lookup. With a 12-cycle
       credit loop, a small write buffer holds a bank far below one lookup a
       cycle.
     - misses one lookup a cycle as first planned
     - 12 lookup credits and a 13-entry directory write buffer, one entry
       for each credit and one for the bank's replay. Dirty and
       replacement state are kept in flops, so lookups never write the tags.
       doc/interface.rst states the sustained rate of writing lookups, one
       every two cycles.
     - throughput workload, and a second run with one EVICT per read that
       reports its figure
   * - 6
     - ``rst_n`` falls while a victim write is half sent on AXI. AXI cannot
       abort a burst, and after the reset a reused id takes an old read's
       beats as a new fill.
     - fails the test of a reset alone
     - ``rst_n`` is also the reset of the AXI interface, shared with the
       memory controller, and of the interconnect's side of the upstream and
       snoop ports. The testbench resets its memory and agent models with it.
     - testbench reset of ``clk`` alone in mid-traffic, with an access in the
       first cycle after it
   * - 7
     - With 12 entries, twelve fills each evict a spill line. Each eviction
       needs eight tracked back-invalidations and eight data slots, which only
       transaction entries provide, so every entry waits on another.
     - breaks progress at the low end of the size range
     - The spill engine has its own eight trackers and fill-buffer slots 56 to
       63, which no entry uses at any accepted size.
     - message model deadlock check, testbench case of spill-line evictions
       with the table full
   * - 8
     - Clock gates enabled from request valids stay shut while reset is
       asserted, so synchronous resets never load. With the test enable on
       ``test_mode``, capture cannot see a fault in any enable.
     - fails the four-state reset check, costs scan coverage
     - Each gate's enable includes the local reset, and its test enable is
       ``scan_en``.
     - four-state reset simulation, scan shift simulation through every chain
   * - 9
     - With 12 entries reserved at issue for 11 cycles, a bank with seven
       misses in flight takes less than one read every two cycles.
     - costs throughput at the low end of the size range
     - Lookups reserve no entry. A lookup that needs one and finds none
       completes with RETRY (row 3).
     - testbench case with the table nearly full during a read stream
   * - 10
     - The own lane arrives with 65% of the period spent. The 229 ps that
       remain cannot hold the port buffer, the fanout to 32 comparators and
       the match tree (about 410 ps in RVT).
     - fails partition timing as budgeted
     - ``wi_l0_*`` is budgeted 40% on the launching side and 60% on the
       receiving side, and station hops keep 65 and 35. The 407 ps left are
       still short of the RVT figure, so the path needs faster cells or the
       spare cycle of the hit latency.
     - placed timing of ``slc_bank`` at SS, flat timing across both levels
   * - 11
     - The spine to bank 3 is about 1 mm long. In RVT it takes about 410 ps
       against its 350 ps share, and the inside of a partition about 300 ps
       against 250 ps, for 710 ps against the 650 ps cap. At FF, taps padded
       with cells arrive 35 ps early.
     - misses the insertion cap
     - LVT clock buffers and a wide non-default rule at both levels, budgets
       of 340 ps outside and 300 ps inside the partitions, and the near taps
       padded partly with wire.
     - flat clock report across both levels at SS and FF
   * - 12
     - Event counters in ``apb_pclk`` receive events through a handshake of
       about 21 ns, so at most one event in thirty reaches them, and a second
       ECC error within that time is lost.
     - breaks the counters and the error log
     - Registers, counters and error capture live in ``clk``. Only the APB
       access crosses, and a counter is read from a snapshot.
     - testbench counter check under sustained traffic
   * - 13
     - The bank's locked ceiling of 124,000 cells is above the 110,000
       synthesized cells that one sign-off level fits on the build machine.
     - cosmetic
     - No change. The ceiling is twice the planned 62,000 cells, as for every
       level. The design is sized to the estimate, and a level above 110,000
       cells would have to be split or take a smaller sizing parameter.
     - cell counts of the first synthesis (doc/plan.rst, Sizing)
   * - 14
     - Both ports keep a bank's issue slots full of reads that complete with
       RETRY, because its table is full. The finished misses that would free
       entries need RETURN slots that never come, so the retried reads never
       succeed.
     - breaks progress (livelock)
     - A bank with late responses waiting gets a RETURN slot at least every
       fourth issue slot. Fairness of RETRY itself is not guaranteed, and
       doc/interface.rst says so.
     - testbench table_full run: finished misses of bank 0 under retried reads,
       each within the bank's time alone plus 8 cycles per response ahead. A
       copy of the RTL without the yield passes too, so the rule itself is not
       reached yet (run 130)
   * - 15
     - Two victim writes of one line wait in the writeback buffer at once. If
       they carry different AXI ids, the memory controller may complete them
       in either order, and DRAM can keep the older line.
     - breaks data
     - A write id is ``{2'b11, line[5:0]}``, so writes to one line share an id
       and AXI keeps them in order.
     - testbench same_line run: two victim writes of one line in every bank, the
       first one's B response held, against a memory that applies a write with
       its B response and reorders B across ids. The second eviction came only
       after the first B response, so two writes were never outstanding at once
       (run 130)
   * - 16
     - A target answers SNP_ACK without data both when it held the line clean
       and when its WR_BACK is on the way. The bank cannot tell whether to
       complete at once, which can return stale data, or to wait, which hangs
       when no WR_BACK follows.
     - breaks coherence or progress
     - The pending bit of SNP_ACK (payload bit 58) says that a WR_BACK of the
       line from a target is outstanding. The waiting request completes only
       once that WR_BACK has arrived.
     - message model, testbench crossing run: 24 SNP_ACKs without data and
       with the pending bit, the WR_BACK sent before or after the SNP_ACK
   * - 17
     - A directory miss in a full set needs a victim while the spill engine
       has no room for it. Without back-pressure the victim record is lost and
       its holders go untracked.
     - breaks coherence
     - The request completes with RETRY, and the directory is left unchanged.
     - message model, testbench spill run: reads that need a victim while all
       eight spill trackers wait, then a RD_UNIQUE of every line of the sets
   * - 18
     - Agent A's read of X and a later back-invalidation of X are not ordered.
       If the back-invalidation overtakes the read data, A either answers and
       then installs an untracked copy, or waits for its read while the bank
       waits for A's answer.
     - breaks coherence or progress
     - The cluster sends read data of a line before any later
       back-invalidation of that line, the interconnect delivers both to an
       agent in that order, and agents answer without waiting for their own
       pending reads.
     - message model, testbench crossing run: a RD_UNIQUE 1 to 3 cycles after
       another agent's read of the line, and a shared holder's RD_UNIQUE queued
       behind another RD_UNIQUE
   * - 19
     - The top's locked ``[power]`` table lists only its register files. The
       top's IR check therefore draws none of the banks' current through the
       top grid and passes a grid whose real drop can exceed its 1% share.
     - misses the IR target unseen
     - None in the limits, which are locked and cannot be changed here. The
       fault is kept open in signoff/pending, and the project's IR script sums
       the drops of both levels, with the banks' 94 mW of macros each plus
       their cell power drawn through the top grid. For a hardened block the
       sign-off command takes the block's power from its own sign-off run by
       default, which would include the bank's macro power, so this row is to
       be confirmed or closed at the first sign-off run of the top.
     - project IR script across both levels, first top sign-off run
   * - 20
     - The first synthesis of the bank gave 96,665 cells against 62,000
       planned, so at 62% utilization a 240 um high partition is 350 um wide
       and the die 5.9 to 1. Over the macro rows only M6 runs east-west, and
       global routing of that partition overflowed by 350,166 tracks.
     - breaks the outline and routability
     - ``TRANSACTION_ENTRIES`` set to 12 (nearest the 290,000 cells). The die
       is sized from the netlists at 4.5 to 1 by making it taller as well as
       longer (1,286.4 x 285.9 um, partitions 296.3 x 270 um), which widens
       the band between the macro rows. The tags and fill buffer now stand
       against the north row, which leaves the lower band one corridor with
       M2 and M4 unbroken, but global routing after the clock tree still
       overflows by 78,995 tracks (run 037), so this row stays open.
     - runs 031, 095, 154 and 037, global routing of the partition
   * - 21
     - ``eo_l0_*`` feeds the next copy's own lane, so it gets the own lane's
       40% launch budget (264.6 ps after uncertainty) for a whole partition
       crossing of about 290 um plus clock to output. Placed, it arrived 334
       to 472 ps after the clock.
     - breaks partition timing
     - The 40/60 split is kept, because the own lane's receiving side into
       the tag and directory macros needs its 60% (runs 046 to 048). Each
       station stands level with the lane that it drives, so every crossing
       is a straight 296 um run, and the crossings are planned as chains of
       SLVT inverters about 60 um apart before repair. No lane output misses
       since run 046, and the top's hop misses by 4 ps at most (run 035).
     - placed timing of ``slc_bank`` (runs 031, 046 to 048, 037) and of
       ``slc_top`` through the placed abstract (run 035)
   * - 22
     - A WR_BACK queued behind the spill engine deadlocks when the spill engine
       later back-invalidates its agent. A read miss can reach DRAM while the
       dirty victim of its line still waits in the bank for a VICTIM slot.
       A write-buffer drain between a lookup's directory read and its check
       lets it decide on stale contents.
     - breaks progress, data or coherence
     - Late joins, the read-miss rule and the drain rule, now stated in
       doc/interface.rst and doc/protocol_models.rst.
     - message and pipeline models (fault targets late-join,
       miss-past-victim, drain-under-lookup)
   * - 23
     - The testbench counted a miss as a read that goes to DRAM. The bank counts
       every lookup of a read whose line is not installed, so retried reads and
       reads behind a pending fill count again, and bank 0 read 320 misses for
       74 DRAM reads in the workload.
     - breaks the counter check
     - doc/interface.rst now defines a miss per lookup. The testbench bounds
       misses by the DRAM reads below and by the DRAM reads plus retried and
       overlapping reads above, and checks hits and misses exactly over a
       stream of hits.
     - testbench workload run

No model here checks the fairness of RETRY under sustained contention. A
change to the architecture is reviewed in the same way, and its findings are
added to this table.
