180: Scan shift through every chain
===================================

Until this run the chains were only traced, in the partition's netlist (run 096),
and nothing had shifted data through them. Runs 180 to 182 are ``make scan-sim``
and ``make scan-sim-fails`` with the script of commit 8d833d3, on a build of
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

Run 181, the ``-fails`` twin, cut chain 1 of a copy of the partition's netlist by
feeding one flop's ``SI`` from its own ``QN``, and held ``SE`` of one flop of
chain 2 at 0. It passed in 22 s, because the check failed on both::

    scan_sim: FAIL chain 1: not traced, u_directory/u_write_buffer/g_entry[2].stored_data[250]$_DFF_P_ is on a chain twice
    scan_sim: FAIL chain 2 on clk: the first known bit leaves at cycle 4577, not 5235, 97 of 194 pattern bits wrong, the first at cycle 5235 (saw 0, expected 1)

Run 182 took the partition's netlist from ``4_cts.odb`` (``make bank-cts`` of the
same build, 130,341 instances) through ``SCAN_BANK_NETLIST``, alone and linked
under the placed top. Both levels passed in 43 s with the same lengths, although
hold repair had added 337 to 1,794 buffers to each chain.

A first run of the script on the partition failed before simulating, because the
macros' bus pins could not be read without a model of their widths. The macros are
now empty shells whose pins take the widths of their connections. Editing
``tools/tools.mk`` for the new simulation hook made the partition synthesize and
place again before ``make bank-cts``. Its placed netlist came out byte for byte the
same (sha256 1ae0863d).

Not checked: routed netlists, which do not exist yet, and the top after
``make top-cts``, whose clock stage stitches the top's own chains a second time.
Capture and shift timing are outside the check, and only the partition's netlist is
cut by the ``-fails`` twin.
