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
macros of run p6o, the layout that the committed flow makes (made by
`make routed-picture doc-picture`). The macro rows are flush with both core
edges, B8 and the element store stand back to back at the west edge, and the
output FIFO fills the east end beside the pixel gap (RLM engine design plan,
section 9). The global-route overflow of the same run is shown below, summed over
met1 to met4 in 10 um tiles with the macros in grey (made by
`make congestion-picture`).

![Global-route overflow](doc/rlm_congestion.png)

The block is **not signed off**. It reaches GDS at full size, and the whole
sign-off command has run on it in both modes at all three corners. The last
whole run, on the layout of run p4i (flow of commit `90cb47c`), passed 24
checks (DRC, LVS, routing, grid, IR drop, power, equivalence, the bench,
coverage, mutants, gate simulation, crossings, placement, macros,
constraints and goals among them), and `runs/signoff.csv` records its
figures; its report is excerpted in `runs/p4i_signoff.txt`. Since then
synthesis builds for the wires that routing draws, the reset synchronizer
stands at its pin, the port gates and port buffers are kept through repair,
and the routed layout gets a repair on its extraction and a reroute of the
SRAM input nets that the antenna check reads strictly (`runs/p6.rst`). The
layout of run p6o, which the committed flow (commit `dfb4dae`) makes, was
judged by the sign-off command with `--only slack,electrical,clocks,antenna`:
setup misses by 1.771 ns on one stretched net and by 0.67 ns or less at the
other 82 failing endpoints (TNS 13.7 ns, against 75.1 ns in run p4i), every
other timing item passes, the antenna check passes, 435 pins break the slew
limit and 2 the capacitance limit, and the clock checks are given below.
Every miss stands in `signoff/pending`.

## Targets and results

The targets of the specification are listed below against the latest
measured figure. Timing, electrical, clock and antenna figures come from
the sign-off command run with `--only slack,electrical,clocks,antenna` on
the layout of run p6o (flow of commit `dfb4dae`); the other sign-off figures
from the whole run on the layout of run p4i (flow of commit `90cb47c`,
recorded in `runs/signoff.csv`), the port checks, equivalence and scan
shift of a CI run on commit `dfb4dae`, and the bench runs. Timing through the SRAMs rests on their
typical-only views and is an estimate.

| Target | Specification | Result | Run | State |
|---|---|---|---|---|
| Core clock | 10.0 ns, ss 1.60 V 100 C, OCV 5 %, 0.3 ns uncertainty | Setup -1.771 ns, 83 of 20,865 endpoints (TNS 13.7 ns); the worst is one net stretched by legalization, the next endpoint misses by 0.67 ns | p6o sign-off | Open |
| Fabric clock | 20.0 ns, 0.6 ns uncertainty | Judged together with the core clock in the functional setup item, which fails | p6o sign-off | Open |
| Scan shift | 40.0 ns on `clk` | Setup and hold met; the shift simulation passes all 16 chains (10,105 flops) | p6o sign-off, CI of `dfb4dae` (scan-shift) | Met |
| Hold | 50 ps, also at ff | Met in both modes at all corners, +0.096 ns | p6o sign-off | Met |
| Port budgets | rin 4.0, rout 4.5, pix 5.0, AHB 9.0 ns | Met at every port | p6o sign-off | Met |
| Port skew | 0.5 ns at the port registers | 0.703 ns on `clk`, 37 of 642 port registers over (the `rout_data` registers) | p6o sign-off | Open |
| Slew and capacitance | 0.5 ns data slew, library capacitance | 435 pins over the slew limit at ss, 2 over capacitance | p6o sign-off | Open |
| Clock slew | 150 ps at tt | 512.9 ps on 6 of 10,105 register clock pins, all behind one displaced register | p6o sign-off | Open |
| Outline | 3:2, 56 % utilization | Die 2,934.80 x 1,972.00 um (5,787,426 um2), 55.3 % placed | layout check of run p6o | Met |
| Pin edges | pixel bus north to south, rin and AHB west, rout east | Layout check passes | layout check | Met |
| Layers | signals met1 to met4, grid met4 and met5 | Layout check and routing check pass | p4i sign-off | Met |
| Static IR drop | 3 % per rail, 10 mW per SRAM | 0.06 %, fed at the met5 pins, 289 mW | p4i sign-off | Met, estimate |
| Routing, DRC, LVS | clean | No router violation in run p6o; routing, DRC and LVS pass in run p4i (SRAMs as black boxes); global route overflows by 8,927 tracks before detailed routing | p4i sign-off, p6o | Met but overflow |
| Antennas | clean | No net over | p6o sign-off | Met |
| Throughput | at least 3,600 candidates per 1,000 cycles | 3,724 at 11 leaves and at 16 | bench workload, `make bench-leaves16` | Met in RTL simulation |
| First-run latency | at most 10 cycles at 16 leaves | 10 at 16 leaves and at 11 | bench latency, `make bench-leaves16` | Met in RTL simulation |
| Testbench | every run passes, 90 % coverage, mutant bars | 16 of 16 bench items, coverage and mutants pass; gate simulation 24 of 24 | p4i sign-off | Met |
| Port check, equivalence | sky130 and IHP netlists equal to the RTL | Both synthesized netlists proved equal; the routed netlist equal to the RTL; the RTL check passes 6 of 6 on the new netlist | CI of `dfb4dae` (eq-synth, eq-ihp, eq-flow), p6c `--only rtl` | Met |
| Port check, simulation | cycle-identical streams of both netlists | Equal on every output port in all 60,906 cycles of the sustained workload | CI of `dfb4dae` (port-sim) | Met |

