.. ============================================================================
.. p6.rst
.. Estimates against extraction, synthesis for the wires, port repairs
.. ============================================================================

==========================================================================
Runs p6a to p6i: estimates against extraction, and synthesis for the wires
==========================================================================

1. Question
===========

Run p4i closed its setup repair at +0.45 ns after the clock tree and at
-0.90 ns after global routing, and sign-off read -1.73 ns on the routed
layout. The runs below find where the estimates of the flow part from the
kit's extraction, and what follows from that for synthesis, repair and the
ports.

2. Estimates against extraction
===============================

The routed layout of run p4i was timed at the slow corner three ways, on
the same netlist and constraints: with sign-off's extraction, with the
flow's placement estimate, and with its global-route estimate::

    extraction (sign-off SPEF)   WNS -1.73 ns  TNS  -75.4 ns  slew 331 pins
    placement estimate           WNS -0.61 ns  TNS   -3.8 ns  slew  35 pins
    global-route estimate        WNS -3.40 ns  TNS -117.6 ns  slew 406 pins

(The global routes of the final database are stale, so the last line is an
upper bound.) ``scripts/correlate_rc.tcl`` (``make correlate-rc
RC_RUN=p4i``) sampled every eighth routed net, 15,031 in all, extracted
them with the kit's rules, and fitted the wire capacitance by layer and per
um of Steiner length. The platform's estimate is short on every layer but
met1, and most on met2 and met4.

======================  ==========  ==========  ==========
Wire capacitance        Platform    Fit, max    Fit, min
(fF/um)                             rules       rules
======================  ==========  ==========  ==========
met1                    0.172       0.197       0.159
met2                    0.136       0.186       0.148
met3                    0.215       0.250       0.195
met4                    0.148       0.256       0.202
Signal, per Steiner um  0.172       0.265       0.207
Clock, per Steiner um   0.215       0.240       0.185
======================  ==========  ==========  ==========

Routed signal wire is 1.11 times the Steiner length (1.25 on nets of 400 to
800 um), and 45 % of it lies on met1 and met2 even on long nets, so the
fitted resistance is 0.65 ohm/um. With the fitted values the placement
estimate of the same layout read WNS -2.03 ns, TNS -123.7 ns and 180 slew
pins, pessimistic on timing and still short on slew.

3. Fitted estimates in the flow
===============================

Three runs took the fit into every stage as the flow's wire parasitics,
from the floorplan of run p4i, p6a and p6b on the netlist of commit 21e5da5
and p6d on that of section 4.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Change
     - Outcome
   * - p6a
     - Fitted parasitics, margins 20 %
     - Timing-driven placement buffered 300,000 um2 (p4i 200,000), and the
       electrical repair after global routing inserted 65,861 buffers at
       97 % utilization. Stopped.
   * - p6b
     - As p6a, margins 10 %
     - 12,218 buffers after global routing, and 410,832 tracks of overflow
       on the incremental route that followed. Stopped.
   * - p6d
     - As p6a, margins 0, on the netlist of run p6c
     - After the tree ``rout_valid`` missed by 4.66 ns, and the setup
       repair, which leaves a clock that misses by over a tenth of its
       period, changed nothing. Stopped.

The fit stays a figure for synthesis (section 4) and for this record. The
flow keeps the platform's parasitics.

4. Synthesis for the wires
==========================

Synthesis had estimated its wires with the technology LEF's 0.171 fF/um and
closed at -2.71 ns by its own estimate. Built again against the fitted
signal wire, at medium and at high effort, on the same RTL and constraints:

================  =========  ==========  =======  ===============
Synthesis         WNS (ns)   TNS (ns)    Cells    Area (um2, with
                                                  macros)
================  =========  ==========  =======  ===============
LEF wire, medium  -2.71      -8,171      79,364   4,549,724
Fitted, medium    -1.87      -1,982      82,754   4,556,108
Fitted, high      -1.35      -1,928      78,976   4,544,471
Fitted, max       -1.47      -3,410      78,271   4,537,126
================  =========  ==========  =======  ===============

