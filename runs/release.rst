=================================================
Run records: releases 1.4, 1.3, 1.2, 1.1 and 1.0
=================================================

1. Release 1.4, sign-off of R56
===============================

1.1 What was run
----------------

Layout R56 is release 1.3's flow on the RTL with the eight design mends
(runs/design_faults.rst), with a clkdlybuf4s15_1 in the reg tree's scan arm.
The release runs started from a clean clone of commit f2f03da with an empty
build folder, on this machine:

* ``make signoff`` with twelve sign-off jobs, which built the layout from
  the committed files (final DEF sha256 cf56ce4950d47df8, byte for byte the
  R56 build from which the views had been made), ran the power and IR checks
  for the SRAM power view's activity and ``make handoff``, then the whole
  sign-off run with ``--record``, whose rebuilt check found the fifteen
  committed views equal to the ones just built, then the project's own
  checks and the read-back of the views. It took 71 minutes and ended with
  status 0;
* the whole sign-off run with ``--release`` on the same build, on fourteen
  jobs, against the record that the first run wrote (runs/signoff.csv,
  committed unchanged in commit 980e3e2, to which the clone was brought).
  It took 30 minutes, most of them in the DRC deck.

1.2 Verdicts
------------

The whole run with ``--record``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  bench        19 of 19 items passed, 131 s
   PASS  antenna      1 of 1 items passed, 159 s
   PASS  crossings    11 of 11 items passed, 183 s
   PASS  placement    4 of 4 items passed, 193 s
   PASS  grid         7 of 7 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  rtl          6 of 6 items passed, 430 s
   PASS  gatesim      22 of 22 items passed, 487 s
   PASS  parasitics   3 of 3 items passed, 525 s
   PASS  electrical   28 of 28 items passed, 528 s
   PASS  power        7 of 7 items passed, 528 s
   PASS  corners      15 of 15 items passed, 531 s
   PASS  slack        72 of 72 items passed, 535 s
   PASS  macros       15 of 15 items passed, 544 s
   PASS  clocks       27 of 27 items passed, 751 s
   PASS  constrained  26 of 26 items passed, 751 s
   PASS  exceptions   3 of 3 items passed, 751 s
   PASS  sdc          34 of 34 items passed, 751 s
   PASS  ir           2 of 2 items passed, 761 s
   PASS  mutants      2 of 2 items passed, 783 s
   PASS  routing      6 of 6 items passed, 1010 s
   PASS  lvs          12 of 12 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1743 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adm_slice: 30 passed; not applicable: frozen, levels, faults, record

The whole run with ``--release``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  placement    4 of 4 items passed, 142 s
   PASS  crossings    11 of 11 items passed, 157 s
   PASS  bench        19 of 19 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 348 s
   PASS  antenna      1 of 1 items passed, 404 s
   PASS  rtl          6 of 6 items passed, 416 s
   PASS  grid         7 of 7 items passed, 431 s
   PASS  gatesim      22 of 22 items passed, 436 s
   PASS  parasitics   3 of 3 items passed, 442 s
   PASS  electrical   28 of 28 items passed, 445 s
   PASS  corners      15 of 15 items passed, 454 s
   PASS  slack        72 of 72 items passed, 459 s
   PASS  power        7 of 7 items passed, 546 s
   PASS  macros       15 of 15 items passed, 607 s
   PASS  mutants      2 of 2 items passed, 684 s
   PASS  clocks       27 of 27 items passed, 707 s
   PASS  constrained  26 of 26 items passed, 707 s
   PASS  exceptions   3 of 3 items passed, 707 s
   PASS  sdc          34 of 34 items passed, 707 s
   PASS  ir           2 of 2 items passed, 754 s
   PASS  routing      6 of 6 items passed, 1012 s
   PASS  lvs          12 of 12 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 1778 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adm_slice: 31 passed; not applicable: frozen, levels, faults

1.3 Figures
-----------

From the release run's report and the record run's own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +0.708 ns stm16, +1.344 ns stm4, +4.269 ns shift
   * - hold slack, worst
     - +0.125 ns at the fast corner
   * - clock-pin slew, worst at the typical corner
     - 135 ps, no pin over 150 ps (timing report)
   * - words a cycle, STM-16 and STM-4
     - 1.000000 and 1.000000
   * - rate change
     - 4.419 STM-4 frames
   * - mutants, all and control
     - 29 of 30 (96.7%) and 20 of 20 (100%); survivor 23, word_col never
       reset, changes no output
   * - coverage, lines and branches
     - 97.6% and 96.0%
   * - bench
     - eleven runs, 20.2 s of simulation
   * - power, workload in stm16 at the typical corner
     - 179.80 mW; standard cells 78.856 mW (R54: 78.54 mW)
   * - cells
     - 54,393 synthesized, 71,557 placed, 933,608 um2 of placed cells
   * - routing
     - 5.19 m of wire, DRC and LVS pass

