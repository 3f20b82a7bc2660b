Caracara-SLC plan
=================

Caracara-SLC is one system-level cache cluster of a phone SoC. It sits between
the coherent interconnect and one LPDDR5X memory controller, holds 256 KB of
data in four banks, and tracks the lines that upstream agents hold in a sparse
snoop directory that spills into the data array. It is built on ASAP7 at
1.4 GHz (``clk`` period 0.714 ns) as a top level ``slc_top`` and one hardened
partition ``slc_bank``, which is placed four times as ``u_bank0`` to
``u_bank3`` from west to east. What you see at the ports and registers is
specified in doc/interface.rst. This plan gives the structure behind them, with
its floorplan and clocking, and derives the sizes and margins that the design
is held to.

Every figure in this plan is derived from the design, not measured. Measured
figures are kept in runs/, each with the run that gave it.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 10 42

   * - level
     - instances
     - macros
     - planned cells
     - contents
   * - ``slc_top``
     - 1
     - 4 ``fakeregfile_128x64``
     - 42,000
     - ingress, crossbar and lane scheduler, snoop queue, memory queues,
       writeback buffer, APB registers, reset and test control
   * - ``slc_bank``
     - 4
     - 2 ``fakeram7_64x256``, 20 ``fakeram_256x128``,
       4 ``fakeregfile_128x64``
     - 62,000
     - transaction table, tag pipeline, directory pipeline, spill engine, data
       array, fill buffer, lane stations

The cluster holds about 290,000 cells and 108 macros. The cell ceilings of the
locked limits are twice the planned counts (124,000 for ``slc_bank`` and 84,000
for ``slc_top``). The clocks are ``clk`` and ``apb_pclk``, the resets ``rst_n``
and ``apb_presetn`` (both active low), and the modes ``func`` and ``shift``.

Memories
--------

A bank receives the bank-local line address, which is address bits [39:8]
(32 bits), because the top removes the bank bits [7:6] on the way in and adds
them back on victim, snoop and AXI addresses. Every copy of the partition is
therefore identical and needs no strap. The other address fields are listed in
doc/interface.rst.

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 44

   * - memory
     - macros
     - word address
     - organization
   * - tags
     - 2 x ``fakeram7_64x256``
     - set [13:8], macro by set bit [14]
     - A word holds the 8 ways of a set, 32 bits each. An entry holds the
       25-bit tag, valid, spill and parity, and 4 bits are spare.
       1,024 entries.
   * - directory
     - 4 x ``fakeram_256x128``
     - directory set [15:8]
     - A set of 8 records (512 bits) is one word of all four macros, two
       records a macro. 2,048 records.
   * - data
     - 16 x ``fakeram_256x128``
     - {set [14:8], beat}
     - Way w lies in macros 2w and 2w+1, which give 256 bits a word. A hit
       reads one pair for two cycles. 1,024 lines (64 KB).
   * - fill buffer
     - 4 x ``fakeregfile_128x64``
     - {slot, beat}
     - 64 line slots of 256 bits a beat, for fill data and upstream write data.
       Slot n belongs to transaction entry n, and slots 56 to 63 belong to
       the spill engine.
   * - writeback buffer (top)
     - 4 x ``fakeregfile_128x64``
     - {slot, beat}
     - 64 dirty lines waiting for AXI writes, shared out as 16 credits a bank.

Dirty bits (one a line) and replacement state are kept in flops, so a lookup
never writes the tag macros. Fills and evictions write the tags in cycles
without a lookup. Each macro is reached through its wrapper in rtl/
(``slc_sram_256x128``, ``slc_sram_64x256``, ``slc_regfile_128x64``), with
models that the project writes, because the kit's models of these macros are
stubs or have other ports.

Directory records
~~~~~~~~~~~~~~~~~

