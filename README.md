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
macros of run p9c, the layout that the committed flow makes (flow of commit
`67c7cff`, RTL of commit `5839b15`, made by `make routed-picture
doc-picture`). The macro rows are flush with both core edges, B8 and the
element store stand back to back at the west edge, and the output FIFO fills
the east end beside the pixel gap (RLM engine design plan, section 9). The
global-route overflow of the same layout is shown below, summed over met1 to
met4 in 10 um tiles with the macros in grey (made by `make
congestion-picture`).

![Global-route overflow](doc/rlm_congestion.png)

The block is **not signed off**. It reaches GDS at full size, and the whole
sign-off command has run on the layout of run p9c in both modes at all
three corners, in 40 minutes at -j 4 (`runs/p9c_signoff.txt`): SIGNOFF
FAIL, with 26 checks passed. Clocks failed on the port skew (0.619 ns
against 0.5 ns), which `signoff/pending` did not list then and lists now;
with it listed, a run of the clock checks alone gives them OPEN. Slack and
electrical are open on misses that `signoff/pending` lists: setup at the
slow corner misses by 1.955 ns on 183 endpoints (TNS 56.6 ns), recovery by
0.246 ns on 9, `rout_valid` its output budget by 0.558 ns, and in shift
mode one output by 3 ps and one hold path by 2.7 ps; 344 pins break the
slew limit and 3 the capacitance limit. Hold in functional mode, the other
port budgets, clock slew, DRC, LVS, routing, antennas, the grid, IR drop,
equivalence, the RTL check, gate simulation, the testbench, coverage and
mutants pass. The layout changed from that of run p8i with the merge node
of commits `a4bbc11` to `5839b15`, which shares equal starts by candidate
weight (`runs/p9.rst`): the merge tree and the leaves now meet within
0.6 ns, while the core reset tree, the FIFO block and the placed area got
worse. `runs/signoff.csv` holds the figures of that run. A CI run of the
tree of commit `4c109fe` from a clean clone with an empty home folder passed
all 33 steps of `make ci` and repeated run p9c to the last byte of its final
DEF: the first 10 steps in one call, the other 23 in a second call, because
the first had been started without `PDK_ROOT` in its environment and
stopped at placement; later commits change only documents.

## Targets and results

The targets of the specification are listed below against the latest
measured figure. Sign-off figures come from the whole sign-off run on the
layout of run p9c (flow of commit `67c7cff`, RTL of commit `5839b15`); the
scan shift, equivalence of the routed netlist and the layout check from the
project's own checks on run p9c; the port checks and the runs at both leaf
counts from the project's own checks on the RTL of commit `5839b15`. Timing
through the SRAMs rests on their typical-only views and is an estimate.

