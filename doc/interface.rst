.. ============================================================================
.. interface.rst
.. Ports, formats, registers and resets of the RLM engine
.. ============================================================================

=========================================
RLM engine interface specification
=========================================

1. Function
===========

The RLM engine dilates or erodes binary images that arrive as lists of runs,
one line of up to 16,384 pixels at a time, and sends the result out as run
lists of the same form. The structuring element has up to 8 rows (height
``h``), an origin row ``o`` and up to 11 segments, one for each of the
engine's 11 leaf streams. Each segment ``i`` has a
row offset ``d(i)`` in 0 to ``h``-1, a left extension ``l(i)`` and a right
extension ``r(i)``, each 0 to 16,383 pixels.

For an input image ``A`` of width ``W`` and height ``H``, the output image has
the same size. Pixels outside the image count as 0 in dilation and as 1 in
erosion. With ``x`` in 0 to ``W``-1 and ``y`` in 0 to ``H``-1:

* Dilation: ``out(x, y)`` is 1 when some segment ``i`` and some column ``p``
  in [``x - r(i)``, ``x + l(i)``] have ``A(p, y + o - d(i)) = 1``.
* Erosion: ``out(x, y)`` is 1 when every segment ``i`` and every column ``p``
  in [``x - l(i)``, ``x + r(i)``] have ``A(p, y - o + d(i)) = 1``.

Dilation is therefore the Minkowski sum of the image and the element, and
erosion its Minkowski difference, the complement of the dilation of the
complemented image by the reflected element. An element with no segment
gives an empty image in dilation and a full image in erosion.

In a build with another leaf count ``LEAVES``, 11 reads ``LEAVES`` in this
section and in sections 5.3 and 6, and 13 in section 5.3 reads ``LEAVES`` + 2.

2. Ports
========

The ports are listed below by interface. Their timing budgets are given in
the RLM engine integration notes (section 6).

============  =====  ======  =====  ===============================================
Port          Dir    Width   Clock  Description
============  =====  ======  =====  ===============================================
clk           in     1              Core clock, 100 MHz
rst_n         in     1              Core reset, active low, asynchronous assertion
fclk          in     1              Fabric clock, 50 MHz, asynchronous to ``clk``
frst_n        in     1              Fabric reset, active low, released on ``fclk``
rin_valid     in     1       clk    Run input beat valid
rin_ready     out    1       clk    Run input beat accepted when high with valid
rin_data      in     32      clk    Run input word (section 3.1)
rout_valid    out    1       clk    Run output beat valid
rout_ready    in     1       clk    Run output beat accepted when high with valid
rout_data     out    64      clk    Two run output words (section 3.2)
ahb_sel       in     1       fclk   HSEL
ahb_addr      in     12      fclk   HADDR[11:0]
ahb_trans     in     2       fclk   HTRANS
ahb_write     in     1       fclk   HWRITE
ahb_size      in     3       fclk   HSIZE
ahb_burst     in     3       fclk   HBURST, not used
ahb_prot      in     4       fclk   HPROT, not used
ahb_mastlock  in     1       fclk   HMASTLOCK, not used
ahb_wdata     in     32      fclk   HWDATA
ahb_ready     in     1       fclk   HREADY of the bus
ahb_readyout  out    1       fclk   HREADYOUT of this slave
ahb_rdata     out    32      fclk   HRDATA
ahb_resp      out    1       fclk   HRESP, 1 for ERROR
pix_in        in     160     clk    Pixel bus from the sensor interface
pix_out       out    160     clk    Pixel bus to the frame-store DMA
test_mode     in     1              Test mode, 0 in functional operation
scan_en       in     1       clk    Scan shift enable
scan_in       in     16      clk    Scan chain inputs
scan_out      out    16      clk    Scan chain outputs
============  =====  ======  =====  ===============================================

A transfer on ``rin`` or ``rout`` takes place at a rising edge of ``clk`` where
valid and ready are both high. Valid never waits for ready, and once raised it
stays high with the same data until the transfer. The one exception is a core
reset, which clears ``rout_valid`` (section 4.2). Ready may change in any
cycle.

In functional operation ``pix_out`` equals ``pix_in`` delayed by exactly two
``clk`` cycles, bit for bit. The pixel stages have no reset and no enable.

In functional operation ``test_mode`` and ``scan_en`` are 0, ``scan_in`` is
not used and ``scan_out`` is not defined. Each bit of ``scan_out`` carries the
last register of a scan chain.

3. Run formats
==============

3.1 Input word
--------------

A row is sent as its runs in increasing column order, one run per beat. The
beat that ends a row has ROW_END set. A row without any run is sent as one
beat with EMPTY and ROW_END set. The beat that ends the last row of a frame
also has FRAME_END set. The input word is laid out as follows.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
31       ROW_END    Last beat of a row
30       EMPTY      The beat carries no run
29       FRAME_END  Last beat of a frame. It implies ROW_END
28       RESERVED   Must be 0, ignored
27:14    FIRST      First column of the run
13:0     LAST       Last column of the run
=======  =========  ==========================================================

