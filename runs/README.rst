.. ============================================================================
.. README.rst
.. Layout runs of the RLM engine and their results
.. ============================================================================

=================
RLM engine runs
=================

The layout of the RLM engine is settled by runs of the flow, each taken as
far as it must go to answer one question. Every run that decided something
has a short record in this folder, named after the run. The run name is also
the layout variant (``PNR_VARIANT``) under ``build/flow/``, except that the
16-leaf trial ran as variant ``base``. The trial placements of the second
macro arrangement (arr1b, arr1s2, arr2s2, arr2a, arr1r, arr2b and arr2d) are
recorded in ``arr2.rst``. Runs rr to fz12e are recorded in ``strips.rst``
and run freeze, which fixed the outline, in ``freeze.rst``. Run arr3 and its
trials e1 to e25, with a third macro arrangement, and run arr3f, which brought it into the
flow and sized the outline for it, are recorded in ``arr3.rst``. Run s3a,
the first routed layout and whole sign-off run, the trials s3b to s3f and
base2, and run s3e, which repeats s3a with the committed flow, are recorded
in ``s3a.rst``. The placement trials c1 to h1 against the overflow, run e0
with repairs on the routed database of run s3e, and run r1 with repairs
before routing are recorded in ``c2.rst``, and the whole sign-off run of run
s3e in ``s3e_signoff.txt``. The floorplan drawn again at the frozen outline,
its trials p4a to p4h and run p4i, which routed it to GDS with the repairs
built into the flow, are recorded in ``p4.rst``, and the whole sign-off run
of run p4i in ``p4i_signoff.txt``.
The estimates against the kit's extraction (the fit of runs p6a, p6b and
p6d), synthesis against the fitted wire (run p6c), the repair on the routed
layout (runs e6a and p6e), the port and reset fixes and the second
electrical repair (runs p6f to p6o) are recorded in ``p6.rst``. The far
cells, the clock tree at the port registers, the tie cells' padding after
routing (runs p7a to p7g) and the whole sign-off runs of runs p7d and p7g
are recorded in ``p7.rst``, with excerpts of the whole runs in
``p7d_signoff.txt`` and ``p7g_signoff.txt``. The merge node that passes
rows cut at column 0 at the stated rate, the core reset tree and the FIFO
address registers beside edges with rows (runs p8a to p8i) are recorded in
``p8.rst``, with the excerpt of the whole sign-off run of run p8i in
``p8i_signoff.txt``. The merge node that shares equal starts by candidate
weight (runs p9a to p9c) is recorded in ``p9.rst``, with the excerpt of the
whole sign-off run of run p9c, whose figures ``signoff.csv`` records, in
``p9c_signoff.txt``. The runs that brought the timing and area of that
node back (runs p10a to p10m) are recorded in ``p10.rst``, with the excerpts
of the whole sign-off runs of runs p10k and p10m in ``p10k_signoff.txt`` and
``p10m_signoff.txt``; ``signoff.csv`` records the figures of run p10m. Runs from p6c on were judged by sign-off, whose
figures stand in the records; the table gives the flow's own. For runs p8b,
p8c, p8e to p8h, p9b, p10a, p10d, p10f to p10j, which stopped before the
final report, setup is read at the end of the repair on the global routes,
and for runs p10b, p10c and p10e, which stopped at the layout check, after
placement.

1. Runs
=======

The runs so far are listed below in the order in which they were made. A
commit marked "export" is that commit's RTL with ``LEAVES`` changed in the
package of an exported copy. The trials marked "none" ran on changes of the
flow scripts that were not committed, and ``arr2.rst`` describes each.

