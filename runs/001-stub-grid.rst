001: Partition grid on the port stub
====================================

The first floorplan ran on the partition's port list with its 26 macros, before the
RTL landed, to build the grid and the pin placement.

Cause
-----

The grid script first gave every macro a grid of its own with M5 straps at 2.7 um.
The grid generator then kept the core's straps off the macros and their halos, and
stopped with PDN-0179 ("Unable to repair all channels") for rails on M2 across the
whole core. A session with the core grid alone showed that its M5 straps, at a
5.4 um pitch, cross every macro at least once for each net (the 8.36 um register
files included), and only the M4 to M5 connections were missing::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 26 part(s) with 0 cell
    and 26 block pins.

Fix
---

The macro grid keeps no straps and only connects M4 to M5. The stock flow also runs
``pdngen`` after sourcing the grid script, so the script does not call it itself.

===========================  ==============  =============
figure                       before          after
===========================  ==============  =============
grid generation              PDN-0179        passes
macros cut off the grid      26              0
===========================  ==============  =============

Timing on the stub means nothing and was not read.
