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

![Routed layout](doc/rlm_routed.png)

The picture shows the signal wiring on met1 to met4 around the 14 SRAM
macros of run p7g, the layout that the committed flow makes (made by
`make routed-picture doc-picture`). The macro rows are flush with both core
edges, B8 and the element store stand back to back at the west edge, and the
output FIFO fills the east end beside the pixel gap (RLM engine design plan,
section 9). The global-route overflow of the same floorplan (run p6o, whose
global route run p7g repeats) is shown below, summed over met1 to met4 in
10 um tiles with the macros in grey (made by `make congestion-picture`).

![Global-route overflow](doc/rlm_congestion.png)

The block is **not signed off**. It reaches GDS at full size, and the whole
sign-off command has run on it in both modes at all three corners. The last
whole run that completed, on the layout of run p7d (flow of commit
`2fe66a8`), passed 25 checks and failed setup, DRC, clock and electrical
items (`runs/p7d_signoff.txt`). The committed flow (commit `e7406fb`) makes
the layout of run p7g, which adds the tie cells' padding through detailed
routing; its whole run was lost to memory (`runs/p7.rst`, section 8), so it
was judged with `--only` on every check that reads the layout or its
netlist (`runs/p7g_signoff.txt`). Setup misses by 0.298 ns on 68 endpoints
(TNS 7.8 ns, against 13.7 ns in run p6o), every other timing item passes,
DRC, LVS, routing, antennas, the grid and IR drop pass, 400 pins break the
slew limit, and the clock checks are given below. Every miss stands in
`signoff/pending`. `runs/signoff.csv` still holds the figures of run p4i:
those that the whole run of run p7d wrote there were lost before they were
committed, and its excerpt stands in their place.

## Targets and results

The targets of the specification are listed below against the latest
measured figure. Layout figures come from the sign-off command run with
`--only` on the layout of run p7g (flow of commit `e7406fb`); the bench,
coverage, mutant and RTL figures from the whole run of run p7d, whose RTL
and netlist are the same; the port checks and scan shift from the project's
own checks on run p7g and from a CI run on commit `320c6a3`. Timing through
the SRAMs rests on their typical-only views and is an estimate.

| Target | Specification | Result | Run | State |
|---|---|---|---|---|
| Core clock | 10.0 ns, ss 1.60 V 100 C, OCV 5 %, 0.3 ns uncertainty | Setup -0.298 ns, 68 of 20,865 endpoints (TNS 7.8 ns); the worst is a leaf register that repair left 200 um from its pins | p7g sign-off | Open |
| Fabric clock | 20.0 ns, 0.6 ns uncertainty | Judged together with the core clock in the functional setup item, which fails | p7g sign-off | Open |
| Scan shift | 40.0 ns on `clk` | Setup and hold met; the shift simulation passes all 16 chains (10,105 flops) | p7g sign-off, `make scan-shift` on p7g | Met |
| Hold | 50 ps, also at ff | Met in both modes at all corners, +0.091 ns | p7g sign-off | Met |
| Port budgets | rin 4.0, rout 4.5, pix 5.0, AHB 9.0 ns | Met at every port | p7g sign-off | Met |
| Port skew | 0.5 ns at the port registers | 0.699 ns on `clk` at ss, 48 of 642 port registers over (the `rout_data` registers) | p7g sign-off | Open |
| Slew and capacitance | 0.5 ns data slew, library capacitance | 400 pins over the slew limit at ss (97 at tt, 36 at ff); capacitance met | p7g sign-off | Open |
| Clock slew | 150 ps at tt | 182.5 ps on 2 of 10,105 register clock pins, behind one `buf_1` leaf buffer | p7g sign-off | Open |
| Outline | 3:2, 56 % utilization | Die 2,934.80 x 1,972.00 um (5,787,426 um2), 55.3 % placed | layout check of run p6o, whose placement p7g keeps | Met |
| Pin edges | pixel bus north to south, rin and AHB west, rout east | Layout check passes | layout check | Met |
| Layers | signals met1 to met4, grid met4 and met5 | Layout check and routing check pass | p7g sign-off | Met |
| Static IR drop | 3 % per rail, 10 mW per SRAM | 0.06 %, fed at the met5 pins, 294 mW | p7g sign-off | Met, estimate |
| Routing, DRC, LVS | clean | No router violation; routing, DRC and LVS pass (SRAMs as black boxes); global route overflows by 8,927 tracks before detailed routing | p7g sign-off | Met but overflow |
| Antennas | clean | No net over | p7g sign-off | Met |
| Throughput | at least 3,600 candidates per 1,000 cycles | 3,724 at 11 leaves and at 16 | p7d sign-off, `make bench-leaves16` | Met in RTL simulation |
| First-run latency | at most 10 cycles at 16 leaves | 10 at 16 leaves and at 11 | p7d sign-off, `make bench-leaves16` | Met in RTL simulation |
| Testbench | every run passes, 90 % coverage, mutant bars | 16 of 16 bench items, coverage and mutants pass; gate simulation 24 of 24 | p7d sign-off, gate simulation p7g | Met |
| Port check, equivalence | sky130 and IHP netlists equal to the RTL | Both synthesized netlists proved equal; the routed netlist of run p7g equal to the RTL; the RTL check passes 6 of 6 | CI of `320c6a3` (eq-synth, eq-ihp, eq-flow), p7d sign-off | Met |
| Port check, simulation | cycle-identical streams of both netlists | Equal on every output port in all 60,906 cycles of the sustained workload | CI of `320c6a3` (port-sim) | Met |

