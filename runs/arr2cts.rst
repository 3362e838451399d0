.. ============================================================================
.. arr2cts.rst
.. Second macro arrangement through the clock tree and global route
.. ============================================================================

==============================================
Run arr2cts: clock tree of arrangement 2
==============================================

1. Setup
========

The placement of run arr2 was taken through the clock tree and a global
route estimate with the flow of commit f4d4f94, on 2026-12-24, in layout
variant ``arr2``. The placed database was the same as in run arr2, to the
last bit. The tree is built as follows.

* The 18 clock pins of the 14 macros are taken off the core clock before the
  tree is built, so that the tree builder does not give them a tree of their
  own.
* Once the register tree is built, each macro clock pin joins the leaf whose
  buffer is nearest to it. Every leaf has the arrival of the register tree,
  so the macro is clocked with its read register.
* Clock gates stay in the tree, and the builder balances the branches below
  them with the rest.
* The constraints are read again with the tree in place, so that the port
  budgets count from the tree's mean arrival, and timing is repaired at both
  corners, with 0.15 ns of hold margin at the fast corner.

2. Result
=========

The core clock has 9,731 sinks, 2,129 tree buffers and 14 to 17 levels, and
its registers receive the rising edge 3.2 to 3.5 ns after the clock port at
the slow corner. The arrival at each macro clock pin and at its read
register is listed below, from the flow log, with the slack of the read path
(macro data after the falling edge into the read register).

============================  ======  ===============  ===============  ========
Macro                         Pin     Macro (ns)       Register (ns)    Slack
============================  ======  ===============  ===============  ========
B0                            clk0    3.298            3.306            1.861
B1                            clk0    3.303            3.269            1.729
B2                            clk0    3.339            3.269            0.914
B3                            clk0    3.383            3.269            0.529
B4                            clk0    3.408            3.266            1.409
B5                            clk0    3.367            3.271            1.231
B6                            clk0    3.286            3.272            0.923
B7                            clk0    3.372            3.268            0.627
B8                            clk0    3.272            3.319            1.707
Element store                 clk0    3.308            3.286            2.152
F0                            clk1    3.362            3.233            1.495
F1                            clk1    3.347            3.269            1.011
F2                            clk1    3.363            3.270            1.746
F3                            clk1    3.347            3.295            1.752
============================  ======  ===============  ===============  ========

Every macro is clocked between 0.05 ns before and 0.14 ns after its read
register. The 6,386 registers behind clock gates receive the edge at 3.21
to 3.47 ns and the 3,231 free ones outside the AHB bridge at 3.22 to
3.41 ns, so the gated branches are balanced with the rest. The tree's own skew report gives 1.61 ns, but
between a register and the clock pin of a clock gate, which sits above its
branch by design.

Repair after the tree took the worst setup slack from -3.25 ns to +0.41 ns
and the hold slack to +0.15 ns, with no failing endpoint at either corner.
It removed 13,781 buffers, inserted 12,655, resized 55,061 cells and added
309 hold buffers. The layout check passed::

    placed cell area 933806 um2, core 5542761 um2, macros 3889713 um2
    PASS utilization 56.5 % (target 56 %)
    PASS density 67.8 % in the band west of the FIFO block (1.158 mm2, limit 68 %)
    PASS density 38.3 % in the FIFO strips and middle channel (0.359 mm2, limit 51 %)
    PASS density 8.0 % in the pixel gaps and row ends (0.136 mm2, limit 12 %)

The global route estimate after the tree overflows more than at placement::

    met1            290381        226477           77.99%   13 /  0 / 44687
    met2            309850        249426           80.50%    0 / 14 / 17045
    met3            331446        243482           73.46%    8 /  0 / 10152
    met4            313221        181940           58.09%    0 /  5 / 8154
    Total          1244898        901325           72.40%   21 / 19 / 80038
    [INFO GRT-0018] Total wirelength: 8552353 um

The figures before and after the tree are compared below.

=============================  ==============  ==============
Figure                         Placement       Clock tree
=============================  ==============  ==============
WNS, TNS (ns)                  -2.96, -602.64  +0.41, 0.00
Hold WNS (ns)                  n/a             +0.15
Placed cells                   106,773         108,902
Utilization                    55.3 %          56.5 %
Band density                   66.5 %          67.8 %
Overflow (tracks)              72,303          80,038
Die over capacity              15.6 %          20.1 %
Wire length (m)                8.08            8.55
=============================  ==============  ==============

The clock tree stage took 1.7 minutes, of which repair took 53 s, and the
global route estimate 40 s, on 4 threads.

3. Open points
==============

The tree, repair and hold buffers put another 4.5 % of the die over
capacity, and the tightest gcell is still in the side channel of the FIFO
block, at three times what detailed routing can fill. The band is at
67.8 %, at its limit. The flow's own global route stage, with its repair on
global-route parasitics, was not run, because the estimate shows that it
cannot close, and timing here rests on placement parasitics.

The read registers of B2, B3, B6 and B7 were placed next to the crossbar,
1.2 to 2.0 mm from their macros, and not beside them as the plan asks. Their
half-period paths still meet by 0.53 to 0.92 ns on placement parasitics,
but the macro data of those banks crosses the FIFO strips unregistered. The
flow does not yet hold a read register beside its macro.
