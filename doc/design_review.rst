.. ============================================================================
.. design_review.rst
.. Review findings of the RLM engine plan and their cover
.. ============================================================================

=========================
RLM engine design review
=========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Each finding below gives the case that fails,
its severity, the fix that the RLM engine design plan now holds, and the
testbench run or layout run that covers it. Serious findings give a wrong
result, a lock-up or a missed target. Minor findings cost margin or clarity.
The runs are described in section 3.

1.1 Serious findings
--------------------

The serious findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An element of eight rows and one column over runs [100, 300] and
       [500, 700] puts four candidates starting at column 100 in both windows
       of a level-3 node. When a candidate may leave only if the other window
       holds a later one, nothing leaves and the tree stops. Runs clipped at
       column 0 stop it the same way.
     - Serious
     - Candidates rank by start column, with ties broken by the node's tie
       order of the cycle. A candidate of either child leaves when the other
       window shows one of the same row that ranks after it, or the other
       marker, or when it starts at column 0. Each node asserts that it moves
       whenever both windows hold an entry and its parent has room.
     - equal_starts, with the node assertion active in every run
   * - R2
     - A child that writes only when its parent has four free entries loses
       rate. A 5x5 disc on vertical stripes splits the candidates 4:1 between
       the two halves of the tree, the root queue cycles through 4, 5 and 2
       entries, and the tree passes 3.33 candidates per cycle, below the
       3,600 per 1,000 cycles of the goal. A 3:1 split gives 3.56.
     - Serious
     - A child writes min(4, free) candidates, where free is the parent's
       registered count of free entries at the start of the cycle.
     - workload (``candidates_per_kcycle``), splits (4:1 and 3:1 figures)
   * - R3
     - The first latency table left out the coalescer's wait for the
       candidate that closes the first run. At ss the read stage, with up to
       1.9 mm of wire, a 9:1 select, widening and clipping, needs 9 to
       11.5 ns, and with a register added the count reached edge 11.
     - Serious
     - A crossbar register at each leaf. Complement and pack drive the FIFO
       macros straight from the coalescer output register. The bound is 10
       edges with none spare, for the case that the interface specification
       states (section 7), and ``LEAVES`` is at most 16.
     - latency (``first_run_latency_cycles``). Placed timing at ss of the
       crossbar stage and of the coalescer output register to the FIFO
       macros is open until a layout run records it
   * - R4
     - The last h-1-o output rows of a frame start after its frame-end beat.
       When the next frame's first beat loads its element, mode and width
       into the leaves, those rows are computed with the next frame's
       settings.
     - Serious
     - Each leaf holds a current and a next segment set, with mode and last
       column. Every row carries the frame change (``row_new_frame``), and a
       leaf switches at the first row of the new frame.
     - frames (back-to-back frames that change element, mode and width,
       with h = 8 and o = 0)
   * - R5
     - Port 1 of every row bank is tied off, so a bank gives one run per
       cycle. A 3x3 element then merges at most three candidates per cycle, a
       2x2 element two and a one-row element one, not the four that the
       rate statement assumed.
     - Serious
     - The rate is stated as min(4, B) candidates per cycle for B banks
       read, with at most two output runs per cycle. The sustained workload
       uses an element of at least four rows on different banks.
     - rate3 (three-row element, rate printed and checked against the
       bound), workload
   * - R6
     - ``frst_n`` falling just before the core samples the held address and
       data cleared them, and the core wrote a torn or zeroed word. A late
       acknowledge of that access then ended the next transfer with stale
       data.
     - Serious
     - The held words have no reset. The bridge raises a new request only
       while its synchronized acknowledge is low, and the core side drops an
       access that it had not begun when the request fell (plan, section 8).
     - fabric_reset (``frst_n`` in each cycle of a transfer), both_resets
   * - R7
     - With the acknowledge already synchronized and the core reset not yet
       seen by the fabric side, the bridge answered OKAY with cleared or
       mixed read data.
     - Serious
     - The core-side read data and response registers have no reset. The
       interface specification states that an access in flight at a core
       reset ends with ERROR, or with OKAY and its data of before the reset,
       and that the order is free.
     - core_reset (``rst_n`` in each cycle of a transfer), both_resets
   * - R8
     - With ``frst_n`` passed through a two-stage synchronizer, the bridge
       stayed in reset for two cycles after the bus had left it. It missed
       the master's first address phase and ended that data phase with OKAY.
     - Serious
     - ``frst_n`` is the bus reset, released on an ``fclk`` edge, and clears
       the bridge directly with recovery and removal timed. Only the core
       reset is synchronized, and the synchronized core reset state starts
       as "core running" after a fabric reset.
     - fabric_reset (a write and a read in the first ``fclk`` cycle after
       the release). Recovery and removal in sign-off timing are open until
       a sign-off run is recorded
   * - R9
     - Every unit except the output buffer was placed west of x = 1,577 um,
       about 81,000 cells in 1.30 mm2, which is near 81 % before taps and
       repair.
     - Serious
     - A planned density for each floorplan region. The upper tree levels,
       the coalescer and the output stage move into the FIFO strips and
       middle channel, and level-2 nodes move east until both regions are
       near 64 %.
     - The layout check of placed density by region, which fails above the
       plan's figures, and the global-route congestion map, both in run arr1.
       Open: the FIFO strips were found to route badly when filled, because
       their only wide opening is 108 um (runs rr to fz12), so the plan now
       keeps them at 6 % and the middle channel at 20 %, and the band holds
       73 % (run p10m). A third arrangement,
       with B8 over the element store, cut the global-route overflow after
       the clock tree from 51,642 to 16,242 tracks (runs freeze and arr3f),
       which still stops detailed routing
   * - R10
     - With a 150 um pixel gap a macro row needs 2,912 um, which fits the
       3:2 outline at 56 % only for a placed cell area of 0.99 mm2 or more.
     - Serious
     - An 80 um gap, which holds 160 pins at the 0.46 um met2 pitch. A row
       then needs 2,842 um and fits from 0.84 mm2. The outline is taken from
       a trial placement, and the arrangement is revisited below 0.84 mm2.
     - Trial placements leaves8 to leaves16, which set ``LEAVES`` at the
       outline computed from the measured cell area. The layout check of
       utilization in run arr1
   * - R11
     - Each node writes its picks into the parent's queue, so one cycle holds
       the child's compare, pick and lane select and the parent's entry
       write. With mux-tree selects that path is 9.5 to 10.7 ns at ss.
     - Serious
     - One-hot picks with AND-OR selects for lanes and entries, a registered
       free count, a budget of 7.7 ns at ss with OCV, and a limit on the wire
       from a node to its parent.
     - Placed timing at ss in run freeze, with ideal clocks: the node loop
       meets at every level (+0.04 ns into level 1 from the leaves, +0.25 ns
       worst between nodes); the design's worst path is in a leaf at
       -0.21 ns, and +0.46 ns after the clock tree. Open until routed