==========  =======================================================
bits        field
==========  =======================================================
[23:0]      directory tag, address bits [39:16]
[39:24]     presence vector, one bit per agent
[41:40]     state: 0 invalid, 1 shared, 2 unique
[42]        spill summary valid
[56:43]     spill summary partial tag, address bits [29:16]
[63:57]     check bits
==========  =======================================================

The check bits are an extended Hamming code over bits [56:0], which corrects
one error and detects two (Ugryumov, Digital Circuit Design, 3rd ed., section
2.7). The spill summary of the record in way w describes the record in slot w
of the set's spill line, so a directory miss reads the spill line only when a
partial tag matches.

A spill line is one data line that holds the eight records (8 x 64 bits,
512 bits) of one directory set. Directory set d spills into cache set d[6:0],
and the spill line keeps d[7] in its tag. A cache set therefore holds at most
two spill lines, which take at most two of its eight ways. Spill lines are
never written to DRAM. When the data array evicts one, its eight records are
back-invalidated by the spill engine, which tracks them in its own eight
address registers and fill-buffer slots 56 to 63 so that an eviction never
waits for a transaction entry.

Bank pipeline and hit latency
-----------------------------

The top sends a bank at most one command a cycle. A read hit whose directory
record allows it returns at a fixed latency, and the top reserves the port's
return slot when it issues the read. The path through bank 3, the farthest
bank, is the one that sets the latency.

=====  ===============  ==========================================================
edge   place            step (bank 3)
=====  ===============  ==========================================================
0      top              ingress register
1      bank 0           eastbound station
2      bank 1           eastbound station
3      bank 2           eastbound station
4      bank 3           tag and directory macros capture the set, and the
                        transaction-table match is registered
5      bank 3           tag and directory outputs registered
6      bank 3           tag compare enables one way pair, which captures beat 0,
                        while the directory record is decoded and compared
7      bank 3           beat 0 registered toward the west edge, or cancelled by
                        the directory verdict, and beat 1 read
8      bank 2           westbound station
9      bank 1           westbound station
10     bank 0           westbound station
11     top              port read-data register
=====  ===============  ==========================================================

A nearer bank crosses fewer stations, and the top pads its command path to
make up the difference. Write data on a lane is padded with its command and
never overtakes it.

======  =============  ==========  ======  ==========  =============  =====
bank    top padding    eastbound   bank    westbound   port register  total
======  =============  ==========  ======  ==========  =============  =====
0       6              0           4       0           1              11
1       4              1           4       1           1              11
2       2              2           4       2           1              11
3       0              3           4       3           1              11
======  =============  ==========  ======  ==========  =============  =====

Counted in edges as above, every bank returns its first beat 11 edges after
the ingress register. Counted at the ports, from the edge that accepts the
request to the edge that samples the first read beat, the same path is 12
cycles, which is the limit. The testbench counts at the ports and measured 12
cycles in every bank (workload run on commit ead4688). The spare cycle of the
first estimate is therefore spent, and no stage may be added on the hit path. The figure covers a data hit whose directory lookup hits, or misses
without a spill-summary match. Misses, refetches and back-invalidations
continue in the transaction table and return later in RETURN slots.

The abstract SRAM model gives a read access of 218 ps and an input setup of
50 ps at every corner. A macro stage then leaves about 450 ps of the period for
wires and logic, and the four bank stages above rest on that. The hit latency
is therefore an estimate that rests on the abstract SRAM model.

Tag and directory macros are single-port. Lookups read them, and the writes
that lookups cause wait in small write buffers, which younger lookups bypass
and which drain in cycles without a lookup. The directory's read-modify-write
stages forward the newest set contents to younger lookups of the same set.
Each lookup also compares its line with the three older lookups still in the
pipeline, and a match cancels its fixed slot as a table match does.

Throughput and credits
----------------------

Lines are spread over the banks by address bits [7:6]. A read stream at one
beat a cycle on each port is one line every two cycles per port, so the two
ports together need one line a cycle from the cluster, and each bank a quarter
of a lookup a cycle.

