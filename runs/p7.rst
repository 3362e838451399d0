.. ============================================================================
.. p7.rst
.. Far cells, the clock tree at the port registers, and slew
.. ============================================================================

====================================================================
Runs p7a to p7g: far cells, the tree at the port registers, padding
====================================================================

1. Question
===========

Sign-off of run p6o failed on setup at the slow corner (-1.771 ns), two
capacitance pins and six clock pins, all on one net of leaf 4, and on port
skew (0.703 ns), and left 435 slew pins. The runs below find why one
register stood 480 um from its nets, whether repair had changed the clock
tree at the ``rout_data`` registers, and where the slew misses come from,
and then close the rule failures that the repair on the routed layout
brought once it kept its rounds.

2. Far cells
============

Positions were dumped from the databases of run p6o after each stage and
compared. Legalization after global placement (``3_5_place_dp``) moved 453
cells by more than 100 um, most of them buffers that timing-driven placement
had left over the west stack (B8 and the element store) and tie cells of the
SRAM wrappers. The register ``g_leaf[4].u_leaf/gap_widened[13]`` was not
among them: it stood at (602, 952) um until the repair on the global routes
sized it up (``sdfxtp_1`` to ``sdfxtp_2``) and legalized it at (557, 1,387)
um, above B8, with ``scan_enable_tree_1_18`` beside it::

    step          cells moved > 50 um   largest move
    3_4 to 3_5    604                   679.2 um (tie cell), 429.5 um (buffer)
    4_1 to 5_1    120                   480.3 um  gap_widened[13]
    5_1 to 6      0

The clock tree stage is left out: 7,510 names stand more than 50 um apart
before and after it, up to 3,028 um, which was not looked into.
A window of 400 x 400 um round (600, 952) um had 9.7 % of its row length
free after legalization, 8.0 % after the tree and 5.1 % after the repairs on
the global routes, so the legalizer found no room near the grown register.

``flow/far_cells.tcl`` finds every cell that stands more than
``FAR_CELL_DISTANCE`` (100 um) from the box of its nets' other pins, leaving
out tie cells, clock drivers and nets of over 40 pins, and moves it to the
free site nearest the median of those pins, if that is nearer. On the
database of run p6o after global routing it found 20 such cells and moved
all of them; ``gap_widened[13]`` went from 447 um to about 200 um from its
pins.

Three runs placed the hook in the flow:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Change from run p6o
     - Outcome
   * - p7a
     - Far cells after legalization (134 moved) and after global routing
       (15 moved), and the cells and nets of the clock tree held from
       repair after it
     - The setup repair on the global routes began at -4.81 ns
       (``returned_bank[1]`` to ``rout_data[59]``), reached -0.33 ns and
       was taken back whole, since timed in full it read -2.15 ns and TNS
       -256.3 ns. Stopped in detailed routing at -5.35 ns.
   * - p7c
     - As p7a, with the tree builder's skew bound set to none on purpose
     - The same layout as p7a to the last cell through global routing.
       Stopped.
   * - p7b
     - As p7c, without holding the tree
     - The repair on the global routes ended at -1.26 ns, and its
       incremental route overflowed by 22,558 tracks (p6o 10,523).
       Detailed routing had 704 violations after 17 minutes, at its 13th
       pass. Stopped.
   * - p7d
     - Far cells after global routing only
     - The layout of run p6o through the repairs on the global routes; 20
       cells moved; detailed routing closed to no violation. Flow's final
       report -0.31 ns, TNS -14.21 ns.

Moving cells at legalization changed every later step, and the repair on the
global routes, which either keeps a whole pass or takes it back, then ended
far from run p6o's result (p7a, p7b). After global routing the hook moves
only the cells that that repair left far, so run p7d keeps run p6o's
placement, tree and repairs, and the hook was committed in that place
(commit 2fe66a8).

On the routed layout of run p7d the repair on the extracted wires
(``tools/route_eco.tcl``) kept all three rounds, as its log gives them:

==========  =========  ========  ========  ===================
State       Setup      TNS       Hold      Pins at or over
            (ns)       (ns)      (ns)      a limit
==========  =========  ========  ========  ===================
Routed      -0.688     -44.313   0.111     465
Round 1     -0.485     -33.646   0.111     462
Round 2     -0.536     -29.073   0.111     458
Round 3     -0.389     -28.311   0.111     458
==========  =========  ========  ========  ===================

Run p6o read -1.736 ns before its rounds and kept none. The SRAM input net
reroute left three nets into FIFO bank 0 at risk after three rounds (side
area ratio 376 to 3,199 by its own measure).

3. The clock tree at the port registers
=======================================

