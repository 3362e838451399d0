.. ============================================================================
.. s3a.rst
.. First routed layout and first whole sign-off run
.. ============================================================================

=====================================================
Run s3a: first routed layout and whole sign-off run
=====================================================

1. Setup
========

Commit 653898b, the flow of run arr3f, was taken from synthesis through the
clock tree, global and detailed routing, fill and GDS as layout variant
``s3a`` on 8 threads, on 2026-12-24. Global routing was given
``-allow_congestion`` on the make command line, which the flow now sets
itself (commit 930a167). The sign-off command then ran whole on the routed
DEF, the GDS and the synthesized netlist of the variant::

    signoff run signoff/rlm.toml -D variant=s3a -j 8 --out build/signoff/s3a

The configuration had the ``[files]`` table of commit 930a167 and did not yet
have the ``[[inserted]]`` entry for scan or the longer time-out.

2. Layout
=========

Placement and the clock tree took 3.7 minutes, global routing with its
repairs 5, detailed routing 10 and the finishing stage 1.2. The global route
of the full design ended with 16,133 tracks of overflow (GRT-0096), and the
incremental routes after repair with 8,925. The detailed router closed all of
it::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-0198] Complete detail routing.

The flow's final report read -0.97 ns of setup slack, -75.55 ns TNS, 308
failing endpoints, no hold miss and 2,128 slew misses. Total wire length is
6.40 m, 1.82 m on met1, 1.82 m on met2, 1.50 m on met3 and 1.26 m on met4.

3. Sign-off
===========

The run took 70 minutes and ended ``SIGNOFF FAIL`` with 23 checks passed. The
excerpt of its report is ``s3a_signoff.txt``. DRC, LVS, routing, grid, IR
drop (0.06 %), placement, macros, crossings, structure, the bench, gate
simulation, coverage and mutants passed. The misses are listed below with
their cause, and the fix that followed in commits 8cebf9f and 5bed919.

=================================  ===========================================  ==========================================
Item                               Cause                                        Fix
=================================  ===========================================  ==========================================
equiv: 10,082 registers, 16        scan chains exist only in the layout         ``[[inserted]]`` holds ``scan_en`` at 0
outputs differ
rtl: no result                     reading the RTL flat ran past 15 minutes     ``patience = 3``
antenna: 1 net                     long met4 run to a FIFO read clock pin,      diode beside each clocked SRAM clock pin
                                   1,300 against 400, passed by the router
electrical: port_buffers           repair took out the buffer of rout_ready     input buffers put back before routing
electrical: 2,147 slew pins (ss)   1,400 on the scan enable tree, whose nets    tree nets repaired; 20 % slew and load
                                   were held from repair; 700 after routing     margins
clocks: slew 629 ps (tt),          SRAM clock pins joined straight to leaves    clock buffer at the leaf driver carries
port skew 0.81 ns                  loaded those leaves with a long wire         the wire to each SRAM
slack: hold in shift, -0.067 ns    fabric to core paths, false for hold in      the layout's constraints keep hold
                                   the functional constraints that the flow     between the two clocks
                                   repairs
slack: output rin_ready -0.65 ns   the core reset reaches the port gate at      none yet
                                   the end of a 15-buffer chain
slack: setup -0.75 ns, 188 ends    row sequencer to SRAM address, FIFO read     none yet
                                   data, leaf logic
record                             no recorded figures yet                      recorded with the next whole run
=================================  ===========================================  ==========================================

The five worst setup paths at the slow corner in functional mode were::

    u_control/u_row_sequencer/write_bank[5]  -> u_row_banks/g_bank[3] addr0[1]        -0.754
    u_output_buffer/returned_pad             -> u_output_buffer/rout_data[36]         -0.746
    u_core_reset/stage2                      -> rin_ready                             -0.647
    u_read_crossbar/g_leaf[0].read_data[0]   -> g_leaf[0].u_leaf/gap_widened[6]       -0.608
    g_leaf[0].u_leaf/next_last_column[0]     -> g_leaf[0].u_leaf/current_clip_none    -0.563

With the configuration of commit 5bed919, the two logic checks were run
again on the same layout (``--only rtl,equiv``, output
``build/signoff/s3a-logic``). Both passed, equiv with 6 of 6 items in 2
minutes and rtl with 6 of 6 in 29 minutes, compared with ``scan_en`` at 0
and without the 16 scan outputs.

4. Not checked
==============

DRC and LVS treat the SRAMs as black boxes. Timing through the SRAMs rests on their typical-only
views and is an estimate. Metal density was not checked by the command.

5. Trials that followed
=======================

Three trials ran on 4 threads while the fixes were written, none of them on a
committed flow.

* s3b turned the element store to R180, so that its port-0 address pins face
  the band instead of the west row-end column, which carried 3,774 of the
  congestion report's 20,710 overflow in run s3a, mostly at those pins. The
  full global route overflowed by 19,186 tracks against 16,133, so the
  change was dropped and the run stopped during detailed routing.
* s3c carried the fixes of commit 8cebf9f but an earlier filter of the port
  buffer script, which also buffered ports that drive only an inverter, a
  delay cell or an antenna diode (202 ports). It was stopped in detailed
  routing.
* s3d is s3c from placement on, with the clock buffers at the SRAM clock
  pins. Global routing gave 16,888 tracks of overflow and -2.81 ns of setup
  slack on global-route parasitics (-0.93 ns in run s3a), worst on FIFO
  write data and ``rout_valid``. Detailed routing went down to 25 violations
  and then restarted again and again between 25 and 240, all in the mouth
  of the side channel between the FIFO columns at (2,235, 960) um and at the
  west ports. It was stopped after 95 minutes.

The same layout on 8 threads (variant base, the flow of commit 8cebf9f) still
had 1,488 violations after 48 minutes. With the router's wall time bounded
to 30 minutes (commits c23df63 to 10f57a2) it stopped at 1,280, and the
final extraction then refused the layout for 675 shorts (RCX-0577), so no
GDS was written. Run base2 left out the clock-pin diodes and run s3f the
slew margins and the shift-hold constraint; neither closed (4,159 and
13,989 violations when stopped). The repairs of commit 8cebf9f were then
taken back (commit 6257c7f), and their items are open again in
``signoff/pending``.

6. Run s3e
==========

Run s3e is the flow of commit 6257c7f from synthesis on 8 threads, in a
clean build folder. It repeats run s3a to the track: 16,133 tracks of
global overflow and the same violation counts in the first router passes.
With the 30-minute bound and without the antenna rounds after routing, the
router stopped after 16 minutes at 518 violations, reported as not moving
(DRT-9984), and the final extraction refused the layout for 391 shorts.
Run s3a had closed in the second route of those rounds. The bound and the
skipped rounds were taken out again (commits 172ad1d and 6cf2ef1), and the
route of run s3e was repeated with them. It then closed like run s3a::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The final stage wrote the GDS, the flow's final report read -0.97 ns of
setup slack as in run s3a, and the route check, the wiring check with its
failing copy and the final slack gate passed. The route took 17.5 minutes
with the finishing stage, while an equivalence check and the scan
simulations shared the cores. On the final netlist of variant base (commit 10f57a2, routed with 1,280
violations left), the scan shift through all 16 chains, the four-state
reset simulation and the equivalence with the RTL passed, so these steps
work on a routed netlist; they were not run on run s3e itself. No new sign-off run was made on run s3e, since its
layout repeats that of run s3a.
