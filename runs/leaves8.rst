.. ============================================================================
.. leaves8.rst
.. Trial placement at 8 leaves
.. ============================================================================

======================
Run leaves8: 8 leaves
======================

1. Setup
========

The RTL of commit 7d52bf8 was exported with ``LEAVES`` set to 8 in
``rlm_pkg.sv``, synthesized and placed with the flow of the same commit as
layout variant ``leaves8``. The run stopped after detailed placement, on
2026-12-24.

2. Result
=========

Synthesis gave 53,803 cells and 468,882 um2 of standard cells. With the
placement growth of 1.32 the floorplan expected 681,893 um2 of placed cells,
which is less than the two macro rows need at 56 % utilization, so the
outline was held at the least width that fits a row and the floorplan
warned::

    [WARNING FLW-0901] The macro rows need a core 2862.4 um wide, for A of
    880605 um2 or more, so the outline is held at that size and the
    arrangement must be revisited.

The layout check then failed on utilization alone::

    placed cell area 696397 um2, core 5473711 um2, macros 3889713 um2
    FAIL utilization 44.0 % (target 56 %): more than 1.0 points from the target
    PASS density 53.1 % in the band west of the FIFO block (1.121 mm2, limit 68 %)

The run is compared below with the 16-leaf trial (run leaves16).

==========================  ==============  ==============
Figure                      16 leaves       8 leaves
==========================  ==============  ==============
Synthesized cells           100,263         53,803
Placed cells                148,421         81,405
Core (um)                   3035 x 2021     2863 x 1912
Utilization                 55.9 %          44.0 %
Band density                67.0 %          53.1 %
WNS, TNS at placement (ns)  -1.67, -105.61  -0.70, -1.60
==========================  ==============  ==============

3. Decision
===========

Eight leaves comes nearest to the planned 85,000 placed cells, but the macro
rows do not fit a 56 % outline at this cell area, so the planned arrangement
would have to be redrawn. This count was not taken.

4. Not checked
==============

No global route estimate was run, and the placement was not repaired after
the placed area was known.
