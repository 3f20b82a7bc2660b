102: Routed top with a single-width spine
=========================================

Run 102 is the clock stage and the only detailed route of ``slc_top`` so far. Its spine
was M6 at the default width with double spacing, in the middle of the south channel,
because the 0.16 um wire of run 101 did not fit between the grid's via stacks. Global
routing ended with 53 tracks over the reserves (0 edges short of tracks), and the run
was detailed-routed before the overflow check existed. Timing was read on the routed
layout in one session a corner, with the committed SDC and the partition's placed
abstract (its clock pin set to one buffer's load) at both corners. Extraction stopped
on 152 shorts (RCX-0577) and was run again with the faults kept, so the nets with
shorts are timed on partial wires.

================================  ==================  ==================
figure                            SS                  FF
================================  ==================  ==================
partition pins after the port     512 to 542 ps       445 to 475 ps
spread of the four pins           30.5 ps             31.9 ps
top registers, mean               537 ps              363 ps
setup WNS, TNS                    -272 ps, -288 ns    -269 ps, -231 ns
hold WNS, TNS                     +16.2 ps, 0         -50.2 ps, -5.1 ns
================================  ==================  ==================

The spine's stages are single-width M6 wires of 152 um, which extracted at 16.6 fF,
and at 512 ps or more the pins miss the 340 ps budget. The top's tree is made of cells
and the spine mostly of wire, so at FF the top's registers come 80 to 110 ps before the
partition pins although they match them at SS. Both point to the wide spine, which run
105 puts under the first rail.

Detailed routing took 87 s on 4 threads and left 631 violations after 5 rounds, 628 of
them M4 spacing, short and end-of-line faults at x = 32.0 um, the west pins of the two
writeback register files placed R0. Their pins are 24 nm squares at the macro's edge,
24 nm from the ends of its M4 supply rails, and the router's via or line end overlaps
the rails. The pair placed MY, whose pins face east, routed clean. Keeping vias inside
M4 pins (``VIA_IN_PIN_MIN_LAYER`` and ``VIA_IN_PIN_MAX_LAYER`` at M4) is set for the
next route and has not been routed yet.

The top's own GDS was merged from this layout (``make top-final``'s merge step, 14 s),
with ``slc_bank`` left empty because the partition has no routed GDS yet.