High effort on the fitted wire was kept (commit 6fc9622). The IHP reference
keeps medium effort and its library's wire, and its netlist came out byte
for byte as before.

Run p6c took the new netlist through the committed flow of run p4i to GDS
in 14 minutes at 7 threads. Detailed routing closed in 5.5 minutes (p4i:
21) and sign-off, run with ``--only slack,electrical,clocks,antenna`` on its
layout, read::

    setup/func/ss: -1.1481 ns ... 130 of 20865 endpoints miss, by 24.1 ns in all
    output_setup/func/ss: -0.37005 ns, u_core_reset/stage2 to rin_ready
    output_setup/shift/ss: -2.2818 ns, rst_n to rin_ready
    setup/shift/ss: -0.74565 ns, rst_n to a clock gate of the merge tree
    recovery/shift/ss: -0.1817 ns, rst_n to the FIFO write address
    slew/func/ss: 518 pins over; worst load_slew68801/A 2.319 ns
    port_buffers: rout_valid meets logic with no buffer
    antenna: no net; capacitance: no pin

5. Ports and the reset synchronizer
===================================

Left free, the placer pulled the core reset synchronizer to x = 1,200 um in
run p6c (run p4i had it at the west pins by chance). The rin_ready gate then
hung at the end of the reset tree, and in shift mode rst_n crossed 1.2 mm
to the bypass mux and back. Repair after global routing also rebuilt the
rin_ready gate onto the tree again, and replaced the buffer of
``rout_valid`` with a gate. The fixes:

* ``flow/reset_region.tcl``: the synchronizer's two registers and its
  bypass mux go into a 40 x 30 um region beside the rst_n pin.
* ``flow/port_gates.tcl``: gate inputs two buffers deep (was four) are
  taken off the chain, and the gates of each output cone and the new
  buffers are held from repair.
* ``flow/port_buffers.tcl``: outputs that logic drives get a buffer too.

6. Repair on the routed layout
==============================

