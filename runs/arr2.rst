.. ============================================================================
.. arr2.rst
.. Second macro arrangement at 11 leaves, judged at global route
.. ============================================================================

=====================================
Run arr2: second macro arrangement
=====================================

1. Setup
========

The netlist of run arr1 was placed with the flow of commit 699d31b as layout
variant ``arr2``, on 2026-12-24, and routed globally with the same layer
derating. That commit holds three changes against run arr1, each aimed at a
cause that run arr1 found.

* B8 is turned to MY, so that its port-0 controls face east, towards the
  crossbar, and not into the control strip. Port 0 data stays on the south
  edge.
* B8 is centred between the element store and the pixel gap, at x = 647.4 um,
  which opens the passage between the corners of the two macros from 87 um
  to 137 um and leaves 107 um between B8 and the pixel gap.
* The west ports are centred on the longest stretch of the west edge that no
  macro faces, here the 598 um above the element store, where the control
  strip sits. Every pin shape now lies inside the die.

Both arrangements stay in the flow, selected by ``MACRO_ARRANGEMENT`` in
``flow/config.mk``, and arrangement 2 is the default. Arrangement 1 was
placed again with this flow as variant ``arr1b``, and both were placed with a
second placement seed (``PLACE_SEED=2``) as ``arr1s2`` and ``arr2s2``,
because a change of half a micron in the pins moved the overflow of
arrangement 1 by a third.

2. Result
=========

The layout check passed, with 106,773 placed cells at 55.3 % utilization and
66.5, 37.4 and 7.2 % in the band, the FIFO strips and the row ends. The
global route estimate still overflows, but less::

    met1            290648        214654           73.85%   14 /  0 / 40820
    met2            309850        240885           77.74%    0 / 16 / 16031
    met3            331446        233406           70.42%    8 /  0 / 8286
    met4            313221        162237           51.80%    0 /  6 / 7166
    Total          1245165        851182           68.36%   22 / 22 / 72303
    [INFO GRT-0018] Total wirelength: 8076591 um

The router found 15.6 % of the die over capacity, and the tightest gcell, at
(2208.0, 1366.2) um in the side channel of the FIFO block, asked for three
times what detailed routing can fill.

The figures of both arrangements are listed below. Runs arr1b, arr2, arr1s2
and arr2s2 share one flow and differ only in the arrangement and the seed.

========================  =========  =========  =========  =========  =========
Figure                    arr1       arr1b      arr1s2     arr2       arr2s2
========================  =========  =========  =========  =========  =========
Overflow met1 (tracks)    50,516     60,822     49,194     40,820     37,451
Overflow met2             19,499     27,099     14,692     16,031     15,603
Overflow met3             16,106     22,752     16,499     8,286      7,459
Overflow met4             8,680      14,354     5,513      7,166      6,942
Overflow total            94,801     125,027    85,898     72,303     67,455
Die over capacity         20.1 %     27.1 %     16.8 %     15.6 %     15.8 %
Tightest gcell            1760 %     2000 %     1458 %     302 %      269 %
Wire length (m)           8.79       9.08       8.51       8.08       8.07
WNS at placement (ns)     -0.74      -1.75      -0.38      -2.96      -2.89
TNS at placement (ns)     -7.87      -34.36     -2.64      -602.64    -874.11
Placed cells              109,713    111,957    107,824    106,773    106,688
Utilization               56.5 %     57.4 %     55.6 %     55.3 %     55.4 %
Band density              67.5 %     69.0 %     65.5 %     66.5 %     67.1 %
FIFO region density       39.5 %     38.7 %     41.6 %     37.4 %     35.7 %
Row end and gap density   8.2 %      8.0 %      7.7 %      7.2 %      7.3 %
Placement and estimate    3.4        4.0        3.1        4.6        4.1
========================  =========  =========  =========  =========  =========

The overflow of the listed gcells is summed below by place, for run arr1 and
run arr2 (horizontal and vertical).

=================================================  ==============  ==============
Place                                              arr1            arr2
=================================================  ==============  ==============
Corner of the element store and B8                 7,191 / 4,884   3,521 / 3,061
FIFO strips and middle channel                     37,862 / 1,031  30,021 / 433
FIFO block (side channel, east edge, over macros)  1,480 / 8,252   172 / 9,137
Strip between B8 and the north row                 6,618 / 102     9,470 / 154
Between B8 and the pixel gap                       76 / 397        56 / 2,404
Pixel column and row gaps                          2,843 / 4,922   2,256 / 5,454
=================================================  ==============  ==============

3. Judgement
============

Arrangement 2 is kept as the default. On one flow and at each of two seeds
it has less overflow than arrangement 1 (42 and 21 % less), mostly on the
horizontal layers met1 and met3, with the tightest gcell near 300 % instead
of 1,500 to 2,000 % and 5 to 11 % less wire. Its utilization and band density
stay within the plan at both seeds, where run arr1b did not. The corner of the element store is no
longer the worst place. The cost is setup slack at placement: both seeds of
arrangement 2 miss by 2.9 ns on one path family, from leaf 10 to the right
queue of level-2 node 2. Leaf 10 has no partner at level 1, so its widen and
clip arithmetic (about 9 ns of logic at the slow corner) feeds that queue
directly. The same path was the worst in run leaves11 under arrangement 1
(-3.48 ns), so it depends on placement more than on the arrangement, and it
is left to the RTL.

Run time gives no choice. With other jobs on the machine, the same flow took
3.1 to 4.6 minutes for placement and the estimate.

4. Trials
=========

Four other changes were placed on the way and rejected. Their figures are
listed below.

=======  ===========================================  =========  =========  ======
Run      Change against arr1                          Overflow   Over cap.  WNS
=======  ===========================================  =========  =========  ======
arr2a    As arr2, with an exclusive fence holding     190,125    37.0 %     -8.18
         the root node, coalescer, output buffer
         and the logic of B2, B3, B6 and B7 in the
         FIFO strips and middle channel
arr1r    Inclusive region holding the control strip,  674,626    74.6 %     -19.36
         crossbar, leaves and tree levels 1 and 2
         in the band
arr2b    B8 low beside the element store (R180),      95,566     21.5 %     -2.13
         both with port 0 up
arr2d    As arr2, with the port-0 edge of B8 on the   81,671     17.7 %     -0.95
         middle line of the band
=======  ===========================================  =========  =========  ======

The fence of run arr2a has three boxes, one for each strip and the middle
channel, and the placer put the root node in the lower strip and the
coalescer in the upper one, so their wires crossed the FIFO block. The
placer takes every region as a fence for the cells outside it too: in run
arr1r the 176,186 um2 of cells outside the region, repair buffers included,
were packed into the FIFO strips and row ends at 75 %, and legalization moved
cells by up to 2.5 mm. Regions were therefore dropped. In run arr2b the two
macros formed one wall from x = 61 to 1,234 um, and the strip below it became
a dead end. In run arr2d the south-west corner of B8 came down beside the
element store again, and the tightest gcell returned to its corner.

5. Open points
==============

The FIFO block still holds over half of the listed overflow. The placer
fills the strips with a level-1 node and the coalescer, spread thinly along
strips of 101 um, and the output buffer's nets between the strips and the
middle channel cross the FIFO block or crowd its 10 um side channel, where
the tightest gcell now lies. No layer derating other than that of
``flow/global_route.tcl`` was tried, and no layout has reached detailed
routing, so how much of the 15.6 % that is over capacity the detailed router
can absorb is not known. Run arr2cts takes this placement through the clock
tree.