1.2 Minor findings
------------------

The minor findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Rows were read as y - o + d, which is a correlation, while runs were
       widened to [f - left, l + right], which is a Minkowski sum. A 2x2
       element then dilated a single pixel into mirrored rows.
     - Minor
     - Output row y reads input row y + o - d and starts when row y + o is
       complete. Erosion reads row y - o + d.
     - random (checked against the bitmap model), frames
   * - M2
     - An image of many small separate objects gives nearly one output run
       per candidate, and the output at two runs per beat then sets the row
       time rather than the tree.
     - Minor
     - The row time is stated as max(N / min(4, B), M / 2) cycles.
     - workload and rate3 measure the rate. No run checks the M / 2 term on
       its own
   * - M3
     - More than 16 leaves adds a fifth tree level and breaks the bound of
       10 cycles.
     - Minor
     - ``LEAVES`` is at most 16.
     - latency, at ``LEAVES`` = 11
   * - M4
     - A leaf that ran ahead could leave its data in a bank's shared read
       register and block a slower leaf on the same bank.
     - Minor
     - A leaf issues a read only against queue room that is reserved for all
       its reads in flight and the candidates that it still holds.
     - workload (two segments on each element row, so two leaves share a
       bank), random
   * - M5
     - Resetting the pixel stages with the core would drop sensor words at
       every core reset.
     - Minor
     - The pixel stages have no reset.
     - The two-cycle pixel check in every run, core_reset included
   * - M6
     - Some port-1 tie pins are on the east short edge and on the far long
       edge of a row bank, where a 10 um strip at the core edge cannot reach
       them.
     - Minor
     - Port 1 is tied off from cells in the band, through the side channels.
     - Open. Detailed routing without violations and sign-off LVS are to be
       recorded as layout runs
   * - M7
     - The FIFO read address pins are on the east short edges, and a 30 um
       middle channel cannot hold the read registers and the output stage.
     - Minor
     - A 50 um middle channel, and side channels for the read address pins.
     - The layout check of keep-outs and the global-route congestion map, in
       run arr1. Placed timing of the ``rout`` ports is open until a layout
       run records it

