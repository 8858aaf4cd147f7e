=============================================
Run record: clock distribution from the muxes
=============================================

1. Starting point
=================

On R16's routed layout the core tree reached 4.76 ns with 0.72 ns of skew
on the sign-off's slow-corner parasitics (runs/clock_stages.rst). The
stage table put 0.64 ns in the pin and the and2/or3 mux, 0.88 ns in the
trunk to three region taps, and 2.84 ns in the six to seven stages that
the tree builder laid below taps of up to 6,000 sinks. The changes below
were judged at the tree stage on the flow's estimate, whose wire values
are fitted to the sign-off's extraction (runs/correlation.rst), before any
layout was routed.

2. Distributions tried
======================

Every figure in this table is the core tree's latest sink in stm16, from
the placement estimate of the tree on a placed design with the new pins and
without the tap balance. The two binary trunks were estimated with the
platform's wire values, before the fitted ones existed, so they compare
only with each other. The runs in sections 3 and 4 are whole layouts.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Distribution
     - Insertion
     - Skew
     - Note
   * - R16's: trunk to three region taps, tree builder below
     - 4.51 ns
     - 0.36 ns
     - R16's own tree stage
   * - binary clkinv_16 trunk, one stage a level, 32 taps
     - 4.23 ns
     - 1.02 ns
     - taps drove up to 47 level buffers; platform's wire values
   * - binary clkinv_16 trunk, 128 taps
     - 4.15 ns
     - 0.90 ns
     - eight inverter stages of 0.19 to 0.48 ns; platform's wire values
   * - branch points splitting 2, 4 and 8 ways, clkinv_16 only
     - 3.64 ns
     - 0.91 ns
     - one inverter for each branch at its branch point
   * - the same, each inverter sized for an effort of at most 8
     - 3.43 ns
     - 0.76 ns
     - kept; effort 5 gave 3.52 ns and effort 12 3.65 ns
   * - splits of 4, 4 and 4
     - 3.91 ns
     - 
     - the mux drives four clkinv_16
   * - splits of 2, 8 and 8 (128 taps)
     - 3.54 ns
     - 0.78 ns
     - 
   * - clkbuf_16 at the root, clkinv_8 levels (2, 4, 8)
     - 3.51 ns
     - 0.99 ns
     - one inversion moved below the taps
   * - clkbuf_16 at the root, splits of 8 and 8 or 4 and 16
     - 3.78 to 4.77 ns
     - 
     - fewer, heavier stages
   * - branch points pulled a quarter of the way to the farthest sink
     - 3.83 ns
     - 1.02 ns
     - 

The kept structure is the fifth row. Its stages are the glitch-free mux, a
clkinv trunk of three stages with the tap as a fourth, one clkbuf_16 level
and the leaf. Early taps and then early levels are delayed by clkbuf_2
cells until their latest sink meets the tree's latest, which took the skew
from about 0.9 ns to 0.4 to 0.5 ns at the tree stage.

3. Line and reg trees in shift
==============================

The first whole layouts put the line tree at 3.9 to 4.6 ns in shift. The
placer had drawn the FIFO's words 1.5 mm north of the line mux, and scan_clk
crossed 2.3 mm to the mux through three clkbuf_16 stages (1.44 ns) and a
clkdlybuf4s50_1 in the mux's scan arm. The framer and FIFO are now fenced to
a strip at the reentrant corner, the line arm's delay cell is removed from
the RTL, and scan_clk reaches the line mux through clkinv stages about
0.6 mm apart. The reg root's scan arm keeps one delay cell, now a
clkdlybuf4s15_1 (about 0.44 ns at the slow corner), because with none the
reg tree's mean arrival in shift would lie about 1.0 ns before the others.

4. Reading the mux nets
=======================

