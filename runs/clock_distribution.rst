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

6. R30 to R36: branch points on the way
=======================================

The stage table of R29 put the latest core sinks at the foot of the east
arm, below a trunk whose branch points stood at the centres of their parts.
The east half's branch point lay 330 um east of the core clock pins, and
the part holding the foot had its branch point 300 um south of the taps it
served, so the path ran about 1.1 mm out of its way in 2.9 mm of trunk.
The third distribution keeps the kinds of stage and moves the branch
points. Each part's branch point is its centre, moved into the box between
the parent's branch point and the nearest point of the part's own box, so
every path from the pins to a level runs without a detour. The taps stay at
their branch points.

Every run below starts from R29's placement and changes only the clock tree
and global-route stages. The figures come from the routed DEF extracted
with the kit's slow-corner rules and the sign-off's via resistances, which
equals the sign-off's SPEF in every row of the correlation record. R30,
R31 and R33 were built at four threads, R32, R34 and R35 at six, and R36 at
eight as a check, which gave the figures of R32 to the picosecond.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 9 13 9

   * - Run
     - Change
     - Core insertion, stm16 / stm4 / shift (ns)
     - Core skew (ns)
     - Line insertion, shift (ns)
     - Shift spread (ns)
   * - R29
     - release 1.1
     - 3.410 / 3.466 / 3.502
     - 0.654
     - 3.426
     - 0.763
   * - R30
     - branch points on the way
     - 3.058 / 3.105 / 3.116
     - 0.507
     - 3.203
     - 0.835
   * - R31
     - R30, trunk inverters behind a stage of 800 um or more sized at an
       effort of 4, no delay cell ahead of a core clkinv_16 tap, antenna
       gates kept off clock nets
     - 3.053 / 3.101 / 3.111
     - 0.520
     - 3.242
     - 0.860
   * - R32
     - R31 with delay cells ahead of every core tap as before
     - 3.047 / 3.095 / 3.104
     - 0.468
     - 3.252
     - 0.877
   * - R33
     - R31 with at least a clkinv_8 behind a long stage and core levels
       balanced from 0.1 ns early
     - 3.083 / 3.129 / 3.139
     - 0.483
     - 3.242
     - 0.860
   * - R34
     - R32 with at least a clkinv_8 behind a long stage
     - 3.085 / 3.131 / 3.141
     - 0.509
     - 3.215
     - 0.844
   * - R35
     - R32 with the core trunk split 2, 8 and 4 ways
     - 2.973 / 3.034 / 3.040
     - 0.484
     - 3.188
     - 0.786
   * - R36
     - R32 built at eight threads
     - 3.047 / 3.095 / 3.104
     - 0.468
     - 3.252
     - 0.877

The branch points alone (R30) took 0.35 to 0.39 ns off the core tree and
0.15 ns off its skew. R30's latest sink was still at the foot, where the
first-level inverter drove 1.42 mm and eight trunk inverters (436 fF) and
a clkinv_4 behind its 0.49 ns edge took 0.57 ns. The sizing rule of R31
prices that inverter at 0.32 ns as a clkinv_8 on the kit's slow Liberty.
Routed, it moved little (R31, R32): a clkinv_4 whose load sat just under
the rule's limit kept its size, and where the rule did raise the size
(R33, R34) the eight larger inputs slowed the long stage for every branch,
its edge grew to 0.68 ns, and the tree came out 0.03 to 0.04 ns later. The
split of 2, 8 and 4 (R35) hangs four inverters at the end of each long
stage instead of eight, at the cost of eight clkinv_16 inputs on each
first-stage inverter at the pins. It took another 0.06 to 0.07 ns off the
core tree, and the foot no longer holds the latest sink.

