.. ============================================================================
.. plan.rst
.. Design plan of the RLM engine on sky130hd
.. ============================================================================

=========================
RLM engine design plan
=========================

1. Design
=========

The RLM engine dilates or erodes binary line-scan images that are held as run
lists. It is the sky130hd (sky130_fd_sc_hd) version of an IHP SG13G2 block and
keeps that block's register map, stream behaviour and cycle timing. Both kits
share the RTL in ``rtl/common``, and only the wrappers of the memories, the
clock gate and the clock mux differ. The IHP netlist is synthesized as a
reference and is not laid out. The block is hardened as one level, ``rlm``,
with top module ``rlm_top``.

Input rows arrive on the run input and are written by the row writer into
nine row banks. For every output row the row sequencer starts all leaves at
once. Each leaf reads one input row through the read crossbar, widens each run
by its segment's extensions and writes the result as a sorted candidate
stream into the merge tree. The tree merges the leaf streams into one stream
sorted by first column at up to four candidates per cycle. The coalescer joins
overlapping and abutting candidates into maximal runs, complements them in
erosion and writes them into the output buffer, which sends two runs per beat
on the run output. Register accesses reach the control unit from the fabric
clock through the AHB-Lite bridge. The control unit holds the register file,
the element store, the element loader, the bank table and the row sequencer.
The 160-bit pixel bus crosses the block in two register stages and has no
logical relation to the engine.

The data flow is drawn below.

::

    rin --> row writer --> row banks (9) --> read crossbar --> leaves (11)
                                                                    |
    rout <-- output buffer (4 banks) <-- coalescer <-- merge tree (10 nodes)

    ahb --> AHB bridge --> control: registers, element store, loader,
                                    bank table, row sequencer

    pix_in --> stage 1 --> stage 2 --> pix_out

The function, the ports, the stream formats and the registers are specified
in the RLM engine interface specification, and the block's boundary as the
chip sees it in the RLM engine integration notes.

2. Units
========

The units are listed below in data-flow order. The planned counts were made
for 16 leaves before any RTL existed. The synthesized counts come from
synthesis of the complete RTL at the slow corner, at 16 leaves and at the 11
leaves that were chosen. Clock gates, synchronizers and memory wrappers are
counted with the unit that holds them, and the buffers that synthesis adds
between units are listed on their own line.

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 10 10 10

   * - Unit
     - Module
     - Function
     - Planned, 16 leaves
     - Synthesized, 16 leaves
     - Synthesized, 11 leaves
   * - Row writer
     - ``rlm_row_writer``
     - Takes beats from ``rin``, checks order and range, writes each row
       into a free bank, cuts a row at 512 runs and marks it dense
     - 1,500
     - 374
     - 378
   * - Row banks
     - ``rlm_row_banks``
     - Nine 512x32 banks with a read register beside each macro
     - 1,500
     - 801
     - 797
   * - Read crossbar
     - ``rlm_read_crossbar``
     - Round-robin arbiter per bank, bank request register, registered
       9-to-``LEAVES`` data select
     - 6,000
     - 6,785
     - 4,850
   * - Leaves
     - ``rlm_leaf`` (``LEAVES``)
     - Read pointer with credits, complement in erosion, widen, clip,
       row-end marker, current and next segment
     - 14,500
     - 17,168
     - 11,847
   * - Merge tree
     - ``rlm_merge_tree``, ``rlm_merge_node`` (``LEAVES``-1)
     - Sorted merge of two streams per node, four candidates per cycle
     - 51,000
     - 65,525
     - 44,094
   * - Coalescer
     - ``rlm_coalescer``
     - Descriptor FIFO, join, complement in erosion, pack up to four words
     - 3,500
     - 4,967
     - 4,970
   * - Output buffer
     - ``rlm_output_buffer``
     - 2,048-word FIFO in four banks, two words per beat, skid buffer
     - 2,000
     - 2,073
     - 2,073
   * - Registers and sequencer
     - ``rlm_ahb_bridge``, ``rlm_control``
     - AHB-Lite slave and crossing, register file, element store and loader,
       bank table, row sequencer, core reset synchronizer, fabric clock mux
     - 4,000
     - 1,867
     - 1,798
   * - Pixel pass-through
     - ``rlm_pixel_pipe``
     - Two 160-bit register stages without reset
     - 1,000
     - 320
     - 320
   * - Buffers between units
     -
     -
     -
     - 383
     - 297
   * - Total
     -
     -
     - 85,000
     - 100,263
     - 71,424

The synthesized design at 11 leaves has 619,449 um2 of standard cells. The
merge tree is 62 % of the cells, and the leaves, the crossbar and the tree
together are 85 %, so the cell count scales almost linearly with ``LEAVES``.

The number of leaves is the package parameter ``LEAVES``. It was set after
trial placements of the complete design to the value that brings the placed
design nearest to 85,000 cells while the planned floorplan still fits. The
placed cell counts of those trials are listed below.

===========  ===============
``LEAVES``   Placed cells
===========  ===============
8            81,405
9            90,104
10           98,851
11           108,232
12           114,760
16           148,421
===========  ===============

At 10 leaves and fewer, the placed cell area is below what the macro rows
need for a 56 % outline (section 9.2). The core is then held at the length of
a macro row, and utilization falls to 53 % or less. ``LEAVES``
is therefore 11, the count nearest 85,000 placed cells at which the planned
arrangement fits the 56 % outline. The customer accepts 8 to 20 leaves, but
more than 16 adds a fifth tree level and breaks the latency bound of
section 4, so 16 remains the upper limit. An element has at most one segment
per leaf, and logic is never added to reach the cell count.

The trial placements predate the timing changes of the merge node, the leaf
and the coalescer, which shortened their long paths with registers and wider
selects. With those changes the design at 11 leaves synthesizes to 79,405
cells and places to 120,169 cells and 0.999 mm2 (run freeze), which is still
the count of the planned 1.1 mm2 of cell area.

At 11 leaves the tree still has four levels. The leaves take the first 11 of
the 16 leaf slots of a full binary tree, with leaf 0 leftmost. A subtree
without leaves is left out, and a tree position with a single child passes
that child's stream through by wires, without a queue. Two positions have a
single child, leaf 10 at level 1 and the level-2 node over leaves 8 to 10 at
level 3, so the tree has 10 merge nodes. Leaves 8 and 9 pass three merge nodes
and leaf 10 passes two, while leaves 0 to 7 pass four.

3. Internal contract
====================

3.1 Conventions
---------------

