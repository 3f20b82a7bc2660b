Timing constraints
==================

Caracara-SLC is timed at two levels, the top ``slc_top`` and the partition
``slc_bank``, in two modes, ``func`` and ``shift``. Each pair has its own SDC
file in ``constraints/``:

=====================================  ========  ======
file                                   level     mode
=====================================  ========  ======
``constraints/slc_top.func.sdc``       top       func
``constraints/slc_top.shift.sdc``      top       shift
``constraints/slc_bank.func.sdc``      bank      func
``constraints/slc_bank.shift.sdc``     bank      shift
=====================================  ========  ======

The files are written in ps and fF, the units of the ASAP7 standard-cell
Liberty, which the flow reads before the macros' views. The flow reads them at
synthesis, placement, clock tree and repair, and sign-off reads them on the
flat layout. They therefore name only ports and leaf pins, never the pins of a
module, and they match flattened names whether the levels are joined by a dot
or a slash.

Clocks and variation
--------------------

=============  ======  ==========  =====================  ================
clock          mode    period      uncertainty            source
=============  ======  ==========  =====================  ================
``clk``        func    714 ps      21 ps setup, 10 hold   port ``clk``
``apb_pclk``   func    10 ns       21 ps setup, 10 hold   port ``apb_pclk``
``clk``        shift   10 ns       21 ps setup, 10 hold   port ``clk``
``apb_pclk``   shift   10 ns       21 ps setup, 10 hold   port ``apb_pclk``
=============  ======  ==========  =====================  ================

At the partition, ``clk`` is created on the partition's clock pin on its south
edge, and the partition has no other clock. ``apb_pclk`` is asynchronous to
``clk`` in both modes. No clock group is declared, so every path between the
two clocks is either timed or bounded by the exceptions in `Crossings and
resets`_.

Every cell and net delay is derated by 5% early and late. The kit macros
``fakeram_256x128``, ``fakeram7_64x256`` and ``fakeregfile_128x64`` have one
typical Liberty view for every corner, so their cell delays are derated by 10%
instead. At the top only ``fakeregfile_128x64`` is visible. The hardened
``slc_bank`` has a view for each corner and takes the ordinary derate.

Port budgets
------------

A budget is counted from the mean clock arrival at the registers, not from the
clock pin. Each file sources ``/opt/signoff/sdc.tcl`` and takes the
``-clock`` and ``-reference_pin`` arguments of every port delay from
``at_mean_arrival``. Before the clock tree is built this gives plain
``-clock``, so the same file serves every step. After the tree is built you
must set ``::clock_tree_built`` to 1 and source the file again, so that the
reference pin comes from the built tree.

In the flow both clocks of the top have a latency of 0, so that synthesis
counts the port budgets from the registers' clock, as the ideal clocks of
placement do. Synthesis otherwise counts a port delay from the clock's source
and takes every input as early as the estimated depth of the tree, which left
the top's paths from the ports seven gates deep (run 064). Sign-off does not
read that line.

Every input has a minimum delay of 0 and every output a minimum output delay
of 0, so each clocked port keeps its hold check. Every input is driven by
``BUFx4_ASAP7_75t_R``, the clock pins included.

Top level
~~~~~~~~~

In ``func`` the top's budgets are those of the specification.

======================================  ============  ==========  ==========  ======  ===========================
ports                                   clock         input max   output max  load    reason
======================================  ============  ==========  ==========  ======  ===========================
``up0_*``, ``up1_*``                    ``clk``       390 ps      390 ps      10 fF   far interconnect
``snp_*``                               ``clk``       320 ps      320 ps      10 fF   interconnect
``axi_*``                               ``clk``       250 ps      250 ps      5 fF    adjacent memory controller
``apb_*``                               ``apb_pclk``  4000 ps     4000 ps     5 fF    APB at 100 MHz
``scan_in[17:0]``, ``scan_out[17:0]``   ``clk``       285.6 ps    285.6 ps    10 fF   test port, 40% of 714 ps
``scan_in[18]``, ``scan_out[18]``       ``apb_pclk``  4000 ps     4000 ps     10 fF   chain of the ``apb_pclk``
                                                                                      registers
