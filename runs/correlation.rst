==========================================
Correlation of estimates and extraction
==========================================

Layouts R16 (release 1.0), R29 (release 1.1) and R35 (release 1.2) are
timed at the slow
corner for insertion, skew and setup, and at the fast corner for hold, on
four sets of parasitics: the flow's estimate on the CTS DEF
(``estimate_parasitics -placement``), an estimate on the global-route DEF
(``-global_routing``, routed again in the session), the flow's own
extraction of the final DEF, and the sign-off's SPEF. The estimates use the
wire values of ``flow/set_rc.tcl``, fitted by ``scripts/rc_fit.py`` to the
sign-off's extraction of R16. ``scripts/correlation.sh`` runs the clock and
timing reports for every case and writes the tables, which are committed
unchanged as ``correlation_r16.rst``, ``correlation_r29.rst`` and
``correlation_r35.rst``. Every
SPEF is read with the hierarchy divider that its header names, so the
clock muxes' nets carry their wire (``clock_distribution.rst``, section
4); the first version of this record read them without it.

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
equal the sign-off's, in every row of all three layouts.

3. Results
==========

The tables below give the placement estimate and the sign-off figure of
each layout, in ns, with the estimate's deviation from the sign-off
figure. The flow's extraction equals the sign-off in every row, and the
global-route column is discussed in section 4.

.. list-table:: R16
   :header-rows: 1

   * - Figure
     - stm16, estimate / sign-off
     - stm4, estimate / sign-off
     - shift, estimate / sign-off
     - Deviation
   * - core insertion
     - 4.511 / 4.803
     - 4.526 / 4.834
     - 4.529 / 4.835
     - -6.1 to -6.4%
   * - core skew
     - 0.361 / 0.722
     - 0.361 / 0.722
     - 0.361 / 0.722
     - -50%
   * - line insertion
     - 3.098 / 2.992
     - 3.102 / 2.962
     - 4.616 / 4.582
     - +0.7 to +4.7%
   * - line skew
     - 0.193 / 0.207
     - 0.193 / 0.207
     - 0.193 / 0.207
     - -6.8%
   * - reg insertion
     - 3.012 / 3.068
     - 3.012 / 3.068
     - 3.946 / 3.998
     - -1.3 to -1.8%
   * - reg skew
     - 0.068 / 0.131
     - 0.068 / 0.131
     - 0.068 / 0.131
     - -48%
   * - worst setup slack, slow
     - -0.109 / +0.875
     - +3.533 / +1.307
     - +4.204 / +4.238
     - -0.98 to +2.23 ns
   * - worst hold slack, fast
     - +0.131 / +0.120
     - +0.131 / +0.120
     - +0.040 / +0.058
     - -0.018 to +0.011 ns

.. list-table:: R29
   :header-rows: 1

   * - Figure
     - stm16, estimate / sign-off
     - stm4, estimate / sign-off
     - shift, estimate / sign-off
     - Deviation
   * - core insertion
     - 3.306 / 3.410
     - 3.362 / 3.466
     - 3.396 / 3.502
     - -3.0%
   * - core skew
     - 0.426 / 0.654
     - 0.426 / 0.654
     - 0.426 / 0.654
     - -35%
   * - line insertion
     - 2.693 / 2.503
     - 2.766 / 2.591
     - 3.549 / 3.426
     - +3.6 to +7.6%
   * - line skew
     - 0.462 / 0.392
     - 0.462 / 0.392
     - 0.462 / 0.392
     - +18%
   * - reg insertion
     - 2.123 / 2.090
     - 2.123 / 2.090
     - 2.630 / 2.588
     - +1.6%
   * - reg skew
     - 0.252 / 0.244
     - 0.252 / 0.244
     - 0.252 / 0.244
     - +3.3%
   * - worst setup slack, slow
     - +1.460 / +1.541
     - +2.470 / +1.960
     - +4.227 / +4.267
     - -0.08 to +0.51 ns
   * - worst hold slack, fast
     - +0.134 / +0.113
     - +0.134 / +0.113
     - +0.134 / +0.113
     - +0.021 ns

