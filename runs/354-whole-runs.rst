354: Whole sign-off runs of both levels on the repaired RTL
===========================================================

Runs 354 and 355 are whole sign-off runs (``scripts/signoff_level.sh``, the command
behind ``make signoff-bank`` and ``make signoff-top``) in the clone of run 346, on
commit 4487788, whose files differ from those of commit 47415d9 only in the README and
runs/runs.csv. They read the layouts of run 346: the partition's dirty route and the
top after its routed clock and hold ECO. Each ran alone on the machine.

Partition, whole run 354
------------------------

``signoff run signoff/slc_bank.toml -j 10``, with a swap file of 40 GB added for the
run, ended after 7,288 s in SIGNOFF OPEN: every check that fails is listed in
signoff/pending. Its timing audit, which sdc, constrained and exceptions read, took
most of the run (it ended at 7,187 s in two single-threaded sessions). Every figure
equals that of whole run 348 on the same layout; the difference is the verdict of
gatesim, whose cases run now passes with the macro model's backdoor answering to the
flattened netlist's names, and of parasitics, whose unrouted net is now listed.

===========  ======  =======  ===============================================================
check        result  seconds  figure or cause
===========  ======  =======  ===============================================================
size         PASS    48
placement    PASS    85
structure    PASS    99
grid         PASS    114
design       PASS    162
crossings    PASS    220
equiv        PASS    319      911 of 70,098 compare points rest on 20,000 random cycles
                              (the data macros' write-data pins), not on a proof
bench        PASS    376
coverage     PASS    397
lvs          OPEN    1,167    2,254 shorts (VDD to VSS among them), one open net (net30000)
macros       PASS    1,172
rtl          PASS    1,268
electrical   OPEN    1,415    slew over 320 ps on 100 / 73 / 59 pins at SS / TT / FF, worst
                              705.7 ps at ``rebuffer51785/A``; ``rebuffer51784/Y`` at 54.0 fF
                              against 46.1 fF
parasitics   OPEN    1,419    net30000 has no or partial parasitics at every corner
slack        OPEN    1,425    setup -252.6 / -115.4 / -56.0 ps at SS / TT / FF; hold -37.1 /
                              -34.7 / -40.0 ps, all on the station registers of the lanes
corners      PASS    1,425
gatesim      PASS    1,534    24 of 24 items
power        PASS    1,818
drc          OPEN    2,162    7 rules on 162 of the die's 810 windows: M4.S.2 (1,871 markers),
                              M5.S.2 (766), V5.S.1-2-3 (395), V4.S.1-2-3 (223), M6.S.2 (176),
                              M2.S.6 (13), M3.S.6 (4)
ir           OPEN    2,256    3.10% on VDD and 3.09% on VSS at the fill buffer's register
                              files, against 2%
mutants      PASS    2,372    survivors 2, 4, 24, 92, 93 and 98, as in run 352
routing      OPEN    3,560    3 of 37 items: the open net and the router's rule markers
exceptions   PASS    7,187
clocks       OPEN    7,187    port skew 64.5 / 59.2 / 55.5 ps at SS / TT / FF against 35.7 ps
                              (``u_west1/out_snp_targets[1]``); clock slew 68.3 ps at TT on 13
                              write-buffer registers against 60 ps
constrained  PASS    7,188
sdc          PASS    7,191
record       OPEN    0        no row in runs/signoff.csv until a whole run passes
===========  ======  =======  ===============================================================

lock, frozen, rebuilt, antenna, levels, goals and faults do not apply to the partition
(no lock folder in the clone, nothing frozen or rebuilt, no antenna rules in the kit,
no hardened block inside it, no goal with a bound, no fault listed).

The verdict and the first lines of slack and clocks::

    fail output_setup/func/SS: -0.25257 ns (at least 0), u_east1/out_data[207]$_DFF_P_/QN
      to eo_l1_data[207]; 1372 of 2566 endpoints miss, by 83.07 ns in all
    fail setup/func/SS: -0.22607 ns (at least 0), wi_l1_cmd[43] to
      u_east0/out_cmd[43]$_DFF_P_/D; 2743 of 46037 endpoints miss, by 99.65 ns in all
    fail hold/func/FF: -0.040029 ns (at least 0), ei_l1_snp_targets[15] to
      u_west1/out_snp_targets[15]$_DFF_P_/D; 190 of 46037 endpoints miss, by 1.261 ns in all
    fail port_skew/func/SS/clk: 0.064522 ns (at most 0.0357),
      u_west1/out_snp_targets[1]$_DFF_P_/CLK at 0.4488, mean 0.3842; 121 of 3046 port
      registers over
    SIGNOFF OPEN slc_bank (not signed off): 18 passed; open: routing, ir, drc, lvs,
      parasitics, slack, clocks, electrical, record; not applicable: lock, frozen,
      antenna, rebuilt, levels, goals, faults

Top, whole run 355
------------------

``signoff run signoff/slc_top.toml -j 14`` started after run 354 had written the
partition's report, with a swap file of 48 GB. Memory and swap filled while the rtl
check's read of the RTL ran beside the command's own process, and 24 GB and then 16
GB more of swap were added during the run. The rtl check passed at 5,915 s. The
out-of-memory killer then ended the command's own process at 6,296 s, inside the lvs
check, holding 47.9 GB with 146 GB of address space against 47 GB of memory and 87 GB
of swap. The run left no verdict and no report. Every check that had reported is
below; lvs, levels, goals and record gave nothing.

===========  ======  =======  ===============================================================
check        result  seconds  figure or cause
===========  ======  =======  ===============================================================
size         PASS    38
placement    PASS    40
structure    PASS    43
design       PASS    72
grid         PASS    102
crossings    PASS    145
equiv        PASS    259
bench        PASS    268      16 of 16 items
parasitics   PASS    274
electrical   OPEN    280      slew on the partitions' tied lane inputs (3,141 / 3,145 / 3,152
                              pins at SS / TT / FF, worst 3.73 ns at FF on
                              ``u_bank2/wi_l2_cmd[16]``); 9 ``up0_wd_data`` ports with no
                              buffer
