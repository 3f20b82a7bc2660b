312: Clock and hold ECO on the routed top
=========================================

Runs 311 to 315 take the layouts of CI run 280 (partition) and run 305 (top) on. The
partition is unchanged throughout.

Cause
-----

The spine's pads and the top's tap were set at the clock tree stage from estimated
wires. Routed, the wide M6 spine jogs onto M5 round the straps' via stacks (run 302),
and each pad chain came out late by the M5 that it took. On the route of run 305:

==========  =========  =========  ===================================================
            SS (ps)    FF (ps)    effect
==========  =========  =========  ===================================================
bank 0 pin  434.3      331.4      33 ps after bank 1 at FF: the westward hop from
                                  bank 1 missed hold by 37.2 ps flat (run 284)
bank 1 pin  396.8      298.4
bank 2 pin  383.1      283.2
bank 3 pin  402.7      301.8      the reference of the spine
top regs    856.5      614.6      about 70 ps after bank 3's registers, so inputs
                                  missed hold (-96.9 ps at FF in sign-off run 307)
==========  =========  =========  ===================================================

Fix
---

``flow/scripts/top_eco.tcl`` now runs between the route and the final report (``make
top-final``). It extracts the routed wires, then for each of the three nearer
partition pins and for the top's tap tries the turnaround pair of its pad chain cut or
kept, and the first k stages in the RVT or SLVT flavor of the same inverter (the same
footprint, so the wires stay). The partition pins take the choice that keeps every
pin within 25 ps of bank 3's at SS and FF (5 ps of guard on the 30 ps limit) and gives
each pin the largest lead over its east neighbour at FF, since that lead is what the
westward hops hold on. The top's tap takes the choice nearest bank 3's registers. Hold
repair follows with only the new and resized cells placed, the changed nets are routed
again, and the flavors are trimmed once more on the new wires.

Run 312 (3 threads) and run 313 (8 threads, as in CI) gave the same result::

    top eco: u_bank0 pad pair cut, stages RRRRL, pin at 394.0 and 281.7 ps
    top eco: u_bank1 pad pair kept, stages SLSLSLSLSL, pin at 378.8 and 293.9 ps
    top eco: u_bank2 pad pair kept, stages RRR, pin at 408.1 and 291.2 ps
    top eco: top tap pad pair cut, stages LLLLLLLLL, registers within 7.3 ps of bank 3's
    top eco: 3496 cells added, 5625 placed or changed, 10468 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

Results
-------

Flow report (per-corner sessions, ``make top-final``), flat runs (``make flat-timing``
and ``make clock-report`` with the partition of run 280) and sign-off run 314, before
(runs 305, 284, 285, 307) and after (runs 312 and 314):

===============================================  ================  ================
figure                                           before            after
===============================================  ================  ================
pins SS, bank 0 to 2 against bank 3              +31.6 to -19.6    -22.8 to +6.8
pins FF, bank 0 to 2 against bank 3              +29.6 to -18.6    -23.3 to -6.6
top setup SS / FF (flow report)                  -400.8 / -16.0    -364.7 / -24.6
top hold SS / FF (flow report)                   -26.0 / -63.2     +20.2 / +0.8
top setup SS / TT / FF (sign-off)                -433.2 / -179.8   -364.3 / -144.8
                                                 / -48.0           / -56.8
top hold SS / TT / FF (sign-off)                 -60.2 / -75.5     met / -1.1
                                                 / -96.9           / -32.1
flat setup func SS / FF                          -275.3 / +3.8     -262.6 / -3.7
flat hold func SS / FF                           -69.7 / -95.3     +5.3 / -52.5
westward hops, worst hold at FF                  -37.2             +19.6
station hops met in each mode                    11 of 12          12 of 12
insertion SS / TT / FF (flat)                    961.8 / 785.8     923.2 / 738.9
                                                 / 697.4           / 646.5
skew SS / TT / FF (flat)                         151.6 / 137.7     118.6 / 89.7
                                                 / 134.8           / 92.2
===============================================  ================  ================

The hops now close for hold under OCV at SS and FF in both modes (worst 19.6 ps at FF,
``u_bank1/wo_*`` to ``u_bank0/ei_*``). Skew across the levels meets 120 ps at every
corner, and insertion meets 650 ps at FF only. The equivalence proof of the final
netlist against the RTL passed (31 s), the top's chains traced, and no written name
clashes.

What is still missed: sign-off reads hold at FF 33 ps worse than the flow's session on
the same inputs (``axi_rdata`` into ``u_memory_queue``), as it did before the ECO (-96.9
against -63.2 ps); that gap is not explained yet. The top's registers now sit earlier,
so the setup of inputs at FF fell from -48.0 to -56.8 ps (``up1_req_payload`` into the
east lane). Five of the new hold buffers (HB1xp67) drive routed nets of up to 29.3 fF
against their 23.0 fF limit, which the repair could not see on unrouted nets. The
flat FF hold miss is one output budget, ``scan_out[16]``, whose budget counts from the
mean clock arrival of all registers, the partitions' included.

The whole runs
--------------

Whole run 311 on the layout of run 305 (-j 12) and whole run 314 on that of run 313
(-j 14) were both ended by the kernel's out-of-memory killer, after 80 and 22 minutes:
the command's own process held 15.7 and 16.3 GB, beside the rtl check's read of the
top's RTL (21 to 33 GB, killed first both times) and the mutants' proofs (13 GB each).
Run 314 had reported these before it ended:

===========  ======  =====================================================================
check        result  figure or cause
===========  ======  =====================================================================
lock         PASS
placement    PASS
size         PASS
structure    PASS
design       PASS
grid         PASS
equiv        PASS
crossings    PASS
rtl          OPEN    the read of the RTL was killed for memory (-9)
macros       PASS
bench        PASS    16 runs, 44 s
parasitics   PASS
electrical   OPEN    slew on the shared lane ties as before (2,978 to 3,050 pins, worst
                     4.39 ns at FF); capacitance on 5 hold buffers (29.3 fF, limit 23.0);
                     8 ``up0_wd_data`` ports without a buffer
slack        OPEN    as in the table above; partition clock pins -190.3 ps short of their
                     minimum period at SS, from the partition's own view
corners      PASS
===========  ======  =====================================================================

The top's drc alone takes about 2.7 hours at -j 14 (749 windows of about 2.3 minutes
each, run 307), and the timing audits of func and shift had run 59 minutes in run 311
without ending, so a whole run does not fit in the time left to this pass; no whole top
run has reached its verdict.

CI
--

Run 315 is CI from a clean clone of commit 809a3af, which added the ECO. Every step
passed in 6,386 s (107 minutes with the package installation). The top's route step,
now with the ECO, took 1,052 s; the ECO made the same choices as runs 312 and 313 and
its route left no violation, and the final netlist was proved equal to the RTL.

The top's rtl check alone
-------------------------

Run 319 ran ``signoff run signoff/slc_top.toml --only rtl`` alone on the ECO layout
(-j 4). Its read of the RTL rose to 42 GB and the check took 3,683 s in all, and it
passed every item of its own; it failed only on its pending row, which is removed::

    FAIL  rtl          6 of 7 items passed, 3683 s
            fail pending/*: nothing fails under the pending row slc_top:rtl: remove the row

In a whole run this check shares the 47 GB with the command's own process and the
mutants' proofs, and it was killed there (runs 311 and 314).
