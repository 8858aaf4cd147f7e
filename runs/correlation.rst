==========================================
Correlation of estimates and extraction
==========================================

Layout R16 (release 1.0) is timed at the slow corner for insertion, skew
and setup, and at the fast corner for hold, on four sets of parasitics:
the flow's estimate on the CTS DEF (``estimate_parasitics -placement``),
its estimate on the global-route DEF (``-global_routing``, routed again in
the session), its own extraction of the final DEF, and the sign-off's
SPEF. The estimates use the wire values of ``flow/set_rc.tcl``, fitted by
``scripts/rc_fit.py`` to the sign-off's extraction of R16.
``scripts/correlation.sh`` runs the clock and timing reports for every
case and writes the table, so the same table can be made for a later
layout.

1. Wire values
==============

The fit takes every signal net of 10 um or more (44,746 nets) and regresses
its total capacitance and its summed wire resistance, less the vias, on its
routed length per layer. The table gives the slow corner (maximum rules).

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Capacitance (fF/um)
     - Resistance (ohm/um)
     - Platform capacitance (fF/um)
   * - met1
     - 1,247,997
     - 0.2040
     - 1.705
     - 0.1724
   * - met2
     - 1,507,184
     - 0.1765
     - 1.703
     - 0.1362
   * - met3
     - 1,160,905
     - 0.2124
     - 0.239
     - 0.2150
   * - met4
     - 716,568
     - 0.2095
     - 0.234
     - 0.1481

Per net, capacitance scatters by 12.4% rms (5th and 95th percentiles -16.5%
and +21.8%), and the sum over all nets comes to 0.986 of the measured one.
Resistance scatters by 1.9% rms. The platform's values give 0.83 of the
sign-off's wire capacitance at the slow corner, 0.92 at the typical and
1.04 at the fast one. The five trunk nets at double width and spacing fit
0.217 fF/um and 0.245 ohm/um on met3 and 0.190 fF/um and 0.237 ohm/um on
met4, within 1% rms. The extraction gives them no less resistance than a
wire of single width, so ``set_wire_rc -clock`` takes these trunk values
(met3 across, met4 up). li1 and met5 carry no routed wire and keep the
platform's values.

2. Extraction
=============

The flow's extraction of the final DEF with the kit's rules and the
sign-off's via resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4
0.38 ohm) reproduces the sign-off's SPEF of both corners line for line,
apart from the hierarchy divider in the header. Its figures therefore
equal the sign-off's.

3. Results, stm16
=================

The table gives the figures of stm16 in ns, with the deviation of each
estimate from the sign-off figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement estimate, CTS DEF
     - Flow extraction, final DEF
     - Sign-off SPEF
     - Placement deviation
   * - Insertion, core
     - 4.511
     - 4.760
     - 4.760
     - -5.2%
   * - Skew, core
     - 0.361
     - 0.722
     - 0.722
     - -50%
   * - Insertion, line
     - 3.098
     - 2.592
     - 2.592
     - +19.5%
   * - Skew, line
     - 0.193
     - 0.207
     - 0.207
     - -6.8%
   * - Insertion, reg
     - 3.012
     - 2.915
     - 2.915
     - +3.3%
   * - Skew, reg
     - 0.068
     - 0.132
     - 0.132
     - -48%
   * - Worst setup slack, slow
     - -0.109
     - 0.88
     - 0.875
     - -0.98 ns
   * - Worst hold slack, fast
     - 0.131
     - 0.131
     - 0.131 (extraction)
     - 0

The estimate misses the 3% aim on every clock figure but reg insertion.
Most of the gap lies not in the wire values but in the netlist and the
wires: the CTS DEF precedes the repairs of the global-route and routing
steps, which resize and add cells on the clock and data paths, and a
placement estimate lays a Steiner tree where the router takes detours
and the trunk rule. The line tree's insertion is estimated 0.51 ns high
and the core tree's 0.25 ns low with the same wire values, so the
difference comes from the trees' cells and routes, not from a scale
factor on capacitance. Setup at -0.109 ns on the CTS DEF is what the later
repairs recovered to +0.875 ns.

4. Not measured
===============

The global-route estimate and the modes stm4 and shift were still running
when this record was written; ``scripts/correlation.sh`` completes the
table (section 3 for all modes and the global-route column) from the same
inputs. The sign-off's SPEF and the flow's extraction both leave 714 pins
unannotated (instances whose names hold the hierarchy divider, such as
``u_core_ck/u_gate_b``), so the clock muxes' internal nets are timed
without wire on both sides alike.
