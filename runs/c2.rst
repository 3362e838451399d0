.. ============================================================================
.. c2.rst
.. Placement trials against global-route overflow, and repairs after routing
.. ============================================================================

======================================================================
Runs c1 to r1: overflow at the band's west end, and repairs by routing
======================================================================

1. Question
===========

Run s3a routed to GDS with no router violation, but its full global route
ended with 16,133 tracks of overflow, against a route with none before
detailed routing. The runs below looked for the cause in the placement and
tried fixes at global route. Run e0 tried the repairs of the sign-off misses
of run s3a on its routed database, and run r1 a smaller set of them before
routing.

2. Where the overflow was
=========================

The congestion report of run s3a was summed by floorplan region. About 12,000
of its 16,133 tracks lay at the west end of the band::

    column west of the element store and B8 (x < 87 um)    5,164   vertical
    band opening between the element store and B8          3,551
    strip between B8 and B0                                 2,231   horizontal
    strip between the element store and B4                  1,061   horizontal

The column is 72 um wide and ends blind at the core edge, and the strips are
32 and 37 um high. The placer had filled them with leaf, crossbar and control
logic to 71 to 75 % after repair, and the band opening to 78 %, while the
middle of the band east of x = 780 um held only 713 tracks.

3. Placement trials
===================

Each trial ran commit ac3768d with the changes listed, from the synthesized
netlist through the clock tree to the flow's full global route, on 4 threads.
The column and strips were held by partial blockages (``COLUMN_DENSITY``,
``EDGE_STRIP_DENSITY``), the middle channel of the FIFO block by one of its
own in d1 to f1, and run g1 repeated only the global route of c2 with a
layer derating of 0.1 on met2 to met4.

=====  ==========================================================  ========
Run    Change from run s3a                                         Overflow
=====  ==========================================================  ========
s3a    none                                                        16,133
c1     column 20 %, strips 25 %                                    13,051
c2     c1 and placement density 0.60                               5,296
c3     c1 and 50 um strips                                         15,165
d1     c2 and the FIFO middle channel at 40 %                      11,827
d2     c1, density 0.56, middle channel at 40 %                    16,741
d3     d1 and the FIFO strips at 20 %                              25,430
f1     c2 and the middle channel at 22 %                           14,833
g1     c2's tree, derating 0.1 on met2 to met4                     stopped
=====  ==========================================================  ========

Run c2 cleared the west end (73 tracks in the column, 27 and 18 in the
strips). Its overflow moved to the junction of the pixel gap and the band's
south edge (1,440 tracks), the band west of x = 780 um (1,030), the east
core margin beside the run output pins (952) and the FIFO's bottom strip
(665). Run d1 moved the output stage into the middle channel, which then held
4,634 tracks. The spread between c1, c2 and f1 shows that one placement says
little about a small change. Run g1 ended its first route at 4,479 tracks
against about 4,900 at the platform's 0.2, so the derating is not what
binds. The layer derating stays at 0.2.

Run c2's settings were committed (commit f7ba4c5), and a repeat of its
placement from that commit, run c2r, gave the same database
(``3_5_place_dp`` sha1 129a6495...). Its placement check passed: band at
72.4 %, FIFO strips 18.7 %, pixel gaps and row ends 14.8 %.

4. Detailed routing of run c2
=============================

Run c2 was taken through detailed routing on 8 threads while other jobs
shared the machine. It started from 30,715 violations (run s3a: 74,460) but
fell slowly, and the router stopped its first pass after 49 minutes with 537
left, since the count fell from 930 to 904 in 16 passes::

    [WARNING DRT-9910] 537 violations are left after 13 rounds; this call does not close the route.
      74 at ( 1454.74 435.00 ) - ( 1468.62 448.84 ): more nets than tracks
      59 at ( 1536.94 530.31 ) - ( 1547.38 544.78 ): more nets than tracks

Both places lie where the pixel gap between B5 and B6 meets the band and the
FIFO's bottom strip, which carries the port-0 wires of B6 and B7 and the
FIFO write ports to the band. The placer had put the coalescer there (1,166
cells at about 50 %). The antenna rounds that followed had brought the count
to 94 when the run stopped on a full disk, so run c2 has no routed layout.

