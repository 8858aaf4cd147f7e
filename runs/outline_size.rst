=================================
Run record: outline from the sum
=================================

1. Question
===========

The first outline (a 3,020 x 2,440 um core box with a 1,208 x 1,098 um notch,
6.04 mm2) was sized from the plan's cell estimate. The RTL came out with 54%
more flops, and the placed design of P8 read 49.6% against the 45% limit. The
outline is therefore set again by the plan's own sum: standard cells, taps,
tree and repair buffers and macros over the L-shaped core at 45%.

2. What was measured
====================

Run T1 placed the current RTL (53,984 synthesized cells) on the first outline
with the clock-mux fences, then built the trees and repaired timing (``make
cts``) and routed globally with its repair and antenna diodes (``make grt``).
The floorplan check measured the cell areas at each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Taps
     - Cells and taps (um2)
   * - placed
     - 66,824
     - 37,580
     - 890,040
   * - trees built, timing repaired
     - 70,559
     - 37,580
     - 944,057
   * - global route, repair and diodes
     - 72,341
     - 37,580
     - 957,428

The trees and repair therefore add 67,388 um2, or 8.0% of the placed cells
without taps (843,020 um2). The taps (1.2512 um2 each) take 47,020 um2, which
is 12,088 um2 for each mm2 of core outside the macros, because rows stop at
the macros and at the clock-reach keep-outs.

3. Sum
======

With the macros at 2,141,959 um2 and the taps growing with the core L:

.. code-block:: text

   0.45 L = 843,020 + 67,388 + 2,141,959 + 0.012088 (L - 2,141,959)
        L = 6.911 mm2

The notch keeps 40% of the width and 45% of the height, so L is 0.82 of the
box, and the box keeps the first outline's aspect ratio of 1.238. The result
is rounded to a core box of 3,230 x 2,610 um with a 1,292 x 1,175 um notch
(6,912,200 um2), in a die of 3,250 x 2,630 um.

4. Result
=========

The table gives the utilization over the drawn L in run R1 on the new outline
(``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Taps
     - Utilization
   * - floorplan
     - 53,892
     - 43,628
     - 42.8%
   * - global route
     - 70,732
     - 43,628
     - 44.8%

The clock pins stay at x = 1,500 um on the north edge, which now lies 170 um
higher. The band along the south edge of the south arm lies wholly beyond
the 2.6 mm reach, so its rows are cut like the other keep-outs. The
instruction memory stack, which stood 150 um above the south edge, put the
data memory's port 1 clock pin 2,603 um from the pins. The stack now hangs
from the level of the notch's north face, and the capture banks and the data
memory follow it up by 77 um.

The floorplan check measured utilization over the rows' bounding box until
this run. Whole rows beyond the reach are now cut, so that box no longer
matches the L, and the check takes the L from ``CORE_AREA`` instead.

5. Not checked
==============

The keep-outs grew with the outline, so the area within the clock reach grew
less than the core. The congestion that this leaves around the
microcontroller is followed in ``runs/routing.rst``.
