.. ============================================================================
.. integration.rst
.. Integration notes of the RLM engine hard block
.. ============================================================================

=============================
RLM engine integration notes
=============================

1. Block
========

The RLM engine is delivered as one hard block, ``rlm_top``, laid out on
sky130hd (sky130_fd_sc_hd). It has 11 leaf streams, 111,275 standard cells
(taps and fill excluded) and 14 SRAM macros, and its outline is a rectangle
3:2 wide. Its function, ports and registers are specified in the RLM engine
interface specification, and its design in the RLM engine design plan. The
measured figures of section 10 are those of the layout that the block's
flow builds (run p10m).

2. Pins
=======

2.1 Sides
---------

The pins are placed by interface on the edges listed below.

==============  ======================================================  ======  =======
Edge            Ports                                                   Pins    Layer
==============  ======================================================  ======  =======
North           ``pix_in[159:0]``                                       160     met2
South           ``pix_out[159:0]``                                      160     met2
West            ``rin_*``, ``ahb_*``, ``clk``, ``rst_n``, ``fclk``,     166     met3
                ``frst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
                ``scan_out``
East            ``rout_*``                                              66      met3
==============  ======================================================  ======  =======

The layers are those planned and are confirmed by the LEF view. The pixel bus
keeps the neighbours' bit order. Bit k of ``pix_in`` and bit k of ``pix_out``
are at the same x position, with bit 0 at the west end, so the bus runs
straight across the block. The 160 pins of each edge lie within a 142 um gap
between two macros, at the 0.46 um met2 pitch. The macro rows are flush with
all four core edges, so the west and east pins lie between the macro rows.
The west pins come in two groups, at the mouths of the two strips beside the
west macros: the run input, clocks, resets, test pins and scan inputs beside
B8, and the AHB-Lite bus and scan outputs beside the element store. The
``rout`` pins are near the middle of the east edge, in front of the output
buffer's channel.

2.2 Positions
-------------

The pin positions below are taken from the routed layout of run p10m and
agree with its LEF view. The full list with coordinates is in the LEF view.

================================  =========================================
Item                              Value
================================  =========================================
x range of ``pix_in`` and         1,435.89 to 1,509.03 um, bit 0 west, every
``pix_out``                       0.46 um
y range of the west pins          458.66 to 532.78 um (bus and scan
                                  outputs), 1,421.54 to 1,496.34 um (run
                                  input, clocks, resets, test, scan inputs)
y range of the east pins          963.90 to 1,008.10 um
Order along the west edge,        ``scan_out``, ``ahb_resp``, ``ahb_rdata``,
south to north                    ``ahb_readyout``, ``ahb_ready``,
                                  ``ahb_wdata``, ``ahb_mastlock``,
                                  ``ahb_prot``, ``ahb_burst``, ``ahb_size``,
                                  ``ahb_write``, ``ahb_trans``, ``ahb_addr``,
                                  ``ahb_sel``, then ``rin_data``,
                                  ``rin_ready``, ``rin_valid``, ``scan_en``,
                                  ``test_mode``, ``rst_n``, ``clk``,
                                  ``frst_n``, ``fclk``, ``scan_in``
Spacing                           one met3 track (0.68 um) in the south
                                  group, two (1.36 um) in the north group
                                  and one on the east edge
================================  =========================================

3. Clocks
=========

The block has two functional clocks and one test clock, listed below.

==========  =========  =============================  =================================
Clock       Mode       Frequency                      Requirement at the pin
==========  =========  =============================  =================================
``clk``     func       100 MHz                        High time 4.75 to 5.25 ns
``fclk``    func       50 MHz at most                 None, asynchronous to ``clk``
``clk``     shift      25 MHz                         Test clock of every scan chain
==========  =========  =============================  =================================

The duty cycle limit of ``clk`` (47.5 to 52.5 %) is part of the block's
timing. The row banks give their read data after the falling edge of
``clk``, and the register that takes it has only the rest of the period. The
block is signed off with the falling edge at 5.25 ns, and a falling edge
later than that at the pin takes margin from that path. ``fclk`` may have any phase and any lower
frequency. In shift mode ``fclk`` is not used, because the fabric registers
are clocked from ``clk`` through the block's clock mux.

The clock insertion delay from ``clk`` and ``fclk`` to the port registers is
given in the Liberty views, and its mean figure in section 10.

4. Resets
=========

The resets are listed below with the conditions that the chip must meet.

