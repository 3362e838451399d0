.. ============================================================================
.. leaves10.rst
.. Trial placement at 10 leaves
.. ============================================================================

========================
Run leaves10: 10 leaves
========================

1. Setup
========

The RTL of commit 7d52bf8 was exported with ``LEAVES`` set to 10,
synthesized and placed with the flow of the same commit as layout variant
``leaves10``. The run stopped after detailed placement, on 2026-12-24.

2. Result
=========

Synthesis gave 65,503 cells and 568,359 um2. The expected placed area of
825,077 um2 is still below the 880,605 um2 that the macro rows need, so the
outline was held at its least size (FLW-0901), and the placed design came
within three points of the target::

    placed cell area 842355 um2, core 5473711 um2, macros 3889713 um2
    FAIL utilization 53.2 % (target 56 %): more than 1.0 points from the target
    PASS density 62.9 % in the band west of the FIFO block (1.121 mm2, limit 68 %)

The run is compared below with the 9-leaf trial.

==========================  ==============  ===============
Figure                      9 leaves        10 leaves
==========================  ==============  ===============
Synthesized cells           59,892          65,503
Placed cells                90,104          98,851
Utilization                 48.9 %          53.2 %
Band density                57.8 %          62.9 %
WNS, TNS at placement (ns)  -0.52, -23.33   -1.08, -12.87
==========================  ==============  ===============

3. Decision
===========

Ten leaves is the largest count at which the outline is still set by the
macro rows rather than by the cell area. It misses the 56 % target by 2.8
points, so it was not taken.

4. Not checked
==============

No global route estimate was run.
