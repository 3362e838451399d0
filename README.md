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
macros of run p10m, the layout that the committed flow makes (flow of commit
`eebec5b`, RTL of commit `7f08f7e`, made by `make routed-picture
doc-picture`). The macro rows are flush with both core edges, B8 and the
element store stand back to back at the west edge, and the output FIFO fills
the east end beside the pixel gap (RLM engine design plan, section 9). The
global-route overflow after the clock tree of the same layout is shown
below, summed over met1 to met4 in 10 um tiles with the macros in grey (made
by `make congestion-picture`).

![Global-route overflow](doc/rlm_congestion.png)

The block is **not signed off**. It reaches GDS at full size, and the whole
sign-off command has run on the layout of run p10m in both modes at all
three corners, in 41 minutes at -j 4 (`runs/p10m_signoff.txt`): SIGNOFF
OPEN, with 28 checks passed and one open. Setup meets at the slow corner
with +0.070 ns, hold with +0.124 ns at the fast corner, and recovery, every
port budget, both shift-mode checks, the port skew, clock slew, capacitance,
DRC, LVS, routing, antennas, the grid, IR drop, equivalence, the RTL check,
gate simulation, the testbench, coverage and mutants pass. Electrical is
open on data slew at 26 pins at the slow corner and none at tt or ff, which
`signoff/pending` lists. The layout check lists one miss of its own: the
placed utilization is 53.3 %, under the 56 % of the frozen outline.
`runs/signoff.csv` holds the figures of that run. The layout changed from
that of run p9c with commits `97d4d2f` to `eebec5b` (`runs/p10.rst`): the
merge node no longer builds lanes that a leaf never writes and registers its
weights in the width that its level needs, the queue gates stay off the core
reset, the reset and scan enable trees are built apart in each FIFO area,
the output port gates get their reset over a planned chain, the FIFO strips
and middle channel hold the output buffer's read side in the channel, and
the router is kept off a cut that the kit's abstract of one flop leaves out.
A CI run of the tree of commit `fd2da86` from a clean clone with an empty
home folder passed all 33 steps of `make ci` in 31 minutes and repeated run
p10m to the last byte of its placed and final DEF; later commits change only
the README and the wording of one row of `signoff/pending`.

## Targets and results

The targets of the specification are listed below against the latest
measured figure. Sign-off figures come from the whole sign-off run on the
layout of run p10m (flow of commit `eebec5b`, RTL of commit `7f08f7e`); the
scan shift, equivalence of the routed netlist, the clock report and the
layout check from the project's own checks on run p10m; the port checks and
the runs at both leaf counts from the project's own checks on the RTL of
commit `7f08f7e`. Timing through the SRAMs rests on their typical-only
views and is an estimate.

| Target | Specification | Result | Run | State |
|---|---|---|---|---|
| Core clock | 10.0 ns, ss 1.60 V 100 C, OCV 5 %, 0.3 ns uncertainty | Setup +0.070 ns at the slow corner; recovery met | p10m sign-off | Met |
| Fabric clock | 20.0 ns, 0.6 ns uncertainty | Met, in the functional setup item | p10m sign-off | Met |
| Scan shift | 40.0 ns on `clk` | Setup and hold met; the shift simulation passes all 16 chains (10,570 flops) | p10m sign-off, `make scan-shift` on p10m | Met |
| Hold | 50 ps, also at ff | Met in both modes at all corners (+0.124 ns at ff) | p10m sign-off | Met |
| Port budgets | rin 4.0, rout 4.5, pix 5.0, AHB 9.0 ns | Met at every port | p10m sign-off | Met |
| Port skew | 0.5 ns at the port registers | 0.382 ns on `clk` at ss | p10m sign-off | Met |
| Slew and capacitance | 0.5 ns data slew, library capacitance | 26 pins over the slew limit at ss, none at tt or ff, most of them small gates of the leaves before a buffer; capacitance met | p10m sign-off | Open |
| Clock slew | 150 ps at tt | 138.3 ps at the worst clock pin | p10m sign-off | Met |
| Outline | 3:2, 56 % utilization | Die 2,934.80 x 1,972.00 um (5,787,426 um2), 53.3 % placed, 2.7 points under the target since the merge tree no longer builds unused lanes in the frozen outline | layout check of run p10m | Open |
| Pin edges | pixel bus north to south, rin and AHB west, rout east | Layout check passes | layout check of run p10m | Met |
| Layers | signals met1 to met4, grid met4 and met5 | Layout check and routing check pass | p10m sign-off | Met |
| Static IR drop | 3 % per rail, 10 mW per SRAM | 0.06 %, fed at the met5 pins, 289 mW | p10m sign-off | Met, estimate |
| Routing, DRC, LVS | clean | No router violation; routing, DRC and LVS pass (SRAMs as black boxes); global route overflows by 1,976 tracks before detailed routing | p10m sign-off | Met but overflow |
| Antennas | clean | No net over | p10m sign-off | Met |
| Throughput | at least 3,600 candidates per 1,000 cycles | 3,724 at 11 leaves and at 16; rows cut at column 0 within 112 % of the stated cycles | p10m sign-off, `make bench-leaves16`, `make bench-leaves11` on `7f08f7e` | Met in RTL simulation |
| First-run latency | at most 10 cycles at 16 leaves | 10 at 16 leaves and at 11 | p10m sign-off, `make bench-leaves16` on `7f08f7e` | Met in RTL simulation |
| Testbench | every run passes, 90 % coverage, mutant bars | 16 of 16 bench items, coverage and mutants pass; gate simulation 24 of 24 | p10m sign-off | Met |
| Port check, equivalence | sky130 and IHP netlists equal to the RTL | Both synthesized netlists proved equal to the RTL, the IHP reference synthesized again from the changed RTL (90,062 cells); the routed netlist of run p10m equal to the RTL; the RTL check passes 6 of 6 | `make eq-synth eq-ihp` on `7f08f7e`, `make eq-flow` on p10m, p10m sign-off | Met |
| Port check, simulation | cycle-identical streams of both netlists | Equal on every output port in all 60,906 cycles of the sustained workload | `make port-sim` on `7f08f7e` | Met |

