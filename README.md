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

The picture shows placed cell density around the 14 macros of run arr2
(made by `make layout-picture doc-picture`).

The block is **not signed off**. It has been taken at full size through placement, and in one run
(arr2cts) through the clock tree. Routing, GDS and the sign-off run are still
to come.

## Targets and results

The targets of the specification are listed below against the latest
measured figure. The figures come from the runs named in the table, made on
commits `699d31b` (arr2), `f4d4f94` (arr2cts) and `ef7d7a6` (testbench and
equivalence), with records in `runs/`. Timing figures at placement use
ideal clocks and are estimates of the flow, not sign-off results. Figures
that rest on the typical-only SRAM views are estimates.

| Target | Specification | Result | Run | State |
|---|---|---|---|---|
| Core clock | 10.0 ns, ss 1.60 V 100 C, OCV 5 %, 0.3 ns uncertainty | Worst setup slack -2.96 ns at placement, +0.41 ns after the clock tree and repair, placement estimates | arr2, arr2cts | Open |
| Fabric clock | 20.0 ns, 0.6 ns uncertainty | Met after the clock tree, estimate | arr2cts | Open until sign-off |
| Scan shift | 40.0 ns on `clk` | Constrained, not yet timed on a layout | - | Open |
| Hold | 50 ps, also at ff | +0.15 ns after the clock tree, estimate | arr2cts | Open |
| Port budgets | rin 4.0, rout 4.5, pix 5.0, AHB 9.0 ns | In the constraints, sdc and constrained checks pass | early sign-off | Open until sign-off |
| Outline | 3:2, 56 % utilization | 55.3 % placed | arr2 | Met at placement |
| Pin edges | pixel bus north to south, rin and AHB west, rout east | Layout check passes | arr2 | Met at placement |
| Layers | signals met1 to met4, grid met4 and met5 | Layout check passes | arr2 | Met at placement |
| Static IR drop | 3 % per rail, 10 mW per SRAM | 0.51 % on VDD, edge feed, 16-leaf trial, estimate | leaves16 | Open |
| Throughput | at least 3,600 candidates per 1,000 cycles | 3,724 | bench workload | Met in RTL simulation |
| First-run latency | at most 10 cycles | 10 | bench latency | Met in RTL simulation |
| Port check, equivalence | sky130 and IHP netlists equal to the RTL | Both synthesized netlists and the placed netlist proved equal | eq-synth, eq-ihp, eq-flow | Met |
| Port check, simulation | cycle-identical streams of both netlists | Not run yet | - | Open |
| Routing, DRC, LVS, antennas | clean | Not routed yet; global-route overflow remains | arr2 | Open |

The sizing parameter `LEAVES` is 11. Trial placements at 8 to 16 leaves are
recorded in `runs/`; 11 is the count nearest 85,000 placed cells at which
the planned macro rows fit the 56 % outline (108,232 placed cells in run
leaves11).

## What is open

The open items of the sign-off command stand in `signoff/pending`, each with
its figure and cause. In short:

- Setup slack at placement misses by up to 3 ns on the merge-node loop and the
  leaf widen path, and varies with the placement seed.
- The global-route estimate still overflows (15.6 % of the die after
  placement, 20.1 % after the clock tree), most of it at the output FIFO
  block's side channel.
- The clock tree is built in one run only, and detailed routing, fill, GDS
  and the full sign-off run are not done, so no hand-off view is built yet.
- The bench run that still fails (both resets from a random start state) is
  listed in `signoff/pending`. Mutants and
  coverage are not yet part of the integration run.
- The simulation half of the port check (both netlists with their own SRAM
  models) is not written.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the lock and design checks and the testbench through the
sign-off command, synthesis, equivalence of the synthesized netlist,
placement at full size, the layout check and its failing case, the slack
gate against `signoff/pending`, the early sign-off run on the placed layout,
and equivalence of the placed netlist, and closes with a count of passed and
failed steps.

| Target | Result |
|---|---|
| `make synth` | sky130hd netlist in `build/synth/` |
| `make synth-ihp` | IHP SG13G2 reference netlist, synthesis only |
| `make eq-synth`, `make eq-ihp`, `make eq-flow` | equivalence with the RTL |
| `make place` | floorplan, grid, scan and placement in `build/flow/` |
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