The pending entry of run p6o blamed setup repair for the buffer
``clkbuf_5_8_0_clk`` (``buf_2``) ahead of the ``rout_data`` registers. The
drivers of every clock net are the same in the databases after the clock
tree stage and after global routing in runs p6o and p7b, and the same with
and without the tree held from repair (runs p7b and p7c after the tree). The
tree builder itself chose the cell; repair changes nothing in the tree.

On run p6o's extraction at the slow corner the ``rout_data`` registers are
reached through an inverter of the fourth level in the FIFO middle channel,
at (2,150, 976) um, whose net runs to the fifth-level buffers above FIFO
bank 0 and below FIFO bank 2 and carries 0.652 pF, about three times its
straight length, with 0.69 ns of slew::

    clkbuf_4_3_0_clk/Y (clkinv_16)  cap 0.652  slew 0.692  delay 0.529  at 1.860
    clkbuf_5_8_0_clk/X (buf_2)      cap 0.033  slew 0.170  delay 1.014  at 2.874
    ...
    u_output_buffer/rout_data[8]$_DFFE_PP_/CLK                         at 4.848

The tree builder's own estimate gave the whole tree 243.8 ps of skew. The
late branch comes from a route round the FIFO banks, which the builder does
not foresee. The layout tool's own tree repair on the routed database of
run p6o, with a skew limit of 0.4 ns, changed no clock cell and undid its
round (skew of ``clk`` 1,270.8 ps before and after).

A scripted change on the routed database of run p7d was then tried by hand:
on the kit's extraction it listed 617 port registers of ``clk`` (mean
arrival 3.998 ns, 29 of them more than 0.35 ns later) and sized the one slow
buffer on their path, ``clkbuf_5_8_0_clk`` (0.621 ns), from ``buf_2`` to
``buf_8``. Legalizing the larger cell moved its neighbours, so 1,671 nets
were routed again, and the largest distance from the mean rose to 0.868 ns
with setup at -0.61 ns. It was not kept. The miss stays open; the skew
bound and the hold on the tree were not kept either.

4. Slew
=======

The 606 pins over the slew limit in run p6o's sign-off at the slow corner
lie on 405 nets. Their drivers and spans, read from the routed database:

======================================  =====
Nets with a slew miss                   Count
======================================  =====
Driven by setup repair's buffers        206
Driven by electrical repair's buffers   66
Span under 400 um, wire under 2x span   231
Span under 400 um, wire over 2x span    44
Span 400 to 800 um                      121
Span over 800 um                        9
======================================  =====

For 149 of the pins (those read before the script stopped at a port's
name) the placement estimate on the same layout gave a median
slew of 0.30 ns (a tenth of them under 0.16 ns), and the extracted slew was
2.36 times the estimate at the median and 4.75 times at the ninth decile.
Most misses are therefore not detours but short nets whose drivers setup
repair chose against the estimate's lighter wire; a tighter slew margin
before routing would not reach the quarter that the estimate puts under
0.19 ns. The miss stays open.

5. Whole sign-off run of run p7d
================================

The whole command ran on the layout of run p7d (flow of commit 2fe66a8) at
``-j 4`` with nothing else running, in 62.5 minutes of wall time, and every
check reached a verdict (excerpt in ``p7d_signoff.txt``). The RTL check,
which had been killed for memory in the whole runs of runs s3a, s3e and p4i,
passed 6 of 6 items, and the command asked for its pending row to be
removed. Memory in use on the machine, sampled every 10 s, peaked at 48,208
MiB of its 48,327 MiB, and the kernel stopped one synthesis reader of 20.7 GB 18
minutes into the run; no check reported a failure from it, and which check
had started it was not found.

The run failed on four groups::

    setup/func/ss_100C_1v60: -0.47528 ns, returned_bank[1] to rout_data[20];
                             43 of 20865 endpoints miss, by 3.776 ns in all
    port_skew/func/ss_100C_1v60/clk: 0.70025 ns, rout_data[8] at 4.622, mean 3.921
    port_skew/func/tt_025C_1v80/clk: 0.50044 ns, rout_data[8] at 2.635, mean 2.134
    slew/func/tt_025C_1v80 (clock pins): 207.83 ps, g_leaf[6].u_leaf/rd_req; 2 of 10105
    slew/func/ss_100C_1v60: 388 pins over (90 at tt, 31 at ff)
    rule/ct.1_b: 4 mcon shapes longer than 0.17 um at two sdfstp_2 registers
    rule/npc.2: 1 at a tie cell beside an o21ai_0

Capacitance passed, and its pending row was removed. Both rule failures came
from the rounds of repair on the routed layout, which run p6o never kept.
The tie cell had moved one row down and 0.92 um west of its place after
global routing: the rounds legalize the cells that they change, and the
tie cells' padding was not set in their session. The
mcon shapes are cuts that the router set on the ``SET_B`` pins of
``u_read_crossbar/g_bank[8].priority_mask[2]`` and ``[8]`` when it routed
their reset net again; they overlap the pin's own cut, and the merged cut is
longer than the rule allows. In the database before the rounds those pins
had no such cut.