2. Further cases
================

The cases below are not in the review of the plan. They concern the contract
between the units and the reset rules, and are listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A short frame is computed with the next frame's element. With h = 3
       and the output stalled, frame B's element in the next sets is
       overwritten by frame C's load before the leaves have switched to B.
       With h = 1, o = 0 and an empty first row, row 0 could start before
       the 16 segment reads of the load have ended.
     - Serious
     - The first beat of a frame is held until the leaves have switched to
       the previous frame's settings. No output row of a frame starts before
       that frame's load has ended.
     - frames (the stalled three-row case and the empty first row)
   * - F2
     - The half-period read from the sky130 macros was signed off with a
       delay near typical and an ideal duty cycle, which hides the loss of
       margin at the slow corner and with a late falling edge.
     - Serious
     - The SRAM delays are derated at the slow corner by the standard cells'
       slow-to-typical ratio. The falling edge of ``clk`` is timed at its
       latest allowed position, and the duty cycle limit is given to the
       chip in the integration notes.
     - Open. Sign-off timing at ss of the read registers beside the macros
       is to be recorded as a sign-off run
   * - F3
     - After a core reset alone the source goes on sending the rest of the
       frame that the reset broke, and the engine takes it as a new frame.
     - Serious
     - ``rin_ready`` stays low after a core reset until software sets
       CTRL.ENABLE. CTRL.RESYNC discards beats up to and including the next
       frame end.
     - core_reset, registers
   * - F4
     - An asynchronous core reset that meets an element store write can
       corrupt the word written or another word of the store.
     - Serious
     - The interface specification states that a core reset leaves the
       element store undefined and that software writes every segment in use
       again.
     - core_reset, in which the slot used after the reset holds other words
       beforehand and must be written again
   * - F5
     - A fabric reset meets a SEGMENT access that waits for an element load.
       The fabric side leaves reset, sees the acknowledge low and raises the
       request of the next transfer while the core side still runs the old
       access. The old access then acknowledges, and the new transfer ends
       with the old response.
     - Serious
     - When the request falls during an access, the core side raises the
       acknowledge at once and holds it until the access ends, so the fabric
       side cannot raise the next request earlier. ``frst_n`` lasts at least
       two ``fclk`` periods, so that the acknowledge is up before the fabric
       side first samples it after the release (plan, sections 7 and 8).
     - fabric_reset, with ``frst_n`` in each ``fclk`` cycle of SEGMENT reads
       and writes while frames stream. No run forces such an access to meet
       an element load
   * - F6
     - A wide left extension near the start of a line cuts every widened run
       at column 0, so every candidate of a row starts in one column. With
       equal starts strictly left first, a right candidate waits for a left
       one that starts later, and each node passes its children's rows one
       after the other. Rows on eight banks then merge at one candidate per
       cycle against the four that the stated rate gives. Erosion meets the
       same through the right extension.
     - Serious
     - A candidate that starts at column 0 leaves without a candidate in the
       other window. Ties go to the right child in a share of the cycles
       that write the parent equal to its share of the node's leaves, and to
       the left child in the others, so every leaf drains at about the same
       rate.
     - rate3, whose clipped frames in dilation, erosion and with a sixth of
       the runs cut are held to 115 % of the stated cycles, at 11 leaves and
       at 16 (``make bench-leaves16``); the merge tree unit testbench
       (``zero_starts``)

