.. ============================================================================
.. p8.rst
.. Merge rate of clipped rows, and the core reset tree
.. ============================================================================

=================================================================
Runs p8a to p8i: merge rate of clipped rows, the core reset tree
=================================================================

1. Question
===========

A row whose widened runs are all cut at column 0 merged at one candidate
per cycle, because a right candidate waited for a left one with a strictly
later start and every node passed its children's rows one after the other.
The merge node was changed in five steps, each held to the clipped frames
of the top-level testbench and to the sustained workload (commits
``a498fa6`` to ``9b45440``). The runs below lay the changed RTL out with
the committed flow, find why its setup fell from -0.52 ns (run p7g) to
-1.76 ns, and mend the core reset tree that the new placements exposed.

2. Merge node
=============

The rates of the clipped frames (dilation, erosion and a frame with a sixth
of its runs cut, each against the cycles that the stated rate gives) and of
the unit testbench's rows that open with 100 candidates at column 0 are
listed below for each step. Latency (10 cycles), the sustained workload
(3,724 per 1,000 cycles) and the 4:1 split (3,778, 3,777 in the last two
steps) held in every step.

=======  ===============================================  =========  =========
Commit   Node                                             11 leaves  16 leaves
=======  ===============================================  =========  =========
29f4280  Equal starts strictly left first                 382 %      373 %
a498fa6  Equal start of the last entry as evidence,       117 %      105 %
         column 0 needs none, ties alternate
600550b  Ties shared by the leaf count of each child      111 %      105 %
52ee02f  The share counts only cycles that write the      107 %      105 %
         parent (zero_starts 3,854 to 3,991)
1b4f20f  Tie order folded into the start compare,         108 %      105 %
         equal-start evidence dropped
9b45440  Tie order held in a register                     108 %      105 %
=======  ===============================================  =========  =========

3. Layout of the changed node
=============================

Run p8a laid out commit ``52ee02f`` with the committed flow and ended at
-1.76 ns (TNS -822 ns). Of the 1,980 failing endpoints at the kit's
extraction, 1,548 were in the merge nodes; the worst ran 9.3 ns from a
window entry through the compares and picks to a queue's fill level::

    u_node/g_queue[1].entry[15]/Q        sdfxtp_4   fanout 8    at  5.4
    ... start compare, 9 levels ...                              at  8.0
    ... picks, pops, rebuffer 13 and 12 ...                      at 11.7
    u_node/g_queue[1].filled[5]/D                               at 14.72
    slack -1.579

In the node of commit ``52ee02f`` each window register's start column
drives 16 equality compares of the equal-start evidence beside its 16
start compares, and the tie order enters after each start compare through
one more gate. Commit ``1b4f20f`` took the equality compares out and made
the tie order the lowest bit of the start compare. Timed with the netlists'
cells alone, without wires, the merge node paths of commits ``29f4280`` and
``1b4f20f`` kept 2.05 and 2.11 ns of slack, so the logic of the new node is
no deeper. Run p8c, the layout of commit ``1b4f20f``, still began the
repair on the global routes at -1.95 ns with 711 endpoints and had it taken
back. The tie order was formed from an accumulator through an adder and
entered each compare at the far end of its carry chain, so commit
``9b45440`` holds it in a register of its own.

Run p8b repeated the committed layout of commit ``29f4280`` through global
routing as the reference. It began the repair on the global routes at
-2.149 ns with 296 endpoints and ended at -0.286 ns, as run p7g did, with
the same overflow of 8,927 tracks.

4. Core reset tree
==================

Run p8d (commit ``9b45440``) placed at -0.05 ns and met setup after the
clock tree, but began the repair on the global routes at -5.91 ns, whose
result was taken back (-8.50 ns timed in full). The worst path ran from
the core reset synchronizer at the west edge to a queue's clock gate::

    u_core_reset/stage2/Q                               at  4.52
    u_core_reset/_02_ (mux2_4), 13 repair buffers       at  9.14
    u_core_reset/wire77606 (clkbuf_16)  1.083 pF  1.57 ns slew   at 10.21
    core_reset_tree_3_6 ... core_reset_tree_0_245       at 16.98
    slack -5.02 (clock gate), -4.05 (recovery)

The reset tree ended on eight buffers across the die, all on the root net
from the west edge, a net of 2.1 by 0.6 mm that repair buffered into a
chain with a 1.1 pF detour round the FIFO banks. The tree now goes on to a
single buffer (``CORE_RESET_TOP_LOADS`` = 1), two levels more, so that the
root net is one connection that repair buffers along one path. Run p8e
tried that: the repair on the global routes began at -2.31 ns and ended at
-0.94 ns, but ``rout_valid`` (-0.94 ns) and ``rin_ready`` (-0.68 ns), whose
port gates were sinks of the tree, now passed all six levels. In run p8f
the gates that drive a port stay on the root net.

Runs p8e and p8f ran on 7 threads. Run p8g repeated run p8f on 8 threads and
began the repair on the global routes at the same -3.028 ns and -558.3 ns,
so the thread count does not change the layout. Their placements differ by a
few microns only, yet run p8f ended the repair at -1.27 ns, with 261
endpoints in the two level-1 nodes of leaves 0 to 3, one of them spread over
a strip 660 by 110 um along the north band edge (as in run p8e, and as the
node of leaves 4 and 5 lay in run p8b). Detailed routing of run p8g did not
close: 1,236 violations were left in the third call, 1,055 of them in a
window of 135 by 200 um at (640, 805) um that held 2,770 cells of leaves 0,
2 and 3 and of the crossbar, and the run was stopped. The port gates
therefore went back into the tree.

