270: Late responses among hits of one way, and the RETURN yield
===============================================================

Runs 270 to 277 trace why finished misses of bank 0 stopped returning under a
stream of RD_SHARED hits (run 172), fix it in ``slc_bank``, and add the first
bench case that reaches the every-fourth-slot rule for RETURN slots. Runs 270 to
274 used the four-state simulator, with probes outside the bench where a signal
inside the design was needed. Runs 275 and 276 are the sign-off bench checks.

Cause
-----

The table_full run now starts in an empty bank 0. Port 1 caches eight lines,
which take way 0 of their sets, and port 0 sends 11 misses to other sets with the
fill data held. The fill data is released at cycle 1764 while port 1 reads the
eight lines in every read slot of the bank, one read every two cycles. On the RTL
of commit 4212c68 a probe of ``u_bank0`` showed (run 270):

=============  ==================================================================
cycle          bank 0
=============  ==================================================================
1774 to 1782   the sequencer loads the install of entry 9 (way 0), reads the tags
               and the first fill-buffer beat
1783 on        ``u_sequencer.state`` stays in ARRAY_WRITE with ``data_valid`` high
               and ``data_grant`` low in every cycle
1783 on        ``u_data.hit_first_ways`` and ``hit_second_ways`` are 00000001 in
               turn, so way 0's macros belong to a hit in every cycle
1793 on        the sequencer queue holds 10 installs, ``u_table.install`` and
               ``late`` are set for all 11 misses, ``want_respond`` is 0
1764 to 2344   ``wo_l0_return_request`` stays 0 in both probe windows (1764 to 1899
               and 2330 to 2344), so the top grants no RETURN slot
=============  ==================================================================

A fixed-slot read owns the data macros of its way for beat 0 at S2 and beat 1
at S3, and the top issues the next read to the bank two cycles later, so reads
of one way leave that way no free cycle. A late response waits for the install of
its line, so no miss can answer until the hits stop. The bench then reads::

    [2344] 0 late responses among 295 stream requests, worst 0 cycles after their fill data (bound 580)
    BENCH FAIL cycle 2344: 11 of 11 finished misses have not returned after 580 cycles among RD_SHARED hits of way 0 on port 1

Verdict
-------

This is a design bug. doc/interface.rst says that "every request except SNP_ACK
gets exactly one response", and that a bank with late responses waiting "gets a
return slot at least every fourth issue slot, so a finished miss returns within a
bounded time even while retried reads fill the port". Here the hits are ordinary
traffic, the misses have their data, and they never return while the hits go on.
doc/bank.rst expects that "the sequencer waits a cycle" behind a hit, which holds
for single hits but not for a stream.

The specification bounds the wait for a RETURN slot but not how much hits of the
same macros may slow the installs. The new case therefore asks for progress
only, with every miss back within twice the bound of the retry case (580 cycles
in this run).

Fix
---

When a data-macro access of the sequencer has been refused for eight cycles,
the sequencer raises ``array_starved`` and the lookup keeps its credits back
(``credit_hold``) until that operation finishes. The top runs out of lookup
credits for the bank, stops issuing to it, and the way falls free. The change is
in ``slc_bank_sequencer``, ``slc_bank_lookup`` and ``slc_bank``. ``slc_top``
did not change.

In run 272 the hold first rose at cycle 1791, the top's credits for bank 0 were
used up at 1799 after its last command at 1798, and the hold fell at 1817. Each
install took about 40 cycles among the hits, against about 19 alone. A first
version held the credits until the sequencer's queue was empty. It brought the
misses back within 228 cycles (column "whole queue" below), but held
``up1_req_ready`` low for 202 cycles,
where doc/interface.rst allows only "a few cycles" of waiting for credits and
no waiting for a bank's fill buffer, so it was not kept.

======================================  ===============  ===============  ==============
table_full, seed 1                      4212c68 (271)    whole queue      cc7110a (272)
======================================  ===============  ===============  ==============
misses returned among hits              0 of 11          11 of 11         11 of 11
worst, cycles after fill data           none in 580      228              413
hits issued while the misses waited     295 in 580       30 in 252        160 in 437
longest ``up1_req_ready`` low, cycles   0                202              22
11 misses alone, last one               202              202              202
======================================  ===============  ===============  ==============

Seeds 2 to 4 of table_full on cc7110a gave 415, 415 and 423 cycles against
limits of 590, 586 and 584.

RETURN yield
------------

The third repetition of the misses runs while port 1 reads way 1 of bank 0 and
port 0 reads banks 1 to 3 with a WR_BACK after every read. The WR_BACKs come from
an agent that holds none of the lines, so they complete with ERROR and change
nothing. A RETURN slot is placed only in a cycle in which no read or WR_BACK of
its port and bank could go, and these streams leave nearly none, so the yield of
port 0 and bank 0 acts. A copy of the RTL outside the repository with both yields
removed gave (run 274):

=============================  ==========  =================
figure                         f3e351c     without yield
=============================  ==========  =================
port and bank yield raised     21 cycles   none
longest RETURN slot wait       4 cycles    14 cycles
worst miss after fill data     220         239
bound                          290         290
=============================  ==========  =================

The rule is reached and holds. The ports cannot show it, because the bank makes
a late response only about every 19 cycles and a wait of 14 cycles does not add
up, so the case passes on both copies. The ``bench_return_yield`` row of
signoff/pending says so in place of the old text.

Checks
------

On commit f3e351c all twelve bench runs pass in the four-state simulator (run
273), and Verilator lint (``--lint-only -Wall``) of ``slc_bank`` gives the same
20 warnings about unused package parameters before and after the fix (run 277).
The sign-off bench checks passed on the same commit::

    signoff run signoff/slc_bank.toml --only design,bench -j 4 --out build/bench_bank
    signoff run signoff/slc_top.toml --only design,bench -j 4 --out build/bench_top

=========  ======  ==============  =============  ==============================
level      run     design items    bench items    simulation of the twelve runs
=========  ======  ==============  =============  ==============================
slc_bank   275     14 of 14        15 of 15       36.9 s
slc_top    276     14 of 14        16 of 16       33.8 s
=========  ======  ==============  =============  ==============================

Both report a hit latency of 12 cycles and 1.0 read beats per port cycle. In
Verilator table_full gives the same figures as in the four-state simulator
(413 and 220 cycles) and takes 2.3 s at the top.

Not run
-------

Mutants, gate-level runs, coverage, synthesis and layout were not run, so the
new registers (``array_wait``, ``array_starved``) have no timing figure, and the
mutant counts of runs 176 and 177 predate them. The case was not run with
``TRANSACTION_ENTRIES`` at 32 or 40. The lane-level bench of doc/bank.rst, which
is not committed, was not run.
