001: Partition grid on the port stub
====================================

The first floorplan ran on the partition's port list with its 26 macros, before the
RTL landed, to build the grid and the pin placement.

Cause
-----

The grid script first gave every macro a grid of its own with M5 straps at 2.7 um.
The grid generator then kept the core's straps off the macros and their halos, and
stopped because it could not reach the M2 rails from any strap across the
whole core. A session with the core grid alone showed that its M5 straps, at a
5.4 um pitch, cross every macro at least once for each net (the 8.36 um register
files included), and that all 26 macros were cut off from the grid only for want
of M4 to M5 vias. The router's lines are in tools/log_excerpts.rst.

Fix
---

The macro grid keeps no straps and only connects M4 to M5. The stock flow also runs
``pdngen`` after sourcing the grid script, so the script does not call it itself.

===========================  ==============  =============
figure                       before          after
===========================  ==============  =============
grid generation              stops           passes
macros cut off the grid      26              0
===========================  ==============  =============

Timing on the stub means nothing and was not read.
