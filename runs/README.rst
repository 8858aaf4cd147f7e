====
Runs
====

1. Design under test
====================

adm_slice is placed flat on an L-shaped core with nine SRAM macros of 2.14
mm2 in total. Runs up to P8 and T1 use the first core of 6.04 mm2 (a 3,020 x
2,440 um box with a 1,208 x 1,098 um notch). From R1 on the core is 6.91 mm2
(a 3,230 x 2,610 um box with a 1,292 x 1,175 um notch), sized in
``outline_size.rst``. Every run below is the full RTL at INTERPRETERS = 4
unless its row says otherwise, synthesized at the slow corner
(ss_100C_1v60) and placed at 77.76 MHz. ``make final`` repeats the last run,
``make timing-report clock-report`` measures it, and ``make ci-flow`` checks
its placement. Scan chains in P8 hold 2,044 or 2,045 flops each, with two
lockup latches, and 2,050 or 2,051 from R1 on.

2. Synthesis
============

The table gives the synthesized netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Cells
     - Registers
     - Area with macros (um2)
     - Slack by estimate (ns)
   * - S1
     - INTERPRETERS = 4, temporary SDC
     - 54,431
     - 16,448
     - 2,799,171
     - not comparable
   * - S2
     - INTERPRETERS = 2, temporary SDC
     - 54,013
     - 16,312
     - 2,794,919
     - not comparable
   * - S3
     - INTERPRETERS = 4, flow SDC
     - 54,081
     - 16,451
     - 2,795,213
     - +0.28
   * - S4
     - as S3, RTL of the last run
     - 54,178
     - 16,463
     - 2,796,365
     - +0.06
   * - S5
     - current RTL, clocks scaled by 0.85 for synthesis
     - 55,123
     - 16,463
     - 2,802,183
     - -1.85
   * - S6
     - clocks scaled by 0.93
     - 54,306
     - 16,511
     - 2,798,707
     - +0.03
   * - S7
     - clocks as constrained (used from T1 on)
     - 53,984
     - 16,511
     - 2,798,178
     - +0.16

3. Layout
=========

