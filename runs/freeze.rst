.. ============================================================================
.. freeze.rst
.. Frozen outline, placement and clock tree
.. ============================================================================

==========================================
Run freeze: the outline at the RTL freeze
==========================================

1. Setup
========

The RTL was frozen at commit 0d78b2c, after the timing changes of the merge
node, the leaf and the coalescer and the opening of the clock gates during a
core reset. Commit 3aa6aa3 then gated ``rin_ready`` and ``rout_valid``
with the synchronized core reset, for the failing bench run of both resets
from a random start, which adds two gates. The outline follows from the placed standard-cell area of run
strip35, 1,007,000 um2, which ``FLOORPLAN_CELL_AREA`` now holds::

    core area = 3,889,713 um2 + 1,007,000 um2 / 0.56 = 5,687,918 um2
    core      = 2,924.68 x 1,944.80 um at (15.18, 16.32) um
    die       = 2,955.04 x 1,977.44 um = 5,843,414 um2

Run freeze placed the frozen RTL in this outline with the flow of commit
c07dda6 (arrangement 2, FIFO strips at 12 %) and built the clock tree, on 8
threads, in layout variant ``base``.

2. Macro rows and gaps
======================

Review finding R10 asks for a trial placement at the computed outline. The
rows of four banks, three 10 um channels and the 80 um pixel gap take
2,842.4 um of the 2,924.68 um core, leaving 92.3 um of row end at the west
edge. The macro placement log shows both rows and the FIFO block in place::

    u_row_banks/g_bank\[0\].u_sram/u_macro  R0  107.460 1543.860  790.560 1960.400
    u_row_banks/g_bank\[3\].u_sram/u_macro  R0 2256.760 1543.860 2939.860 1960.400
    u_row_banks/g_bank\[8\].u_sram/u_macro  MY  693.900 1026.360 1377.000 1442.900
    row end 92.28 um

The layout check passes every item::

    placed cell area 998533 um2, core 5687918 um2, macros 3889713 um2
    PASS utilization 55.5 % (target 56 %)
    PASS density 73.4 % in the band west of the FIFO block (1.241 mm2, limit 74 %)
    PASS density 18.2 % in the FIFO strips and middle channel (0.387 mm2, limit 25 %)
    PASS density 10.2 % in the pixel gaps and row ends (0.170 mm2, limit 12 %)
    PASS 16 scan chains, 10105 flops, lengths 94 667 667 ... 668
    LAYOUT CHECK PASS

3. Timing
=========

At placement, with ideal clocks at ss_100C_1v60, the worst setup slack is
-0.21 ns and the total -0.32 ns, on the path from a leaf's crossbar register
through the widen and clip logic into the leaf's pending count
(``g_leaf[7]``). The worst path into each group named by the plan's budgets
is listed below, from the flow's placement parasitics.

====================================  ========  =================================
Endpoint group                        Slack     Start
====================================  ========  =================================
Merge node level 1 queue              +0.04 ns  crossbar register of leaf 1
Merge node level 2 queue              +0.40 ns  level-1 node 4 queue entry
Merge node level 3 queue              +0.25 ns  level-2 node 0 queue entry
Merge node level 4 queue              +0.68 ns  level-2 node 2 queue entry
Crossbar register at a leaf           +2.73 ns  B3 read register
Coalescer to FIFO macro data          -0.09 ns  coalescer output slot
Row-bank read register                +1.90 ns  B2 data after the falling edge
FIFO read register                    +1.04 ns  F1 data after the falling edge
====================================  ========  =================================
 After the clock tree and its repair the flow reads +0.46 ns of setup
and +0.15 ns of hold (180 hold buffers), with placement parasitics. The
synthesized netlist has 79,405 cells and the placement 120,169.

4. Global route
===============

Global routing after the clock tree stops on overflow (GRT-0116)::

    met1   469542  253202  53.93%  10 /  0 /  6077
    met2   438932  299753  68.29%   0 / 12 / 15791
    met3   317475  245727  77.40%   8 /  0 / 13631
    met4   303255  195387  64.43%   0 /  8 / 16143
    Total 1529204  994069  65.01%  18 / 20 / 51642
    [INFO GRT-9011] Tightest area (690.0, 1035.0) (717.6, 1062.6) um: 524% of
    what detailed routing can fill; 23.0% of the die is above 100%.
    [WARNING GRT-1285] 1290 nets must cross the edge of the area from
    (696.9, 1028.1) to (2955.0, 1977.4) um, but at these settings the router
    counts 923 tracks across it

The picture ``doc/rlm_congestion.png`` (``make congestion-picture``) maps
this report. Two thirds of the overflow is in the band, which holds 73 % of its area in
cells, and the worst spot is the pinch between the element store's north-east
corner and B8's south-west corner, next to the read crossbar. The rest is on
wires that cross the FIFO macros and in the strip between B8 and the north
row. Detailed routing was not started. ``make route-gate`` passes this stop
only while ``signoff/pending`` lists it; with the row removed it fails.

5. Open points
==============

The floorplan must change before the layout can route at 56 %. The band's
density and the pinch at the crossbar are the targets of the next
arrangement. Timing at placement is within 5 % of the period, but rests on
placement parasitics and typical-only SRAM views, so it is an estimate.