The RTL is SystemVerilog with one module per file and one statement per line.
Every register of the core domain resets asynchronously on ``rst_n``, which in
each unit is the core reset after its synchronizer, unless it holds pure data
that needs no reset. Memories, clock gates, the clock mux and synchronizers
are used only through their wrappers (``rlm_sram_512x32_1p``,
``rlm_sram_256x32_1p``, ``rlm_sram_512x32_2p``, ``rlm_clock_gate``,
``rlm_clock_mux``, ``rlm_synchronizer`` and ``rlm_reset_synchronizer``). A
register group of 16 bits or more with a common load enable is clocked
through ``rlm_clock_gate`` with ``scan_en`` as its test enable. The invariants
named in this section are written as concurrent assertions in the units.

All memory wrappers capture enable, address and write data at a rising edge
of ``clk``. The read data of a read captured at edge E leaves the sky130 macro
shortly after the following falling edge and is captured at edge E+1 by a
read register beside the macro. With ``rd_en`` high in cycle t, the row banks
therefore return ``rd_data`` in cycle t+2.

3.2 Candidates
--------------

A candidate is an interval of output columns, or the marker that ends a row.
Its ``CAND_W`` = 29 bits are laid out as follows.

=======  ========  ======================================================
Bits     Field     Meaning
=======  ========  ======================================================
28       MARKER    Row end. FIRST and LAST are 0
27:14    FIRST     First column
13:0     LAST      Last column
=======  ========  ======================================================

Every leaf stream and every node output carries the candidates of row k in
non-decreasing order of FIRST, then one marker, then the candidates of row k+1.
The order among candidates with equal FIRST is free.
Rows follow each other through the queues, and the tree is not drained
between rows.

3.3 Queue protocol
------------------

The same protocol links a leaf to its level-1 node, a node to its parent and
the root to the coalescer. During a cycle the writer presents ``count``
candidates (0 to 4, or 0 to 1 as ``out_valid`` for a leaf) in lanes 0 to
``count``-1, with lane 0 first in stream order. They are appended at the
rising edge that ends the cycle. The receiver's ``free`` output (``FREE_W``
bits, 0 to 8) is a register. During cycle t it gives the number of free
entries after the edge that began cycle t. The writer writes at most
min(4, ``free``) candidates in that cycle. Free space only grows by the
receiver's own pops, so the writer can never overrun the queue, and no
combinational path runs from a receiver back to its writer.

3.4 Merge node
--------------

The ports of ``rlm_merge_node`` are listed below. The lane vectors hold
``LANES`` = 4 candidates of ``CAND_W`` bits.

============  =====  ==================  ========================================
Port          Dir    Width               Description
============  =====  ==================  ========================================
clk           in     1                   Core clock
rst_n         in     1                   Core reset after its synchronizer
scan_en       in     1                   Test enable of the clock gates
left_weight   in     CHILD_WEIGHT_W      Candidates of the left child's row
right_weight  in     CHILD_WEIGHT_W      Candidates of the right child's row
out_weight    out    CHILD_WEIGHT_W + 1  Sum of the registered child weights
left_count    in     3                   Candidates written by the left child
left_data     in     LANES x CAND_W      Left child's lanes
left_free     out    4                   Free entries of the left queue
right_count   in     3                   Candidates written by the right child
right_data    in     LANES x CAND_W      Right child's lanes
right_free    out    4                   Free entries of the right queue
out_count     out    3                   Candidates written to the parent
out_data      out    LANES x CAND_W      Lanes to the parent
out_free      in     4                   Free entries of the parent's queue
============  =====  ==================  ========================================

A node holds a queue of ``QUEUE_DEPTH`` = 8 entries for each child. In each
cycle it looks at the first four entries of both queues (the windows) and
passes up to min(4, ``out_free``) candidates. The candidates of both windows
are ranked by FIRST, and a tie between the children is broken by the node's
tie order for that cycle. A candidate may go when the other child's window
shows a candidate of the same row that ranks after it, or the other child's
marker, because every later candidate of that child starts no earlier. A
candidate with FIRST 0 may also go when every entry that the other window
shows ranks ahead of it, since no candidate starts earlier. This holds for
candidates only, and a marker leaves only by the marker rule below. Entries
behind a marker belong to the next row and are not compared. The candidates
picked from both windows go out in rank order in lanes 0 to 3. The node
passes one marker once the markers of both children for that row are at the
heads of their queues, and it may pass the candidates in front of them in
the same cycle.

The parameters ``LEFT_LANES`` and ``RIGHT_LANES`` give the lanes that each
child can write: 1 where a single leaf lies below the child, which writes one
candidate a cycle, and ``LANES`` otherwise. The queue's write logic for the
other lanes is left out, because a node is built once for each set of
parameters and would otherwise keep it. Each queue's clock gate opens when
the queue pops or is written. The entries have no reset, since only the fill
level, which resets, marks them valid.

The tie order gives the right child the first place in ``right_weight`` of
every ``left_weight`` + ``right_weight`` cycles in which the node writes its
parent, spread evenly by an accumulator, and the left child in the others.
A leaf's weight is the number of candidates that its current row gives
(section 3.5). Each node registers the weights of its children and gives
their sum to its parent as ``out_weight``, so a change reaches the root after
one cycle per level. The parameter ``CHILD_WEIGHT_W`` is ``RUN_COUNT_W`` + L -
1 at level L, 10 bits at level 1 and 13 at the root of 11 or 16 leaves, and
the accumulator has one bit more. A row whose candidates share one start column,
such as runs cut at column 0 by a wide extension, then drains both children
of every node in proportion to what they hold, so that they end together
and no child is left with a tail that only its own leaves can deliver. In each
cycle that writes the parent the accumulator loses the left weight when it
has reached it and otherwise gains the right weight, and the right child goes
first in the next such cycle when the new value has reached the left weight.
Weights that change at a row start therefore never make it wrap, and with
both weights 0 the right child goes first. The tie order enters each start compare as its lowest bit: the right
candidate ranks first when {right FIRST, 0} is less than {left FIRST, right
first}, so a tie goes right in the cycles whose tie bit is 1, and the 15-bit
compare has the logic depth of the 14-bit one. The weights and the
accumulator reach the tie bit through registers, so they stay off the node's
compare path.

The node decides what to pop in the cycle in which it compares, with no
pipeline stage in between. The path runs from the queue registers through the
comparators, the one-hot picks and the AND-OR lane selects into the entries
of the parent's queue. It is built from rank computation with one-hot AND-OR
selects rather than priority mux chains, because it must fit the 7.7 ns
budget of section 13. Each node asserts that it passes at least one candidate
or marker whenever both windows hold an entry and ``out_free`` is above 0.
The head that ranks first in the cycle can always go, because the other
head ranks after it.

