=====================================
Run record: clock tree stage delays
=====================================

1. Method
=========

``scripts/clock_stages.tcl`` takes the latest and the earliest sink of a
tree at the slow corner, with the mode constraints and their 5% late
derate, and cuts the path from the clock pin to each sink into stages. The
pin stage is the wire from the clock pin to the first mux cell, with any
port buffer. Every later stage is the wire into a cell and the cell itself,
and the last one is the wire from the leaf to the sink. The stages are then
summed into the rows of the planned budget of the core tree, and each row is
compared with its budget times 1.05.

Cells are named first by their instance names (the mux cells of the RTL, the
trunk stages, taps, levels and leaves of the project clock script, the tree
builder's clkbuf cells) and then by their type. A clock gate or buffer that
drives the sink is the leaf, so in R16 the builder's leaf buffer above a
clock gate copy counts as a level. A cell that fits none of these, such as a
delay cell ahead of a tap, gets its own unclassified row, which the budget
sum lists as well.

2. R16
======

The figures below come from ``scripts/clock_stages.tcl`` on R16's routed
DEF with the sign-off's slow-corner parasitics (``ss_100C_1v60.spef``), one
session for each mode with all three trees. They replace the first figures
of this record, which read the SPEF with a slash divider where its header
names a bar, so that every net at the flat-named mux cells (``u_core_ck/``
and the rest) was timed without wire. The core tree reads 4.803 ns of
insertion and 0.722 ns of skew in stm16, where it had read 4.760 ns.

2.1 Core tree, latest sink
--------------------------

The latest sink is the same flop in every mode
(``u_regs.mcu_rdata[18]``, behind the corner tap). The table gives its
stages, with the budget rows in bold and the budget derated in parentheses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - stm16 (ns)
     - stm4 (ns)
     - shift (ns)
     - Budget (ns)
   * - Pin to arm gate
     - wire, no port buffer
     - 0.090
     - 0.111
     - 0.114
     -
   * - Arm gate
     - and2_4 (u_gate_a, u_gate_b, u_gate_scan)
     - 0.293
     - 0.303
     - 0.306
     -
   * - Merge
     - or3_4 (u_merge), fanout 3, 26.7 fF
     - 0.297
     - 0.296
     - 0.293
     -
   * - **Mux**
     -
     - **0.680**
     - **0.711**
     - **0.712**
     - **0.40 (0.42)**
   * - Trunk stage
     - clkbuf_16, 186 fF
     - 0.452
     - 0.452
     - 0.452
     -
   * - Tap
     - clkbuf_16 (core_tap_corner), fanout 3
     - 0.433
     - 0.433
     - 0.433
     -
   * - **Trunk to the tap**
     -
     - **0.885**
     - **0.885**
     - **0.885**
     - **1.60 (1.68)**
   * - Levels 1 to 6
     - builder clkbuf_16, 16, 8, 16, 16, 4: 0.421, 0.392, 0.458, 0.582,
       0.515, 0.470 ns
     - **2.838**
     - **2.838**
     - **2.838**
     - **0.45 (0.47)** for one level
   * - Leaf
     - builder clkbuf_4, 7 flops
     - 0.399
     - 0.399
     - 0.399
     -
   * - Sink wire
     -
     - 0.001
     - 0.001
     - 0.001
     -
   * - **Leaf and sink wire**
     -
     - **0.400**
     - **0.400**
     - **0.400**
     - **0.50 (0.53)**
   * - **Total**
     -
     - **4.803**
     - **4.834**
     - **4.835**
     - **2.95 (3.10)**

The six levels below the tap take 2.84 ns where the plan has one level of
0.45 ns, 2.37 ns over their row, and the mux is 0.26 to 0.29 ns over its
row. The trunk (0.80 ns) and the leaf (0.13 ns) stay under theirs, and the
total ends 1.71 ns over the derated 3.10 ns in stm16.

2.2 Core tree, earliest sink
----------------------------

The earliest sink
(``u_ptr[0].u_interp.g_lane[0].u_lane.g_slot[7].u_bank.candidate[8]``) is
reached after 4.081 ns in stm16, 4.112 ns in stm4 and 4.113 ns in shift. Its
path has the same mux and trunk, five builder levels (1.892 ns), the
builder's leaf buffer (0.340 ns) and a clock gate copy (sdlclkp_1, one flop,
0.283 ns). The 0.722 ns of skew lies entirely below the tap.

2.3 Line and reg trees
----------------------

The table gives the latest arrival of the other trees from the same runs.

