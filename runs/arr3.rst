.. ============================================================================
.. arr3.rst
.. Third macro arrangement and held read registers, judged at global route
.. ============================================================================

=================================================
Run arr3: third macro arrangement
=================================================

1. Setup
========

The RTL at 11 leaves (commit 0d78b2c) was synthesized and placed with a
trial version of the flow scripts, not committed, as layout variant
``arr3``, on 2026-12-24, at the outline of run freeze (``FLOORPLAN_CELL_AREA`` = 1,007,000 um2, core 2,924.68 x
1,944.80 um). It was taken through the clock tree in the same variant, and
both databases were routed globally twice: with 0.2 on every layer, as the
earlier trials of arrangement 2 were compared, and with the derating of
``flow/global_route.tcl``. The reference is variant ``b12``, arrangement 2 of
commit 696d4e1 with ``FIFO_STRIP_DENSITY`` = 12. The trial adds
``MACRO_ARRANGEMENT`` = 3 to ``flow/macros.tcl`` and ``flow/pins.tcl``, a
pixel stage placement script, and a call of ``flow/read_registers.tcl`` ahead
of global placement from the scan stitch.

Two changes against arrangement 2 make the result.

* B8 (MY) stands over the element store (MX) at the west end of the band,
  directly under B0. Their port-0 edges face a strip of 225 um, and the
  strips above and below them, which hold only the port-0 cells of B0 and
  B4, are 37 and 32 um. The band from x = 790 um to the FIFO block is then
  one open field, and the pinch between the corners of the two macros is
  gone. The west ports are two met3 tracks apart, so that most face the
  wide strip.
* The read registers of all 13 banks and the two pixel stages are put
  beside their pins before the scan chains are ordered, and global placement
  holds them there. Before, global placement drew them towards the crossbar
  and the output stage and the hook moved them back afterwards, so that the
  logic around them was placed for registers that were no longer there.

2. Result
=========

The global route estimates are listed below, in tracks of overflow.

=======================================  =========  =========  =========
Figure                                   b12        arr3       arr3, tree
=======================================  =========  =========  =========
Overflow, derating 0.2                   54,607     8,524      8,757
Overflow, ``global_route.tcl``           80,826     17,473     19,609
Usage, derating 0.2                      62.4 %     51.8 %     54.0 %
Die over capacity, derating 0.2          21.8 %     7.0 %      10.3 %
Wire length (m)                          9.07       7.66       8.00
WNS, TNS (ns), slow corner               -0.23,     -0.39,     +0.56,
                                         -0.38      -0.59      0.00
Placed cells, without taps               120,263    117,172    120,482
Placed cell area (um2)                   999,336    976,455    n/a
=======================================  =========  =========  =========

The last estimate after the tree, with the flow's derating, was::

    met1            313042        186096           59.45%   11 /  0 / 8145
    met2            336691        231529           68.77%    0 /  8 / 7155
    met3            358278        230479           64.33%    3 /  0 / 2354
    met4            342606        179582           52.42%    0 /  3 / 1955
    Total          1350617        827686           61.28%   14 / 11 / 19609

After the tree the repair hook reports +0.56 ns setup and +0.15 ns hold
with the constraints read again on the tree, against +0.41 and +0.15 ns in
run arr2cts. The layout check passes every item but utilization: with less
wire, repair adds about 31,000 um2 fewer cells, and the frozen outline holds
54.3 % instead of 56 +/- 1 %. The band west of the FIFO block is at 71.5 %,
the FIFO block at 16.9 %, and the row ends and pixel gaps at 14.0 %, since
the pixel stages now sit in the gaps. Those two limits were raised to 72 and
15 %.

With derating 0.2 the remaining overflow lies in the row-end column and the
strips beside the west stack (about 2,500), in the FIFO middle channel and
its mouth (about 1,500), over the FIFO macros (1,422, read address pins on
both long edges of each FIFO bank), in the side channel between the FIFO
columns and the east die margin (about 2,000) and at the two ends of the
pixel gap (about 1,500).

3. Trials
=========

Each trial below was placed once, with the changes listed against the line
above it or against the run named. Overflow is at
derating 0.2 after placement. Two placement seeds of the same settings
differed by 3 to 10 %, so smaller steps are not taken as results.

