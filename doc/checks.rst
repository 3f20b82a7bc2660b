Project checks
==============

Caracara-SLC is signed off level by level. The sign-off command judges
``slc_bank`` and ``slc_top`` each on its own layout, and times the top with the
partition's Liberty view. Seven targets of the specification reach across both
levels or lie outside what the command measures, and the project checks them
with its own scripts in ``scripts/``, as it checks the routed layouts in CI:

==================  ===================================  ===================  ===================================
make target         what it measures                     limit                script
==================  ===================================  ===================  ===================================
``reset-sim``       control outputs of ``slc_top``       no X                 ``scripts/reset_sim.py``,
                    after both resets, from all X                             ``tb/slc_reset_tb.sv``
``hit-latency``     hit latency of each bank in the      12 cycles            ``scripts/hit_latency.py``
                    testbench's workload run
``routed-latency``  hit latency of each bank and read    12 cycles, 0.98      ``scripts/routed_latency.py``
                    beats per cycle of each port in the  beats per cycle
                    workload run on the routed netlists
``ir-sum``          worst static drop of the partition   3% per rail          ``scripts/ir_sum.py``
                    plus that of the top, per rail
``top-ir-spread``   worst static drop of the routed top  the top's share,     ``scripts/top_ir_spread.py``,
                    with each partition drawn as a load  1% per rail          ``scripts/top_ir_spread.tcl``
                    spread along its supply pins
``clock-report``    clock insertion and skew of ``clk``  650 ps, 120 ps       ``scripts/clock_report.tcl``
                    over both levels, at SS, TT and FF
``flat-timing``     setup and hold of the flat design,   no negative slack    ``scripts/flat_timing.tcl``
                    both modes at SS and FF, and hold
                    across every station hop
``scan-sim``        shift through every scan chain of    exact length and     ``scripts/scan_sim.py``
                    both levels, from the netlists       pattern at
                                                         ``scan_out``
``bench-sizes``     the testbench runs of the table,     ``BENCH PASS`` in    ``scripts/bench_sizes.py``
                    replay and repair tests at 12, 39    every run
                    and 40 transaction entries
``bank-routed-``    the router's last violation count    0, or listed in      ``scripts/check_routed.py``
``check``,          and the routed setup and hold WNS    signoff/pending
``top-routed-``     of each level at SS and FF
``check``
``bank-names-``     cells named as a net of their        none                 ``scripts/check_netlist_names.py``
``check``,          module in the written netlists
``top-names-``
``check``
==================  ===================================  ===================  ===================================

Every target has a twin that ends in ``-fails`` and shows the check failing on
a bad input. A twin passes only when the check fails. A check that cannot run
fails as well: a missing or unread file, an unparsed line, a crash or a
time-out is never a pass. CI runs ``reset-sim`` and ``scan-sim`` on the placed
netlists, ``bench-sizes`` on the sources, and the routed, name and SLVT checks on the
routed levels, with their twins and those of ``hit-latency``, ``ir-sum`` and
``top-ir-spread``. The other targets wait for the
sign-off runs.

``CHECK_THREADS`` (default 4) pins the threads of the testbench build and of the
timer, so that runs repeat.

Whole sign-off runs
-------------------

``make signoff-bank`` and ``make signoff-top`` start a whole sign-off run of one
level through ``scripts/signoff_level.sh``, with ``SIGNOFF_JOBS`` threads
(default 8), into ``build/signoff/LEVEL`` and its log beside it, and print the
verdict line. Run one level at a time, because each run takes most of the
machine.

The top's run needs more memory than the machine has. At ``-j 14`` it held up
to 83.7 GB with swap files added by hand (run 320), against 47 GB of memory, and
two earlier runs were ended by the out-of-memory killer without a verdict. So
``make signoff-top`` first adds a swap file of ``SIGNOFF_TOP_SWAP_GB`` (default
48 GB) in the build folder, and removes it when the run ends, whether it passes,
fails or is stopped. It refuses to start unless the disk holds the file and
10 GB beside it. The partition's run adds none.

Whole run 355 on the layouts of the repaired RTL ran out of memory even so. The
rtl check's read of the RTL and the command's own process filled memory and the
48 GB file, and 40 GB more swap added by hand during the run did not save it: the
out-of-memory killer ended the command inside the lvs check, at 47.9 GB held and
146 GB of address space, and the run left no verdict. The lvs check of the top has
therefore not run to an end on this machine.

Routed slack and router violations
----------------------------------