3. Runs
=======

The testbench runs named above are listed below. Each is a run of the
self-checking testbench against the bitmap reference model.

================  ==============================================================
Run               Content
================  ==============================================================
workload          Sustained dilation and erosion on full lines, an element of at
                  least four rows on different banks, rate figure
latency           The latency case of the interface specification, section 7
random            Random images, widths, elements, modes and stalls
equal_starts      Equal first columns across many leaves, runs clipped at 0
splits            Candidate splits of 4:1 and 3:1 between the tree halves
frames            Back-to-back frames that change settings, short frames
rate3             Three-row element on three banks, and frames whose runs are
                  cut at column 0 (also run alone as clipped), rate against
                  the bound
dense_malformed   Rows over 512 runs, malformed runs, EMPTY without ROW_END
core_reset        ``rst_n`` alone at its minimum length, in mid-traffic
fabric_reset      ``frst_n`` alone at its minimum length in each transfer cycle
both_resets       Both resets at their minimum lengths from a random state
registers         Every register and field, ordering cases, RESYNC, pixel bus
================  ==============================================================

The layout check is a project script that is run on every placed layout.
The layout runs named above are listed below.

================  ==============================================================
Run               Content
================  ==============================================================
leaves8 to        Trial placements at 8, 9, 10, 11, 12 and 16 leaves, with the
leaves16          layout check, which set ``LEAVES``
arr1              First macro arrangement at 11 leaves, layout check and global
                  route
================  ==============================================================

No run yet records placed timing of the named paths, detailed routing or
sign-off, so the rows that rest on them alone are open.

4. Floorplan at the frozen outline
==================================

The floorplan of the plan's section 9 was drawn again at the frozen outline,
with the macro rows flush with both core edges, B8 and the element store back
to back at the west edge and the FIFO block beside the east edge. It was
reviewed like the plan, by working concrete cases through the plan's
sections 9 to 13 alone (geometry, tracks through every passage and junction,
region densities, clock, scan and power), and the findings below were
reported with their failing cases. Each names the fix or the reason for none,
and the run that covers it (runs p4a to p4i).

4.1 Serious findings
--------------------

The serious findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - The planned region densities hold 0.928 mm2 of the 0.976 mm2 placed
       cell area. With the FIFO strips at 12 %, the pixel gaps at 8 % and the
       west strips at 40 %, the rest of the field must take about 87 %, and
       more after the tree and repair.
     - Serious
     - Partly fixed. The plan's table now adds up to the placed area, and the
       field is planned and measured at about 75 %. Logic moved into the FIFO
       strips or middle channel overflowed there instead (runs p4b, p4f), so
       the field keeps it, and the remaining overflow stands in the sign-off
       pending list with its map.
     - p4b, p4c, p4e, p4f
   * - P2
     - SRAM address and mask pins have a 0.04 ns slew limit, which no cell
       meets at ss with any wire, and most address pins lie 141 to 185 um into
       channels without rows.
     - Serious
     - No floorplan fix. The limit is the end of the typical-only view's
       characterized range, and it is listed with its reason as a macro-pin
       case in the sign-off configuration (plan, section 5).
     - Sign-off slew check
   * - P3
     - 58 port-1 tie pins of B0, B3, B4, B7, B8 and the element store lie on
       the core edge, where no channel reaches them.
     - Serious
     - No change. The router reaches them through the 15 um die margin, as in
       every routed layout since run s3a, whose layout-versus-schematic check
       passed. The plan now says so.
     - s3a, p4i, sign-off LVS
   * - P4
     - The FIFO middle channel carries 168 nets on 187 tracks, and the output
       stage needs about 54,000 um2 of rows at 12 %, more than the channel has.
     - Serious
     - Tried: the channel widened to 80 um and held at 35 % overflowed by
       3,200 tracks in the channel itself (run p4f), so it stays at 53 um and
       12 %. The output stage spreads into the strips, and its run output
       wires pass the east column in the 20 um channel beside the core edge.
     - p4e, p4f
   * - P5
     - The scan enable tree of 32 pins within 150 um at the lowest level
       gives about 0.58 ns at ss on a ``buf_8``, and its upper nets span the
       die.
     - Serious
     - Lowest level bound to 24 pins within 100 um, and the tree's nets left
       open to electrical repair, which buffers the upper ones.
     - Sign-off slew check
   * - P6
     - The pixel bus's passage across the band is not held low, and each
       FIFO strip's west mouth must carry 250 horizontal and 190 vertical
       nets at once.
     - Serious
     - Not held, because the field cannot give up the area (P1). The
       junctions' overflow is listed with the rest.
     - p4e map
   * - P7
     - The utilization figures of the plan's outline and measured tables
       disagree with each other.
     - Serious
     - The measured tables are brought to the routed run of this floorplan.
     - p4i

