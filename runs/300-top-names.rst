300: Names in the top's netlist, the spine band and the top's whole run
=======================================================================

Runs 300 to 309 take the layouts of CI run 280 (partition) and run 282 (top) toward
the top's first whole sign-off run, in a clone of main whose build holds those
layouts. The partition's layout is unchanged throughout.

Tie and spine net names
-----------------------

The top's whole run 283 stopped because the written top netlist named each partition
tie net as its tie cell. Run 300 took the top from its clock tree on again with the
tie nets renamed (``*_tie?_net``) and their dont_touch following the new names.
Global routing ended 0 tracks over, the router left 0 violations, and routed timing
equalled run 282 to the tenth of a picosecond (SS -400.8 ps, FF -16.0 ps, hold -26.0
and -63.2 ps), since only names changed.

The next whole run (run 303) stopped at once on the same fault in another place: the
clock spine's stages drove nets named as the stage cells::

    ERROR: Cannot add cell `\clk_pad_bank0_0' because a signal with the same name was already created

``flow/scripts/clock_spine.tcl`` now names each stage's net with ``_net``, and the
scripts that name those nets follow. Run 305 routed the top so, again with timing
equal to run 282. ``scripts/check_netlist_names.py`` (``make top-names-check``, in CI)
now fails on such a clash: it lists 43 on the netlist of run 282, 34 on that of run
300 and none on that of run 305 or on the partition's netlists.

Spine routing (runs 302 and 304)
--------------------------------

The four partition pins arrive 51.2 ps apart at SS after routing (run 282), where the
tree's estimate gave 11.0 ps. Run 302 read the routed spine of run 282 net by net.
Every stage has 145 to 158 um of the 0.16 um M6 wire, as planned, but the router took
0.6 to 31 um of each onto narrow M5, in jogs at every M7 strap (10.8 um apart) where
the rail via stacks block the wide wire. The band below the first row (1.62 um) held
only three wide wires, one in 0.32 um. Bank 0's path has 105 um of M5 against bank
3's 62 um, and the stage into bank 0's tap took 64.6 ps against 28.6 ps for bank 3's::

    bank0: s0=59.1 p0=137.7 p1=195.2 p2=221.1 p3=290.1 p4=326.4 p5=395.9 tap=460.5 pin=482.2
    bank3: s0=59.1 s1=137.4 s2=194.4 s3=227.3 s4=274.8 s5=323.3 s6=396.3 tap=424.9 pin=449.9

(ps at SS; odd stages shifted by half a period.)

Run 304 made the band 16 rows high (4.32 um) to hold twelve wide wires. The spine
still jogged, now round the top's scan and AXI nets, which the router took into the
wider band: the pins spread 110.1 ps at SS and 108.5 ps at FF, and the top's registers
came 247 ps after their estimate. It was taken back. The band is shared by every net,
so its height alone cannot keep the spine straight; the spine needs its wires routed
ahead of the signals or kept to tracks that no other net may use.

Partition routing with no reserve (run 301)
-------------------------------------------

Global routing of the partition's tree of run 280 with every layer reserve at 0 left
2,471 tracks over the raw capacity of M2 to M6::

    M2             1609875        644636           40.04%             2 /  0 / 509
    M3             2221032       1316945           59.29%             0 /  1 / 46
    M4             1658115        879726           53.06%             2 /  0 / 1036
    M5             2672988       1452302           54.33%             0 /  1 / 24
    M6             2065784       1384575           67.02%             2 /  0 / 856
    [INFO GRT-9011] Tightest area (213.2, 161.9) (215.5, 164.2) um: 200% of what detailed routing can fill; 68.9% of the die is above 100%.

This is the basis of the statement in doc/plan.rst that the plan's partition does not
route on M1 to M6.

The top's whole runs
--------------------

Run 306 read the netlist and failed crossings on 16 unlisted crossings, the
partitions' scan inputs (``scan_in[0]`` to ``scan_in[15]`` into ``u_bank*.scan_in``),
which the SDC frees from setup in func and the crossing search therefore takes as
asynchronous. It was stopped, and signoff/slc_top.toml lists them as static in func
with that reason (``--only crossings`` then passed).

Run 307 is the whole run on the layout of run 305 (-j 8). It was stopped in drc: the
top's GDS, with its four copies of the partition, is cut into 749 windows, and 99 of
them took 54 minutes, so the whole deck would take about 7 hours. What it reported:

===========  ======  =====================================================================
check        result  figure or cause
===========  ======  =====================================================================
placement    PASS
size         PASS
structure    PASS    58 constant outputs and 178 unread inputs, all listed
design       PASS
grid         PASS
crossings    PASS    the partitions' scan inputs listed as static in func
equiv        PASS    final netlist against synthesis, scan_en and test_mode at 0
rtl          ERROR   the read of the RTL had not finished after 45 minutes (patience 3)
bench        PASS    16 runs
parasitics   PASS    its pending row is removed
electrical   OPEN    slew over on 2,968 to 3,050 pins a corner, worst 4.39 ns on
                     ``u_bank2/wi_l3_cmd[7]`` (the shared lane ties); 8 ``up0_wd_data``
                     inputs without a port buffer
slack        OPEN    setup -433.2 ps SS, -179.8 TT, -48.0 FF (hops between partitions);
                     hold -60.2 ps SS, -96.9 FF (inputs); partition clock pins -190.3 ps
                     short of their minimum period at SS
corners      PASS    its pending row is removed
lvs          OPEN    the partition is not taken as drawn, having no passing drc and lvs
coverage     PASS
macros       PASS    its pending row is removed
routing      PASS
gatesim      PASS    24 items
power        PASS
ir           OPEN    VDD 3.96%, VSS 2.69% at the writeback buffer register files, over 2%
===========  ======  =====================================================================

Its shift mode was timed and judged with func in every timing check above; hold in
shift equals func. The flow's own routed figures (-400.8 ps and -63.2 ps) are 32 and 34
ps better than the sign-off's, which reads the extracted wires of each corner itself.

Run 308 ran the rtl check's read of the RTL alone, with the check's own script: 8 min
15 s and 32.9 GB. In run 307 it ran beside the
timing, bench and power checks, which the memory could not hold at once, so the
read is not slow in itself. The proof after it (63 minutes at the partition, run 281)
did not run in this pass.

IR across the levels
--------------------

Run 307 wrote no report.json, so ``make ir-sum`` has no top report to read. From the
worst drops of the two runs, which stand at different places, the sum is at most
7.06% on VDD (3.10% partition, run 281, plus 3.96% top) and 5.78% on VSS (3.09% plus
2.69%), against 3% per rail.

CI and the rest of the top's checks
-----------------------------------

Run 309 is CI from a clean clone of commit 082d006, which holds every flow and check
change above. All steps passed in 6,589 s (110 minutes with the package installation),
part of it beside run 310 on the same machine. The partition's route gave the figures
of run 280 again to the count (148,541 router violations; SS -272.7 ps, hold -42.1 ps;
FF -36.7 ps, hold -61.3 ps), the top's route 0 overflow and 0 violations, and
``make top-names-check`` found no clash in the top's 68,150 instances. The longest
steps were the partition's route (2,896 s), its early sign-off run (1,138 s) and the
top's route (600 s).

Run 310 runs the checks that run 307 did not reach (clocks, sdc, constrained,
exceptions, levels, goals, faults, record), without drc and mutants, with ``--only`` in
a folder of its own. A first start beside CI was stopped when the two filled the
memory; the second was stopped after 78 minutes, still in the timing audit of func at
SS (the audit of run 307 had also run over 50 minutes without ending), and reported
nothing. clocks, sdc, constrained, exceptions, levels, goals, faults and record of the
top are therefore not judged in this pass; levels cannot pass while the partition has
no passing run. The top's mutants pass in CI (run 309, and run 299).