.. list-table::
   :header-rows: 1

   * - Tree
     - stm16 (ns)
     - stm4 (ns)
     - shift (ns)
     - Mux in stm16 (ns)
   * - Line
     - 2.992
     - 2.962
     - 4.582
     - 1.092 (pin wire 0.251, and2_4 0.381, or3_4 0.459)
   * - Reg
     - 3.068
     - 3.068
     - 3.998
     - 0.445 (pin wire 0.053, mux2_4 0.392)

The wire read at the muxes moved these trees most. The line merge drives
75.5 fF to its tap and now takes 0.459 ns where it had taken 0.225 ns, and
the reg mux2_4 0.392 ns where it had taken 0.301 ns. In shift mode the line
tree's path passes two clkbuf_16 cells on the scan_clk net
(``scan_arm_0_trunk_0`` and ``scan_arm_0``, 0.977 ns), listed as port
buffers, and the mux's scan delay cell (0.840 ns).

3. Mux stage
============

In R16 the core mux takes 0.590 ns in its two cells (and2_4 0.293 ns and
or3_4 0.297 ns in stm16), 0.680 ns from the clock pin, against 0.40 ns
planned for the whole mux. Both cells are non-inverting, so each is an
inverting gate followed by an output inverter, and the edge passes four
stages. The RTL therefore builds the same AND-OR from nand2_4 arm gates and
a nand3_4 merge, which take two inverting stages. The reg tree's mux2_4
(0.392 ns) is replaced the same way by nand2 arm gates and a nand2 merge.

4. R23
======

The stage rows first given here for R23 came from a session that read the
SPEF with a slash divider, so every net at its mux cells was timed without
wire, and they are withdrawn. Read whole, R23's sign-off slow SPEF gives the
core tree 3.428 / 3.470 / 3.539 ns in stm16 / stm4 / shift with 0.553 ns of
skew, the line tree 2.500 / 2.533 / 3.639 ns with 0.345 ns of skew and the
reg tree 2.118 / 2.118 / 2.471 ns (clock report). In shift the mean arrivals
are 3.239 ns (core), 3.443 ns (line) and 2.387 ns (reg), a spread of 1.056
ns, so R23 misses the core and line insertion in shift and the spread. The
stage report was not run again on R23.

5. R29
======

The figures below come from ``scripts/clock_stages.tcl`` on R29's routed
DEF with the slow-corner SPEF of R29's sign-off run, read with its bar
divider, one session for each mode with all three trees. No net on a
reported path is left without parasitics. The clock report on the same
files gives the same insertion, skew and sinks.

5.1 Core tree, latest sink
--------------------------

The latest sink is the same flop in every mode (``u_mcu.fetch_pc[23]``,
below ``core_trunk_1_5``). Its path in stm16 is given below::

    core latest sink u_mcu.fetch_pc\[23\]$_DFFE_PN0P_/CLK
      stage        cell                                         master           fanout  load fF  slew ns delay ns  arrival
      pin          sys78_clk                                    port                  2     20.9    0.112    0.085    0.085
      arm          u_core_ck/u_gate_a                           nand2_4               1      9.5    0.112    0.108    0.193
      merge        u_core_ck/u_merge                            nand3_4               2     95.0    0.084    0.376    0.569
      trunk 1      core_trunk_0_2                               clkinv_16             4    352.8    0.472    0.477    1.046
      trunk 2      core_trunk_1_5                               clkinv_16             8    498.6    0.406    0.565    1.611
      trunk 3      core_trunk_2_39                              clkinv_8              1    121.8    0.581    0.602    2.213
      tap          core_tap_39                                  clkinv_16             7    185.7    0.280    0.307    2.520
      level 1      core_level_265                               clkbuf_16            11    186.8    0.206    0.499    3.019
      leaf         core_leaf_370                                clkbuf_16            13     54.5    0.296    0.389    3.408
      sink wire    u_mcu.fetch_pc\[23\]$_DFFE_PN0P_/CLK         sdfrtp_4              -        -    0.114    0.002    3.410

The budget rows of the three modes are given below. Only the mux row differs
between modes, since the trees below the merge are shared.

.. list-table::
   :header-rows: 1

   * - Row
     - Budget (derated)
     - stm16
     - stm4
     - shift
   * - pin and mux
     - 0.42
     - 0.569
     - 0.624
     - 0.660
   * - trunk with the tap
     - 1.68
     - 1.951
     - 1.951
     - 1.951
   * - level
     - 0.47
     - 0.499
     - 0.499
     - 0.499
   * - leaf and sink wire
     - 0.525
     - 0.391
     - 0.391
     - 0.391
   * - total
     - 3.098
     - 3.410
     - 3.466
     - 3.502