3.5 Leaf
--------

A leaf holds two segment register sets, current and next. Each set holds the
enable, the row offset, the left and right extensions, the erode flag and the
last column. A ``load_valid`` pulse writes the next set from the broadcast
``load_*`` fields. At ``row_start`` with ``row_new_frame`` the next set is
copied to the current set before the row is processed.

``row_start`` is broadcast to all leaves and is issued only when every
``leaf_ready`` is high. At ``row_start`` the leaf computes its bank as
(``row_base_bank`` - offset) mod 9. Its row exists when ``row_present[offset]``
is 1 and the segment is enabled, and its run count is ``bank_count[bank]``,
sampled at ``row_start``. The leaf reads runs 0 to count-1 of that bank
through the crossbar and emits the candidates listed below, then one marker.

=============  ===============================================================
Case           Candidates
=============  ===============================================================
Dilation       One per run [f, l]: [max(0, f - left), min(C, l + right)]
Erosion        One per gap of the run list within [0, C], widened the same way
Empty row      Dilation gives none. Erosion gives [0, C] widened
Absent row     None, in both modes
=============  ===============================================================

C is the last column of the frame. The gaps of a row are the intervals before
the first run, between runs and after the last run. In erosion the loader has
already reflected the element, so the leaf never swaps the extensions.

The leaf's ``weight`` output is set in the cycle after ``row_start`` to the
number of candidates that the row gives: its run count in dilation, one more
in erosion, and 0 for an absent row. The merge tree shares equal starts by
these weights.

``leaf_ready`` rises in the cycle after the leaf's last read is granted, or
after the marker of a row without reads is committed, while read data may
still be in flight. The next row can therefore start before the previous
row's data has left the leaf. The one exception is a leaf whose next segment
set has been loaded. It stays not ready until its reads have returned and its
gap and marker have left, because the frame switch replaces the set that
widens the data in flight. A load can therefore drop ``leaf_ready`` without a
row start, and the sequencer starts no row in a cycle that loads a leaf.

A leaf raises its first read request in the cycle after ``row_start``. The
request comes one cycle later in the first row of a frame, and in a row that
starts in the cycle after the previous row's last grant, so that the first
data arrives after the previous row's trailing gap and marker have left the
leaf.

A leaf issues a read only when the level-1 queue has room for that read, for
every read in flight and for every candidate that the leaf still holds. Read
data therefore never waits in a bank's shared read register, where it would
block another leaf on the same bank.

3.6 Read crossbar
-----------------

``leaf_req``, ``leaf_bank`` and ``leaf_addr`` come from leaf registers and are
held until granted. ``leaf_grant`` is combinational in the same cycle, and the
read is issued at the rising edge at which request and grant are both high.
Each bank has a round-robin arbiter among the leaves that request it. The
granted request is registered beside its bank (the bank request register),
so the long wire from the arbiter to the macro has a whole cycle. That stage
lies ahead of the latency count of section 4, which starts when the bank
captures the address. A read granted in cycle t is captured by the macro at
the end of cycle t+1, by the read register at the end of t+2 and by the
crossbar register at the end of t+3, so ``leaf_rd_valid`` is high in cycle
t+4, always. Data returns in issue order as a one-cycle ``leaf_rd_valid`` with
``leaf_rd_data`` from the crossbar register at the leaf. The bank-to-leaf
select in front of that register is an AND-OR, because the crossbar is bound
by up to 1.9 mm of wire.

3.7 Bank table and row sequencing
---------------------------------

The bank table has an entry for each of the nine banks with its state (free
or full), run count and dense flag. Input rows take banks in a running order
that continues across frames, so the row with global number g is written into
bank g mod 9. The writer is given the bank of its next row (``bank_id``). The
beat that opens a row waits in the writer's beat register until that bank is
free, and ``rin_ready`` is low meanwhile. A written row marks its bank full
with its run count and dense flag.

The writer keeps a run that is cut from a dense row as the order reference
for the next run, because the cut run is well formed. The first beat of a new
frame waits for one cycle while the previous frame's last beat is still in
the beat register, so that ``frame_start`` never meets that frame's
``row_written``.