1.4 Own checks
--------------

The project's own checks ran inside ``make signoff`` after the record run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, three modes
     - pass: core 3.236, 3.285 and 3.284 ns with 0.486 ns of skew, line
       2.315 to 3.182 ns with 0.277 ns, reg 1.682 to 2.344 ns, shift spread
       0.791 ns, polarity even in every mode
   * - polarity and antenna negatives
     - both fail on their damaged inputs, as they should
   * - floorplan check
     - pass at floorplan (43.1%) and placement (44.2%), route gate at the
       tree stage included (shift spread 0.817 ns on the estimate);
       utilization open at the tree stage and routed, 45.6% against 45%,
       listed in signoff/pending; the negative fails at 55.6%, as it should
   * - recovery (power table)
     - standard cells 78.856 mW in stm16 against at most 77.685 mW, open,
       listed in signoff/pending
   * - port table, select-change, scan flush, four-state
     - pass (chains of 2,037 flops; the broken mux and the cut chain are
       caught)
   * - view read-back
     - pass in every mode

1.5 Open
--------

Utilization over the L (45.6% routed) and standard-cell power in stm16
(78.856 mW) miss their targets and stay in signoff/pending. The worst paths
of the release run were not copied into this record. The sign-off command
passes, but release 1.4 is not signed off.

2. Release 1.3, sign-off of R54
===============================

2.1 What was run
----------------

Layout R54 is the power and area recovery (runs/recovery.rst): INTERPRETERS
set to 2, setup repaired once after the trees with a 0.65 ns margin, gate
copies, leaves and levels a size down where their sinks have room, and 40
spare groups. The release runs started from a clean clone of commit 9971187
with an empty build folder, on this machine:

* ``make signoff`` with twelve sign-off jobs, which built the layout from
  the committed files (final DEF sha256 63cbb10e3328c0d1, byte for byte
  the R54 build from which the views had been made), ran the power and IR
  checks for the SRAM power view's activity and ``make handoff``, then the
  whole sign-off run with ``--record``, whose rebuilt check found the
  fifteen committed views equal to the ones just built, then the project's
  own checks and the read-back of the views. It took 148 minutes and
  ended with status 0;
* the whole sign-off run with ``--release`` on the same build, on fourteen
  jobs, against the record that the first run wrote (runs/signoff.csv,
  committed unchanged in commit 6eb8af7, to which the clone was brought).
  It took 70 minutes, most of them in the DRC deck.

2.2 Verdicts
------------

The whole run with ``--record``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 1 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  bench        18 of 18 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  antenna      1 of 1 items passed, 352 s
   PASS  crossings    11 of 11 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 421 s
   PASS  grid         7 of 7 items passed, 732 s
   PASS  placement    4 of 4 items passed, 830 s
   PASS  rtl          6 of 6 items passed, 962 s
   PASS  gatesim      20 of 20 items passed, 981 s
   PASS  parasitics   3 of 3 items passed, 1127 s
   PASS  electrical   28 of 28 items passed, 1130 s
   PASS  macros       15 of 15 items passed, 1144 s
   PASS  slack        72 of 72 items passed, 1152 s
   PASS  corners      15 of 15 items passed, 1159 s
   PASS  power        7 of 7 items passed, 1175 s
   PASS  mutants      2 of 2 items passed, 1355 s
   PASS  exceptions   3 of 3 items passed, 1695 s
   PASS  clocks       27 of 27 items passed, 1696 s
   PASS  constrained  26 of 26 items passed, 1697 s
   PASS  sdc          34 of 34 items passed, 1697 s
   PASS  ir           2 of 2 items passed, 1869 s
   PASS  routing      6 of 6 items passed, 1963 s
   PASS  lvs          12 of 12 items passed, 2593 s
   PASS  drc          3 of 3 items passed, 4044 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adm_slice: 30 passed; not applicable: frozen, levels, faults, record

The whole run with ``--release``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  bench        18 of 18 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  crossings    11 of 11 items passed, 375 s
   PASS  antenna      1 of 1 items passed, 602 s
   PASS  placement    4 of 4 items passed, 735 s
   PASS  gatesim      20 of 20 items passed, 804 s
   PASS  rtl          6 of 6 items passed, 834 s
   PASS  grid         7 of 7 items passed, 848 s
   PASS  parasitics   3 of 3 items passed, 982 s
   PASS  electrical   28 of 28 items passed, 984 s
   PASS  macros       15 of 15 items passed, 996 s
   PASS  slack        72 of 72 items passed, 1006 s
   PASS  corners      15 of 15 items passed, 1014 s
   PASS  power        7 of 7 items passed, 1016 s
   PASS  mutants      2 of 2 items passed, 1130 s
   PASS  exceptions   3 of 3 items passed, 1445 s
   PASS  clocks       27 of 27 items passed, 1446 s
   PASS  constrained  26 of 26 items passed, 1446 s
   PASS  sdc          34 of 34 items passed, 1446 s
   PASS  ir           2 of 2 items passed, 1636 s
   PASS  routing      6 of 6 items passed, 1754 s
   PASS  lvs          12 of 12 items passed, 2509 s
   PASS  drc          3 of 3 items passed, 4175 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adm_slice: 31 passed; not applicable: frozen, levels, faults