The sizing parameter `LEAVES` is 11. The latency bound is stated at 16
leaves, and the latency and workload runs are also simulated at 16 leaves on
a build copy of the design package (`make bench-leaves16`, in CI); both
counts give 10 cycles and 3,724 candidates per 1,000 cycles. The 85,000
cells of the requirements were an estimate. The 14 macros fix the smallest
3:2 outline, the 56 % utilization then fixes the placed cell area, and 11
leaves give that area; 8 leaves, the count nearest 85,000 placed cells,
would leave the outline at 44 % (`runs/leaves8.rst` to `runs/leaves16.rst`).
Synthesis gives 78,976 cells (commit `6fc9622`; 79,350 before it),
placement 116,678 before the clock tree (run arr3f), and the routed layout
of run p4i 119,667 with taps, fill and decap left out. The RTL was frozen at commit `0d78b2c`; the one change since, commit
`3aa6aa3`, gates the two stream handshakes with the core reset, because the
bench run of both resets from a random start failed without it. The outline
is set in `flow/config.mk`.

## What is open

The open items stand in `signoff/pending`, each with its figure and cause. In
short:

- Setup misses by 1.771 ns at the slow corner on one net: legalization after
  global placement moved the register `gap_widened[13]` of leaf 4 430 um away
  from every pin that it connects to, and the 690 um net costs 2.2 ns. The
  next endpoint misses by 0.67 ns; those paths run between leaves through the
  crossbar's arbitration, through the coalescer and through the merge tree's
  upper levels.
- Port skew of 0.703 ns on `clk`: the `rout_data` registers are clocked 0.7 ns
  late behind a tree buffer that setup repair sized down, since the gates of
  the output cones are held from repair.
- Slew at 435 pins and capacitance at 2: nets that repair made or moved after
  its last electrical pass and that routing took round the macros (worst a
  net across the FIFO middle channel, 5.0 mm of wire for a 0.4 mm span), and
  the stretched net above.
- Clock slew of 512.9 ps at tt on the 6 clock pins behind the same displaced
  register.
- Global routing overflows by 8,927 tracks before detailed routing, most in
  the west third of the field, the strip beside B8 and the FIFO middle
  channel (`runs/p6.rst`, section 11). The detailed router closes them in 15
  minutes.
- In the whole run the command reads the RTL beside the equivalence check,
  and the two readers need about 38 GB of the machine's 47 GB, so the RTL
  reader was killed for memory at -j 8 (runs s3a and s3e) and at -j 4 with
  nothing else running (run p4i, 47.0 GB in use at the peak). At -j 2 the
  reader survived (31.1 GB at the peak), but the whole run had not ended
  after 76 minutes and was stopped. Run with `--only rtl` on the same
  layout, the check passes all 6 items. It stays listed with a `tool:`
  reason.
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
