180: Scan shift through every chain
===================================

Until this run the chains were only traced, in the partition's netlist (run 096),
and nothing had shifted data through them. Runs 180 to 183 are ``make scan-sim``
and ``make scan-sim-fails`` with the script of commit 8d833d3 or later, on a build of
``make place NUM_CORES=4`` from commit fc79502. That placement repeats run 038:
108,249 and 65,033 cells, -39.7 and +4.0 ps. Every run used ``CHECK_THREADS=4``
on a machine with a load of about 10 from other work.

Run 180 wrote both placed netlists, traced them and shifted a 194-bit pattern
through each chain, with the partition's netlist linked under the four instances
of the top. Every chain came out at its traced length with the polarity that its
flops and inverters give::

    scan_sim: chain 2 on clk: 5235 flops, 88 buffers, 304 inverters, inverting
    scan_sim: chain 2 on clk: pass, 194 pattern bits out at cycles 5235 to 5428, inverted
    scan_sim: chain 14 on clk: 5235 flops, 5235 in u_bank3 chain 2, 116 buffers, 304 inverters, inverting
    scan_sim: chain 18 on apb_pclk: pass, 194 pattern bits out at cycles 50 to 243
    scan_sim: slc_top: pass, all 19 chains shift their pattern at their traced length

=================================  ======================  ==========================
figure                             before                  run 180
=================================  ======================  ==========================
partition chains shifted           none                    4 of 4 (5,235 and 5,236
                                                           flops)
top chains shifted                 none                    19 of 19 (16 through the
                                                           partitions, 2 of 9,258
                                                           on ``clk``, 1 of 50 on
                                                           ``apb_pclk``)
chains judged at the top           traced in the           traced at both levels and
                                   partition only          simulated flat
time for both levels               not run                 32 s, of which 2 s and
                                                           7 s in the simulator
=================================  ======================  ==========================

Run 181, the ``-fails`` twin with the script of commit 1135538, cut copies of the
netlists. In the partition one flop of chain 1 took its ``SI`` from its own ``QN``
and one flop of chain 2 had ``SE`` held at 0. At the top the loop was in chain 16
and the held ``SE`` in chain 2 of the linked partition netlist, which all four
instances share. It passed in 55 s, because the check failed on exactly the cut
chains at both levels::

    scan_sim: FAIL chain 1: not traced, u_directory/u_write_buffer/g_entry[2].stored_data[250]$_DFF_P_ is on a chain twice
    scan_sim: FAIL chain 2 on clk: the first known bit leaves at cycle 4577, not 5235, 97 of 194 pattern bits wrong, the first at cycle 5235 (saw 0, expected 1)
    scan_sim: -fails passed: chain 16 fails its trace, chains 2, 6, 10, 14 fail the shift, and the other 14 pass

Run 182 took the partition's netlist from ``4_cts.odb`` (``make bank-cts`` of the
same build, 130,341 instances) through ``SCAN_BANK_NETLIST``, alone and linked
under the placed top. Both levels passed in 43 s with the same lengths, although
each chain now passes through 337 to 1,794 buffers, most of them hold buffers.

A first run of the script on the partition failed before simulating, because the
macros' bus pins could not be read without a model of their widths. The macros are
now empty shells whose pins take the widths of their connections. Editing
``tools/tools.mk`` for the new simulation hook made the partition synthesize and
place again before ``make bank-cts``. Its placed netlist came out byte for byte the
same (sha256 1ae0863d).

Run 183 moved the clock pin of one flop of the top's chain 18 to ``clk`` in a copy
of the top's netlist, by hand, and the trace refused the chain as clocked from
``apb_pclk`` and ``clk``. A chain that shifts on another clock than the traced one
has not been made, so the X check that should find it is not seen failing.

Not checked: routed netlists, which do not exist yet, and the top after
``make top-cts``, whose clock stage stitches the top's own chains a second time.
Capture and shift timing are outside the check.
