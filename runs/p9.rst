.. ============================================================================
.. p9.rst
.. Merge node shares by candidate weight, and their layout
.. ============================================================================

=========================================================
Runs p9a to p9c: merge node shares by candidate weight
=========================================================

1. Question
===========

With five segments on five banks at 11 leaves, rows whose runs are all cut
at column 0 took 681 cycles for three rows where the stated rate gives 563
(RLM engine design review, section 5, N1). The level-3 node had four leaves
in use on its left and one on its right, but shared equal starts by the
leaves built, four against four, and a candidate at column 0 passed only
when the other window was empty. The merge node was changed in six steps,
each held to the clipped frames of the top-level testbench and to the unit
testbench, and the runs below lay it out with the committed flow.

2. Merge node
=============

The steps are listed below with the synthesis figures that decided the
next one (cells, standard-cell area, and the worst slack by ideal clocks
before any repair). Latency (10 cycles) and the sustained workload (3,724
candidates per 1,000 cycles) held in every step, at 11 and at 16 leaves.

=======  ====================================================  ======  =======  ======
Commit   Node                                                  Cells   Area     Slack
                                                                       (um2)    (ns)
=======  ====================================================  ======  =======  ======
a4bbc11  Column-0 candidates pass behind every shown entry;    81,873  668,272  -1.83
         equal starts shared by the leaves in use
96f3438  The in-use counts registered at each node             81,370  673,605  -1.32
e773c45  Shares by candidate weight, reduced by their own      85,070  704,663  -2.36
         overflow
feea2d0  The leaf's weight from its registered run count       85,655  706,918  -1.92
47f4090  The next tie bit in one carry chain                   83,940  698,268  -1.78
9560f65  Weights in steps of 16 candidates (taken back)        80,963  679,309  -1.45
=======  ====================================================  ======  =======  ======

Commit ``a4bbc11`` gave the case 564 cycles at both leaf counts. Its latest
path ran from a leaf's erode flag through the in-use sums of all four levels
into the root's tie register, so ``96f3438`` registers the counts at each
node. A review of the in-use share then found that rows whose leaves give
different numbers of candidates still leave a tail (design review, section
6, W1), and ``e773c45`` weights each leaf by its row's candidates. The unit
testbench found that a share reduced by the tie bit wrapped below zero when
a row's weights were smaller than the last row's, and held the right child
first for thousands of cycles; the share is now reduced by its own overflow.
The last two commits shortened the paths that synthesis reported into the
leaf's weight register and the share.

The frames that decide between the rules are listed below at 11 leaves, in
percent of the cycles that the stated rate gives (run clipped, the limit is
115 %), with the unit testbench's 29 random leaf sets whose rows start
every candidate at column 0 and give 100 to 300 candidates a leaf. The unit
column was taken on the node of commit ``e773c45`` with the testbench
driving each leaf's weight as 1 (leaves built), as 1 where the leaf has
candidates (leaves in use), or as its candidate count.

=====================================  ==============  ==============  ===============
Rule                                   clipped_five    clipped_uneven  Random sets
                                                                       under the rate
=====================================  ==============  ==============  ===============
Leaves built (commit ``fcdd381``)      123.9 %         130.1 %         24 of 29
Leaves in use (commit ``96f3438``)     107.3 %         115.0 %         21 of 29
Candidate weights (commit ``47f4090``) 107.3 %         111.2 %         0 of 29
=====================================  ==============  ==============  ===============

The unit testbench did not build on commit ``47f4090`` (a width warning in
the new compare, mended in commit ``5839b15``, which gives the same
netlist). On commit ``5839b15`` it passes 53 of 53 cases at 11 and at 16
leaves, none of the 29 random sets under the rate.

3. Run p9a
==========

