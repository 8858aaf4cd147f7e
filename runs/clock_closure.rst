=================================================
Run record: clock-pin slew, insertion and skew
=================================================

1. Report
=========

The whole sign-off of R14 failed the clock group on the clock-pin slew at
the typical corner::

    slew/stm16/tt_025C_1v80: 332.21 ps (at most 150),
        u_ptr[2].u_interp.g_lane[0].u_lane.g_slot[10].u_bank.count[14]$_DFF_PN0_/CLK;
        800 of 16513 pins over

The own clock report had passed R14 with 2.91 ns of core insertion and
0.494 ns of core skew. Read again on the sign-off's slow-corner parasitics,
R14 measured 4.67 ns and 0.656 ns, so both targets were missed there too.

2. Diagnosis
============

All 800 pins sat behind two kinds of clock gate in the interpreters' slot
banks, with no tree below them: the 48 justification counter gates (16
flops each, spread over 180 to 260 um of half-perimeter, because the counters
sit beside the register read mux) and the H1 gates (8 flops, up to 200 um).
Gates with more than 24 flops had a tree of their own and passed.

The largest gate cell, sdlclkp_4, reaches 150 ps of output slew at the
typical corner with about 48 fF, while 24 flop clock pins alone load it with
59 fF. A gate can therefore be a leaf only for a few close flops: in the
first trial every gate with 11 flops or fewer passed, and 53 of the 65 with
12 to 24 flops missed.

The insertion figures differ because the platform's extraction rules, which
the flow and the old report used, give about half the wire capacitance of
the kit's rules, which the sign-off uses. The core mux stands at the north
edge, and on the sign-off's parasitics the port, the mux and the trunk to the
three region taps take 1.8 ns before the tree builder's first stage. Below a
tap the builder needs six to seven stages of 0.4 to 0.55 ns each for up to
6,000 sinks.

3. Fixes and attempts
=====================

Each run below changed the clock structure for a stated reason and was
judged on the sign-off's parasitics or on the placement estimate, which gave
4.64 ns for R14 against 4.67 ns extracted.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Reason
   * - R15, first tree
     - a tree behind every gate with more than 24 flops or a spread over
       100 um
     - the counter gates' slew
   * - R15, gate copies
     - gates split into copies of at most 24 flops within 100 um, each a
       leaf; no trees behind gates
     - a tree behind a gate adds two stages to the deepest sinks
   * - R15, builder settings
     - the builder may no longer delay the core tree for hold (it had held
       it back by 1.07 ns) nor lay single-fanout repeaters (internal slew aim
       0.6 ns, repeaters up to 1.2 mm apart); register pins keep 0.2 ns at the
       slow corner
     - insertion
   * - R15, small leaves
     - gate copies of at most 8 flops within 80 um
     - gates of 12 to 24 flops still missed 150 ps
   * - R15, south trunk
     - a trunk stage for each 1.6 mm of each branch, two on the 2.2 mm south
       branch
     - one stage left 1.09 ns of slew at the far end, against 1.0 ns
   * - R17
     - every clock gate held at its size after the tree
     - repair had taken 559 gates of R16 down to sdlclkp_1
   * - R18
     - the tree builder's skew bound from 0.2 to 0.1 ns
     - core skew

4. Results
==========

The table gives the slow-corner figures of the stm16 core tree from
``scripts/clock_report.tcl`` and the clock-pin slew from the sign-off's clock
group. E marks a figure on the placement estimate after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Core insertion (ns)
     - Core skew (ns)
     - Clock pins over 150 ps, typical corner
   * - R14
     - 4.67
     - 0.656
     - 801 of 16,531, worst 332 ps
   * - R15, first tree
     - 5.11 E
     - not measured
     - not run
   * - R15, gate copies
     - 5.20 E
     - 0.50 E
     - not run
   * - R15, builder settings
     - 5.06 E
     - 0.42 E
     - 822, worst 280 ps
   * - R15, small leaves
     - 5.01 E
     - 0.48 E
     - none
   * - R16
     - 4.76 (4.58 E)
     - 0.722 (0.37 E)
     - none, worst 138 ps
   * - R17
     - 4.74
     - 0.720
     - not run
   * - R18
     - 5.52
     - 0.774
     - not run

On R16 the worst clock-pin slew is 237 ps at the slow corner (2,515 pins
over 150 ps there), 138 ps at the typical corner and 98 ps at the fast
corner, in every mode. The line tree meets both of its targets in the
functional modes (2.59 ns, 0.207 ns) and the reg tree reaches 2.92 ns.
In shift mode the three trees' mean arrivals are 4.33, 4.03 and 3.75 ns, a
spread of 0.59 ns against 1.0 ns.

5. Open
=======

The slew class is closed. The core tree's insertion and skew are not: R16
gives 4.76 ns against 3.5 ns and 0.722 ns against 0.6 ns, and they stand in
signoff/pending. Holding the gates at their size (R17) changed neither. The
tighter skew bound of the tree builder (R18) delayed the corner tree by
0.8 ns and widened the skew. These are the three attempts at the two
targets after the slew fix, and R16 is the best of them that meets the
slew limit. The
specification's planning budget counted a trunk, one tap and one leaf; it
left out the four to five distribution stages that 15,000 sinks need below
the taps, which is about 2 ns at the slow corner. Reaching 3.5 ns would take
a root at the centre of the L with a tree of fanout four to six from there,
which was not built.