2.3 Figures
-----------

From the release run's report; the record run's recorded figures are the
same (runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +0.700 ns stm16, +2.550 ns stm4, +4.280 ns shift
   * - hold slack, worst
     - +0.127 ns at the fast corner in shift, +0.135 ns in stm16 and stm4
   * - clock-pin slew, worst at the typical corner
     - 138 ps, no pin over 150 ps
   * - words a cycle, STM-16 and STM-4
     - 1.000000 and 1.000000
   * - rate change
     - 4.39 STM-4 frames
   * - mutants, all and control
     - 28 of 30 (93.3%) and 20 of 20 (100%)
   * - coverage, lines and branches
     - 97.5% and 95.9%
   * - power, workload in stm16 at the typical corner
     - 179.49 mW, of which 100.95 mW is the SRAMs as the check counts them;
       standard cells 78.54 mW (release 1.2: 86.32 mW)
   * - static IR drop
     - 0.515% VDD, 0.504% VSS, at u_imem1
   * - cells
     - 52,990 synthesized, 70,614 placed, 924,513 um2 of placed cells
   * - routing
     - 5.13 m of wire, 718,773 vias, 0 router violations, 0 antenna faults,
       DRC and LVS pass

2.4 Worst paths
---------------

The worst path of each mode, from the release run's reports
(timing/MODE/CORNER/setup.rpt and hold.rpt), in short.

stm16, setup, ss_100C_1v60:

.. code-block:: text

   Startpoint: u_mcu.x_pc[11]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by sys78_clk)
   Endpoint: u_mcu.m_operand[31]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by sys78_clk)
   Path Group: sys78_clk
   Path Type: max
   13.6290 data arrival time
   14.3295 data required time
   0.7005 slack (MET)

stm4, setup, ss_100C_1v60:

.. code-block:: text

   Startpoint: u_host.host_we$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by reg_clk)
   Endpoint: u_regs.rb_wdata[27]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by bp19_clk)
   Path Group: path delay
   Path Type: max
   7.1705 data arrival time
   9.7208 data required time
   2.5503 slack (MET)

shift, setup, ss_100C_1v60:

.. code-block:: text

   Startpoint: u_line_ck/u_other_a/stage2$_DFF_PN1_
               (rising edge-triggered flip-flop clocked by rx78_clk)
   Endpoint: u_line_ck/enable_a$_DFF_NN0_
             (falling edge-triggered flip-flop clocked by rx78_clk)
   Path Group: rx78_clk
   Path Type: max
   2.3520 data arrival time
   6.6323 data required time
   4.2803 slack (MET)

stm16 (and stm4, the same pair at 0.1347 ns), hold, ff_n40C_1v95:

.. code-block:: text

   Startpoint: u_ovh.u_b2.g_slot[7].acc[12]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by sys78_clk)
   Endpoint: u_ovh.u_b2.g_slot[7].saved[12]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by sys78_clk)
   Path Group: sys78_clk
   Path Type: min
   1.2261 data arrival time
   1.0914 data required time
   0.1347 slack (MET)

shift, hold, ff_n40C_1v95:

.. code-block:: text

   Startpoint: line_data[20] (input port clocked by scan_clk)
   Endpoint: u_framer.word0[20]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by scan_clk)
   Path Group: scan_clk
   Path Type: min
   1.3776 data arrival time
   1.2503 data required time
   0.1272 slack (MET)

2.5 Own checks
--------------

The project's own checks ran inside ``make signoff`` after the record run
(``make own-checks``, then ``make handoff-check``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, three modes
     - pass: core 3.181, 3.238 and 3.256 ns with 0.546 ns of skew, line
       2.274 to 3.246 ns with 0.347 ns, reg 1.806 to 2.305 ns, shift spread
       0.898 ns, polarity even in every mode, every clock net annotated,
       no antenna repeater or load gate on a clock net
   * - polarity and antenna negatives
     - both fail on their damaged inputs, as they should
   * - floorplan check
     - pass at floorplan (42.9%) and placement (44.0%), route gate at the
       clock tree stage included (core 3.071 to 3.148 ns, 0.402 ns skew on
       the estimate); utilization open at the clock tree stage and routed,
       45.5% against 45%, listed in signoff/pending; the utilization
       negative fails at 55.5%, as it should
   * - recovery (power table)
     - sums agree with the check's totals (179.490 mW stm16, 96.622 mW
       stm4); standard cells 78.541 mW in stm16 against at most 77.685 mW,
       open, listed in signoff/pending
   * - port table
     - pass
   * - select-change test
     - pass on the RTL and on both muxes cut from the final netlist; the
       broken mux is caught
   * - scan flush
     - pass on the final netlist's eight chains of 2,018 or 2,019 flops;
       the cut chain fails
   * - four-state test
     - pass
   * - timing report
     - written for every mode and corner
   * - view read-back
     - pass in every mode