The trunk is 0.27 ns over its budget, the mux 0.15 to 0.24 ns and the level
0.03 ns, so the total misses the planned 3.10 ns by 0.31 to 0.40 ns. In
shift it ends 2 ps over the 3.5 ns limit. The latest path has no balance
cell. Its second trunk stage drives eight inverters and 499 fF (0.565 ns),
and the clkinv_8 below it takes 0.602 ns behind that stage's 0.58 ns slew.

5.2 Core tree, earliest sink
----------------------------

The earliest sink (``u_ovh.u_route.in_data[0]``) is reached after 2.756 ns
in stm16, 2.811 ns in stm4 and 2.848 ns in shift, so the skew is 0.654 ns
in every mode, 0.054 ns over the 0.6 ns limit. The two paths share the mux
and part in the first trunk stage. The table below compares them in stm16.

=====================  ======  ========  ==========
Row                    Latest  Earliest  Difference
=====================  ======  ========  ==========
pin and mux            0.569   0.569     0.000
trunk with the tap     1.951   1.537     0.414
level                  0.499   0.366     0.133
leaf and sink wire     0.391   0.285     0.106
total                  3.410   2.756     0.654
=====================  ======  ========  ==========

Most of the skew lies in the trunk. The earliest path's second stage
(``core_trunk_1_2``) drives 206 fF in 0.456 ns, and its third stage is a
clkinv_4 of 0.331 ns ahead of a clkinv_8 tap.

5.3 Line and reg trees
----------------------

The table gives the latest arrival and the skew of the other trees from the
same runs.

.. list-table::
   :header-rows: 1

   * - Tree
     - stm16 (ns)
     - stm4 (ns)
     - shift (ns)
     - Skew (ns)
   * - Line
     - 2.503
     - 2.591
     - 3.426
     - 0.392
   * - Reg
     - 2.090
     - 2.090
     - 2.588
     - 0.244

The line tree's latest path in shift is given below::

    line latest sink u_framer.u_fifo.g_word\[15\].contents\[19\]$_DFF_P_/CLK
      stage        cell                                         master           fanout  load fF  slew ns delay ns  arrival
      pin          scan_clk                                     port                  3     28.1    0.139    0.109    0.109
      port buffer  scan_arm_0_trunk_0                           clkbuf_16             1    213.1    0.139    0.473    0.582
      port buffer  scan_arm_0_trunk_1                           clkinv_16             1    267.0    0.343    0.404    0.987
      port buffer  u_line_ck/scan_arm_0_17719                   clkinv_16             1      9.8    0.320    0.209    1.196
      arm          u_line_ck/u_gate_scan                        nand2_4               1     12.5    0.071    0.101    1.297
      merge        u_line_ck/u_merge                            nand3_4               4    128.3    0.091    0.542    1.839
      trunk 1      line_trunk_0_4                               clkinv_8              1    111.1    0.622    0.441    2.281
      tap          line_tap_4                                   clkinv_16            13    227.5    0.270    0.335    2.615
      level 1      line_level_50                                clkbuf_16            12     76.7    0.240    0.392    3.007
      leaf         u_framer.u_fifo.g_word[15].u_gate.u_cell_copy_20 sdlclkp_4             5     23.6    0.144    0.417    3.424
      sink wire    u_framer.u_fifo.g_word\[15\].contents\[19\]$_DFF_P_/CLK sdfxtp_1              -        -    0.146    0.001    3.426

Behind the pin wire the scan arm takes 1.087 ns to the line mux's arm gate,
in a clkbuf_16 at the pin (0.473 ns), a clkinv_16 about 1 mm along
(0.404 ns) and a clkinv_16 at the mux (0.209 ns). The script lists all
three as port buffers. In shift the reg tree's path passes the flow's delay cell
(``scan_arm_reg_delay``, clkbuf_2, 0.205 ns) and the RTL's
(``g_scan_delay[0].u_delay``, clkbuf_2, 0.207 ns). The clock report gives
mean arrivals in shift of 3.177 ns (core), 3.257 ns (line) and 2.495 ns
(reg), a spread of 0.763 ns.

6. R35
======