==========================================  ==========================  ============
limit                                       rate per bank               margin
==========================================  ==========================  ============
westbound data bus, two beats a read        1/2 read a cycle            2x
lookups that write nothing                  1 a cycle                   4x
lookups that all write the directory        1/2 a cycle                 2x
==========================================  ==========================  ============

A port's read bus carries one DATA response every two cycles. The port
itself therefore sets the rate of the stream and has no spare slot.

Each command except RETURN and VICTIM takes one of 12 lookup credits
(``LOOKUP_CREDITS``) that the top holds for each bank. A credit comes back once
the lookup's directory write has drained or the lookup is known to write
nothing. For a lookup that writes nothing, the loop from the grant to the next
grant of the same credit is counted in cycles below.

======  =====  =======  =========  ====  =========  =======  =====
bank    issue  padding  eastbound  bank  westbound  capture  total
======  =====  =======  =========  ====  =========  =======  =====
0       1      6        0          4     0          1        12
1       1      4        1          4     1          1        12
2       1      2        2          4     2          1        12
3       1      0        3          4     3          1        12
======  =====  =======  =========  ====  =========  =======  =====

The issue registers are loaded at the edge after the grant, and the padding and
the eastbound stations bring the command onto the bank's own lane. The bank
decides at S3 that the lookup writes nothing and loads its ``credit`` register
at the end of S3, four cycles after the command was on its lane. The credit
then crosses the westbound stations into the top's capture register at the
partition edge, and the scheduler grants it again in the cycle in which that
register holds it. The padding makes the loop the same 12 cycles in every
bank, so 12 credits keep one lookup a cycle going with none to spare. Any
register added to this loop lowers the rate to 12 lookups in 13 cycles.

A write drains only in a cycle without a lookup, so when every lookup writes,
lookups and drains alternate and a bank takes one lookup every two cycles. The
credit of a write comes back two cycles after the write leaves the buffer. The
directory write buffer has 13 entries, one for each credit and one for the
bank's replay (doc/bank.rst), and cannot overflow.

A stream of RD_SHARED hits from agents that do not yet hold the line writes
every lookup, and still has twice the rate it needs. A stream with one EVICT
per read needs half a lookup a cycle per bank, all writing, which is exactly
the limit. That run reports its figure and is not held to the goal.

Lanes and stations
------------------

All traffic between the top and banks 1 to 3 crosses the banks to their west
inside the partitions, because top-level M7 runs north-south and cannot carry
it. Each bank has a lane in each direction, and the lanes are rotated by one
position at every partition so that one design serves all four positions. The
port prefixes and the rotation are given in doc/interface.rst.

=============  =====================================================  ======
direction      signals                                                bits
=============  =====================================================  ======
eastbound      command (65), data beat with fill, slot and beat       334
               fields (265), three credits (3), ``rst_n`` (1)
westbound      response beat (270), memory request (40), snoop (55),  390
               credit, return and victim requests, ready (5),
               events and ECC record (20)
=============  =====================================================  ======

Bank 0 carries the three foreign lanes of each direction, 3 x 334 + 3 x 390 =
2,172 bits. They cross on M6 over the two macro rows, which give
168 um / 0.064 um = 2,625 horizontal tracks, so the lanes take 83% of them. The
remaining 453 tracks hold the M6 straps of the partition grid. The middle band
adds M4 and M6 tracks for the own lane and for any lane bits that do not fit
over the rows. Repeaters are placed in the pair channels between the macros.

Eastbound stations sit at the west edge and westbound stations at the east
edge. Every hop therefore crosses a whole partition (264 um) before its next
register, and that wire delay is the hold margin between stations in
neighboring partitions under OCV. The lane's ``rst_n`` is registered at every
station like the other lane signals.

Floorplan
---------

