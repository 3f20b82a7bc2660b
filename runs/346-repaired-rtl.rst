346: The repaired RTL through both levels
========================================

Run 346 is the CI sequence (``make ci``, 4 threads) from a clean clone of commit
9eb0b6c, which carries the repaired RTL: the spill engine gives no victim tracker
while an eviction's assignment is on its way, the lookup sees the trackers taken or
assigned after its table match, a spill-line eviction is closed against refetch
replays, a writeback joins every back-invalidation of its line to its agent and
waits for a tracker that knows the line only by partial tag, a displacement gets
RETRY while the victim's line is pending or its set is moving, the lookup credit
leaves the partition from S3 and is granted again on arrival (a 12-cycle loop), and
a 13th transaction entry is kept for WR_BACK so that reads hold all 12. Every step
passed in 3,668 s. Run 347 is the same sequence in the same clone on commit 427e330,
which adds the restored checks (flat timing, clock report, routed slack bounds, the
SLVT share of the final layouts, the IR shares) and the refetch race of the bench.
Its flow stages were kept, since their inputs had not changed. Run 349 reads the
layouts of run 346 with ``make clock-report`` and ``make flat-timing``.

Partition
---------

The repair adds 4,056 placed cells to the partition, most of them the victim-tag
compare of the displacement RETRY and the 13th entry. Placement stands at
62.70% of the core, within the 60 to 64% of the floorplan check. The global route
overflows less than on the earlier RTL, and the router leaves a quarter of the
violations. The partition is still at its routing limit, so most of the change is
placement noise rather than the repair itself.

=================================  ==================  ==================
figure                             run 280             run 346
=================================  ==================  ==================
placed WNS (SS)                    -46.3 ps            -56.9 ps
placed cells                       110,473             114,529
final cells (hold buffers)         128,868             134,238 (12,008)
global overflow after the tree     115,094 tracks      92,996 tracks
M6 use                             85.6%               81.2%
router violations                  148,541 (8 rounds)  37,634 (8 rounds)
final setup WNS SS / FF            -272.7 / -36.7 ps   -269.8 / -31.1 ps
final hold WNS SS / FF             -42.1 / -61.3 ps    -45.9 / -47.6 ps
clock latency SS                   340.5 to 510.7 ps   322.0 to 459.4 ps
=================================  ==================  ==================

The router's passes::

    [INFO DRT-0199]   Number of violations = 299831.
    [INFO DRT-0199]   Number of violations = 130968.
    [INFO DRT-0199]   Number of violations = 46140.
    [INFO DRT-0199]   Number of violations = 37634.

.. image:: ../doc/images/slc_bank_route_run346.png
   :width: 500

Top
---

The top's flow and its clock and hold ECO ran unchanged on the new views. The router
left no violation before or after the ECO, and the ECO brought every partition pin
within 24.9 ps of bank 3's at SS and 19.2 ps at FF.

=================================  ==================  ==================
figure                             run 313 (ECO)       run 346 (ECO)
=================================  ==================  ==================
setup WNS SS / FF                  -364.7 / -24.6 ps   -331.7 / -12.3 ps
hold WNS SS / FF                   +20.2 / +0.8 ps     +19.1 / -2.3 ps
=================================  ==================  ==================

.. image:: ../doc/images/slc_top_route_run346.png
   :width: 600

Across the levels (run 349)
---------------------------

With every SLVT family read, the clock report reaches all 103,490 registers of
``clk`` (18,526 at the top and 21,241 in each copy). Insertion is 830.1 ps at SS,
661.7 ps at TT and 574.4 ps at FF, and skew 116.0, 102.1 and 99.3 ps. Skew is now
within 120 ps at every corner, and insertion still misses 650 ps at SS and TT. Flat
timing gives func setup -331.9 ps at SS (the hop from u_bank0 to u_bank1 on
``out_data[54]``) and -17.5 ps at FF, and hold -24.0 ps at SS and -47.1 ps at FF on
the output budget of ``up1_rd_data[132]``. Every station hop holds, the worst at
+45.0 ps at FF.

Mutants and coverage
--------------------

The mutant bars pass at both levels: 26 of 30 and 14 of 20 in control in the
partition, 26 of 30 and 15 of 20 at the top. Coverage passes at both levels without
the exclusions of the directory's SEC-DED handling.

Not checked
-----------

The bench of run 346 lacks the refetch race, which run 347 adds. No whole sign-off
run of the top reads these layouts. The route of the partition is dirty, so every
routed figure of the partition is an estimate.

Sign-off (runs 348 and 350)
---------------------------

The partition's whole run 348 (-j 6, 7,993 s) on the layout of run 346 ended in
SIGNOFF FAIL. Its timing audit ended this time, and sdc, constrained and exceptions
passed every item, so their not-judged rows were stale. Two checks failed outside the
list::

    fail opens: 1 of 140492 signal nets open: net30000 (u_east0/out_cmd[9]$_DFF_P_/SE
      on V1 at 5.157 92.835 um does not reach rebuffer30005/Y)
    fail synth/test=cases: ... BENCH FAIL cycle 16100: no macro model answers as
      u_bank0.u_directory.g_macro[0].u_sram.u_macro

The first is the net that the router left unrouted, now listed. The second came from
the flattened netlist, which names the macro ``u_u_directory.g_macro[0].u_sram.u_macro``.
The model's backdoor now drops a ``u_`` that starts any level of either name, and the
cases run passes on the gate bench of run 348 built again with it (seed 1). Slack
stays open at setup -252.6 ps at SS and hold -40.0 ps at FF, IR at 3.10% on VDD.

No whole run of the top reads these layouts. Run 350 ran its slack, electrical and
clocks checks alone: clocks passed all 16 items, slack read setup -332.6 ps at SS and
hold -33.6 ps at FF, and electrical the tied lane inputs' slew and 9 inputs without a
buffer, as on the earlier RTL.