Setup slack is the flow's report at the slow corner (ss, 1.60 V, 100 C)
after detailed placement, with ideal clocks, or after the repair that
follows the clock tree. Hold is read only after the tree, as the worst of
both corners. Overflow is the total of the global route estimate in tracks, with
the layer derating that ``flow/global_route.tcl`` had at the time; figures
marked * use the platform's 0.2 on every layer, which it sets now, and the
others 0.45, 0.35, 0.1 and 0.1 on met1 to met4. Runs strip25 to fz12e with
"none" ran commit 0d78b2c or 696d4e1 with ``FIFO_STRIP_DENSITY`` or
``ROW_END_DENSITY`` given on the command line, and run fence1 a fence script
that was not kept. For the routed runs from s3a on, setup and hold are the
flow's final report, overflow is that of the flow's full global route, and
DRC is the count of router violations left. For the trials from c1 on,
setup is read after global routing and its repairs, DRC is the last count
of a stopped route (run c2 after its first pass, run r1 after iteration 5),
and run e0's setup is the estimate after its repairs, before routing again.
Placed cells exclude taps, and utilization is the placed standard-cell area
over the core less the macros, as ``scripts/check_layout.tcl`` counts them.
Run arr2cts is run arr2 taken on through the clock tree, in the same variant.

========  ==========  =======  ======  ==============  ======  =========  =====  ========  =====  =======  =====
Run       Date        Commit   LEAVES  Stage           WNS     TNS        Hold   Overflow  DRC    Placed   Util.
                                                       (ns)    (ns)       (ns)   (tracks)         cells    (%)
========  ==========  =======  ======  ==============  ======  =========  =====  ========  =====  =======  =====
leaves16  2026-12-23  7d52bf8  16      global route    -1.67   -105.61    n/a    62,436    n/a    148,421  55.9
leaves12  2026-12-24  7d52bf8  12      placement       -1.92   -47.10     n/a    not run   n/a    114,746  56.8
                      export
leaves8   2026-12-24  7d52bf8  8       placement       -0.70   -1.60      n/a    not run   n/a    81,405   44.0
                      export
leaves9   2026-12-24  7d52bf8  9       placement       -0.52   -23.33     n/a    not run   n/a    90,104   48.9
                      export
leaves10  2026-12-24  7d52bf8  10      placement       -1.08   -12.87     n/a    not run   n/a    98,851   53.2
                      export
leaves11  2026-12-24  7d52bf8  11      placement       -3.48   -926.58    n/a    not run   n/a    108,232  57.6
                      export
arr1      2026-12-24  a78ac49  11      global route    -0.74   -7.87      n/a    94,801    n/a    109,713  56.5
arr2a     2026-12-24  none     11      global route    -8.18   -763.53    n/a    190,125   n/a    107,506  55.8
arr2b     2026-12-24  none     11      global route    -2.13   -200.91    n/a    95,566    n/a    109,895  56.7
arr1r     2026-12-24  none     11      global route    -19.36  -9,021.37  n/a    674,626   n/a    115,605  60.2
arr2d     2026-12-24  none     11      global route    -0.95   -34.32     n/a    81,671    n/a    108,221  55.9
arr2      2026-12-24  699d31b  11      global route    -2.96   -602.64    n/a    72,303    n/a    106,773  55.3
arr1b     2026-12-24  699d31b  11      global route    -1.75   -34.36     n/a    125,027   n/a    111,957  57.4
arr2s2    2026-12-24  699d31b  11      global route    -2.89   -874.11    n/a    67,455    n/a    106,688  55.4
arr1s2    2026-12-24  699d31b  11      global route    -0.38   -2.64      n/a    85,898    n/a    107,824  55.6
arr2cts   2026-12-24  f4d4f94  11      clock tree,     +0.41   0.00       +0.15  80,038    n/a    108,902  56.5
                                       global route
rr        2026-12-24  90b1e93  11      placement       -1.00   -26.79     n/a    82,329 *  n/a    119,675  57.0
fence1    2026-12-24  none     11      placement       -8.17   -2,754.35  n/a    222,506   n/a    121,933  58.2
strip25   2026-12-24  0d78b2c  11      placement       -0.39   -14.95     n/a    54,042 *  n/a    120,205  57.0
strip35   2026-12-24  0d78b2c  11      placement       -0.40   -19.41     n/a    52,794 *  n/a    121,305  57.3
fz20      2026-12-24  none     11      placement       -0.67   -1.51      n/a    65,302 *  n/a    121,721  56.2
fz12      2026-12-24  none     11      placement       -0.21   -0.32      n/a    46,431 *  n/a    120,169  55.5
fz12r     2026-12-24  696d4e1  11      placement       -0.23   -0.38      n/a    54,607 *  n/a    120,263  55.6
fz12e     2026-12-24  none     11      placement       -0.60   -2.13      n/a    51,413 *  n/a    120,380  55.8
freeze    2026-12-24  c07dda6  11      clock tree,     +0.46   0.00       +0.15  51,642 *  n/a    120,169  55.5
                                       global route
