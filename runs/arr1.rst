.. ============================================================================
.. arr1.rst
.. First macro arrangement at 11 leaves, judged at global route
.. ============================================================================

=====================================
Run arr1: first macro arrangement
=====================================

1. Setup
========

The committed RTL at 11 leaves was exported, synthesized (71,424 cells,
619,449 um2) and placed with the flow of commit a78ac49 as layout variant
``arr1``, on 2026-12-24. That flow has the placement growth of 1.36 measured
in run leaves11 and the first macro arrangement (``MACRO_ARRANGEMENT = 1``).
The element store sits low at the west end of the band, and B8 high, one
10 um side channel east of it, in orientation R0, so that its port-0
controls face west. The placement was routed globally with the layer
derating of ``flow/global_route.tcl``.

2. Result
=========

The layout check passed, with 109,713 placed cells at 56.5 % utilization and
67.5, 39.5 and 8.2 % in the band, the FIFO strips and the row ends. The
worst setup slack after placement was -0.74 ns (TNS -7.87 ns). The global
route estimate did not close::

    met1            290428        236143           81.31%   18 /  0 / 50516
    met2            309911        259308           83.67%    0 / 19 / 19499
    met3            331161        253390           76.52%   14 /  0 / 16106
    met4            313099        181724           58.04%    0 / 10 / 8680
    Total          1244599        930565           74.77%   32 / 29 / 94801
    [INFO GRT-0018] Total wirelength: 8788784 um

The router found 20.1 % of the die over capacity, and the tightest gcell, at
(510.6, 897.0) um, asked for 17.6 times what detailed routing can fill.

Placement and the estimate took 3.4 minutes on 4 threads, of which global
routing took 42 s.

3. Cause
========

Met1 carries over half of the overflow. The congestion report lists the
10,000 most crowded gcells in each direction, and these overflow 2.6 times
as much across horizontal edges (met1 and met3) as across vertical ones.
Their overflow is summed below by place.

=================================================  =============  ===========
Place                                              Horizontal     Vertical
=================================================  =============  ===========
Corner of the element store and B8                 7,191          4,884
FIFO strips and middle channel                     37,862         1,031
FIFO block (side channel, east edge, over macros)  1,480          8,252
Strip between B8 and the north row                 6,618          102
Pixel column and row gaps                          2,843          4,922
Rest of the band and rows                          5,933          4,496
=================================================  =============  ===========

The tightest gcell lies at the north-east corner of the element store. The
corner of the store and the south-west corner of B8 leave a passage of 87 um
between the control strip and the rest of the band, and the port-0 controls
of B8 face west into it. The nets through it are mostly the select and
address nets of the read crossbar and their repair buffers. The crossbar,
which drives those controls, was placed around (524, 1146) um, in the pinch,
and not near the centroid of the banks' port-0 pins (about x = 1,370 um).
The west ports, centred on the core, also face the element store, so the
run input ports lie beside it in the 46 um row end and not beside the
control strip.

In the FIFO strips the crowded nets are mostly internal to two level-1 merge
nodes that the placer put there, spread along each strip (node 0 centred at
x = 2,107 um with a spread of 495 um, node 4 at x = 1,829 um with 650 um),
while their leaves sit at the west end of the band. The vertical overflow in
the FIFO side channel comes from output buffer nets between the strips and
the middle channel, and from the read address of F0 and the write controls
of F1, which share that 10 um channel.

4. Fix
======

The second arrangement turns B8 and moves it off the element store (run
arr2). The FIFO strips were not relieved: two ways of keeping the tree out
of them failed, as run arr2 records.

5. Not checked
==============

The run used the pin shapes of its commit, which lay half outside the die
(GRT-0036 on every port). Run arr1b repeats it with the pins inside.
