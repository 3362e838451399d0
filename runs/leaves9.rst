.. ============================================================================
.. leaves9.rst
.. Trial placement at 9 leaves
.. ============================================================================

======================
Run leaves9: 9 leaves
======================

1. Setup
========

The RTL of commit 7d52bf8 was exported with ``LEAVES`` set to 9, synthesized
and placed with the flow of the same commit as layout variant ``leaves9``.
The run stopped after detailed placement, on 2026-12-24.

2. Result
=========

Synthesis gave 59,892 cells and 521,431 um2. The expected placed area of
757,203 um2 is again below the 880,605 um2 at which the macro rows fit a
56 % outline, so the floorplan held the outline at its least size
(FLW-0901) and the layout check failed on utilization::

    placed cell area 774998 um2, core 5473711 um2, macros 3889713 um2
    FAIL utilization 48.9 % (target 56 %): more than 1.0 points from the target
    PASS density 57.8 % in the band west of the FIFO block (1.121 mm2, limit 68 %)

The run is compared below with the 8-leaf trial.

==========================  =============  ==============
Figure                      8 leaves       9 leaves
==========================  =============  ==============
Synthesized cells           53,803         59,892
Placed cells                81,405         90,104
Utilization                 44.0 %         48.9 %
Band density                53.1 %         57.8 %
WNS, TNS at placement (ns)  -0.70, -1.60   -0.52, -23.33
==========================  =============  ==============

3. Decision
===========

Each leaf added about 8,700 placed cells and 79,000 um2 of placed area. Nine
leaves is still too small for the planned rows at 56 %, so it was not taken.

4. Not checked
==============

No global route estimate was run.
