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
macros of run s3a, the first layout routed without a router violation (made
by `make routed-picture doc-picture`). The global-route overflow of the same
run is shown below, summed over met1 to met4 in 10 um tiles with the macros
in grey (made by `make congestion-picture`).

![Global-route overflow](doc/rlm_congestion.png)

The block is **not signed off**. It reaches GDS at full size, and the whole
sign-off command has run on it in both modes at all three corners. The
layout of run s3e, which the committed flow makes (flow of commit `6cf2ef1`,
unchanged since), routed with no router violation and passed DRC, LVS,
routing, IR drop, equivalence with the synthesized netlist, the bench,
coverage, mutants and gate simulation in its whole sign-off run, whose
figures `runs/signoff.csv` records. The RTL check, killed for memory in the
whole run, passed when run alone on the same layout. It fails on setup, output and
shift-hold slack, slew, clock slew, port skew, one antenna net and one port
buffer. Repairs of these before routing (commit `8cebf9f`, run r1) and on the
routed database (run e0), and a placement that cut the global-route overflow
to a third (run c2), each left the router unable to close the layout, so the
committed flow is still that of run s3a (`runs/c2.rst`). The sign-off report
is excerpted in `runs/s3e_signoff.txt`, and every miss stands in
`signoff/pending`.

## Targets and results

The targets of the specification are listed below against the latest
measured figure, from the whole sign-off run of run s3e, made with commit
`07801c6` and recorded in `runs/signoff.csv` (its layout equals that of run
s3a, `runs/s3a.rst`), the port check by simulation of commit `9018d7b` and
the bench runs of the sign-off command. Timing through the SRAMs rests on their typical-only views
and is an estimate.

| Target | Specification | Result | Run | State |
|---|---|---|---|---|
| Core clock | 10.0 ns, ss 1.60 V 100 C, OCV 5 %, 0.3 ns uncertainty | Setup -0.754 ns, 188 of 20,865 endpoints; output rin_ready -0.647 ns | s3e sign-off | Open |
| Fabric clock | 20.0 ns, 0.6 ns uncertainty | Judged together with the core clock in the functional setup item, which fails | s3e sign-off | Open |
| Scan shift | 40.0 ns on `clk` | Setup met; hold -0.067 ns on 5 endpoints; the shift simulation passes all 16 chains (10,105 flops) | s3e sign-off, `make scan-shift` | Open |
| Hold | 50 ps, also at ff | Met in functional mode at all corners | s3e sign-off | Met in functional mode |
| Port budgets | rin 4.0, rout 4.5, pix 5.0, AHB 9.0 ns | rin_ready misses by 0.647 ns; port skew 0.81 ns against 0.5 ns | s3e sign-off | Open |
| Slew and clock slew | 0.5 ns data, 150 ps clock at tt | 2,147 data pins and 46 clock pins over | s3e sign-off | Open |
| Outline | 3:2, 56 % utilization | Die 2,934.80 x 1,972.00 um (5,787,426 um2), 56.1 % placed | s3e sign-off, layout check | Met |
| Pin edges | pixel bus north to south, rin and AHB west, rout east | Layout check passes | layout check | Met |
| Layers | signals met1 to met4, grid met4 and met5 | Layout check and routing check pass | s3e sign-off | Met |
| Static IR drop | 3 % per rail, 10 mW per SRAM | 0.06 %, fed at the met5 pins, 294 mW | s3e sign-off | Met, estimate |
| Routing, DRC, LVS | clean | No router violation; routing, DRC and LVS pass (SRAMs as black boxes); global route overflows by 16,133 tracks before detailed routing | s3e sign-off | Met but overflow |
| Antennas | clean | One net over (1,300 against 400 on met4) | s3e sign-off | Open |
| Throughput | at least 3,600 candidates per 1,000 cycles | 3,724 | bench workload | Met in RTL simulation |
| First-run latency | at most 10 cycles | 10 | bench latency | Met in RTL simulation |
| Testbench | every run passes, 90 % coverage, mutant bars | 16 of 16 bench items, coverage and mutants pass; gate simulation 24 of 24 | s3e sign-off | Met |
| Port check, equivalence | sky130 and IHP netlists equal to the RTL | Both synthesized netlists proved equal; the routed netlist equal to the synthesized one and to the RTL | eq-synth, eq-ihp, s3e sign-off | Met |
| Port check, simulation | cycle-identical streams of both netlists | Equal on every output port in all 60,906 cycles of the sustained workload | portcheck | Met |

The sizing parameter `LEAVES` is 11, the count nearest 85,000 placed cells
at which the planned macro rows fit the 56 % outline. The RTL was frozen at
commit `0d78b2c`; the one change since, commit `3aa6aa3`, gates the two
stream handshakes with the core reset, because the bench run of both resets
from a random start failed without it. The outline follows from the placed
cell area of the third macro arrangement (976,000 um2) and is set in
`flow/config.mk`.

## What is open

The open items stand in `signoff/pending`, each with its figure and cause. In
short:

- Setup misses by 0.754 ns at the slow corner, and rin_ready's output path
  by 0.647 ns, because the synchronized core reset reaches the port gate at
  the end of a long buffer chain. Closure is the next work.
- Slew (2,147 pins, most on the scan enable tree), clock slew and port skew
  at leaves that also drive an SRAM clock pin, hold in shift mode on five
  AHB-to-element-store paths, one antenna net on a FIFO read clock and one
  input port without a buffer. Repaired before routing (commit `8cebf9f`,
  run r1) or on the routed database (run e0), each time the router was left
  with violations beside the FIFO read clock pins where the FIFO side
  channel meets the middle channel, so the repairs were taken back
  (`runs/s3a.rst`, `runs/c2.rst`).
- Global routing overflows by 16,133 tracks before detailed routing, which
  the detailed router then closes. Holding the column and strips at the
  band's west end low and placing at 0.60 brought the overflow to 5,296
  tracks (run c2), but that layout's detailed routing stalled at 537
  violations where the pixel gap meets the band's south edge. The route with
  no overflow is not reached.
- Detailed routing of run s3a closed only in the second route of the flow's
  antenna rounds. With those rounds left out, or with a wall-time bound, the
  same layout stopped at 518 violations, and the final extraction then
  refuses it. The route has little margin.
- In the whole run the command reads the RTL beside the equivalence check,
  and the two readers need about 38 GB of the machine's 47 GB, so the RTL
  reader was killed for memory (runs s3a and s3e). Run alone on the same
  layout (`signoff run signoff/rlm.toml --only rtl`), the check passes all 6
  items. It stays listed with a `tool:` reason.
- Flat timing across a hierarchy is not needed while the design has one
  level, and the SDC sets no clock-path slew limit, so no clock slew script
  of its own is needed.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the lock and design checks and the testbench with coverage
and mutants through the sign-off command, synthesis of both kits and their
equivalence with the RTL, the port check by simulation and its failing copy,
placement at full size, the layout check and its failing case, the slack
gate against `signoff/pending`, the early sign-off run on the placed layout,
the clock tree, the global-route gate, detailed routing with the router
violation gate and the wiring check and its failing copy, the finishing
stage with its slack gate, equivalence of the last layout netlist, the scan
shift and four-state reset simulations of that netlist with their failing
copies, and closes with a count of passed and failed steps.

`make signoff` rebuilds from the checkout to GDS and runs the whole sign-off
command and the project's own checks (layout check, scan shift, four-state
reset simulation and port check); its step logs go to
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