R35 keeps R29's placement and builds the core trunk with branch points on
the way to each part's sinks, split 2, 8 and 4 ways (runs/clock_distribution.rst,
section 6). The figures below come from ``scripts/clock_stages.tcl`` on
R35's routed DEF with the slow-corner SPEF of release 1.2's record run,
read with its bar divider, one session for each mode with all three trees.
The budget rows are the priced stages of the specification's clock budget
(``scripts/clock_budget.py``), summed into the report's four rows.

6.1 Core tree, latest sink
--------------------------

The latest sink is the same flop in every mode
(``u_regs.u_b3.g_lane[3].g_slot[10].count[10]``). Its path in stm16 is
given below::

    core latest sink u_regs.u_b3.g_lane\[3\].g_slot\[10\].count\[10\]$_DFFE_PN0P_/CLK
      stage        cell                                         master           fanout  load fF  slew ns delay ns  arrival
      pin          sys78_clk                                    port                  2     20.8    0.112    0.085    0.085
      arm          u_core_ck/u_gate_a                           nand2_4               1      9.2    0.112    0.107    0.192
      merge        u_core_ck/u_merge                            nand3_4               2     82.2    0.086    0.339    0.530
      trunk 1      core_trunk_0_2                               clkinv_16             8    269.0    0.415    0.410    0.941
      trunk 2      core_trunk_1_13                              clkinv_8              4     85.0    0.278    0.273    1.214
      trunk 3      core_trunk_2_51                              clkinv_4              1     27.7    0.170    0.185    1.399
      other        core_tap_51_delay_34                         clkbuf_2              1     22.5    0.109    0.301    1.701
      tap          core_tap_51                                  clkinv_8              7    193.3    0.147    0.327    2.028
      level 1      core_level_360                               clkbuf_16            11    110.7    0.328    0.472    2.500
      leaf         u_regs.u_b3.g_lane[3].u_gate.u_cell_copy_7   sdlclkp_4             6     34.0    0.192    0.471    2.971
      sink wire    u_regs.u_b3.g_lane\[3\].g_slot\[10\].count\[10\]$_DFFE_PN0P_/CLK sdfrtp_1              -        -    0.188    0.002    2.973

The latest sink now lies below a balanced tap, whose delay cell raised it
to the level of the far branches, and no longer at the foot of the east
arm. The budget rows of the three modes are given below. Only the mux row
differs between modes.

.. list-table::
   :header-rows: 1

   * - Row
     - Budget (derated)
     - stm16
     - stm4
     - shift
   * - pin and mux
     - 0.514 (0.540)
     - 0.530
     - 0.591
     - 0.597
   * - trunk with the tap
     - 1.503 (1.578)
     - 1.196
     - 1.196
     - 1.196
   * - delay cell
     - 0
     - 0.301
     - 0.301
     - 0.301
   * - level
     - 0.471 (0.495)
     - 0.472
     - 0.472
     - 0.472
   * - leaf and sink wire
     - 0.366 (0.384)
     - 0.474
     - 0.474
     - 0.474
   * - total
     - 2.855 (2.997)
     - 2.973
     - 3.034
     - 3.040

The trunk with its delay cell and tap (1.497 ns) lies within the trunk's
budget, and the level meets its own. The mux is 0.05 to 0.06 ns over its
derated budget in stm4 and shift, whose arms enter the merge at its B and
C inputs, and the leaf, a clock gate copy, is 0.09 ns over a budget priced
for a clkbuf_16 leaf. The total meets the 3.5 ns limit by 0.46 to 0.53 ns.

6.2 Core tree, earliest sink and mux arms
-----------------------------------------

The earliest sink (``u_ovh.u_b2.diff[18]``) is reached after 2.490 ns in
stm16, 2.550 ns in stm4 and 2.556 ns in shift, so the skew is 0.484 ns in
every mode::

    core earliest sink u_ovh.u_b2.diff\[18\]$_DFF_PN0_/CLK
      stage        cell                                         master           fanout  load fF  slew ns delay ns  arrival
      merge        u_core_ck/u_merge                            nand3_4               2     82.2    0.086    0.339    0.530
      trunk 1      core_trunk_0_1                               clkinv_16             8    286.6    0.415    0.420    0.951
      trunk 2      core_trunk_1_2                               clkinv_16             4    300.4    0.296    0.363    1.314
      trunk 3      core_trunk_2_7                               clkinv_8              1     50.9    0.336    0.313    1.627
      tap          core_tap_7                                   clkinv_8              7     96.8    0.130    0.207    1.834
      level 1      core_level_53                                clkbuf_16            10     68.7    0.173    0.348    2.182
      leaf         core_leaf_69                                 clkbuf_8              7     32.1    0.132    0.307    2.489
      sink wire    u_ovh.u_b2.diff\[18\]$_DFF_PN0_/CLK          sdfrtp_1              -        -    0.111    0.001    2.490