arr3      2026-12-24  none     11      clock tree,     +0.56   0.00       +0.15  8,757 *   n/a    117,172  54.3
                                       global route
arr3f     2026-12-24  cec0666  11      clock tree,     +0.68   0.00       +0.15  16,242 *  n/a    116,678  55.8
                                       global route
s3a       2026-12-24  653898b  11      GDS, whole      -0.97   -75.55     0.00   16,133 *  0      n/a      n/a
                                       sign-off
s3b       2026-12-24  none     11      global route    n/a     n/a        n/a    19,186 *  n/a    n/a      n/a
s3c       2026-12-24  none     11      detailed        -2.44   -145.39    n/a    20,703 *  n/a    n/a      n/a
                                       route, stopped
s3d       2026-12-24  none     11      detailed        -2.81   -60.12     n/a    16,888 *  25     n/a      n/a
                                       route, stopped
base      2026-12-24  10f57a2  11      detailed        n/a     n/a        n/a    16,888 *  1,280  117,518  56.1
                                       route
base2     2026-12-24  none     11      detailed        n/a     n/a        n/a    16,888 *  n/a    117,518  56.1
                                       route, stopped
s3f       2026-12-24  none     11      detailed        n/a     n/a        n/a    15,068 *  n/a    n/a      n/a
                                       route, stopped
s3e       2026-12-24  6cf2ef1  11      GDS, whole      -0.97   n/a        n/a    16,133 *  0      n/a      n/a
                                       sign-off
c1        2026-12-24  none     11      global route    n/a     n/a        n/a    13,051 *  n/a    n/a      n/a
c2        2026-12-24  f7ba4c5  11      detailed        -1.58   -42.50     n/a    5,296 *   537    n/a      n/a
                                       route, stopped
c3        2026-12-24  none     11      global route    -2.65   -111.33    n/a    15,165 *  n/a    n/a      n/a
d1        2026-12-24  none     11      global route    -1.50   -35.07     n/a    11,827 *  n/a    n/a      n/a
d2        2026-12-24  none     11      global route    -1.67   -56.37     n/a    16,741 *  n/a    n/a      n/a
d3        2026-12-24  none     11      global route    -1.91   -106.33    n/a    25,430 *  n/a    n/a      n/a
f1        2026-12-24  none     11      global route    n/a     n/a        n/a    14,833 *  n/a    n/a      n/a
g1        2026-12-24  none     11      global          n/a     n/a        n/a    n/a       n/a    n/a      n/a
                                       route, stopped
c2r       2026-12-24  f7ba4c5  11      placement       n/a     n/a        n/a    not run   n/a    n/a      n/a
h1        2026-12-24  none     11      detailed        -1.58   -65.62     n/a    6,562 *   n/a    n/a      n/a
                                       route, stopped
e0        2026-12-24  none     11      repairs on      -3.96   -94.27     n/a    n/a       54     n/a      n/a
                                       the routed
                                       layout,
                                       stopped
r1        2026-12-24  none     11      detailed        -1.29   -29.85     n/a    13,844 *  4,567  n/a      n/a
                                       route, stopped
p4a       2026-12-25  none     11      global route    -2.39   -250.9     n/a    17,652 *  n/a    n/a      n/a
p5a       2026-12-25  none     11      global route    -4.51   -12157.1   n/a    54,075 *  n/a    n/a      n/a
p4b       2026-12-25  none     11      global route    -1.89   -179.5     n/a    17,067 *  n/a    n/a      n/a
p4c       2026-12-25  none     11      global route    -1.24   -84.1      n/a    7,332 *   n/a    n/a      n/a
p4e       2026-12-25  none     11      global route    -3.37   -76.9      n/a    7,393 *   n/a    n/a      n/a
p4f       2026-12-25  none     11      global route    -0.87   -37.0      n/a    10,942 *  n/a    n/a      n/a
p4g       2026-12-25  none     11      global route    -2.04   -86.9      n/a    17,840 *  n/a    n/a      n/a
p4h       2026-12-25  none     11      global route    -4.25   -206.6     n/a    3,412 *   n/a    n/a      n/a
p4i       2026-12-25  90cb47c  11      GDS, whole      -1.90   -122.55    0.10   2,668 *   0      119,667  55.9
                                       sign-off
