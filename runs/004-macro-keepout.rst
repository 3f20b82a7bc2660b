004: Soft keep-out around the partition macros
==============================================

In run 003 the router's macro step turned the stock halo of 10 um into soft
blockages of up to 9.7 um around every macro, and warned that the cells then fill
85% of the free rows, against 37% without them.

With 30 um pair channels, a third of each channel was closed to global placement,
and the logic that reads the macros was pushed away from their pins.

Fix
---

``MACRO_PLACE_HALO`` is 4 um in the partition. The keep-out stays soft, so repair
and hold buffers can still go next to the macro pins.

==========================  ==========  ==========
figure                      003         004
==========================  ==========  ==========
setup WNS (ps)              -956        -841
setup TNS (ns)              -10,051     -8,717
placed utilization          61.64%      61.48%
==========================  ==========  ==========