The three arms of the core mux take the times below from pin to merge
output. The pin and arm gate lie within 17 ps of each other. The merge's
inputs differ by up to 52 ps, A (sys78_clk) being the fastest, so the arms
lie 67 ps apart in all.

=========  ========  =========  ==========  ==========
Arm        Pin (ns)  Gate (ns)  Merge (ns)  Total (ns)
=========  ========  =========  ==========  ==========
sys78_clk  0.085     0.107      0.339 (A)   0.530
bp19_clk   0.094     0.115      0.382 (B)   0.591
scan_clk   0.095     0.111      0.391 (C)   0.597
=========  ========  =========  ==========  ==========

6.3 Line and reg trees
----------------------

The table gives the latest arrival and the skew of the other trees from the
same runs.

.. list-table::
   :header-rows: 1

   * - Tree
     - stm16 (ns)
     - stm4 (ns)
     - shift (ns)
     - Skew (ns)
   * - Line
     - 2.336
     - 2.378
     - 3.188
     - 0.381
   * - Reg
     - 1.862
     - 1.862
     - 2.342
     - 0.260

In shift the line tree's path passes the scan arm's three cells, reaches
the line mux's arm gate after 1.151 ns and its merge's C input, and leaves
the merge after 1.677 ns. The clock report gives mean arrivals in shift
of 2.830 ns (core), 3.016 ns (line) and 2.231 ns (reg), a spread of
0.786 ns.

7. R54
======

R54 is the layout of the power and area recovery (runs/recovery.rst): a new
synthesis and placement, with the clock gate copies, levels and leaves
sized to their loads. The figures below come from ``make clock-stages``
(``scripts/clock_stages.tcl``) with all three trees, on R54's routed DEF
with the slow-corner SPEF of its whole sign-off run, read with its bar
divider, one session for each mode.

7.1 Core tree, latest sink
--------------------------

The latest sink is the same flop in every mode
(``u_mcu.u_regfile.g_reg[22].data[0]``), below a clock gate copy taken down
to sdlclkp_1. Its path in stm16 is given below, with the report's budget
rows::

    core latest sink u_mcu.u_regfile.g_reg\[22\].data\[0\]$_DFF_P_/CLK
      stage        cell                                         master           fanout  load fF  slew ns delay ns  arrival
      pin          sys78_clk                                    port                  2     18.0    0.100    0.074    0.074
      arm          u_core_ck/u_gate_a                           nand2_4               1     13.1    0.100    0.116    0.190
      merge        u_core_ck/u_merge                            nand3_4               2     82.8    0.088    0.342    0.532
      trunk 1      core_trunk_0_2                               clkinv_16             8    271.4    0.418    0.414    0.946
      trunk 2      core_trunk_1_9                               clkinv_16             4    463.1    0.281    0.395    1.342
      trunk 3      core_trunk_2_36                              clkinv_4              1     21.9    0.575    0.506    1.848
      other        core_tap_36_delay_60                         clkbuf_2              1     21.8    0.168    0.327    2.175
      tap          core_tap_36                                  clkinv_8              6    107.5    0.143    0.220    2.395
      level 1      core_level_252                               clkbuf_8              8     63.8    0.193    0.410    2.805
      leaf         u_mcu.u_regfile.g_reg[22].u_gate.u_cell_copy_1 sdlclkp_1             2      9.8    0.187    0.375    3.180
      sink wire    u_mcu.u_regfile.g_reg\[22\].data\[0\]$_DFF_P_/CLK sdfxtp_1              -        -    0.172    0.000    3.181

The report puts the delay cell ahead of the tap in its unclassified row;
R35's table above gives it a row of its own. The rows of the three modes
are given below. Only the mux row differs between modes.

.. list-table::
   :header-rows: 1

   * - Row
     - Budget (derated)
     - stm16
     - stm4
     - shift
   * - pin and mux
     - 0.514 (0.540)
     - 0.532
     - 0.589
     - 0.607
   * - trunk with the tap
     - 1.503 (1.578)
     - 1.535
     - 1.535
     - 1.535
   * - delay cell
     - 0
     - 0.327
     - 0.327
     - 0.327
   * - level
     - 0.471 (0.495)
     - 0.410
     - 0.410
     - 0.410
   * - leaf and sink wire
     - 0.366 (0.384)
     - 0.376
     - 0.376
     - 0.376
   * - total
     - 2.854 (2.997)
     - 3.181
     - 3.238
     - 3.256

