.. ============================================================================
.. leaves16.rst
.. Trial placement at 16 leaves with global route estimate
.. ============================================================================

========================
Run leaves16: 16 leaves
========================

1. Setup
========

The RTL of commit 7d52bf8, at the planned 16 leaves, was synthesized and
placed as layout variant ``base``, on 2026-12-23. This run also measured the
placement growth of 1.32 with every unit in place, and its placement was
routed globally with the layer derating of ``flow/global_route.tcl``
(0.45, 0.35, 0.10 and 0.10 on met1 to met4).

2. Result
=========

Synthesis gave 100,263 cells and 868,370 um2, and placement 148,421 cells.
The layout check passed at 55.9 % utilization, with 67.0, 47.2 and 9.9 % in
the band, the FIFO strips and the row ends. The global route estimate did
not close::

    met1            382461        271717           71.04%   15 /  0 / 33097
    met2            416574        314050           75.39%    0 / 15 / 15902
    met3            441919        317209           71.78%    9 /  0 / 8898
    met4            422676        212457           50.26%    0 /  7 / 4539
    Total          1663630       1115433           67.05%   24 / 22 / 62436

The router found 17.4 % of the die over capacity, and the tightest gcell, at
(703.8, 1090.2) um, asked for five times what detailed routing can fill.
The overflow lies at the port-0 controls of B8, whose west edge faced the
control strip, in the pixel-gap column beside the west edge of the FIFO
block, and in the strip between B8 and the north row. The run is compared
below with the 11-leaf trial that replaced it.

==========================  ===============  ================
Figure                      16 leaves        11 leaves
==========================  ===============  ================
Synthesized cells           100,263          71,424
Placed cells                148,421          108,232
Core (um)                   3035 x 2021      2873 x 1912
Utilization                 55.9 %           57.6 %
WNS, TNS at placement (ns)  -1.67, -105.61   -3.48, -926.58
Overflow (tracks)           62,436           not run
==========================  ===============  ================

3. Decision
===========

At 16 leaves the placed design is 75 % larger than the planned 85,000 cells,
so the count was lowered (runs leaves8 to leaves12). Its overflow map showed
the hot spots that the second macro arrangement addresses (run arr2).

4. Not checked
==============

The 16-leaf layout was not taken further than the global route estimate.