==========  ============  =======================  ==============================
Reset       Assertion     Release                  Minimum low time
==========  ============  =======================  ==============================
``rst_n``   Asynchronous  Any time, synchronized   3 ``fclk`` periods (60 ns at
                          inside the block         50 MHz)
``frst_n``  Asynchronous  On a rising edge of      2 ``fclk`` periods (40 ns at
                          ``fclk``, with the       50 MHz)
                          recovery and removal
                          times of the Liberty
                          views
==========  ============  =======================  ==============================

``frst_n`` is the reset of the AHB-Lite fabric and is not synchronized in the
block. Either reset may be asserted alone. What each one clears, and the
outcome of a transfer in flight, are given in the interface specification
(sections 4.2, 4.3 and 6). The pixel bus keeps running through both.

5. Modes and test pins
======================

The modes are listed below with the levels of the test pins.

========  =============  ===========  ========================================
Mode      ``test_mode``  ``scan_en``  Clocks and resets
========  =============  ===========  ========================================
func      0              0            ``clk`` and ``fclk`` run, ``scan_in``
                                      is not used
shift     1              1            ``clk`` at 25 MHz clocks both domains,
                                      ``rst_n`` and ``frst_n`` held high
========  =============  ===========  ========================================

``test_mode`` is a static pin. It selects the clock of the fabric registers
through a plain multiplexer and bypasses the core reset synchronizer, so it
changes only while both clocks are stopped or both resets are asserted. The
block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Every
register is on a chain, the pixel stages included, and the fabric registers
form a chain of their own. ``scan_out`` carries the last register of each
chain and is not defined in functional mode. Capture is not a signed-off
mode. The chain lengths and the shift timing at the scan pins are given in
section 10 and in the shift-mode SDC.

6. Port budgets
===============

Port timing is given as the delay outside the block, counted from the mean
clock arrival at the block's port registers. An input delay is the time
after that clock edge at which the input reaches the pin, and an output delay
is the time that the outside needs from the pin to its next register. The
block takes the rest of the period, less the setup uncertainty. The budgets
are listed below, with a minimum delay of 0 ns on every port.

==========  =======  ==========  =====================  ========================
Ports       Clock    Period      Delay outside (in      Period less the delay
                                 and out)               outside
==========  =======  ==========  =====================  ========================
``rin_*``   clk      10.0 ns     4.0 ns                 6.0 ns
``rout_*``  clk      10.0 ns     4.5 ns                 5.5 ns
``pix_*``   clk      10.0 ns     5.0 ns                 5.0 ns
``ahb_*``   fclk     20.0 ns     9.0 ns                 11.0 ns
==========  =======  ==========  =====================  ========================

Every input is driven by ``sky130_fd_sc_hd__buf_4`` in the block's timing,
and every output drives 10 fF, or 20 fF on the pixel bus. A stronger load or
a weaker driver at the chip must be timed with the block's Liberty views.
The clock arrival that the budgets count from is the mean arrival at the
port registers, so the chip balances its neighbours against that figure.

7. Power
========

The block has the supplies ``VDD`` and ``VSS``. Its grid has met1 rails,
vertical met4 straps and horizontal met5 straps, and the met5 straps are the
block's supply pins. Signals use met1 to met4, so the chip routes no signal
over the block, and met5 over the block carries only the block's straps. The
chip joins the straps on met5 at the block edge.

The block is signed off for a static IR drop of 3 % on each rail, measured
from its met5 straps, with 10 mW for each SRAM macro. That is the block's
share of the chip's budget. The drop of the chip grid up to the block's
straps adds to it, and must fit in the chip's own share. The block's power
on the sustained workload is given in section 10.

8. Hand-off views
=================

The views below are built from the block's checkout by its Makefile, with
``make final handoff``, and are written to ``build/handoff/``.

===================  ============================================================
View                 Content
===================  ============================================================
GDS                  Full layout, SRAM macros included
LEF                  Outline, pins and obstructions on met1 to met5
Liberty              ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, functional
                     mode, each corner written in a session of its own
Netlist              Routed gate-level Verilog of ``rlm_top``
SPEF                 Parasitics of the layout flow's extraction
SDC                  The constraints of both modes, and the functional
                     constraints after the clock tree from which the Liberty
                     views are written
Memory and gate map  Section 9 of this document
===================  ============================================================

The Liberty views are written from constraints without driving cells, since
those name the slow library, and with the source latency of the clocks left
out, so that each view carries only the block's own insertion delay.

