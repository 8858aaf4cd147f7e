===================================
Run record: SRAM output capacitance
===================================

1. Report
=========

The whole sign-off of R14 failed the electrical group on the SRAM data
outputs, in every mode and at every corner. The slow-corner lines read::

    capacitance/stm16/ss_100C_1v60 | 28 pins over; worst u_imem0.u_macro/dout0[31]
        54.52 fF (at most 27.56), u_imem0.u_macro/dout0[29] 53.66 fF (at most 27.56)

2. Diagnosis
============

The flow's SRAM views keep every limit of the macros but the 40 ps input
transition, and repair did act on these pins: it put a buffer on
u_imem0.u_macro/dout0[29] and others. With the placement estimate of the
wires it saw 20 fF on such a net and was done. The buffers, though, stood
about 240 um from their pins, at x = 1,628 um for a pin at x = 1,867 um. The
floorplan's clock reach keep-outs cover every cell position further than
2.55 mm from the core clock pins, and the south SRAMs' pin edges lie in
them, so the legalizer moved every cell near those pins out to the edge of
the keep-out. The extracted wire to there is 45 to 55 fF.

3. Fix
======

``flow/sram_strips.tcl`` runs with the macro placement, before the taps. It
finds every used SRAM output pin by query and cuts a strip out of the hard
blockages along each macro edge that carries such pins, as long as the pins
and 24 um deep, so that the taps fill it too. ``flow/sram_outputs.tcl`` runs
after global placement and puts one buf_4 beside each of those pins, 12 um
outside the macro, past its 10 um halo. The pin's net keeps the macro and the
buffer alone, and both carry dont_touch, so repair can neither move the
buffer nor put another cell between. The same script covers the read ports
of the elastic stores and the capture banks, 256 pins in all.

4. Result
=========

The electrical group of the trial layouts, run with ``--only electrical``,
is given below.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Buffers within 31 um of their pin
     - SRAM outputs over 27.56 fF (slow corner)
     - Worst
   * - R14
     - none
     - no buffers
     - 28
     - 54.52 fF
   * - R15, first
     - buffers, no strips
     - not measured
     - 29
     - 45.72 fF
   * - R15, strips
     - buffers in strips
     - 256 of 256
     - 0
     - under the limit

The first R15 showed that the buffers alone do not help while the keep-outs
hold them off. From the strips on, every output pin of all nine macros
passes in every mode and corner.

A strip lies beyond the clock reach that the keep-outs protect. Only the
unclocked buffers need it, but the placer may put other cells there too. On
R16 it put read flops of u_dmem there, the farthest 2,668 um from the core
clock pins against the floorplan's 2,600 um, so the floorplan check's clock
reach item fails and stands in signoff/pending. A fence that holds only the
buffers in the strips would mend it; it was not built.
