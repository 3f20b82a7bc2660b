256: The top on the routed partition's views
============================================

Until run 250 the top was built on the partition's placed abstract, whose clock pin
stands for one tree buffer and whose one slow view timed both corners. Runs 255 to 265
build the top on the hand-off views of the routed partition of run 245 instead
(``TOP_BANK_VIEWS=routed``, now the default), and read the result flat.

Views and clock padding
-----------------------

``make bank-views`` writes each Liberty view in a session with its corner alone, and
now also records where the partition's registers take the clock (run 255):

======  ================  ==========================
corner  view              registers' mean clock (ps)
======  ================  ==========================
WC      slc_bank_WC.lib   332.9
TC      slc_bank_TC.lib   258.6
BC      slc_bank_BC.lib   216.1
======  ================  ==========================

The top times SS on the WC view and FF on the BC view, and pads its own registers to
bank 3's pin plus the WC figure. The view's clock pin loads the tap with 16.8 fF, where
the placed abstract gave 2.26 fF.

Route
-----

Placement met everything but the hops between partitions (WNS -133.3 ps, all from the
partitions' late outputs on the dirty route). After the tree the four pins stood 11.1
ps apart at SS. Global routing left one M2 edge one track over, 8 um west of u_bank0
(run 256). With M2 reserving 20% it routed with no overflow and no router violation
(run 258)::

    clock arrivals: routed, ss: bank0 333.1 (369.7), bank1 416.3 (461.4), bank2 402.6 (447.2), bank3 404.8 (449.7); spread 83.2
    top timing: ss setup WNS -358.5 ps, TNS -300684.7 ps, hold WNS -13.9 ps, hold TNS -175.2 ps
    top timing: ff setup WNS -27.7 ps, TNS -27.7 ps, hold WNS -71.2 ps, hold TNS -21965.0 ps

The setup misses are the hops between partitions, whose outputs come late on the dirty
partition route. The spread of the partition pins comes from the spine. Its wires have
the same length on every path (152 um a stage), but the router laid some as one
straight M6 wire (``clk_pad_bank0_2``) and jogged others between M6 tracks through M5
(151 M5 pieces in ``clk_spine_3``). Stages on jogged wires take 50 to 75 ps, those on
straight ones 30 to 40 ps, so u_bank0's path, whose pads happened to run straight, comes
72 ps early at SS.

A spine band of twelve rows in place of six (runs 262 to 265) did not cure it. The nets
still jogged (up to 276 M5 pieces), the spread rose to 97.3 ps, and two M6 edges in the
M7 strap column 10.5 um west of u_bank0 stayed one track over whatever the reserves.
The band went back to six rows. Since detailed routing cleared those edges (run 265),
``make top-route`` now starts it from at most four tracks over and still fails on any
violation it leaves.

================================  ==================  ==================
figure                            run 250 (placed     run 258 (routed
                                  abstract)           views)
================================  ==================  ==================
setup WNS SS                      -92.5 ps            -358.5 ps
hold WNS FF                       -52.0 ps            -71.2 ps
partition pins SS                 377 to 402 ps       333.1 to 416.3 ps
router violations                 0                   0
================================  ==================  ==================

Flat
----

Run 259's clock report over both levels gives 895.3 ps of insertion at SS and a skew of
191.8 ps, against 889.0 and 550.7 ps in run 251, since the top's registers are now
padded to the partition's. The flat timing of run 260 counted the top's port budgets
from the ideal clock, because ``scripts/flat_design.tcl`` read the SDC without
``::clock_tree_built``, so its worst paths were ports. Counted from the tree as in the
routed top (run 261):

=================  ==============  ==============
mode and corner    setup WNS (ps)  hold WNS (ps)
=================  ==============  ==============
func SS            -243.7          -26.9
func FF            +45.0           -73.2
shift SS           +255.3          -26.9
shift FF           +477.4          -73.2
=================  ==============  ==============

All 24 station hop checks pass (worst +3.3 ps at FF, u_bank2 to u_bank1). The worst
setup path runs from u_bank1's west station into u_bank0's, and the worst hold from
u_bank0's lookup into the top's capture registers, which u_bank0's early clock pin
explains.

Not done
--------

The spine was not rebalanced after routing, and nothing holds the router to one track
per spine net. The sign-off command did not run on these layouts, because the partition
RTL changed (runs 270 to 277) and both levels were rebuilt by CI.
