320: The top's first whole sign-off run
=======================================

Runs 320 to 324 read the layouts of CI run 280 (partition, with its views) and run 313
(the top after its routed clock and hold ECO), the layout that CI run 315 rebuilt from
a clean clone. The RTL is the frozen one.

Whole run 320
-------------

``signoff run signoff/slc_top.toml -j 14`` ran alone on the machine and ended after
8,821 s in SIGNOFF FAIL. Earlier whole runs (311 and 314) had been ended by the
out-of-memory killer; this one ran with 48 GB of swap files added beside the 47 GB of
memory, and used up to 83.7 GB of the two together (at 6:57 into the run, while the rtl
check's read of the RTL and two mutant proofs ran at once). The command's own process
held up to 40 GB while it cut the GDS into the deck's windows.

===========  ======  =======  ===============================================================
check        result  seconds  figure or cause
===========  ======  =======  ===============================================================
lock         PASS    0
placement    PASS    80
size         PASS    91
structure    PASS    106
design       PASS    117
equiv        PASS    293
crossings    PASS    328
grid         PASS    388
bench        PASS    427      16 runs
coverage     PASS    459
parasitics   PASS    843
macros       PASS    844
electrical   OPEN    845      slew on the shared lane ties (2,978 to 3,050 pins a corner,
                              worst 4.39 ns at FF on ``u_bank2/wi_l3_cmd[7]``); 5 hold
                              buffers over their capacitance limit (29.3 fF against 23.0);
                              6 ``up0_wd_data`` ports with no buffer
slack        OPEN    863      setup -364.3 / -144.8 / -56.8 ps at SS / TT / FF in func;
                              hold met at SS, -1.1 ps at TT and -32.1 ps at FF; shift
                              setup met; partition clock pins short of their minimum
                              period by 190.3 ps at SS and 24.3 ps at TT
corners      PASS    866
gatesim      PASS    1,820    24 runs
routing      PASS    3,379
power        PASS    3,387    68.9 mW
lvs          OPEN    3,469    gds/cells: ``slc_bank`` not drawn as in its library, so the
                              connections were not traced
ir           OPEN    3,737    VDD 3.96%, VSS 2.69% against the top's 2% share
mutants      PASS    3,894
rtl          PASS    6,523    6 of 6 items, beside the other checks
exceptions   PASS    7,510
clocks       FAIL    7,511    every item passes; the pending row that said "not judged"
                              failed as stale (removed since)
constrained  PASS    7,511
sdc          PASS    7,515
drc          OPEN    8,821    gds/cells as in lvs; 10 rules break on 749 of the die's 3,741
                              windows (below)
levels       FAIL    0        the check found no hardened block, so its pending row failed
                              as stale (below)
goals        PASS    0
record       OPEN    0        no row in runs/signoff.csv until a whole run passes
===========  ======  =======  ===============================================================

The verdict and the first lines of slack and drc::

    fail setup/func/SS: -0.36434 ns (at least 0), u_bank1/wo_l2_rsp_data[110] to
      u_bank0/ei_l2_rsp_data[110]; 6028 of 44026 endpoints miss, by 691.6 ns in all
    fail hold/func/FF: -0.032079 ns (at least 0), axi_rdata[172] to
      u_memory_queue/r_stage_data[172]$_DFFE_PP_/D; 1296 of 44037 endpoints miss
    fail gds/cells: 1 cells differ between the GDS and the database: slc_bank is not
      drawn as in its library
    note: the deck ran on 749 of the die's 3741 windows; --seed draws others
    SIGNOFF FAIL slc_top (not signed off): 22 passed; failed: clocks, levels; open: ir,
    drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The verdict's two failures are stale pending rows, not new misses. The clock check
judged the top for the first time and passes every item: insertion of the top's own
registers 848.6 / 704.1 / 621.8 ps at SS / TT / FF (mean), skew 39.9 ps, port skew 23.7
ps against 35.7, clock slew 30.9 ps. The rtl check, which ran out of memory beside the
other checks in runs 311 and 314, passed inside the whole run.

What the run showed
-------------------

**The levels check did not see the partition.** signoff/slc_top.toml named the
partition's Verilog netlist under ``[[macro]] netlist``, a key for a SPICE netlist; with
it the check took ``slc_bank`` for no hardened block ("no macro is a hardened block with
a gds and no netlist") and judged nothing. Without the key, run 321 (``--only levels``)
reads the partition's whole run 281, which says FAIL, and the check stays open under
its row.

**The top's GDS merge drew cells twice.** The merge reads the kit's cell GDS and then
the partition's GDS, and KLayout adds the shapes of a cell read later to the cell of
the same name. The partition's GDS holds its own copies of the kit's standard cells and
via cells whose names the top also uses, so every standard cell in the top's GDS held
each shape twice and six via cells held both levels' vias. That is the gds/cells miss
of drc and lvs, and the 76,993 markers of M4.AUX.3, M4.S.1 and M4.W.3 inside the four
copies, which the partition's own drc (run 281) did not show. ``make top-final`` now
gives the merge the partition's GDS with the kit's cells left empty and its other drawn
cells renamed, and checks the merged GDS against both sources (doc/checks.rst). Run 324
(``make do-top-gds`` on the same layouts) merged so and the check passed; the check
fails on the GDS of CI run 315 (4,451 layers differ).

**Why inputs miss at FF in sign-off and not in the flow.** Sign-off reads each stage of
the top's clock path with its early and late delays further apart than the flow's
session does: at FF, ``clk_pad_top_1`` takes 53.7 ps early and 69.6 ps late, on loads of
22.4 and 25.5 fF. An input's budget counts from a reference register near the mean
arrival, so its hold compares the reference's early arrival (556.1 ps at
``g_east[0].u_lane/g_pad.pad_cmd[1][15]``) with a capture register's late arrival
(700.5 ps at ``u_memory_queue/r_stage_data[172]``), 144 ps apart, and its setup the
reverse. The flow's per-corner session chose another reference register
(``u_ingress0/queue_entry[1][0][51]``) and read +0.8 ps of hold. Hold and setup of the
inputs at FF both draw on that spread, which grows with the top's insertion (about 620
ps at FF), so the ECO's hold margin alone cannot close both.