2.6 Open
--------

Two targets of the recovery are missed and stay in signoff/pending, each
after three different attempts (runs/recovery.rst): standard-cell power in
stm16, 78.54 mW against at most 77.685 mW, and utilization over the L, 45.5%
routed against 45%. The sign-off command passes, but release 1.3 is not
signed off, since an own check of a specification target fails. Release 1.2
is not signed off either, since R35 reads 45.7% routed.

3. Release 1.2, sign-off of R35
===============================

3.1 What was run
----------------

Layout R35 is R29's synthesis and placement with the third core tree
distribution (runs/clock_distribution.rst, section 6) and the antenna step
that keeps repeaters and load gates off clock nets. The release run started
from a clean clone of commit 42220da with an empty build folder, on this
machine:

* ``make final`` and then ``make signoff`` (twelve sign-off jobs), whose
  flow steps were thereby already done. The final DEF came out byte for
  byte equal to the trial build of R35 (sha256 50f97794fbbc8dd9), from
  which the views had been made;
* inside ``make signoff``, the power and IR checks for the SRAM power view's
  activity and ``make handoff``. While the handoff ran, the clone was
  brought to commit 72ddb6d, which adds the views, the priced clock budget,
  the stage report's new budget rows and the clock report's antenna item,
  and changes no input of the layout;
* the whole sign-off run with ``--record``, whose rebuilt check found the
  fifteen committed views equal to the ones just built, then the project's
  own checks and the read-back of the views;
* the whole sign-off run with ``--release`` on the same build, on fourteen
  jobs, against the record that the first run wrote (runs/signoff.csv,
  committed unchanged in commit 701fdf7).

3.2 Verdicts
------------

The whole run with ``--record`` gave these verdicts, in the order in which
the checks ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 1 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        18 of 18 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  placement    4 of 4 items passed, 520 s
   PASS  crossings    11 of 11 items passed, 551 s
   PASS  gatesim      20 of 20 items passed, 895 s
   PASS  antenna      1 of 1 items passed, 954 s
   PASS  grid         7 of 7 items passed, 980 s
   PASS  parasitics   3 of 3 items passed, 1021 s
   PASS  electrical   28 of 28 items passed, 1022 s
   PASS  slack        72 of 72 items passed, 1047 s
   PASS  corners      15 of 15 items passed, 1049 s
   PASS  rtl          6 of 6 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1240 s
   PASS  power        7 of 7 items passed, 1281 s
   PASS  macros       15 of 15 items passed, 1600 s
   PASS  exceptions   3 of 3 items passed, 1704 s
   PASS  clocks       27 of 27 items passed, 1707 s
   PASS  constrained  26 of 26 items passed, 1708 s
   PASS  sdc          34 of 34 items passed, 1708 s
   PASS  ir           2 of 2 items passed, 2014 s
   PASS  routing      6 of 6 items passed, 2488 s
   PASS  lvs          12 of 12 items passed, 2930 s
   PASS  drc          3 of 3 items passed, 4696 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adm_slice: 30 passed; not applicable: frozen, levels, faults, record

The release bars were then applied in a run of their own with
``--release``, in the same clone and build, against the record that the
first run had written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      15 of 15 items passed, 1 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        18 of 18 items passed, 69 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  antenna      1 of 1 items passed, 349 s
   PASS  coverage     3 of 3 items passed, 434 s
   PASS  gatesim      20 of 20 items passed, 849 s
   PASS  placement    4 of 4 items passed, 867 s
   PASS  power        7 of 7 items passed, 956 s
   PASS  grid         7 of 7 items passed, 978 s
   PASS  parasitics   3 of 3 items passed, 982 s
   PASS  electrical   28 of 28 items passed, 984 s
   PASS  slack        72 of 72 items passed, 1002 s
   PASS  corners      15 of 15 items passed, 1004 s
   PASS  mutants      2 of 2 items passed, 1012 s
   PASS  rtl          6 of 6 items passed, 1033 s
   PASS  crossings    11 of 11 items passed, 1034 s
   PASS  macros       15 of 15 items passed, 1430 s
   PASS  clocks       27 of 27 items passed, 1602 s
   PASS  exceptions   3 of 3 items passed, 1602 s
   PASS  constrained  26 of 26 items passed, 1602 s
   PASS  sdc          34 of 34 items passed, 1602 s
   PASS  ir           2 of 2 items passed, 1710 s
   PASS  routing      6 of 6 items passed, 2159 s
   PASS  lvs          12 of 12 items passed, 2594 s
   PASS  drc          3 of 3 items passed, 4277 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adm_slice: 31 passed; not applicable: frozen, levels, faults

