# RLM engine

The RLM engine dilates or erodes binary images held as run lists, for the
line-scan inspection vision processor. Lines are up to 16,384 pixels, the
structuring element has up to 8 rows and one segment for each of 11 leaf
streams, and a sorted interval-union tree merges four candidate intervals per
cycle. Runs arrive on a 32-bit valid/ready stream, leave two at a time on a
64-bit stream, and the block is set up over 32-bit AHB-Lite. The 160-bit
pixel bus of the sensor interface passes through the block in two stages.
This is the sky130hd (sky130_fd_sc_hd) port of the IHP SG13G2 design, with
the same register map, stream behaviour and cycle timing, at 100 MHz.

![Placed layout](doc/rlm_placed.png)

The picture shows placed cell density around the 14 macros at the frozen
outline of run freeze, in the second macro arrangement (made by `make layout-picture doc-picture`).

The global-route overflow of the same run after the clock tree is shown
below, summed over met1 to met4 in 10 um tiles with the macros in grey (made
by `make congestion-picture`).

![Global-route overflow](doc/rlm_congestion.png)

The block is **not signed off**. At full size it has been placed at the
outline fixed at the RTL freeze and taken through the clock tree. Global
routing still overflows, so detailed routing, GDS and the sign-off run have
not been reached.

## Targets and results

The targets of the specification are listed below against the latest
measured figure. The figures come from the runs named in the table, made on
commit `cec0666` (run arr3f, the RTL of `3aa6aa3`), `9018d7b` (port check by
simulation) and `afbf548` (testbench, coverage and mutants through the
sign-off command), with records in `runs/`. Timing figures
are the flow's estimates on placement parasitics, not sign-off results, and
rest on the typical-only SRAM views.

| Target | Specification | Result | Run | State |
|---|---|---|---|---|
| Core clock | 10.0 ns, ss 1.60 V 100 C, OCV 5 %, 0.3 ns uncertainty | Worst setup slack -0.18 ns at placement (ideal clocks), +0.68 ns after the clock tree and repair, estimates | arr3f | Open until routed |
| Fabric clock | 20.0 ns, 0.6 ns uncertainty | Met after the clock tree, estimate | arr3f | Open until sign-off |
| Scan shift | 40.0 ns on `clk` | Constrained; the shift simulation passes all 16 chains (10,105 flops) | `make scan-shift` | Open until sign-off |
| Hold | 50 ps, also at ff | +0.15 ns after the clock tree, estimate | arr3f | Open until routed |
| Port budgets | rin 4.0, rout 4.5, pix 5.0, AHB 9.0 ns | In the constraints; sdc and constrained checks pass | early sign-off | Open until sign-off |
| Outline | 3:2, 56 % utilization | Die 2,934.80 x 1,972.00 um (5,787,426 um2), 55.8 % placed | arr3f | Met at placement |
| Pin edges | pixel bus north to south, rin and AHB west, rout east | Layout check passes | arr3f | Met at placement |
| Layers | signals met1 to met4, grid met4 and met5 | Layout check passes | arr3f | Met at placement |
| Static IR drop | 3 % per rail, 10 mW per SRAM | 0.51 % on VDD, edge feed, 16-leaf trial, estimate | leaves16 | Open |
| Throughput | at least 3,600 candidates per 1,000 cycles | 3,724 | bench workload | Met in RTL simulation |
| First-run latency | at most 10 cycles | 10 | bench latency | Met in RTL simulation |
| Testbench | every run passes, 90 % coverage, mutant bars | 12 of 12 runs, 100 % of lines and branches, 28 of 30 and 17 of 20 mutants | verify-signoff | Met in RTL simulation |
| Port check, equivalence | sky130 and IHP netlists equal to the RTL | Both synthesized netlists and the netlist after the clock tree proved equal | eq-synth, eq-ihp, eq-flow | Met |
| Port check, simulation | cycle-identical streams of both netlists | Equal on every output port in all 60,906 cycles of the sustained workload | portcheck | Met |
| Routing, DRC, LVS, antennas | clean | Global route overflows by 13,742 tracks after the clock tree in the flow (16,242 in the estimate of run arr3f); not routed | arr3f, CI | Open |

