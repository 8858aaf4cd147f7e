=======================================
Run record: power and area recovery
=======================================

1. What was run
===============

Release 1.2 (layout R35) carried 72,629 placed logic cells for 53,539
synthesized ones, drew 86.317 mW of standard-cell power in stm16 on the
sign-off's workload at the typical corner, and filled 45.7% of the L once
the trees were built. The recovery runs R37 to R52 below were built from the
same floorplan with INTERPRETERS = 2, spare cell groups after the first
placement, and one setup repair after the trees. Each was judged at the
tree stage (route gate) and global route first, and routed only when both
passed. Power is the sign-off's power check on the routed layout (``signoff
run --only power``, test=workload, mode stm16, corner tt_025C_1v80), less the
100.948 mW that it counts for the SRAMs; the tables by group are generated
by ``scripts/power_table.py`` (``power_r35.rst`` and ``power_r50.rst``).
Utilization is the floorplan check's routed stage (cells, taps, spares and
macros over the L, fill left out).

2. Where the repair cells came from
===================================

The logs of R35's stages give the repairs in the table below.

.. list-table:: Repairs of R35 by stage
   :header-rows: 1
   :widths: 22 30 48

   * - Stage
     - Against
     - Cells
   * - floorplan
     - setup with no wire at all (the stock flow's repair at the floorplan)
     - 1,205 cells sized up, 139 buffers (taken out again at placement)
   * - global placement
     - setup under ideal clocks on a half-spread placement; the worst
       slack swung between +1.06 and -5.28 ns from one pass to the next
     - 12,900 buffers and inverters kept (rebuffer*), +83,173 um2 (+11.6%)
   * - detailed placement
     - slew, load and fanout
     - 796 buffers, 476 cells sized
   * - clock tree stage
     - setup with no margin, hold with 0.15 ns, on the placement estimate
     - 3,035 buffers in and 3,091 out, 15,512 cells sized (11,478 up),
       2,037 gates of rebuilt logic, 340 hold buffers
   * - global route
     - slew, load and fanout; setup and hold on global routes
     - 86 buffers, 59 sized; 56 hold buffers
   * - detailed route
     - hold on extracted wires
     - 8 buffers, 8 sized

Most of the rebuffering came from the placer, against an estimate that the
fitted wire and the built trees later replaced. The flow now repairs setup
once: the floorplan's repair is left out (synthesis buffers are taken out
there instead), the placer's buffers are taken out once the cells are
spread, and the repair at the tree stage is the only setup repair, with a
margin of 0.65 ns on the placement estimate with the fitted wire. Global
route repairs slew, load, fanout and hold only (``flow/grt_repair.tcl``),
and the routed stage repairs hold. Hold buffers and the delay cells behind
the port buffers are held and never taken out.

3. Runs
=======

