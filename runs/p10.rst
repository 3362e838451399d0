.. ============================================================================
.. p10.rst
.. Timing and area of the weighted merge node brought back
.. ============================================================================

=============================================================
Runs p10a to p10m: timing and area of the weighted merge node
=============================================================

1. Question
===========

The merge node that shares equal starts by candidate weight (runs p9a to
p9c) left the routed block worse than run p7g, the last layout before the
node changed. Sign-off of run p9c gave setup -1.955 ns on 183 endpoints,
missed recovery, the ``rout_valid`` budget, two shift-mode paths and the
capacitance limit, and the layout check failed on the placed utilization
(57.4 %) and the field density (77.4 %). Run p7g had missed only setup
(-0.298 ns), data slew (400, 97 and 36 pins at ss, tt and ff) and the port
skew. The runs below find the causes, mend them in the RTL and the flow, and
lay out the result with the committed flow. The merge rate of rows cut at
column 0, the latency and the sustained rate had to stay as they were.

2. Causes
=========

The worst paths of run p9c ended in long nets: the core reset tree to the
enable of a level-2 node's queue clock gate (32 buffers, 5.0 mm of wire for
2.5 mm of distance), the same tree to the FIFO read address registers
(recovery) and to the gate of ``rout_valid``, and nets of the output buffer
that crossed between the FIFO strips and the middle channel through the
20 um channel between the FIFO bank columns. The reset path to a FIFO read
address register, read on the placed cells of run p9a::

    u_core_reset/stage2/Q          (31, 1458)    at  4.63
    core_reset_tree_4_1            (855, 1444)   at  6.43
    load_slew79457                 (2253, 1442)  at  8.80   north strip
    load_slew79458                 (2228, 982)   at  9.83   down the channel
    core_reset_tree_2_17           (2482, 1004)  at 10.90   middle channel
    wire80207                      (2213, 1004)  at 12.69   back west
    load_slew52075                 (2212, 517)   at 13.37   down to the south strip
    core_reset_tree_0_233          (2888, 511)   at 14.41
    recovery required                            at 14.16

The buffer trees of the core reset and the scan enable grouped sinks of two
FIFO areas into one net by distance alone, and the output stage's 256 skid
and run output registers lay spread over all three areas.

The area had three parts. The weights added their registers and adders
(run p9a, 44,000 um2 placed). The level-1 nodes carried the queue write
logic of all four lanes of each child, although a leaf writes one
candidate a cycle and the tree sets its other lanes to 0: each node is built
once for all its places, so synthesis kept that logic, and the placed
netlist tied about 5,000 gate pins of the level-1 nodes low. And global
placement keeps the buffers of its timing-driven repair, 27 % of the
design's area: run p10b, with that repair not kept
(``GPL_KEEP_OVERFLOW`` = 0), placed 883,564 um2 where run p10a placed
997,733 um2.

3. Mends
========

The RTL changes are commits ``97d4d2f`` to ``7f08f7e``.

- The merge node's queue gate no longer opens on the core reset. The queue
  entries have no reset and count only once the fill level marks them.
- Each node registers its child weights in the width that its level needs,
  the leaf count's 10 bits and one bit a level, and its accumulator in one
  bit more (96 registers fewer at 11 leaves).
- A node takes the lane count of each child as a parameter, 1 where a single
  leaf lies below that child, and leaves the other lanes out.

Synthesis falls from 698,268 um2 and 83,940 cells (commit ``5839b15``) to
637,864 um2 and 74,282 cells, buffers left out. The cycles are those of
commit ``5839b15``: latency 10, the sustained workload 3,724 candidates per
1,000 cycles, the clipped frames at most 111.2 % of the stated cycles at 11
leaves and 111.1 % at 16, and the merge tree unit testbench passes 53 of 53
cases at both counts. Weights in steps of 16 candidates, which placed less
area, were tried again in runs p10a to p10e and not kept, because without
the unused lanes the area no longer binds.

The flow changes are commits ``c5598ff`` to ``9601297``.

- The reset and scan enable trees build a subtree in each FIFO area, whose
  top buffer stands at the area's west mouth (``flow/fifo_zones.tcl``). The
  scan enable tree starts from nets of twice the span (723 buffers where it
  had 876).
- The buffer that each output port gate gets from the core reset drives a
  chain of ``buf_12`` every 450 um along the field and into the gate's FIFO
  area through its mouth.
- The FIFO strips are held at 6 % and the middle channel at 20 %, so that
  the read side of the output buffer stays in the middle channel.

With the unused lanes gone the design places 929,823 um2, 53.3 % of the
frozen outline's free area. The outline is fixed at the die area of the
locked limits, and the requirements exclude logic added to reach a size, so
the placed utilization stays 2.7 points under the 56 % target.

4. Runs
=======

The runs are listed below in order. Setup and TNS are the flow's figures at
the stated step, the repair on the global routes given at its end.

=====  ===================================  =========  ======  ========  ========  ========
Run    Change                               Placed     Util.   Field     Global    Overflow
                                            setup      (%)     density   routes    (tracks)
                                            (ns)               (%)       (ns)
=====  ===================================  =========  ======  ========  ========  ========
p10a   Weights in steps of 16, queue gate   -2.62      57.2    77.1      -0.869    5,361
       off the reset, trees by FIFO area
