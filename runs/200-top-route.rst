200 to 218: Routed top
======================

Runs 200 to 218 take ``slc_top`` from placement through its clock stage, routing and
finish, against the partition's placed abstract. Run 200 is ``make place NUM_CORES=4``
on commit fc79502 and repeats run 038 at both levels (top WNS +4.0 ps, 65,033 cells).
Every later run used 4 threads. Runs 203 to 209 and 212 are probes of global routing
alone, each on the clock stage of the run before, and run 217 is a probe in a copy of
the flow. None of them changed the flow. Run 216 is the flow from the floorplan to the
finish, and run 218 is ``make top-final NUM_CORES=4`` from synthesis on commit d219da0,
which holds the spine's nets to their layers through the router's hook
(``NET_LAYERS_TCL``). It gave every figure of run 216 again. The partition has no routed
GDS yet, so the top's GDS leaves ``slc_bank`` empty.

Scan chains
-----------

Placement stitches the top's chains 16 to 18 by location (``scan_stitch.tcl``), and
the clock stage stitched them a second time in ``top_scan_stitch.tcl``. The second
stitch expected the RTL's tie cell on each scan output, found the buffer of the first
stitch and stopped, after it had already rewired chain 16::

    top scan: scan_out[16] is driven by scan_out_buffer_16

The clock stage now keeps the placement's chains, and the second script is removed.
``make top-final`` traces the three chains in the final netlist. In run 216 they hold
9,258, 9,258 and 50 flops, every scan flop of the top, and none ends on a synchronizer
stage. The check's self-test now also fails a named chain that has no driver.

Global routing
--------------

Run 202 left 210 gcell edges over capacity, all in the top logic at x 28 to 62 um and
y 100 to 185 um, where the read merge of both ports meets ``u_bank0``'s lane pins. The
cells there stand at 44 to 54% of the area, below the rest of the top logic, and every
one of the 187 reported edges lay in a gcell under an M7 strap. The grid joins every
rail to each M7 strap above it by a stack of vias as wide as the strap (0.544 um, seven
cuts), so in the top logic a stack stands every 0.54 um under every strap, and its M3
landing cut all the vertical M3 tracks of the strap's column::

    violation type: Vertical congestion
        comment: capacity:5 usage:6 congestion:2
        bbox = (50.7300, 118.5600) - (51.3000, 119.1300) on Layer -

Probes without the stacks (run 209, not a usable grid) left 3 edges. Stacks of two cuts
with their M3 to M6 landings on tracks (``add_pdn_connect -max_columns 2 -ongrid``) left
73 on the old placement (run 206) and 1 once placement saw the new grid (run 210).

That edge was the pin column of the R0 writeback register files, at x = 31.968 um. On
the macro grid their pins sat on M5 tracks, in a gcell that was almost all macro. The
R0 copies now stand at x = 32.128 um, with their pin edge 4 nm east of an M5 track,
which is how the MY copies' pin edge stands to the west of one. Run 211 then left 3
edges, each one track over on M6 across the R0 copies, where M6 is the only horizontal
layer and the copies' own M6 straps take an eighth of it. A reserve of 10% on M6 in
place of 15% ended the route with none (run 212).

Run 213 still stopped, on run 211's report: the router writes a congestion report only
when an edge is over capacity, so a clean route left the old file in place. ``make
top-route`` now removes the reports first and also reads the final congestion table of
the log. It was seen to fail on the log of run 211 (3 edges) and on a log without the
table, and to pass on that of run 212.

Repair on global-route wires is left out at the top (``SKIP_INCREMENTAL_REPAIR``). Its
estimate priced the spine's 0.16 um M6 as a wire of default width and put each partition
pin about 280 ps late at FF, and in run 202 hold repair padded the partitions' inputs
with 2,091 buffers and took setup to -212 ps before the run was stopped.

Detailed routing and the register files
---------------------------------------

Run 102 left 628 M4 faults at the west pins of the R0 register files, whose 24 nm pins
stand 24 nm from the ends of the macro's M4 supply rails. Runs 214 and 216 route with
the via-in-pin rule on M4 and the R0 copies off the tracks, and end with no violation.
In run 216 the count fell from 10,936 after the first iteration to 0 after the ninth,
and the report (``5_route_drc.rpt``) is empty. The faults of the middle iterations at
the R0 pins (x = 32.11 um, M5 and V4 in run 214) were cleared by the router.