| Target | Specification | Result | Run | State |
|---|---|---|---|---|
| Core clock | 10.0 ns, ss 1.60 V 100 C, OCV 5 %, 0.3 ns uncertainty | Setup -1.955 ns, 183 of 21,943 endpoints (TNS 56.6 ns); the worst run through the core reset tree to far clock-gate enables, and over 2.4 mm to row bank B7; recovery -0.246 ns on 9 endpoints | p9c sign-off | Open |
| Fabric clock | 20.0 ns, 0.6 ns uncertainty | Judged together with the core clock in the functional setup item, which fails; the fabric paths meet | p9c sign-off | Open |
| Scan shift | 40.0 ns on `clk` | Setup met (+0.080 ns); one output misses by 3 ps and one hold path by 2.7 ps at ff; the shift simulation passes all 16 chains (10,666 flops) | p9c sign-off, `make scan-shift` on p9c | Open |
| Hold | 50 ps, also at ff | Met in functional mode at all corners (+0.127 ns at ff); -2.7 ps on one shift-mode path at ff | p9c sign-off | Open |
| Port budgets | rin 4.0, rout 4.5, pix 5.0, AHB 9.0 ns | Met at every port but `rout_valid`, which misses by 0.558 ns through the core reset tree | p9c sign-off | Open |
| Port skew | 0.5 ns at the port registers | 0.619 ns on `clk` at ss, 14 of 642 port registers over, at the `rout_data` registers | p9c sign-off | Open |
| Slew and capacitance | 0.5 ns data slew, library capacitance | 344 pins over the slew limit at ss (112 at tt, 71 at ff); 3 pins over their capacitance limit, the worst on FIFO middle-channel nets routed round the FIFO block | p9c sign-off | Open |
| Clock slew | 150 ps at tt | 128.4 ps at the worst clock pin | p9c sign-off | Met |
| Outline | 3:2, 56 % utilization | Die 2,934.80 x 1,972.00 um (5,787,426 um2), 57.4 % placed, 1.4 points over the target since the weighted merge node placed 44,000 um2 more | layout check of run p9c | Open |
| Pin edges | pixel bus north to south, rin and AHB west, rout east | Layout check passes | layout check of run p9c | Met |
| Layers | signals met1 to met4, grid met4 and met5 | Layout check and routing check pass | p9c sign-off | Met |
| Static IR drop | 3 % per rail, 10 mW per SRAM | 0.06 %, fed at the met5 pins, 296 mW | p9c sign-off | Met, estimate |
| Routing, DRC, LVS | clean | No router violation; routing, DRC and LVS pass (SRAMs as black boxes); global route overflows by 5,073 tracks before detailed routing | p9c sign-off | Met but overflow |
| Antennas | clean | No net over | p9c sign-off | Met |
| Throughput | at least 3,600 candidates per 1,000 cycles | 3,724 at 11 leaves and at 16; rows cut at column 0 within 112 % of the stated cycles | p9c sign-off, `make bench-leaves16`, `make bench-leaves11` on `5839b15` | Met in RTL simulation |
| First-run latency | at most 10 cycles at 16 leaves | 10 at 16 leaves and at 11 | p9c sign-off, `make bench-leaves16` on `5839b15` | Met in RTL simulation |
| Testbench | every run passes, 90 % coverage, mutant bars | 16 of 16 bench items, coverage and mutants pass; gate simulation 24 of 24 | p9c sign-off | Met |
| Port check, equivalence | sky130 and IHP netlists equal to the RTL | Both synthesized netlists proved equal to the RTL, the IHP reference synthesized again from the changed RTL; the routed netlist of run p9c equal to the RTL; the RTL check passes 6 of 6 | `make eq-synth eq-ihp` on `5839b15`, `make eq-flow` on p9c, p9c sign-off | Met |
| Port check, simulation | cycle-identical streams of both netlists | Equal on every output port in all 60,906 cycles of the sustained workload | `make port-sim` on `5839b15` | Met |

The sizing parameter `LEAVES` is 11. The latency bound is stated at 16
leaves, and the latency and workload runs are also simulated at 16 leaves on
a build copy of the design package (`make bench-leaves16`, in CI); both
counts give 10 cycles and 3,724 candidates per 1,000 cycles, and rows whose
runs are all cut at column 0 take at most 111.2 % of the cycles of the
stated rate at 11 leaves and 111.1 % at 16. The 85,000 cells of the
requirements were an estimate. The 14 macros fix the smallest 3:2 outline,
the 56 % utilization then fixes the placed cell area, and 11 leaves give
that area; 8 leaves, the count nearest 85,000 placed cells, would leave the
outline at 44 % (`runs/leaves8.rst` to `runs/leaves16.rst`). Synthesis
gives 83,926 cells by the sign-off command's count (RTL of commit
`5839b15`), within the 127,500 that its size check allows against the
planned 85,000; placement gives 119,113 before the clock tree and the
routed layout 124,731, taps and fill left out (run p9c). The RTL was frozen
at commit `0d78b2c`. Three changes followed: commit `3aa6aa3` gates the two
stream handshakes with the core reset, because the bench run of both resets
from a random start failed without it; commits `a498fa6` to `9b45440` let
the merge nodes pass candidates that start at column 0 without waiting for
the other child, because rows whose runs a wide element cuts at column 0
merged at one candidate per cycle (`runs/p8.rst`, section 2); and commits
`a4bbc11` to `5839b15` share equal starts by the candidates that each child
holds, because with the leaves in use spread unevenly over the tree such
rows still merged at about 3.3 per cycle (`runs/p9.rst`, section 2). The
outline is set in `flow/config.mk`.