The layout tool's repair on the extracted routed layout (``tools/route_eco.tcl``,
after detailed routing) was tried on the routed database of run p4i (run
e6a, by hand) and inside the flow of run p6e (run p6c's settings).

=====  =====================================================  ==============
Run    Rounds                                                 Kept
=====  =====================================================  ==============
e6a    Routed: setup -1.815, 469 pins at limits. Round 1:     Round 1, 4
       -2.005, 211 pins; rounds 2 to 11 no better
p6e    Routed: setup -1.120, hold +0.068, 559 pins. Rounds    Round 2 (hold
       1 and 3: -1.95, 226 to 240 pins; round 2: hold +0.104  only)
=====  =====================================================  ==============

Every round that buffered for slew lost about 0.8 ns of setup, and was
undone. The repair now runs for setup and hold alone.

A run with the layout tool's high effort and a clock tree allowed 0.3 ns of useful
skew (run p6e) gave the same tree and the same repairs as run p6c to the
last cell, since its estimates met timing after the tree, and was not
taken further.

7. Electrical repair on the global routes
=========================================

The slew misses of run p6c sit on nets that repair made or moved after the
first electrical repair, whose global routes go round macros: a net of 0.5
mm span carried 3.2 mm of wire, and 1.9 ns of slew. At the end of global
routing the global-route estimate already gave these nets 0.75 to 0.99 ns.
A second electrical repair on the global routes, after the flow's own
repairs, was tried three ways.

=====  ==============================================  ====================
Run    Change                                          Outcome
=====  ==============================================  ====================
p6f    Second repair, incremental route after it       5,208 slew misses
                                                       found, 4,038 buffers;
                                                       56,357 tracks over,
                                                       most over the element
                                                       store; 381,077 router
                                                       violations at the
                                                       start. Stopped.
p6h    As p6f, the die routed again in full            55,894 tracks over.
                                                       Stopped.
p6i    As p6h, hold margin 0.1 ns                      924 misses, 907
                                                       buffers, 18,219
                                                       tracks over; 2,609
                                                       router violations
                                                       after 25 minutes.
                                                       Stopped.
=====  ==============================================  ====================

The buffers of the second repair cost more routing than the slew they
cured, so it was not kept. With a hold margin of 0.1 ns (run p6i), the hold
repair after global routing inserted 232 buffers against 681, and the
second repair found 924 misses against 5,208.

8. Run p6l
==========

Run p6l is the committed flow of commit cd90d25 (sections 4 to 6) from
synthesis to GDS, on 6 threads in 26 minutes. A twin with a hold margin of 0.1 ns (run p6k) ended
setup repair after global routing at -3.36 ns and started detailed routing
with 195,913 violations, and was stopped; the margin stays at 0.15 ns.
Detailed routing of run p6l closed to 0 violations in 15 minutes, and the
repair on the routed layout kept none of its three rounds (routed: setup
-1.736 ns, hold +0.096 ns; each round lost setup or gained under its bar).
Sign-off with ``--only slack,electrical,clocks,antenna`` read::

    setup/func/ss: -1.7708 ns, g_leaf[4] read_data[1] to gap_widened[13];
                   83 of 20865 endpoints miss, by 13.7 ns in all
    slack: 47 of 48 items passed (rin_ready, shift, recovery, hold all met)
    slew/func/ss: 435 pins over; worst u_output_buffer/_2214_/B2 5.956 ns
    capacitance/func/ss: 2 pins over; worst g_leaf[4].u_leaf/_1864_/X 174.8 fF
    antenna: net66593 on met4 at FIFO bank 1 din0[26] (ratio 576.80, at most 400)

The worst path and both capacitance misses are one net: the last gate of
leaf 4's gap widening (``a32o_1`` at x 611, y 946 um) drives
``gap_widened[13]``, which stands at x 557, y 1,387 um, 440 um above every
pin that it connects to (its data, clock, scan and loads all lie between y
924 and 954 um); 690 um of wire and 2.2 ns. Legalization after global
placement moved it there (``3_5_place_dp``: largest move 429.5 um; run p4i
415.7 um), where the field was full. The next endpoint misses by 0.67 ns. The worst slew is a net across the
FIFO middle channel: 400 um of span and 5,030 um of routed wire, round the
FIFO banks. Both are open.

The clock checks of the same run failed on two items that run p6c met. The
port registers of ``clk`` spread by 0.703 ns at ss (at most 0.5), 37 of 642
over, with the ``rout_data`` registers clocked 0.7 ns after the mean, behind
a clock buffer of the tree's fifth level that repair had sized down to
``buf_2`` (0.92 ns). Run p6l held every gate of every output cone from
repair, so the ``rout_data`` paths could only be met at the clock. Clock
slew at tt reached 512.9 ps on 6 pins, all on the clock stub of the same
displaced ``gap_widened`` register.

Run p6m, the same flow without ``PNR_CLOSE_REACHABLE`` on the command line,
gave the same layout to the last cell through global routing: the setting
had changed nothing, and the repair still named it as not in force. It was
stopped and the setting taken out.

Run p6n held only the port gates whose inputs are rewired. Its setup repair
after global routing reached -0.74 ns, lost setup to the hold cells, and
then took back a pass that had ended at -3.36 ns, leaving -3.65 ns and 700
failing endpoints; detailed routing started from 190,024 violations, as in
run p6k, and the run was stopped. The flow of run p6l was restored, and the
port skew miss stays open. The repair after global routing takes back whole
passes in most runs (p6f, p6k, p6l, p6n), and where it ends far from where
it began, detailed routing starts from ten times the usual violations.

The antenna net is of a class that the router's own check passes (section
9). ``flow/sram_pin_reroute.tcl``, added after run p6l, routes such nets
again; on the routed layout of run p6l it cleared the net in 51 s, and
sign-off's check, run in OpenROAD on the result, found none.

9. Antenna class
================