.. list-table:: R35
   :header-rows: 1

   * - Figure
     - stm16, estimate / sign-off
     - stm4, estimate / sign-off
     - shift, estimate / sign-off
     - Deviation
   * - core insertion
     - 3.024 / 2.973
     - 3.078 / 3.034
     - 3.085 / 3.040
     - +1.5 to +1.7%
   * - core skew
     - 0.434 / 0.484
     - 0.434 / 0.484
     - 0.434 / 0.484
     - -10%
   * - line insertion
     - 2.435 / 2.336
     - 2.473 / 2.378
     - 3.283 / 3.188
     - +3.0 to +4.2%
   * - line skew
     - 0.414 / 0.381
     - 0.414 / 0.381
     - 0.414 / 0.381
     - +8.7%
   * - reg insertion
     - 1.814 / 1.862
     - 1.814 / 1.862
     - 2.312 / 2.342
     - -1.3 to -2.6%
   * - reg skew
     - 0.253 / 0.260
     - 0.253 / 0.260
     - 0.253 / 0.260
     - -2.7%
   * - worst setup slack, slow
     - +1.501 / +1.616
     - +2.600 / +1.952
     - +4.245 / +4.270
     - -0.12 to +0.65 ns
   * - worst hold slack, fast
     - +0.141 / +0.109
     - +0.141 / +0.109
     - +0.141 / +0.109
     - +0.032 ns

4. Where the figures differ
===========================

On R35 the 3% aim is met by the core and reg insertion and the reg skew.
The core skew reads 10% low on the estimate (0.434 against 0.484 ns),
where R29's read 35% low, because no trunk path of R35 turns back and its
long stages end at four inverters, so the routed trunk adds less to the
latest sinks than R29's did. The routed latest sink is 0.05 ns earlier and
the earliest 0.10 ns earlier than the estimate's. The line insertion reads
3% to 4% high and the hold slack 32 ps optimistic. On R29 the 3% aim is met
by the reg insertion, and the core insertion lies at its edge (3.0% to
3.05% low). The core, line and reg skew, the
line insertion and the slacks miss it. The steps that differ are the
following.

* Core insertion and skew. The estimate lays a Steiner tree on the CTS
  DEF, where the router detours around the macros and keeps the trunk
  rule's double spacing. The longest trunk stage of R29, 1.48 mm to the
  foot of the east arm, meets about 0.5 pF routed, more than its estimate,
  and its slew slows the stage after it (``clock_distribution.rst``,
  section 5). The balance cells that raise early taps and levels take
  about 0.28 ns routed where the estimate gives 0.19 ns, so the latest
  sinks come later and the spread grows at both ends: the routed tree's
  earliest sink is 0.12 ns earlier and its latest 0.10 ns later than the
  estimate's. R16's trunk ended in builder trees of six to seven levels,
  and its estimate lay 6% low.
* Line insertion. The line tree reads 4% to 8% high on the estimate. Its
  stages have not been set side by side on both sets of parasitics, so
  the step that differs is not yet named.
* Setup. The CTS DEF precedes the repairs of the global-route and routing
  stages. On R16 they recovered 0.98 ns in stm16; on R29 the estimate lies
  0.08 ns below the sign-off in stm16 and 0.51 ns above it in stm4, whose
  worst path changes between the stages.
* Hold. The routed repair and the extracted wires take 21 ps off the
  estimate's fast-corner hold slack on R29, and 11 ps on R16 in stm16.
* Global-route column. The report session routes the global-route DEF
  again with the flow's layer adjustments, since guides read from a file
  give no estimate, and lets the overflow stand. Its routes are not the
  flow's: they read the core tree at 4.0 to 4.4 ns on R29 (7.3 ns on R16)
  and setup in stm16 at -18.6 ns on R29, and the line tree in stm4 at
  6.3 ns. The column is kept in the generated tables, and no decision
  rests on it. The flow's own estimates
  at its global-route stage are in its logs and are not in this record.

5. Not measured
===============

The stages of the line tree were not compared between the estimate and the
sign-off, and the flow's own global-route figures were not collected into
the tables. The figures of both layouts come from one run each of
``scripts/correlation.sh``, R16's on its rebuilt layout (final DEF sha256
996d5c621ee1b0bb), R29's through ``make correlation``, and R35's on a
build equal to the release's (final DEF sha256 50f97794fbbc8dd9) with the
SPEF of release 1.2's record run.
