080: Scan chains, clock tree and global routing of the partition
================================================================

Runs 080 to 098 take the partition from the placed database of run 033 through scan
stitching, the clock tree with setup and hold repair at SS and FF, and global
routing. All ran on 6 threads with the RTL, SDC and floorplan of run 033. Global
routing overflows, so detailed routing, fill, GDS, the final SPEF and the routed
views were not run.

Scan chains
-----------

``flow/scripts/scan_stitch.tcl`` now stitches the 20,941 scan flops into the four
chains of the partition after global placement, by location and by clock domain
(only ``clk``)::

    scan stitch: 20941 scan flops in 1 clock domains (clk), 4 free chains
    scan stitch: chain 0 on clk, 5235 flops, 9693 um from scan_in[0] to scan_out[0]
    scan stitch: chain 1 on clk, 5235 flops, 11924 um from scan_in[1] to scan_out[1]
    scan stitch: chain 2 on clk, 5235 flops, 13796 um from scan_in[2] to scan_out[2]
    scan stitch: chain 3 on clk, 5236 flops, 10822 um from scan_in[3] to scan_out[3]

``scripts/check_scan_chains.py`` traced all four chains, with every scan flop on
exactly one, in the netlist that run 096 wrote after the clock tree. Its self-test
fails on a netlist with a cut chain.

Clock tree
----------

Run 080 built the tree with the macro clock pins held off it and hung afterwards
on the nearest leaf. The nearest leaf was often one behind a clock gate, so that a
directory macro ended up behind the gate of a write-buffer entry. Run 084 allowed only
ungated leaves, which put some macros 33 to 54 um from their leaf, and hold repair
then grew from 16,499 to 24,313 buffers. Run 085 gives every macro clock pin a BUFx8
of its own beside the pin, a sibling of the nearest ungated leaf, and that was kept.

Hold repair added about 15,000 buffers in every run. Before repair, the fast corner
had 2,159 register data inputs, 628 scan inputs and 230 macro inputs under 0 ps. A
hold margin of 5 ps in place of 10 (run 082) saved only 686 buffers, so the margin is
not the cause, and 10 ps stays. The misses come from skew between branches: a gated
branch reaches its registers up to 35 ps after the mean arrival that the port budgets
count from. Run 083 added ``-clone_clock_gates -max_slew 50`` and made hold worse
(26,033 buffers, -31 ps left), so it was taken back.

The tree was 384 to 417 ps deep at SS with BUFx12 as its largest buffer (run 085).
Adding BUFx16f and BUFx24 for the trunk, which runs 270 um north from the pin, took it
to 348 to 376 ps (runs 093 and 094)::

    [INFO CTS-0100]  Leaf buffers 928
    [INFO CTS-0102]  Path depth 7 - 9
    [INFO CTS-0901]  Latency 347.7 - 376.1 ps, skew 28.4 ps, largest slew at a register 45.2 ps, wire 60459 um
    clock tree: 30 macro clock pins on leaf buffers of their own, 249 trunk and branch nets on clock_double, 921 leaves

========================  ==========  ==========  ==========
figure                    run 080     run 085     run 094
========================  ==========  ==========  ==========
insertion at SS (ps)      384 - 417   384 - 417   348 - 376
skew (ps)                 33.2        33.2        28.4
setup WNS at SS (ps)      -178.4      -183.5      -196.7
setup TNS at SS (ns)      -312.6      -312.6      -314.5
hold WNS at SS (ps)       0.8         12.8        1.4
hold WNS at FF (ps)       0.8         0.8         0.9
hold buffers              16,499      17,768      14,648
cells                     133,541     134,818     131,347
========================  ==========  ==========  ==========

The insertion is still over the 300 ps target. The 23 clock gates sit near the root
with four levels below each, and the ungated sinks are delayed to match them.

Global routing
--------------

