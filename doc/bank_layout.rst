Bank layout after placement
===========================

The partition ``slc_bank`` goes from its placed database through scan stitching,
the clock tree, routing and the finish to the views that the top reads. Each stage
is a make target with a stamp in ``build/slc_bank/stamps``, so a stage runs again
only when its inputs change. Placement and everything before it are described in
doc/floorplan.rst.

============================  ===============================================================
target                        what it does
============================  ===============================================================
``make bank-cts``             clock tree, macro clock pins, setup and hold repair
``make bank-grt``             global routing and repair on its wires, which fails on overflow
``make bank-route``           detailed routing and fill cells
``make bank-final``           final database, DEF, netlist, SPEF, GDS and report
``make bank-views``           LEF, one Liberty view a corner, netlist, SPEF and SDC
``make bank-scan-check``      traces the scan chains of the routed netlist
``make bank-congestion-map``  draws the last global route's overflow over the macros
============================  ===============================================================

Run them with ``NUM_CORES`` pinned (6 in runs 080 to 098). From the clock tree on,
the stages load the slow and the fast corner together (``CORNERS = slow fast``), with
the macros' typical views in both, while placement stays at the slow corner alone.
Every stage writes ``build/slc_bank/reports/STAGE.json`` with setup and hold slack,
clock latency and skew for each corner.

Scan chains
-----------

After the floorplan every flop is a scan flop whose scan input reads its own output
(doc/floorplan.rst). Once global placement has put the flops in place,
``flow/scripts/scan_stitch.tcl`` joins them into chains. A chain is free when its
``scan_in`` port reads nothing and its ``scan_out`` port is tied low, which is the
case for all four chains of the partition. At the top, the chains that pass through
a partition are already joined to its pins, so only the top's own chains are free
there. The largest domain takes the lowest chain numbers, so that the top's small
``apb_pclk`` domain gets chain 18, as the top's SDC budgets it.

The script traces each flop's clock pin back through buffers and clock gates to its
port, and shares the free chains among the clock domains by flop count. The
partition has one domain (``clk``), so all four chains are clocked by it. The flops
of a domain are cut into stripes of equal count in x, one a chain. Each chain runs
north through the west half of its stripe and back south through the east half, in
bands 4.32 um high, so both of its ends lie near the south edge where the scan pins
are. Flops whose names match ``SCAN_EXCLUDE`` are never scan flops, so no chain can
start or end on a synchronizer stage. The script stops if such a flop turns up on a
chain, or if a scan flop is clocked on the falling edge. The partition has no
synchronizer, since its resets arrive on its own clock from the top and are only
registered.

The last flop of a chain drives its ``scan_out`` port through a buffer of its own
(``scan_out_buffer_N``) in place of the tie cell, so that the port sees one small
load and the functional fan-out of the flop is not charged to the port.

=======  ======  ==============  ====================
chain    flops   wire at stitch  first flop
=======  ======  ==============  ====================
0        5,235   9,693 um        ``u_directory/u_write_buffer``
1        5,235   11,924 um       ``u_directory/u_write_buffer``
2        5,235   13,796 um       ``u_lookup``
3        5,236   10,822 um       ``u_lookup``
=======  ======  ==============  ====================

``scripts/check_scan_chains.py`` reads a written netlist and follows every chain from
``scan_out`` back to ``scan_in`` through repair and hold buffers. It fails if a chain
is cut, if a flop is on two chains or on none, or if a chain holds a synchronizer
stage. ``make bank-views`` runs it on the netlist it writes, and ``make
check-scan-fails`` (in CI) builds a netlist with a cut chain and passes only if the
check fails there, also when the chains to trace are named. ``--chains`` names them,
which the top needs, since the partitions' chains pass through their boxes (``make
top-scan-check``). In run 096 the four chains of the netlist after the clock tree
held all 20,941 scan flops.

Clock tree
----------