The sizing parameter `LEAVES` is 11. The latency bound is stated at 16
leaves, and the latency and workload runs are also simulated at 16 leaves on
a build copy of the design package (`make bench-leaves16`, in CI); both
counts give 10 cycles and 3,724 candidates per 1,000 cycles. The 85,000
cells of the requirements were an estimate. The 14 macros fix the smallest
3:2 outline, the 56 % utilization then fixes the placed cell area, and 11
leaves give that area; 8 leaves, the count nearest 85,000 placed cells,
would leave the outline at 44 % (`runs/leaves8.rst` to `runs/leaves16.rst`).
Synthesis gives 78,976 cells (commit `6fc9622`; 79,350 before it; the
sign-off command counts 78,962), placement 116,678 before the clock tree
(run arr3f), and the routed layout of run p4i 119,667 with taps, fill and
decap left out. The RTL was frozen at commit `0d78b2c`; the one change since, commit
`3aa6aa3`, gates the two stream handshakes with the core reset, because the
bench run of both resets from a random start failed without it. The outline
is set in `flow/config.mk`.

## What is open

The open items stand in `signoff/pending`, each with its figure and cause. In
short:

- Setup misses by 0.298 ns at the slow corner. The worst path ends at the
  register `gap_widened[13]` of leaf 4, which the repair on the global
  routes legalized 480 um from its pins; the flow now moves such cells back
  (`flow/far_cells.tcl`), but the nearest free site in the full west field
  is still about 200 um away. The other misses run from the output buffer's
  returned bank across the FIFO bank row to `rout_data`, and between leaves
  through the crossbar's arbitration.
- Port skew of 0.699 ns on `clk`: the `rout_data` registers are clocked 0.7 ns
  late through a tree net that the router takes round the FIFO banks into a
  `buf_2`, which the tree builder chose; repair does not change the tree
  (`runs/p7.rst`, section 3).
- Slew at 400 pins: mostly short nets whose drivers setup repair chose
  against the estimate's lighter wire; the kit's extraction gives them 2.4
  times the estimated slew at the median (`runs/p7.rst`, section 4).
- Clock slew of 182.5 ps at tt on 2 clock pins behind a `buf_1` leaf buffer.
- Global routing overflows by 8,927 tracks before detailed routing, most in
  the west third of the field, the strip beside B8 and the FIFO middle
  channel (`runs/p6.rst`, section 11). The detailed router closes them.
- The whole command does not complete reliably on this machine: at -j 8 the
  RTL check ran it out of memory, and at -j 4 one whole run completed in
  62.5 minutes with every check judged and the RTL check passing 6 of 6 (run
  p7d), while the next lost the command's own process to the kernel after
  25 minutes (run p7g). It stays listed with a `tool:` reason, and the
  layout of run p7g was judged with `--only`.
- Flat timing across a hierarchy is not needed while the design has one
  level, and the SDC sets no clock-path slew limit; the clock tree report
  (`make clock-report`) gives insertion, skew and clock slew at each corner
  and mode, and the SRAM clock pins against their read registers.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the lock and design checks and the testbench with coverage
and mutants through the sign-off command, the latency and workload runs at
16 leaves with their failing case, synthesis of both kits and their
equivalence with the RTL, the port check by simulation and its failing copy,
placement at full size, the layout check and its failing case, the slack
gate against `signoff/pending`, the early sign-off run on the placed layout,
the clock tree, the global-route gate, detailed routing with the router
violation gate and the wiring check and its failing copy, the finishing
stage with its slack gate, equivalence of the last layout netlist, the scan
shift and four-state reset simulations of that netlist with their failing
copies, the hand-off views with their checks and damaged copies, the clock
tree report with its failing limit, and closes with a count of passed and
failed steps.

`make signoff` rebuilds from the checkout to GDS and runs the whole sign-off
command and the project's own checks (layout check, scan shift, four-state
reset simulation, port check, hand-off views and clock report); its step
logs go to
`build/signoff/steps/`.

| Target | Result |
|---|---|
| `make synth` | sky130hd netlist in `build/synth/` |
| `make synth-ihp` | IHP SG13G2 reference netlist, synthesis only |
| `make eq-synth`, `make eq-ihp`, `make eq-flow` | equivalence with the RTL |
| `make place` | floorplan, grid, scan and placement in `build/flow/` |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global and detailed routing, fill and GDS |
| `make route-gate`, `make route-check` | global routing and detailed routing, each passing a miss only while `signoff/pending` lists it |
| `make handoff` | GDS, LEF, Liberty of three corners, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | everything from the checkout to the sign-off verdict |
| `make signoff-run SIGNOFF_RECORD=1` | the whole command on the routed layout, writing its figures to `runs/signoff.csv` |
| `make port-sim` | both netlists compared cycle by cycle on the sustained workload |
| `make scan-shift`, `make xprop` | scan shift and four-state reset simulations of the layout netlist |
| `make check-layout` | floorplan, pin, layer and scan targets of the placed layout |
| `make check-views`, `make check-views-bad` | the hand-off views read as an integration team reads them: LEF in an empty top against the GDS, each Liberty view against flat timing, netlist with SPEF and both modes' SDC |
| `make clock-report` | insertion, skew and clock slew at each corner and mode, and each SRAM clock pin against its read registers |
| `make bench-leaves16` | the latency and workload runs at 16 leaves, in RTL simulation |
| `make bench-signoff`, `make early-signoff` | testbench, and constraints and taps of the placed layout, through the sign-off command |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files. `PNR_VARIANT` names the layout variant under
`build/flow/` (base by default), and `signoff run signoff/rlm.toml -D
variant=NAME` judges that variant.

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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and hand-off scripts |
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run records |