The sizing parameter `LEAVES` is 11. The latency bound is stated at 16
leaves, and the latency and workload runs are also simulated at 16 leaves on
a build copy of the design package (`make bench-leaves16`, in CI); both
counts give 10 cycles and 3,724 candidates per 1,000 cycles, and rows whose
runs are all cut at column 0 take at most 111.2 % of the cycles of the
stated rate at 11 leaves and 111.1 % at 16. The 85,000 cells of the
requirements were an estimate. The 14 macros fix the smallest 3:2 outline,
the 56 % utilization then fixed the placed cell area, and 11 leaves gave
that area at the RTL freeze; 8 leaves, the count nearest 85,000 placed
cells, would have left the outline at 44 % (`runs/leaves8.rst` to
`runs/leaves16.rst`). Synthesis gives 74,753 cells by the sign-off
command's count (RTL of commit `7f08f7e`), within the 127,500 that its size
check allows against the planned 85,000; placement gives 108,119 before the
clock tree and the routed layout 111,275, taps and fill left out (run
p10m). The RTL was frozen at commit `0d78b2c`. Four changes followed:
commit `3aa6aa3` gates the two stream handshakes with the core reset,
because the bench run of both resets from a random start failed without it;
commits `a498fa6` to `9b45440` let the merge nodes pass candidates that
start at column 0 without waiting for the other child, because rows whose
runs a wide element cuts at column 0 merged at one candidate per cycle
(`runs/p8.rst`, section 2); commits `a4bbc11` to `5839b15` share equal
starts by the candidates that each child holds, because with the leaves in
use spread unevenly over the tree such rows still merged at about 3.3 per
cycle (`runs/p9.rst`, section 2); and commits `97d4d2f` to `7f08f7e` keep
the queue gates off the core reset and leave out the logic of lanes and
weight bits that never change, which gives the same cycles (`runs/p10.rst`,
section 3). The outline is set in `flow/config.mk`.

## What is open

The open items stand in `signoff/pending`, each with its figure and cause. In
short:

- Data slew is over the limit at 26 pins at the slow corner and at none at
  tt or ff: small gates of the leaves that drive a buffer 60 to 70 um away,
  a gated clock branch of leaf 0, the fabric clock mux and one scan output.
  A repair on the routed layout was tried and not kept (`runs/p10.rst`,
  section 6).
- Placed utilization is 53.3 % against the 56 % of the frozen outline. The
  merge tree no longer builds the three lanes of each leaf child that a
  leaf never writes, and with its narrower weight registers synthesis gives
  60,000 um2 less than on commit `5839b15`, while the outline is
  fixed at the die area of the locked limits; the requirements exclude
  logic added to reach a size. The layout check passes it only while it is
  listed.
- Global routing overflows by 1,976 tracks before detailed routing, which
  closes them. The row states the 8,927 of run p7g.
- The flow's own setup figure after placement (-0.633 ns, on `rout_valid`
  before its gate gets its reset chain at global routing) and at the end
  (-0.020 ns, where sign-off gives +0.070 ns) are listed at the figures
  of run p7g, since the slack gate passes a negative figure only at the
  listed value or better.
- The whole command uses most of this machine's memory at -j 4. The run on
  the layout of run p10m completed in 41 minutes with every check
  judged. Run it with nothing else running.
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
