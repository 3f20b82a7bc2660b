060: Partition views for each corner
====================================

The top read one partition view, ``slc_bank_typ.lib``, which the flow's abstract
step wrote from the placed partition with the slow corner loaded and from the
placed SDC, driving cells included. ``make bank-abstract`` now writes
``slc_bank_WC.lib``, ``slc_bank_TC.lib`` and ``slc_bank_BC.lib`` in three
sessions, each with only its corner's libraries, from a copy of the placed SDC
without its ``set_driving_cell`` lines. The LEF is written in the slow session.
The top's synthesis and placement read the slow view.

At placement the clocks are ideal, so the clock pin's driving cell adds nothing to
the arcs, and the slow view of this run is byte for byte the old single view. The
top therefore placed exactly as in run 033. The typical and fast views differ from
the slow one as they should, for example on ``wo_l2_rsp_kind[0]`` at the smallest
load:

=======  ===================
view     clock to output (ps)
=======  ===================
WC       465.8
TC       336.9
BC       273.1
=======  ===================

==================  ===========  ===========
figure              033          060
==================  ===========  ===========
cells, floorplan    56,437       56,437
cells, placed       65,437       65,437
utilization         90.88%       90.88%
setup WNS (ps)      -161.8       -161.8
setup TNS (ns)      -77.4        -77.4
hold WNS (ps)       +33.5        +33.5
==================  ===========  ===========

Not checked: the fast view's hold arcs against a flat timing, which needs the
routed partition with its clock tree.
