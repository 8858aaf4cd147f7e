==========================
Run record: hold in shift
==========================

1. Report
=========

The whole sign-off of R14 passed hold everywhere, but with +0.011 ns in
shift mode at the fast corner on one path::

    Startpoint: reg_wdata[25] (input port clocked by scan_clk)
    Endpoint: u_host.host_wdata[25]$_DFFE_PP_ (clocked by scan_clk)
    input external delay 1.4216 (the mean scan_clk arrival)
    capture clock 1.7074, through two clkdlybuf4s50_1 on the reg root
    slack 0.0111 (MET)

2. Diagnosis
============

In shift mode the port budgets count from the mean scan_clk arrival, which
lies on the core tree. The reg root's scan arm carried two delay cells,
chosen when the routed trees were shorter, so the reg tree arrived 0.64 ns
after the core tree in shift (mean arrivals 2.648 ns core, 3.284 ns reg in
R14), and a host-port input with a minimum delay of 0 had almost no hold
left.

3. Fix
======

The reg root's scan arm carries one delay cell (SCAN_DELAY_CELLS = 1 on
u_reg_ck), which balances the trees instead of adding a delay chain on the
path. No hold buffer was added for it.

4. Result
=========

The table gives the worst hold slack of each mode at the fast corner, from
the slack check of the sign-off runs of R14 and R16.

=====  ================  ================
Mode   R14               R16
=====  ================  ================
stm16  +0.130 ns         +0.120 ns
stm4   +0.130 ns         +0.120 ns
shift  +0.011 ns         +0.058 ns
=====  ================  ================

The host-port input path is no longer among the worst. The worst shift path
of R16 is line_data[29] to u_framer.word0[29] on the line tree, +0.058 ns.
Every hold slack of R16 is positive in every mode at every corner; the
smallest at the slow and typical corners are +0.361 and +0.127 ns (shift).
In shift the trees' mean arrivals on the sign-off's parasitics are 4.33 ns
(core), 4.03 ns (line) and 3.75 ns (reg), a spread of 0.59 ns.
