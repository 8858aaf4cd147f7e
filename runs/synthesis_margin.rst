=====================================
Run record: synthesis against a shorter clock
=====================================

1. Question
===========

Placement lost about 1.3 ns against the synthesis estimate in P8, mostly on
the microcontroller's execute stage (``u_mcu.x_pc`` to ``u_mcu.m_result``)
with its scan flops. Synthesis was given every clock shorter by a factor
(``SYNTH_PERIOD_SCALE``, applied in the synthesis script after the
constraints are read) to leave room for the wires of a 3 mm die and the scan
swap. The factor applies to synthesis alone.

2. What was run
===============

The same RTL was synthesized at three factors and placed on the first
outline with the same scripts, then routed globally once (``make place
congestion``). Timing is at the slow corner with ideal clocks and wires from
the global route, before timing repair.

.. list-table::
   :header-rows: 1

   * - Factor
     - Synthesis estimate
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Overflow
   * - 1.00
     - 12.86 ns met by 0.16 ns
     - 53,984
     - -0.75
     - not recorded
     - 3,668
   * - 0.93
     - 11.96 ns met by 0.03 ns
     - 54,306
     - -0.77
     - -10.75
     - 5,208
   * - 0.85
     - 10.93 ns missed by 1.85 ns
     - 55,123
     - -2.07
     - -37.85
     - 7,306

The 0.93 run already had the clock-mux fences, which the other two lacked.

3. Diagnosis
============

At 0.85 the execute stage cannot meet the shorter clock. Synthesis then
relaxes the whole clock to the missed path, so the rest of the logic is built
no faster, while the netlist grows by 1,100 cells and the placed design gets
worse. At 0.93 the clock is met, but the placed slack does not move: the
placed misses come from wires and slow drivers that the timing repair after
the clock tree removes.

After the clock tree, with the constraints read again and timing repaired,
the factor of 1.00 reached +0.40 ns of setup slack on the first outline and
+0.06 ns on the new one, with no failing endpoint.

4. Outcome
==========

The factor stays in the flow at 1.00. The execute stage is no longer the
worst path after repair, so no report to the RTL owner is needed at this
point.
