===================================
Run record: routing on the new outline
===================================

1. What was run
===============

Runs R1 to R6 took the RTL from synthesis through the clock trees, timing
repair and global route on the 3,230 x 2,610 um outline. R3 went on through
detailed routing, fill and the GDS stream. Overflow is in tracks over the
adjusted capacity of met1 to met4, after the global route's own repair and
antenna diodes.

2. Congestion at the microcontroller
====================================

The clock-reach keep-outs take the east part of the south arm and a band
along the south edge, so the microcontroller is packed between the
instruction memory stack, the data memory and the capture banks. The
overflow sat there in every run:

.. code-block:: text

   [INFO GRT-9011] Tightest area (2014.8, 1200.6) (2042.4, 1228.2) um: 133% of what
   detailed routing can fill; 1.3% of the die is above 100%.

With adjustments of 0.45 and 0.35 on met1 and met2, every overflowing edge
still had free tracks:

.. code-block:: text

   [INFO GRT-9010] 4899 gcell edges exceed the adjusted capacity by 8995 tracks; all have free tracks.

The adjustments were lowered to 0.30 on met1 and met2 (0.10 on met3 and
met4), and the channels around the microcontroller were widened step by
step. A placement density of 0.45 in place of 0.50 and the placer's
routability mode changed nothing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - met1 / met2 / met3 / met4
     - Above detailed-route capacity
   * - R1
     - new outline
     - 10,894
     - 5,976 / 2,973 / 1,620 / 325
     - 1.5% of the die
   * - R2
     - memory stack raised 77 um, taps balanced
     - 8,995
     - 5,731 / 1,552 / 1,583 / 129
     - 1.3%
   * - R3
     - adjustments 0.30 on met1 and met2
     - 4,073
     - 2,553 / 337 / 1,137 / 46
     - 1.3%
   * - R5
     - channel between the instruction memories 180 um (was 122), channel
       under the capture banks 260 um (was 200)
     - 2,951
     - 30 / 2,409 / 33 / 479
     - 0.9%
   * - R6
     - channel west of the data memory 260 um (was 200)
     - 1,096
     - 583 / 190 / 308 / 15
     - 0.4%

3. Detailed routing of R3
=========================

The router took 84 s on eight threads and ended with 35 violations, every
one a short between a pin on a notch face and the router's own obstruction
over the notch:

.. code-block:: text

   violation type: Short
       srcs: net:line_data[16] obstruction:
       bbox = (1073.5800, 1174.9990) - (1073.8800, 1175.0010) on Layer met2

The pins were drawn from the face inward, so they touched the obstruction.
The notch-face pins now stand 0.2 um back from the face, and the floorplan
check accepts that distance. Antenna repair left no violation.

4. Placement check
==================

OpenROAD's check_placement failed the placed DEF of R5 on the mux fences:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (43).

Repair buffers joined the fences by name, and the legalizer left some
members a row outside. The fences now go after global placement, once the
muxes stand beside their pins.

5. Keep-out at the notch face
=============================

The floorplan check of R9's placement failed the clock reach:

.. code-block:: text

   FAIL  clock_reach   farthest clocked sink 2692 um from sys78_clk
                       (u_ovh.u_b2.g_slot\[0\].acc\[27\]$_DFF_PN0_/CLK), limit 2600 um

The keep-outs are laid in 50 um bands from the south edge. The band that
straddled the notch's north face took the south arm's left edge as its row
start, so the lowest 25 um of the west arm stayed open beyond the reach, and
the placer put a flop there. Bands now end at the notch face, and from R10
on the farthest sink is u_es0's clock pin at 2,585 um.

6. Not checked
==============

R6 and the run after it were judged at the global route. Timing after the
global route's repair was not compared between R3 and R6.
