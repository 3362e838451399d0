.. ============================================================================
.. leaves12.rst
.. Trial placement at 12 leaves
.. ============================================================================

========================
Run leaves12: 12 leaves
========================

1. Setup
========

The RTL of commit 7d52bf8 was exported with ``LEAVES`` set to 12,
synthesized and placed with the flow of the same commit as layout variant
``leaves12``. The run stopped after detailed placement, on 2026-12-24.

2. Result
=========

Synthesis gave 76,432 cells and 668,461 um2. The outline followed the cell
area, with the core at 2898.00 x 1939.36 um and a row end of 65.6 um, and the
layout check passed::

    placed cell area 982310 um2, core 5620265 um2, macros 3889713 um2
    PASS utilization 56.8 % (target 56 %)
    PASS density 67.3 % in the band west of the FIFO block (1.201 mm2, limit 68 %)
    PASS density 42.7 % in the FIFO strips and middle channel (0.378 mm2, limit 51 %)

The run is compared below with the 11-leaf trial.

==========================  ================  ===============
Figure                      11 leaves         12 leaves
==========================  ================  ===============
Synthesized cells           71,424            76,432
Placed cells                108,232           114,746
Utilization                 57.6 %            56.8 %
Band density                68.6 %            67.3 %
WNS, TNS at placement (ns)  -3.48, -926.58    -1.92, -47.10
==========================  ================  ===============

3. Decision
===========

Twelve leaves fits the planned arrangement as well, with 6,500 more placed
cells than 11 leaves and so further from 85,000. It was not taken.

4. Not checked
==============

No global route estimate was run.