R31 put no delay cell ahead of a clkinv_16 tap and balanced those taps'
levels instead, as the design review asks. Its skew came out 0.052 ns
above R32's, which delays every early tap. On R29 the clkbuf_2 cells ahead
of a tap took 0.340 ns estimated and 0.336 ns routed on average (33 cells),
and those ahead of a level 0.264 and 0.265 ns (121 cells), read from the
timer on R29's tree-stage DEF and on its sign-off SPEF, so the cells
themselves are priced correctly. The 0.28 against 0.19 ns of earlier
records is the balance loop's measured gain per cell, which also holds the
faster parent net. R35 keeps delay cells ahead of every tap.

Each change is set below against the stage it replaced, priced at the tree
stage and measured routed. The priced figure is the latest core sink of the
tree before the balance cells, on the placement estimate with the fitted
wire values and the kit's slow Liberty (the balance log of the clock tree
stage, implementation constraints). The measured one is the routed core
insertion in stm16.

.. list-table::
   :header-rows: 1
   :widths: 34 12 20 20 14

   * - Change
     - Runs
     - Priced (ns)
     - Measured (ns)
     - Kept
   * - branch points on the way
     - R29 to R30
     - 3.386 to 3.080 (-0.306)
     - 3.410 to 3.058 (-0.352)
     - yes
   * - effort of 4 behind a stage of 800 um or more
     - R30 to R32
     - 3.080 to 3.105 (+0.025)
     - 3.058 to 3.047 (-0.011)
     - yes
   * - clkinv_8 floor behind a long stage
     - R32 to R34
     - 3.105 to 3.120 (+0.015)
     - 3.047 to 3.085 (+0.038)
     - no
   * - split 2, 8 and 4 in place of 2, 4 and 8
     - R32 to R35
     - 3.105 to 3.053 (-0.052)
     - 3.047 to 2.973 (-0.074)
     - yes
   * - no delay cell ahead of a core clkinv_16 tap
     - R32 to R31
     - skew not priced
     - skew 0.468 to 0.520 (+0.052)
     - no

The sizing rule was kept on its measured figure, against its price. The
estimate gives the end of the long stage a 0.42 ns edge where the routed
layout gives 0.58 to 0.68 ns, so it undervalues a stronger inverter there.

R35 is the release layout. Its placement estimate at the tree stage reads
3.024 / 3.078 / 3.085 ns on the core tree with 0.434 ns of skew, and
2.435 / 2.473 / 3.283 ns on the line tree, which meets the route gate of
3.3 and 0.5 ns in every mode.

7. Core mux arms and placement
==============================

In shift R29's core mux took 0.660 ns from the pin to the merge's output,
91 ps more than in stm16. Of that, 24 ps lay in the port net, which scan_clk
shares with the clkbuf_16 toward the line mux and the reg arm's delay cell,
9 ps in the arm gate behind the slower edge, and 58 ps in the merge, where
the scan arm enters the nand3_4 at C and sys78_clk at A. The core mux's
scan arm already branches at the pin, 34 um from it, ahead of the buffer
toward the line mux. On R35 the three arms take 0.530, 0.591 and 0.597 ns
(runs/clock_stages.rst, section 6.2): pin and gate lie within 17 ps, and
the merge's inputs differ by 43 and 52 ps, so the arms lie 67 ps apart.

No order of the three arms on the merge brings them within 30 ps, because
A is 43 to 52 ps faster than B and C and two arms must take those. With
the scan arm on A, sys78_clk on B and bp19_clk on C, a tree-stage estimate
on a new synthesis and placement put the arms at 0.540, 0.567 and 0.515 ns
in stm16, stm4 and shift, 52 ps apart. The order is set by the RTL, so it
needs a new synthesis and placement. On the placement of the order that
puts sys78_clk on C (P1) global routing failed with congestion west of
u_imem1 (GRT-0116), so no order was taken into release 1.2.

The far foot of the east arm holds the MCU's registers beside its
instruction and data memories. With the branch points on the way, the foot
no longer holds the latest sink (R35), so the clocked logic was not moved
and the placement is R29's.
