====
Runs
====

1. Design under test
====================

adm_slice is placed flat on an L-shaped core of 6.04 mm2 (a 3,020 x 2,440 um
box with a 1,208 x 1,098 um notch) with nine SRAM macros of 2.14 mm2 in
total. Every run below is the full RTL at INTERPRETERS = 4 unless its row
says otherwise, synthesized at the slow corner (ss_100C_1v60) and placed at
77.76 MHz. ``make place congestion check-floorplan`` repeats the last run. Scan
chains in P8 hold 2,044 or 2,045 flops each, with two lockup latches.

2. Synthesis
============

The table gives the synthesized netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Cells
     - Registers
     - Area with macros (um2)
     - Slack by estimate (ns)
   * - S1
     - INTERPRETERS = 4, temporary SDC
     - 54,431
     - 16,448
     - 2,799,171
     - not comparable
   * - S2
     - INTERPRETERS = 2, temporary SDC
     - 54,013
     - 16,312
     - 2,794,919
     - not comparable
   * - S3
     - INTERPRETERS = 4, flow SDC
     - 54,081
     - 16,451
     - 2,795,213
     - +0.28
   * - S4
     - as S3, RTL of the last run
     - 54,178
     - 16,463
     - 2,796,365
     - +0.06

3. Layout
=========

The table gives each layout run. Timing is at the slow corner with ideal
clocks and global-route wires, before timing repair. Overflow is the sum of
gcell edges short of tracks on met1 to met4. No run reached detailed
routing, so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
   * - P1
     - S1, first floorplan
     - legalization failed (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P2
     - taps inside keep-outs removed
     - legalization failed (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P3
     - taps touching keep-outs removed
     - placed
     - 
     - 
     - 
     - 
     - 
     - 48.9% / 50.0%
   * - P4
     - S3, flow SDC
     - placed, global route
     - not run
     - not run
     - not run
     - 39,512
     - 
     - 48.8% / 49.6%
   * - P5
     - instruction memories mirrored, wider channels
     - placed, global route
     - -1.57
     - -162.2
     - -17.42
     - 9,820
     - 
     - 48.8% / 49.6%
   * - P6
     - capture banks 100 um apart, data memory channel 200 um
     - placed, global route
     - -3.62
     - -243.1
     - -18.17
     - 6,795
     - 
     - 48.8% / 49.6%
   * - P7
     - rows cut at the keep-outs, scan pins buffered at the pins
     - placed, global route
     - -1.20
     - -52.3
     - -18.05
     - 3,180
     - 
     - 48.8% / 49.5%
   * - P8
     - S4, layout unchanged
     - placed, global route
     - -1.34
     - -34.7
     - -17.44
     - 3,403
     - 
     - 48.9% / 49.6%

Utilization is cells, taps and macros over the L-shaped core, at the
floorplan and after placement. P8 has 60,994 placed cells and 37,580 taps,
and its overflow is 1,148, 1,542, 477 and 236 on met1 to met4. The worst
hold figure is the inferred clock-gating check on the scan arms of the clock
muxes (``placement_congestion.rst``).

3.1 Checks on P8
----------------

The floorplan check passes every item on the placed DEF and fails one at the
floorplan, utilization (48.8% against 45%). ``make check-floorplan-negative``
turns u_es1 to R180 and moves it 60 um west, and the check then fails on
macro spacing (40.4 um) and orientation, as it should. Sign-off's early run
on the placed DEF of P7 passes lock, placement (taps), exceptions and sdc,
and fails constrained, because the stm16 and stm4 constraints give scan_in
no input delay.

4. Records
==========

Each run that decided something has its own record:

* ``floorplan_outline.rst``: the polygon outline is accepted, so no fallback.
* ``taps_keepout.rst``: P1 to P3 and P7, taps and rows at the clock-reach
  keep-outs.
* ``size_interpreters.rst``: S1 and S2, size against the plan.
* ``placement_congestion.rst``: P4 to P7, SRAM placement for routability.
