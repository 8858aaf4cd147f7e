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
session for each mode with all three trees. Their insertion and skew agree
with the clock report: 4.760 ns and 0.722 ns for the core tree in stm16.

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
     - 0.076
     - 0.099
     - 0.079
     -
   * - Arm gate
     - and2_4 (u_gate_a, u_gate_b, u_gate_scan)
     - 0.281
     - 0.292
     - 0.282
     -
   * - Merge
     - or3_4 (u_merge), fanout 3, 23.7 fF
     - 0.285
     - 0.283
     - 0.280
     -
   * - **Mux**
     -
     - **0.642**
     - **0.674**
     - **0.642**
     - **0.40 (0.42)**
   * - Trunk stage
     - clkbuf_16, 186 fF
     - 0.447
     - 0.447
     - 0.447
     -
   * - Tap
     - clkbuf_16 (core_tap_corner), fanout 3
     - 0.433
     - 0.433
     - 0.433
     -
   * - **Trunk to the tap**
     -
     - **0.881**
     - **0.881**
     - **0.881**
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
     - **4.760**
     - **4.792**
     - **4.760**
     - **2.95 (3.10)**

The six levels below the tap take 2.84 ns where the plan has one level of
0.45 ns, 2.37 ns over their row, and the mux is 0.22 ns over its row. The
trunk (0.80 ns) and the leaf (0.13 ns) stay under theirs, and the total
ends 1.66 ns over the derated 3.10 ns.

2.2 Core tree, earliest sink
----------------------------

The earliest sink
(``u_ptr[0].u_interp.g_lane[0].u_lane.g_slot[7].u_bank.candidate[8]``) is
reached after 4.038 ns in stm16 and shift and 4.070 ns in stm4. Its path
has the same mux and trunk, five builder levels (1.892 ns), the builder's
leaf buffer (0.340 ns) and a clock gate copy (sdlclkp_1, one flop, 0.283
ns). The 0.722 ns of skew lies entirely below the tap.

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
     - 2.592
     - 2.545
     - 4.104
     - 0.829 (pin wire 0.234, and2_4 0.370, or3_4 0.225)
   * - Reg
     - 2.915
     - 2.915
     - 3.826
     - 0.322 (pin wire 0.021, mux2_4 0.301)

In shift mode the line tree's path passes two clkbuf_16 cells on the
scan_clk net (``scan_arm_0_trunk_0`` and ``scan_arm_0``, 0.957 ns), listed
as port buffers, and the mux's scan delay cell (0.818 ns).

3. Mux stage
============

In R16 the core mux takes 0.566 ns in its two cells (and2_4 0.281 ns and
or3_4 0.285 ns in stm16), 0.642 ns from the clock pin, against 0.40 ns
planned for the whole mux. Both cells are non-inverting, so each is an
inverting gate followed by an output inverter, and the edge passes four
stages. The RTL therefore builds the same AND-OR from nand2_4 arm gates and
a nand3_4 merge, which take two inverting stages. The reg tree's mux2_4
(0.301 ns) is replaced the same way by nand2 arm gates and a nand2 merge.

4. R23
======

``make clock-stages`` on R23's routed DEF with the sign-off's slow-corner
parasitics of the partial sign-off run gives the core tree's latest path in
stm16 as below (``u_mcu.u_regfile.g_reg[18].data[31]``, the same sink in
every mode)::

    core latest sink u_mcu.u_regfile.g_reg\[18\].data\[31\]$_DFF_P_/CLK
      stage        cell                                         master           fanout  load fF  slew ns delay ns  arrival
      pin          sys78_clk                                    port                  2     12.1    0.075    0.051    0.051
      arm          u_core_ck/u_gate_a                           nand2_4               1      8.9    0.075    0.092    0.143
                   note: no parasitics on u_core_ck/_10_
      merge        u_core_ck/u_merge                            nand3_4               2     81.7    0.063    0.327    0.470
      trunk 1      core_trunk_0_2                               clkinv_16             4    331.9    0.424    0.436    0.907
      trunk 2      core_trunk_1_5                               clkinv_16             8    481.6    0.380    0.537    1.444
      trunk 3      core_trunk_2_38                              clkinv_4              1     68.3    0.564    0.614    2.058
      tap          core_tap_38                                  clkinv_8              6     83.7    0.281    0.267    2.325
      level 1      core_level_261_delay_316                     clkbuf_2              1      8.7    0.168    0.264    2.589
      level 2      core_level_261                               clkbuf_16            10     63.3    0.091    0.300    2.889
      leaf         u_mcu.u_regfile.g_reg[18].u_gate.u_cell_copy_6 sdlclkp_4             8     24.9    0.125    0.413    3.301
      sink wire    u_mcu.u_regfile.g_reg\[18\].data\[31\]$_DFF_P_/CLK sdfxtp_1              -        -    0.150    0.001    3.302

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
     - 0.470
     - 0.518
     - 0.573
   * - trunk with the tap
     - 1.68
     - 1.854
     - 1.854
     - 1.854
   * - level with its balance cell
     - 0.47
     - 0.564
     - 0.564
     - 0.564
   * - leaf and sink wire
     - 0.525
     - 0.414
     - 0.414
     - 0.414
   * - total
     - 3.098
     - 3.302
     - 3.350
     - 3.405

The trunk is 0.17 ns over its budget and the level 0.09 ns, so the total
misses the planned 3.10 ns by 0.20 to 0.31 ns but meets the 3.5 ns limit.
The second trunk stage drives eight inverters and 482 fF (0.537 ns), and the
third, sized down to clkinv_4 for its light load, takes 0.614 ns behind that
stage's 0.56 ns slew. The line tree's latest path in shift is 3.300 ns, of
which the scan arm from the pin to the line mux takes 1.31 ns; the reg tree
reaches 2.273 ns in shift.

5. Not checked
==============

The session does not match the sign-off's parasitics of the net from each
arm gate to its merge (``u_core_ck/_10_`` in stm16, ``_09_`` in stm4,
``_11_`` in shift), nor some other nets inside the muxes, and the script
marks these nets in its table. The core net carries 0.9 fF of extracted
wire against 2.5 fF of pin load, so the arm gate figures are a few
picoseconds low.