The first estimate was a die of about 1,140 by 256 um, with the top logic in
the west 52 um and partitions of about 264 by 240 um. The synthesized design is
larger than that estimate (see `Sizing`_), so the outline is sized from the
netlists at 62% partition utilization and kept at 4.5 to 1 by making the die
taller as well as longer. A taller partition also widens the band between the
macro rows, which is where the horizontal M2, M4 and M6 tracks are.

==================  ============================  ======================
item                size (um)                     source
==================  ============================  ======================
die                 1,286.4 x 285.93 (4.50 to 1)  flow/floorplan/plan.py
top logic           67.0 wide                     flow/floorplan/plan.py
partition           296.256 x 270.0               flow/floorplan/plan.py
channels            8.064                         flow/floorplan/plan.py
==================  ============================  ======================

doc/floorplan.rst derives these numbers from the first placement of the 12-entry
netlist (run 018). The outline is fixed at RTL freeze (see `Die outline at RTL
freeze`_).

Every copy is placed in the same orientation (R0). A mirrored copy would put
its west pins on the east edge, which breaks the lane rotation.

Pins
~~~~

=============================================  ======================================
pins                                           edge
=============================================  ======================================
``up0_*``, ``up1_*``, ``snp_*``                west
``axi_*``                                      south, within the top logic's width
``apb_*``                                      north, over the top logic
``clk``, ``rst_n``, ``scan_*``, ``test_mode``  south, at the west corner
=============================================  ======================================

==========  ==========================================  ======
edge        partition pins                              count
==========  ==========================================  ======
west        ``wi_l0_`` to ``wi_l3_``, ``wo_l0_`` to     2,896
            ``wo_l3_``
east        ``eo_l0_`` to ``eo_l2_``, ``ei_l0_`` to     2,172
            ``ei_l2_``
south       ``clk``, ``scan_en``, ``test_mode``,        11
            ``scan_in[3:0]``, ``scan_out[3:0]``
==========  ==========================================  ======

The foreign lanes' pins are placed over the macro rows on M6, where their
wires run. The own lane's 724 pins are placed in the middle band on M4 and M6,
next to the lookup logic. The clock pin sits at the same place on every copy's south edge.

Macro placement
~~~~~~~~~~~~~~~

=======================  =====  ================  =====================
macro                    count  size (um)         place
=======================  =====  ================  =====================
``fakeram_256x128``      20     16.72 x 84        north and south rows
``fakeram7_64x256``      2      33.25 x 46.8      middle band
``fakeregfile_128x64``   4      8.36 x 33.6       middle band
=======================  =====  ================  =====================

The twenty tall macros stand in a north row and a south row of ten. The rows
take 2 x 84 = 168 um of the 240 um height and leave a middle band of 72 um.
Each row uses 167.2 um of the 264 um width for macros, and the other 96.8 um
goes to the channels. The macros are paired so that the pin edges of a pair
face a shared logic channel, which means one macro of each pair is mirrored.
The tag and fill-buffer macros take about 100 um of the middle band's length,
and the lookup logic is placed at its west end, where the request arrives. The
macros cover 32,300 um² of the partition's 63,360 um² (51%). The exact
coordinates are in doc/floorplan.rst.

Power
-----

A partition routes signals on M1 to M6 and carries its grid on M1, M2, M5 and
M6, with its supply pins on M6. The top routes signals up to M7 and carries
its grid on M7, M8 and M9, fed from the SoC's bumps, which are taken as VDD and
VSS on a 40 um pitch per rail.

Static IR drop is at most 3% per rail. Because the drops of the two levels add,
the limit is shared out as 2% inside a partition and 1% at the top. The drop
is computed with the macro power that the requirements assume.

=========================================  ===========
load                                       power (mW)
=========================================  ===========
22 single-port macros x 4 mW               88
4 two-port macros x 1.5 mW                 6
one bank, macros                           94
top, 4 two-port macros                     6
cluster, macros                            382
=========================================  ===========

