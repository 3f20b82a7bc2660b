326: Shared wide buses, measured at global route before the RTL
================================================================

The partition of run 280 overflows global routing by 115,094 tracks after its clock
tree. The plan shares the wide buses by upstream port, so that about 1,430 wires
cross a partition in place of 2,172. Before that RTL was written, the change was
measured on the frozen RTL with ``make bank-whatif``: the patch
``flow/whatif/shared_buses.patch`` ties off, at synthesis, the lane bits that the
shared buses remove, and the copy is built in a folder of its own through
placement, the clock tree and global routing with the flow's reserves.

The bits that stay are every command, credit and reset of the three foreign
eastbound lanes, the data of two of them, the responses of two westbound lanes,
the messages of one and the credits, requests and readies of all three, which is
1,407 wires through the partition. The partition's own lanes stay as they were,
so its west edge still holds all 2,896 pins, the tied outputs keep a tie cell
each and cells and floorplan are otherwise those of run 280.

=================================  ==============  ==============  ==============  ==============
figure                             run 280         run 326         run 327         run 328
=================================  ==============  ==============  ==============  ==============
buses                              per bank        shared          shared          shared
data array                         way pairs       way pairs       split by row    split by row
fill buffer halves                 side by side    side by side    stacked         own channels
synthesized cells                  82,011          81,170          81,170          81,170
placed cells                       110,473         104,010         104,976         102,450
placed setup WNS (SS)              -46.3 ps        -47.7 ps        -78.2 ps        -155.1 ps
cells after the tree               119,429         111,474         113,093         110,569
global overflow (tracks)           115,094         12,456          44,905          28,009
  on M2 / M3 / M4                  19,008 /        536 /           4,937 /         2,366 /
                                   12,063 /        3,765 /         9,432 /         7,740 /
                                   15,191          398             2,623           2,076
  on M5 / M6                       7,612 / 61,220  1,098 / 6,659   5,181 / 22,732  4,432 / 11,395
M2 / M3 / M4 / M5 / M6 use         55.7 / 77.2 /   42.2 / 62.0 /   39.2 / 62.9 /   37.0 / 59.1 /
                                   65.5 / 70.4 /   52.9 / 50.7 /   49.9 / 53.3 /   48.7 / 49.7 /
                                   85.6%           68.5%           69.4%           66.1%
die over what routing can fill     68.4%           30.3%           34.8%           36.3%
tightest spot                      310% at         145% at         146% at         144% at
                                   (213, 173)      (0, 71)         (1, 71)         (209, 80)
=================================  ==============  ==============  ==============  ==============

Sharing the buses takes 89% of the overflow away, and M6 over the macro rows falls
from 85.6% to 68.5%. It does not remove all of it. The map of run 326 (red for
horizontal overflow, blue for vertical, north up) shows two places left:

.. image:: ../doc/images/slc_bank_congestion_run326.png
   :width: 600

* The west station strip at 60 to 75 um (vertical, up to 1,617 tracks in a 15 um
  bin). Lane 1's pins lie over the south row, and every one of its bits turns
  north in the 13.5 um strip to the station at lane 0's height, because the lanes
  rotate by one slot at every partition. The what-if keeps all 2,896 west pins and
  the rotation of the data bits that stay, which the shared buses do not have: the
  data, response and message buses run straight through at one height, and only
  the 74 bits of a command lane and its credits rotate.
* The south row over way 6 and its pair channel, 180 to 225 um (horizontal over
  the macros and vertical in the channel, up to 537 tracks a bin). Lane 1 crosses
  the south row on M6, and its repeaters drop into the pair channels: the channel
  at 186 to 211 um holds 521 lane repeaters among 3,811 cells, with 399 registers
  of the transaction table, at 23% of its area.

The plan's second lever splits the data array by row: the low half of every way in
the north row and the high half in the south row, with the fill buffer split the
same way (``BANK_DATA_LAYOUT=rows``). It is worse in both forms that were built.
With both fill halves stacked under one pair channel (run 327), the sequencer and
table logic crowd the band between them and the overflow rises to 44,905. With each
half under its own pair channel against its own row (run 328), it is 28,009, and
the placed slack falls to -155.1 ps, because every beat now joins halves from both
rows. The removed vertical wires from the fill buffer to the far row were not the
cause of the overflow once the buses were shared, so the data array stays in way
pairs.

.. image:: ../doc/images/slc_bank_congestion_run328.png
   :width: 600

What follows from the map is a pin plan for the shared buses that keeps their
crossings apart: the data buses over one macro row, the response buses over the
other, and the command lanes, credits and message bus in the band, each bus at one
height on both edges. That is built with the RTL.

Runs 326 to 328 took 8 to 10 minutes each on 8 threads, from synthesis to the
congestion map (``make bank-whatif``, with ``BANK_DATA_LAYOUT=rows`` for runs 327
and 328). Global routing was taken past its overflow, so no route and no timing
after the route were judged. The global-route timing of run 326 (-454.6 ps at SS)
rests on the congested wires.

Later what-if runs
------------------

Run 329 repeated run 326 on commit b222792, which gives each directory record of a
write-buffer entry a clock gate of its own. One gate had driven an entry's 520
registers, which stand beside the directory macros of both rows, and 8,095 of the
13,341 hold-buffer chains of run 326 started at directory registers. With a gate a
record, hold buffers at global route fell to 6,418 and the tree's slow latency after
its build to 256.0 to 336.7 ps. The overflow rose to 32,542 tracks, and with the
lane repeaters 120 um apart in place of 60 (run 331) it was 35,730. Small netlist
changes move the placement and its congestion this much, so a what-if figure is
read as a trend across runs, not to the last thousand tracks.

CI run 330 on b222792 passed every step up to the top's routed ECO. On the partition
views that the gates gave, the ECO's route left 85 violations and the final report
stopped on 39 shorts, so commit 5dcf7d3 takes the gates back on this design.
