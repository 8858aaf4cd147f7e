============================
adm_slice integration notes
============================

1. Design
=========

adm_slice, the receive-direction slice of an STM-16/STM-4 add-drop
multiplexer (adm_slice specification, section 1), is delivered as a flat hard
macro in sky130hd with its nine SRAM macros inside. The framer's die carries
two slices, one for the working line and one for the protection line. Each
takes its line from a SerDes of its own, which sits in the notch of the
slice's L-shaped outline, and drives its drop bus toward the switch fabric.

Figures marked R57 were measured on layout R57. Release 1.4 was layout
R56, release 1.3 layout R54, release 1.2 layout R35, release 1.1 layout R29
and release 1.0 layout R16. R57 is the RTL of R56 with two more design
faults mended, in the host link and in the interchanger's STS-48c join (run
record of the design faults, section 4). It was synthesized, placed and
routed again with the flow, constraints and settings of R56, so its
placement, clock trees and routing are new. Like R54 it has two pointer
interpreters, repairs timing once after the clock trees, carries groups of
spare cells (adm_slice specification, section 12.5) and sizes its clock
gate copies, levels and leaves to their loads, and like R56 its reg tree's
scan arm takes a delay cell of its own (section 4.3). It keeps the outline,
macro places, pins and power grid of R54, and its pin order file is the
same but for the layout's checksum. Between R16 and R29 the core clock pins
and reg_clk moved east along the north edge, the drop bus moved north on
the east edge, every data port got a held buffer beside its pin and the
clock trees were rebuilt. A figure that was not measured again on R57 is
marked with the layout it was measured on.

On the parasitics of the sign-off's slack run on R57, every clock tree meets
its insertion and skew limits in every mode (section 4.3). The sign-off
verdicts of each release are in the README.

1.1 Outline and layers
----------------------

Coordinates in this document are in um from the southwest corner of the
bounding box, in the drawn orientation (R0). The macro's physical data are
given below.

=====================  =======================================================
Item                   Value
=====================  =======================================================
outline                L, a 3,250 x 2,630 um box with a 1,292 x 1,175 um notch
                       at the southwest corner, reentrant corner at
                       (1,292, 1,175), core 10 um inside
area                   8.55 mm2 box, 7.03 mm2 L
layers                 signals on met1 to met4, grid on met1, met4 and met5
signal pins            met2 on north-facing edges, met3 on east-facing edges,
                       0.3 x 2.0 um
supply pins            VDD and VSS (SRAM vccd1 and vssd1 included), 1.80 V
                       typical, met5 on the west and east edges, met4 on the
                       north and south edges
SRAM macros            u_es0 to u_es3 (1024 x 8), u_cap0, u_cap1, u_imem0,
                       u_imem1 (512 x 32), u_dmem (256 x 32)
=====================  =======================================================

1.2 Views
---------

``make handoff`` builds the views into $(BUILD)/handoff, and the released
text views are kept in views/. The views of R57 are listed below with the
sizes that ``make handoff`` wrote. The GDS, netlists and SPEF files are not
kept in views/.

=========================  =======================  ================================================================
File                       Size                     Contents
=========================  =======================  ================================================================
adm_slice.gds              202.0 MB                 merged layout with the SRAMs, pins on datatypes 16 and 20
adm_slice.lef              156.7 kB                 abstract with bounding box, pins and obstructions (section 2.2)
adm_slice_MODE_CORNER.lib  135.4 to 144.5 kB        each mode (stm16, stm4, shift) at slow (ss, 1.60 V, 100 C),
                                                    typical (tt, 1.80 V, 25 C) and fast (ff, 1.95 V, -40 C)
adm_slice.v                13.4 MB                  netlist without supply pins
adm_slice.pg.v             73.3 MB                  netlist with supply pins, for LVS
adm_slice.CORNER.spef      130.7 to 133.7 MB        each corner, max RC at slow, nominal at typical, min RC at fast
adm_slice_MODE.sdc         6.4 to 7.4 kB            each mode, stand-alone, with clocks, case analysis, port
                                                    budgets and the mean clock arrivals at all three corners
adm_slice_pins.tsv         53.5 kB                  every pin shape with its side, order, direction, layer and box
adm_slice_sram_power.tsv   2.3 kB                   stated power of each SRAM at 77.76 MHz (69 mW in all), with
                                                    its activity and the analysis figure
=========================  =======================  ================================================================

1.3 Limits of the views
-----------------------