## What is open

The open items stand in `signoff/pending`, each with its figure and cause. In
short:

- Setup misses by 1.955 ns at the slow corner on 183 endpoints, recovery by
  0.246 ns on 9 and `rout_valid` by 0.558 ns. The worst paths run through
  the core reset tree (32 buffers and 5.0 mm of wire to a clock-gate enable
  2.5 mm from the synchronizer), from the row sequencer over 2.4 mm to row
  bank B7, and inside the FIFO block. The merge node loop paths miss the
  plan's 7.7 ns budget by up to 0.44 ns on the sign-off extraction.
- In shift mode one output misses by 3 ps and one AHB input path its hold
  by 2.7 ps at ff; the flow's hold repair reads the functional constraints.
- Port skew is 0.619 ns at the `rout_data` registers, whose clock branch
  crosses the FIFO block.
- Slew at 344 pins and capacitance at 3: the worst on nets of the FIFO
  middle channel that the router took 3.5 to 3.8 mm round the FIFO block
  where it meets the channel between the FIFO columns; the rest mostly
  short nets whose drivers setup repair chose against the estimate's
  lighter wire (`runs/p7.rst`, section 4).
- Placed utilization is 57.4 % against the 56 % of the frozen outline, and
  the field's density 77.4 % against the plan's 76 %, since the weighted
  merge node placed 44,000 um2 more. Weights in steps of 16 candidates
  placed 56.8 %, but that layout did not route (`runs/p9.rst`, section 4).
  The layout check passes both only while they are listed.
- Global routing overflows by 5,073 tracks before detailed routing, which
  closes them.
- The flow's own setup figures after placement (-1.685 ns) and at the end
  (-1.801 ns) are listed, since the slack gate passes a negative figure only
  at the listed value or better.
- The whole command uses most of this machine's memory at -j 4. The run on
  the layout of run p9c completed in 40 minutes with every check judged.
  Run it with nothing else running.
- Flat timing across a hierarchy is not needed while the design has one
  level, and the SDC sets no clock-path slew limit; the clock tree report
  (`make clock-report`) gives insertion, skew and clock slew at each corner
  and mode, and the SRAM clock pins against their read registers.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the lock and design checks and the testbench with coverage
and mutants through the sign-off command, the latency, workload and
clipped-candidate runs at 16 leaves with their failing case, synthesis of
both kits and their equivalence with the RTL, the port check by simulation
and its failing copy, placement at full size, the layout check and its
failing cases, the setup and hold slack gate against the figures in
`signoff/pending` and its two failing cases, the early sign-off run on the
placed layout, the clock tree, the global-route gate, detailed routing with
the router violation gate and the wiring check and its failing copy, the
finishing stage with its slack gate, equivalence of the last layout netlist,
the scan shift and four-state reset simulations of that netlist with their
failing copies, the hand-off views with their checks and damaged copies, the
clock tree report with its failing limit, and closes with a count of passed
and failed steps.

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
| `make bench-leaves16`, `make bench-leaves11` | the latency, workload and clipped-candidate runs at 16 and at 11 leaves, in RTL simulation |
| `make flow-slack`, `make flow-slack-final` | worst setup and hold slack of the placed and of the finished layout, each passing a miss only while `signoff/pending` lists it at that figure or worse |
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