Run p8e was then routed to the end. Detailed routing closed with no
violation, but the flow's final report stopped on an unconnected supply: a
``read_addr`` register of the output buffer stood in the 20 um strip
between FIFO bank 3 and the east core edge, where there are no rows, so no
met1 rails, and no met4 strap runs (the straps are 54.4 um apart)::

    [WARNING PSM-0039] Unconnected instance u_output_buffer/read_addr\[30\]$_DFFE_PN0P_/VPWR
      at location (2913.370um, 634.670um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The register had been put there by the move of the FIFO address registers
(``flow/read_registers.tcl``), which sets each one just outside the macro
edge nearest to the pin that it drives, and it kept that place, with the
status FIRM, from global placement to the end. Run p8h added a hard blockage
over the strips and gave the same placement and global route as run p8e to
the last figure, since no cell is placed there but by that move, and was
stopped. The move now takes the nearest edge that has rows beyond it (run
p8i).

5. Result
=========

Run p8i is the layout of commit ``1b59fd2``, the committed flow. The repair
on the global routes began at -1.86 ns with 601 endpoints (the worst at
``rin_ready``) and ended at -0.70 ns with 454, detailed routing closed with
no violation, and the repair on the routed layout kept its first round. The
flow's final report gives -1.18 ns and TNS -152.9 ns. Sign-off with
``--only`` on the slack and electrical checks compared it with run p8d, the
layout of the former flow with the same RTL, repeated from a clean copy of
commit ``9b45440`` on 7 threads with the same figures to the last digit:

==============================  ==============  ==============
Sign-off item                   Run p8d         Run p8i
==============================  ==============  ==============
Setup, func, ss                 -2.653 ns, 128  -1.040 ns, 364
Recovery, func, ss              -1.482 ns, 9    met
Setup and recovery, shift       -0.949 and      met
                                -0.698 ns
Output setup                    -0.730 ns at    -0.296 ns at
                                ``rin_ready``   ``rin_ready``
Capacitance                     met             2 pins
Slew, ss / tt / ff              217 / 56 / 16   492 / 181 / 36
==============================  ==============  ==============

Run p8i is kept. Its worst setup paths end in the level-1 nodes of leaves 0
to 3, one of which the placer spread over 630 by 115 um along the north
band edge, and its placed utilization is 54.8 %, against 55.3 % in runs
p6o to p7g and 55.0 % in run p8d, since the merge node of commit
``9b45440`` places about 6,000 um2 less. The layout check now passes the
utilization only while ``signoff/pending`` lists it.

6. Sign-off
===========

The whole command ran on the layout of run p8i at -j 4 with nothing else
running, in 46 minutes, and gave SIGNOFF OPEN: 27 checks passed, and slack
and electrical are open on the misses that ``signoff/pending`` lists
(excerpt in ``p8i_signoff.txt``, figures in ``signoff.csv``). One 20.3 GB
reader was stopped by the kernel 11 minutes in, and the RTL check still
passed 6 of 6. Port skew (0.308 ns) and clock slew (145.6 ps at tt), open
since run p4i, pass; their rows and the row that held the whole run open
for memory are gone from the list.

=========================  ====================  ====================
Item                       Run p7g (--only)      Run p8i (whole)
=========================  ====================  ====================
Setup, func, ss            -0.298 ns, 68         -1.040 ns, 364
Output setup               met                   -0.296 ns at
                                                 ``rin_ready``
Hold                       +0.091 ns             +0.059 ns
Port skew, ss              0.699 ns              0.308 ns
Clock slew, tt             182.5 ps              145.6 ps
Slew, ss / tt / ff         400 / 97 / 36         492 / 181 / 36
Capacitance                met                   2 pins
DRC, LVS, antennas         pass                  pass
IR drop                    0.06 %                0.06 %
=========================  ====================  ====================

7. Figures
==========

The figures of the runs are listed below. Setup and TNS are read at the
stated step; the repair on the global routes is given at its start and at
its end.

=====  =======  ==============  ================  ================  ========
Run    Commit   Reached         Global routes,    Global routes,    Overflow
                                start             end
=====  =======  ==============  ================  ================  ========
p8a    52ee02f  GDS             -2.64 / -489      -1.71 / -346      9,917
p8b    29f4280  global route    -2.15 / -75       -0.29 / -8        8,927
p8c    1b4f20f  detailed        -1.95 / -193      taken back        12,683
                route, stopped
p8d    9b45440  GDS             -5.91 / -348      taken back        5,287
p8e    none     GDS, final      -2.31 / -143      -0.94 / -21       8,467
                report failed
p8f    none     global route    -3.03 / -558      -1.27 / -183      4,091
p8g    none     detailed        -3.03 / -558      -1.27 / -183      4,091
                route, stopped
p8h    none     global route,   -2.31 / -143      -0.94 / -21       8,467
                stopped
p8i    1b59fd2  GDS             -1.86 / -173      -0.70 / -92       5,249
=====  =======  ==============  ================  ================  ========

Runs p8a, p8d and p8i ended at -1.76, -2.41 and -1.18 ns in the flow's
final report (TNS -822, -78 and -153 ns). Runs p8e to p8h ran changes of
the working tree before they were committed; run p8e was routed to the end
and stopped in the final report on the unconnected supply.
