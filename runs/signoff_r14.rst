======================================
Run record: whole sign-off of R14
======================================

1. What was run
===============

Layout R14 is the hand-off: the frozen RTL (commit c74d4f7) taken by
``make final`` from synthesis to GDS, with one delay cell in the line mux's
scan arm and two in the reg root's. A clean clone rebuilt it with the same
command and gave the same DEF and netlist, byte for byte. The sign-off
command judged a copy of its DEF, GDS and netlists in all three modes at the
slow, typical and fast corners, with --record, on twelve jobs. The verdict
was SIGNOFF FAIL, with 26 checks passed and 3 failed, in 66 minutes.

2. Results
==========

The table gives each check that did not pass and its cause.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - crossings
     - 10 of 11
     - The list named u_core_ck.enable_b, whose crossing R14 no longer
       shows, because case analysis now reaches the whole net of that
       enable. The entry was removed, and crossings passes 11 of 11 on R14
       in a run of its own.
   * - electrical
     - 18 of 28
     - 28 SRAM data outputs (u_imem0, u_imem1, u_dmem ``dout0``) drive up to
       54.5 fF against 27.56 fF, and the eight scan outputs have no buffer
       before the pin. Both are open.
   * - clocks
     - 24 of 27
     - Clock-pin slew at the typical corner: 332 ps against 150 ps on 800
       of 16,513 pins, behind the interpreters' clock gates. Open.

Every other check passed: lock, design, size, structure, bench, coverage,
mutants, gatesim (on both netlists, from three random starts and all ones),
equiv, rtl, placement, macros, grid, antenna, routing, parasitics, power,
ir, lvs, corners, slack, sdc, constrained and exceptions.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   FAIL  clocks       24 of 27 items passed
           fail slew/stm16/tt_025C_1v80: 332.21 ps (at most 150)

3. Figures
==========

The table gives the main figures of the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, stm16 / stm4 / shift (ns)
     - +0.890 / +2.017 / +4.278
   * - Hold slack, fast corner, stm16 / stm4 / shift (ns)
     - +0.130 / +0.130 / +0.011
   * - Synthesized cells / placed cells
     - 54,144 / 69,264
   * - Cell area
     - 0.881 mm2
   * - Power, workload at 77.76 MHz (of it SRAMs)
     - 165.2 mW (101.0 mW)
   * - Static IR drop, VDD / VSS, from the edge feed points
     - 0.55% / 0.54% (9.9 mV)
   * - Signal wire length
     - 4.94 m
   * - Bench figures
     - words_per_cycle 1, stm4_words_per_cycle 1, rate_change_frames 4.39

The command's own utilisation figure, 38.0%, divides by the core's bounding
box of 8.10 mm2. Over the drawn L-shaped core of 6.91 mm2, as the
specification counts it, the floorplan check gives 44.5%.

Power and IR drop rest on the SRAMs' stated power (6 and 9 mW a macro), and
every path through an SRAM rests on its typical-only view, so those figures
are estimates. Density was not checked, and the SRAM pins carry no antenna
values.