Each Liberty view agrees with flat timing of the routed block at its corner
within 30 ps at every port (``make check-views``, run p10m), except at
``ahb_write``, where the view is pessimistic by up to 182 ps at ss (104 ps
at tt, 45 ps at ff): the view's writer takes several inputs of a gate on
their paths to switch together, which flat timing does not.

The SRAM macros have typical timing views only. The block is timed with their
delays derated to the slow corner, and every timing figure of the block's
views that rests on them is an estimate.

9. Memory and clock-gate map
============================

The memories, the clock gates and the clock mux of the IHP reference are
replaced on sky130 as listed below. The instances are named by their path in
``rlm_top``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 6 23 23

   * - Wrapper
     - Instances
     - Count
     - IHP reference cell
     - sky130 cell
   * - ``rlm_sram_512x32_1p``
     - ``u_row_banks/g_bank[0..8].u_sram/u_macro``
     - 9
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - ``rlm_sram_256x32_1p``
     - ``u_control/u_element_store/u_macro``
     - 1
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``rlm_sram_512x32_2p``
     - ``u_output_buffer/g_bank[0..3].u_sram/u_macro``
     - 4
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - ``rlm_clock_gate``
     - ``g_leaf[0..10].u_leaf/u_current_gate`` and ``u_next_gate``
     - 22
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp``
   * - ``rlm_clock_gate``
     - ``u_merge_tree/g_level[l].g_node[n].g_merge.u_node/g_queue[0..1].u_queue_gate``,
       both queues of the ten merge nodes
     - 20
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp``
   * - ``rlm_clock_gate``
     - ``u_coalescer/u_body_gate``, ``u_head_gate``, ``u_queue_gate``,
       ``u_slot_gate``, ``u_state_gate``
     - 5
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp``
   * - ``rlm_clock_gate``
     - ``u_control/u_element_loader/u_context_gate``,
       ``u_control/u_register_file/u_frames_in_gate``, ``u_frames_out_gate``,
       ``u_rdata_gate``, ``u_control/u_row_sequencer/u_out_settings_gate``,
       ``u_row_gate``, ``u_control/u_store_data_gate``
     - 7
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp``
   * - ``rlm_clock_mux``
     - ``u_fabric_clock_mux/u_mux``
     - 1
     - ``sg13g2_mux2_2``
     - ``sky130_fd_sc_hd__mux2_2``

On sky130 the single-port wrappers use port 0 of the two-port macro and hold
port 1 deselected, and the output FIFO banks write on port 0 and read on port
1. Every write enables all four byte lanes. The sky130 macros give their read
data after the falling edge of ``clk`` where the IHP macros give it after the
rising edge, and a read register beside each sky130 macro keeps the cycle
timing of the IHP block. The clock gates take ``scan_en`` as their test
enable. The wrapper instantiates ``sdlclkp_2`` and the mux ``mux2_2``, and
repair sizes them to the load: the routed layout of run p10m has 7
``sdlclkp_1``, 18 ``sdlclkp_2``, 29 ``sdlclkp_4`` and a ``mux2_8``. The
full instance list is written with the hand-off views.

The read timing of each macro against its read registers is given in
section 10, as measured by the block's clock report.

10. Measured values
===================

The values below were measured on the layout of run p10m, at the slow corner
in functional mode unless noted. The clock arrival and skew at the port
registers, the power and the IR drop come from its sign-off run; the SRAM
clock figures come from the block's clock report (``make clock-report``) on
the flow's extraction.

=========================================  ==========================================
Value                                      Measured
=========================================  ==========================================
Die size (um)                              2,934.80 x 1,972.00
Core size (um)                             2,904.44 x 1,939.36
Standard cells                             111,275, taps and fill excluded
Registers                                  10,570
Clock gates                                54 (7 ``sdlclkp_1``, 18 ``sdlclkp_2``,
                                           29 ``sdlclkp_4``)
Mean ``clk`` arrival at port registers     3.520 ns (1.937 ns at tt, 1.273 ns at
                                           ff)
Skew of ``clk`` at port registers          0.382 ns (0.242 ns at tt, 0.175 ns at
                                           ff)
Mean ``fclk`` arrival at port registers    1.546 ns
SRAM clock against read registers          -0.25 to +0.14 ns (read registers
                                           later than the macro pin is
                                           positive)
Scan chain lengths                         94, nine of 698 and six of 699
Power on the sustained workload            289 mW at the typical corner, 189 mW of
                                           it in the SRAM macros (estimate)
Static IR drop                             0.06 % (1.1 mV)
=========================================  ==========================================
