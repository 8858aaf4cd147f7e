==========================================
Run record: release 1.0, sign-off of R16
==========================================

1. What was run
===============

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
checks' floorplan step of commit 137183a (section 4). The target now takes the two flags in separate runs.

2. Verdicts
===========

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

3. Figures
==========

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

4. Own checks
=============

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

5. Open
=======

The design is not signed off while the project's own clock report fails.
The open items stand in signoff/pending: the core clock tree's insertion
delay and skew on the sign-off's parasitics (runs/clock_closure.rst), the
floorplan check's clock reach, which read flops of u_dmem in the SRAM output
strips break (runs/sram_outputs.rst), and the first cells of the data ports
(runs/port_buffers.rst).
