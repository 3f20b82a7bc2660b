Integration notes for the SoC
=============================

Caracara-SLC reaches the SoC as one hard macro, ``slc_top``, of 1286.4 um by
285.93 um. It contains the four copies of the partition ``slc_bank``
(``u_bank0`` to ``u_bank3`` from west to east) and the top logic, which stands in
a column 67 um wide at the west end. Every signal pin lies on the west edge or on
the south and north edges over that column, and the supply pins run the full
height of the die on M9.

Unless a figure names another run, it comes from ``make handoff`` (run 374) on the
layouts of CI run 370: the partition's route and the top's routed ECO layout on the
RTL of the summary-repair mend. Sign-off run 372 judged the partition, and runs
376 and 377 checks of the top.

Files
-----

``make handoff`` collects the views into ``build/handoff``:

=========================  =============================================================
file                       what it is
=========================  =============================================================
``slc_top.gds``            the top's final GDS, with the partition's own GDS merged in
                           for all four copies
``slc_top.lef``            abstract of the top, written by the router from its final
                           database
``slc_top_SS.lib``,        timing view of the top at one corner each (below)
``slc_top_TT.lib``,
``slc_top_FF.lib``
``slc_top.v``              final netlist of the top, with ``slc_bank`` as a cell
``slc_bank.v``             final netlist of the partition, the same for all four copies
``slc_top_SS.spef``,       parasitics of the top at each corner
``slc_top_TT.spef``,
``slc_top_FF.spef``
``slc_bank.spef``          parasitics of the partition, for every corner and copy
``slc_top.func.sdc``,      constraints of the functional and the scan shift mode, as
``slc_top.shift.sdc``      committed in ``constraints/``
``scan_chains.tsv``        ports, clock and length of every scan chain
``supplies.tsv``           supply pins with their current and static drop
``clock.tsv``              insertion and skew of ``clk`` at each corner
``MANIFEST.json``          size, SHA-256 and source of every file, the figures above
                           and what is not measured
=========================  =============================================================

The kit has one set of extraction rules, so the parasitics are the same at every
corner. The flow writes the top's SPEF at SS and FF, where it times the top, and
the hand-off extracts the TT one in the same way. It equals the flow's SS SPEF but
for rounding in the last digit of some values. The partition's flow writes one
SPEF for all corners.

You make the hand-off after ``make top-final``, ``make bank-views`` and ``make
clock-report``. The current and drop come from the sign-off reports in
``build/signoff``, which a whole run of each level writes. The target fails if any
view is missing, empty, cut short or of another design, and then copies nothing. A
figure that it cannot read is written as "not measured", and the manifest's
``status`` then reads ``incomplete`` and lists it. A figure made on another layout
is not measured either. The sign-off figures are taken only if that run read the DEF
that is handed off, and the clock figures only if the clock report is newer than the
netlists and SPEF that it read and reached every register of both levels. On 4
threads ``make handoff`` took 80 s (run 374). ``make
handoff-fails`` shows the target failing on an empty, a missing, a foreign and a cut
view, and shows the manifest marked incomplete when the sign-off reports are left out
and the clock report is older than its inputs, and when the clock report leaves
registers of one copy without a clock.

Timing views
------------

Each Liberty view is written by ``flow/scripts/handoff_views.tcl`` in a session of
its own, with only that corner's libraries loaded. With several corners loaded, the
fast view would take the slow corner's clock-to-output and hide hold misses. The
partition copies are timed by the partition's own view of the same corner.

======  =============================  ==================  =====================
view    cells                          partition view      SPEF
======  =============================  ==================  =====================
SS      kit SS, 0.63 V, 100 C          ``slc_bank_WC``     ``slc_top_SS.spef``
TT      kit TT, 0.70 V, 25 C           ``slc_bank_TC``     ``slc_top_TT.spef``
FF      kit FF, 0.77 V, 0 C            ``slc_bank_BC``     ``slc_top_FF.spef``
======  =============================  ==================  =====================

The views are timed with ``slc_top.func.sdc`` without its ``set_driving_cell``
lines, because the model would otherwise count the clock port's driver into every
arc. The clocks are propagated, so every arc already holds the clock tree's
insertion. You therefore time the cluster's ``clk`` and ``apb_pclk`` pins as the
ends of your own tree and add no latency for the inside.

The SDC is read as the flow reads it, with ``scan_en`` and ``test_mode`` free.
The router's timing model leaves out every exception given with ``-through`` or
``-to``, so these paths are timed as plain single-cycle paths in the views:

* the setup of ``scan_out[15:0]``, which the SDC releases because the partition
  chains move only in shift,
* the inputs ``scan_en`` and ``test_mode``, which the SDC gives 14 ``clk``
  periods, because both are static outside test.

In functional timing you hold ``scan_en`` and ``test_mode`` at 0 and release the
setup of ``scan_out[15:0]``, as sign-off does.