CI takes both levels through detailed routing. ``make bank-routed-check`` reads the
partition's final stage report (``build/slc_bank/reports/6_final.json``) and the
router's log, and ``make top-routed-check`` reads the top's routed timing at SS and
FF and the logs of its route and of its ECO's route. Each fails when the router's last count of violations is not
0 and signoff/pending has no ``LEVEL:routing`` row, or when a setup or hold WNS is
negative and there is no ``LEVEL:slack`` row. Where the row gives a count ("N router
violations"), a route that leaves more than half as many again fails as well, since
that is a broken route and not the one listed.

A negative WNS is held to the figure that the ``LEVEL:slack`` row gives for the same
check and corner, written as "setup -272.7 ps at SS" or "hold met at SS" (the first
such figure after the word setup or hold counts). The WNS may lie at most half as deep
again as that figure, or 10 ps past it where that is further, so a listed -272.7 ps
allows -409.0 ps and "met" allows -10 ps. A miss at a corner for which the row gives
no figure fails. A missing report, a log without a violation count and a timing line
it cannot parse fail as well. ``make check-routed-fails`` runs it on written inputs
of each kind, a setup of -250 ps against a row of -10 ps among them, and passes only
when each bad one fails.

Names in the written netlists
-----------------------------

A Verilog reader that builds the netlist refuses a module in which a cell and a net
have the same name, and the sign-off's gate-level flattening stopped on two such
kinds in the first whole runs of the top: the partition tie nets and the clock
spine's stage nets had been named as their cells. ``make bank-names-check`` reads
the partition's final netlist and the netlist of its views, and ``make
top-names-check`` the top's final netlist. Each fails on any such clash, on a
statement it cannot read and on a netlist without modules or instances; CI runs
both after the routes. ``make check-names-fails`` runs it on written netlists with
a plain and an escaped clash, an unread statement and no module, and passes only
when each fails. On the top netlist of run 282 it lists 43 clashes (the 9 tie nets
and 34 spine nets), and 34 on that of run 300.

The top's GDS merge
-------------------

The GDS merge reads the kit's cell GDS and then the partition's GDS, and KLayout adds
the shapes of a cell read later to the cell of the same name. The partition's GDS
holds its own copies of the kit's standard cells and of via cells whose names the top
uses too, so in the top's GDS of CI run 315 every standard cell was drawn twice and
six via cells held both levels' vias at once. Sign-off's whole run 320 then found the
partition "not drawn as in its library" (gds/cells in drc and lvs) and 76,993
markers of three M4 rules (M4.AUX.3, M4.S.1 and M4.W.3) inside the four copies, rules
that the partition's own run 281 did not break.

``make top-final`` therefore gives the merge a copy of the partition's GDS with the
kit's cells left empty and its other drawn cells renamed ``slc_bank_*``
(``flow/scripts/gds_merge.py``, mode ``prepare``), and then checks the merged GDS: the
partition's cell must hold, layer by layer through its hierarchy, as many shapes as in
the partition's own GDS, and each kit cell in it as many as in the kit's GDS. The check
fails on any difference, on a file it cannot read and on a GDS without the partition's
cell or any kit cell. On the top GDS of CI run 315 it fails on 4,451 layers; on the
GDS merged the new way from the same layouts (run 324) it passes. ``make
check-gds-merge-fails`` runs it on written layouts (a kit cell drawn twice, a via
joined with another of its name, no partition cell, no file) and passes only when each
of those fails and the good one passes; CI runs it.

Reset from X
------------

The harness ``tb/slc_reset_tb.sv`` places ``slc_top`` alone and holds every
input idle (valids low, readies of the outside low, data 0, ``scan_en`` and
``test_mode`` 0). The simulator runs in four states, so every register and
memory starts from X. ``rst_n`` is low for 32 ``clk`` cycles and
``apb_presetn`` for 4 ``apb_pclk`` cycles from time zero, the minimum lengths
of doc/interface.rst. The harness then samples the outputs on every falling
``clk`` edge for 400 cycles, which covers the 300 cycles of clearing.

The judged outputs are these, each from the release of its own reset:

========================================================  ==================
outputs                                                   reset
========================================================  ==================
``upN_req_ready``, ``upN_wd_ready``, ``upN_rd_valid``,     ``rst_n``
``upN_rd_last``
``snp_valid``                                             ``rst_n``
``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``,           ``rst_n``
``axi_bready``, ``axi_arvalid``, ``axi_rready``
``apb_pready``, ``apb_pslverr``                           ``apb_presetn``
========================================================  ==================

Data buses and ``scan_out`` are not judged. The harness lists those that still
hold X at the end. Note that ``axi_wlast`` and ``upN_rd_last`` are judged on
their own, although AXI asks only that ``axi_wlast`` be known while
``axi_wvalid`` is high.

You run it with ``make reset-sim``. The script writes the file list (the design
files of ``designs/slc_top.json``, the macro models and the harness), runs the
simulator through the hook ``SIM_RUN`` that ``tools/tools.mk`` sets, and fails
when an output is X, when the simulator exits non-zero, or when a line of the
harness is missing or not understood. ``--log FILE`` judges a log without
running. ``make reset-sim-fails`` feeds the judge written logs (an X valid, no
summary, a missing output, an unparsed line, a simulator error) and simulates
once with both resets left high, so that the start state is never cleared.

Run 120 on commit 703f3eb failed on one output::

    reset_sim: X axi_wlast from cycle 0, in 400 of 400 cycles
    reset_sim: not judged, X at the end: axi_aw* axi_wdata/wstrb axi_ar*
    reset_sim: summary 1 of 17 control outputs X after reset

``axi_wlast`` is a register of the writeback buffer without a reset, loaded
only when a write beat moves on. It stays X until the first victim write. The
other 16 outputs are known from the first cycle after their reset. The run
without resets leaves 15 of the 17 outputs X and fails, as it must.

Hit latency
-----------

The workload run of the testbench probes each bank alone with a directory hit,
a hit beside a spill line and a directory miss without a summary match, and
prints one line a bank and the worst of them::

    bank 0 hit latency 12 cycles (directory hit 12, with spill line 12, summary miss 12)
    FIGURE hit_latency_cycles 12

You run it with ``make hit-latency``. The script builds the testbench in
Verilator, as sign-off does, runs ``+test=workload +seed=1`` and fails when a
bank takes more than 12 cycles, when a bank's line or the figure is missing or
not understood, when a bank's figure is not the worst of its three probes, when
the figure is not the worst bank's, when the testbench fails a latency probe or
when the run ends with neither ``BENCH PASS`` nor ``BENCH FAIL``. A failure
elsewhere in the run is printed as a note, since the latency is measured by
then. ``make hit-latency HIT_LATENCY_LOG=FILE`` judges a log that exists.
``make hit-latency-fails`` feeds it a 13-cycle bank, a missing bank, a missing
figure, an unparsed line and an unfinished run.

Run 121 on commit 703f3eb measured 12 cycles in every bank, for each of the
three probes. The run itself ended in ``BENCH FAIL`` on the miss counters, the
open item that signoff/pending lists for the workload. The build took 5 minutes
on 2 threads.

Testbench at other table sizes
------------------------------

The requirements accept ``TRANSACTION_ENTRIES`` from 12 to 40, and the runs of
``tb/slc_tb_entries.svh`` and ``tb/slc_tb_replays.svh`` check the table, the
fill-buffer slots and the replays at the sizes where they meet their limits.
The run of ``tb/slc_tb_repairs.svh`` checks EVICTs against a replay that
repairs a spill summary, at 12 entries. You run them with ``make
bench-sizes``. The script copies ``rtl/slc_pkg.sv`` into
``build/bench_sizes/N`` with the size line changed to N, builds the testbench
there in Verilator with assertions on and without C++ optimisation, with the
copy ahead of the other files,
and runs each (size, test, seed) row of the list ``RUNS`` in the script:

=====  =================  ====
size   test               seed
=====  =================  ====
12     ``size_slots``     1
39     ``size_slots``     1
40     ``size_slots``     1
12     ``entry_claim``    1
40     ``entry_claim``    1
12     ``replay_starve``  1
40     ``replay_starve``  1
12     ``replay_order``   1
39     ``replay_order``   1
40     ``replay_order``   1
12     ``repair_evict``   1
=====  =================  ====

Each size is built once. The check passes only when every run prints ``BENCH
PASS``, exits with 0 and prints no ``BENCH FAIL`` or assertion failure. A
package without the size line, a failed build, a run that passes 300 s or ends
without ``BENCH PASS``, and an unknown test each fail with a line that names the
run. ``--run SIZE:TEST:SEED`` runs only the rows given. ``make
bench-sizes-fails`` gives the script a copy of the package whose size line has
another name, then a run of an unknown test at 12 entries, and passes only when
both fail and name the cause.

Static IR drop of both levels
-----------------------------

The drops of the two levels add, so the limit of 3% per rail is shared out as
2% inside a partition and 1% at the top (doc/plan.rst). Each share is the
``ir_drop_pct`` limit of its level's limits file
(``signoff/LEVEL.limits.toml``), which the script reads. It then reads the
``report.json`` that each level's sign-off run writes, takes the worst drop of
``VDD`` and ``VSS`` from its ``ir`` check, and holds each sum to 3%. A level
over its own share is printed as a note, because its own run already fails on
it. The sign-off command counts each copy of a hardened block with the power of
that block's own run, so the top's report already carries the banks' current.

You run it with ``make ir-sum``, which reads ``build/signoff/slc_bank`` and
``build/signoff/slc_top`` (the folders of whole runs), or with
``IR_BANK_REPORT`` and ``IR_TOP_REPORT`` set to other reports or folders. It
fails when a limits file cannot be read or gives no share, when the shares add to
more than 3%, when a report is missing or belongs to the other level, when its ``ir``
check did not run or has an item in error, when a rail has neither a figure
``ir_drop_RAIL_pct`` nor an item named after it with exactly one percentage, and
when the rails disagree with the check's ``ir_drop_pct``. ``make ir-sum-fails``
writes reports for a sum of 3.23%, a missing report, a check that did not run, a
missing rail, unparsed text and swapped levels, and limits files that are missing,
lack a share or give shares of 4% in all. Its good pair must note the top's 1.18%
on ``VSS`` as over the top's share and the partition's 1.62% as within its own.

Run 317 read real reports: the partition's whole run 281 and the top's ``--only ir``
run 316 on the layout after its clock ECO. It summed 7.061% on VDD and 5.785% on VSS
and failed, as it should, with each level over its share. Run 345 read ``--only ir``
runs of both levels on the same layouts, with the shares of the limits files, and gave the same
sums.

Drop at the top with the partitions spread
------------------------------------------

The sign-off command's drop analysis of the top counts each copy of the partition
with the power of the partition's own run (248.5 mW in run 354) and draws that
current at the centre of each of the partition's supply pin shapes. Those shapes are
25 M6 straps a rail, 295 um long and 0.16 um wide, which the top's M7 straps meet
every 10.8 um. Drawn at their centres, a partition's whole current runs along about
2 um of each thin strap to one M7 strap, which is not how the partition draws it.

``make top-ir-spread`` runs OpenROAD's drop analysis on the top's final DEF twice:
once with the partition's abstract as written ("whole"), which repeats the command's
way of drawing the current, and once with each M6 supply pin of a run-time copy of
the abstract cut into 25 pieces of 11.8 um ("spread"), each of which spans at least
one M7 strap, so that the current is drawn along the pins. Each partition draws
``TOP_IR_BANK_MW`` (default 248.5 mW, the partition's power in its whole run 354).
The top's own cells draw what the timer gives them from the typical Liberty, the
final SPEF and the final SDC without its ``set_driving_cell`` lines, at the timer's
default activity, which is not the sign-off command's simulated activity. Sources
are the M9 straps over their full length, and the layer and via resistances are those
of the flow (the platform's RC file, with M8 and M9 from the extraction rules). The
check prints the worst drop of each rail over the top's own cells and over the
partitions' nodes in both cases, and fails when the spread case is over the top's
``ir_drop_pct``, when the analysis fails or passes its time-out, when a voltage file
is missing or has a line that is not a voltage, when it lacks top cells or
partition nodes, and when the abstract has no M6 supply pin or its pieces would be
shorter than the M7 pitch and width. ``make top-ir-spread-fails`` feeds it such
inputs, and checks that a top cell named ``u_bank3_ei_l1_tie0`` is not taken for a
partition.

Run 357 read the ECO layout of run 346: 16.97% on VDD and 15.82% on VSS at the
partitions' nodes as written (the whole run 355 read 17.20% and 16.08%), and 0.61%
and 0.65% spread. The top's own cells drop 4.64% on VDD and 4.97% on VSS in both
cases, at a clock gate of the writeback buffer and at a counter of the register block,
with the top's cells at 176 mW of default activity. The top is over its 1% share
either way; the check shows that most of the command's figure comes from the way it
draws the partitions' current, and the rest from the top's own grid.

Flat clock and timing
---------------------

Both Tcl scripts are written for OpenROAD's timer, run one session for each
corner and mode, and share ``scripts/flat_design.tcl``, which loads the flat design:

#. every family of ASAP7 cells of the corner (AO, OA, SIMPLE, INVBUF and SEQ) in
   LVT, RVT and SLVT, as the equivalence and hand-off targets read them, and the
   three memories, whose single view serves every corner, with the technology
   and cell LEFs that the database needs to link,
#. the partition's netlist, then the top's, linked as ``slc_top`` with its
   hierarchy kept, with a check that ``u_bank0`` to ``u_bank3`` hold the
   partition's cells,
#. a check that every cell with a signal pin has Liberty, since the link only
   warns (ORD-2011) and the timer passes no path or clock through such a cell
   (tap, fill and decap cells have none),
#. the top's SPEF, then the partition's at each copy (``read_spef -path
   u_bankN``),
#. a check that every net with a load has parasitics, where tie cells and
   drivers without loads are left out,
#. the mode's SDC from ``constraints/``, with ``SIGNOFF_MODE`` set so that the
   test controls are held as in sign-off, and propagated clocks.

Every input defaults to the flow's final files (``6_final.v`` and
``6_final.spef`` of each level). ``make clock-report FLAT_VIEWS=DIR`` takes
``slc_top.v``, ``slc_bank.v``, ``slc_top.spef`` and ``slc_bank.spef`` from
``DIR`` instead, and each of ``FLAT_TOP_NETLIST``, ``FLAT_BANK_NETLIST``,
``FLAT_TOP_SPEF`` and ``FLAT_BANK_SPEF`` can be set alone. Until the levels are
routed, ``make placed-views`` writes such a folder (``build/placed_views``)
from each level's ``3_place.odb``, with a SPEF estimated from the placement.

A file that is missing or empty, a read that the timer refuses, a cell without
Liberty and a bank without cells each fail the session. Note that the nets that
leave the top on tie cells and buffered ties reach their loads inside the
partitions through the partition's SPEF alone, and the timer counts them as partly
annotated (2,172 drivers in run 123). Each session writes its log to ``build/clock_report`` or
``build/flat_timing``, and make prints its verdict lines.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` takes every register clock pin of ``clk`` in both levels,
at SS, TT and FF in the ``func`` constraints. Insertion is the latest rising
arrival at a pin, from the ``clk`` port, with the constraints' 5% late derate.
Skew is the spread of those arrivals over all pins of both levels, which is
more than the skew between registers that share a path. The timer's own skew
between such registers is printed after the verdict, and is not judged. The
report gives each level alone too (the top's own registers and each copy), with
its latest pin.

Each level's registers are counted as well, and every one must be reached by
``clk`` or by another clock of the constraints (the top's ``apb_pclk``
registers). A register that no clock reaches sits behind a cell that stops the
clock, and would be left out of the insertion and skew, so the report fails on
it and names a few, each with the first cell ahead of its clock pin that is not a
buffer or an inverter. A clock pin of ``clk`` without an arrival fails as well.

``make clock-report-fails`` spoils one input at a time and passes only when the
check fails and names it: the partition's SPEF cut at 4 MB, the Liberty of the
SLVT cells left out (``FLAT_VTS="LVT RVT"``), and copies of the partition's
netlist in which the first clock gate takes ``1'b0`` for its clock or for both
its enables (``scripts/cut_clock_gate.py``).

Flat setup and hold
~~~~~~~~~~~~~~~~~~~

``make flat-timing`` runs ``func`` and ``shift`` at SS and FF, each with the
constraints' 5% on-chip variation. It first holds every register to a clock: a
register that no clock reaches, or whose clock pin has no arrival, fails the
session, since it has no checks at all. Note that OpenROAD's own timer gives no
arrival behind a clock gate whose ``ENA`` or ``SE`` is held at 1, as ``SE`` is in
``shift``, where the router's timer passes the clock. It then reports the worst setup and hold slack of
the whole design, with the full path of a negative one, and the worst hold slack
through each station hop between neighbouring partitions:

============================================  ===========
hop                                           direction
============================================  ===========
``u_bankN/eo_*`` to ``u_bankN+1/wi_*``         east
``u_bankN+1/wo_*`` to ``u_bankN/ei_*``         west
============================================  ===========

A hop without a timed path fails, and so does any negative slack.
``FLAT_IDEAL_CLOCKS=1`` keeps the clocks ideal, which only a placed design
needs, because before the clock tree the ``clk`` net is one wire to every
register. ``make flat-timing-fails`` reads the top's SPEF at the partitions in
place of the partition's, leaves out the Liberty of the SLVT cells, and ties the
first clock gate of the partition's netlist low, at its clock and then at both
enables. It passes only when the check fails on each and names the cause.

Runs on the placed design
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 122 placed both levels of commit 703f3eb (``make place NUM_CORES=2``), and
run 123 ran both scripts on the placed views of run 122. Each session took about
15 s on 2 threads in the router's timer, for 588,167 instances. The make targets
run that timer (``OPENROAD_EXE``). The same ``flat_timing.tcl`` in OpenROAD 26Q2
took 10 minutes for ``func`` at FF and failed, because 27 nets of the top that
run from an inverter straight into a partition pin had no parasitics there. The
router's timer reads them from the same SPEF. Every hop, setup
and hold figure below has ideal clocks and wires estimated from the placement.

==============  ==============  ===============  ===============  ===============
mode, corner    worst setup     worst hold       worst hop hold   worst hop hold
                (ps)            (ps)             east (ps)        west (ps)
==============  ==============  ===============  ===============  ===============
func, SS        -161.4          33.5             344.3            158.8
func, FF        25.7            -3.1             204.7            69.2
shift, SS       399.3           33.6             344.3            158.8
shift, FF       551.3           -3.1             204.7            69.2
==============  ==============  ===============  ===============  ===============

The worst setup path is the own-lane hop from ``u_bank0/u_east0/out_cmd_valid``
into ``u_bank1/u_lookup``, the same hop that is worst in the top's own placement
(-161.8 ps against the partition's abstract).
The hold miss at FF runs inside every partition from the directory's write
buffer (``u_directory/u_write_buffer/g_entry[9].stored_data``) into a directory
macro, a path that the partition's flow has not repaired at FF yet. The westbound
hops all end on ``u_west0/out_snp_slot`` from ``u_table/snp_slot``.

The clock report on the same views fails at every corner, with insertions of
702 to 934 ns, since the placed design has no clock tree. It shows only that
the script reaches all 102,406 register clock pins (18,538 at the top and 20,967
in each copy). Both ``-fails`` twins passed: the timer stopped at the end of the cut SPEF and
refused the top's SPEF at ``u_bank0`` (tools/log_excerpts.rst).

Runs on the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 345 ran both scripts on the partition of CI run 280 and the top after its ECO of
run 313, rebuilt with ``NUM_CORES=4``. Each session took about 20 s on 4 threads.
These layouts hold SLVT cells beyond buffers and inverters: the partition's 23 clock
gates are ``ICGx8DC_ASAP7_75t_SL`` and ``ICGx3_ASAP7_75t_SL`` after the timing repair
of its clock tree step, and the top has 246 SLVT flops. runs/345-restored-checks.rst
gives the figures that the scripts gave before they read them.

==============================  =======================================================
figure                          run 345
==============================  =======================================================
registers of ``clk``            102,414 (18,526 at the top and 20,972 in each copy),
                                and 54 of ``apb_pclk`` at the top
insertion SS / TT / FF (ps)     958.2 / 778.4 / 686.9
skew SS / TT / FF (ps)          150.6 / 129.2 / 134.2
flat setup func SS / FF (ps)    -363.1 / -34.0
flat hold func SS / FF (ps)     -36.2 / -61.3
flat hold shift SS / FF (ps)    -36.2 / -61.3
worst station hop hold (ps)     +23.3 at FF (``u_bank1`` wo to ``u_bank0`` ei)
==============================  =======================================================

The latest registers at every corner sit behind the partition's write-buffer gates
(``u_directory/u_write_buffer/g_entry[12].stored_data``), so insertion misses 650 ps
and skew misses 120 ps at every corner. The worst flat setup is the clock gating check
of ``u_bank1/u_east1/u_data_gate``, whose enable comes from
``u_bank0/u_east2/out_data_valid`` across the hop. The worst hold misses lie inside
the partition (``u_lookup/s2_syndrome[32]`` into the write buffer), and at FF the
output budgets of ``scan_out[16]`` and of ``up0_rd_data`` and ``up1_rd_data`` bits miss
by up to 54.1 ps, since they count from the mean clock arrival of all registers. All of
these stand in signoff/pending. Every ``-fails`` twin passed: the cut SPEF and the top's SPEF at
the banks were refused, the run without SLVT Liberty found 137,621 instances of 96
masters without it, the gate tied low at its clock left 520 registers of each
copy to no clock, and the gate held off left their clock pins without an arrival::

    clock_report: FAIL SS u_bank0 has 520 registers that no clock reaches, such as u_bank0/u_directory/u_write_buffer/g_entry[0].stored_data[0]$_DFF_P_, ...
    clock_report: note SS u_bank0/u_directory/u_write_buffer/g_entry[0].stored_data[0]$_DFF_P_ takes its clock from u_bank0/u_directory/u_write_buffer/g_entry[0].u_gate/u_cell (ICGx8DC_ASAP7_75t_SL)

Equivalence with the RTL
------------------------

Each level's netlists are proved equal to its RTL by the equivalence checker,
once after synthesis and once on the last database of the flow, which is the
placed ``3_place.odb`` until the levels are routed. Every output and every pin
of a macro is compared, from any start state of the RTL. Registers may be
removed or moved, as long as no output can tell. At the top, ``slc_bank`` is a
box compared at its pins, since its RTL is proved at its own level.

=======================  ==============================  ==========================
make target              netlist                         held or left out
=======================  ==============================  ==========================
``bank-equiv-synth``     ``build/slc_bank/synth``        nothing
``top-equiv-synth``      ``build/slc_top/synth``         nothing
``bank-equiv-place``     written from ``3_place.odb``    ``scan_en`` at 0,
                         into ``build/equiv``            ``scan_out`` left out
``top-equiv-place``      written from ``3_place.odb``    ``scan_en`` at 0,
                         into ``build/equiv``            ``scan_out`` left out
=======================  ==============================  ==========================

The placed netlists hold scan flops, so ``scan_en`` is held at 0 and the scan
outputs are taken off the reference and off a copy of the netlist. The check
then holds whatever the chains are stitched to. The top has two clocks, so
glitches on clocks and resets and the crossings between ``clk`` and
``apb_pclk`` are not judged. Those crossings are the synchronizers' own concern.

You run the synthesis checks after ``make synth`` and the placed ones after
``make place``. Synthesis writes the stages that guide the checker into
``build/LEVEL/synth/stages``, so a build folder made before that must be
synthesized again. ``EQUIV_BANK_ODB`` and ``EQUIV_TOP_ODB`` name another
database, and ``EQUIV_THREADS`` (4) and ``EQUIV_WALL`` (1800 s) pin the run. A
check passes only on a proof. A difference, an undecided proof, a refused input
or an instance dropped other than a tap cell fails it. Each target has a
``-fails`` twin that swaps two outputs in a copy of the netlist
(``wo_l0_rsp_valid`` with ``eo_l0_cmd_valid`` in the bank, ``up0_rd_valid`` with
``axi_arvalid`` at the top) and passes only when the check names one of them as
different.

Runs 140 to 144 checked the netlists of run 033 on 4 threads:

======  ==================  =========  ===========  ======  ===========
run     target              verdict    proof (s)    memory  ``-fails``
                                                    (GB)    (run 144)
======  ==================  =========  ===========  ======  ===========
140     bank-equiv-synth    equal      16           1.7     found, 191 s
141     top-equiv-synth     equal      12           1.5     found, 76 s
142     bank-equiv-place    equal      20           1.7     found, 147 s
143     top-equiv-place     equal      13           1.5     found, 62 s
======  ==================  =========  ===========  ======  ===========

Synthesis removed 22 registers of the bank that nothing reads (``u_lookup/s3``
bits 27 to 36, ``s4_refetched`` bits 14 to 23, ``s1[83]`` and
``event_pulse[4]``) and 88 at the top (``u_apb_bridge/request_wdata`` bits 2 to 31,
52 bits of the queue entries and stage registers of ``u_ingress0`` and
``u_ingress1``, and ``u_writeback_buffer/next_free_found`` and ``victim_bank``).
It merged none and kept none as its complement. The placed netlists add 13,044
and 7,098 tap cells, which the checker drops.

Scan shift
----------

The scan chains of each level are stitched by location after global placement
(``flow/scripts/scan_stitch.tcl``). The partition has 4 chains on ``clk``. The
top has 19: chain ``4N + j`` (0 to 15) runs from the top's ``scan_in`` through
chain ``j`` of ``u_bankN`` to the top's ``scan_out``, chains 16 and 17 hold the
top's own ``clk`` flops, and chain 18 holds its ``apb_pclk`` flops. ASAP7's scan
flop has only a ``QN`` output, so each flop inverts, and a chain inverts its
data when its flops and inverters together are odd in number.

Tracing
~~~~~~~

``scripts/scan_sim.py`` reads the netlist and follows each chain from ``scan_out[k]`` back
to ``scan_in[k]``, from each scan flop's ``QN`` to its ``SI`` and through
buffers and inverters. It counts the flops and the inversions, and follows
each flop's ``CLK`` back through buffers, inverters and clock gates to a clock
port. The expected length and polarity of a chain are taken from this trace,
never from a fixed number. At the top, a chain that leaves ``u_bankN`` at its
``scan_out[j]`` pin goes on through the partition's chain ``j`` as traced in the
partition's netlist and comes out at the instance's ``scan_in[j]`` pin.

Shifting
~~~~~~~~

The testbench ties ``scan_en`` and ``test_mode`` to 1 and every other input to
0, and runs one phase for each clock port, in which only that clock pulses.
The ``clk`` phase runs first and the ``apb_pclk`` phase after it, so chain 18
must shift on ``apb_pclk`` and stand still on ``clk``. Every chain shifts in the
same 194-bit pattern, apart from its tail:

==========  =====================================================
bits        pattern
==========  =====================================================
0 to 31     alternating, ``0101...``
32 to 63    pairs, ``0011...``
64 to 96    a single 1 between 16 zeros on each side
97 to 129   a single 0 between 16 ones on each side
130 to 193  a 7-bit LFSR sequence seeded by the chain's number
==========  =====================================================

``scan_out`` is sampled before each rising edge of the phase's clock, and cycle
0 is the sample before the first edge. A chain
of L flops passes when its output is X up to cycle L - 1 and carries the
pattern, inverted if the chain inverts, in cycles L to L + 193. A known bit
before cycle L fails the chain as too short, and a wrong bit from cycle L on as
too long, broken or swapped with another chain. The X check holds because the
simulator starts every flop at X. It also holds chain 18 to its clock, since a
chain that moved during the ``clk`` phase would be full of known bits when its
own phase starts.

The simulator runs the netlist in four states without the cells' specify
blocks, with the kit's cell models read from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit has models of the RVT
cells only, so the script writes copies for LVT and SLVT under the run folder,
with only the cell names changed. The kit's ``ICGx*`` models serve as the clock
gates. The memory macros are empty shells, since no chain passes through them,
and their outputs stay X. At the top, the partition's netlist is linked under
all four instances, so chains 0 to 15 shift through the partitions' own flops
and not through a model of them.

Running it
~~~~~~~~~~

You run ``make scan-sim`` after ``make place``. It writes each level's netlist
from its ``3_place.odb`` into ``build/scan_sim``, as ``make bank-equiv-place``
does, and checks the partition and then the top. To check other netlists, such
as the routed ``6_final.v``, you set ``SCAN_BANK_NETLIST`` and
``SCAN_TOP_NETLIST``, and then nothing is written. ``CHECK_THREADS`` pins the
simulator's threads.

Each level fails when its netlist is missing or cannot be read, when a chain
cannot be traced (a net without a driver or with two, a cell that is neither a
scan flop, a buffer nor an inverter, another chain's ``scan_in``, a flop met
twice, or flops of more than one clock), when a scan flop or a partition chain
is on no chain, when a cell has no model, when the simulator exits non-zero or
runs past 900 s, when a line of the testbench is not understood or a cycle is
missing, and when a chain misses its length or its pattern.

``make scan-sim-fails`` cuts two chains of each level in copies of the
netlists. One flop in the middle of a chain takes its ``SI`` from its own
``QN``, which the trace must find, and one in the middle of another chain has
its ``SE`` held at 0, which only the simulation can find. The twin passes only
when the check fails on exactly the cut chains and passes all the others:

=========  ========================  ==============================  ================
level      ``SI`` from own ``QN``    ``SE`` held at 0                must fail
=========  ========================  ==============================  ================
slc_bank   chain 1                   chain 2                         1 (trace),
                                                                     2 (shift)
slc_top    chain 16                  chain 2 of the linked           16 (trace),
                                     partition netlist               2, 6, 10 and 14
                                                                     (shift)
=========  ========================  ==============================  ================

Runs on the placed design
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 180 checked the placed netlists of a ``make place NUM_CORES=4`` on commit
fc79502, whose placement repeats run 038 (108,249 and 65,033 cells), with the
script of commit 8d833d3. Every chain of both levels shifted its pattern at its
traced length:

=========  ======================  =========  =========  ==========  ==========  ===========
level      chains                  flops      buffers    inverters   inverting   first bit
                                                                                 out (cycle)
=========  ======================  =========  =========  ==========  ==========  ===========
slc_bank   0                       5,235      8          34          yes         5,235
slc_bank   1                       5,236      62         94          no          5,236
slc_bank   2                       5,235      88         304         yes         5,235
slc_bank   3                       5,236      59         118         no          5,236
slc_top    0 to 15 (``u_bankN``)   as ``j``   11 to 116  34 to 304   as ``j``    as ``j``
slc_top    16 and 17 (``clk``)     9,258      70 and 53  0           no          9,258
slc_top    18 (``apb_pclk``)       50         7          0           no          50
=========  ======================  =========  =========  ==========  ==========  ===========

Chain ``4N + j`` of the top has the flops and inverters of the partition's
chain ``j`` and 3 to 28 more buffers between the top's pins and ``u_bankN``.
The buffer counts include the one that drives each ``scan_out``. The
inverters come in pairs, so each chain's polarity is that of its flops, but the
script would follow an odd count. The partition's lengths agree with
``scripts/check_scan_chains.py``. ``make scan-sim`` took 32 s on 4 threads on a
loaded machine: about 1 s to write each netlist, 8 s and 12 s to read and trace
the levels, and 2 s and 7 s in the simulator for the partition (5,430 cycles)
and for the top with four partitions linked (9,696 cycles in two phases). The
largest process held 1.1 GB.

Run 181 (``make scan-sim-fails`` with the script of commit 1135538, 55 s)
passed at both levels. The loop in the partition's chain 1 left 2,618 flops on
no chain, and the one in the top's chain 16 left 4,629. The flop without
``scan_en`` put a known bit at the partition's ``scan_out[2]`` in cycle 4,577,
658 cycles early, and at the top's ``scan_out`` 2, 6, 10 and 14 in the same
cycle.

Run 182 checked the partition's netlist after its clock tree (``make bank-cts``,
130,341 instances), alone and linked under the placed top, through
``SCAN_BANK_NETLIST`` and ``SCAN_TOP_NETLIST``. Both levels passed with the same
lengths. Each partition chain now passes through 337 to 1,794 buffers, most of them
hold buffers, and
the trace followed the tree's buffers and clock gates back to ``clk``.

Coverage
--------

Sign-off's ``coverage`` check needs only the RTL and the testbench, so CI runs
it at both levels as its own step (``signoff run signoff/LEVEL.toml --only
coverage``, both levels side by side on two threads each, with their logs in
``build/coverage_LEVEL.log``). The twelve bench runs together must reach 90% of
the RTL's lines and of its branches, and the step fails when either level falls
short. The partition is measured through the top's testbench, with its four
instances counted as one.

Neither configuration leaves any code out. No port sequence gives a directory
record with bad check bits, so the bench reaches the handling of such records,
and the ECC log that they fill, by flipping stored bits through the backdoor of
the macro model (the directory errors of tb/README.rst).

=========  =======================  =====================  ==========================
level      lines                    branches               measured
=========  =======================  =====================  ==========================
slc_bank   99.33% (1486 of 1496)    98.17% (644 of 656)    run 298, with exclusions
slc_bank   99.35% (1518 of 1528)    98.22% (662 of 674)    bench of commit 75d651f
slc_top    99.50% (2375 of 2387)    98.40% (986 of 1002)   run 298, with exclusions
slc_top    99.51% (2419 of 2431)    98.45% (1013 of 1029)  bench of commit 75d651f
=========  =======================  =====================  ==========================

Every line and branch that the exclusions held is now reached: 32 lines and 18
branches of the lookup and the sequencer, and at the top 12 lines and 9
branches of the ECC log. runs/290-coverage.rst lists what is still not reached.

What is not run
---------------

* The reset simulation with the outside's readies high, or with the resets apart
  or overlapping. The testbench's reset runs cover those in two states.
* Capture. The scan shift holds ``scan_en`` at 1 throughout, so no flop loads
  its ``D`` input and the clock gates' functional enables are never used.
* Shift timing. The simulation has zero delay, so hold in shift is left to the
  ``shift`` mode of ``flat-timing``.
* A chain that shifts on another clock than the traced one, seen failing. The
  X check should find it, but no such netlist was made. The trace's own rule
  was seen failing in run 183, where one flop of chain 18 had been moved to
  ``clk`` by hand::

      scan_sim: FAIL chain 18: not traced, its flops are clocked from apb_pclk, clk, not one clock port