Run p9a laid out commit ``47f4090`` with the committed flow of commit
``1b59fd2``. It routed with no violation and the flow's final report gives
-1.801 ns (TNS -80.4 ns, hold +0.137 ns, overflow 5,073 tracks). The
weighted node placed 44,000 um2 more than run p8i, so the layout check fails
on the utilization (57.4 %) and on the field density (77.4 % against the
plan's 76 %). Sign-off of the slack and electrical checks gave::

    fail setup/func/ss_100C_1v60: -1.9553 ns, u_core_reset/stage2$_DFF_PN0_/Q to
      u_merge_tree/g_level[2].g_node[2].g_merge.u_node/g_queue[0].u_queue_gate/u_gate/GATE;
      183 of 21943 endpoints miss, by 56.59 ns in all
    fail recovery/func/ss_100C_1v60: -0.24598 ns, u_core_reset/stage2$_DFF_PN0_/Q to
      u_output_buffer/read_addr[35]$_DFFE_PN0P_/RESET_B; 9 of 2233 endpoints miss
    fail output_setup/func/ss_100C_1v60: -0.55798 ns, u_core_reset/stage2$_DFF_PN0_/Q to rout_valid
    fail output_setup/shift/ss_100C_1v60: -0.003027 ns, rst_n to rout_valid
    fail hold/shift/ff_n40C_1v95: -0.002659 ns, ahb_wdata[14] to u_ahb_bridge/held_wdata[14]$_DFFE_PP_/D
    fail slew: 344 pins over at ss, 112 at tt, 71 at ff; capacitance: 3 pins over

The failing endpoints after the repair on the global routes are compared
with run p8i below, grouped by the units at both ends and read on the
stored global routes. The merge tree and the leaves gained, and the core
reset tree and the FIFO block lost.

==========================================  ================  ================
Start and end                               Run p8i           Run p9a
==========================================  ================  ================
Leaf to level-1 node                        95, -1.114 ns     7, -0.273 ns
Crossbar to leaf or level-1 node            131, -0.694 ns    3, -0.343 ns
Inside and between merge-tree levels        258, -0.652 ns    111, -0.574 ns
Leaf to leaf, through the crossbar grants   69, -0.690 ns     104, -1.007 ns
Core reset synchronizer to the far units    5, -1.110 ns      17, -2.422 ns
Inside the output buffer                    3, -0.139 ns      54, -2.610 ns
Row writer to the row banks                 21, -0.592 ns     4, -2.274 ns
All                                         627, -1.11 ns     312, -2.61 ns
==========================================  ================  ================

The worst paths of run p9a end in long nets. The core reset path to the
level-2 node's clock gate passes 32 buffers and 5.0 mm of wire for 2.5 mm of
distance, because the placer put that node at the south-east corner of the
field, furthest from the synchronizer at the north-west pins. The row
sequencer reaches the address of row bank B7 over 2.4 mm, and the last
stretch runs from repair buffers in the FIFO middle channel round FIFO bank
0. Inside the output buffer a path between registers 36 um apart runs
2.7 mm, through a buffer tree of the fill count that spans the middle
channel and the south strip. After routing, the worst slew and capacitance
pins lie on nets of the middle channel whose pins are at most 450 um apart
and whose wire runs 3.5 to 3.8 mm round the FIFO block: the router could
not pass the crossing of the middle channel with the 20 um channel between
the FIFO columns.

4. Run p9b
==========

Run p9b laid out commit ``9560f65``, whose weights count in steps of 16
candidates, to bring the area back under the outline. Legalization first
stopped (DPL-0033) on ``u_output_buffer/write_addr[8]``. The move of the
FIFO address registers ahead of global placement holds them FIRM, and the
move after global placement did not find this one again, because the placer
had put a ``bufbuf_16`` on its address net for a scan connection across the
die. The search back from the macro pin now passes ``bufbuf`` cells, and
every standard cell still FIRM goes to the legalizer (commit ``67c7cff``).

The placement then gave 56.8 % utilization and 76.6 % in the field. The
repair on the global routes went from -3.27 to -1.37 ns (TNS -133 ns) with
7,095 tracks of overflow. Detailed routing did not close: its calls left 3,138, 2,718, 2,345 and in
the end 2,105 violations, most of them where run p9a had detoured its
nets::

    154 at ( 2191.97 957.73 ) - ( 2202.78 964.81 ): more nets than tracks
    102 at ( 2190.32 1006.33 ) - ( 2202.78 1014.64 ): more nets than tracks

and the final report stopped on 593 faults of the layout. The weights in
steps of 16 were taken back (commit ``0499576``), so that the committed RTL
is the one that routes.

5. Run p9c
==========

Run p9c is the committed flow with the address register fix, on the RTL of
commit ``5839b15``. Synthesis gives the netlist of run p9a byte for byte,
and the placed and final DEF files equal those of run p9a, so the fix does
not touch that layout. Run p9c is the layout that the committed files make.

6. Figures
==========

The figures of the runs are listed below. Setup and TNS are read at the
stated step; the repair on the global routes is given at its start and at
its end.

=====  =======  =============  ================  ================  ========
Run    Commit   Reached        Global routes,    Global routes,    Overflow
                               start             end
=====  =======  =============  ================  ================  ========
p9a    47f4090  GDS            -3.47 / -270      -2.19 / -65       5,073
p9b    9560f65  detailed       -3.27 / -232      -1.37 / -133      7,095
                route, failed
p9c    67c7cff  GDS            -3.47 / -270      -2.19 / -65       5,073
=====  =======  =============  ================  ================  ========

The flow's final report gives -1.801 ns and TNS -80.4 ns for runs p9a and
p9c, against -1.177 ns and -152.9 ns for run p8i. Placed utilization is
57.4 % (run p8i: 54.8 %), and the densities by region are 77.4, 17.2 and
12.4 % (74, 17 and 12 %).

7. Sign-off
===========

The whole command ran on the layout of run p9c at -j 4 with nothing else
running, in 40 minutes, and gave SIGNOFF FAIL with 26 checks passed
(excerpt in ``p9c_signoff.txt``, figures in ``signoff.csv``). The clock
checks failed on the port skew, which ``signoff/pending`` did not list at
the time; a run of the clock checks alone with the row listed gives them
OPEN. Slack and electrical give the figures of run p9a.

=========================  ====================  ====================
Item                       Run p8i (whole)       Run p9c (whole)
=========================  ====================  ====================
Setup, func, ss            -1.040 ns, 364        -1.955 ns, 183
Recovery, func, ss         met                   -0.246 ns, 9
Output setup               -0.296 ns at          -0.558 ns at
                           ``rin_ready``         ``rout_valid``
Shift mode                 met                   setup +0.080 ns, -3 ps
                                                 output, -2.7 ps hold at ff
Hold, func                 +0.059 ns             +0.127 ns at ff
Port skew, ss              0.308 ns              0.619 ns
Clock slew, tt             145.6 ps              128.4 ps
Slew, ss / tt / ff         492 / 181 / 36        344 / 112 / 71
Capacitance                2 pins                3 pins
Synthesis cells            80,905                83,926
Power (estimate)           291 mW                296 mW
DRC, LVS, antennas         pass                  pass
IR drop                    0.06 %                0.06 %
=========================  ====================  ====================

The project's own checks on run p9c are recorded in the README and the
integration notes. Not run: an ECO on the routed layout for the two shift
misses of a few picoseconds, and a floorplan change for the crossing of the
FIFO middle channel with the channel between the FIFO columns, where both
the detours of run p9a and the unrouted nets of run p9b lie.