Run 086 routed the tree of run 085 and overflowed by 183,132 tracks, run 095 the
tree of run 094 by 179,966, with M6 at 87% (the layer table is in
doc/bank_layout.rst). The congestion map of run 095
(doc/images/slc_bank_congestion_run095.png) shows the overflow over and around the
four fill-buffer macros in the east half of the band, in the pin channels of ways 6
and 7 in the south row, and at the lane pin columns on both edges::

    [INFO GRT-9011] Tightest area (222.3, 119.7) (224.6, 122.0) um: 272% of what detailed routing can fill; 65.7% of the die is above 100%.

The probes of runs 087 to 092 and 097 ran global routing on the same database with
other layers and reserves, and run 097 with 100 congestion rounds in place of 50:

=====  =============  =======================  ========
run    signal layers  reserve M2/M3/M4-6/M7-8  overflow
=====  =============  =======================  ========
086    M2 to M6       0.25/0.25/0.15           183,132
087    M2 to M6       0/0/0                    5,075
088    M2 to M6       0.15/0.10/0.05           57,604
089    M2 to M7       0.25/0.25/0.15/0.15      113,302
090    M2 to M8       0.25/0.25/0.15/0.15      1,494
091    M2 to M8       0.25/0.25/0.15/0.05      357
092    M2 to M8       0.25/0.25/0.10/0.05      154
097    M2 to M8       0.25/0.25/0.10/0.05      194
=====  =============  =======================  ========

Even with no reserve the partition does not route, and only a second horizontal
layer over M6 brings the overflow down to a few hundred tracks over the reserve
(all with free tracks under them). The cause is the floorplan: M6 is the only
horizontal layer over the macro rows and the fill buffer, two lane slots lie over
the rows, and the fill buffer takes M2 to M4 out of a third of the band's height in
the east half. The remedies (signals on M7 and M8 with the top's straps in the
partition's grid, the fill buffer out of the east half of the band, or the lanes off
the rows) belong to the floorplan and the top grid, so no reserve change was
committed. Runs 090 to 092 and 097 are probes only, since the top's mesh uses M7 and
M8 over the partition.

Views and run time
------------------

Run 096 wrote the views from the clock tree (``make bank-views VIEW_SOURCE=4_cts``):
LEF, netlist, SDC and ``slc_bank_WC.lib`` (setup -197.3 ps, hold 1.4 ps), ``_TC``
(-73.3, 1.6) and ``_BC`` (-14.9, -4.0). Alone in its session the fast corner reads
4.9 ps less hold than in the two-corner session that repaired it.

``make bank-cts`` from a changed config took 159 s (synthesis 12 s, floorplan 17 s,
placement 74 s, clock tree 55 s), global routing 77 s to its failure, and the views
23 s.

Top
---

The stitch script also runs at the top, where the three chains that do not pass
through a partition are free. Run 098 placed the top with it. The first try gave
the APB chain the number 16 and the clock chains 17 and 18, while the top's SDC
budgets chain 18 on ``apb_pclk``, which read as -2,663 ps on ``scan_out[18]``. The
script now gives the largest domain the lowest numbers::

    scan stitch: 18578 scan flops in 2 clock domains (clk, apb_pclk), 3 free chains
    scan stitch: chain 16 on clk, 9264 flops, 15262 um from scan_in[16] to scan_out[16]
    scan stitch: chain 17 on clk, 9264 flops, 16216 um from scan_in[17] to scan_out[17]
    scan stitch: chain 18 on apb_pclk, 50 flops, 684 um from scan_in[18] to scan_out[18]

The top then placed at -666 ps and -84.5 ns. With the partitions' chains stitched,
their scan pins now have timing arcs, and the worst paths are the top's wires from
the scan pins at the west end to the farthest partitions (``u_bank3/scan_out`` to
``scan_out`` at -666 ps through 20 buffers, ``scan_in`` to ``u_bank3/scan_in`` at
-573 ps). These run about 1 mm against the functional budget of 285.6 ps, although
they only matter in shift. ``make bank-check`` and ``make top-check`` pass, with
every scan input stitched.

Not checked
-----------

Detailed routing, fill cells, GDS, the final DEF, netlist and SPEF, and routed
timing and DRC were not run, because global routing overflows. The views carry
placement-estimated wires. The clock tree and routing of the top and sign-off were
not run on these results.