The engine computes the Minkowski dilation. With element height h and origin
o, segment offset d and output row y, the rows are used as listed below. In
erosion the loader reflects the element, so that offset d becomes h-1-d,
origin o becomes o' = h-1-o and the left and right extensions are swapped.
The sequencer then handles both modes alike with the origin o' after
reflection (o' = o in dilation).

=====================  ==============================  ==============================
Rule                   Dilation                        Erosion
=====================  ==============================  ==============================
Input row read         y + o - d                       y - o + d
Row start waits for    Input row y + o complete or     Input row y - o + h - 1
                       the frame ended                 complete or the frame ended
Input row r released   After output row r - o + h - 1  After output row r + o
Outside the image      0                               1
=====================  ==============================  ==============================

For example, a dilation with h = 3 and o = 1 computes output row 5 from input
rows 6, 5 and 4. The row starts once row 6 is complete, and input row 4 is
released after output row 5.

An output row starts (``row_start``) when the frame's element load has ended,
every ``leaf_ready`` is high, the descriptor FIFO has space and its waiting
condition above is met. With it the sequencer gives ``row_base_bank``, the
bank of input row y + o' of the frame even if that row does not exist, and
``row_present[k]``, which is 1 when 0 <= y + o' - k < R. R is the number of
rows of the frame written so far, and the frame height H once the frame has
ended. With each row start the sequencer registers the banks that the row
reads for the last time (``release_banks``). They are freed in the first
cycle in which every leaf is ready again and no row starts, which is at the
earliest the cycle in which the last read reaches its bank through the bank
request register. The writer sees the bank free one cycle later, so a write
never meets a read of the same bank.

RESYNC can cut an open input frame. The sequencer ends such a frame after
the rows that were complete before the cut, when the writer reports the end
of the discard (``discard_done``). A row reported after that belongs to no
frame and is dropped, so the next row takes its bank again. A frame with no
complete row is retired without a row start (``frame_retire``) and still
counts in FRAMES_OUT. The last output row of a frame is normally row H-1.
With o' = 0, row H-1 can start before the end of a cut frame is known, and
the sequencer then issues row H as the last row, with the frame end flag, so
that the frame still ends. Its offsets k >= 1 read rows H-k, and row H counts
as outside the image.

A frame's rows hold at most h <= 8 banks, so the writer can run up to 9 - h
rows ahead. The next frame's rows fill the free banks while the last output
rows of a frame still hold theirs, and the engine cannot lock up across a
frame boundary.

3.8 Frames and element load
---------------------------

MODE, LAST_COLUMN and ELEMENT are sampled when the first beat of a frame is
accepted (``frame_start``), and the clamps of the interface specification
(section 5.3) are applied then. The element loader reads the first SEGMENTS
words of slot SLOT from the element store, one read per segment, and loads
each into the next set of its leaf. Leaves beyond SEGMENTS, and segments whose
offset is above h-1, are loaded disabled. In erosion the loader reflects each
segment. The reads are issued in consecutive cycles from the cycle after
``frame_start``, and each word reaches its leaf two cycles after its read,
through the element store's read register. A segment whose offset is above
h-1 raises ERROR.ELEMENT when its word arrives, 3 + i cycles after the first
beat for segment i. The register file owns the store only while the loader
issues no read, so a SEGMENT access from the bus that meets the load waits
until the loader has issued its last read. A SEGMENT write therefore never
changes the element of a frame that has already started.

At most two frames have settings in the leaves. The output frame's settings
are in the current sets, and one pending frame's settings are in the next
sets. The first beat of a further frame is held (``frame_start_ok`` low) until
the leaves have switched to the pending frame, which happens at its output
row 0, and until the loader is idle. No output row of a frame starts before
that frame's load has ended. Together these rules keep the last rows of a
frame on its own element, even for a short frame behind a stalled output.

3.9 Coalescer
-------------

The sequencer pushes one descriptor per output row into the coalescer's
descriptor FIFO at row start. A descriptor holds the erode flag, the last
column, the frame end flag and the dense flag. The FIFO has 8 entries, and
``desc_space`` is high while it is not full. The dense flag is the OR of the
dense flags of the present input rows at offsets that an enabled segment
reads. The coalescer takes the next descriptor when it starts a row.

Candidates of a row arrive sorted by FIRST. A candidate whose FIRST is at most
the current run's LAST plus 1 is joined to it. In dilation the joined runs are
the output runs, and in erosion the output runs are their complement within
[0, C]. Output words follow the interface specification (section 3.2).
``frame_done`` pulses when the row-end word with FRAME_END is handed to the
output buffer.

The coalescer has an input queue of 8 candidates, written by the root, and
an output register that holds closed runs. In each cycle it takes up to four
entries from the head of the queue and stops after a marker, so it works on
one row per cycle. Complement and pack are combinational from the output
register and drive the output buffer's write logic, which is also
combinational up to the FIFO macros, so ``out_count`` and ``out_word`` are not
registered again. The coalescer loads its output register only while
``out_space`` is high, which the output buffer asserts from a register when at
least 8 words are free. In erosion a row end can give two words, a gap and
the row-end word, so a marker in the fourth place waits for the next cycle
and no cycle gives more than four words.

The row-end word of a row without output runs has VALID clear and FIRST and
LAST both 0. ``frame_done`` is registered, so FRAMES_OUT counts a frame in
the cycle in which its last row-end word is written into the output buffer.

3.10 Output buffer
------------------

The output buffer is a 2,048-word FIFO over four ``rlm_sram_512x32_2p`` banks.
FIFO word w is kept in bank w mod 4 at address (w / 4) mod 512. A write of n
words in lanes 0 to n-1 takes consecutive word numbers, so lane i goes to
bank (write pointer + i) mod 4 and up to four words are written per cycle.
The read side takes two words per beat from two banks into a read register
after the macros, then a skid buffer drives ``rout_valid`` and ``rout_data``
from registers. Word 0 of a beat is the earlier word. A read is issued as
soon as one word is in the FIFO, and word 1 is then a pad of zeros. The buffer
sends one beat per cycle while ``rout_ready`` is high and words are waiting. A
word written at edge W is read at edge W+1, reaches the read register at
W+2 and the output register at W+3, so an empty buffer presents a new word
three cycles after it is written.

4. Pipeline, latency and rate
=============================

The pipeline from the first read of an output row to its first output run is
counted in the table below. Edges are rising edges of ``clk``, counted from
the edge at which a bank captures the row's first read address. The bank
request register of the crossbar (section 3.6) lies before edge 0. Edges 4
to 7 follow a candidate from leaves 0 to 7, which passes all four tree
levels.

====  ========================================================================
Edge  Stage
====  ========================================================================
0     Bank captures the first read address
1     Read register beside the macro (half a period on sky130, section 6)
2     Crossbar register at the leaf
3     Leaf widens, clips and writes the level-1 queue
4     Level-1 node writes the level-2 queue
5     Level-2 node writes the level-3 queue
6     Level-3 node writes the level-4 queue
7     Root writes the coalescer input register with the first candidate
8     The candidate that closes the first run is in the input register at
      the latest
9     Coalescer output register holds the closed run
10    Complement and pack drive the output buffer, whose macro writes the run
====  ========================================================================

The bound of 10 cycles therefore holds with no spare cycle. It holds for the
case that the interface specification states (section 7), where the first two
candidates in column order belong to different output runs and come from
leaves on different banks, so that neither waits for a bank or for a later
candidate. A candidate from leaves 8 to 10 reaches the coalescer one or two
edges earlier, because the pass-through positions of the tree (section 2)
hold no queue. A fifth tree level would add an edge, which is why ``LEAVES``
stays at or below 16.

The stages between the ports and the two ends of this count are listed below.
Together with the count itself they make up the port latency that the
interface specification states (section 7).

=====  ======================================================================  ======
Name   Stages                                                                  Cycles
=====  ======================================================================  ======
P      Beat register of the row writer, bank table and lag update, row         5
       start register, leaf read request, bank request register. Row 0 of
       a frame adds one cycle, in which its leaves take the new segment set
L      Edges 0 to 10 of the table above                                        10
Q      Read of the FIFO macro, read register, output register                  3
=====  ======================================================================  ======

Simulation of the RTL on the latency run confirms these counts. With a
probe on the bank macro enables, the FIFO macro write enables and the
``rin`` and ``rout`` handshakes, each of the four trials of the latency run
gave P = 6 (output row 0), L = 10 and Q = 3, and a port latency of 19 cycles.
Every output row in the other testbench runs that started two cycles after
its input row was complete gave P = 5, or 6 for row 0 of a frame. L is
therefore exactly at the bound of 10 cycles.

A row bank has one read port in use, so a row whose segments read B
different banks receives at most B candidates per cycle, and the tree passes
at most four. The output buffer sends at most two runs per cycle. A row with
N candidates and M output runs, whose most candidates from one bank are K,
therefore takes about max(N / min(4, B), M / 2, K) cycles once the pipeline
is full. The sustained workload, with an element of
at least four rows on different banks, must merge at least 3,600 candidates
per 1,000 cycles, which is 90 % of the rate of four per cycle.

5. Memories and cell map
========================

The memories, the clock gate and the clock mux are mapped from the IHP
reference to sky130 as listed below. This table is part of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 14 6 18 24 24 14

   * - Use
     - Count
     - Wrapper
     - IHP reference cell
     - sky130 cell
     - Ports used on sky130
   * - Row bank
     - 9
     - ``rlm_sram_512x32_1p``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Port 0 read and write, port 1 deselected
   * - Element store
     - 1
     - ``rlm_sram_256x32_1p``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Port 0 read and write, port 1 deselected
   * - Output FIFO bank
     - 4
     - ``rlm_sram_512x32_2p``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Port 0 write, port 1 read
   * - Clock gate
     - per group
     - ``rlm_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_2``
     - Test enable from ``scan_en``
   * - Fabric clock mux
     - 1
     - ``rlm_clock_mux``
     - ``sg13g2_mux2_2``
     - ``sky130_fd_sc_hd__mux2_2``
     - Select from ``test_mode``

The IHP wrappers hold the BIST ports off and tie the delay select to 1. The
sky130 wrappers write all four byte lanes and hold port 1 deselected with its
clock low where it is not used. The synchronizers are plain RTL in both kits.
The IHP macros give their read data within the cycle after the capturing edge,
whereas the sky130 macros give it after the falling edge. The read register
beside each sky130 macro keeps the cycle timing of the IHP block.

The macro sizes in the sky130 LEF views are listed below.

======================================  =======  ==================  =============
Macro                                   Count    Size (um)           Area (mm2)
======================================  =======  ==================  =============
``sky130_sram_2kbyte_1rw1r_32x512_8``   13       683.10 x 416.54     3.699
``sky130_sram_1kbyte_1rw1r_32x256_8``   1        479.78 x 397.50     0.191
Total                                   14                           3.890
======================================  =======  ==================  =============

The customer's estimate of 4.1 mm2 counts 0.30 mm2 per 512x32 macro and
0.20 mm2 for the 256x32 macro. The floorplan uses the 3.890 mm2 of the LEF
views. The macros have typical timing views only (tt, 1.8 V, 25 C), so every
figure in this plan that depends on macro timing is an estimate until a slow
view exists.

6. Clocks and modes
===================

The clocks are listed below. The uncertainties are the specification's.

=============  ==========  ==================  ===============  =============
Clock          Period      High time           Setup / hold     Relation
                                               uncertainty
=============  ==========  ==================  ===============  =============
``clk``        10.0 ns     4.75 to 5.25 ns     0.3 / 0.05 ns    Core clock
``fclk``       20.0 ns     any                 0.6 / 0.05 ns    Asynchronous
``clk`` shift  40.0 ns     any                 0.3 / 0.05 ns    Test clock
=============  ==========  ==================  ===============  =============

The duty cycle of ``clk`` is limited to 47.5 to 52.5 % because of the read
registers beside the row banks and the element store. A sky130 macro drives
its read data after the falling edge, so the read register has only the time
from the falling edge to the next rising edge. The constraints place the
falling edge at its latest allowed time, 5.25 ns. The estimate below uses the
macro's typical delay derated to the slow corner as section 13 describes.

===========================================================  ===========
Item                                                         Time (ns)
===========================================================  ===========
Period                                                       10.00
Falling edge at its latest                                   -5.25
Macro output delay after the falling edge, derated (est.)    -1.15
5 % OCV on that delay (est.)                                 -0.06
Setup uncertainty                                            -0.30
Read register setup at ss (est.)                             -0.20
Left for the wire from the macro pin to the read register    3.04
===========================================================  ===========

A high time of 6.0 ns would leave 2.29 ns, and the typical delay with an ideal
duty cycle would show about 3.9 ns, which is why neither is used for
sign-off. The macro clock pin and its read register are balanced in the clock
tree (section 11), so skew does not reduce the figure.

Two modes are signed off. In functional mode (``func``) ``test_mode`` and
``scan_en`` are 0, ``clk`` runs at 100 MHz and ``fclk`` at up to 50 MHz. In
scan shift mode (``shift``) both are 1 and ``clk`` carries the only test clock
at 25 MHz. The fabric clock mux (``rlm_clock_mux``) then clocks the fabric
domain from ``clk`` instead of ``fclk``, and the core reset synchronizer is
bypassed. Capture is not a signed-off mode. The mux is a plain cell without
glitch protection, so ``test_mode`` changes only while the clocks are stopped
or the block is in reset.

7. Resets
=========

The resets are listed below with their minimum lengths. The lengths are
stated in the interface specification (sections 4.2 and 4.3) and derived
here.

========  ===============  ==================================  =================
Reset     Assertion        Release                             Minimum length
========  ===============  ==================================  =================
rst_n     Asynchronous     Two-stage synchronizer on ``clk``,  3 ``fclk`` periods
                           bypassed by ``test_mode``           (60 ns at 50 MHz)
frst_n    Asynchronous     On an ``fclk`` edge by the system,  2 ``fclk`` periods
                           not synchronized                    (40 ns at 50 MHz)
========  ===============  ==================================  =================

The core reset clears every core register at once, and the synchronizer
releases it two ``clk`` edges after ``rst_n`` rises. The fabric side of the
bridge learns of the core reset through a two-stage synchronizer on ``fclk``.
It must see every core reset, because that is what makes it drop its request,
end the transfer with ERROR and let the core side re-arm (section 8). A low
pulse longer than one ``fclk`` period contains at least one ``fclk`` edge. A
second period covers the case where the edge at the start of the pulse leaves
the first stage metastable and it resolves high, so that only the next edge
samples the reset cleanly. The third period is margin for the skew between
the reset input and the ``fclk`` tree. Six ``clk`` periods are far more than
the two edges that the core side needs.

The fabric reset clears the fabric side of the bridge directly, with recovery
and removal timed against ``fclk``, so a transfer in the first ``fclk`` cycle
after the release is accepted. It drops the request level at once. The core
side sees the request fall after at most three ``clk`` edges, and if an access
is still open it raises the acknowledge at the next edge, 40 ns after the
assertion at the latest (section 8, rule 5). The fabric side first samples the
acknowledge at the ``fclk`` edge after the release. With a reset of two
``fclk`` periods that sample comes at least 60 ns after the assertion, 20 ns
after the acknowledge is up. A shorter reset could let the fabric side see a
low acknowledge and raise the next request while the core side still runs the
abandoned access. A write in flight at a fabric reset may or may not take
effect.

The pixel stages, the held words of the bridge and the data of the memories
have no reset. The element store is undefined after a core reset, because an
asynchronous reset that meets a store write can corrupt the word being
written or another one. Software writes every segment in use again. After a
core reset ``rin_ready`` stays low until software sets CTRL.ENABLE, so the
rest of a frame that the reset broke is not taken for a new frame. CTRL.RESYNC
discards beats up to the next frame end for a source that cannot restart at a
frame boundary.

8. AHB crossing
===============

The AHB-Lite slave runs on the fabric clock and the register file on the core
clock. The signals that cross between them are listed below.

===================  ============  =======================================
Signal               Direction     Crossing
===================  ============  =======================================
Held address, write  fclk to clk   Held word, no reset, qualified by the
flag, write data                   request
Request level        fclk to clk   Two-stage synchronizer on ``clk``
Held read data and   clk to fclk   Held word, no reset, qualified by the
response                           acknowledge
Acknowledge level    clk to fclk   Two-stage synchronizer on ``fclk``,
                                   preset to 1 by ``frst_n``
Core reset state     clk to fclk   Two-stage synchronizer on ``fclk``,
                                   reset to "core running" by ``frst_n``
===================  ============  =======================================

The fabric side samples an address phase when ``ahb_sel``, ``ahb_ready`` and
``ahb_trans[1]`` are high. A transfer that is not a word or not word-aligned,
or one that meets the core in reset as the fabric side sees it, ends with a
two-cycle ERROR without crossing. The first gets the ERROR without wait
states. The second gets it after one wait state or more, because the fabric
side checks the core reset state only from the first cycle of the data
phase. Any other transfer holds its address, write flag and write data
(taken in the data phase) in fabric registers and raises the request.
The core side sees the request rise, passes the held words to the control
unit with one ``reg_req`` pulse, takes ``reg_rdata`` and ``reg_error`` into
held core registers when ``reg_done`` comes, and raises the acknowledge. The
fabric side then ends the transfer with the held response and lowers the
request, and the core side lowers the acknowledge when it sees the request
low. ``ahb_readyout`` is low from the address phase to the end of the
transfer.

The control unit raises ``reg_done`` one cycle after ``reg_req`` for a
register, two cycles after it for a SEGMENT write and four cycles after it
for a SEGMENT read. A SEGMENT access that meets an element load waits up to
11 more cycles (section 3.8). With the two synchronizers, an OKAY transfer at
50 MHz therefore takes at least 6 ``fclk`` cycles, which is 5 wait states.

The rules below keep the handshake sound through a reset of either side.

1. The held words have no reset, so a reset on one side never changes a word
   while the other side samples it. The fabric side loads its held words
   only when it raises a request.
2. The fabric side raises a new request only while its synchronized
   acknowledge is low. The acknowledge synchronizer is preset to 1, so after
   a fabric reset the bridge waits until the true acknowledge has been seen
   low.
3. The core reset state synchronizer resets to "core running" under
   ``frst_n``, so the first transfer after a fabric reset is not refused. A
   core that is still in reset is seen at the same edge at which rule 2 first
   lets a request rise.
4. The core side starts an access only on a request that it has seen low
   since its own reset and since its last access began (it is armed). A
   request that was pending across a core reset is therefore never executed
   late.
5. When the request falls while an access is still open, the core side
   raises the acknowledge at once and holds it until the access has ended.
   The fabric side then raises its next request, and loads new held words,
   only after the old access is over. Without this rule a SEGMENT access that
   waits for an element load could acknowledge the next transfer after a
   fabric reset with its own response.

An access in flight at a core reset ends with ERROR, or with OKAY and its
read data of before the reset if the acknowledge was already on its way. The
interface specification states that the order is free.

The held words are stable from the edge that raises their qualifier, and the
receiving side reads them no earlier than two of its own edges after the
qualifier reaches its synchronizer. A maximum delay of 10.0 ns on every path
into a synchronizer or from a held word, without a hold check, therefore
bounds the crossing. This is the specification's limit on
``set_max_delay``.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle 3:2 wide at 56 % standard-cell utilization.
Utilization is the placed standard-cell area A, without taps and fill, over
the core area less the macro area. With the 3.890 mm2 of macros the core area
is therefore

    core area = 3.890 mm2 + A / 0.56

and the core is sqrt(1.5 x core area) wide. The outline follows from the
measured A of a trial placement and is fixed at RTL freeze. The planned
figures are listed below, and the plan uses A = 1.1 mm2 (85,000 cells at
12.9 um2 each) from here on.

=============  ================  ===========  ============  ==============
A (mm2)        Core area (mm2)   Width (um)   Height (um)   Band (um)
=============  ================  ===========  ============  ==============
0.84           5.390             2,843        1,896         1,062
1.00           5.676             2,918        1,945         1,112
1.10           5.854             2,963        1,976         1,142
1.20           6.033             3,008        2,005         1,172
0.976          5.633             2,904        1,939         1,101
=============  ================  ===========  ============  ==============

The band is the core height less the two macro rows of 416.54 um. The
customer's estimate of about 6.1 mm2 rests on 4.1 mm2 of macros and the same
cell area.

The outline was fixed at the RTL freeze from the placed cell area of the
third macro arrangement of the first floorplan (run arr3), A = 0.976 mm2
(last row of the table). The core is 2,904.44 x 1,939.36 um at (15.18,
16.32) um, and the die is 2,934.80 x 1,972.00 um, or 5,787,426 um2. A first
freeze at 1.007 mm2 of the second arrangement was replaced, because the
third one needs less repair and left that outline at 54.3 %. The floorplan
of sections 9.2 to 9.5 was drawn again at this outline (runs p4a to p4i).

9.2 Macro rows
--------------

Metal 1 to 4 are obstructed over the macros, so every signal passes between
them. A 512x32 macro has its port-0 data pins on one long edge and its port-0
address and controls on the short edge beside it, within 184 um of that long
edge. Port 1 has its data on the other long edge and its address on the
other short edge. Row banks B0 to B3 form a row along the north edge and B4
to B7 a row along the south edge, with port 0 facing the band. Both rows are
flush with the west and east core edges, so that no column of rows is left
at either end.

The port-0 short edges are arranged in the row as follows. B0 is mirrored
(MY, R180 in the south row) so that its address edge faces east into a 20 um
channel that it shares with B1 (R0, MX). B2 turns its address edge west into
the pixel gap, towards the crossbar, and B3 has a 10 um channel of its own
between B2 and B3. The rest of the row is the pixel gap:

    2,904.44 um - 4 x 683.10 um - 20 um - 10 um = 142.04 um

between B1 and B2, at x = 1,401.38 to 1,543.42 um in both rows. The pixel bus
needs 160 pins at the 0.46 um met2 pitch, 73.6 um, and runs straight through
both gaps and across the band, with stage 1 near the north pins and stage 2
near the south pins. Port 1 of the row banks is tied off from cells in the
band. Its pins on the edges of B0, B3, B4 and B7 that lie on the core edge
are reached through the 15 um die margin, as in the routed layouts since run
s3a, whose layout-versus-schematic check passed.

9.3 Band
--------

Each row stands off its core edge by 4.82 um so that the macro top edges
meet the SRAM grid, so the band between the macro rows is 1,101.46 um high
rather than the 1,106.28 um of the core less two rows. It holds, from west to
east:

1. B8 (R180) stacked over the element store (MY), both flush with the west
   core edge, back to back with an 11 um channel between their unused port-1
   edges. Their port-0 edges face away from each other, B8's into a strip of
   156 um under B0 and the element store's into a strip of 120 um over B4.
   Both strips are open to the west pins and to the field. The strip beside
   B8 is the higher one, because it carries two full banks (B0 and B8) and
   the run input, while the other carries B4, the element store and the bus.
2. The field, from the west stack to the FIFO block, 815 um wide beside B8
   and 1,018 um beside the element store, and the full band high. It holds
   the control logic, the row writer, the crossbar, the leaves, the merge
   tree and the coalescer. The placer puts the crossbar and the leaves near
   x = 900 um, west of the centroid of the nine banks' port-0 pins
   (x = 1,323 um), because the west banks and the control logic pull them
   there. The longest crossbar wire, from B3 and B7 to the west end of the
   field, is then about 2.4 mm.
3. The output FIFO as a 2 x 2 block of F0 to F3 between the pixel gap and
   the east edge. The west column starts at x = 1,513.42 um, inside the gap
   but clear of the pixel bus, and the east column stands 20 um off the core
   edge, because its read address pins are on its east edge. The two columns
   are 20 um apart. The read ports face a 53 um middle channel that opens onto
   the east edge, where the output stage and the ``rout`` pins are. The write
   ports face strips of 108 um above and below, which also carry the port-0
   wires of B2, B3, B6 and B7.

The west ports are split between the two strip mouths on the west edge: the
run input, clocks, resets, test pins and scan inputs beside B8, and the
AHB-Lite bus and scan outputs beside the element store, whose register file
writes that store.

A channel is either at most 20 um wide, for routing only and without rows,
or at least 30 um wide. The row halo is 10 um at the macro sides, so a 20 um
channel has no rows, and rows narrower than 14 um beside a macro get no tap
cells.

9.4 Channels and junctions
--------------------------

Horizontal capacity is met1 at 0.34 um and met3 at 0.68 um, 4.41 tracks per
um, and vertical capacity met2 at 0.46 um and met4 at 0.92 um, 3.26 tracks
per um, each less the 20 % layer derating of global routing. A row bank's
port 0 needs about 80 nets (32 read data from its read register, 32 write
data, 9 address bits and the controls), and a FIFO bank's write or read port
about 45. The main passages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Passage
     - Size (um)
     - Tracks
     - Nets through it
   * - Strip beside B8
     - 156 high
     - 550
     - B0 and B8 port 0 (160), run input and test pins (56)
   * - Strip beside the element store
     - 120 high
     - 423
     - B4 and element store port 0 (160), bus and scan outputs (109)
   * - FIFO strips
     - 108 high
     - 381
     - two row banks' port 0 (160), two FIFO write ports (90)
   * - FIFO middle channel
     - 53 high
     - 186
     - four read ports to the output stage (128 data, 40 address)
   * - Pixel gap
     - 142 wide
     - 370
     - pixel bus (160), B2 address (12), ties
   * - Pair and side channels
     - 10 to 20 wide
     - 26 to 52
     - address pins of one or two banks (13 each)

9.5 Placed density
------------------

The free regions and their placed density are listed below. The FIFO strips
and the pixel gaps are passages first. Holding them low leaves about two
thirds of their tracks to the nets that must pass, and the field takes the
rest of the logic. At 25 % in the FIFO strips, global routing overflowed by
17,000 tracks there (run p4b), and at 12 % the strips were clear (run p4c).
The planned figures hold the placed cell area of 0.976 mm2 with 1 % to
spare, and the layout check fails a placement above any of them.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 14 14

   * - Region
     - Free area (mm2)
     - Contents
     - Planned density
     - Measured density (run p10k)
   * - Field and west strips (band west of the FIFO block, less B8 and the
       element store)
     - 1.175
     - Control, row writer, crossbar, leaves, merge tree, coalescer
     - 76 %
     - 72.9 %
   * - FIFO strips and middle channel
     - 0.411
     - FIFO write and read logic, FIFO address registers, output stage
     - 18 %
     - 13.1 %
   * - Pixel gaps and channels in the rows
     - 0.157
     - Pixel stages, port-1 ties
     - 13 %
     - 12.4 %

The partial blockages ask the placer for 6 % in the FIFO strips, 20 % in the
middle channel and 8 % in the pixel gaps, and it fills each a few points
above its share. The middle channel holds more than the strips so that the
read side of the output buffer, with its 256 skid and run output registers,
stays in it: with both at 12 % those registers spread over the three FIFO
areas, and their nets overflowed the 20 um channel between the FIFO columns
where it meets the middle channel (runs p9b, p10d and p10f). The strips beside B8 and the element store are held at 40 % inside
the field's region, because the placer otherwise fills their east ends with
the merge tree's first level, where the port-0 wires of B0 and B8 turn into
the field. The field is therefore placed well above the 65 % that would
leave every region the same margin. The logic cannot move east, because
every cell placed in the FIFO strips or the middle channel drew its wires
back through the strips' west mouths (runs p4b and p4f). Taps, the clock
tree and repair add 7 to 10 points, so the floorplan is judged at global
route, where the field's share of the overflow is listed in the run record.

10. Power grid
==============

The grid has met1 rails along the rows, vertical met4 straps and horizontal
met5 straps. The met5 straps cross every macro and reach its met4 supply pins
(``vccd1`` and ``vssd1``), which are joined to the block's supplies ``VDD``
and ``VSS``. Signals use met1 to met4 only.

The static IR drop is limited to 3 % on each rail, which is 48 mV at the
slow corner's 1.60 V.
The analysis loads each SRAM macro with 10 mW, so the macros alone draw
140 mW. The logic's share comes from the sustained workload's activity and is
entered in section 15 once measured. The 3 % is the block's share of the chip
budget, because the drops of the chip grid and the block grid add.

11. Clock tree
==============

The core tree is built from ``clk``, which enters on the west edge beside
B8. Each macro's clock pin is balanced against its read register, because
the read register has only the second half of the period (section 6). Every
macro clock pin therefore gets a clock buffer of its own (``clkbuf_4``) just
outside the macro edge before the tree is built, and the tree builder
balances the pin behind that buffer against the registers, as it does for a
clock gate. The long tree wire then ends at a cell input, so the macro pin
has a short net with a low antenna ratio and the register leaves carry no
macro load.

The root must reach the east end of the core, 2.9 mm away, so the insertion
delay is set by that wire. Leaf clusters are at most 32 registers within
100 um. On the placement of run p4a the stock settings gave 12 to 16 levels
and 2.9 to 3.0 ns at ss, cells of 4, 8 and 16 drive only or longer buffer
distances gave 3.2 to 4.1 ns, and these clusters gave 11 to 13 levels and
2.7 to 2.9 ns with 5 % less clock wire. Clock nets use met3 and met4.

The registers on port paths are kept close to their mean clock arrival,
because the port budgets count from it. Register groups are gated by
``rlm_clock_gate`` cells, and the gates are placed near their registers. The
fabric tree is built from the output of the fabric clock mux and serves only
the fabric side of the bridge.

12. Scan
========

The design is full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. The flops are swapped for scan flops after the floorplan,
and the chains are stitched by location after a first global placement. The
fabric-domain flops form a chain of their own, so no chain crosses from one
clock tree to the other and no lockup latch is needed. The pixel stages join
the chains. No chain ends on the first stage of a synchronizer. ``scan_en``
gets a buffer tree built by location: each buffer (``buf_8``) drives at most
24 pins within 200 um at the lowest level, and the span doubles at each level
above. The sinks in each FIFO area (the two strips and the middle channel)
get a subtree of their own, whose top buffer stands at the area's west mouth,
so that no net of the tree crosses the channel between the FIFO columns. The
core reset gets a tree built in the same way, from nets of 100 um. The
buffers are kept as built, since timing repair would string them into
chains, but their nets are open to electrical repair. The scan ports are declared in the RTL, with ``scan_out`` tied low until
the chains are stitched. The clock gates take ``scan_en`` as their test enable,
so every gated register shifts.

13. Timing budgets
==================

Timing is signed off at ss_100C_1v60 with 5 % OCV, and hold also at
ff_n40C_1v95. The budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Path
     - Budget
     - Basis
   * - Run input ``rin_*``
     - 4.0 ns outside, in and out
     - Encoder adjacent
   * - Run output ``rout_*``
     - 4.5 ns outside, in and out
     - Blob analysis
   * - Pixel bus ``pix_*``
     - 5.0 ns outside, in and out
     - Far neighbours
   * - AHB-Lite ``ahb_*``
     - 9.0 ns outside, in and out, on ``fclk``
     - Fabric
   * - Merge node to parent
     - 7.7 ns data arrival
     - Below
   * - Half-period read
     - 3.04 ns of wire (est.)
     - Section 6
   * - Crossings
     - 10.0 ns maximum delay
     - Section 8

A port budget is the delay outside the block, as input or output delay,
counted from the mean clock arrival at the port registers. The block takes
the rest of the period. Every input is driven by ``sky130_fd_sc_hd__buf_4``
and every output is loaded with 10 fF, or 20 fF on the pixel bus. The
integration notes give the share left inside the block for each interface.
The clock tree keeps the port registers close to their mean arrival
(section 11).

The node loop budget of 7.7 ns is the data arrival at the parent's queue
entry, counted from the clock edge and including clock-to-output and wire.
The remaining 2.3 ns of the period are the setup uncertainty (0.3 ns), about
0.5 ns of OCV on the clock and data paths, about 0.3 ns of setup of the
capture register at ss, and about 1.2 ns for the skew between a node and its
parent and for the wire that routing adds over the placement estimate. With
priority mux chains the same path is estimated at 9.5 to 10.7 ns at ss, which
is why the node uses one-hot selects and why the wire from a node to its
parent is kept short.

The SRAMs have typical views only. Their delays are derated late at the slow
corner by the ratio of the standard cells' slow to typical delays, and not
only by the 10 % that sign-off asks of typical-only views. The median of
twelve common cells (inverter, buffer, NAND, NOR, AOI, OAI, mux, XOR, AND and
flop, in the middle of their delay tables) gives ss_100C_1v60 over
tt_025C_1v80 of about 2.2. The constraints carry the figure that they use,
with its derivation. SRAM address and data pins also have a 0.04 ns slew
limit, which holds their drivers close to the pins.

14. Verification
================

The interface specification and a reference model come before the RTL. The
model works on bitmaps and shares no algorithm with the RTL. The self-checking
testbench is written from the specification and not from the RTL. Its runs,
and the review findings that each covers, are listed in the RLM engine design
review. Two of its runs give the goals of the plan.

========================================  ===========  ==============
Figure                                    Goal         Run
========================================  ===========  ==============
``candidates_per_kcycle``                 >= 3,600     workload
``first_run_latency_cycles``              <= 10        latency
========================================  ===========  ==============

The sky130 and IHP netlists are each proved equal to the RTL with the
wrappers as black boxes. With their own SRAM models both netlists must give
cycle-identical output streams on the sustained workload.

15. Figures to be measured
==========================

The figures below are filled in from the runs that give them. Those marked
pending have not been measured yet.

=========================================  ============  =====================
Figure                                     Value         Source
=========================================  ============  =====================
Cells after synthesis                      74,753        Sign-off of run p10m
``LEAVES``                                 11            Trial placements,
                                                         section 2
Placed cells                               108,119       Placement, run p10m
Routed cells, taps and fill excluded       111,275       Run p10m
First-run latency L                        10            RTL simulation at 11
                                                         and 16 leaves,
                                                         section 4
Placed standard-cell area A                0.930 mm2     Run p10m
Outline (die)                              2,934.80 x    Section 9.1
                                           1,972.00 um
Utilization                                53.3 %        Run p10m
Region densities                           73 / 13 / 12  Run p10m,
                                           %             section 9.5
Global-route overflow                      1,976 tracks  Run p10m
Worst merge-node path at ss                +0.135 ns,    Run p10m, sign-off
                                           a weight sum  extraction
                                           into level 2;
                                           +0.240 ns on
                                           the node loop
Logic power on the sustained workload      100 mW        Sign-off of run p10m
                                           (estimate)
Static IR drop                             0.06 %        Sign-off of run p10m
=========================================  ============  =====================