4.2 Minor findings
------------------

The minor findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - ID
     - Failing case
     - Fix or reason
   * - P8
     - At two tracks apart, the 109 bus and scan-output pins need 148 um in
       the 120 um mouth of the element store's strip.
     - The pin script sets a group one track apart where two do not fit,
       and the pixel pins are one met2 track apart already.
   * - P9
     - The band is 1,106.28 um, not 1,101.46 um.
     - No change. The rows stand off the core edges by 4.82 um to meet the
       SRAM grid, and the plan now says so.
   * - P10
     - The crossbar is said to sit near the port-0 centroid, which is at
       x = 1,323 um, and the longest crossbar wire is given as 1.9 mm.
     - The plan now gives the placed position (x = 900 um) and about 2.4 mm.
   * - P11
     - The half-period read is limited by the 27.56 fF ``dout`` capacitance
       limit (about 130 um of wire), and the FIFO read and write paths have no
       budget.
     - The read registers stand beside their pins (within 10 um). The FIFO
       paths are judged from the routed run's timing.
   * - P12
     - The root is 3.3 to 3.4 mm from the farthest sinks, and the ``clk0``
       buffers sit up to 50 um from their pins, since the channels have no
       rows.
     - Accepted. The tree builder balances each buffered pin against its
       read registers (section 11), which the run record shows.
   * - P13
     - The power grid's strap widths, pitches and supply points are not
       given.
     - The grid is unchanged since run s3a, whose sign-off run measured a
       drop of 0.06 %.
   * - P14
     - The leaf count is said to be the one nearest 85,000 placed cells.
     - The README states how the count followed from the outline.

5. Merge node rule for rows cut at column 0
===========================================

