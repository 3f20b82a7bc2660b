044: SLVT for repeaters, and the steps that ignored the don't-use list
=======================================================================

Run 025 showed that SLVT for every cell takes more than the 28% that the limit allows.
The crossings and most wire-heavy paths of the lookup logic are chains of repeaters, so
runs 042 to 044 freed SLVT for buffers and inverters alone and kept every other SLVT
cell out through the don't-use list (``flow/slc_bank/config.mk``). Setup repair also
priced area at 10% per 1% of period (``PNR_AREA_PER_PERIOD``), which its report
suggests where area counts for little; it had 22,000 um² free. These runs kept the M4
to M6 range of run 041.

Cause of the leak
-----------------

Run 042 met the clock nearly (-8.9 ps) but held 26.2% SLVT, among it 1,626 scan flops
and about 7,000 logic cells. Two stock steps size cells without applying
``DONT_USE_CELLS``: the timing repair at the end of the floorplan step and the setup
repair after placement. Counting the SLVT cells other than buffers and inverters in
each saved database showed where they came in::

    2_1_floorplan   861
    3_3_place_gp    267
    3_6_place_repair_timing (run 042)   several thousand

The hook ``flow/scripts/cell_choice.tcl`` now applies the list in both steps, and the
SLVT logic is gone.

=================================  ==========  ==========  ==========
figure                             042         043         044
=================================  ==========  ==========  ==========
hook in the floorplan step         no          no          yes
hook in the repair after placing   no          yes         yes
placed cells                       108,867     111,417     107,581
utilization                        61.23%      --          61.03%
setup WNS (ps)                     -8.9        -46.7       -54.9
setup TNS (ns)                     -0.02       -12.1       -8.18
hold WNS (ps)                      +25.5       +33.4       +33.3
SLVT share                         26.2%       18.8%       15.4%
SLVT cells other than BUF, INV     about 7,000 233         0
=================================  ==========  ==========  ==========

Run 042's figure rests on cells that the rules keep out and is not a result. Run 044
is: 5,383 SLVT buffers and 11,152 SLVT inverters and nothing else. Without the M4 to M6
range (run 045) the same settings gave -115.9 ps and -39.7 ns with 15.6% SLVT.

Not checked
-----------

The list also names the xp cells, yet they still come in. The synthesized netlist has
none, the floorplan of run 046 has 4,875 (run 040: 4,793) and its placement 12,482
(run 040: 21,432), although the log shows the hook sourced in both steps. Which move of
the repair ignores the list for them was not found. The top level has the same two
stock steps and does not apply its list in them either.
