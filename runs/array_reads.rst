=================================
Run record: reads past array ends
=================================

1. Report
=========

Synthesis of the R14 RTL warned sixteen times that an indexed read in the
interchanger can pass the end of its array, for example::

    Warning: [SV-276] rtl/adm_tsi_drop.v:99: this read of entries can pass the
    end of [479:0]: simulation gives x there, the netlist any value, another
    synthesis another one

The equivalence job therefore treated an x of the reference as a don't-care,
so the proof rested on those reads.

2. Diagnosis
============

The reads use 6-bit timeslot numbers into 48-entry tables (map, NDF flags,
store entries) and 4-bit slot numbers into 12-entry tables of each lane.
Slots 12 to 15 can be reached: the STM-4 slot counter wraps at 2, so a rate
change while it stands above 2 makes it count on to 15 before it wraps.

3. Fix
======

Every such table is read through a copy with a zero tail up to the index's
full range (64 timeslots or 16 slots). The tails are wires and add no flops.
In-range reads are unchanged, and the others read zero. The declaration of
map_switch also moved ahead of its first use (SV-003). The equivalence job
now has ``golden_x: free``, so the netlist must match the reference whatever
value an x of the reference holds.

4. Result
=========

The table gives the synthesis warnings and the equivalence of the
synthesized netlist, from runs on the RTL before and after the fix.

.. list-table::
   :header-rows: 1

   * - RTL
     - SV-276 warnings
     - Equivalence, x of the reference strict
     - Cells, registers
   * - before
     - 16
     - no answer after 1,590 s (budget spent, exit 2)
     - 54,238, 16,511
   * - after
     - 0
     - proved in 26 s (exit 0)
     - 54,179, 16,511

The findings file of the reference no longer lists a read past an end. Two
general x entries remain, from unreachable defaults of case statements and
one padded shift in the framer; the strict proof shows that neither reaches
a compared point. The bench passed all ten runs on the fixed RTL. The whole
sign-off of the release run repeats the bench, the gate-level runs and the
equivalence on the final netlist.