A Liberty view is the slice seen from its pins in one mode and corner, made
with that mode's case analysis. It gives the setup and hold of the
synchronous inputs and the clock-to-output delay of the outputs against the
mode's clock pins, with the slice's clock insertion through its mux folded
into each arc. It cannot model the muxes. Case analysis fixes the selected
arm, so a mode's view has no arc from the other mode's clocks, whose pins
appear as loads only. The handover at a rate change or after a clock loss is
not an arc either. Each mode is therefore timed with its own views, never
with a merged one. The resets and line_los end in synchronizers and have no
budget against any clock. The top's derates and clock pessimism removal do
not reach inside the slice, because the insertion is a fixed delay within
each arc. The views of all three corners are extracted with the sign-off's
rules, the kit's max, nominal and min rules at the slow, typical and fast
corners. Each timing model is written in a session of its own corner, and
from the mode's constraints without the ports' driving cell, so that the
top's own driver is counted once in every arc and clock arrival.

The SRAMs have timing views at the typical corner only. Inside the slice a
path through an SRAM is timed with that view at all three corners, derated
by 10%, and its slack is an estimate. The port arcs do not rest on these
views, because no port path passes through an SRAM in any mode. The
clock trees take the SRAM clock-pin loads from them, so the arrivals and
insertion delays of sections 3.3 and 4.3 rest on them to that extent. Power
and IR drop rest on the SRAM power of the analysis, so every figure of
section 5 is an estimate. The slice's LVS treats the SRAMs as black boxes.

