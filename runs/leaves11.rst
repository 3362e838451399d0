.. ============================================================================
.. leaves11.rst
.. Trial placement at 11 leaves
.. ============================================================================

========================
Run leaves11: 11 leaves
========================

1. Setup
========

The RTL of commit 7d52bf8 was exported with ``LEAVES`` set to 11,
synthesized and placed with the flow of the same commit as layout variant
``leaves11``. The run stopped after detailed placement, on 2026-12-24.

2. Result
=========

Synthesis gave 71,424 cells and 619,449 um2. This is the smallest count at
which the expected placed area (898,410 um2 at a growth of 1.32) exceeds the
880,605 um2 that the macro rows need, so the outline followed the cell area
for the first time::

    core                  2873.16 x 1912.16 um, 703 rows, 6246 sites
    row end                      40.76 um

Placement grew the area by more than the floorplan expected, and the layout
check failed on utilization and on the band density::

    placed cell area 923402 um2, core 5493942 um2, macros 3889713 um2
    FAIL utilization 57.6 % (target 56 %): more than 1.0 points from the target
    FAIL density 68.6 % in the band west of the FIFO block (1.132 mm2, limit 68 %)
    PASS density 40.0 % in the FIFO strips and middle channel (0.340 mm2, limit 51 %)

The placed area is 1.357 times the netlist and scan flop area (680,614 um2),
against the 1.32 measured at 16 leaves. The run is compared below with the
10-leaf trial.

==========================  ===============  ================
Figure                      10 leaves        11 leaves
==========================  ===============  ================
Synthesized cells           65,503           71,424
Placed cells                98,851           108,232
Utilization                 53.2 %           57.6 %
Band density                62.9 %           68.6 %
WNS, TNS at placement (ns)  -1.08, -12.87    -3.48, -926.58
==========================  ===============  ================

3. Decision
===========

Eleven leaves is the count nearest 85,000 placed cells at which the planned
arrangement fits a 56 % outline, so ``LEAVES`` was set to 11 (commit
6556d53). The placement growth was then measured again and set to 1.36
(commit a78ac49), which brings the utilization back to the target (run
arr1).

4. Not checked
==============

No global route estimate was run at this outline. The worst slack of
-3.48 ns was not traced, and run arr1 read -0.74 ns on the same netlist at
the larger outline, so the figure varies from one placement to the next by
more than its own size.