Each view records a minimum period for its clock pins:

======  ======================  ===========================
view    ``clk`` (ps)            ``apb_pclk`` (ps)
======  ======================  ===========================
SS      1011.7                  625.8
TT      764.9                   424.2
FF      652.3                   309.7
======  ======================  ===========================

``clk`` runs at 714 ps, so in this build the cluster meets its clock at FF only.
The sessions that wrote the views read a setup WNS of -297.2 ps at SS, -101.3 ps
at TT and -3.4 ps at FF, and a hold WNS of -10.1 ps at FF. Sign-off's figures are
under the open items below.

Pins
----

The pins are placed by ``flow/floorplan/top.py``. The positions below are pin
centres along each edge, measured from the south-west corner, as read from
``slc_top.lef``. The east edge has no pins.

=====  ===========================================  ===============  ============
edge   ports                                        position (um)    layers
=====  ===========================================  ===============  ============
west   ``up0_wd_*``                                 1.2 to 52.8      M4, M6
west   ``up0_rd_*``                                 53.7 to 107.3    M4, M6
west   ``up0_req_*``                                108.3 to 134.2   M4, M6
west   ``up1_req_*``                                135.7 to 161.3   M4, M6
west   ``up1_rd_*``                                 162.3 to 215.9   M4, M6
west   ``up1_wd_*``                                 216.9 to 268.6   M4, M6
west   ``snp_*``                                    270.1 to 284.8   M4, M6
south  ``clk``                                      1.2              M5
south  ``rst_n``                                    1.8              M5
south  ``test_mode``, ``scan_en``                   2.4, 3.0         M5
south  ``scan_in[18:0]``, ``scan_out[18:0]``        3.0 to 8.9       M5, M7
south  ``axi_*``                                    9.6 to 66.4      M5, M7
north  ``apb_*``, with ``apb_pclk`` and             1.7 to 65.4      M5, M7
       ``apb_presetn``
=====  ===========================================  ===============  ============

The two ports' requests meet in the middle of the west edge, where the top decides
the reads it takes at the pins, with the read data and then the write data further
out. You should bring the upstream interconnect to the west edge and the memory
controller to the south edge at the west end.

Clocks and resets
-----------------

``clk`` runs at 1.4 GHz (714 ps) and ``apb_pclk`` at 100 MHz. The two are
asynchronous, and the cluster synchronizes every crossing itself. ``clk`` enters
at the south-west corner, where the top's clock spine starts.

================  =====================  ============================================
reset             minimum length         effect
================  =====================  ============================================
``rst_n``         32 ``clk`` cycles      resets all ``clk`` logic and every transfer
                                         on the upstream, snoop and AXI ports
``apb_presetn``   4 ``apb_pclk`` cycles  resets the APB side of the register
                                         handshake
================  =====================  ============================================

The resets need no order. Either may be asserted alone at any time, and both may be
asserted together or overlapping, which the testbench's ``reset_min`` run covers.
Each is asserted asynchronously and released inside the cluster two edges of its
clock after it rises. After ``rst_n`` rises, the banks clear their tags and
directory, and ``upN_req_ready`` stays low until they are done. The specification
gives 300 cycles for this, and the gate-level run below took 270. ``rst_n`` is also
the reset of the AXI interface, so your memory controller must reset with it
(doc/interface.rst).

Clock latency
-------------

``make clock-report`` times ``clk`` from the pin to every register of both levels
on the final netlists and SPEF. On the layouts of this build (run 373):

======  ==========  ======================  ==========  =================================
corner  registers   insertion (ps)          skew (ps)   limit
======  ==========  ======================  ==========  =================================
SS      103,558     784.4 to 900.4          116.0       insertion over the limit
TT      103,558     626.9 to 723.8          96.8        insertion over the limit
FF      103,558     539.9 to 634.6          94.7        within the limits
======  ==========  ======================  ==========  =================================

If your tree balances the cluster against other sinks, take the insertion of the
corner that you balance at. The partitions' east station registers are the latest
sinks at SS, their lookup registers at TT and FF, and the top's own registers lie
inside the range.

Test mode and scan
------------------

``scan_en`` and ``test_mode`` must be 0 in functional operation. In shift both are
1, and the clock gates then pass the clock. ``slc_top.shift.sdc`` times shift at
100 MHz on both clocks. In test mode the resets bypass their synchronizers, so the
tester drives them directly.

The 19 chains are traced by ``make handoff`` from the final netlists, through the
partitions' chains (``scan_chains.tsv``). Chain ``4b + k`` runs through chain
``k`` of ``u_bankb``, and each flop inverts, since the kit's scan flop has only an
inverted output:

=============  ============  ========  ========================  ==========
chains         clock         flops     through                   inverting
=============  ============  ========  ========================  ==========
0, 4, 8, 12    ``clk``       5,308     chain 0 of each copy      no
1, 5, 9, 13    ``clk``       5,308     chain 1 of each copy      no
2, 6, 10, 14   ``clk``       5,308     chain 2 of each copy      no
3, 7, 11, 15   ``clk``       5,308     chain 3 of each copy      no
16, 17         ``clk``       9,258     the top alone             no
18             ``apb_pclk``  50        the top alone             no
=============  ============  ========  ========================  ==========

Chain 18 shifts on ``apb_pclk`` and must stand still while ``clk`` shifts. In CI
run 370, ``make scan-sim`` shifted a pattern through every chain of the placed
netlists of both levels at its traced length. The routed netlists of this build
were not shifted, and capture has not been simulated.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9. Each net has straps 1.6 um wide at a
20 um pitch, which run from 1.611 um to 285.399 um, 64 for ``VDD`` and 65 for
``VSS``. Below them the grid has straps on M8 (1.6 um at 20 um) and M7 (0.544 um
at 10.8 um), which reach the partitions' M6 pins and the rails
(``flow/scripts/pdn_top.tcl``).

``supplies.tsv`` gives each rail's current and static drop from the whole sign-off
runs of both levels at TT on the workload. This build has no whole run of the top,
whose run needs more memory than the machine has, so the file marks the top's
current and drop as not measured. The partition's whole run 372 reads a static drop
of 3.10% on VDD and 3.08% on VSS, at the fill buffer's register files. ``make
top-ir-spread`` (run 378) counts each partition at the 248.8 mW of that run,
spread along its M6 supply pins, and reads 0.61% on VDD and 0.65% on VSS at the
partitions and 5.71% and 4.17% at the top's own cells, at the timer's default
activity. Both levels are over their shares of the 3% per rail. Your own grid and
bumps come on top of this drop.

Routing over the cluster
------------------------

No SoC wire may cross the cluster. The abstract blocks M1 to M9 over the whole
outline, because the top uses all of them. Inside, the partition routes its signals
on M2 to M6 with its supply pins on M6, and the top routes on M2 to M7
(``flow/slc_top/config.mk``), with its supply grid on M7 to M9. M8 and M9 carry the
grid alone, but an abstract that left their free tracks open has not been written
or checked.

Latency and throughput at the pins
----------------------------------

``make routed-latency`` runs the testbench's workload on ``slc_top.v`` with
``slc_bank.v`` under all four copies, the kit's cell models and the macro models of
``rtl/macros``, in four states from X. On the netlists of this build (run 375) every
bank returns a hit 12 cycles after it accepts the request, at the limit of 12, and
both ports read 1.000 beat per cycle against the limit of 0.98. The run took 66 s
in the netlist simulation hook on 3 threads.

Built in Verilator instead (``ROUTED_LATENCY_SIM=verilator``), the testbench on the
netlists of an earlier build did not fit the 30 minutes and 20 GB allowed for its
build, and it was not tried on this build. The script stops a build at the limits,
and judges a log from either simulator with ``ROUTED_LATENCY_LOG``.

Open items of this build
------------------------

The hand-off of this build is for floorplanning and early timing at the SoC. It
cannot be signed off, for these reasons:

* The partition's route of CI run 370 was taken past its overflow and left
  66,114 router violations and 2 open nets, so its GDS, SPEF and views describe a
  dirty layout. The top's own route has no violation, but the route of its clock
  and hold ECO left 176, beside the west edge's write-data inputs, and the top's
  SPEF is extracted with those shorts kept.
* Setup misses the 714 ps clock by 352.6 ps at SS, 155.7 ps at TT and 58.9 ps at FF,
  and hold misses by 13.9 ps at SS, 25.8 ps at TT and 40.8 ps at FF (sign-off run
  376). The worst setup paths are the input budgets of the write data into
  ``u_ingress0``, and the worst hold paths run from ``u_bank0``'s lane outputs into
  the lanes' capture registers.
* The static drop is over 3% on both rails (above), and ``clk``'s insertion is over
  650 ps at SS and TT.
* The merged GDS passes the project's merge check (CI run 370), but no sign-off run
  has finished DRC and LVS on it.
* After both figures, the workload on the netlists reads X in the line of a
  snoop at cycle 14,008 of the mixed traffic (run 375). The RTL runs the whole
  workload clean in four states. On the netlists of an earlier build the first
  control flop to turn X was entry 0's ``valid`` in ``u_bank0``'s transaction
  table, whose input cone in the netlist reads entry 0's other fields, which the
  RTL does not reset. An ``if`` in the RTL takes an X condition as false, where
  the gates pass the X on, so this may be pessimism of the netlist simulation
  rather than a fault. That has not been shown for either build.
* The mode SDCs source ``/opt/signoff/sdc.tcl``, which counts the port budgets
  from the registers' mean clock arrival. Outside this machine you need that file
  or the same budgets counted from the clock.
