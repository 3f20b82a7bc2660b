140: Equivalence of both levels with their RTL
==============================================

Runs 140 to 143 proved the synthesized and placed netlists of run 033 equal to the
RTL of commit 7b37fa3, whose RTL is that of run 033. Run 144 showed each check
failing on an altered copy. Both levels were synthesized again with the stages for
the checker on 4 threads, and their netlists came out byte for byte as in run 033.
The placed netlists were written from run 033's ``3_place.odb``, so the partition
holds 115,836 cells with its scan flops swapped in and chains not stitched, and the
top 65,437 with four ``slc_bank`` instances. Every run used ``EQUIV_THREADS=4`` and a
wall budget of 1800 s.

======  ==================  ================  ==========  ======  =================
run     target              netlist cells     proof (s)   memory  verdict
                                                          (GB)
======  ==================  ================  ==========  ======  =================
140     bank-equiv-synth    81,645            16          1.7     equal
141     top-equiv-synth     52,600            12          1.5     equal
142     bank-equiv-place    115,836           20          1.7     equal
143     top-equiv-place     65,437            13          1.5     equal
======  ==================  ================  ==========  ======  =================

The same four targets on commit 06fe922 took 17, 10, 21 and 12 s, with the same
verdicts. Each make target adds 1 to 2 s for the reference, the copies and, for the
placed ones, the netlist. The checker's claim for the placed partition reads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
    replace, with registers free (not paired one to one), assuming inputs held at
    constants: scan_en=0; ... boxes, compared at their pins alone: 26; instances
    dropped: 0 in the golden, 13044 in the candidate

The 26 boxes are the partition's memory macros. At the top there are eight, the
four register files and the four partitions. The 13,044 dropped instances are
exactly the partition's tap cells (7,098 at the top). Synthesis removed 22
register bits of the bank and 88 of the top that nothing reads, and merged or
inverted none. The stages guided every proof.

A first try at the top took ``slc_bank`` as a box from the RTL alone. It passed, but
without the stages, which name the partition's Liberty cell. With that view added
as well the checker refused the job (``golden-shadows-library-cell``). The reference
now takes the partition from its Liberty view, as synthesis does.

Run 144 swapped ``wo_l0_rsp_valid`` with ``eo_l0_cmd_valid`` in copies of the bank's
netlists and ``up0_rd_valid`` with ``axi_arvalid`` in the top's. Each ``-fails`` twin
passed, since the checker exited 1 and named the swapped output:

==========================  =========  ======  ===================================
target                      time (s)   memory  difference named
                                       (GB)
==========================  =========  ======  ===================================
bank-equiv-synth-fails      191        1.9     ``eo_l0_cmd_valid``
top-equiv-synth-fails       76         1.6     ``axi_arvalid``
bank-equiv-place-fails      147        1.9     ``eo_l0_cmd_valid``
top-equiv-place-fails       62         1.6     ``axi_arvalid``
==========================  =========  ======  ===================================

A bank proof with a 5 s wall budget ended in no answer and failed, and a placed
top with a missing database failed before the checker ran.

Not checked: a routed netlist, stitched scan chains, glitches and crossings between
``clk`` and ``apb_pclk`` at the top, and the inside of ``slc_bank`` at the top,
which the partition's own proof covers.