``scan_en``, ``test_mode``              ``clk``       285.6 ps                        test port, held at 0 in
                                                                                      sign-off
``rst_n``, ``apb_presetn``              none                                          asynchronous, bounded by
                                                                                      ``set_max_delay``
======================================  ============  ==========  ==========  ======  ===========================

In ``shift`` every port is budgeted at 40% of 10 ns (4000 ps) with a load of
10 fF. The APB port and the last chain count from ``apb_pclk``, and every
other port from ``clk``.

Partition
~~~~~~~~~

A partition port lies on a hop between two registers, in two neighbouring
partitions or in the top and ``u_bank0``. The side of the hop that lies inside
the partition keeps its share of the 714 ps period, and the other side's share
becomes the port delay. A station-to-station hop gives the launching side 65%,
because its wire crosses a whole partition before it reaches the next station
at the edge. The own lane goes from the west pins straight to the macros and
the transaction-table match, so its launching side takes only 40%.

==========================  ========  =========  ============  ================
ports                       hop       inside     inside share  port delay
==========================  ========  =========  ============  ================
``wi_l0_*``                 own lane  receiving  60%           input 285.6 ps
``eo_l0_*``                 own lane  launching  40%           output 428.4 ps
``wi_l1_*`` to ``wi_l3_*``  station   receiving  35%           input 464.1 ps
``ei_l0_*`` to ``ei_l2_*``  station   receiving  35%           input 464.1 ps
``eo_l1_*``, ``eo_l2_*``    station   launching  65%           output 249.9 ps
``wo_l0_*`` to ``wo_l3_*``  station   launching  65%           output 249.9 ps
``scan_*``, ``test_mode``   test      either     60%           285.6 ps
==========================  ========  =========  ============  ================

``eo_l0_*`` is the station copy of ``wi_l1_*`` and becomes the own lane of the
next bank to the east, so that station's wire across the partition must fit in
285.6 ps. ``wo_l0_*`` leaves the bank's own response registers and is received
by a station of the bank to the west or by the top's port registers, so it is
budgeted as a station hop too.

Each partition input is driven by ``BUFx4_ASAP7_75t_R``, and each output has
a load of 5 fF. The load is the neighbour's port buffer (0.51 fF for
``BUFx4``) and a 12 um channel at the platform's 0.17 fF/um (2.1 fF), rounded
up. The same budgets, as shares of the period, stand in
``signoff/slc_bank.toml``, where sign-off holds the SDC to them.

In ``shift`` every partition port is budgeted at 4000 ps.

Test modes
----------

In ``shift``, ``scan_en`` and ``test_mode`` are held at 1 by case analysis.
In ``func`` they are held at 0 only when sign-off reads the file, which it
shows by setting ``SIGNOFF_MODE``. The reset bypass and the scan muxes then
select their functional inputs, as the crossing check requires.

The flow leaves both controls free in ``func``, so that placement and repair
also see the shift paths and their hold. Because the controls change only in
test, where ``clk`` runs at 10 ns, their paths into ``clk`` registers get 14
periods (9996 ps) for setup, with hold kept at the launching edge. Without
that, ``scan_en`` into a partition was timed at 714 ps against the partition
view's 534 ps setup and missed by 1438 ps at the top's placement. At the top
the flow also times the controls against ``apb_pclk``, and a false path in
each direction cuts the launch on the other clock. Without it, a launch on
``clk`` into an ``apb_pclk`` register is timed across the two unrelated
periods, whose nearest edges lie 2 ps apart.

Crossings and resets
--------------------