The drc markers
---------------

In run 320 drc judged 10 rules that stock blocks keep (796,745 markers in 20 other rules
were not judged). All but 416 of the markers lie inside the four partitions' outlines:

===========  ========  ====================================================
rule         markers   where
===========  ========  ====================================================
M4.W.3       43,452    the merge's joined via cells (gone in run 323)
M4.S.1       17,009    the same
M4.AUX.3     16,532    the same
M5.S.2       5,356     the partition's route, as in its run 281
M4.S.2       4,572     the partition's route; 416 in the top's own area
V5.S.1-2-3   7,894     the partition's route
M6.S.2       1,890     the partition's route
V4.S.1-2-3   1,161     the partition's route
M3.S.6       29        the partition's route
M2.S.6       18        the partition's route
===========  ========  ====================================================

Run 323 (``--only lvs,drc`` on the GDS of run 324, -j 14) was ended by the
out-of-memory killer after 54 minutes, when the command's own process, which cuts the
GDS into the deck's windows, had reached 45 GB of memory and the 48 GB of swap were
full; it had finished 255 of the 749 windows and reported nothing. In those 255
windows, against the same windows of run 320, the markers of M4.AUX.3, M4.S.1 and
M4.W.3 fell from 1,070, 1,162 and 2,206 to none, those of M4.S.2 from 754 to 738, and
the other six rules kept their counts (M5.S.2 706, V5.S.1-2-3 651, V4.S.1-2-3 211, M6.S.2
166, M3.S.6 6, M2.S.6 3). So the three M4 rules came from the merge alone, and what stays
is the partition's own route. lvs on the new GDS has no result yet.

Runs
----

===  ==============================================================================
run  what
===  ==============================================================================
320  whole run, -j 14, 8,821 s: SIGNOFF FAIL on the stale rows of clocks and levels
321  ``--only levels`` without the partition's netlist key: OPEN, the partition's
     run 281 says FAIL
322  ``--only lvs,drc`` with the old GDS, stopped after a minute for the merge fix
323  ``--only lvs,drc`` on the new GDS: ended for memory after 255 windows (above)
324  ``make do-top-gds``: the partition's GDS prepared (265 kit cells left empty, 22
     own cells renamed), merged, and checked against both sources: passes; the same
     check fails on the GDS of CI run 315
===  ==============================================================================