.. list-table:: Recovery runs (power and utilization on the routed layout)
   :header-rows: 1
   :widths: 7 43 25 13 12

   * - Run
     - Change
     - Result
     - Standard cells, stm16
     - Utilization
   * - R37
     - INTERPRETERS = 2, no floorplan repair, the placer keeps none of its
       buffering, margin 0.65 ns at the tree stage, no setup repair at
       global route, clock cells sized by room
     - tree stage: core tree's latest sink 3.49 ns before balance, one tap
       at 0.755 pF and 0.80 ns of slew over the read flops that strayed
       along u_imem0 and u_imem1
     - not routed
     - not read
   * - R38
     - R37 with heavy taps split in two, spare groups
     - latest sink 3.51 ns; global route overflowed (GRT-0116)
     - not routed
     - not read
   * - R39
     - placer buffering kept through placement, taken out before scan
       stitching
     - global route overflowed, 2,537 of 2,926 edges at the notch's inner
       corner (257% of the tracks)
     - not routed
     - not read
   * - R40
     - R39 with the notch channel blockage
     - stopped: no buffer could be put at port drop_data[11] once the
       placer's buffers at ports were gone
     - not routed
     - not read
   * - R41
     - placer buffering kept
     - global route overflowed at the notch corner (357%); 658 gates sat in
       the 60 um channel between the notch's east edge and u_imem1
     - not routed
     - not read
   * - R42
     - R41 with a soft blockage over that channel
     - routed; route gate met
     - 79.115 mW (-8.3%)
     - 45.5%
   * - R43
     - R42, the placer keeps none of its buffering
     - tree stage: core 3.418 ns in shift on the estimate, over the 3.3 ns
       gate; setup repair added 6,489 buffers
     - not routed
     - 45.5% (tree stage)
   * - R44
     - R42, the placer's buffers taken out after the port buffers
     - routed, after an antenna fix on a freed clock net; route gate
       missed on the line tree in shift (3.376 ns), shift spread 1.015 ns
     - 78.328 mW (-9.3%)
     - 45.5%
   * - R45
     - R44 with the placer's inverter pairs taken out too
     - routed; route gate met; setup repair added 5,455 buffers (R44:
       3,194)
     - 79.11 mW (-8.3%)
     - 45.6%
   * - R46
     - R45 with levels taken a second size down
     - routed; the sign-off's slack, electrical and clocks checks pass,
       but the clock report reads 0.627 ns of core skew routed
     - 78.40 mW (-9.2%)
     - 45.5%
   * - R47
     - R46, slew, load and fanout repaired ahead of setup at the tree stage
     - setup repair began at -1.53 ns (R46: -5.56 ns on gate copy enables),
       same count of cells
     - 78.39 mW (-9.2%)
     - 45.6%
   * - R48
     - R47, setup repair gives slack past the margin back
     - no change to speak of
     - 78.42 mW (-9.1%)
     - 45.6%
   * - R49
     - R48 with the clock cells sized ahead of the balance
     - the level step lifted the core mean by 0.149 ns and was taken back
     - not measured
     - not read
   * - R50
     - R48 with leaves allowed 0.225 ns of clock-pin slew at the slow
       corner (about 140 ps typical)
     - routed; route gate met (core skew 0.410 ns estimated), but 0.650
       ns routed: the latest sink lies behind a 1.85 mm trunk stage that
       took 0.52 ns routed against 0.36 ns estimated, and one of the
       earliest levels had no delay cell
     - 78.25 mW (-9.35%)
     - 45.5%
   * - R51
     - R50, repair buffers with 0.5 ns past the margin taken out, repairs
       run again
     - 5,691 taken out; slew repair put 3,479 back and setup repair 1,106
     - 78.34 mW (-9.2%)
     - 45.5%
   * - R52
     - R50 with the setup repair pricing power on random inputs
     - routed; 4,495 buffers in, about as many as R50
     - 78.37 mW (-9.2%)
     - 45.5%
   * - R53
     - R50 with a setup margin of 0.35 ns
     - 162 endpoints under the margin against 170: the repair mends paths
       that begin far below either margin
     - 78.31 mW (-9.3%)
     - 45.5%
   * - R54
     - R50 with level delay cells from 0.15 ns before the latest (0.2 ns)
     - routed; route gate met; core skew 0.546 ns routed (R50: 0.650 ns)
     - 78.54 mW (-9.0%)
     - 45.5%

4. Diagnosis
============

Two faults of the layout came out of the new placements. The inner corner of
the L gathers every route between the line bus on the notch's east edge and
the framer above the notch; once gates filled the 60 um channel between that
edge and u_imem1, global route overflowed there. The channel takes a soft
blockage like the channels between facing macros (``flow/macros.tcl``). A
freed clock trunk net kept an antenna violation that the diode repair did
not cure at any margin; the flow now puts a diode at each input pin of such
a net, one more a round (``flow/antennas.tcl``).

The placer's buffers are not what fills the area. Taken out, they came back
as slew and fanout buffers in the placement repair (5,339 in R50) and as
setup buffers after the trees, and the layout stayed at 45.5% in every run.
What the trees and the repair add after placement is about 1.2 points: the
gate copies (2,697 cells, about 54,000 um2) and the setup repair to the 0.65
ns margin, whose first pass sizes some 9,500 cells. The setup margin is not
the lever either: the endpoint comparison of R50 (section 5) gives 0.627 ns.

The clock cells are where the power went. Leaves and levels fell from 29.1
to about 21.8 mW. Gate copies are sized by load, but their power is the
latch that every clock edge moves, and it barely changed (7.9 to 7.8 mW).
Most of what is left in the trees is the switching of their nets, which no
size changes, and leaves cannot go below clkbuf_8 where they carry 24 flops:
380 of 436 clkbuf_8 leaves of R48 drive 45 to 60 fF, where a clkbuf_4 passes
150 ps at the typical corner.

The clock cell changes of R54 were priced by scripts/power_price.py on
R54's own measured power and activity (the change back to the cells
before the recovery, with its sign turned), and measured as the change of
their group against R35 in the power tables.