The tree starts at the ``clk`` pin on the south edge (x = 145.96 um) and is built of
LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f`` and ``BUFx24``). Before it is
built, ``flow/scripts/cts_prepare.tcl`` prices clock wires at M5 and takes the 30
clock pins of the 26 macros off their nets. Otherwise the tree builder would give the
macros a tree of their own, clocked well ahead of the registers, and hold repair
would pad every macro input. After the tree is built, ``flow/scripts/cts_repair.tcl``
gives each macro clock pin a ``BUFx8`` of its own beside the pin, fed from the parent
of the nearest leaf that no clock gate drives. A macro is then clocked with the
registers around it, and never behind a clock gate that it did not have before.

The trunk and branch nets take the rule ``clock_double``, at twice the width and
spacing of each layer. The leaf nets keep the default rule, since they hold most of
the tree's wire and the partition is short of routing tracks. Clocks route on M4 to
M6.

The same script then sets ``::clock_tree_built``, reads the SDC again so that the
port budgets count from the tree's mean arrival, and repairs setup and hold at both
corners with 10 ps of hold in hand (``HOLD_SLACK_MARGIN``), because hold inside a
partition reads 4 to 6 ps worse in flat timing at the top. The flow's own repair after
the tree is off (``SKIP_CTS_REPAIR_TIMING = 1``).

The figures below are from run 094, with wires estimated from placement. The tree's
own figures count without derates, and the report's count with the SDC's 5% derates.

=================================  ==================  ==================
figure                             slow (SS)           fast (FF)
=================================  ==================  ==================
insertion at the registers (tree)  347.7 to 376.1 ps
latency with derates               284.3 to 368.6 ps   171.8 to 222.5 ps
skew at the registers (tree)       28.4 ps
largest slew at a register         45.2 ps
setup WNS                          -196.7 ps           -15.6 ps
setup TNS                          -314.5 ns           -0.38 ns
hold WNS                           1.4 ps              0.9 ps
=================================  ==================  ==================

The tree has 1,116 buffers in 7 to 9 levels, 928 of them leaves, and 60,459 um of
wire. Hold repair added 14,623 buffers (11% of the cells). The insertion is over the
300 ps target. The deepest branches are those behind the 23 clock gates, which the
tree builder places near the root and balances with four more levels below each gate,
so the ungated sinks are delayed to match them. The setup misses are those of run 031
(the own-lane hop into ``eo_l0_`` and the paths into ``u_table/table_match``), which
the RTL and SDC work addresses.

Routing
-------

Global routing uses M2 to M6 for signals, with M6 also holding the supply pins, and
``flow/scripts/global_route_layers.tcl`` reserves 25% of M2 and M3 and 15% of M4 to
M6. ``make bank-grt`` stops on any overflow, so no detailed routing starts from an
overflowed route. ``make bank-congestion-map`` bins the last congestion report and
draws it over the macros (``build/slc_bank/reports/slc_bank_congestion.png``).

In run 095 the route after the tree overflowed by 179,966 tracks::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1151671        682100           59.23%             8 /  0 / 35759
    M3             1654806       1297490           78.41%             0 / 12 / 23936
    M4             1373012        886435           64.56%             6 /  0 / 24595
    M5             2205524       1528937           69.32%             0 /  7 / 21823
    M6             1602174       1397230           87.21%             5 /  0 / 73853
    Total          7987187       5792192           72.52%            19 / 19 / 179966

.. image:: images/slc_bank_congestion_run095.png
   :width: 600

The map (horizontal overflow red, vertical blue, macros in green, north up) draws
the 20,000 worst gcell edges of the report. It shows three places. Horizontal
overflow stands over and around the four fill-buffer macros in the east half of the
middle band and runs down into the south row, where it meets vertical overflow in the
pin channels of ways 6 and 7. The third place is the lane pin columns on both side
edges.

