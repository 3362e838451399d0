.. ============================================================================
.. strips.rst
.. Read registers, FIFO strip density and a fence, judged at global route
.. ============================================================================

=================================================
Runs rr to fz12e: what the FIFO strips may hold
=================================================

1. Setup
========

These runs place the RTL with the merge-node, leaf and coalescer timing
changes (commits 2aa70a3 to 0d78b2c) in arrangement 2 and judge each
placement by setup slack and by a global-route estimate. Every estimate in
this record uses the platform's layer derating of 0.2 on met1 to met4, which
``flow/global_route.tcl`` now sets. Runs rr to strip35 have the outline sized
by the growth factor (core 5.647 mm2), runs fz12 to fz12e the frozen outline
(core 5.688 mm2, ``freeze.rst``).

2. Read registers beside the macros (run rr)
=============================================

Run rr (commit 90b1e93) moves each row bank's read registers, their enable
muxes and the buffers on the macro data nets under the ``dout0`` pins after
global placement. The worst read path of B7 went from -1.49 ns to met, and no
read register path fails at placement since. The same move for the output
FIFO's read registers (run fz12r, commit 696d4e1) drew 2,500 more tracks of
overflow over the FIFO macros than run fz12 and was taken out again.

3. Where the overflow was
=========================

Run rr overflowed by 82,329 tracks, 25,000 of them on horizontal edges in the
strips above and below the FIFO block. The router's own diagnosis names the
cause::

    [WARNING GRT-1285] 652 nets must cross the edge of the area from
    (1518.0, 1414.5) to (2908.6, 1958.4) um, but at these settings the router
    counts 444 tracks across it

Each strip is a room between a macro row and the FIFO block whose only wide
opening is its 108 um west end. The banks B2 and B3 with their write bus and
read data, and the FIFO write ports, need about 250 nets through it. The rest
came from cells that the placer put into the strips (the level-1 nodes N3 and
N4 of the merge tree, 6,500 cells each, stretched 500 um along them) and from
their wires back to the band.

4. Strip density and fence
==========================

The strips carry a partial blockage of ``FIFO_STRIP_DENSITY`` percent. A
fence that kept the strips for the top two tree levels, the coalescer and the
output buffer (run fence1, not committed) split level 3 between the north and
south strips and was far worse. The runs are compared below.

========  ==============  ========  =======  ==========  ==========  ==========
Run       Strips          WNS (ns)  TNS      Overflow    Band        Cells
========  ==============  ========  =======  ==========  ==========  ==========
rr        50 %            -1.00     -26.79   82,329      67.8 %      119,675
fence1    fence           -8.17     -2,754   222,506 *   63.5 %      121,933
strip25   25 %            -0.39     -14.95   54,042      71.8 %      120,205
strip35   35 %            -0.40     -19.41   52,794      70.5 %      121,305
fz20      20 %            -0.67     -1.51    65,302      71.7 %      121,721
fz12      12 %            -0.21     -0.32    46,431      73.4 %      120,169
fz12r     12 %, FIFO regs -0.23     -0.38    54,607      73.4 %      120,263
fz12e     12 %, ends 25 % -0.60     -2.13    51,413      72.3 %      120,380
========  ==============  ========  =======  ==========  ==========  ==========

\* with the flow's earlier derating of 0.45, 0.35, 0.1 and 0.1.

Nearly empty strips give the least overflow and the best slack, since no tree
node is then stretched along them, so ``FIFO_STRIP_DENSITY`` is 12 and the
layout check holds the band at 74 % and the strips at 25 %. The strips' share
went back to the band, which is now at 73 % and overflows instead: in run
fz12, 13,500 tracks on vertical and 6,500 on horizontal edges of the band,
worst at the pinch between the element store's north-east corner and B8's
south-west corner, where the read crossbar sits, and 6,000 on wires that cross
the FIFO macros.

5. Open points
==============

No run reaches a global route without overflow, so detailed routing has not
started. At 56 % utilization the band must hold 73 % while the strips can take
little, and 73 % is beyond what met1 to met4 route in this kit. The next step
is an arrangement with more openings between the band and the space east of
the pixel gap, judged the same way. The fence of run fence1 and the settings
of runs fz20, fz12r and fz12e were not kept.
