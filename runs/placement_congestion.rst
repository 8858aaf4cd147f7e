=======================================
Run record: congestion at the SRAMs
=======================================

1. What was run
===============

The full RTL (INTERPRETERS = 4, 54,081 synthesized cells) was placed on the
L-shaped floorplan with the flow constraints (STM-16, shift left free), then
routed globally once (``make congestion``) with layer adjustments of 0.45,
0.35, 0.10 and 0.10 on met1 to met4. Timing is at the slow corner with ideal
clocks and wires from the global route, before any timing repair.

2. First floorplan
==================

The instruction memories were stacked R0 with 66 um between them and 30 um
from the notch face, the capture banks sat 100 um above them with 60 um
between the two, and the data memory had a 150 um channel to its west.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            615358        209937           34.12%             9 /  0 / 14681
   met2            648475        273170           42.12%             0 /  8 / 16431
   Total          2598776        872497           33.57%            11 / 12 / 39512

The overflow sat at the macros' pins. In the stack, port 1 of the lower
memory (read data and address, north edge) faced port 0 of the upper one
(write data, mask, address and read data, south edge) across 66 um, about
120 nets. The channel under the capture banks carried both banks' write
buses and the upper memory's fetch port, and the 30 um strip at the notch
face took the control pins on the memories' west sides.

3. Fixes
========

The upper instruction memory was mirrored (MX), so the channel between the
two carries only their fetch ports, which both lead east to the
microcontroller. That channel became 122 um, the memories moved to 60 um
from the notch face, and the capture banks to 200 um above them. In a third
run the capture banks were set 100 um apart, and the data memory's channel
was widened to 200 um.

The table gives the overflow (gcell edges short of tracks, summed over the
layers) and the timing of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - met1 / met2 / met3 / met4
     - Wire (mm)
     - WNS (ns)
     - TNS (ns)
   * - first floorplan
     - 39,512
     - 14,681 / 16,431 / 2,103 / 6,297
     - 7,852
     - not run
     - not run
   * - memory stack mirrored, wider channels
     - 9,820
     - 2,064 / 5,664 / 884 / 1,208
     - 6,358
     - -1.57
     - -162.2
   * - capture banks 100 um apart, data memory channel 200 um
     - 6,795
     - 2,822 / 2,612 / 915 / 446
     - 6,379
     - -3.62
     - -243.1
   * - rows cut at the keep-outs, scan chains started at their pins
     - 3,180
     - 1,283 / 1,075 / 667 / 155
     - 6,286
     - -1.20
     - -52.3

4. Findings
===========

The remaining overflow lies west of the data memory and in the channel
between the instruction memories, where the microcontroller is placed. The
clock-reach keep-out takes the east part of the south arm, so the
microcontroller has little room there.

Setup misses are in the microcontroller's execute stage
(``u_mcu.x_use_hold`` to ``u_mcu.m_result``). In the third run the worst
path had one o21ai_0 driving 0.09 pF at 4.9 ns slew, which repair had not
seen yet. In the last run the worst path misses by 1.20 ns, against the
0.64 ns that the plan allows at the slow corner.

The worst hold figure (-18 ns) is the clock-gating check that the timer
infers on the scan arm of each clock mux (``u_core_ck/u_gate_scan`` and
``u_line_ck/u_gate_scan``), because the flow constraints leave scan_mode
free. It is a constraint question, not a placement one.

5. Not checked
==============

No detailed route, clock tree or timing repair was run. The overflow has not
been traced to single nets, and the layer adjustments were not varied.