The power and IR analysis of R57 used 100.9 mW for the nine SRAMs (the
sign-off's power run on the STM-16 workload, and the SRAM power view). That
figure counts each macro twice, once with the power of its own typical
Liberty view (31.9 mW in all) and once with its stated power (69 mW in all,
adm_slice specification, section 14). The power and IR figures of section 5
are therefore conservative. The stated 69 mW is the figure to use.

2. Two slices on one die
========================

2.1 Orientation
---------------

The working slice is placed as drawn (R0) on the west, and the protection
slice mirrored about the vertical axis (MY, DEF FN) on the east. The faces of
the two slices are given below.

==============================================  ==================  ==================
Pins                                            Working, R0         Protection, MY
==============================================  ==================  ==================
notch                                           southwest corner    southeast corner
line_data[31:16], rx78_clk                      notch north face    notch north face
line_data[15:0], rx19_clk, line_los             notch east face     notch west face
drop bus                                        east edge           west edge
host port, interrupt, clocks, resets, scan      north edge          north edge
==============================================  ==================  ==================

With this mirror the two drop buses face each other across the gap, where
the switch fabric is placed, and each notch lies at one of the die's south
corners with its SerDes at the die edge. The north edges stay north, and the
host bus, reg_clk, sys78_clk, bp19_clk, the resets and the scan pins reach
both slices from the same side. A mirror about the horizontal axis (MX) would
keep the drop bus on the east edge, but it would put one slice's host port,
clocks, resets and scan pins on its south edge.

The SerDes meets the slice on the two notch faces only, with both line
clocks 40 um from the reentrant corner. The notch faces carry no supply pin,
so the SerDes takes its supply from the top's grid.

2.2 Obstructions, halo and spacing
----------------------------------

The slice routes its signals on met1 to met4, and its met5 straps cross the
whole L with a VDD and a VSS strap every 27.20 um. The top's met5 straps
therefore cannot cross the slice, and since met5 is the kit's top metal, the
top routes no signal over it. The LEF abstract obstructs li1 and met1 to met4
over the L, except the pins and each supply strap's track from the outline
in to its pin, and on met5 exactly the slice's 191 straps. Its SIZE is the
bounding box, because a LEF macro is a rectangle, and the notch has no
obstruction and is free to the router. A check that tests overlaps by
bounding box reports the SerDes inside the slice. Both are therefore placed
by hand and fixed, and that overlap is waived.

In R57 all 679 supply pins are reached along their straps, with no block
metal in their tracks (abstract of R57). R55 also had every track clear,
while R56 had one met4 pin on the north edge reached from met5 and R54 two.

The halo is 30 um on every edge and on both notch faces, and holds no cell
of the top. It is derived from the grid. The top's straps end at a crossing
outside the slice and join its supply pins along the slice's tracks, which
takes one strap pitch (27.20 um on met5) between the outline and the top's
last crossing. Where the top's grid has another pitch or offset, a VDD and a
VSS ring in the halo collects the stubs, on met4 along the west and east
edges and on met5 along the north and south edges. The two slices are as far
apart as the fabric between them needs, and at least the two halos (60 um).
The SerDes keeps the halo from both notch faces, which leaves it at most
1,262 x 1,145 um.

3. Pins and port budgets
========================

3.1 Pin order
-------------

The pin-order file counts the pins along each side, west to east on
horizontal sides and south to north on vertical ones, and lists each supply
pin under the side that its strap runs to. Edge pins touch the outline, and
the notch pins stand 0.5 um back from the face. The signal pins of R57 are
summarized below in that order, in the drawn orientation. In the mirrored
slice x becomes 3,250 - x.

================  =====  ==========================================  ===========================  =====
Face              Layer  Pins, in order                              Centres (um)                 Pitch
================  =====  ==========================================  ===========================  =====
north edge        met2   scan_mode, scan_en, scan_in[7:0],           y 2,629, x 40.25 to 212.29   10.12
                         scan_out[7:0]
north edge        met2   core_rst_n, line_rst_n, reg_rst_n           x 2,120.13 to 2,140.37       10.12
north edge        met2   bp19_clk, sys78_clk, scan_clk, reg_clk      x 2,170.73 to 2,201.09       10.12
north edge        met2   reg_req, reg_we, reg_ack, reg_irq,          x 2,231.45 to 3,071.41       10.12
                         reg_addr[15:0], reg_wdata[31:0],
                         reg_rdata[31:0]
east edge         met3   drop_data, drop_j1 and drop_valid, each     x 3,249, y 2,029.90 to       11.50
                         from bit 0, then drop_fsync                 2,489.90
notch north face  met2   line_data[16] to line_data[31], rx78_clk    y 1,176.5, x 1,073.73 to     9.20
                                                                     1,211.73, then 1,251.75
notch east face   met3   line_los, line_data[0] to line_data[15],    x 1,293.5, y 924.42, then    9.52
                         rx19_clk                                    951.62 to 1,094.42, then
                                                                     1,134.54
west, south edge         supply pins only
================  =====  ==========================================  ===========================  =====

The slice has 185 signal pins, and 339 VDD and 340 VSS pins (section 5.1),
864 pin shapes in all. The drop bus leaves the east edge north of the
capture SRAMs, and its last pin (drop_fsync) lies 140 um below the northeast
corner. In R57 every data port, that is every port but the six clock
inputs, meets one buf_4 placed 10.5 to 12.4 um from its pin (port table of
R57). The buffer and its net to the pin are held against repair.

3.2 Port budgets
----------------

Budgets count from the mean clock arrival at the port registers (section
3.3). An input must reach its pin within the budget after its edge's mean
arrival and hold until the next edge's mean arrival. An output settles the
budget before the next edge's mean arrival and holds until the mean arrival
of the edge that launches it. The minimum is 0 ns throughout. The slice was
closed with a buf_4 at each input and 20 fF on each output. The budgets are
given below.

==========================================  ===  =======  =======  =======
Ports                                       Dir  stm16    stm4     shift
==========================================  ===  =======  =======  =======
line_data                                   in   5.1 ns   20.6 ns  16.0 ns
drop_fsync, drop_valid, drop_j1, drop_data  out  6.4 ns   25.7 ns  16.0 ns
reg_req, reg_we, reg_addr, reg_wdata        in   18.0 ns  18.0 ns  16.0 ns
reg_ack, reg_rdata, reg_irq                 out  18.0 ns  18.0 ns  16.0 ns
scan_in                                     in   low      low      16.0 ns
scan_out                                    out  low      low      16.0 ns
==========================================  ===  =======  =======  =======

line_data counts from the line clock of the mode, the drop bus from its core
clock and the host port from reg_clk. In shift all ports count from
scan_clk and get 40% of its period. scan_mode and scan_en are static in
each mode, and line_los and the three resets are asynchronous.

3.3 Mean clock arrivals
-----------------------

The mean arrivals at the port registers are given below for R57, in ns
after an ideal edge at the clock pin, as ``make handoff`` measured them for
the views.

=====  =========  ==============  ======  =======  =====
Mode   Clock      Port registers  Slow    Typical  Fast
=====  =========  ==============  ======  =======  =====
stm16  sys78_clk  drop bus        2.560   1.430    0.968
stm16  rx78_clk   line_data       1.632   0.909    0.610
stm16  reg_clk    host port       1.747   0.969    0.652
stm4   bp19_clk   drop bus        2.613   1.463    0.992
stm4   rx19_clk   line_data       1.680   0.938    0.631
stm4   reg_clk    host port       1.747   0.969    0.652
shift  scan_clk   all ports       2.609   1.462    0.992
=====  =========  ==============  ======  =======  =====

The stand-alone SDC of each mode holds the same means at all three corners
and takes the slow ones unless handoff_corner is set. The spread of the
registers about these means was measured on R29 and not read again on R57.
On R29 the sign-off, which drives every input through a buf_4, read the
arrivals 0.04 to 0.16 ns later than the means. At the slow corner the
registers of each group lay within 0.17 ns of their mean in the functional
modes and within 0.78 ns in shift (the sign-off's port skew items).

4. Clocks, muxes and resets
===========================

4.1 Clock inputs
----------------

The clock inputs are given below. The line clocks come from each slice's
own SerDes and are held at their +20 ppm period, and the other clocks are
shared by the two slices.

=========  =========  ======================  =========================
Clock      Period     Source                  Drives
=========  =========  ======================  =========================
sys78_clk  12.860 ns  chip timing block       core tree in STM-16
bp19_clk   51.440 ns  backplane pad           core tree in STM-4
rx78_clk   12.859 ns  own SerDes              line tree in STM-16
rx19_clk   51.438 ns  own SerDes              line tree in STM-4
reg_clk    40.000 ns  host block              reg tree (host port)
scan_clk   40.000 ns  tester                  all three trees in shift
=========  =========  ======================  =========================

The slice was closed with a setup uncertainty of 0.4 ns on sys78_clk and
rx78_clk and 1.2 ns on the other clocks, and 0.05 ns for hold, and the
jitter that the top delivers must stay within these.

4.2 Muxes, clock loss and rate change
-------------------------------------

The core tree hangs from u_core_ck (sys78_clk or bp19_clk) and the line tree
from u_line_ck (rx78_clk or rx19_clk). Both are glitch-free muxes of kit
cells, selected by RATE[0] (register 0x0001), with a scan arm that passes
scan_clk while scan_mode is high. Their arms are nand2_4 gates merged in a
nand3_4. The reg tree hangs from u_reg_ck, a plain mux of nand2_4 cells
between reg_clk and scan_clk on scan_mode. A clock that is not selected
still drives its presence toggle and its arm's enable flops, and it may run
or stop.

reg_clk must run whenever the slice is in use, because the presence flags
and the host port depend on it. A source clock without a toggle for 16
reg_clk cycles is flagged absent in CLKSTAT[3:0], which turns its arm off at
once. Any change of these flags sets REGIRQ_STAT[0], which raises reg_irq
when REGIRQ_EN[0] is set. If the selected core clock stops, each host
access to a core address ends with the error 255 reg_clk cycles after the
edge that samples it, and the host reads CLKSTAT and moves RATE[0] to the
other shelf rate.

The host changes the rate by writing RATE[0] through the register port. Both
muxes switch, the framer returns to hunt, the FIFO is cleared and the core
restarts with every path in LOP. The drop bus carries zero during the
restart and path AIS until the pointers are acquired again, and the payload
returns within five STM-4 frames (4.419 in the testbench, adm_slice
specification, section 11). CLKSTAT[5:4] show a switch pending and
CLKSTAT[9:6] the arms that are on. The drop bus is launched from the core
tree, so the fabric captures it on the clock that RATE selects. Each slice
holds its own RATE bit, and the host switches both.

4.3 Insertion delay
-------------------

The core tree is a trunk of clock inverters from the mux to 64 taps, with
one clkbuf_16 level and a leaf below each tap (adm_slice specification,
section 13). On the way to each part's sinks the trunk has branch points,
which split it 2, 8 and 4 ways. The line and reg trees are built as in R29.
As in R54, the clock gate copies, levels and leaves of R57 are sized to
their loads where every sink behind them keeps its room (specification,
section 13.1). The insertion delay to the latest clock pin of each tree and
the skew are given below for R57, from the clock report on the parasitics
of the sign-off's slack run on R57 at the slow corner with 5% derate. The
limits are 3.5 ns of insertion, 0.6 ns of core skew and 0.5 ns of line
skew, and every tree meets them in every mode.

=====  ===============  ===============  ==============  =========  =========
Mode   Core insertion   Line insertion   Reg insertion   Core skew  Line skew
=====  ===============  ===============  ==============  =========  =========
stm16  3.119 ns         2.250 ns         2.032 ns        0.536 ns   0.305 ns
stm4   3.187 ns         2.321 ns         2.032 ns        0.536 ns   0.305 ns
shift  3.193 ns         3.166 ns         2.722 ns        0.536 ns   0.305 ns
=====  ===============  ===============  ==============  =========  =========

Timed with these trees at the slow corner, R57 has at least 0.758 ns of
setup slack in stm16, 2.494 ns in stm4 and 4.266 ns in shift (the
sign-off's slack run on R57). Its setup was repaired to a margin of 0.65 ns
on the flow's estimate. Its worst hold slack is 0.103 ns, at the fast
corner. For the top the insertion is a fixed delay within the Liberty arcs
and the mean arrivals of section 3.3.

In shift mode the scan arms balance the three trees. scan_clk reaches the
line mux through a clkbuf_16 at the pin and two clkinv_16 stages about
1 mm apart. The line root's scan arm has no delay cell, and the reg root's
has the RTL's clkbuf_2 and a clkdlybuf4s15_1 that the flow places beside
it. The mean arrivals of the core, line and reg trees are then 2.903, 3.024
and 2.617 ns (R57, clock report), a spread of 0.407 ns against a limit of
1.0 ns. R55, which had a clkbuf_2 in place of the delay cell, had a spread
of 0.981 ns. At the typical corner the worst flop clock pin has 144 ps of
slew against 150 ps (sign-off clock check on R57), and the SRAM clock pin of
u_cap0, on the same leaf as three FIFO flops, has 193 ps (timing report on
R57), which misses the limit and is listed as open.

4.4 Resets
----------

Each domain has an active-low reset pin, asserted asynchronously and
released through a two-flop synchronizer on the domain's tree. A domain
therefore leaves reset only while its clock runs. In shift mode scan_mode
holds the synchronized resets inactive. RATE and the mux flops are reset
only while all three pins are low together, and the muxes then take the
77.76 MHz arms. In an STM-4 shelf the host writes RATE[0] = 1 after such a
reset. The effect of a reset of one domain alone is given below.

==========  ====================================  ====================================
Reset       Inside the slice                      At the pins
==========  ====================================  ====================================
core_rst_n  Every core register returns to its    drop_data is zero, drop_valid,
            reset value and the MCU stops. The    drop_j1 and drop_fsync are low.
            pointers go to LOP, the map to the    Every core access ends with the
            identity. The FIFO is emptied, and    error at the edge that samples it,
            the framer keeps its frame.           and HOSTSTAT[1] is set.
line_rst_n  The framer returns to hunt with LOF   Every path carries AIS on the drop
            clear, and the FIFO write side is     bus until the pointers are acquired
            cleared. The core keeps running.      again. HOSTSTAT[2] is set.
reg_rst_n   u_host returns to its reset values    reg_ack stays low, and the core
            except RATE. The absent flags clear   drops a host request in progress.
            and are found again after 16 cycles.  Rate, muxes and traffic go on.
                                                  The first core access waits for
                                                  the end of reg_busy_rst, which
                                                  needs the core clock, and for
                                                  the core's acknowledge to fall.
==========  ====================================  ====================================

5. Power
========

5.1 Grid and feed points
------------------------

The grid has met1 rails on every row, met4 vertical straps and met5
horizontal straps, each strap 1.60 um wide, and reaches each SRAM's rings on
met4 through the met5 straps over it. It is fed only where the die's grid
meets the outer edges, at the strap ends, and never on the notch faces. Each
feed point is a supply pin, a square of the strap's width at the end of its
strap. Because the grid trims each strap back to its last crossing, the pins
lie 9 to 36 um inside the outline, and the top reaches each one along its
strap's track on the same layer (section 2.2). The supply pins of R57 are
given below, from its pin order file.

===========  =====  ====  ====  ================================================
Edge         Layer  VDD   VSS   Track centres (um)
===========  =====  ====  ====  ================================================
west         met5   53    53    VDD y = 38.08 + 27.20k, VSS y = 24.48 + 27.20k,
                                from y 1,180
east         met5   95    96    as the west edge, from y 24
north        met4   119   119   VDD x = 37.26 + 27.14k, VSS x = 23.69 + 27.14k,
                                from x 24
south        met4   72    72    as the north edge, from x 1,299
notch faces         none  none
===========  =====  ====  ====  ================================================

5.2 IR drop share
-----------------

The specification allows 3% (54 mV) of static drop on each rail. The drops
of the die's grid and of the slice add, so the slice takes 2% from its feed
points and leaves 1% to the die. The shares and the R57 drop are given
below.

============================  ===============  ===============
Share                         VDD              VSS
============================  ===============  ===============
slice, from its feed points   2% (36 mV)       2% (36 mV)
slice in R57 (estimate)       0.51% (9.2 mV)   0.50% (9.0 mV)
die, to each feed point       1% (18 mV)       1% (18 mV)
============================  ===============  ===============

The R57 figure is the sign-off's IR check in its power run on R57, static
at the typical corner with the STM-16 power of section 5.3, 100.9 mW of it
in the SRAMs (section 1.3), and all feed points held at the ideal supply.
The worst point of both rails is at u_imem1, near (1,704, 1,042). The die's
grid must hold the feed points of both slices within 18 mV of the ideal
supply while each slice draws the current below.

5.3 Supply current
------------------

The power and current of one slice in each mode are given below at 1.80 V.
Every figure is an estimate. The STM-16 and STM-4 figures were measured,
and the shift figure is scaled.

=====  ===================================  ========  ========  ==================
Mode   Clocks                               Power     Current   Basis
=====  ===================================  ========  ========  ==================
stm16  core and line 77.76 MHz, reg 25 MHz  179.1 mW  99.5 mA   R57 workload
stm4   core and line 19.44 MHz, reg 25 MHz  44.7 mW   24.9 mA   R57 STM-4 run
shift  all trees 25 MHz                     82.8 mW   46.0 mA   scaled from R57
=====  ===================================  ========  ========  ==================

The STM-16 figure is the result of the sign-off's power check on R57 at the
typical corner with extracted wires, over the testbench's STM-16 workload,
without glitch power. Of it, 100.9 mW is in the SRAMs (the stated 69 mW
added to 31.9 mW from their typical views), 34.1 mW in the clock trees and
their gates, 31.2 mW in the flops and 12.8 mW in the other logic, repair
and port cells (power table of R57). By kind, the check reads 80.1 mW of
internal power, 29.9 mW of switching power and 0.12 mW of leakage, and
adds the stated 69 mW of the SRAMs to these. With the stated 69 mW alone
for the SRAMs the STM-16 figure would be 31.9 mW lower. The
STM-4 figure comes from the same check on the testbench's STM-4 run:
19.4 mW in the standard cells and 8.1 mW from the SRAMs' typical views, to
which the stated 69 mW is added scaled by 19.44 / 77.76 (17.3 mW), since
the check adds it unscaled. The shift figure scales all but leakage of the
STM-16 figure by 12.86 / 40 and doubles the share of the standard cells
(78.2 mW in R57), because scan_en opens every clock gate and scan data
toggles the flops more often than traffic. The power of each group of
cells is given in the specification, section 14.1. The die's two slices
draw twice these figures.

6. Scan
=======

The layout flow replaces each flop by its scan twin, except those of the
synchronizers, the reset synchronizers and the clock muxes, and stitches
eight chains by location after placement. Each chain starts at its end
nearer the scan pins, behind a buffer beside its scan_in pin. A dlxtn lockup
latch, open while the previous tree's clock is low, sits wherever a chain
passes from one clock tree to another. R57 has 16,296 scan flops and two
lockup latches, as given below from the chains traced in its final netlist.
The 82 flops of the spare groups are on no chain.

================  ===========  =================================================
Chains            Flops (R57)  Trees
================  ===========  =================================================
0 to 6            2,037 each   core
7                 2,037        core (786), line (1,116) and reg (135), with a
                               lockup latch at each change of tree
================  ===========  =================================================

scan_mode is static. It is set before any clock runs and never changes under
a clock. It selects the scan arm of all three roots, clears the functional
arms' enables and holds the synchronized resets inactive. scan_en drives
the scan enable of every scan flop and the test enable of every clock gate.
Both are high in shift and low in the functional modes, where the
constraints also take scan_in as low. Each scan_out is the last flop of its
chain gated with scan_mode, and a buffer drives the pin from that gate. It
is low outside scan mode. Shift runs at 25 MHz with the budgets of section
3.2. A flush through all eight chains passed on the final netlist of R57
(``make test-scan-flush``), and a cut chain fails it.

Only shift is constrained. Capture, with scan_mode high and scan_en low, has
no constraints and is not signed off. The top runs the two slices as sixteen
chains, or joins a chain of one slice behind one of the other with a lockup
latch of its own, because the trees of the two slices are not balanced with
each other.