.. list-table:: Clock cells of R54, priced and measured (stm16, mW)
   :header-rows: 1
   :widths: 34 14 18 34

   * - Change
     - Cells
     - Priced
     - Measured against R35
   * - gate copies to sdlclkp_1 or _2
     - 1,845
     - -1.32
     - -0.08 (clock gates)
   * - leaves a size or two down
     - 626
     - -4.35
     - -7.20 (levels and leaves)
   * - levels a size or two down
     - 393
     - -3.44
     -

The price of the gate copies scales their internal power by the ratio of
the Liberty tables, which the measured figure does not bear out: most of
their power is the latch's at each clock edge, which the three sizes share.
The leaves and levels together were priced at 7.79 mW and measured at
7.20 mW, in a layout that also changed its tree with its placement.

5. Setup margin
===============

The endpoint comparison (``make slack-compare``) times every setup
endpoint of R54 on the placement estimate after the trees, where the one
repair runs, and on the routed layout with the sign-off's slow-corner
parasitics, in stm16 and stm4 (``slack_compare_r54.rst``; R35's dry run,
whose compared paths were changed by repairs after the tree stage, is
``slack_compare_r35.rst``).

.. list-table:: Largest optimism of the estimate (ns) among the endpoints
   under each routed slack, R54
   :header-rows: 1
   :widths: 40 20 20

   * - Endpoints
     - stm16
     - stm4
   * - routed slack under 1 ns
     - 0.231 (30 endpoints)
     - none
   * - routed slack under 2 ns
     - 0.415 (292)
     - none
   * - routed slack under 3 ns
     - 0.971 (1,437)
     - 0.753 (14)

The endpoints that the estimate reads most optimistically are
u_regs.rb_wdata and rb_addr from the host port, at 2.3 ns or more routed.
Among the endpoints near the margin the estimate is at most 0.415 ns
optimistic, so the 0.65 ns margin holds: the worst routed slack is
+0.701 ns in stm16, above the margin itself. A smaller margin is not
founded on these figures for every endpoint, and R53 showed that 0.35 ns
would change neither power nor area, because the endpoints that the repair
mends begin far below either margin. The margin stays 0.65 ns.

6. Outcome
==========

R54 is the candidate for release 1.3. Against R35 it has 70,614 placed
logic cells (72,629), of which 400 are spares; 6,516 rebuffering cells
(12,801) and 5,057 slew, load and fanout buffers (677); 2,697 gate copies,
1,845 of the core's 2,633 taken down to sdlclkp_1 or _2 (all sdlclkp_4);
and 1,331 levels and leaves: 373 of the core's 432 levels went down a
size and 159 of them a second, and 610 of its 737 leaves a size and 68 a
second. Its tables by group are ``power_r54.rst``.

.. list-table:: R35 and R54
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R35
     - R54
   * - standard cells, stm16 / stm4
     - 86.317 / 21.450 mW
     - 78.541 / 19.536 mW
   * - placed logic cells, area
     - 72,629, 938,112 um2
     - 70,614, 924,513 um2
   * - utilization after placement / routed
     - 44.3% / 45.7%
     - 44.0% / 45.5%
   * - core insertion, stm16 / stm4 / shift
     - 2.973 / 3.034 / 3.040 ns
     - 3.181 / 3.238 / 3.256 ns
   * - core / line skew
     - 0.484 / 0.381 ns
     - 0.546 / 0.347 ns
   * - shift spread
     - 0.786 ns
     - 0.898 ns
   * - route gate (estimate): core, skew, line in shift
     - 3.085, 0.434, 3.283 ns
     - 3.148, 0.402, 3.222 ns
   * - setup, stm16 / stm4 (slow)
     - +1.616 / +1.952 ns
     - +0.701 / +2.550 ns
   * - hold (fast)
     - +0.109 ns
     - +0.127 ns

Both targets of the recovery are missed and stay open in signoff/pending:
standard-cell power is 78.541 mW against at most 77.685 mW (9.0% below
R35, 0.856 mW short; R50's 78.25 mW came with 0.650 ns of core skew), and
utilization is 45.5% routed against 45%. Three different ways of repairing
once (R42, placer buffering kept; R45 and R46, placer buffers and inverter
pairs taken out; R47, R48 and R51, slew repair first, slack given back and
repair buffers taken out again) all routed at 45.5% or 45.6% and between
78.25 and 79.12 mW. What limits both is in section 4. The figures that
moved the wrong way are the setup slack, now repaired to its margin and
not past it, and the core tree's insertion and skew, whose smaller cells
take the room below the latest sink; each still meets its limit and the
recovery's 3.4 ns.
