=====================================
Run record: first whole sign-off, R8
=====================================

1. What was run
===============

The first whole run of the sign-off command judged routed run R8 (the
outline of 3,020 x 2,440 um, before the re-size), in all three modes at the
slow, typical and fast corners, from a copy of its DEF, GDS and netlists. It
took 61 minutes on four jobs. Its verdict was SIGNOFF FAIL, with 17 checks
passed and 13 failed.

2. What passed
==============

lock, design, size, bench, coverage, placement, antenna, grid, routing,
lvs, drc, macros, corners, exceptions, sdc and constrained passed, and
gatesim passed on the synthesized netlist. DRC found no marker; the kit's
SRAMs are black boxes to it and density was not checked. The bench check
ran at the bench of that hour, whose mutant score was 19 of 30.

3. What failed, and the fixes
=============================

A cell and a net of the same name stopped every check that reads the final
netlist (gatesim on the final netlist, equiv, rtl, structure, crossings,
power and ir):

.. code-block:: text

   ERROR: Cannot add cell `\bp19_clk_arm_flops' because a signal with the
   same name was already created

The clock scripts named a buffer and its output net alike. They now name
the net with an ``_out`` suffix. The same 19 trunk nets were the ones that
parasitics found without parasitics, so that failure had the same cause.

Shift-mode hold missed at the host port's outputs, because the reg tree
reached its port registers about 1.5 ns before the mean of the scan clock:

.. code-block:: text

   fail output_hold/shift/ss_100C_1v60: -0.38258 ns, u_host.reg_rdata[21]/Q
   to reg_rdata[21]; 21 of 83 endpoints miss
   fail port_skew/shift/ss_100C_1v60/scan_clk: 1.6851 ns (at most 1.2)

The reg root's scan arm now carries two delay cells and the line mux's one.

The SRAMs' 40 ps input transition failed 172 pins; those pins are now
listed with the constraints' 1.0 ns limit. Still open are the capacitance on
28 SRAM data outputs (49.5 fF against 27.56 fF), clock-pin slew at the
typical corner (808 of 16,513 pins over 150 ps, behind the larger clock
gates) and the seven scan outputs, which leave through an AND gate with no
buffer before the pin. record failed because no runs/signoff.csv existed.

4. Figures
==========

The table gives the main figures of the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 54,018
   * - Setup slack, worst mode and corner
     - +0.621 ns
   * - Hold slack, worst
     - -0.383 ns (shift)
   * - Signal wire length
     - 4.997 m
   * - Cell area
     - 0.894 mm2
