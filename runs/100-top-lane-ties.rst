100, 101: Lane ties of the top
==============================

Runs 100 and 101 are the first clock stage of ``slc_top`` (``make top-cts``) on the
placed top of run 033 and the partition's placed abstract, followed by global routing.
In run 100 global routing ended with 17,466 tracks of overflow, and 1% of the die
asked for up to 284% of what detailed routing can fill.

Cause
-----

The congestion report put most of the overflow over the partitions, on horizontal
layers that the partitions own, and in the channels between them. The nets there were
the partitions' unused lane inputs (``wi_l2_*`` and ``wi_l3_*`` of banks 1 to 3 and the
east inputs of bank 3), 3,174 pins in all. Placement had given each of them a tie cell
and most a ``BUFx8`` behind it, and all of these stood in the north margin::

    u_bank3_13338/Y @1013.2,284.9  ->  u_bank3/wi_l2_data[79] @980.0,216.6
    u_bank2_12670/Y @729.8,284.3   ->  u_bank2/wi_l3_data[64] @675.6,166.3

The channels between partitions have no rows, so a tie cell moved beside its pin was
legalized back into the margin. One tie cell for each pin (a first try in run 101)
still left 11,595 tracks of overflow, from a wire for each pin down the channel.

Fix
---

``flow/scripts/top_tie_pins.tcl`` gives the tied pins of each partition and lane one
tie cell at the end of its channel (9 tie cells), marks those nets dont_touch so that
repair leaves them whole, and removes the 5,162 old ties and buffers.

==========================  =================  ===========================
figure                      run 100            run 101
==========================  =================  ===========================
tie cells on lane inputs    3,174, with BUFx8  9
global route overflow       17,466 tracks      99 tracks on 97 edges
edges short of tracks       11,531             0
==========================  =================  ===========================

Run 101 went on to detailed routing, before ``make top-route`` had its overflow check.
It left 909 violations after 7 rounds: 283 rectangle-only faults on the spine's 0.16 um
M6 wire, which the router jogged round the grid's via stacks, and 624 at the west pins of
the two writeback register files placed R0 (run 102 follows both).
