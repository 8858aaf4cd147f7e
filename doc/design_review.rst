==========================
adm_slice design review
==========================

1. Scope
========

Before design work the architecture and its locked limits were reviewed
against the requirements by reviewers who had no part in them. They worked
concrete cases through the architecture, recomputed its budgets and reported
only faults that they could show with a failing case. The findings R-1 to
R-13 below came from that review and were fixed in the architecture before
the RTL was written. A second reading of the same material gave six more
cases, S-1 to S-6, which are settled in this specification and the RTL.

The last column names the testbench run, project test, sign-off check or
flow check that shows each case, with its result on the release run of
release 1.2 (the whole sign-off of layout R35 from a clean checkout, with
the project's own checks after it) unless the row names another run.
Release 1.5's layout R57 passed the same checks in its release runs
(runs/release.rst, section 1), with the rate change at 4.419 frames. Clock
figures are at the slow corner with 5% derate, on the sign-off's
parasitics.

2. Findings
===========

The findings and their fixes are given below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by, result
   * - R-1
     - scan_clk at the west end of the north edge put shift-mode insertion at
       about 3.9 ns, and a budget with one level below each tap came to 3.8
       to 4.5 ns in every mode, over the 3.5 ns cap.
     - high
     - scan_clk sits with sys78_clk and bp19_clk at about x = 1,500 um. The
       budget is redone with every level (3.28 ns, 3.44 ns derated), every
       clocked sink lies within 2.6 mm of the pins, and the clock gates are
       the leaf level.
     - Clock report in every mode, on the sign-off's parasitics. Pass on
       R35: core 2.973, 3.034 and 3.040 ns with 0.484 ns of skew, line 2.336
       to 3.188 ns, reg 1.862 to 2.342 ns. R29 had missed it by 2 ps in
       shift with 0.654 ns of skew, and R16 with 4.80 ns and 0.72 ns,
       because the budget left out the stages below the taps.
   * - R-2
     - bp19_clk stops while selected. The core stops, a host read of a core
       address never gets reg_ack, and the arm cannot be switched away
       without a bp19 edge.
     - high
     - Each source clock is watched in reg_clk and flagged absent after 16
       cycles, which clears its arm. A core access unanswered by the edge
       255 reg_clk cycles after the one that samples it ends there with
       reg_ack and an error bit.
     - clocks run. Pass.
   * - R-3
     - reg_rst_n alone returns the rate bit to its reset value and switches
       the shelf's clocks, and traffic is lost.
     - high
     - The rate bit and the mux arms are cleared only while all three reset
       pins are low together.
     - resets run (rate and traffic through a reg reset). Pass.
   * - R-4
     - A switch from bp19_clk to sys78_clk with latch-gated arms can give an
       output low phase under the 6.43 ns shorter input phase, because the
       latch passes the old arm's last high phase after its flop fell.
     - medium
     - Each arm's enable flop is clocked on the falling edge of its own clock
       and is the flop that the other arm synchronizes.
     - Select-change test. Pass on the RTL, 1,006 switches a mux, shortest
       output phase equal to the shorter input phase; a broken mux is
       caught. On R35's final netlist both muxes pass, ratio 1.000.
   * - R-5
     - A core reset just after the acknowledge rose gives reg_ack with read
       data already cleared, and a reg reset under the core's request can
       make the core access an address the host never gave.
     - medium
     - The held address, data and write flag have no reset, and each side
       takes the other's reset only through a synchronizer. Every case ends
       in a completed access or an error completion.
     - resets run (each reset at every cycle of one host access). Pass.
   * - R-6
     - A core of 5.81 mm2 counted macros and cells only. Taps and buffers put
       the first placement at 46 to 48%, over 45%.
     - medium
     - The L-shaped core is sized with taps and buffers in the sum, and the
       sum was taken again from a placed trial of the full RTL, which gave
       6.91 mm2.
     - Floorplan check, utilization item. Pass, 44.3% after placement on
       R35.
   * - R-7
     - A slice at 2.9% drop from its own feeds passes its check, while any
       drop in the die's grid puts the cells over the 3% of the requirement.
     - medium
     - The slice's limit is 2% from its outer-edge strap ends, and the
       integration notes leave 1% to the die.
     - Sign-off IR check with the feed points at the strap ends. Pass,
       0.58% VDD, 0.57% VSS.
   * - R-8
     - In shift mode scan_clk reaches the drop, line and host port registers
       through three trees about 1.9 ns apart, so the port registers are not
       held near their mean arrival.
     - medium
     - The three trees are balanced to within 1.0 ns by delay cells in the
       scan arms of the shorter ones.
     - Clock report in shift mode. Pass, mean arrivals 4.33 ns core,
       4.03 ns line and 3.75 ns reg, a spread of 0.59 ns, with one delay
       cell in each of the line and reg roots' scan arms.
   * - R-9
     - An STS-1 at pointer 522 with a negative justification carries G1 in
       H3, in the cycle in which the TOH word owns the capture port, so G1
       is lost. Two lanes can also deliver POH bytes of different rows in
       one cycle.
     - medium
     - The POH area is indexed by transport row and slot with byte masks. A
       POH byte in H3 stays in its TOH word with a flag (see S-5).
     - overhead run (pointer 522, negative justification, captured G1).
       Pass.
   * - R-10
     - A read-side A1 drop steps the Gray read pointer by two, from 00011 to
       00110, and the write side can capture a value never held.
     - medium
     - The write side drops an A1 word when the FIFO runs full and the read
       side repeats one when it runs empty, so each pointer steps by one.
     - workload run at +20 and -20 ppm, overhead run at +200 and -200 ppm,
       and the RTL assertion that each Gray pointer changes by at most one
       bit. Pass.
   * - R-11
     - The elastic store's two ports are on opposite corners, so in any
       orientation one port faces away from its registers, and about 20
       write nets a store squeeze through the channel mouths.
     - medium
     - The stores are placed R0 with the read port facing east. The write
       port is reached from a 150 um west strip and 100 um channels, with
       one more pipeline stage.
     - Floorplan check (macro orientation) and routing. Pass, routed with 0
       router violations.
   * - R-12
     - lbu followed by beq on the loaded register. Byte select and register
       write fall in a third cycle, and a bypass would put the SRAM flop,
       byte select, compare and next PC into execute.
     - medium
     - Four stages (fetch, execute, memory, write-back), a one-cycle stall on
       load use and no load bypass into execute.
     - mcu run (load-use pairs). Pass. Sign-off setup slack positive in
       every mode, +0.875 ns stm16, +1.307 ns stm4, +4.238 ns shift.
   * - R-13
     - The locked cell limit of 74,000 lets a synthesized netlist of up to
       111,000 cells pass, three times the estimate.
     - high
     - Not changed. The limit bounds the synthesized netlist, whose count
       moves by half with synthesis settings alone. Every unit's flops were
       traced to the state that the specification gives, state without a
       specified function was removed, and the planned size was corrected
       to the measured figures (specification, section 12.4).
     - Sign-off size check. Pass, 53,208 synthesized cells against the limit of 111,000. The placed count, 70,695 logic
       cells, is the corrected planned size; INTERPRETERS moves it by under
       1%.

3. Second review
================

The six cases of the second review and their state are given below. All six
are fixed in the RTL, and each is shown by a passing run.

.. list-table:: Second review cases
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or state
     - Covered by, result
   * - S-1
     - bp19_clk stops high while selected. A latch-gated arm stays open with
       its enable cleared, and after a switch to sys78_clk the mux output is
       stuck high.
     - high
     - Fixed. Each arm is an AND of its clock and its falling-edge enable
       flop, without a latch, so clearing the flop forces the arm low; in
       R35 the AND is a nand2 arm gate and a nand3 merge.
     - clocks run, each clock stopped high and low while selected, on the
       RTL and on both netlists. Pass. Select-change test with the same
       stops. Pass on the RTL.
   * - S-2
     - reg_rst_n clears the core's request synchronizer asynchronously in a
       running core, and arbiter flops can disagree. The same holds for the
       acknowledge in u_host and the FIFO read pointer.
     - high
     - Fixed. A foreign reset enters a running domain only as a stretched
       level, synchronized there on both edges and used as a synchronous
       clear.
     - resets run (each reset at every cycle of one host access). Pass.
       Crossing check on the routed trial. Pass.
   * - S-3
     - The core leaves reset just before the timeout and performs a write
       reported as dropped. Its late acknowledge then completes the next
       read with stale data.
     - high
     - Fixed. After a timeout the request and address stay held with a cancel
       bit that blocks the write, and the next core access waits until the
       late acknowledge has risen and fallen. A write racing the timeout is
       specified as indeterminate.
     - resets run (the core clock restarted around the timeout, a write to a
       core in reset). Pass.
   * - S-4
     - With the framer waiting for its second match, a switch just after an
       A1/A2 word and pointer 782 put J1 at about 5.3 frames, over the limit
       of five.
     - medium
     - Fixed. Pointer acquisition starts at the first A1/A2 match, and a
       path outside NORM writes its store on a pending candidate's
       alignment, so the J1 is ready at acquisition.
     - rate run, switch at 0, 0.45 and 0.8 of the frame with pointers 0 and
       782. Pass, 4.39 frames.
   * - S-5
     - With pointer 0, a POH byte carried in H3 and the next POH byte of the
       same row fall into one byte lane of one word, and one is lost.
     - medium
     - Fixed. The POH area is indexed by transport row and timeslot. A POH
       byte in H3 stays in its TOH word, and a flag word records it for each
       path.
     - overhead run (POH in H3 at pointers 522 and 0). Pass.
   * - S-6
     - A map switch moves a drop timeslot from a source at pointer 0 to one
       at pointer 682 without NDF, and the receiver reads it as a positive
       justification.
     - medium
     - Fixed. The next H1 of each drop timeslot whose source changed carries
       NDF.
     - tsi run (STM-4) and workload run (STM-16), each with a map switch in
       which some drop timeslots keep their source, some change to a source
       with the same pointer offset and some go unequipped; NDF checked on
       each by an independent pointer interpreter on the drop bus. Pass. The
       mutant that removes the changed qualifier is caught by the workload
       run.

4. Review of the routed layouts
===============================

R-14 and R-19 come from reading the routed layouts of release 1.0. The clock
section of the specification was then rewritten, and R-15 to R-18 come from
a further reading of that section against the budgets. Their figures are
from layout R35 on the sign-off's parasitics, read with the SPEF's own
hierarchy divider (runs/clock_stages.rst, section 6).

.. list-table:: Findings on the routed layouts
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by, result
   * - R-14
     - R16's core tree reaches 4.80 ns with 0.72 ns of skew. Its trunk
       ended at three taps of up to 6,000 sinks with six to seven builder
       levels below, the flow's wires carried less capacitance than the
       sign-off extracts, and the reach keep-outs took 22% of the L.
     - high
     - Fixed. Estimates, repairs and reports use wire values fitted to the
       sign-off's extraction, the clock script builds a branching clkinv
       trunk to 64 taps with one level below each, the core clocks sit at
       x = 2,190 um and the keep-outs are gone.
     - correlation table (runs/correlation.rst), stage table
       (runs/clock_stages.rst) and clock report in every mode. Pass on R35,
       with the branch points of R-20: core 2.973, 3.034 and 3.040 ns with
       0.484 ns of skew, and the route gate at the tree stage met at 3.024
       to 3.085 ns with 0.434 ns. R29 had missed both.
   * - R-15
     - A 1 mm clkinv_16 stage meets 0.35 to 0.42 pF on the sign-off's
       parasitics, so the trunk priced at 0.3 ns/mm came to 3.6 to 3.95 ns.
     - high
     - Fixed. The trunk is priced at 0.45 ns/mm, and the mux merges its arms
       in nand2 and nand3 cells.
     - stage table, stm16. On R35 the mux takes 0.530 ns from the pin
       (R16: 0.680 ns, R29: 0.569 ns) and the trunk with the tap and a
       delay cell 1.497 ns (R29: 1.951 ns); the total, 2.973 ns, meets
       3.5 ns, and 3.040 ns in shift. The budget is now priced stage by
       stage (R-24).
   * - R-16
     - The first amended budget had no tap row and priced two levels below
       a tap at 0.35 ns each, where R16 measured 0.4 to 0.55 ns a stage.
     - high
     - Fixed. The tap is the trunk's last stage, one clkbuf_16 level lies
       below it, and the leaf is priced at 0.50 ns.
     - stage table, stm16 on R35. Level 0.472 ns within its derated
       budget of 0.495 ns; the leaf, a clock gate copy, takes 0.474 ns
       against 0.384 ns priced for a clkbuf_16 leaf.
   * - R-17
     - A clkbuf_8 leaf with 24 flops gives about 180 ps of clock-pin slew at
       the typical corner against 150 ps.
     - medium
     - Fixed. A leaf buffer is sized by its load and is a clkbuf_16 above
       40 fF, and a clock gate copy drives at most 8 flops.
     - sign-off clocks, clock-pin slew at the typical corner. Pass on R35:
       126 ps worst, no pin over 150 ps.
   * - R-18
     - A faster core tree moves the shift balance, and line input hold at
       the fast corner, +0.058 ns on R16, could go negative, since the
       implementation constraints did not time the shift-mode ports.
     - high
     - Fixed. The implementation constraints time the shift relations of
       the line inputs, the host port and the drop bus once the trees are
       built, and the scan arms balance the trees.
     - sign-off slack (hold in shift at the fast corner) and the clock
       report's shift spread. Pass on R35: spread 0.786 ns, worst hold
       slack +0.109 ns.
   * - R-19
     - On R16 the first cell of 123 data ports stands 60 to 752 um from its
       pin, 14 line inputs meet a hold delay cell first, and 23 drop pins
       face a capture SRAM.
     - medium
     - Fixed. A held buf_4 stands within 50 um of every data pin, and the
       drop pins sit north of the capture SRAMs.
     - port table (runs/port_table.rst) and the sign-off's port check.
       Pass: every data port meets one buf_4 10.5 to 12.4 um from its pin.

R-20 to R-24 come from a reading of the routed layout R29 and its stage
table against the clock section of the specification. Their figures are from
layout R35, release 1.2, on the sign-off's slow-corner parasitics
(runs/clock_distribution.rst, section 6, and runs/clock_stages.rst,
section 6).

.. list-table:: Findings on the clock tree of R29
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by, result
   * - R-20
     - On R29 the trunk stage to the foot of the east arm drives 499 fF, of
       which at least 330 fF is its 1.48 mm wire, so no split at its source
       brings a driver under 250 fF, and repeating it adds two stages. A
       blanket slew cap would make the latest path longer.
     - high
     - Fixed without a slew cap. Each change to a stage was priced on the
       kit's slow Liberty and the fitted wire values and kept only where it
       lowered the latest arrival routed: branch points on the way to each
       part's sinks, a 2, 8 and 4 split, and inverters behind a long stage
       sized at an effort of 4. A clkinv_8 floor behind a long stage was
       priced, measured later and not kept.
     - stage table of R35 beside R29's, and the run table R30 to R36. Pass:
       core 2.973, 3.034 and 3.040 ns (R29: 3.410, 3.466 and 3.502 ns).
   * - R-21
     - With one inverter added at the merge the path from pin to tap holds
       seven inversions, every flop would clock on the falling edge, and a
       count of trunk fanout would not see it.
     - high
     - Fixed. Polarity is restored by inverters in pairs on each path, and
       the clock report counts the inversions from each clock pin to every
       register, SRAM and clock gate clock input in every mode, on the
       library's arc senses.
     - clock report, polarity item: pass in every mode, 19,287 sinks, none
       odd; seen to fail on a tree with one trunk inverter removed (943 odd
       sinks, make clock-report-polarity-negative); gate-level runs on the
       final netlist.
   * - R-22
     - The reg scan arm's two clkbuf_2 cells set the shift balance, so
       matching every mux's arms within 30 ps would put the reg mean 1.23 ns
       before the line's.
     - high
     - Fixed. Only the core mux's arms are matched, from pin to merge. The
       line and reg scan arms stay the balance elements.
     - clock report's shift spread and the sign-off's hold in shift at the
       fast corner. Spread 0.786 ns, worst hold +0.109 ns. The core arms
       lie 67 ps apart, 37 ps over the 30 ps aimed at: pin and gate match
       within 17 ps, and the merge's inputs differ by 52 ps.
   * - R-23
     - A clkbuf_2 ahead of a clkinv_16 tap hands on about 0.33 ns of slew,
       and on R28 one such level became the latest sink. Without balance the
       early branches only get faster.
     - medium
     - Fixed. Delay cells stand ahead of taps and of clkbuf_16 levels. A
       run with none ahead of clkinv_16 taps (R31) had 52 ps more skew, and
       on R29 the cells took 0.336 ns routed against 0.340 ns estimated
       ahead of a tap, and 0.265 against 0.264 ns ahead of a level, so they
       are priced correctly and every tap keeps them.
     - clock report and the correlation record's skew row. Pass: core skew
       0.484 ns routed, 0.434 ns estimated at the tree stage (R29: 0.654
       and 0.426 ns).
   * - R-24
     - The trunk row of the budget priced 0.3 pF and 0.45 ns per mm, where
       the fitted clock wire is 0.22 fF and 0.24 ohm per um, and its four
       rows match no built structure.
     - medium
     - Fixed. The budget is priced by scripts/clock_budget.py, one row for
       each stage of the built core tree on the kit's slow Liberty and the
       fitted wire, 2.855 ns (2.997 ns derated).
     - stage table (specification, section 13.2). Trunk with tap and delay
       cell 1.497 ns against 1.578 ns derated, level and total within
       budget; mux and leaf over their rows, as listed there.

R-25 to R-29 come from a review of the plan for the power and area
recovery of release 1.3 (architecture, section 11). Their results are from
layout R54, on the sign-off's parasitics of its whole run, beside release
1.2's R35 (run record of the recovery, and runs/power_r54.rst).

.. list-table:: Findings on the power and area recovery
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by, result
   * - R-25
     - R35 passes the route gate by 17 ps on the line tree in shift and by
       66 ps of core skew. A line gate copy or level taken a size down adds
       36 to 87 ps, and the estimate would then stop the flow before
       routing, though routed it still passes 3.4 ns.
     - high
     - Fixed. The route gate stays beside the routed limits, the line tree
       and its gate copies stay as built, and core changes keep their room
       on the estimate.
     - floorplan check at the tree stage of R54: core 3.071 / 3.126 /
       3.148 ns, core skew 0.402 ns, line 2.383 / 2.420 / 3.222 ns, shift
       balance 0.842 ns, all within the gate. Clock report routed: core
       3.181 / 3.238 / 3.256 ns, skew 0.546 ns; line 2.274 / 2.299 /
       3.246 ns, skew 0.347 ns.
   * - R-26
     - A level taken down to clkbuf_4 at 176 fF reaches 0.81 ns of slew
       and adds 0.575 ns, and a sink 0.1 ns under the latest then reaches
       3.51 ns in shift.
     - high
     - Fixed. Each gate copy, leaf and level goes one size down at a time
       and stays smaller only where every clock pin below it stays 30 ps
       under the tree's latest sink in the worst mode, pins within 0.2 ns
       (0.225 ns behind leaves) and tree nets within 0.6 ns at the slow
       corner, and the tree's mean rises by at most 0.1 ns.
     - clock report of R54: core insertion 3.256 ns in shift, below its
       3.4 ns target; shift means 3.009, 3.100 and 2.202 ns, a spread of
       0.898 ns; the sign-off's clocks check for the clock-pin slew.
   * - R-27
     - Every copy taken down to sdlclkp_1 puts the latest core sink's copy
       (34 fF) at 0.66 ns of skew; merging copies passes 47 fF.
     - medium
     - Fixed. Copies are sized by load (sdlclkp_1 up to 12 fF, sdlclkp_2
       up to 21 fF) and only where their sinks have room, so the latest
       paths keep theirs; none is merged. Measured: the gates' power is
       the latch that each clock edge moves, and barely changes with size.
     - power table by group: gate copies and gates 7.86 mW on R35,
       7.774 mW on R54; R54's copies are 1,845 taken down of 2,633 in
       the core tree.
   * - R-28
     - A removal test on setup alone takes out every hold buffer and the
       delay cells behind the line-input port buffers.
     - medium
     - Fixed. Hold buffers and the port buffers' delay cells are held
       against every repair and never taken out. The placer's buffers are
       taken out after placement, and the slew, load and fanout repair and
       the one setup repair then put back what the limits and the 0.65 ns
       margin need; hold is repaired at the fast corner with 0.15 ns.
     - sign-off of R54: hold +0.127 ns worst at the fast corner (shift; +0.135 ns in stm16 and stm4), electrical check passes.
   * - R-29
     - The correlation record compares each mode's worst slack only, and
       R35's worst slacks include repairs made after the tree stage.
     - medium
     - Open on the margin. The endpoint comparison of a layout repaired
       once (R50) finds the estimate at most 0.153 ns optimistic at the
       endpoints under 1 ns routed and 0.198 ns under 2 ns, but 1.02 ns on
       u_regs.rb_wdata from the host port, whose routed slack is 2.3 ns.
       The margin stays 0.65 ns: a margin of 0.35 ns (R53) changed
       neither power nor area, because the endpoints that the repair
       mends begin far below either margin.
     - runs/slack_compare_r54.rst: among the endpoints under 2 ns routed the estimate is at most 0.415 ns optimistic in stm16 and never in stm4; worst routed setup +0.701 ns (stm16) and +2.550 ns (stm4).

5. Results
==========

The results of the release run behind the last column are summarized below.

.. list-table:: Results
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - testbench runs
     - All ten pass, in 37.4 s of simulation. words_per_cycle 1.000000,
       stm4_words_per_cycle 1.000000, rate_change_frames 4.39.
   * - gate-level runs
     - All ten runs pass on the synthesized and on the final netlist, from
       three random starts and from all ones.
   * - four-state test
     - Pass.
   * - mutants
     - 96.7% (29 of 30) / 100% (20 of 20)
   * - coverage
     - 97.5% / 95.9%
   * - layout
     - 0 router violations, 0 antenna faults, DRC and LVS pass, 44.3%
       utilization after placement. The floorplan check passes, its route
       gate at the clock tree stage included, and no antenna repeater or
       load gate stands on a clock net.
   * - timing
     - Setup +1.616 ns (stm16), +1.952 ns (stm4) and +4.270 ns (shift) at
       the slow corner, hold +0.109 ns at worst, every clock-pin slew under
       150 ps at the typical corner (126 ps). The own clock report passes
       every item: core 2.973 to 3.040 ns with 0.484 ns of skew, line 2.336
       to 3.188 ns with 0.381 ns, reg 1.862 to 2.342 ns, shift spread
       0.786 ns, polarity even on every path.
   * - verdict
     - Record run: SIGNOFF PASS (30 checks passed; frozen, levels, faults
       and record not applicable). Release run: SIGNOFF PASS adm_slice
       (31 passed; not applicable: frozen, levels, faults).