3.3 Figures
-----------

The main figures of the record run are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +1.616 ns stm16, +1.952 ns stm4, +4.270 ns shift
   * - hold slack, worst
     - +0.109 ns at the fast corner, the same in every mode
   * - clock-pin slew, worst at the typical corner
     - 126 ps, no pin over 150 ps
   * - words a cycle, STM-16 and STM-4
     - 1.000000 and 1.000000
   * - rate change
     - 4.39 STM-4 frames
   * - mutants, all and control
     - 29 of 30 (96.7%) and 20 of 20 (100%)
   * - coverage, lines and branches
     - 97.5% and 95.9%
   * - bench simulation time
     - 37.4 s for the ten runs, beside eleven other jobs
   * - power, workload in stm16 at the typical corner
     - 187.3 mW, of which 100.9 mW is the SRAMs counted twice (specification,
       section 14)
   * - static IR drop
     - 0.52% VDD, 0.51% VSS, at u_imem1 (estimate: SRAM power as stated)
   * - cells
     - 53,539 synthesized, 72,629 placed, 938,112 um2 of placed cells
   * - routing
     - 5.02 m of wire, 0 router violations, 0 antenna faults, DRC and LVS
       pass
   * - run time
     - 78 minutes on twelve jobs, most of it in the DRC deck; ``make
       signoff`` took 153 minutes from the built layout

3.4 Worst paths
---------------

The worst path of each mode, from the release run's reports
(timing/MODE/CORNER/setup.rpt and hold.rpt), whose slacks equal the record
run's, is given below in short. The worst hold slack is the same removal
check in all three modes, on the reg reset's synchronized release into the
host's arm synchronizer, 0.1091 ns in each.

stm16, setup, ss_100C_1v60:

.. code-block:: text

   Startpoint: u_mcu.x_pc[11]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by sys78_clk)
   Endpoint: u_mcu.m_operand[21]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by sys78_clk)
   Path Group: sys78_clk
   Path Type: max
   12.6841 data arrival time
   14.2998 data required time
   1.6157 slack (MET)

stm4, setup, ss_100C_1v60:

.. code-block:: text

   Startpoint: u_host.host_addr[9]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by reg_clk)
   Endpoint: u_regs.rb_wdata[17]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by bp19_clk)
   Path Group: path delay
   Path Type: max
   7.3843 data arrival time
   9.3359 data required time
   1.9516 slack (MET)

shift, setup, ss_100C_1v60:

.. code-block:: text

   Startpoint: u_line_ck/u_absent_a/stage2$_DFF_PN1_
               (rising edge-triggered flip-flop clocked by rx78_clk)
   Endpoint: u_line_ck/enable_a$_DFF_NN0_
             (falling edge-triggered flip-flop clocked by rx78_clk)
   Path Group: rx78_clk
   Path Type: max
   2.3351 data arrival time
   6.6055 data required time
   4.2703 slack (MET)

every mode, hold, ff_n40C_1v95 (shown in stm16):

.. code-block:: text

   Startpoint: u_reg_rst/stage2$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by reg_clk)
   Endpoint: u_host.u_arm_sync/stage2[0]$_DFF_PN0_
             (removal check against rising-edge clock reg_clk)
   Path Group: asynchronous
   Path Type: min
   0.9769 data arrival time
   0.8678 data required time
   0.1091 slack (MET)

3.5 Own checks
--------------

The project's own checks ran after the whole run in the same clone
(``make own-checks``, then ``make handoff-check``), as the table gives.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, three modes
     - pass: core 2.973, 3.034 and 3.040 ns with 0.484 ns of skew, line
       2.336 to 3.188 ns with 0.381 ns, reg 1.862 to 2.342 ns, shift spread
       0.786 ns, polarity even from every clock pin to all 19,287 clock
       inputs in each mode, every clock net annotated, no antenna repeater
       or load gate on a clock net
   * - polarity and antenna negatives
     - the polarity item fails on a tree with one trunk inverter removed,
       and the antenna item on a load gate put on a tap's input
   * - floorplan check
     - pass, the route gate at the clock tree stage included: core 3.024
       to 3.085 ns with 0.434 ns of skew, line 2.435 to 3.283 ns on the
       placement estimate; utilization 44.3%
   * - port table
     - pass: every data port meets one buffer within 50 um of its pin
   * - select-change test
     - pass on the RTL and on both muxes cut from the final netlist, ratio
       1.000; the broken mux is caught
   * - scan flush
     - pass on all eight chains of 2,032 or 2,033 flops; the cut chain fails
   * - four-state test
     - pass
   * - timing report
     - written for every mode and corner; the sign-off's slacks above
   * - view read-back
     - pass in every mode

3.6 Open
--------

