245: First route of the partition, taken past overflow
======================================================

The partition's global routing has never ended without overflow, so nothing after it
had run: no detailed route, GDS, parasitics, routed views or whole sign-off run. Runs
243 to 248 take the placement of run 240 through all of these on purpose, knowing the
result is dirty, to find which checks already pass and what the routed layout costs.
``make bank-grt`` and ``make bank-route`` take ``BANK_ROUTE_OVERFLOW=allow`` for this,
which nothing in CI sets.

Clock tree and global routing
-----------------------------

``make bank-cts`` (run 243, 81 s on 8 threads) built the tree with 954 clock buffers
and 8,606 hold buffers. With estimated wires the registers' clock arrived at 265.9 to
362.5 ps at SS, and setup read -75.6 ps. Global routing (run 244, 12.5 min with repair)
then ended 57,602 tracks over, against 78,995 in run 037::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1153147        577006           50.04%             5 /  0 / 7490
    M3             1655056       1196455           72.29%             0 /  7 / 11679
    M4             1375336        850232           61.82%             2 /  0 / 4800
    M5             2205524       1471674           66.73%             0 /  4 / 6503
    M6             1602174       1298603           81.05%             3 /  0 / 27130
    [INFO GRT-9011] Tightest area (293.0, 71.8) (295.3, 74.1) um: 150% of what detailed routing can fill; 57.5% of the die is above 100%.

No gcell edge is more than 7 tracks over, so the overflow is spread thin over half of
the partition. The map shows it in the band below the west fill pair (x = 184 to
216 um), over the north row of ways 2 and 3 and at the west lane pin columns.

.. image:: ../doc/images/slc_bank_congestion_run244.png
   :width: 600

Repair on the global routes added 6,328 hold buffers (14,934 in all) and took setup
to -321.6 ps, with the clock at 344.5 to 526.0 ps, because the router gave up the
non-default rule on congested clock nets and detoured them.

Detailed routing and finish
---------------------------

Detailed routing (run 245) stopped by itself after 35 minutes on 8 threads, because
the violations no longer fell fast enough::

    [WARNING DRT-9910] 24027 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (31494 to 30448 in 16 passes).

=====================  ======  =====  =====  =====  =====  =====
violation              M2      M3     M4     M5     M6     cuts
=====================  ======  =====  =====  =====  =====  =====
short                  296     1,868  389    2,001  3,591  152
end-of-line keep-out   1,224   2,214  1,445  2,040  802
spacing and corners    666     1,706  920    1,392  622    2,613
open                   8       12     30     27     6
=====================  ======  =====  =====  =====  =====  =====

Two more opens stand on M1.

A hook (``flow/scripts/route_keep.tcl``) writes the database before the flow's check
of open nets. The finish then refused to extract a layout with 9,439 faults
(``RCX-0577``), so ``make bank-extract`` wrote the SPEF with the stand-in extraction
that tools/README.rst names, and the GDS (355 MB) was merged from the final DEF.
Routed wire came to 3,082 mm (M5 872 mm and M6 847 mm). With extracted wires:

=========================  ==============  ==============
figure                     SS              FF
=========================  ==============  ==============
setup WNS (ps)             -244.8          -46.4
setup TNS (ns)             -156.26         -0.30
hold WNS (ps)              +5.5            -12.4
clock latency (ps)         324.3 to 467.2  194.9 to 294.8
=========================  ==============  ==============

Views, scan and buses
---------------------

``make do-bank-views VIEW_SOURCE=6_final`` wrote the LEF, netlist, SDC, SPEF and the
WC, TC and BC Liberty views, one corner a session. Its chain trace first failed on
chain 3, which runs through a ``CKINVDCx20`` that setup repair used as a repeater, and
passes once the trace accepts clock inverters as the other scan checks do. The scan
shift (run 247) passes all 4 partition chains and all 19 top chains with the routed
partition netlist linked under the placed top. ``make bank-bus-plan`` (run 248) gave
the figures of doc/bus_plan.rst.

Not checked
-----------

The route is not a result: the shorts make its parasitics, timing, power and IR
estimates of a layout that must change, and every figure here is marked so where it
is used. The top has not been timed on these views. No ECO was tried on this
database, since the fault is the floorplan's wire demand and not a few nets.