p4j       2026-12-25  none     11      global route    n/a     n/a        n/a    4,481 *   n/a    n/a      n/a
p4e1      2026-12-25  none     11      repair on       n/a     n/a        n/a    n/a       n/a    n/a      n/a
                                       routed p4i,
                                       failed
e6a       2026-12-25  none     11      repair on       -1.82   -169.28    0.06   n/a       0      n/a      n/a
                                       routed p4i,
                                       stopped
p6a       2026-12-25  none     11      global route,   n/a     n/a        n/a    7,167 *   n/a    n/a      n/a
                                       stopped
p6b       2026-12-25  none     11      global route,   n/a     n/a        n/a    4,705 *   n/a    n/a      n/a
                                       stopped
p6c       2026-12-25  6fc9622  11      GDS, sign-off   -0.86   -46.67     n/a    4,219 *   0      n/a      n/a
                                       with --only
p6d       2026-12-25  none     11      clock tree,     -4.55   -208.39    0.15   n/a       n/a    n/a      n/a
                                       stopped
p6e       2026-12-25  none     11      GDS             -0.86   -46.68     n/a    4,219 *   0      n/a      n/a
p6f       2026-12-25  none     11      detailed        n/a     n/a        n/a    9,197 *   n/a    n/a      n/a
                                       route, stopped
p6h       2026-12-25  none     11      global route,   n/a     n/a        n/a    9,197 *   n/a    n/a      n/a
                                       stopped
p6i       2026-12-25  none     11      detailed        n/a     n/a        n/a    n/a       2,609  n/a      n/a
                                       route, stopped
p6k       2026-12-25  none     11      detailed        -3.36   -116.90    n/a    9,004 *   n/a    n/a      n/a
                                       route, stopped
p6l       2026-12-25  cd90d25  11      GDS, sign-off   -1.70   -30.68     n/a    8,927 *   0      n/a      55.3
                                       with --only
p6m       2026-12-25  none     11      detailed        n/a     n/a        n/a    8,927 *   n/a    n/a      55.3
                                       route, stopped
p6n       2026-12-25  e1d0d0d  11      detailed        -3.65   -247.1     n/a    n/a       n/a    n/a      n/a
                                       route, stopped
p6o       2026-12-25  dfb4dae  11      GDS, sign-off   -1.70   -30.68     n/a    8,927 *   0      117,779  55.3
                                       with --only
p7a       2026-12-25  none     11      detailed        -5.35   -216.3     n/a    7,908 *   489    n/a      n/a
                                       route, stopped
p7c       2026-12-25  none     11      detailed        -5.35   -216.3     n/a    7,908 *   n/a    n/a      n/a
                                       route, stopped
p7b       2026-12-25  none     11      detailed        -1.26   -74.4      n/a    9,022 *   728    n/a      n/a
                                       route, stopped
p7d       2026-12-25  2fe66a8  11      GDS, whole      -0.31   -14.21     n/a    8,927 *   0      117,779  55.3
                                       sign-off
p7e       2026-12-25  none     11      GDS, sign-off   -0.64   -29.79     n/a    8,927 *   0      117,779  55.3
                                       with --only
p7f       2026-12-25  none     11      global route,   n/a     n/a        n/a    8,927 *   n/a    117,779  55.3
                                       stopped
p7g       2026-12-25  e7406fb  11      GDS, whole      -0.52   -24.04     n/a    8,927 *   0      117,779  55.3
                                       sign-off
p8a       2026-12-26  52ee02f  11      GDS             -1.76   -822.12    n/a    9,917 *   0      n/a      n/a
p8b       2026-12-26  29f4280  11      global route    -0.29   -7.6       n/a    8,927 *   n/a    n/a      55.3
p8c       2026-12-26  1b4f20f  11      detailed        -1.96   -235.7     n/a    12,683 *  n/a    n/a      n/a
                                       route, stopped