A run is malformed when FIRST is greater than LAST, when LAST is greater than
the frame's last column, or when FIRST is not greater than the LAST of the
previous run of the same row that was not malformed. A run cut from a dense
row counts as that previous run. A malformed run is dropped and sets
ERROR.RUN (section 5.3), while the flags of its beat still take effect.
Abutting runs (FIRST equal to the previous LAST plus 1) are accepted.

A beat with EMPTY carries no run, and its FIRST and LAST are ignored. A beat
with EMPTY and without ROW_END adds nothing to its row, but as the first beat
of a frame it starts the frame. A beat with EMPTY and ROW_END ends the row,
which is empty when none of its runs was kept.

A row holds at most 512 runs. Only well-formed runs count towards the 512.
A well-formed run after the 512th of a row is dropped, the row is marked
dense and ERROR.DENSE is set. Every output row that reads a dense row carries
DENSE on its row-end word.

A frame starts with the first beat accepted after a core reset, after a beat
with FRAME_END, or after the beats that RESYNC discards. Clearing CTRL.ENABLE
in the middle of a frame only pauses it, and the frame goes on when ENABLE is
set again. The height ``H`` of a frame is its number of rows, at most 65,535.

``rin_ready`` is low in the cycle after a beat with FRAME_END is accepted,
unless that beat was discarded or RESYNC was written in the cycle that
accepted it. The first beat of the next frame is therefore accepted two
cycles after the last beat of the previous frame at the earliest.

3.2 Output word
---------------

``rout_data`` carries two output words per beat. Word 0 (bits 31:0) comes
before word 1 (bits 63:32) in the stream. Each output row is sent as its runs
in increasing column order. The last word of a row has ROW_END set. When the
row has runs, this is the word of its last run. When it has none, it is a
word with ROW_END set, VALID clear and FIRST and LAST both 0. The output word
is laid out as follows.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
31       ROW_END    Last word of an output row
30       VALID      The word holds a run
29       FRAME_END  Set with ROW_END on the last row of a frame
28       DENSE      Set with ROW_END when the row read a dense input row
27:14    FIRST      First column of the run
13:0     LAST       Last column of the run
=======  =========  ==========================================================

Output runs are maximal, so the FIRST of a run is greater than the LAST of the
previous run of its row plus 1. Word 0 of a beat always holds a run or a row
end. A beat is sent as soon as one word is waiting, without waiting for a
second one. Word 1 is then all zero (a pad), and a receiver skips words with
VALID and ROW_END both clear.

A frame of ``H`` input rows gives exactly ``H`` output rows, in order. The only
exception is a frame that RESYNC cuts (section 5.3).

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

``clk`` runs at 100 MHz with a high time of 4.75 to 5.25 ns. The row banks
return read data after the falling edge of ``clk``, so the duty cycle limit is
part of the timing budget. ``fclk`` runs at up to 50 MHz and has no phase
relation to ``clk``.

4.2 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. It must stay low for at least three ``fclk`` periods
(60 ns at 50 MHz), so that the fabric side always sees it. A core reset alone
has the following effect.

* Every register of the core domain is cleared, the register file returns to
  its reset values and any frame in flight is lost.
* ``rin_ready`` and ``rout_valid`` are low from the assertion of ``rst_n`` and
  stay low until the synchronizer has released the core. ``rin_ready`` then
  stays low until software sets CTRL.ENABLE.
* The contents of the element store are undefined. Software must write every
  segment word that it uses again before the next frame.
* The pixel stages keep running.
* AHB transfers end with ERROR from the fabric side's sight of the reset until
  the release has crossed to ``fclk``, which is at most three ``fclk`` cycles
  after the synchronizer releases the core.

4.3 Fabric reset
----------------

``frst_n`` is the bus reset of the AHB-Lite fabric. It is asserted
asynchronously and released on a rising edge of ``fclk``, and it must stay
low for at least two ``fclk`` periods. It clears only the AHB bridge, and the
engine keeps streaming. A transfer in the first ``fclk`` cycle after the
release is accepted.

4.4 Modes
---------

Two modes are defined. In functional mode ``test_mode`` and ``scan_en`` are 0.
In scan shift mode both are 1, the fabric-domain registers are clocked from
``clk`` and ``clk`` is the test clock at 25 MHz. With ``test_mode`` high the core
reset synchronizer is bypassed.

5. Registers
============

5.1 Access
----------