The table gives each layout run up to P8. Timing is at the slow corner with
ideal clocks and global-route wires, before timing repair. Overflow is the
sum of gcell edges short of tracks on met1 to met4. None of these runs
reached detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
   * - P1
     - S1, first floorplan
     - legalization failed (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P2
     - taps inside keep-outs removed
     - legalization failed (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P3
     - taps touching keep-outs removed
     - placed
     - 
     - 
     - 
     - 
     - 
     - 48.9% / 50.0%
   * - P4
     - S3, flow SDC
     - placed, global route
     - not run
     - not run
     - not run
     - 39,512
     - 
     - 48.8% / 49.6%
   * - P5
     - instruction memories mirrored, wider channels
     - placed, global route
     - -1.57
     - -162.2
     - -17.42
     - 9,820
     - 
     - 48.8% / 49.6%
   * - P6
     - capture banks 100 um apart, data memory channel 200 um
     - placed, global route
     - -3.62
     - -243.1
     - -18.17
     - 6,795
     - 
     - 48.8% / 49.6%
   * - P7
     - rows cut at the keep-outs, scan pins buffered at the pins
     - placed, global route
     - -1.20
     - -52.3
     - -18.05
     - 3,180
     - 
     - 48.8% / 49.5%
   * - P8
     - S4, layout unchanged
     - placed, global route
     - -1.34
     - -34.7
     - -17.44
     - 3,403
     - 
     - 48.9% / 49.6%

Utilization is cells, taps and macros over the L-shaped core, at the
floorplan and after placement. P8 has 60,994 placed cells and 37,580 taps,
and its overflow is 1,148, 1,542, 477 and 236 on met1 to met4. The worst
hold figure is the inferred clock-gating check on the scan arms of the clock
muxes (``placement_congestion.rst``).

3.1 Checks on P8
----------------

The floorplan check passes every item on the placed DEF and fails one at the
floorplan, utilization (48.8% against 45%). ``make check-floorplan-negative``
turns u_es1 to R180 and moves it 60 um west, and the check then fails on
macro spacing (40.4 um) and orientation, as it should. Sign-off's early run
on the placed DEF of P7 passes lock, placement (taps), exceptions and sdc,
and fails constrained, because the stm16 and stm4 constraints give scan_in
no input delay.

3.2 Runs with clock trees and routing
-------------------------------------

From T1 on, the table gives each run that built the clock trees. WNS, TNS
and hold are the worst over the slow and fast corners after the timing
repair of the last stage reached, with propagated clocks and the implementation
constraints: placement estimates after the tree, or the router's extraction
after detailed routing. Overflow is in tracks over the adjusted capacity
after the global route's repair. DRC is the router's count at the end.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
   * - T1
     - S7, mux fences, trunks and trees, first outline
     - global route
     - +0.40
     - 0
     - +0.15
     - 10,325
     -
     - 51.3%
   * - R1
     - outline 3,230 x 2,610 um
     - global route
     - +0.06
     - 0
     - +0.15
     - 10,894
     -
     - 44.8%
   * - R2
     - memory stack raised, taps balanced
     - global route
     - +0.04
     - 0
     - +0.15
     - 8,995
     -
     -
   * - R3
     - route adjustments 0.30 on met1 and met2
     - GDS
     - +0.18
     - 0
     - -0.08
     - 4,073
     - 35
     -
   * - R5
     - wider channels at the instruction memories
     - global route
     - +0.20
     - 0
     - +0.15
     - 2,951
     -
     -
   * - R7
     - wider data-memory channel, routed repair
     - GDS
     - +0.50
     - 0
     - +0.11
     - 1,919
     - 35
     -
   * - R8
     - notch pins 0.5 um back
     - GDS
     - +0.55
     - 0
     - +0.13
     - 1,919
     - 0
     -
   * - R9
     - trunk buffers every 1.2 mm, tree skew bound 0.2 ns
     - GDS
     - +0.22
     - 0
     - +0.14
     - 832
     - 0
     - 43.8%
   * - R10
     - keep-out band at the notch face closed
     - detailed route
     - +0.72
     - 0
     - +0.15
     - 924
     - 0
     - 43.8%
   * - R11
     - one trunk buffer per 2.4 mm
     - GDS
     - +0.87
     - 0
     - +0.14
     - 881
     - 0
     - 43.8%
   * - R12
     - RTL with B3 counters in registers
     - GDS
     - +0.94
     - 0
     - +0.14
     - 891
     - 0
     - 43.8%
   * - R13
     - RTL with two delay cells in the reg root's scan arm, kept from
       repair
     - GDS
     - +1.08
     - 0
     - +0.08
     - 345
     - 0
     - 44.5%
   * - R14
     - RTL with one delay cell in the line mux's scan arm as well
     - GDS, whole sign-off
     - +0.62 (sign-off)
     - 0
     - +0.13 (sign-off)
     - not read
     - 0
     - 44.5%
   * - R15
     - SRAM output buffers in strips, scan_out buffers, clock gates split
       into leaves, builder settings, two-stage south trunk (several trials,
       ``clock_closure.rst``)
     - GDS, sign-off electrical, clocks and slack
     - +0.84 (sign-off)
     - 0
     - +0.09 (sign-off)
     - 284
     - 0
     - not read
   * - R16
     - RTL with the reads in range, one reg scan delay cell and 146 flops
       removed; the R15 flow
     - GDS, sign-off of all but the function checks, release
     - +0.875 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 309
     - 0
     - 43.8%
   * - R17
     - R16 with every clock gate held at its size after the tree
     - GDS, clock report
     - not read
     - not read
     - not read
     - 574
     - 0
     - not read
   * - R18
     - R16 with the tree builder's skew bound at 0.1 ns
     - GDS, clock report
     - not read
     - not read
     - not read
     - 323
     - 0
     - not read
   * - R19
     - R16 with a held buf_4 beside every data port's pin
     - GDS, sign-off electrical, slack, crossings, structure and equivalence
     - not read
     - not read
     - -0.016 (sign-off, shift)
     - not read
     - 0
     - not read
   * - R20
     - new pins, no keep-outs, held port buffers, nand muxes, project clock
       script (``clock_distribution.rst``)
     - global route
     - +1.51
     - 0
     - +0.15
     - not read
     - 
     - not read
   * - R21
     - R20 without the line mux's scan delay cell, taps and levels balanced
     - GDS, sign-off parasitics, slack, clocks and electrical
     - +1.334 (sign-off)
     - 0
     - +0.110 (sign-off)
     - not read
     - 0
     - not read
   * - R22
     - R21 with the framer and FIFO fenced at the corner and a clkinv scan
       arm to the line mux
     - GDS, tree-stage clock report
     - +0.85
     - 0
     - +0.10
     - not read
     - 0
     - not read
   * - R23
     - R22 with a clkbuf_2 reg scan delay, a clkbuf_16 at the scan pin and
       a smaller core mux fence
     - GDS, sign-off parasitics, slack, clocks and electrical
     - +1.305 (sign-off)
     - 0
     - +0.102 (sign-off)
     - 264
     - 0
     - 44.3%
   * - R24
     - R23 with a clkdlybuf4s15_1 reg scan delay and a clkinv_8 at the scan
       pin
     - GDS, tree-stage clock report
     - +0.97
     - 0
     - +0.07
     - 530
     - 0
     - not read
   * - R25
     - R23's placement, line tree split four ways, every trunk stage at
       least clkinv_8, two-stage scan arm to the line mux, a delay cell on
       the reg scan arm, smaller leaf limits
     - GDS, sign-off parasitics, slack, clocks and electrical
     - +1.392 (sign-off)
     - 0
     - +0.111 (sign-off)
     - not kept
     - 0
     - 44.3%
   * - R26
     - R25 with a clkbuf_16 halfway along the heaviest trunk stage (four
       threads)
     - GDS, sign-off parasitics
     - not read
     - not read
     - not read
     - 299
     - 0
     - 44.3%
   * - R27
     - R25 with R23's trunk sizes (four threads)
     - GDS, sign-off parasitics
     - not read
     - not read
     - not read
     - 207
     - 0
     - 44.3%
   * - R28
     - R25 with R23's core trunk sizes, line and reg trunks at least
       clkinv_8
     - GDS, sign-off parasitics
     - not read
     - not read
     - not read
     - 234
     - 0
     - 44.3%
   * - R29
     - R28 with core levels balanced only from 0.2 ns early
     - GDS, whole sign-off, release
     - +1.541 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 232
     - 0
     - 44.3%
   * - R30
     - core trunk branch points on the way to each part's sinks (four
       threads)
     - GDS, extracted
     - +1.612 (extracted)
     - 0
     - not read
     - not read
     - not read
     - 44.3%
   * - R31
     - R30, inverters behind a long stage at an effort of 4, no delay cell
       ahead of a core clkinv_16 tap, antenna gates off clock nets (four
       threads)
     - GDS, extracted
     - +1.286 (extracted)
     - 0
     - not read
     - not read
     - not read
     - 44.3%
   * - R32
     - R31 with delay cells ahead of every core tap (six threads)
     - GDS, extracted
     - +1.202 (extracted)
     - 0
     - not read
     - not read
     - not read
     - 44.3%
   * - R33
     - R31 with a clkinv_8 floor behind a long stage and core levels
       balanced from 0.1 ns early (four threads)
     - GDS, extracted
     - +1.417 (extracted)
     - 0
     - not read
     - not read
     - not read
     - 44.3%
   * - R34
     - R32 with a clkinv_8 floor behind a long stage (six threads)
     - GDS, extracted
     - +1.344 (extracted)
     - 0
     - not read
     - not read
     - not read
     - 44.3%
   * - R35
     - R32 with the core trunk split 2, 8 and 4 ways (six threads)
     - GDS, extracted
     - +1.616 (extracted)
     - 0
     - not read
     - not read
     - not read
     - 44.3%
   * - R36
     - R32 built at eight threads
     - GDS, extracted
     - +1.202 (extracted)
     - 0
     - not read
     - not read
     - not read
     - 44.3%
   * - P1
     - R35's clock stages with the core mux's merge inputs reordered in the
       RTL (scan arm to A), synthesized and placed anew
     - global route, failed
     - not read
     - not read
     - not read
     - GRT-0116 west of u_imem1
     - not read
     - not read
   * - R37
     - INTERPRETERS = 2, setup repaired once after the trees, placer keeps none of its buffering, clock cells sized by room
     - clock tree stage; core tree 3.49 ns before balance
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - R38
     - R37 with heavy taps split and spare groups
     - global route, failed
     - not read
     - not read
     - not read
     - GRT-0116
     - not read
     - not read
   * - R39
     - placer buffering kept, taken out before scan stitching
     - global route, failed
     - not read
     - not read
     - not read
     - 2,926 edges, notch corner
     - not read
     - not read
   * - R40
     - R39 with the notch channel blockage
     - placement, failed (no buffer at port drop_data[11])
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - R41
     - placer buffering kept
     - global route, failed
     - not read
     - not read
     - not read
     - 3,913 edges, notch corner
     - not read
     - not read
   * - R42
     - R41 with the notch channel blockage
     - GDS
     - not read
     - not read
     - not read
     - 0
     - not read
     - 45.5% routed
   * - R43
     - R42, placer keeps none of its buffering
     - global route; route gate missed (core 3.418 ns)
     - not read
     - not read
     - not read
     - 0
     - not read
     - 45.5% at the tree stage
   * - R44
     - R42, placer buffers taken out after the port buffers
     - GDS, sign-off slack
     - +1.239 (sign-off)
     - 0
     - not read
     - 0
     - not read
     - 45.5% routed
   * - R45
     - R44 with the placer's inverter pairs taken out
     - GDS
     - not read
     - not read
     - not read
     - 0
     - not read
     - 45.6% routed
   * - R46
     - R45 with a second level step
     - GDS, sign-off slack
     - passes (sign-off)
     - 0
     - passes
     - 0
     - not read
     - 45.5% routed
   * - R47
     - R46, slew repair ahead of setup at the tree stage
     - GDS
     - not read
     - not read
     - not read
     - 0
     - not read
     - 45.6% routed
   * - R48
     - R47, slack past the margin given back
     - GDS
     - not read
     - not read
     - not read
     - 0
     - not read
     - 45.6% routed
   * - R49
     - R48 with the clock cells sized ahead of the balance
     - clock tree stage
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - R50
     - R48 with 0.225 ns of slew behind leaves
     - GDS, whole sign-off (stopped at drc)
     - +0.834 (sign-off)
     - 0
     - passes
     - 0
     - not read
     - 45.5% routed
   * - R51
     - R50, repair buffers past the margin taken out and repaired again
     - GDS, sign-off slack
     - passes (sign-off)
     - 0
     - passes
     - 0
     - not read
     - 45.5% routed
   * - R52
     - R50, setup repair pricing power on random inputs
     - GDS
     - not read
     - not read
     - not read
     - 0
     - not read
     - 45.5% routed
   * - R53
     - R50 with a setup margin of 0.35 ns
     - GDS
     - not read
     - not read
     - not read
     - 0
     - not read
     - 45.5% routed
   * - R54
     - R50 with level delay cells from 0.15 ns early
     - GDS, whole sign-off
     - +0.701 (sign-off)
     - 0
     - +0.127 (sign-off)
     - 0
     - 0 (sign-off)
     - 45.5% routed
   * - R55
     - R54's flow on the RTL with the eight design mends
       (``design_faults.rst``)
     - GDS, sign-off slack and power
     - +0.586 (sign-off)
     - 0
     - +0.129 (sign-off)
     - 0
     - not read
     - 45.7% routed
   * - R56
     - R55 with a clkdlybuf4s15_1 in the reg tree's scan arm
     - GDS, whole sign-off
     - +0.708 (sign-off slack check)
     - 0
     - +0.125 (sign-off slack check)
     - 0
     - see ``release.rst``
     - 45.6% routed
   * - R57
     - R56's flow on the RTL with two more design mends
       (``design_faults.rst``, section 4)
     - GDS, whole sign-off
     - +0.758 (sign-off slack check)
     - 0
     - +0.103 (sign-off slack check)
     - no edge short of tracks (583 tracks over the adjusted capacity)
     - 0 (router)
     - 45.6% routed

Utilization is at placement over the drawn L, and for R13 over its final
cells, taps and macros without fillers. R3's hold figure is the extracted
fast corner in stm16, before the routed repair was added; its 35 markers and
R7's are pins touching the notch (``routing.rst``). R14 was the first
hand-off, and ``signoff_r14.rst`` records its whole sign-off. R16 is release
1.0: ``release.rst`` records its sign-off from a clean checkout, and R17 to
R19 were attempts on it that were not taken (``clock_closure.rst``,
``port_buffers.rst``). From R15 on, the WNS and hold columns are the
sign-off's figures on its own parasitics where a sign-off run is named, and
the router's extraction otherwise. R20 to R24 build the new clock
distribution (``clock_distribution.rst``), and R24, whose tree-stage
estimate read 3.60 ns on the core tree in shift, was not taken. R23 was
first taken for release 1.1, until its clock figures, read again with the
mux nets' wire, missed the limits in shift. R25 to R29 change only the
clock tree stage on R23's placement, and R29 is release 1.1. R30 to R36
change the clock tree and antenna stages on the same placement
(``clock_distribution.rst``, section 6); their WNS is the slow corner in
stm16 on OpenROAD's extraction with the sign-off's rules, which equals the
sign-off's parasitics in the correlation record. R35 is release 1.2, whose
sign-off figures are in ``release.rst``. P1 reordered the core mux's merge
inputs, which needs a new synthesis, and its new placement failed global
routing.

R37 to R54 are the power and area recovery (``recovery.rst``), from
INTERPRETERS = 2 on, with one setup repair after the trees; their
utilization is the floorplan check's routed stage over cells, taps, spares
and macros. R50 to R54 share R45's placement, and R54 is release 1.3,
whose sign-off runs are in ``release.rst``; it is not signed off, since its
two recovery targets are missed. R55 is the first layout of the design mends
(``design_faults.rst``). Its placement estimate read the shift spread of the
three trees at 1.013 ns, over the route gate's 1.0 ns, because its reg tree
arrived 150 ps earlier in shift than R54's, so R56 gives the reg tree's scan
arm a clkdlybuf4s15_1 in place of a clkbuf_2 (estimate 0.817 ns, routed
0.791 ns against R55's 0.981 ns). R56 is release 1.4. R57 is R56's flow on
the RTL with the host link and STS-48c join mends, with a new synthesis,
placement, trees and route. Its estimate at the tree stage meets the route
gate (core 2.996 to 3.082 ns, skew 0.383 ns, shift spread 0.376 ns), and it
routes at 45.6%. R57 is release 1.5.

3.3 Checks on R13
-----------------

The final layout of R13 went through the project's checks. Timing is
OpenROAD's extraction with each mode's own constraints, one corner a
session, as ``make timing-report`` runs it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - stm16
     - slow
     - +2.52
     - 0
     - +0.18
   * - stm16
     - fast
     - +4.45
     - 0
     - +0.09
   * - stm4
     - slow
     - +2.69
     - 0
     - +0.28
   * - stm4
     - fast
     - +5.56
     - 0
     - +0.09
   * - shift
     - slow
     - +4.32
     - 0
     - +0.28
   * - shift
     - fast
     - +5.56
     - 0
     - +0.07

The other checks gave these results:

* ``make ci-flow``: every item passes in all four constraint files. The
  line_los synchronizer's first flop is reached only through the
  set_max_delay on its port, which check_setup lists and the check counts as
  bounded.
* ``make equivalence``: the placed netlist is equivalent to the RTL (exit 0, in
  about a minute).
* ``make clock-report``: every insertion and skew item passes in stm16,
  stm4 and shift; the shift balance between the trees fails
  (``clock_tree.rst``).
* The floorplan check on the final DEF passes every item, the eight chains
  traced through the repair's buffers and inverter pairs.
* The router ends with no violation and no antenna fault. 20 SRAM data
  outputs (u_imem0, u_imem1, u_dmem ``dout0``) stay past their Liberty's
  slew or load limit, the worst by 53%.
* ``make early`` on R10's placement: SIGNOFF PARTIAL with lock, placement,
  exceptions, constrained and sdc passing.

Sign-off's own timing, layout and deck checks were not run on R13.

4. Records
==========

Each run that decided something has its own record:

* ``floorplan_outline.rst``: the polygon outline is accepted, so no fallback.
* ``taps_keepout.rst``: P1 to P3 and P7, taps and rows at the clock-reach
  keep-outs.
* ``size_interpreters.rst``: S1 and S2, size against the plan.
* ``placement_congestion.rst``: P4 to P7, SRAM placement for routability.
* ``synthesis_margin.rst``: S5 to S7, clocks scaled for synthesis.
* ``outline_size.rst``: T1 and R1, the outline from the plan's sum.
* ``routing.rst``: R1 to R8, congestion at the microcontroller and the notch
  pins.
* ``clock_tree.rst``: R1 to R13, insertion, skew and shift balance, on the
  platform's extraction.
* ``signoff_r8.rst`` and ``signoff_r14.rst``: the whole sign-off runs.
* ``sram_outputs.rst``: R14 to R15, the SRAM output capacitance.
* ``port_buffers.rst``: R14, R16 and R19, the scan_out buffers and the other
  ports' first cells.
* ``clock_closure.rst``: R14 to R18, clock-pin slew, and insertion and skew on
  the sign-off's parasitics.
* ``hold_shift.rst``: R14 and R16, hold in shift.
* ``array_reads.rst``: the interchanger's reads past array ends and the
  strict equivalence.
* ``release.rst``: release 1.0, the sign-off of R16 from a clean checkout,
  release 1.1, the sign-off of R29, and release 1.2, the sign-off of R35.
* ``correlation.rst``: the flow's estimates and extraction against the
  sign-off's parasitics, on R16, R29 and R35, with the generated tables
  ``correlation_r16.rst``, ``correlation_r29.rst`` and
  ``correlation_r35.rst``.
* ``clock_stages.rst``: the core tree's stages on R16, R23, R29, R35 and R54
  against the budget.
* ``recovery.rst``: R37 to R54, the power and area recovery, with where
  R35's repair cells came from, the runs and the setup margin.
* ``power_r35.rst``, ``power_r54.rst``, ``power_r55.rst``,
  ``power_r56.rst``, ``power_r57.rst``: power by cell group in stm16 and stm4, generated by
  scripts/power_table.py from the sign-off's power.
* ``slack_compare_r35.rst``, ``slack_compare_r54.rst``: setup slack by
  endpoint, the tree-stage estimate against the routed layout.
* ``clock_distribution.rst``: R20 to R36 and P1, the distributions tried,
  the line and reg trees in shift, the mux nets that the reports had read
  without wire, and the core mux's arms.
* ``port_table.rst``: every port's first cell on R16 and R29.
* ``mutants.rst``: the surviving mutants of R14 and the release, and their
  tests.