These figures are estimates that rest on the assumed macro power. Cell power
comes from the workload's activity. Note that the top's IR check sees only its
own macros, so the project's IR script adds the banks' current (94 mW each
plus their cell power) to the top's grid and sums the drops of both levels.

Clocking
--------

``clk`` enters at the southwest corner. The top runs a buffered spine east
along the 12 um channel under the partitions, on M6 with a wide non-default
rule, and taps up into each partition's clock pin. Bank 3's tap is the longest,
nearly a millimeter from the corner. The taps of nearer banks and of the top's
own registers are padded to match it, partly with wire so that they track the
spine across corners. Padding made of cells alone would arrive about 35 ps
early at FF. Clock buffers are LVT at both levels.

============================================  ==========
budget                                        limit (ps)
============================================  ==========
port to a partition's clock pin               340
partition pin to its registers                300
insertion, both levels                        650
spread of the four partition pins             30
skew, both levels                             120
============================================  ==========

The two insertion budgets add to 640 ps and leave 10 ps under the cap. The
pins must lie within 30 ps of each other at every corner, which leaves 90 ps
of the skew for the inside of a partition.

``apb_pclk`` runs at 100 MHz and clocks only the APB side of the register
handshake at the top. Only the APB access crosses into ``clk``, through a
request and acknowledge handshake with held data. In ``shift``, both clocks run
at 100 MHz.

Partition port budgets
----------------------

Each partition port is budgeted as a share of the 714 ps period between the
launching side and the receiving side of its hop. A station-to-station hop
gives the launching side 65%, because its wire crosses a whole partition before
it reaches the next station at the edge. The own lane goes from the west pins
straight to the macro inputs and the table match, so its launching side takes
40% and the receiving side 60%.

The partition side of each port carries its own share, and the other share is
the port's input or output delay.

==========================  =========  ==========  =========  ==========
port                        hop        side        inside     port delay
==========================  =========  ==========  =========  ==========
``wi_l1_`` to ``wi_l3_``    station    receiving   250 ps     464 ps
``ei_l0_`` to ``ei_l2_``    station    receiving   250 ps     464 ps
``eo_l1_``, ``eo_l2_``      station    launching   464 ps     250 ps
``wo_l0_`` to ``wo_l3_``    station    launching   464 ps     250 ps
``wi_l0_``                  own lane   receiving   428 ps     286 ps
``eo_l0_``                  own lane   launching   286 ps     428 ps
==========================  =========  ==========  =========  ==========

Note that ``eo_l0_`` feeds the own lane of the next bank to the east, so its
station's crossing of the partition must fit in 286 ps. That makes it the
tightest output path of the partition. The top's outputs to ``u_bank0`` follow
the same split.

The own lane's receiving side holds the port buffer, the fanout to the table's
comparators (one per entry and one per spill-engine address) and the match
tree, about 410 ps in RVT. At 65/35 it would keep only 229 ps after the 21 ps
of setup uncertainty. At 40/60 it keeps 407 ps, which is still short of the
RVT figure, so that path needs faster cells or the spare cycle of the hit
latency (finding 10 of doc/design_review.rst).

Resets and test
---------------

Registers use synchronous resets, because ASAP7's scan flops have no
asynchronous reset. ``rst_n`` is synchronized at the top and then pipelined
with the lanes. It is also the reset of the AXI interface and of the
interconnect's side of the upstream and snoop ports. After ``rst_n`` rises,
each bank clears its tags and directory. Clearing writes one directory set a
cycle, so the 256 sets fit in the 300 cycles that doc/interface.rst gives. The
minimum lengths and what a reset of one domain alone does are specified
there.

Every flop is scanned except synchronizer stages. Chains are split by clock
domain and kept within each partition, whose scan pins are on its south edge.
A bank has 4 chains (``scan_in[3:0]``), and the top's 19 chains are the 16 of
the banks and 3 of its own logic.