The registers are reached through the AHB-Lite port. Only word transfers
(HSIZE = 2) at word-aligned addresses are supported, and any other size or a
misaligned address ends with ERROR. Every other NONSEQ or SEQ transfer
crosses to the core clock and takes wait states, unless the core is in reset
(section 4.2). IDLE and BUSY transfers end with a zero-wait OKAY. HBURST,
HPROT and HMASTLOCK are ignored. An ERROR response takes two cycles, as
AHB-Lite requires. A transfer of another size or a misaligned one gets it
without wait states, and one refused for a core reset after one wait state or
more. A read of an unmapped address, or a write to one, ends with ERROR.
Writes to read-only fields are ignored.

A transfer that crosses is answered in the core 1 ``clk`` cycle after its
request for a register, 2 cycles for a SEGMENT write and 4 cycles for a
SEGMENT read. A SEGMENT access that meets an element load waits longer
(section 6). The request and the answer each pass a two-stage synchronizer,
so an OKAY transfer takes at least 6 ``fclk`` cycles (5 wait states) at
50 MHz. The exact number depends on the phase of the two clocks.

5.2 Register map
----------------

The register map is listed below. Offsets are in bytes.

==============  ============  =====  =========================================
Offset          Name          Type   Description
==============  ============  =====  =========================================
0x000           ID            RO     0x524C_4D10
0x004           CTRL          RW     Run input control
0x008           STATUS        RO     Engine state
0x00C           ERROR         W1C    Sticky error flags
0x010           MODE          RW     Operation of the next frame
0x014           LAST_COLUMN   RW     Line width minus one for the next frame
0x018           ELEMENT       RW     Element shape for the next frame
0x01C           FRAMES        RO     Frame counters
0x400 to 0x7FC  SEGMENT[256]  RW     Element store, 16 slots of 16 segments
==============  ============  =====  =========================================

5.3 Fields
----------

The fields and their reset values are listed below.

============  =======  ===========  ===========  ===============================
Register      Bits     Field        Reset        Description
============  =======  ===========  ===========  ===============================
CTRL          0        ENABLE       0            Opens the run input
CTRL          1        RESYNC       0            Discard up to the next frame end
STATUS        0        ACCEPTING    0            Equal to CTRL.ENABLE
STATUS        1        DISCARDING   0            Equal to CTRL.RESYNC
STATUS        2        BUSY         0            FRAMES_IN differs from FRAMES_OUT
STATUS        3        LOADING      0            An element is being loaded
ERROR         0        RUN          0            A malformed run was dropped
ERROR         1        DENSE        0            A row over 512 runs was cut
ERROR         2        ELEMENT      0            The element had a bad field
MODE          0        ERODE        0            1 for erosion, 0 for dilation
LAST_COLUMN   13:0     LAST_COLUMN  16383        Line width minus one
ELEMENT       4:0      SEGMENTS     0            Number of segments, 0 to 11
ELEMENT       10:8     HEIGHT_M1    0            Element height minus one
ELEMENT       14:12    ORIGIN       0            Origin row
ELEMENT       19:16    SLOT         0            Slot of the element store
FRAMES        15:0     FRAMES_IN    0            Frames started at the input
FRAMES        31:16    FRAMES_OUT   0            Frames ended at the output
SEGMENT[k]    30:28    OFFSET       undefined    Row offset of the segment
SEGMENT[k]    27:14    LEFT         undefined    Left extension
SEGMENT[k]    13:0     RIGHT        undefined    Right extension
============  =======  ===========  ===========  ===============================

Unlisted bits read 0, except bit 31 of a SEGMENT word, which reads back as
written and is not used. The counters wrap. FRAMES_OUT counts a frame when its
last row-end word enters the output buffer, which can be before that word
leaves on ``rout``.

Setting CTRL.ENABLE opens the run input. Clearing it holds ``rin_ready`` low
from the cycle after the write, and the beats already accepted and the frames
in the engine still finish. STATUS.ACCEPTING therefore shows only that the
input is open, and ``rin_ready`` can still be low for the reasons of
section 6.

When RESYNC is written as 1 together with ENABLE, the engine accepts beats and
discards them up to and including the next beat with FRAME_END, and the
following beat starts a frame. Discarded beats set no ERROR flag. RESYNC
reads 1 while beats are discarded and clears itself after that frame end. A
write of RESYNC as 0 does not cancel a discard, and RESYNC written as 1
without ENABLE is ignored. Clearing ENABLE during a discard pauses it.

When RESYNC cuts a frame that has started, the beats of its incomplete row are
dropped and the frame ends after its ``H`` complete rows. The frame end is
known only when the discard reaches its FRAME_END beat, and output rows that
need an input row from ``H`` on wait until then. The last output row carries
FRAME_END as usual, with the following exceptions.

* A frame with no complete row gives no output, and it is still counted in
  FRAMES_OUT after its discard ends.