Run h1 repeated run c2 with soft blockages of 40 um at both junctions of the
pixel gap with the band and where the FIFO side channel meets the middle
channel (on 8 threads, which gave the same global route as on 3). Its global
route ended at 6,562 tracks, 1,552 of them in the pixel gap, so the
junctions were no emptier of wire, and its detailed routing was stopped
early. The blockages were not kept, and commit 92630f5 took the changes of
run c2 back, since the placement of run s3a routes with no violation.

5. Repairs after routing, run e0
================================

Run e0 applied a repair script to the routed database of run s3e, ahead of
filler placement, on extracted wires: each SRAM clock pin on a buffer of its
own beside the leaf driver with a diode at the pin, input port buffers,
electrical repair with the scan enable tree open to it, setup repair, and
hold repair with the hold exceptions between the two clocks removed, as
shift mode times them. The repairs added 647 buffers for slew, 277 for hold
and 18 for the SRAM clocks, and brought the slew misses from 2,128 to 51.
The estimated wires of the changed nets put the setup slack at -3.96 ns
before routing again.

The router then started from 18,466 violations and did not close them. Its
first pass ended at 845, and the two antenna rounds after it at 723 and at
25 to 54, still moving, when the run was stopped after 65 minutes. The
script was not kept. Repairs of this size on this placement need as much
routing as the layout itself, so the misses are to be closed before routing,
or by smaller changes after it.

6. Repairs before routing, run r1
=================================

Run r1 took the flow of run s3a (commit 92630f5) with a smaller set of the
repairs of commit 8cebf9f, without its slew and load margins and without
hold checks between the two clocks, on 8 threads:

- the scan enable tree's nets open to electrical repair, its buffers kept
- each SRAM clock pin on a clock buffer of the leaf driver's type, placed
  beside the driver and fed from its input
- after global routing, buffers on the inputs rout_ready and test_mode, the
  gate of rin_ready fed through a buffer from the net of the reset
  synchronizer (it had hung at the end of 8 buffers), and a diode beside each
  of the 18 SRAM clock pins

After the tree, 12 of the 14 macro clocks arrived within 0.06 ns of their
read registers, and the FIFO read clocks of banks 0 and 2 0.19 and 0.27 ns
after them (run s3a: up to 0.57 ns, at B4 and the element store). The full global route ended at 13,844 tracks (run s3a: 16,133),
with -1.29 ns of setup slack. Detailed routing fell more slowly than in run
s3a::

    iteration      0       1       2       3      4      5
    run s3a   74,460  65,029  10,401   5,586  3,335  1,293
    run r1    56,336  54,134  13,335  10,135  7,966  4,567

Of the 4,567 violations after iteration 5, about 3,500 lay where the FIFO
side channel meets the middle channel (x 2,000 to 2,400 um, y 900 to
1,100 um), beside the read clock pins of banks 0 and 2 and their diodes, and
342 at the west ports. The repairs of commit 8cebf9f had left run base's
violations at the same two places. Run r1 was stopped after 18 minutes of
detailed routing so that the sign-off run could have the machine, and its
scripts were not kept. A first start of run r1 had also fed the clock and
scan enable pins of 31 output registers through the gate rule and was
stopped before detailed routing.

7. Outcome
==========

The committed flow stays that of run s3a, and run s3e's layout, which it
made, is the one signed off and recorded (``s3e_signoff.txt``). The whole
sign-off run ran alone with ``--record`` and took 71 minutes. It gave the figures of run s3a to the last digit, passed 24 checks and
wrote ``signoff.csv``. Its RTL check was killed for memory, as in run s3a,
since the command runs the RTL and equivalence readers side by side at about
19 GB each; run alone it passed all 6 items in 28 minutes. Two earlier starts
of this run were lost, one to a full disk and one to the same memory limit
while run r1 shared the machine. The misses of
run s3a stay open. Repairs after the tree must keep the FIFO side channel's
end and the west ports free, and repairs after routing must be small enough
for the router to mend them.