The sizing parameter `LEAVES` is 11. Trial placements at 8 to 16 leaves are
recorded in `runs/`; 11 is the count nearest 85,000 placed cells at which
the planned macro rows fit the 56 % outline. The timing changes made since
raised the count to 79,405 synthesized and 116,678 placed cells at the
planned cell area (run arr3f).

The RTL was frozen at commit `0d78b2c`. The one change since, commit
`3aa6aa3`, gates the two stream handshakes with the core reset, because the
bench run of both resets from a random start failed without it; all twelve
bench runs now pass. The outline follows from the placed cell area of the
third macro arrangement (976,000 um2, run arr3) and is set in
`flow/config.mk`.

## What is open

The open items stand in `signoff/pending`, each with its figure and cause. In
short:

- Global routing overflows by 13,742 tracks after the clock tree in the
  flow's own stage (CI run of commit `cec0666`; 16,242 in the estimate of
  run arr3f). The third macro arrangement, with B8 over the element store at the
  west end and the read registers and pixel stages held at their pins
  through global placement, cut this from 51,642 tracks in the second
  (`runs/arr3.rst`). The band west of the output FIFO still holds 73 % of
  its area in cells, and the side channel between the FIFO columns is the
  tightest spot. Until the route is clean, detailed routing, antenna repair,
  fill, GDS, the hand-off views and the sign-off run in both modes are not
  done.
- Setup slack at placement is -0.18 ns, within 5 % of the period but not
  met, and it varies with the placement seed (down to -1.77 ns in the
  trials); after the clock tree the flow reads +0.68 ns on placement
  parasitics.
- The bench has not been run on the netlists (the sign-off command's gate
  simulation), and the equivalence of the layout netlist with the
  synthesized one has not been judged by the sign-off command.
- The SDC sets no clock-path slew limit, so no clock slew script is needed;
  flat timing across a hierarchy is not needed while the design has one
  level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the lock and design checks and the testbench with coverage
and mutants through the sign-off command, synthesis of both kits and their equivalence with the RTL,
the port check by simulation and its failing copy, placement at full size,
the layout check and its failing case, the slack gate against
`signoff/pending`, the early sign-off run on the placed layout, the clock
tree, the global-route gate, equivalence of the last layout netlist, the scan
shift and four-state reset simulations of that netlist with their failing
copies, and closes with a count of passed and failed steps.

| Target | Result |
|---|---|
| `make synth` | sky130hd netlist in `build/synth/` |
| `make synth-ihp` | IHP SG13G2 reference netlist, synthesis only |
| `make eq-synth`, `make eq-ihp`, `make eq-flow` | equivalence with the RTL |
| `make place` | floorplan, grid, scan and placement in `build/flow/` |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global and detailed routing, fill and GDS |
| `make route-gate` | global routing, passing an overflow only while `signoff/pending` lists it |
| `make port-sim` | both netlists compared cycle by cycle on the sustained workload |
| `make scan-shift`, `make xprop` | scan shift and four-state reset simulations of the layout netlist |
| `make congestion` | global-route estimate of the placement |
| `make check-layout` | floorplan, pin, layer and scan targets of the placed layout |
| `make bench-signoff` | lock, design and testbench through the sign-off command |
| `make early-signoff` | constraints and taps of the placed layout |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst` with their versions, OpenROAD-flow-scripts, Verilator,
OpenROAD and KLayout, and the sky130A and ihp-sg13g2 kits.

## Contents

| Folder | Contents |
|---|---|
| `rtl/common` | the RTL shared by both kits |
| `rtl/sky130`, `rtl/ihp` | memory, clock-gate and clock-mux wrappers of each kit |
| `tb/`, `model/` | the top-level testbench, the bitmap reference model and unit benches |
| `constraints/` | constraints by mode |
| `flow/` | floorplan, grid, scan and placement scripts |
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run records |