p10b   As p10a, placement repair not kept   -2.66      50.7    66.5      not run   n/a
p10c   As p10a, only the second placement   -3.41      57.0    76.8      not run   n/a
       repair kept
p10d   Tree tops at the mouths, port gate   -2.52      56.7    76.4      -4.139    9,792
       chains, scan enable span 200
p10e   As p10d, weights by level, leaf      -2.00      52.1    69.8      not run   n/a
       children of one lane
p10f   As p10e with whole-candidate         -3.43      53.2    71.5      -2.219    5,059
       weights
p10g   As p10f, output stage held in the    -8.81      53.8    71.3      -8.221    75,513
       east half of the middle channel
p10h   As p10f, middle channel at 20 %      -0.82      53.5    71.5      -0.705    8,292
p10i   As p10f, FIFO strips at 6 %          -1.88      53.2    73.2      -0.721    5,244
p10j   As p10f, strips 6 %, middle 20 %     -0.63      53.3    72.9      -0.039    1,976
p10k   Committed flow of commit             -0.63      53.3    72.9      -0.039    1,976
       ``9601297``
p10l   Run p10k's global routes, slew       n/a        n/a     n/a       n/a       n/a
       repair on the routed layout
p10m   Run p10k's global routes, router     -0.63      53.3    72.9      -0.039    1,976
       kept off sdfstp's hidden mcon
=====  ===================================  =========  ======  ========  ========  ========

Runs p10d and p10f lost the crossing between the FIFO columns: global
routing reached 235 % and 272 % of its capacity at the edges of the middle
channel, and the repair on the global routes ended at -4.14 and -2.22 ns on
output buffer paths such as this one (run p10f), where a skid register in
the south strip feeds a run output register in the north strip::

    u_output_buffer/load_slew76030  (2177, 530)   at  9.77   south strip
    u_output_buffer/load_slew88346  (2195, 982)   at 11.15   middle channel
    u_output_buffer/load_slew88357  (2209, 1466)  at 12.99   north strip
    u_output_buffer/rout_data[18]/D (2723, 1466)  at 13.99

Run p10a had placed the same registers as spread and not lost the crossing,
so the placement decided it by chance. Run p10g held the output stage's
registers in a region over the east half of the middle channel at 40 %
density, with their logic left free, and global routing overflowed by
75,513 tracks; it was stopped. Runs p10h to p10j then varied the densities
of the strips and the middle channel on the same netlist, and only both
together cleared the crossing.

Run p10k is the committed flow of commit ``9601297``. It repeats run p10j,
which gave the same settings on the command line, to the last byte of its
placed, routed and final DEF files. Detailed routing closed with no
violation, and the flow's final report gives -0.151 ns (TNS -0.22 ns) and
hold +0.111 ns.

5. Sign-off
===========

Sign-off of the slack, electrical and clock checks on run p10j (8.9
minutes at -j 4) gave setup +0.040 ns at the slow corner, hold +0.121 ns at
the fast one, a port skew of 0.384 ns and clock slew of 147.6 ps at tt. It
failed only on data slew: 22 pins at ss, 2 at tt, none at ff.

The whole command on run p10k (40 minutes at -j 4) gave SIGNOFF FAIL with
27 checks passed: electrical was open on the listed slew, and DRC failed
on rule ct.1_b at three flops of the crossbar's priority masks::

    fail rule/ct.1_b: 6 of 'ct.1_b : maximum length of mcon : 0.17um' at
      (920.81, 1298.55) in rlm_top, (922.41, 1290.89) in rlm_top, ...

Each marker lies on the first li1 port of the SET_B pin of an
``sdfstp`` flop. The kit's abstract gives that port no mcon, but the cell's
layout has one (6.64 to 6.81 um by 1.445 to 1.615 um) where the port meets
the pin's met1, and the router's via at x = 6.85 um merged with it into a
cut 0.295 um long. The route stage now puts a blockage on the mcon layer
over each overlap of such an li1 port with its pin's met1, found from the
abstracts (567 boxes on 189 flops, commit ``eebec5b``). Run p10m routed the
global routes of run p10k again with it: no router violation, the flow's
final report at -0.020 ns (hold +0.111 ns), and sign-off of the DRC, slack,
electrical and clock checks passed DRC, with setup +0.070 ns, hold
+0.124 ns and 26 slew pins at ss, none at tt or ff. The whole command on
run p10m is recorded in ``p10m_signoff.txt``.

6. Slew repair on the routed layout
===================================

Run p10l started from the global routes of run p10k and added a repair of
the slew misses after the routed timing rounds, with its own extraction.
The first version gave each net over the limit a stronger driver: the 7
nets at the start grew to 17 after the first round and 26 at the end,
since a larger gate loads the net before it and legalizing it in the
crowded leaf area moved its neighbours (the worst went from 0.52 to
1.29 ns). The second version gave each such net a ``buf_4`` beside its
driver, or a ``clkbuf_8`` beside the far loads of the clock branch. Its
detailed route left shorts in the leaf area, and the extraction of the next
round stopped on 28 faults of the layout (RCX-0577). The repair was not
kept. The slew misses of run p10k stay open, well under the figures of run
p7g.

7. Not run
==========

The weights in steps of 16 were not taken to sign-off. Run p10g's region
was not tried with the output stage's logic held with its registers.