The clock pins over the slew limit at tt hang on a ``buf_1`` leaf buffer of
the tree (``clkbuf_leaf_296_clk``, two registers, 0.017 pF, 0.208 ns).

6. Tie cell padding after routing
=================================

Run p7e repeated run p7d from its global routes with the tie cells' padding
set in the repair hook. Every round then failed its placement check and
was undone, because the antenna repair after detailed
routing, which runs without the padding, had put 21 diodes and load cells
against tie cells beside the SRAM pins. Sign-off with ``--only
slack,electrical,clocks,antenna,drc`` read setup -0.50403 ns (77 endpoints,
TNS 10.58 ns), 405 slew pins at ss and the clock misses of run p7d (port
skew 0.70187 ns at ss and 0.50086 ns at tt, clock slew 182.28 ps on the same
two pins).

A legalization after the antenna repair of the global routes (run p7f) moved
nothing, since those diodes come later, and the run was stopped. Run p7g
sets the padding ahead of detailed routing (``flow/detail_route.tcl``), so
that the antenna repair after routing and the repair rounds both keep it.
Its post-route antenna repair placed its diodes clear of the tie cells, the
repair on the routed layout kept two rounds (setup -0.688, -0.649 and
-0.601 ns on its extraction, round 3 undone for too little gain), and the
flow's final report read -0.52 ns and TNS -24.04 ns.

7. Figures
==========

The misses by class are listed below. Run p6o's figures come from sign-off
with ``--only``, as do run p7e's; runs p7d and p7g had whole runs.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Class
     - Run p6o
     - Run p7d
     - Run p7e
     - Run p7g
   * - Setup, func, ss
     - -1.771 ns, 83 endpoints, TNS -13.7
     - -0.475 ns, 43 endpoints, TNS -3.8
     - -0.504 ns, 77 endpoints, TNS -10.6
     - -0.298 ns, 68 endpoints, TNS -7.8
   * - Hold, worst
     - +0.096 ns
     - +0.092 ns
     - met
     - +0.091 ns
   * - Data slew, ss / tt / ff
     - 435 / 119 / 65
     - 388 / 90 / 31
     - 405 / 101 / 35
     - 400 / 97 / 36
   * - Capacitance
     - 2 pins
     - Met
     - Met
     - Met
   * - Clock slew, tt
     - 512.9 ps, 6 pins
     - 207.8 ps, 2 pins
     - 182.3 ps, 2 pins
     - 182.5 ps, 2 pins
   * - Port skew, ``clk``, ss / tt
     - 0.703 ns / met
     - 0.700 / 0.500 ns
     - 0.702 / 0.501 ns
     - 0.699 ns / met
   * - Antenna
     - Met
     - Met
     - Met
     - Met
   * - DRC
     - not run
     - ct.1_b 4, npc.2 1
     - not run
     - Met
   * - Other checks run
     - slack, electrical, clocks, antenna
     - all (whole run)
     - slack, electrical, clocks, antenna
     - all but the RTL-side checks, which passed in run p7d on the same RTL

The whole run of run p7g at ``-j 4`` was lost to memory (section 8), so its
layout was judged with ``--only`` on every check that reads the layout or
its netlist: lock, design, equivalence, antenna, grid, placement, macros,
power, parasitics, electrical, slack, corners, LVS, IR drop, DRC, gate
simulation, clocks, constraints, exceptions, SDC, routing and goals (the two
bench goals need the bench, which was left out). The RTL, structure,
crossings, size, bench, coverage and mutant checks do not read the layout;
they passed in the whole run of run p7d. On the same layout the project's
own checks passed: equivalence of the layout netlist with the RTL
(``eq-flow``), the scan shift through all 16 chains and the four-state
reset simulation, each with its failing copy.

8. Memory of the whole run
==========================

The whole run on the layout of run p7g at ``-j 4``, started with nothing
else running, lost the command's own process (24.7 GB) to the kernel after
24.6 minutes, during the equivalence check (which took 723 s there, against
341 s in run p7d). The run of run p7d on the same machine completed. A whole
run therefore completes or not by how its checks meet in memory, and the
``tool:`` entry for it stays in ``signoff/pending`` with these figures.
``make signoff-run`` now uses ``-j 4`` (``SIGNOFF_RUN_CORES``), since ``-j 8``
never completed.

9. CI run
=========

A CI run from a clean clone of commit 320c6a3 with an empty home folder
(``.ci/run``) passed 32 of 32 steps in 58 minutes. Its flow repeated run
p7g to the flow's final report (-0.52 ns, TNS -24.04 ns), and the port
check by simulation compared both netlists over all 60,906 cycles of the
sustained workload.