The merge node rule that passes candidates at column 0 and shares equal
starts between the children (finding F6) changes the architecture of the
tree, so the plan was reviewed again, given only the requirements, the plan
and the interface specification. The findings and what became of them are
listed below. Finding N1 was mended by sharing equal starts by weight,
which was reviewed in turn (section 6).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Five segments on five banks at 11 leaves, every candidate at column 0.
       The level-3 node has leaves 0 to 3 on its left and leaf 4 alone on its
       right, and takes equal starts left and right first in turn. In a
       cycle that ranks two right candidates first, the left candidates
       behind them see no right candidate ranked after them, and the column-0
       rule applies only to an empty window, so the node passes 2 and
       averages 3 per cycle against the 4 that the stated rate gives.
     - Serious
     - A candidate at column 0 also passes when every entry that the other
       window shows ranks ahead of it, and equal starts are shared by the
       candidates that each child holds (section 6). On the RTL of commit
       ``9b45440`` three rows of the case took 681 cycles where the stated
       rate gives about 563, and 669 with the column-0 change alone. With
       both changes they take 564.
     - clipped_five and clipped_five_erode in rate3 (107.3 % and 107.7 %
       of the stated cycles at 11 and 16 leaves, 123.9 % and 127.1 % on
       commit ``fcdd381``); unit testbench cases zero_used
   * - N2
     - A marker taken as a candidate at column 0 could pass alone and move
       the next candidates into the following row.
     - Serious
     - The column-0 rule applies to candidates only, as the node does; the
       plan now says so.
     - rate3, whose single-leaf frames give every other leaf markers only;
       random; frames
   * - N3
     - The node loop path misses its 7.7 ns budget (-0.62 ns at level 2 on
       the flow's extraction in run p8i), and the plan gave no figure for
       the logic that the rule adds.
     - Serious
     - The figure stands in the plan's measured figures. On the sign-off
       extraction of run p10m the node loop paths meet with +0.240 ns at
       levels 1 and 2 and +0.311 ns from level 2 to level 3, and the worst
       merge-node path, a weight sum into level 2, with +0.135 ns; run p9a
       had -0.44 ns at level 4. The column-0 test settles before the
       compare (W2), so a flag carried from the leaf would not shorten it.
     - Sign-off of run p10m, slack
   * - N4
     - The latency case allowed two segments in use on one bank, whose
       arbitration can delay the first candidate by a cycle (L = 11).
     - Minor
     - The interface specification's latency case now has no two segments
       in use on one bank.
     - latency
   * - N5
     - The interface specification stated L at 11 leaves only, while the
       requirement is at 16.
     - Minor
     - L is now stated for every leaf count up to 16.
     - latency at 16 leaves (``make bench-leaves16``)
   * - N6
     - The plan said the tie bit adds no gate to the compare and did not
       give the compare's direction, which decides whether the tie order
       has any effect.
     - Minor
     - The plan gives the direction and says that the 15-bit compare has
       the depth of the 14-bit one.
     - rate3's clipped frames at 11 and 16 leaves
   * - N7
     - The rule changes the cycle timing of rows with equal starts, so the
       IHP reference must change with it for the cycle-identical port check.
     - Minor
     - Both kits share the changed RTL, and the IHP reference is
       synthesized again from it.
     - eq-ihp, port-sim

6. Shares by candidate weight
=============================

The mend of finding N1 shares equal starts by weight, where a leaf's weight
is the number of candidates that its current row gives and a node's weight
is the sum below it. A first version weighted each leaf in use by 1. The
rule was reviewed as in section 5, with a cycle model of the plan's node
written for the review. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Leaves weighted 1 each: four leaves of 384 candidates at column 0 on
       the left of the level-3 node and one of 512 on its right. The right
       leaf gets 0.8 per cycle, the left side ends near cycle 480, and the
       right leaf then delivers its last 104 alone: 597 cycles in the
       review's model against 512.
     - Serious
     - Each leaf's weight is the candidate count of its row, so both
       children end together. The interface specification also bounds a
       row by the most candidates from one bank.
     - clipped_uneven in rate3 (111.2 % at 11 leaves and 111.1 % at 16,
       115.0 % with weights of 1, 130.1 % on commit ``fcdd381``); unit
       testbench cases zero_used and zero_uneven, where weights of 1 miss
       the rate on 21 of 29 random sets
   * - W2
     - The column-0 term, read literally, adds an AND of four compare
       outputs to the eligibility of each pick, one more gate level on the
       node loop path.
     - Minor
     - The term is written as "does not rank after the other side's entry
       at its rank, and that entry exists or the candidate starts at column
       0", an OR of a 14-bit zero test that settles before the compare.
     - Node loop path in the layout (section 5, N3)
   * - W3
     - With both weights 0 the share of "0 in every 0 cycles" is undefined,
       and an accumulator reduced by the tie bit can wrap when the weights
       shrink at a row start.
     - Minor
     - The accumulator is reduced by its own overflow, and with both
       weights 0 the right child goes first and the share holds. The wrap
       was seen in the unit testbench before the change.
     - Unit testbench cases zero_used, which change the weights at every
       case
