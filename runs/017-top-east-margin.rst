017: Rows for the last partition's tie cells
============================================

The inputs that no lane drives are tied low at the top: lane 3 of the west edge on
banks 1 to 3 and every east lane input of bank 3, about 2,200 pins. In run 015 the
channels had no rows and the east margin was 3 um, so the tie cells went to the
north margin (2,325) and the spine channel (755), and their wires ran down the
channels and the east edge. Global routing found the worst spot at the die's east
edge, beside bank 3's lane 1 inputs, at 347% of what detailed routing can fill.

Fix
---

The east margin is 10 um, which keeps rows beside bank 3's east edge after the
macro keep-out, so its tie cells sit next to their pins. The die grows by 7 um.

==============================================  ===========  ===========
figure                                          015          017
==============================================  ===========  ===========
global route overflow (tracks)                  202,096      31,649
share of the die above capacity                 4.5%         0.6%
setup WNS (ps)                                  -422         -254
setup TNS (ns)                                  -369         -176
hold WNS (ps)                                   27.3         29.2
==============================================  ===========  ===========

Run 017 also reads a newer partition abstract (run 016), so part of the timing
gain is the partition's. The worst top endpoints are partition inputs: lane 3 of
``u_bank0`` (-254 ps, from the top's lane registers to the north end of the west
edge) and the own-lane inputs ``wi_l0_cmd`` of banks 1 to 3 (-244 ps), whose
partition-side budget the partition does not yet meet.

No pictures of this run were kept; those of run 031 are in doc/images.
