=====================================
Run record: taps at the keep-outs
=====================================

1. What was run
===============

The floorplan keeps every cell out of the two corners beyond the 2.6 mm
clock reach (the east part of the south arm and the southwest corner of the
west arm) with hard placement blockages. The first placements of the full
RTL (P1, P2) stopped at legalization, because the stock tap step had filled
the rows under those blockages with taps.

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (14104).
   [WARNING DPL-9532] 14104 of them are fixed and lie under a placement blockage, first TAP_TAPCELL_ROW_0_0.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

2. First fix
============

The tap script removed every tap inside a blockage (P2, 817 left on the
edges) and then every tap that touched one (P3 to P6). Legalization passed.
Sign-off's early run on the placed DEF of P6 then failed the tap rule,
because the emptied rows still count:

.. code-block:: text

   FAIL  placement    0 of 2 items passed, 130 s
           fail tapped_rows: 27.572 % (at most 2), of the rows lie over 15 um from a tap, as a row at (1218.08, 10.88)
           fail taps: 4 cells lie over 15 um from a tap: rebuffer2489 at (2995.75, 1411.68), u_dmem.u_macro_12 at (2643.85, 1063.52), ...

3. Second fix
=============

``flow/taps.tcl`` now cuts every row where a hard keep-out covers it, drops
pieces under 14 um, and only then places the taps. No row lies under a
keep-out, and each piece gets taps up to its end.

The table gives the taps and rows in each version.

.. list-table::
   :header-rows: 1

   * - Tap script
     - Taps
     - Rows out of tap reach
     - Result
   * - stock
     - 51,237
     - not measured
     - DPL-0033 (14,104 taps under blockages)
   * - taps inside blockages removed
     - 37,950
     - not measured
     - DPL-0033 (817 taps on blockage edges)
   * - taps touching blockages removed
     - 37,133
     - 27.6%
     - placed, sign-off tap rule failed
   * - rows cut at the keep-outs
     - 37,580
     - none
     - placed, sign-off tap rule passed

Sign-off's early run on the placed DEF of P7 reads:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 159 s
           note: only taps were judged, by the rows and by the 60853 of 60853 cells that lie on one

Cutting the rows also gave the global router back the tracks over the
keep-outs, and the overflow of P7 fell to 3,180 (see the runs table).