No item stands in signoff/pending. The core mux's arms lie 67 ps apart
from pin to merge where 30 ps was aimed at, because of the merge's input
positions (runs/clock_distribution.rst, section 7). The correlation of R35
is in runs/correlation.rst.

4. Release 1.1, sign-off of R29
===============================

4.1 What was run
----------------

Layout R29 is the frozen RTL with its reasoned changes, taken by the flow
from synthesis to GDS with the clock trees of runs/clock_distribution.rst,
section 5. The release run started from a clean clone of commit
ee8deac with an empty build folder, on this machine, and ran the
steps of ``make signoff`` one by one, so that the first could start while
the views were still being committed:

* the flow from synthesis to GDS, whose final DEF came out byte for byte
  equal to R29's (sha256 693a628a655eaa98);
* the sign-off command's power and IR checks, for the SRAM power view's
  activity, then ``make handoff``;
* after the clone was brought to commit d42e1ca, which adds the views,
  the records and the corrected crossing list and changes no input of the
  layout, the whole sign-off run with ``--record``, on twelve jobs, and
  the views it rebuilt matched the committed ones;
* the project's own checks and the read-back of the views;
* the whole sign-off run with ``--release`` on the same build, against the
  record that the first run wrote.

4.2 Verdicts
------------

The whole run with ``--record`` gave these verdicts, in the order in which
the checks ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      15 of 15 items passed, 5 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  bench        18 of 18 items passed, 90 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 348 s
   PASS  crossings    11 of 11 items passed, 440 s
   PASS  antenna      1 of 1 items passed, 586 s
   PASS  grid         7 of 7 items passed, 786 s
   PASS  placement    4 of 4 items passed, 810 s
   PASS  gatesim      20 of 20 items passed, 891 s
   PASS  macros       15 of 15 items passed, 1033 s
   PASS  rtl          6 of 6 items passed, 1042 s
   PASS  parasitics   3 of 3 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 1192 s
   PASS  electrical   28 of 28 items passed, 1203 s
   PASS  slack        72 of 72 items passed, 1229 s
   PASS  corners      15 of 15 items passed, 1231 s
   PASS  power        7 of 7 items passed, 1236 s
   PASS  exceptions   3 of 3 items passed, 1663 s
   PASS  clocks       27 of 27 items passed, 1666 s
   PASS  constrained  26 of 26 items passed, 1667 s
   PASS  sdc          34 of 34 items passed, 1668 s
   PASS  ir           2 of 2 items passed, 1936 s
   PASS  routing      6 of 6 items passed, 2072 s
   PASS  lvs          12 of 12 items passed, 2897 s
   PASS  drc          3 of 3 items passed, 4844 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adm_slice: 30 passed; not applicable: frozen, levels, faults, record

The release bars were then applied in a run of their own with
``--release``, in the same clone and build, against the record that the
first run had written (runs/signoff.csv, committed unchanged):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 4 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        18 of 18 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  crossings    11 of 11 items passed, 432 s
   PASS  grid         7 of 7 items passed, 469 s
   PASS  coverage     3 of 3 items passed, 474 s
   PASS  antenna      1 of 1 items passed, 680 s
   PASS  placement    4 of 4 items passed, 810 s
   PASS  gatesim      20 of 20 items passed, 836 s
   PASS  macros       15 of 15 items passed, 1001 s
   PASS  parasitics   3 of 3 items passed, 1028 s
   PASS  electrical   28 of 28 items passed, 1029 s
   PASS  slack        72 of 72 items passed, 1044 s
   PASS  corners      15 of 15 items passed, 1044 s
   PASS  mutants      2 of 2 items passed, 1052 s
   PASS  rtl          6 of 6 items passed, 1071 s
   PASS  power        7 of 7 items passed, 1087 s
   PASS  exceptions   3 of 3 items passed, 1672 s
   PASS  constrained  26 of 26 items passed, 1673 s
   PASS  clocks       27 of 27 items passed, 1673 s
   PASS  sdc          34 of 34 items passed, 1674 s
   PASS  ir           2 of 2 items passed, 1863 s
   PASS  routing      6 of 6 items passed, 1982 s
   PASS  lvs          12 of 12 items passed, 2746 s
   PASS  drc          3 of 3 items passed, 4769 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adm_slice: 31 passed; not applicable: frozen, levels, faults


4.3 Figures
-----------

The main figures of the record run are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +1.541 ns stm16, +1.960 ns stm4, +4.267 ns shift
   * - hold slack, worst
     - +0.113 ns at the fast corner, the same path in every mode
   * - clock-pin slew, worst at the typical corner
     - 136 ps, no pin over 150 ps
   * - words a cycle, STM-16 and STM-4
     - 1.000000 and 1.000000
   * - rate change
     - 4.39 STM-4 frames
   * - mutants, all and control
     - 29 of 30 (96.7%) and 20 of 20 (100%)
   * - coverage, lines and branches
     - 97.5% and 95.9%
   * - bench simulation time
     - 37.1 s for the ten runs, beside eleven other jobs
   * - power, workload in stm16 at the typical corner
     - 186.5 mW, of which 100.9 mW is the SRAMs counted twice (specification,
       section 14)
   * - static IR drop
     - 0.52% VDD, 0.51% VSS, at u_imem1 (estimate: SRAM power as stated)
   * - cells
     - 53,539 synthesized, 936,337 um2 of placed cells
   * - routing
     - 4.97 m of wire, 0 router violations, 0 antenna faults, DRC (236
       rules) and LVS (629,683 instances) pass
   * - run time
     - 81 minutes on twelve jobs, about an hour of it in the DRC deck