Sign-off's antenna check gives an SRAM input pin on met4 no credit for its
driver's diffusion where a met3 to met4 via lands inside the pin, and holds
its met4 to the side-area ratio for no diffusion (400). The router credits
the driver (4,026 for an ``inv_16``) and passes such nets. In run p4i 107
nets into SRAM pins carried enough met4 to fail without the credit, 2 of
them with the via inside the pin, and one failed. The DEF round trip was
ruled out: the router's check gives the same ratios on the database and on
its DEF. Diodes do not help, since the check credits a diode on via3 but
not on met4, and a stricter repair margin that reached the net (76 %) would
flag 4,414 nets.

10. Figures
===========

The misses by class, against run p4i, are listed below. The figures of runs
p6c and p6l are from ``--only`` runs on each layout, which leave the other
checks out; run p4i's are from its whole run. Run p6o gave the figures of
run p6l with no antenna net (section 11).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - Run p4i
     - Run p6c
     - Run p6l
   * - Setup, func, ss
     - -1.727 ns, 202 endpoints, TNS -75.1
     - -1.148 ns, 130 endpoints, TNS -24.1
     - -1.771 ns, 83 endpoints, TNS -13.7
   * - Port budgets, shift, recovery
     - Met
     - rin_ready -0.37 ns; shift rst_n -2.28 ns; recovery -0.18 ns
     - Met
   * - Data slew, ss
     - 346 pins
     - 518 pins
     - 435 pins
   * - Capacitance, ss
     - 4 pins
     - Met
     - 2 pins (one net)
   * - Clock slew, tt
     - 163.8 ps, 36 pins
     - Met
     - 512.9 ps, 6 pins (one register)
   * - Port skew, ``clk``, ss
     - 0.323 ns
     - Met
     - 0.703 ns, 37 registers
   * - Antenna
     - 1 net
     - Met
     - 1 net; none in run p6o with the reroute
   * - Port buffers
     - Met
     - ``rout_valid`` without one
     - Met
   * - Global-route overflow
     - 2,668 tracks
     - 4,219 tracks
     - 8,927 tracks
   * - Detailed routing
     - 0, 21 minutes
     - 0, 5.5 minutes
     - 0, 15 minutes

11. Run p6o
===========

Run p6o is the committed flow of commit dfb4dae, the flow of run p6l with
the SRAM input net reroute, on 8 threads as in CI. It repeated run p6l to
the last cell through the repair on the routed layout (setup -1.736 ns,
hold +0.096 ns on its extraction), and the reroute then took three nets
into FIFO write data pins through three rounds in about two minutes. The
flow took 17 minutes from synthesis to GDS. Its global route overflowed by
8,927 tracks, mapped by region below (``congestion.rpt`` of the full route;
run p4i in brackets):

=====================================  ==========  ==========
Region                                 Tracks      Run p4i
=====================================  ==========  ==========
Field, west third                      2,429       (437 in
Field, middle                          925         the field)
Strip beside B8                        1,451       449
FIFO middle channel                    1,248       538
Pixel bus passage across the band      893         381
Pixel gap junctions with the band      1,027       508
Other                                  954         355
Total                                  8,927       2,668
=====================================  ==========  ==========

Sign-off with ``--only slack,electrical,clocks,antenna`` (excerpt in
``p6o_signoff.txt``, made before the open items were brought to this run)
found no antenna net, and the pending row for antennas was removed. Its other figures equal
those of run p6l (section 8).

12. CI run of the flow
======================

A CI run from a clean clone of commit dfb4dae with an empty home folder
(``.ci/run``) passed 31 of 32 steps in 53 minutes of step time. The flow
repeated run p6o. The hand-off view check failed at ss on ``rout_ready``,
whose view read its hold figure 32 ps worse than flat timing (-0.847
against -0.815 ns), past the 30 ps tolerance::

    FAIL rout_ready slack_min_fall: view -0.8473, flat -0.8152, difference -32.1 ps
    FAIL 1 port figures of the ss_100C_1v60 view differ from flat timing

Its min path passes the new port buffer and multi-input gates of the output
buffer, which the view's writer times as switching together, as on the
path from ``ahb_write``. The port was added to the known pessimistic ones
(commit b385210), and ``make check-views check-views-bad`` in the same
clone then passed at all three corners.