p8d       2026-12-26  9b45440  11      GDS, sign-off   -2.41   -78.06     0.11   5,287 *   0      115,860  55.0
                                       with --only
p8e       2026-12-26  none     11      GDS, final      -0.94   -21.3      n/a    8,467 *   0      n/a      n/a
                                       report failed
p8f       2026-12-26  none     11      global route    -1.27   -183.3     n/a    4,091 *   n/a    n/a      n/a
p8g       2026-12-26  none     11      detailed        -1.27   -183.3     n/a    4,091 *   1,236  n/a      n/a
                                       route, stopped
p8h       2026-12-26  none     11      global route,   -0.94   -21.3      n/a    8,467 *   n/a    n/a      n/a
                                       stopped
p8i       2026-12-26  1b59fd2  11      GDS, whole      -1.18   -152.85    0.07   5,249 *   0      115,419  54.8
                                       sign-off
p9a       2026-12-26  47f4090  11      GDS             -1.80   -80.43     0.14   5,073 *   0      119,113  57.4
p9b       2026-12-26  9560f65  11      detailed        -1.37   -133.1     n/a    7,095 *   2,105  n/a      56.8
                                       route, failed
p9c       2026-12-26  67c7cff  11      GDS, whole      -1.80   -80.43     0.14   5,073 *   0      119,113  57.4
                                       sign-off
p10a      2026-12-26  none     11      global route    -0.87   -34.4      n/a    5,361 *   n/a    n/a      57.2
p10b      2026-12-26  none     11      placement       -2.66   n/a        n/a    not run   n/a    n/a      50.7
p10c      2026-12-26  none     11      placement       -3.41   n/a        n/a    not run   n/a    n/a      57.0
p10d      2026-12-26  none     11      global route    -4.14   -409.7     n/a    9,792 *   n/a    n/a      56.7
p10e      2026-12-26  none     11      placement       -2.00   n/a        n/a    not run   n/a    n/a      52.1
p10f      2026-12-26  none     11      global route    -2.22   -72.9      n/a    5,059 *   n/a    n/a      53.2
p10g      2026-12-26  none     11      global          -8.22   -1,784.1   n/a    75,513 *  n/a    n/a      53.8
                                       route, stopped
p10h      2026-12-26  none     11      global route    -0.71   -33.7      n/a    8,292 *   n/a    n/a      53.5
p10i      2026-12-26  none     11      global route    -0.72   -3.8       n/a    5,244 *   n/a    n/a      53.2
p10j      2026-12-26  none     11      GDS, sign-off   -0.15   -0.22      0.11   1,976 *   0      108,119  53.3
                                       with --only
p10k      2026-12-26  9601297  11      GDS, whole      -0.15   -0.22      0.11   1,976 *   0      108,119  53.3
                                       sign-off
p10l      2026-12-26  none     11      detailed        n/a     n/a        n/a    1,976 *   n/a    n/a      53.3
                                       route, failed
p10m      2026-12-26  eebec5b  11      GDS, whole      -0.02   -0.02      0.11   1,976 *   0      108,119  53.3
                                       sign-off
========  ==========  =======  ======  ==============  ======  =========  =====  ========  =====  =======  =====

2. Repeating a run
==================

A run is repeated from a clean export of its commit, so that other work in
the checkout does not reach it. For run arr2::

    mkdir /tmp/rlm
    git archive 699d31b | tar -x -C /tmp/rlm
    cd /tmp/rlm
    make synth
    make place congestion PNR_VARIANT=arr2
    make check-layout PNR_VARIANT=arr2

Run arr2cts is repeated in the same way from commit f4d4f94, followed by
``make cts cts-congestion PNR_VARIANT=arr2``. Both were repeated so from a
clean export and gave the same overflow and wire length to the last track
and micron, in 5.7 minutes from synthesis to the estimate after the tree.

``MACRO_ARRANGEMENT=1`` on the make command line gives the first
arrangement, and from commit 18ed250 on ``PLACE_SEED=2`` gives the second
placement seed. The placement is deterministic for one netlist, flow and
seed.