======  ==================================================  =======  ======
Run     Change                                              Overfl.  WNS
======  ==================================================  =======  ======
b12     Arrangement 2, FIFO block at 12 %                   54,607   -0.23
e2      b12, FIFO middle channel 185 um, block at 40 %      57,824   -0.19
e1      B8 over the element store, strips of 98 um          37,880   -1.13
e3      e1, middle channel left free, strips at 12 %        68,448   -3.15
e4      e3, strips at 30 %                                  66,842   -0.96
e5      e1, pixel gap between columns 3 and 4, through      35,728   -0.37
        an 80 um gap in the FIFO block (seed 2: 36,675)
e6      e1, B8 back to back with the element store           39,683   -0.44
        (R180 over R0, 4 um apart), two strips of 142 um
e7      e5, outer strips 60 um                              27,171   -0.60
e8      e7, pixel stages at their pins                      36,014   -0.31
e9      e1, outer strips 60 um, pixel stages at their pins  28,440   -1.77
        (seed 2: 30,981)
e14     e9 without the pixel stages at their pins           31,384   -0.50
e10     e9, middle channel at 35 %                          36,571   -0.61
e11     e8, middle channel at 35 %                          41,970   -4.94
e12     e9, FIFO logic fenced into the FIFO block, no cap   57,012   -2.44
e13     e8, the same fence                                  56,606   -0.66
e17     e9, ``PLACE_DENSITY`` 0.70                          42,209   -0.36
e16     e9, outer strips 35 um                              27,569   -1.09
e18     e16, read registers held from global placement on   9,763    -0.70
        (seed 2: 8,918, -0.45 ns)
e20     b12, read registers held from global placement on   30,540   -0.36
e19     e18, middle channel 80 um at 25 %                   11,763   -1.19
e21     e18, FIFO side channel 30 um                        15,626   -0.53
e23     e18, west stack 40 um further east                  13,676   -1.17
e22     e18, west ports two tracks apart (as arr3)          8,524    -0.39
e24     e22, FIFO block at 20 %                             24,085   -0.47
e25     e22 without the pixel stages at their pins          13,429   -1.20
======  ==================================================  =======  ======

Every cell that the placer puts into the FIFO block and that is not part of
its own port logic drags wires over the FIFO macros, where met1 to met4 have
no capacity. A free or wider middle channel drew the coalescer in (e3, e4,
e10, e11), and a fence that left the output buffer alone in the block
spread it over all three channels (e12, e13). In run e16 the skid buffer
and output register sat in the outer strips, across the macros from the
read registers. Holding the read registers at their pins during global
placement pulled that logic into the middle channel. The pixel gap inside
the FIFO block (e5, e7, e8) gave the block's channels a second opening but
put the 160 pixel wires into a gap that the output buffer also needs.

4. Open points
==============

The trial scripts are now in the flow (commits 3498b8b to cec0666), with
arrangement 3 as the default. Its placed area is smaller, so the outline was
sized again for it in run arr3f (``FLOORPLAN_CELL_AREA`` = 976,000 um2): die
2,934.80 x 1,972.00 um, core 2,904.44 x 1,939.36 um at (15.18, 16.32) um.
The clock tree stage then stopped in ``flow/cts_finish.tcl`` (FLW-0930),
because the tree used clock inverters and delay cells that its leaf search
did not walk through; the search now passes them. Run arr3f, from synthesis
on 8 threads:

==========================================  ===================
Figure                                      Run arr3f
==========================================  ===================
Placed cells, without taps                  116,678
Placed cell area, utilization               973,130 um2, 55.8 %
Band, FIFO block, gaps and row ends         73.4, 17.0, 14.3 %
WNS, TNS at placement (ns)                  -0.18, -5.63
Setup, hold after the tree (ns)             +0.68, +0.15
Overflow after the tree (tracks)            16,242
Wire length after the tree (m)              8.35
==========================================  ===================

The smaller core makes the band denser than in run arr3, and the overflow
after the tree is 16,242 tracks, against 8,757 at the larger outline and
51,642 in run freeze. The tightest spot is the side channel between the
FIFO columns (306 %).

No run has reached detailed routing, so whether the router absorbs the
remaining 8,500 to 19,600 tracks is not known. Utilization misses the
layout check's 55 % floor at the frozen outline. Setup at placement has
varied from -0.39 to -1.77 ns between trials, on a leaf's own logic, the row
writer's path to B4 or B7, or the core reset, so -0.5 ns is met only by some
seeds. The flow's final clock tree report still shows -2.7 ns hold at the
input ports, as in run arr2cts, because it reads the constraints without the
tree's arrival. The next trials would move the FIFO read-address registers
towards the pins on both long edges of each FIFO bank, and spread the west
ports over the row-end column.