Against R35 the latest path has moved from the east arm's slot banks to the
MCU's register file. Its second trunk stage drives 463 fF and reaches the
third stage's clkinv_4 with 0.575 ns of slew, and that stage and the tap's
delay cell take 0.833 ns where R35's latest path took 0.486 ns. The level
(a clkbuf_8 now, a clkbuf_16 on R35) and the leaf (sdlclkp_1, sdlclkp_4 on
R35), with the sink wire, take 0.786 ns against 0.945 ns. The total meets the 3.5 ns limit by
0.24 to 0.32 ns, and the recovery's 3.4 ns by 0.14 to 0.22 ns.

7.2 Core tree, earliest sink
----------------------------

The earliest sink (``u_ptr[1].u_interp.g_lane[1].u_lane.store_new``) is
reached after 2.634 ns in stm16, 2.691 ns in stm4 and 2.710 ns in shift, so
the skew is 0.546 ns in every mode::

    core earliest sink u_ptr\[1\].u_interp.g_lane\[1\].u_lane.store_new$_DFF_PN0_/CLK
      stage        cell                                         master           fanout  load fF  slew ns delay ns  arrival
      pin          sys78_clk                                    port                  2     18.0    0.100    0.074    0.074
      arm          u_core_ck/u_gate_a                           nand2_4               1     13.1    0.100    0.116    0.190
      merge        u_core_ck/u_merge                            nand3_4               2     82.8    0.088    0.342    0.532
      trunk 1      core_trunk_0_1                               clkinv_16             8    289.1    0.418    0.413    0.945
      trunk 2      core_trunk_1_6                               clkinv_8              4    115.4    0.307    0.336    1.281
      trunk 3      core_trunk_2_24                              clkinv_4              1      4.2    0.228    0.150    1.431
      other        core_tap_24_delay_9                          clkbuf_2              1     21.8    0.055    0.270    1.701
      tap          core_tap_24                                  clkinv_8              6     81.9    0.143    0.192    1.893
      level 1      core_level_193                               clkbuf_8             12     81.0    0.151    0.417    2.310
      leaf         core_leaf_336                                clkbuf_4              2      7.5    0.230    0.324    2.634

7.3 Line and reg trees
----------------------

The table gives the latest arrival and the skew of the other trees from the
same runs. The line tree is built as on R35, with no cell sized down, and
the reg tree's latest sink is a host address flop in every mode.

.. list-table::
   :header-rows: 1

   * - Tree
     - stm16 (ns)
     - stm4 (ns)
     - shift (ns)
     - Skew (ns)
   * - Line
     - 2.274
     - 2.299
     - 3.246
     - 0.347
   * - Reg
     - 1.806
     - 1.806
     - 2.305
     - 0.314

In shift the line tree's path passes the scan arm's three cells, reaches
the line mux's arm gate after 1.262 ns and leaves its merge after
1.788 ns. The clock report gives mean arrivals in shift of 3.009 ns
(core), 3.100 ns (line) and 2.202 ns (reg), a spread of 0.898 ns.

8. Not checked
==============

R23's stages were not measured again with the corrected reader, and R16's
totals were not checked against the clock report with it. Every figure is
the rising edge at the slow corner with the late derate. The fast corner and
the hold side of the trees are not covered here.

R29 kept one antenna load gate on a clock net, ``antload82``, a buf_1 with
an open output on ``core_trunk_2_10_out``. The antenna step now takes such
cells off clock nets and gives those nets diodes where they need them. On
R35 it took two load gates off clock nets, and the nets then needed no
diode. The clock report has an item that fails on any antenna repeater or
load gate on a clock net. Run on R29's routed DEF and SPEF it fails on
``antload82``, and ``make clock-report-antenna-negative`` sees it fail on a
load gate put on a core tap's input. On R35 it passes (0 of 139 such cells
on 4,589 clock nets), the size table counts no antenna repeater, load gate
or diode on a clock net, and the parasitics item finds every clock net
annotated (0 of its 205 drivers without parasitics on a clock net). On
R29 the parasitics item passes too, because antload82's output net reaches
no input. On R54 the clock report finds 0 of 148 such cells on 4,754 clock
nets in stm16 and stm4 (4,763 in shift) and 0 of its 628 drivers without
parasitics on a clock net.