4.4 Worst paths
---------------

The worst path of each mode, from the whole run's reports
(timing/MODE/CORNER/setup.rpt and hold.rpt), is given below in short. The
same hold path is the worst in all three modes.

stm16, setup, ss_100C_1v60:

.. code-block:: text

   Startpoint: u_regs.u_rate_sync/stage2$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by sys78_clk)
   Endpoint: u_tsi.u_drop.drop_valid[2]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by sys78_clk)
   Path Group: sys78_clk
   Path Type: max
   12.9285 data arrival time
   14.4691 data required time
   1.5405 slack (MET)

stm4, setup, ss_100C_1v60:

.. code-block:: text

   Startpoint: u_host.host_addr[9]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by reg_clk)
   Endpoint: u_regs.rb_wdata[17]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by bp19_clk)
   Path Group: path delay
   Path Type: max
   7.3734 data arrival time
   9.3332 data required time
   1.9599 slack (MET)

shift, setup, ss_100C_1v60:

.. code-block:: text

   Startpoint: u_line_ck/u_other_a/stage2$_DFF_PN1_
               (rising edge-triggered flip-flop clocked by rx78_clk)
   Endpoint: u_line_ck/enable_a$_DFF_NN0_
             (falling edge-triggered flip-flop clocked by rx78_clk)
   Path Group: rx78_clk
   Path Type: max
   2.3212 data arrival time
   6.5879 data required time
   4.2668 slack (MET)

every mode, hold, ff_n40C_1v95:

.. code-block:: text

   Startpoint: u_tsi.u_buffer.g_slot[4].entry0[28]$_DFF_P_
               (rising edge-triggered flip-flop clocked by sys78_clk)
   Endpoint: u_tsi.u_buffer.g_slot[4].entry1[12]$_DFF_P_
             (rising edge-triggered flip-flop clocked by sys78_clk)
   Path Group: sys78_clk
   Path Type: min
   1.2016 data arrival time
   1.0883 data required time
   0.1133 slack (MET)


4.5 Own checks
--------------

The project's own checks ran after the whole run in the same clone
(``make own-checks``, then ``make handoff-check``), as the table gives.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, three modes
     - open: core insertion 3.502 ns in shift against 3.5 ns and core skew
       0.654 ns against 0.6 ns, both listed in signoff/pending; core
       3.410 and 3.466 ns in stm16 and stm4, line 2.503 to 3.426 ns, reg
       2.090 to 2.588 ns, line skew 0.392 ns and the shift spread 0.763 ns
       pass; no clock net without parasitics
   * - floorplan check
     - open: the route gate at the clock tree stage, core 3.306 to
       3.396 ns and line 3.549 ns in shift on the placement estimate,
       listed in signoff/pending; utilization 44.3% and every other item
       pass
   * - port table
     - pass: all 179 data ports meet one buf_4 10.5 to 12.4 um from the pin
   * - select-change test
     - pass on the RTL, ratio 1.000; the broken mux is caught. Fail on both
       muxes cut from the final netlist, through faults of the cut-out that
       are fixed since (section 3.6)
   * - scan flush
     - pass on all eight chains of 2,032 or 2,033 flops; the cut chain fails
   * - four-state test
     - pass
   * - timing report
     - written for every mode and corner; the sign-off's slacks above
   * - view read-back
     - pass in every mode, 51 items


4.6 Open
--------

The design is not signed off while own checks fail. Open are the core
tree's insertion in shift (3.502 ns) and skew (0.654 ns) and the route
gate at the clock tree stage.