Clock gates are ``ICGx*`` cells behind the wrapper ``slc_clock_gate``. Each
gate's enable includes the local reset, so synchronous resets load while the
functional enable is low. Its test enable is ``scan_en``, so capture tests the
functional enables. In ``shift``, ``scan_en`` and ``test_mode`` are 1.

Sizing
------

``TRANSACTION_ENTRIES`` in rtl/slc_pkg.sv sets the size of a bank. It was 32
as planned, and any value from 12 to 40 is accepted. It is now 12. Misses in flight per bank
equal the number of entries. The table holds one entry more, which only WR_BACK
takes (doc/bank.rst). The first synthesis sets it to come nearest 290,000 placed cells. One sign-off
level fits up to about 110,000 synthesized cells on ASAP7 on the build
machine, and if a bank synthesizes to more, the parameter may go below its
range.

The first synthesis of the bank at 32 entries gave 96,665 cells (flow run 002),
against 62,000 planned. A trial synthesis of one RTL at both ends of the range
gave 109,381 cells at 32 entries and 82,035 at 12. With a top of about 52,000
cells the cluster synthesizes to about 490,000 cells at 32 entries and 380,000
at 12, so 12 entries come nearest the 290,000 placed cells and were chosen. The
bank is still 30% above its estimate, mostly in flops (21,000 at 12 entries):
the 13-entry directory write buffer of 512-bit sets, the pipeline copies of a
set, the six lane stations and the dirty and replacement flops.

The placed counts come from a run of CI from a clean clone of commit ce2f2d5
(run 032 in runs/runs.csv).

.. list-table:: Cell counts
   :header-rows: 1

   * - level
     - ``TRANSACTION_ENTRIES``
     - planned
     - ceiling
     - synthesized
     - placed
   * - ``slc_bank``
     - 12
     - 62,000
     - 124,000
     - 80,538
     - 116,704
   * - ``slc_top``
     -
     - 42,000
     - 84,000
     - 52,809
     - 65,617
   * - cluster
     - 12
     - 290,000
     -
     - 374,961
     - 532,433

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit cb82dec, which merged the last change that the runs
called for: the partition holds its lookup credits back while hits keep its
sequencer off the data macros, so that finished misses return under a stream of
hits to one way (runs 270 to 277). Every later change under rtl/ needs a reason from
a report, a review or a failing test, written in its commit.

Die outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen RTL gives the outline below when the partition is sized so that its
cells, taps and macros fill exactly 62% of its core. The inputs are the placed
cell areas of both levels in CI run 280 (a clean clone of commit 1a86e1c, whose RTL
is the frozen one), and ``make derive-outline`` repeats the steps of
``flow/floorplan/plan.py``: the partition height is chosen between 800 and 1,200
rows so that the die comes nearest 4.5 to 1, and the top logic keeps 70% density
around the writeback buffer.

=========================================  ==================  ==================
item                                       derived at 62%      built (plan.py)
=========================================  ==================  ==================
partition cells and taps, placed           16,502.4 um²        16,502.4 um²
partition macros                           32,325.4 um²        32,325.4 um²
partition core                             78,754.5 um²        79,375.5 um²
partition utilization                      62.0%               61.99%
partition (rows)                           295.296 x 268.92    296.256 x 270.0
                                           um (992)            um (996)
top logic, from 11,126.8 um² of cells      65.28 um wide       67.008 um wide
die width                                  1,280.832 um        1,286.4 um
die height                                 284.85 um           285.93 um
die area                                   364,845 um²         367,820 um²
aspect                                     4.50 to 1           4.50 to 1
=========================================  ==================  ==================

The built outline was sized from the first placement (run 018) and is 0.8% larger in
die area than the derived one. Its partition placed at 61.99%, so the outline is kept,
and the floorplan scripts, pins and power grid stay as they are. A smaller outline
would also take horizontal tracks from a partition whose global routing already
overflows (signoff/pending, ``bank_congestion``).