Only the register access crosses between ``clk`` and ``apb_pclk``, through a
four-phase request and acknowledge handshake with held data. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` and its hold check is cut
by ``set_false_path -hold``. The same exceptions stand in both modes.

====================================  ==============  ========  ==============================================
paths                                 direction       bound     reason
====================================  ==============  ========  ==============================================
into ``u_request_sync`` and           both            714 ps    first stage of a two-stage synchronizer
``u_acknowledge_sync`` first stages
from the held ``request_write``,      into ``clk``    1428 ps   held from the edge that raises the request, and
``request_addr``, ``request_wdata``                             read only after the second synchronizer edge
from the held ``response_rdata``,     into            1428 ps   held from the edge that raises the acknowledge,
``response_error``                    ``apb_pclk``              and read two ``apb_pclk`` edges later
from ``rst_n`` and ``apb_presetn``    into both       714 ps    asserted at any time, released through a reset
                                                                synchronizer, or the bypass in test mode
====================================  ==============  ========  ==============================================

The bound on the held access follows from the handshake. The access and the
request are launched on the same ``apb_pclk`` edge. The request reaches the
first synchronizer stage no earlier than that edge, so the second stage rises
one ``clk`` period after the first capture at the soonest, and the access is
read at the edge after that. The held value therefore has two ``clk`` periods
to settle. The longest such path is the decode of the held address into
``response_rdata``, which synthesis gave as about 980 ps. The held response
is read only after the acknowledge has crossed two ``apb_pclk`` edges (20 ns),
so the same bound leaves it far more room.

The flow rebuilds every flop as its scan twin after it has read the SDC, which
drops exceptions that name register pins. In the flow only, the file
therefore also bounds every path from one clock to the other by 1428 ps and
cuts its hold check. The pin exceptions, which are more specific, still set
714 ps into the synchronizers, whose stages the swap leaves alone.

Sign-off's crossing check takes the same structure from
``signoff/slc_top.toml``: the request and acknowledge as synchronizers, the
held access and response as qualified data, and the two resets as reset
synchronizers in ``func``. In ``shift`` test mode takes both resets past their
synchronizers, which the check accepts on its written reason only.

Timing views
------------

The partition's Liberty views must be written from its functional SDC with the
two ``set_driving_cell`` lines removed. A view counts the clock pin's driving
cell into every arc, which makes the top read hold from the block about 25 ps
better than flat timing does. Each corner's view must be written in a session
with only that corner loaded.

``make bank-abstract`` writes the LEF and the three views ``slc_bank_WC.lib``,
``slc_bank_TC.lib`` and ``slc_bank_BC.lib`` from the placed partition, one
session a corner (``flow/scripts/bank_views.tcl``), from a copy of the placed
SDC without its ``set_driving_cell`` lines. The top's synthesis and placement
time the partitions with the slow view at SS. At placement the clocks are still
ideal, so the slow view of run 060 is equal to the single view that the flow
wrote before, and the driving cell shows only once the partition has its clock
tree.

What was run
------------

The early sign-off run (``signoff run ... --early``) read the SDC of both
modes at the SS, TT and FF corners on each level's synthesized netlist and on
the flow's placed DEF (``3_place.def``). The netlists came from the flow's
synthesis script at 4 threads, the top's with ``slc_bank`` as a black box.

=========  ===================  =========  ==========================  ================================
level      input                cells      sdc, constrained,           figures
                                           exceptions
=========  ===================  =========  ==========================  ================================
slc_bank   synthesized netlist  96,665     20, 19 and 3 items passed   59,690 timed endpoints
slc_bank   placed DEF           127,080    20, 19 and 3 items passed   107,280 timed endpoints, 6.9 min
slc_top    synthesized netlist  52,371     21, 12 and 3 items passed   19 exceptions, 4,526 endpoints
                                                                       under them
slc_top    placed DEF           65,375     21, 12 and 3 items passed   2.5 min
=========  ===================  =========  ==========================  ================================

Without Liberty views of ``slc_bank`` the top's runs leave out every path
into and out of the partitions. A second run on the placed top, with the
flow's single partition view standing in for all three corners, passed all
19 constrained items, so every such path is timed. Its only failures were
the two derate items, because a view that serves every corner must be
derated by 10%. The partition's slow, typical and fast views remove them.

These runs leave out what only a routed layout shows: slack, the clock tree,
and the reference pins of the port delays. The open items stand in
``signoff/pending``.