* When output row ``H``-1 has started before the frame end is known, the
  frame gives one extra output row, row ``H``, which carries FRAME_END. It is
  computed like every other row, with the input rows from ``H`` on outside
  the image. This can happen only when the origin is 0 in dilation, or
  HEIGHT_M1 in erosion.

Slot ``s`` of the element store holds 16 words at SEGMENT[16s] to
SEGMENT[16s+15], of which the engine reads the first 11 at most. A frame uses
the first SEGMENTS words of slot SLOT. A SEGMENTS value above 11 is taken as
11, an ORIGIN above HEIGHT_M1 as HEIGHT_M1, and a segment whose OFFSET is
above HEIGHT_M1 is not used. Each of these sets ERROR.ELEMENT. A SEGMENTS or
ORIGIN value out of range sets it at the edge that accepts the first beat of
the frame. OFFSET is checked during the element load, so an OFFSET out of
range in segment ``i`` (counted from 0) sets it ``i`` + 3 cycles after that
edge, and 13 cycles after it at most. LOADING is 1 from the cycle after the
edge that accepts a frame's first beat, for SEGMENTS + 2 cycles (SEGMENTS
after its clamp), or for 1 cycle when SEGMENTS is 0.

5.4 When settings take effect
-----------------------------

CTRL takes effect in the cycle after the write. MODE, LAST_COLUMN, ELEMENT
and the element store are read when the first beat of a frame is accepted, so
they apply to the next frame that starts after the write. A write in the
same ``clk`` cycle as a first beat applies to the frame after that one. For a
SEGMENT write this is the cycle of its request (section 5.1), as for a
register.

6. Shared resources and ordering
================================

The outcome wherever two requests meet on one address or resource is listed
below.

==========================================  ===================================
Case                                        Outcome
==========================================  ===================================
SEGMENT access while an element is loaded   The access waits until the loader
                                            has issued its last read, at most
                                            11 cycles. A write then applies to
                                            the next frame
Settings write and first beat in one cycle  The frame uses the old settings
Input row and a bank still read             ``rin_ready`` is low until a bank is free
Output buffer full                          The merge stalls, no run is lost
Output buffer empty                         ``rout_valid`` is low
First beat before the leaves have switched  ``rin_ready`` is low until the leaves
                                            have switched to the previous frame
AHB transfer during a core reset            ERROR
AHB transfer in flight at a core reset      ERROR, or OKAY with the data of
                                            before the reset. Either can occur
AHB write in flight at a fabric reset       The write may or may not take effect
ERROR flag written 1 and set in one cycle   The flag stays set
RESYNC write and discard end in one cycle   A new discard starts after the
                                            FRAME_END beat that ends the
                                            discard
==========================================  ===================================

7. Rate and latency
===================

A row whose segments read ``B`` different row banks merges at most
min(4, ``B``) candidate intervals per cycle, a bank gives at most one per
cycle, and the output carries at most two runs per cycle. A row with ``N``
candidate intervals and ``M`` output runs, of which at most ``K`` come from
one bank, therefore takes about max(``N``/min(4, ``B``), ``M``/2, ``K``)
cycles. The candidates pass in column order, so a stretch of columns whose
candidates come from fewer banks passes at one candidate per cycle from each
of them. Candidates that start in the same column, such as runs cut at
column 0 by a wide extension, are shared between the banks in proportion to
the number that each holds.

The first-run latency L is counted inside the block, from the clock edge at
which a row bank captures the first read address of an output row to the edge
at which the output buffer writes the row's first run into its memory. L is
at most 10 cycles in the latency case, at 11 leaves and at every leaf count
up to 16. That case is a dilation row whose first two candidates in column
order belong to different output runs and come from leaves on different
banks, where no two segments in use read the same bank, with the engine
otherwise idle and ``rout_ready`` high.

Only the ports can be observed, so the stages between the ports and the two
ends of L are design constants. They are listed below for the latency case,
with edges counted as rising edges of ``clk``.

=====  =============================================  =============================================  ======
Name   From                                           To                                             Cycles
=====  =============================================  =============================================  ======
P      Edge that accepts the last beat of the input   Edge at which a row bank captures the output   6
       row that the output row waits for, when the    row's first read address
       output row is row 0 of its frame
P      The same, for any later output row             The same                                       5
Q      Edge at which the output buffer writes the     Edge after which the run is first presented    3
       output row's first run                         on ``rout_data`` with ``rout_valid`` high
=====  =============================================  =============================================  ======

Output row y waits for input row y + ``o`` in dilation. The port latency is
counted from the edge that accepts the last beat of that input row to the
edge after which the output row's first run is first presented on
``rout_data`` with ``rout_valid`` high, and L = port latency - P - Q. With
``rout_ready`` high the beat is transferred at the next edge, so a latency
counted to the transfer is one cycle longer than the port latency. For
example, a port latency of 19 cycles for output row 0 gives L = 19 - 6 - 3 =
10.