Partition routing on M1 to M6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's partition does not route. It has 62% utilization, 26 macros in two rows
and a middle band, and about 2,170 lane wires that cross it from edge to edge, and
it may route signals only on M1 to M6. The reports that show it:

=====  ==========================================================================
run    result
=====  ==========================================================================
087    no layer reserve, M2 to M6, on the floorplan before run 154: 5,075 tracks
       over the raw capacity
090    the same with M7 and M8 for signals: 1,494 tracks over; 154 in run 092
154    the tags and fill pairs stood against the north row, the best floorplan
       found: 85,322 tracks over with the flow's reserves
280    the frozen RTL on that floorplan, with the flow's reserves (25% of M2 and M3,
       15% of M4 to M6): 115,094 tracks over after the tree, 68.4% of the
       partition over what detailed routing can fill, and the router stopped
       itself at 148,541 violations
301    the tree of run 280 routed again with no reserve at all: 2,471 tracks over
       the raw capacity, M6 at 67.0% and M3 at 59.3% of all their tracks, and
       68.9% of the partition still over what the router reckons detailed
       routing can fill, up to 200% at the west fill pair (213 um, 162 um)
=====  ==========================================================================

With no reserve the wires need about as many tracks as M2 to M6 have at the worst
cuts, where detailed routing needs room to spare for vias and pin access. The floorplan
runs 150 to 157 and the column read chain of run 241 moved the peak from one cut to
the next without lowering it enough (runs/150-bank-band-macros.rst and
runs/240-replay-offer.rst).
Only a second horizontal layer above M6 brought the overflow down to a few hundred
tracks (runs 090 to 092). A pass that routes clean needs one of these, each a change
to the requirements or the plan:

* signals on M7 in the partition, with the top's M7 straps over the partitions drawn
  in the partition's own grid (the requirements keep partitions to M1 to M6),
* fewer lane wires through each partition, for example lanes of half the width at
  two beats a transfer, which lengthens the round trip that the fixed hit latency
  allows for,
* a larger partition at a lower utilization than 62%.

Until one of them is taken, every routed figure of the partition, and the top's and
the flat figures that rest on its views, come from a route with shorts and opens, and
are marked so where they are used.

Verification
------------

The specification and a reference model come before the RTL. The top-level
testbench is self-checking, is written from doc/interface.rst, and is
described in tb/README.rst. Its sustained workload streams RD_SHARED hits from
both ports across the four banks and prints ``FIGURE
read_beats_per_port_cycle`` (the smaller port's rate) and ``FIGURE
hit_latency_cycles`` (the largest uncontended hit latency of the four banks).
The locked limits hold these at 0.98 or more and 12 or less. The workload also
gives the activity for power. The other runs cover the cases of
doc/design_review.rst and the resets, each alone in mid-traffic, at its
minimum length, alone and together, and with an access in the first cycle
after it ends.

The protocol and the bank pipeline are model-checked in Murphi before their
RTL is written. You run the models with ``make model``, outside CI. What they
check and what they leave out is in doc/protocol_models.rst, and every
counterexample becomes a testbench case.

Sign-off is the installed command ``signoff``, configured in signoff/ for
``slc_bank`` and ``slc_top``. CI runs ``signoff run --only lock,design,bench``,
the coverage and mutant checks and ``signoff run --early`` on each level, and the
flow at full size through detailed routing, followed by an equivalence proof of
its last netlist. The whole runs, ``signoff run signoff/slc_bank.toml`` and then
``signoff run signoff/slc_top.toml``, take the layouts that such a build leaves
in build/. Until every level gives SIGNOFF PASS, each miss is listed in
signoff/pending with its figure.

The project's own scripts cover what the command does not measure:

* a scan shift simulation through every chain,
* a four-state simulation in which no control output is unknown after reset,
* flat timing across both levels with extracted parasitics,
* the clock insertion and skew across both levels at SS and FF,
* the static IR drop of both levels summed, with the banks' current,
* a check in CI that holds the placed design and the flow's settings to the
  floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers).
