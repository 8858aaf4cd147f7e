==================================
Run record: size and INTERPRETERS
==================================

1. What was run
===============

The full RTL was synthesized at INTERPRETERS = 4 and 2 from the same
checkout, with the slow corner, register names kept and the same
constraints. The plan expects about 38,000 synthesized cells, 10,700 flops
and 37,000 placed cells at 4, and sets INTERPRETERS to come nearest 37,000.

The table gives the counts from synthesis.

.. list-table::
   :header-rows: 1

   * - INTERPRETERS
     - Cells
     - Registers
     - Area with macros (um2)
   * - 4
     - 54,431
     - 16,448
     - 2,799,171
   * - 2
     - 54,013
     - 16,312
     - 2,794,919

2. Diagnosis
============

INTERPRETERS moves the count by less than 1%. The interpreters' state is
held for each timeslot and lane whatever the number of instances, so the
parameter is no lever on size. The design is about 45% larger than the plan
in cells and 54% larger in flops.

At 4 the floorplan check reads 48.9% utilization over the L-shaped core
(cells, scan flops and taps 0.81 mm2, macros 2.14 mm2), against the plan's
45%. At 45% the same cells would need a core of about 6.55 mm2 in place of
6.04 mm2.

3. Outcome
==========

INTERPRETERS stays 4. Either the flop count comes down in the RTL or the
outline is set again from this sum, as the plan allows at RTL freeze. The
floorplan check fails on utilization until one of these is done.

4. INTERPRETERS = 2 (release 1.3)
=================================

Release 1.3 sets INTERPRETERS to 2, the low end of what the requirements
accept with the throughput unchanged, because it comes nearest the planned
size. On layout R54 synthesis gives 52,990 standard cells and 16,151 flops
(R35 at 4: 53,539 and 16,365), and the layout holds 70,614 placed logic
cells, 400 of them spare cells (R35: 72,629). The locked testbench passes
all ten runs on the RTL, with throughput 1.000000 words a cycle in STM-16
and STM-4, and the sign-off's gate-level runs pass on the synthesized and
the final netlist of R54, with equivalence proved, in the whole sign-off
run of R54 (runs/recovery.rst).