Over the macro rows and over the fill buffer, M6 is the only horizontal layer, since
the macros block M1 to M4. Two of the four lane slots lie over the macro rows, and the
three through lanes of each direction cross the partition from edge to edge after
their stations, about 2,170 wires. A 29 um slot over a row has about 350 M6 tracks
after the straps and the reserve, for the 724 pins that a lane has on each edge. The
wires that do not fit step into the band, which the fill buffer narrows to 64 um of
M2 and M4 over 84 um of its width, just where the ways 4 to 7 bring their data up.

Layer reserves do not cure this. The probes below ran global routing on the tree of
run 085 with other layers and reserves. Runs 090 to 092 route on layers that the
top's supply mesh uses over the partition, so they show the size of the shortfall
and are not a flow setting.

=====  =============  ========  ========  ==========  ==========  ========
run    signal layers  M2        M3        M4 to M6    M7 and M8   overflow
=====  =============  ========  ========  ==========  ==========  ========
086    M2 to M6       0.25      0.25      0.15                    183,132
088    M2 to M6       0.15      0.10      0.05                    57,604
087    M2 to M6       0         0         0                       5,075
089    M2 to M7       0.25      0.25      0.15        0.15        113,302
090    M2 to M8       0.25      0.25      0.15        0.15        1,494
091    M2 to M8       0.25      0.25      0.15        0.05        357
092    M2 to M8       0.25      0.25      0.10        0.05        154
=====  =============  ========  ========  ==========  ==========  ========

Even with no reserve at all the partition overflows, and only a second horizontal
layer above M6 takes the overflow down to a few hundred tracks over the reserve,
with free tracks left under all of them. Those stand mostly at the lane pin columns. The partition's horizontal routing is short by about a fifth in
its east half. The floorplan needs one of these:

* signals on M7 and M8 in the partition, with the top's M7 straps over the partition
  drawn in the partition's own grid and its supply pins moved up to M8,
* the fill buffer out of the east half of the band, so that the band keeps M2 and
  M4 over its full height where the ways 4 to 7 reach it,
* lanes 1 and 2 moved off the macro rows, or fewer lane wires through the partition.

Until then ``make bank-grt`` fails, and detailed routing, fill, GDS, the final SPEF
and the routed figures are not run.

Views
-----

``make bank-views`` writes the top's views to ``build/slc_bank/views``. Each Liberty
view (``slc_bank_WC.lib``, ``slc_bank_TC.lib``, ``slc_bank_BC.lib``) is written by
``flow/scripts/views.tcl`` in a session with that corner's libraries alone, since with
several corners loaded the fast view takes the slow corner's clock-to-output and hides
hold misses at the top. The SDC that the views are timed with is the partition's SDC
without its ``set_driving_cell`` lines (``results/.../views.sdc``), because the timing
model counts the clock port's driver into every arc. The SDC is read again after the
wires, with ``::clock_tree_built`` set, so that the budgets count from the tree. The
WC session also writes the abstract LEF, the netlist, the SDC and, once routed, the
SPEF. The kit has one set of extraction rules, so one SPEF serves every corner.

By default the views come from ``6_final``. ``make bank-views VIEW_SOURCE=4_cts``
writes them from the clock tree instead, for a top that starts before the partition
is routed. Run 096 did so:

======  ===============  ==========
corner  setup WNS (ps)   hold (ps)
======  ===============  ==========
WC      -197.3           1.4
TC      -73.3            1.6
BC      -14.9            -4.0
======  ===============  ==========

The fast view reads 4.9 ps less hold than the two-corner session in which it was
repaired (0.9 ps), so hold at the fast corner must be judged with that corner
loaded alone.

Run time
--------

On 6 threads, in runs 094 to 096: synthesis 12 s, floorplan 17 s, placement 74 s,
clock tree with repair 55 s, global routing with repair 77 s (to its failure) and the
three views 23 s. Detailed routing has not run, so the time to GDS is not known.