The select-change cut-outs of the record run read the select reversed:
repair had put an inverting bufinv_16 on the select's path, which the
cut-out did not count, so arm B opened after reset ("arm A not on after
reset (arm_on 10)"). The cut-out now counts it (commit 94f44b0). The core
mux then still failed with arm B's enable unknown: R29's netlist keeps
the core mux module under the RTL name adm_clk_mux, which the cut-out's
wrapper also takes, so the wrapper instantiated itself. The copy now
renames that module (commit 650a251). ``make test-select-change-final``
in the working checkout, on a layout byte-identical to the release
clone's, then passed on both muxes with a ratio of 1.000, and so did the
same target in the release clone on its build after the release run, with
the clone at commit 22bd1cf.

The first whole run of this release failed its crossings check: the
crossing list still named the line mux's arm status as the source into the
host's synchronizer, where R29's netlist takes the core mux's. The list was
corrected (commit d42e1ca) and the run started again from the same build;
the earlier run's other checks up to that point had passed.


5. Release 1.0, sign-off of R16
===============================

5.1 What was run
----------------

Layout R16 is the frozen RTL with its three reasoned changes, taken by the
flow from synthesis to GDS. The release run started from a clean clone of
commit f93f9e1 with an empty build folder, on this machine, and ran
``make signoff``:

* the flow from synthesis to GDS, whose final DEF came out byte for byte
  equal to R16's (sha256 996d5c621ee1b0bb), as in every rebuild since;
* the sign-off command's power and IR checks, for the SRAM power view's
  activity, then ``make handoff``, whose fifteen text views came out equal
  to the committed ones;
* the whole sign-off run with ``--record``, on twelve jobs;
* the project's own checks and the read-back of the views.

The make target first asked the sign-off command for ``--record`` and
``--release`` in one run, which it refuses (SIGNOFF ERROR: releases compare
figures with the record, which a run of its own must write). The whole run
was then started by hand in the same clone with ``--record``, and the own
checks after it, with the select-change test's cut-out and the landing
checks' floorplan step of commit 137183a (section 3.4). The target now takes the two flags in separate runs.

5.2 Verdicts
------------

.. code-block:: text

   PASS  rebuilt      15 of 15 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       27 of 27 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adm_slice: 30 passed; not applicable: frozen, levels, faults, record

The release bars were then applied in a run of their own with
``--release``, in the same clone and build, against the record that the
first run had written (runs/signoff.csv, committed unchanged in 4f9012b).
The checkout then held commit 137183a, whose changes after f93f9e1 touch
only the select-change cut-out, the make targets and the tools' README, none
of which the sign-off reads. Every check passed again, and the record check
found all 18 figures within its bounds:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS adm_slice: 31 passed; not applicable: frozen, levels, faults

5.3 Figures
-----------

The main figures of the run are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +0.875 ns stm16, +1.307 ns stm4, +4.238 ns shift
   * - hold slack, worst
     - +0.058 ns, shift at the fast corner (line_data[29] to u_framer.word0[29])
   * - clock-pin slew, worst
     - 237 ps slow, 138 ps typical, 98 ps fast; no pin over 150 ps at the
       typical corner
   * - words a cycle, STM-16 and STM-4
     - 1.000000 and 1.000000
   * - rate change
     - 4.39 STM-4 frames
   * - mutants, all and control
     - 29 of 30 (96.7%) and 18 of 20 (90%)
   * - coverage, lines and branches
     - 97.4% and 95.8%
   * - bench simulation time
     - 31.3 s for the ten runs
   * - power, workload in stm16 at the typical corner
     - 179.1 mW, of which 100.9 mW is the SRAMs counted twice (specification,
       section 14)
   * - static IR drop
     - 0.58% VDD, 0.57% VSS, at u_imem1 (estimate: SRAM power as stated)
   * - cells
     - 53,208 synthesized, 16,365 registers, 918,309 um2 of placed cells
   * - routing
     - 5.07 m of wire, 0 router violations, 0 antenna faults

5.4 Own checks
--------------

The project's own checks ran after the sign-off in the same clone, as the
table gives.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, three modes
     - open: core insertion 4.76 ns (stm4 4.79 ns) against 3.5 ns, core skew
       0.722 ns against 0.6 ns, and in shift the line and reg trees at 4.10
       and 3.83 ns; line skew 0.207 ns and the shift spread 0.59 ns pass
   * - floorplan check
     - open: clock reach, a u_dmem read flop 2,668 um from the clock pins
       against 2,600 um; utilization 43.8% and every other item pass
   * - select-change test
     - pass on the RTL and on both muxes cut from the final netlist, ratio
       1.000; the broken mux is caught
   * - scan flush
     - pass on all eight chains of 2,032 or 2,033 flops; the cut chain fails
   * - four-state test
     - pass; a forced unknown control output is caught
   * - view read-back
     - pass in every mode; a truncated Liberty view, a renamed port in an
       SDC and a pin taken out of the LEF each fail on their own item

The cut-out of the select-change test failed at first on the final netlist.
Repair had handed u_line_ck's scan_mode port across the mux boundary
inverted and sent its enable_b out through the host's synchronizer module
and back in, which the cut-out did not follow. The cut-out now takes each
port at the polarity that the layout gives it.

5.5 Open
--------

The design is not signed off while the project's own clock report fails.
The open items stand in signoff/pending: the core clock tree's insertion
delay and skew on the sign-off's parasitics (runs/clock_closure.rst), the
floorplan check's clock reach, which read flops of u_dmem in the SRAM output
strips break (runs/sram_outputs.rst), and the first cells of the data ports
(runs/port_buffers.rst).