slack        OPEN    287      setup -332.6 / -137.9 / -44.9 ps at SS / TT / FF; hold met at
                              SS, -13.7 ps at TT and -33.6 ps at FF; the partitions' clock
                              pins short of their minimum period by 173.7 ps at SS and 10.7
                              ps at TT
corners      PASS    291
macros       PASS    360
coverage     PASS    442
gatesim      PASS    1,432    24 of 24 items
power        PASS    1,660    each partition counted with the 248.5 mW of its run 354
routing      PASS    1,713
ir           OPEN    1,799    17.20% on VDD at ``u_bank2``, 16.08% on VSS at ``u_bank0``
                              (below)
mutants      PASS    2,279    survivors 3, 13, 21, 90, 98, 100 and 102, as in run 352
clocks       PASS    3,286    16 of 16 items
exceptions   PASS    3,286
constrained  PASS    3,286
sdc          PASS    3,291
drc          OPEN    4,013    7 rules on 749 of the die's 3,741 windows (below)
rtl          PASS    5,915    6 of 6 items
lvs          none    6,296    the command's process was ended for memory inside this check
levels       none             did not run; run 356 (``--only levels,goals``) found it open on
                              the partition's OPEN run 354, as listed
goals        none             did not run; an ``--only`` run measures none of its figures
===========  ======  =======  ===============================================================

The drc markers of the seven rules (M4.S.2 2,295, M5.S.2 882, V5.S.1-2-3 873, M6.S.2
460, V4.S.1-2-3 247, M2.S.6 15, M3.S.6 3) all lie inside the four partitions'
outlines, read from the check's violations file against the placements in the top's
DEF. The three M4 rules that the earlier GDS merge caused in run 320 (M4.W.3, M4.S.1,
M4.AUX.3) have no marker, so the prepared copy of the partition's GDS that the merge
takes since run 324 is confirmed in a whole run.

The first lines of slack and ir::

    fail setup/func/SS: -0.33255 ns (at least 0), u_bank1/eo_l1_data[54] to
      u_bank2/wi_l1_data[54]; 6022 of 44026 endpoints miss, by 545.8 ns in all
    fail min_period/func/SS: -0.17367 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss
    fail hold/func/FF: -0.033561 ns (at least 0), up0_wd_data[6] to
      u_ingress0/wd_stage[6]$_DFFE_PP_/D; 1131 of 44037 endpoints miss, by 24.14 ns in all
    fail drop/VDD: 17.205 % (at most 1), 120 mV at u_bank2 (823.77, 142.813)
    fail drop/VSS: 16.08 % (at most 1), 113 mV at u_bank0 (215.13, 142.557)
    note: each slc_bank counts with the 248.5 mW of its own run

Drop at the top, run 357
------------------------

The top's drop check now draws each partition as a load of 248.5 mW, and the worst
points are the partitions' own nodes. The check's current file shows how the current
is drawn: about 14 mA (a 25th of a partition's 355 mA) runs along each of the
partition's M6 supply straps from the outline's centre (x = 215.13 um for
``u_bank0``) to the nearest M7 strap 2 um away, and up that one strap. The strap is
0.16 um wide, so those 2 um alone drop tens of millivolts. The partition draws its
current along the whole strap, which 27 M7 straps of the top meet.

``make top-ir-spread`` (run 357, 522 s on 4 threads, on the same DEF) repeats the
analysis in OpenROAD with the abstract as written and with each M6 supply pin cut in
25 pieces (doc/checks.rst):

========================  ==================  ==================
worst drop                pins as written     pins spread
========================  ==================  ==================
partitions' nodes, VDD    16.97% (u_bank2)    0.61%
partitions' nodes, VSS    15.82% (u_bank0)    0.65%
top cells, VDD            4.63%               4.64%
top cells, VSS            4.95%               4.97%
========================  ==================  ==================

The pins as written give the command's figure within 0.3 points. Spread, the
partitions' nodes drop under 1%, and the top's own cells set the figure: a clock gate
of the writeback buffer on VDD and a counter of the register block on VSS, in the top
logic column, at 176 mW of the timer's default activity for the top's cells (the
command's simulated activity gives the top's cells less power; whole run 320 on the
earlier layout read 3.96% and 2.69%, with its worst points in the top logic column and
not at the partitions). The top misses its 1% share either way. The drop of the two
levels together is over 3% per rail whichever figure is taken: 20.30% and 19.17% with
the command's figures of runs 354 and 355 added; with the spread figures, the
partition's cells see 3.10% + 0.61% = 3.71% on VDD and 3.09% + 0.65% = 3.74% on VSS,
and the top's own cells 4.64% and 4.97%.