Run 217 separates the rule from the move. In a copy of the flow at commit 28aa73e with only the R0
copies back on the macro grid, global routing left 2 edges over at their pin column,
and detailed routing, run anyway, ended after eight iterations with 653 violations, 644
of them at those pins (362 M4 spacing, 156 M4 shorts, 102 M4 end-of-line keep-outs),
with the via-in-pin rule in force::

    violation type: Short
        srcs: net:_028889_ net:VSS
        bbox = (32.0160, 19.4880) - (32.0410, 19.5120) on Layer M4

The rule alone therefore does not keep the router's M4 off the rail ends, and the
moved copies do.

Clock spine
-----------

In run 215 the routed partition pins arrived 387 to 477 ps after the port at SS, 90 ps
apart, against 322 to 332 ps in the clock stage's estimate. The wide wires fit only in
the band below the first rail, which held two of them, while up to five run side by
side between nodes 3 and 4 (the spine and the pad runs of ``u_bank0`` and ``u_bank1``
out and back). The router jogged ``clk_spine_3`` through M5 six times and took the pads
round, up to 209 um for a node spacing of 152 um. ``clk_spine_3`` extracted at
729 ohm and 23 fF, and a stage took 52 ps against 39 ps in the estimate. The top's core
now starts 1.62 um above the south edge (six rows), and the band holds six wires.

Results
-------

==========================================  =====================  ======================
figure                                      before                 run 216
==========================================  =====================  ======================
gcell edges over capacity                   210 (run 202)          0
router violations                           631 (run 102)          0
partition pins after the port, SS           387 to 477 ps (215)    349 to 367 ps
partition pins after the port, FF           286 to 376 ps (215)    250 to 268 ps
spread of the four pins, SS and FF          90 ps (215)            18.0 and 18.1 ps
top registers, mean, SS and FF              346 and 215 ps (215)   353 and 216 ps
setup WNS, TNS at SS                        -138 ps, -6.8 ns       -65.2 ps, -0.66 ns
setup WNS, TNS at FF                        -131 ps, -4.0 ns       -56.3 ps, -0.39 ns
hold WNS, TNS at SS                         +20.2 ps (215)         +3.1 ps, 0
hold WNS, TNS at FF                         -49.3 ps, -4.3 ns      -33.2 ps, -0.10 ns
==========================================  =====================  ======================

Pin arrivals are the midpoint of early and late, as sign-off counts them. The late
arrivals of run 216 are 388 to 407 ps at SS. The worst setup path runs from
``u_bank0`` to ``u_bank1``, whose pin is 9.5 ps earlier, and the worst hold path from
``scan_in[2]`` into ``u_bank0``. At FF the top's registers arrive 34 to 52 ps before the
partition pins, because the top's tree is made of cells and the spine mostly of wire,
and hold into the partitions misses by up to 33 ps.

==========================  ===============  ===============
stage                       run 216 (s)      run 218 (s)
==========================  ===============  ===============
partition, to its abstract  41, rest kept    385
top synthesis               kept             38
top floorplan               32               40
top placement               234              323
top clock stage             285              301
top routing                 143              167
of which detailed routing   114              136
finish, timing and GDS      128              112
==========================  ===============  ===============

Run 218 took 22 min 51 s in all, beside the probe of run 217 on the same machine.

What was not checked
--------------------

* The 340 ps budget to the partition pins is missed by 27 ps at SS. The clock stage's
  estimate of one stage (39 ps) was 13 ps under the extracted one in run 215, so the
  pad of the top's tap is chosen on figures that are too low. Some stages still jog
  through M5 in run 216 (``clk_spine_1`` four times).
* Timing rests on the partition's placed abstract, whose clock pin stands for one buffer
  and whose registers have no tree, and on extraction at one RC corner.
* No signoff check ran on this layout. The top's GDS has no partition, and KLayout's DRC
  and LVS were not run.
* The spine's layer range has no OpenROAD command. With OpenROAD in place of the router,
  ``NET_LAYERS_TCL`` would need a ``keep_net_layers`` of its own.
* The IR drop of the grid with two-cut rail stacks was not computed.
