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
