=============================
Run record: clock trees
=============================

1. Structure
============

Each tree hangs from its root mux, which a fence holds beside its pins
during global placement (``flow/clock_roots.tcl``). The trunk script
(``flow/cts_trunk.tcl``) then builds, from the core mux, one branch of
clkbuf_16 stages on double-width wires to a tap in each of the west arm, the
corner block and the south arm, with the same number of stages on every
branch (one stage for each 2.4 mm of the longest branch). Each tap sits at
the mean location of its sinks. The line tree gets one tap, with a repeater
where the tap lies over 400 um from the mux, and scan_clk gets its own
branch to the line mux at the corner. The arm flops of each mux hang on a
clkbuf_4 of their own, so that the path through the mux has no extra stage.

The tree builder then works below the taps alone (``-clk_nets``), with at
most 24 sinks a leaf and its skew bounded. The 173 clock gates that drive
more than 24 flops get a tree of their own first, so that the trees above
them count that delay as the gate's own insertion. After the tree,
``flow/cts_post.tcl`` puts delay cells ahead of a tap whose sinks arrive
more than 0.15 ns before the latest tap's, reads the constraints again over
the built trees and repairs timing.

2. Measurements
===============

``scripts/clock_report.tcl`` measures every flop and SRAM clock pin of each
tree at the slow corner with the mode's constraints and 5% derate. R1 and R2
were measured on placement estimates, the others on their routed wires
extracted by OpenROAD. The table gives the stm16 figures. stm4 agrees within
5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk
     - Core insertion (ns)
     - Core skew (ns)
     - Line insertion (ns)
     - Line skew (ns)
     - Reg insertion (ns)
   * - R1, taps unbalanced
     - 2 stages
     - 5.45
     - 1.54
     - 3.18
     - 0.17
     - 2.29
   * - R2, taps balanced
     - 3 stages
     - 5.25
     - 0.52
     - 3.13
     - 0.17
     - 2.69
   * - R8, routed
     - 3 stages, tree skew bound 0.3 ns
     - 3.67
     - 0.64
     - 2.15
     - 0.18
     - 1.52
   * - R9, routed
     - 2 stages, bound 0.2 ns
     - 3.51
     - 0.58
     - 2.19
     - 0.23
     - 1.52
   * - R11, routed
     - 1 stage, bound 0.2 ns
     - 3.09
     - 0.54
     - 2.17
     - 0.33
     - 1.32
   * - R13, routed
     - as R11, two delay cells in the reg root's scan arm
     - 3.06
     - 0.54
     - 1.87
     - 0.28
     - 1.76

The limits are 3.5 ns of insertion, 0.6 ns of core skew and 0.5 ns of line
skew. Placement estimates put the core tree 1.5 ns later than the extracted
wires do, so only routed figures are compared with the limits.

The latest core sink of R8 lies behind a clock gate in the west arm:

.. code-block:: text

   0.06   12.92 ^ sys78_clk (in)
   0.25   13.17 ^ u_core_ck/u_gate_a/X (sky130_fd_sc_hd__and2_4)
   0.26   13.43 ^ u_core_ck/u_merge/X (sky130_fd_sc_hd__or3_4)
   0.22   13.65 ^ core_tap_west_trunk_0/X (sky130_fd_sc_hd__clkbuf_16)
   0.19   13.84 ^ core_tap_west_trunk_1/X (sky130_fd_sc_hd__clkbuf_16)
   0.18   14.01 ^ core_tap_west_trunk_2/X (sky130_fd_sc_hd__clkbuf_16)
   0.18   14.20 ^ core_tap_west_delay_0/X (sky130_fd_sc_hd__clkbuf_2)
   0.22   14.41 ^ core_tap_west/X (sky130_fd_sc_hd__clkbuf_16)
   ...    seven levels of the builder's tree, 1.79 ns
   0.42   16.63 ^ ...u_bank.u_h1_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The builder makes a binary tree below each tap, seven levels for the 2,300
sinks of the west arm and more for the corner block, at about 0.25 ns a
level. The gated flops set the latest arrival, and the builder delays the
other branches to meet them. Each trunk stage cost about 0.2 ns, and one
clkbuf_16 drives even the 2.2 mm branch to the south arm, so R11 keeps one
stage, which took the core tree under the limit with 0.41 ns to spare.

3. Shift mode
=============

In shift mode scan_clk reaches all three trees, through delay cells in the
scan arms of the line and reg roots (``SCAN_DELAY_CELLS``). The table gives
the mean arrivals at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Delay cells (line, reg)
     - Core (ns)
     - Line (ns)
     - Reg (ns)
     - Spread (ns)
     - reg_rdata hold (ns)
   * - R11
     - none in the layout
     - 2.89
     - 2.50
     - 1.35
     - 1.54
     - -0.95
   * - R13
     - 0, 2
     - 2.86
     - 2.24
     - 3.40
     - 1.17
     - +0.28

The limit on the spread is 1.0 ns. Up to R12 the RTL asked for one cell in
the line arm and three in the reg arm, but the placer's buffer removal took
every one of them out, so the trees ran without them and the reg tree was
1.5 ns early. Its registers drive reg_rdata, whose shift-mode hold then
failed by 0.95 ns. The floorplan script now marks the cells as not to be
touched. In R13 each cell adds about 1.0 ns with extracted wires. The hold
at reg_rdata passes, and the reg tree now comes 0.54 ns after the core tree
and 1.17 ns after the line tree. One cell in the line arm
(``SCAN_DELAY_CELLS = 1`` on u_line_ck, keeping 2 on u_reg_ck) would bring
the line tree to about 3.2 ns, the spread to about 0.55 ns and the line
tree's shift insertion to about 3.3 ns. One cell fewer in the reg arm would
meet the spread too, but fail the reg_rdata hold again.

4. Failure check
================

``make clock-report-negative`` puts six delay cells ahead of the line tap
of the tree DEF and runs the report, which must fail. On R3's tree the line
insertion rose from 3.13 to 8.21 ns and the report failed, as it should.

5. Not checked
==============

The report uses OpenROAD's extraction with the platform's rules, not
sign-off's. The SRAMs' own clock insertion is not in their Liberty, so an
SRAM clock pin counts as a sink like any flop.