The clock report, the stage report and the timing report read the sign-off's
SPEF with a slash as the hierarchy divider, while the file names a bar. The
clock mux cells keep flat names with slashes (u_core_ck/u_merge and the
rest), so every net at a mux, the merge outputs that drive the trunks
included, was timed without wire. The sign-off's own timing reads the file
with its divider and was not affected. Read whole, R23's figures rose as
given below (slow corner, sign-off SPEF, ``scripts/clock_report.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R23, read with a slash
     - R23, read whole
     - Limit
   * - core insertion, stm16 / stm4 / shift
     - 3.302 / 3.350 / 3.405 ns
     - 3.428 / 3.470 / 3.539 ns
     - 3.5 ns
   * - core skew
     - 0.555 ns
     - 0.553 ns
     - 0.6 ns
   * - line insertion, stm16 / shift
     - 2.279 / 3.300 ns
     - 2.500 / 3.639 ns
     - 3.5 ns
   * - shift spread of the mean arrivals
     - 0.918 ns
     - 1.056 ns
     - 1.0 ns

R23 therefore misses the core and line insertion in shift and the shift
spread. The clock report now has a parasitics item, which fails when any
clock net's driver has no parasitics. ``make
clock-report-parasitics-negative`` reads a copy of the SPEF with a slash in
its header and sees that item fail (144 clock drivers without wire on R29's
SPEF). Read whole, the placement estimate of R23 lies within 2% of the
routed core figures, where it had seemed 2% to 9% high.

5. R25 to R29
=============

Each run below starts from R23's placement and changes only the clock tree
stage. The figures are the sign-off's slow-corner SPEF of the routed layout,
read whole. R26 and R27 were built at four threads as trials, the others at
eight, as ``make`` builds.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 9 13 9

   * - Run
     - Change
     - Core insertion, stm16 / stm4 / shift (ns)
     - Core skew (ns)
     - Line insertion, shift (ns)
     - Shift spread (ns)
   * - R23
     - release candidate of the earlier record
     - 3.428 / 3.470 / 3.539
     - 0.553
     - 3.639
     - 1.056
   * - R25
     - line tree split four ways at its root, every trunk stage at least a
       clkinv_8, scan arm to the line mux in two stages, a flow delay cell
       on the reg scan arm, leaves sized at 15 and 30 fF
     - 3.505 / 3.562 / 3.572
     - 0.646
     - 3.258
     - 0.764
   * - R26
     - R25 with a clkbuf_16 halfway along any trunk stage that a clkinv_16
       cannot drive at an effort of 12
     - 3.845 / 3.903 / 3.913
     - 0.575
     - 3.269
     - 1.197
   * - R27
     - R25 with the trunk sizes of R23
     - 3.401 / 3.452 / 3.518
     - 0.519
     - 3.477
     - 0.710
   * - R28
     - R25 with the core trunk sized as in R23 and the line and reg trunks
       at least clkinv_8
     - 3.434 / 3.486 / 3.523
     - 0.613
     - 3.434
     - 0.780
   * - R29
     - R28 with core levels balanced only from 0.2 ns early
     - 3.410 / 3.466 / 3.502
     - 0.654
     - 3.426
     - 0.763

In every run the core tree's latest sink lies below core_trunk_1_5, a
first-level trunk inverter whose wire runs 1.48 mm from the centre of the
east half to the centre of the part that holds the foot of the east arm,
with eight trunk inverters at its end. Routed, it meets 0.48 to 0.57 pF,
and its 0.6 to 0.7 ns of slew slows the next stage to 0.6 to 0.7 ns. The
clkinv_8 floor of R25 added 80 fF to that stage. A clkbuf_16 halfway along
the wire (R26) took 0.70 ns itself at 0.33 pF, so two stages cost more than
one. The other changes serve the line tree, whose scan arm now takes about
1.17 ns instead of 1.30 ns, and the shift balance, which the reg scan arm's
delay cell brings from 1.056 ns to 0.78 ns.

The level balance of R28 raised early levels with clkbuf_2 cells that the
estimate priced at 0.19 ns and the routed layout at 0.28 ns, and one such
level set the core tree's latest sink. R29 balances a level only from
0.2 ns early, which took 20 to 24 ps off the core tree and added 41 ps to
its skew against R28. The core figures of R27 to R29 lie within 0.03 ns of
each other, so the core tree of this structure sits at 3.50 to 3.52 ns in
shift, with 0.52 to 0.65 ns of skew.
R29 is the release layout. It misses the core insertion in shift by 2 ps
and the core skew by 54 ps, and its placement estimate at the tree stage
(core 3.31 to 3.40 ns, line 3.55 ns in shift) misses the route gate of
3.3 ns.
