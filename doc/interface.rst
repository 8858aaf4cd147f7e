========================
adm_slice interface
========================

1. Ports
========

The slice has a line input on the notch faces, the drop bus on the east edge,
and the host port, clocks, resets and scan pins on the north edge. Budgets
count from the mean clock arrival at the port registers. Every input is
driven by sky130_fd_sc_hd__buf_4 and every output loads 20 fF. Every data port
meets a buffer or an inverter as its first cell, and each clock port meets
the arm gate of its mux. In shift mode every port gets 40% of its clock's
period. The ports are given below.

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 7 7 12 24 30

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - rx78_clk
     - 1
     - in
     -
     - notch north face, 40 um from the corner
     - 12.859 ns period
   * - rx19_clk
     - 1
     - in
     -
     - notch east face, 40 um from the corner
     - 51.438 ns period
   * - line_data[31:16]
     - 16
     - in
     - line
     - notch north face
     - input 5.1 ns (stm16), 20.6 ns (stm4)
   * - line_data[15:0]
     - 16
     - in
     - line
     - notch east face
     - input 5.1 ns (stm16), 20.6 ns (stm4)
   * - line_los
     - 1
     - in
     - none
     - notch east face
     - asynchronous, synchronized in the line domain
   * - drop_data
     - 32
     - out
     - core
     - east, upper part
     - output 6.4 ns (stm16), 25.7 ns (stm4)
   * - drop_valid
     - 4
     - out
     - core
     - east, upper part
     - output 6.4 ns (stm16), 25.7 ns (stm4)
   * - drop_j1
     - 4
     - out
     - core
     - east, upper part
     - output 6.4 ns (stm16), 25.7 ns (stm4)
   * - drop_fsync
     - 1
     - out
     - core
     - east, upper part
     - output 6.4 ns (stm16), 25.7 ns (stm4)
   * - reg_req, reg_we
     - 1, 1
     - in
     - reg
     - north
     - input 18 ns
   * - reg_addr
     - 16
     - in
     - reg
     - north
     - input 18 ns
   * - reg_wdata
     - 32
     - in
     - reg
     - north
     - input 18 ns
   * - reg_ack
     - 1
     - out
     - reg
     - north
     - output 18 ns
   * - reg_rdata
     - 32
     - out
     - reg
     - north
     - output 18 ns
   * - reg_irq
     - 1
     - out
     - reg
     - north
     - output 18 ns
   * - sys78_clk
     - 1
     - in
     -
     - north, x about 1,500 um
     - 12.860 ns period
   * - bp19_clk
     - 1
     - in
     -
     - north, x about 1,500 um
     - 51.440 ns period
   * - reg_clk
     - 1
     - in
     -
     - north, beside the resets
     - 40.000 ns period
   * - core_rst_n, line_rst_n, reg_rst_n
     - 1 each
     - in
     - none
     - north
     - asynchronous assertion, synchronized release
   * - scan_clk
     - 1
     - in
     -
     - north, beside sys78_clk and bp19_clk
     - 40.000 ns period, shift only
   * - scan_mode, scan_en
     - 1, 1
     - in
     - scan
     - north, west end
     - 40% of the scan_clk period
   * - scan_in
     - 8
     - in
     - scan
     - north, west end
     - 40% of the scan_clk period
   * - scan_out
     - 8
     - out
     - scan
     - north, west end
     - 40% of the scan_clk period, low outside scan_mode

The scan chains are stitched by the layout flow, so scan_out is tied low in
the RTL.

2. Line input
=============

line_data carries 32 line bits in each line clock cycle, with bit 31 the first
on the line. The words need no byte or bit alignment, because the framer
searches all 32 bit offsets. Words are ignored while the line domain is in
reset. line_los high marks loss of signal and makes every path AIS.

3. Drop bus
===========

The drop bus carries one word of an STM-N frame in every core cycle, on the
interchanger's own frame counter (9,720 words a frame in STM-16 and 2,430 in
STM-4). All drop outputs are registered. Byte lane j (bits 31-8j down to
24-8j) carries drop timeslot 4k + j in the words of slot k, as on the line.
The signals are given below.

.. list-table:: Drop bus signals
   :header-rows: 1
   :widths: 18 82

   * - Signal
     - Meaning
   * - drop_fsync
     - High on the first word of every frame (row 0, word 0).
   * - drop_valid[j]
     - High when lane j carries an SPE byte, which is a payload, POH or fixed
       stuff byte, or H3 during a negative justification. Low in the TOH and
       on the positive justification byte.
   * - drop_j1[j]
     - High on the J1 byte of lane j, which is exactly the byte that the
       regenerated pointer locates while the path carries SPE.
   * - drop_data
     - The bytes. In the TOH every byte is zero except H1 and H2 (the
       regenerated pointer, or the concatenation indication 0x9B 0xFF on a
       member) and H3, which is zero unless it carries data.

The regenerated H1 has NDF 0110, or 1001 in the first H1 after a path starts
or after a map switch changed its source, and ss = 10. H1 and H2 always come
from one state, so path AIS never begins between them. A path starts at a J1
in the middle of a drop frame whose H1 and H2 carried AIS. From the start
point it carries that J1 and SPE bytes, or, while its source is still
acquiring the pointer, path AIS until the source is in NORM and SPE bytes
from there. A downstream receiver takes the payload from the J1 after the
NDF. The first drop frame begins one row after a reset or restart ends. A drop timeslot whose
path is dropped, in LOP or AIS, or unequipped carries path AIS. Its H1, H2, H3
and SPE bytes are all ones, and drop_valid and drop_j1 are low. While the core
is in reset, and in the cycles of a restart, drop_data is zero and the other
outputs are low.

4. Host port
============

4.1 Protocol
------------

The host port runs on reg_clk. The host raises reg_req with reg_we, reg_addr
(a word address) and reg_wdata stable, and holds them until reg_ack. reg_ack
is high for one cycle, and reg_rdata is valid in that cycle (zero for writes).
The host must lower reg_req in the cycle after reg_ack at the latest. The port
starts a new access only after it has seen reg_req low, so each request is
served once. While the reg domain is in reset, reg_ack stays low.

An access to 0x0000 to 0x00FF is served in the reg domain. Every other address
is passed to the core. A core access ends with an error completion when the
core is in reset or does not answer in time. An error completion is reg_ack
with reg_rdata = 0, and it sets HOSTSTAT[0].

4.2 Timing
----------

The latency of each kind of access is given below, counted in reg_clk cycles
from the edge that first samples reg_req high to the edge that raises reg_ack,
so 0 cycles means that reg_ack rises at the sampling edge.
The core figures were measured on a register of the register block. Slaves on
the register bus and the capture banks add a few core cycles.

=============================================  ===========  =================
Access                                         Core clock   reg_ack after
=============================================  ===========  =================
reg-domain register (0x0000 to 0x00FF)         any          0 cycles
core register                                  77.76 MHz    6 or 7 cycles
core register                                  19.44 MHz    10 to 15 cycles
core address while HOSTSTAT[1] = 1             any          0 cycles, error
core address without an answer                 any          255 cycles, error
=============================================  ===========  =================

4.3 Timeout and cancel
----------------------

When a core access times out, its request stays up toward the core with a
cancel bit. The core does not perform a cancelled write that it has not yet
started. A cancelled read may still be performed, and its answer is dropped.
The next core access waits until the late acknowledge has risen and fallen,
and it times out in turn if that takes 255 cycles. A write racing the timeout
is indeterminate. It may or may not take effect, and the access always ends
with the error.

4.4 Interrupt
-------------

reg_irq is a registered level on reg_clk, high while REGIRQ_STAT[0] and
REGIRQ_EN[0] are set, or while the core interrupt and REGIRQ_EN[1] are set. The
core interrupt is high while any bit of IRQ_STAT is set with its IRQ_EN bit,
and it crosses into reg_clk through a synchronizer.

5. Register map
===============

5.1 Address map
---------------

Addresses are 16-bit word addresses and are the same for the host and the MCU
(the MCU adds 0x2000_0000 + 4 x address). The blocks are given below. An
address that no block owns reads zero, and a write to it is ignored. Both are
acknowledged without error. A write to a read-only register is acknowledged
and ignored.

=================  ===========  =========================================
Range              Block        Contents
=================  ===========  =========================================
0x0000 to 0x00FF   u_host       identity, rate, clock status, host status
0x0100 to 0x01FF   u_regs       provisioning, alarms, counters, control
0x0200 to 0x027F   u_tsi        drop map
0x0300 to 0x037F   u_ptr        pointer status and justification counts
0x1000 to 0x11FF   capture A    u_cap0, read only
0x1200 to 0x13FF   capture B    u_cap1, read only
0x2000 to 0x23FF   u_mcu        instruction memory
0x3000 to 0x30FF   u_mcu        data memory
=================  ===========  =========================================

The host serves 0x0000 to 0x00FF only for the host. An MCU access there gets
no answer and reads zero after the register bus timeout. A byte or halfword
store by the MCU writes the whole register with the other bytes zero.

5.2 Reg-domain registers
------------------------

The u_host registers are given below. They are reset by reg_rst_n, except
RATE, which is reset only while all three reset pins are low together.

.. list-table:: u_host registers
   :header-rows: 1
   :widths: 9 13 8 8 10 52

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - 31:0
     - RO
     - 0xADA51600
     - Identity.
   * - 0x0001
     - RATE
     - 0
     - RW
     - 0
     - 1 selects STM-4 (bp19_clk, rx19_clk), 0 selects STM-16.
   * - 0x0002
     - CLKSTAT
     - 3:0
     - RO
     - 0
     - Absent flags of sys78_clk (0), bp19_clk (1), rx78_clk (2) and rx19_clk
       (3). A flag sets after 16 reg_clk cycles without a toggle.
   * -
     -
     - 5:4
     - RO
     -
     - Switch pending on the core mux (4) and the line mux (5). Set while the
       selected arm is not the only one on.
   * -
     -
     - 9:6
     - RO
     -
     - Arm on: core on sys78_clk (6), core on bp19_clk (7), line on rx78_clk
       (8), line on rx19_clk (9).
   * - 0x0003
     - HOSTSTAT
     - 0
     - W1C
     - 0
     - Core access error, sticky. Set by every error completion.
   * -
     -
     - 1
     - RO
     -
     - Core in reset (core_busy_rst, seen through a synchronizer).
   * -
     -
     - 2
     - RO
     -
     - Line in reset (line_busy_rst, seen through a synchronizer).
   * - 0x0004
     - REGIRQ_EN
     - 1:0
     - RW
     - 0
     - Enables for the clock event (0) and the core interrupt (1) on reg_irq.
   * - 0x0005
     - REGIRQ_STAT
     - 0
     - W1C
     - 0
     - Clock event, sticky. Set when any absent flag changes.

5.3 Core registers
------------------

The u_regs registers are given below. They are reset by core_rst_n. Sticky
bits set on the rising edge of their condition, and an event in the cycle of a
clear wins over the clear. A condition that is present when a reset ends
counts as a rise, so after a core reset PATH_STICKY is set for every used
timeslot, for example. The counters clear only on a core reset.

.. list-table:: u_regs registers
   :header-rows: 1
   :widths: 13 15 7 7 7 51

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0100
     - PROV
     - 1:0
     - RW
     - 0
     - SDH pointer rules (0). STS-48c (1), ignored in STM-4.
   * - 0x0101
     - STS3C
     - 15:0
     - RW
     - 0
     - Bit g set makes STS-3 group g an STS-3c (groups 0 to 3 in STM-4).
       Ignored while PROV[1] selects STS-48c.
   * - 0x0102
     - LINE_ALARM
     - 2:0
     - RO
     - 0
     - LOS (0), OOF (1) and LOF (2) as the core sees them.
   * - 0x0103
     - LINE_ALARM_STICKY
     - 2:0
     - W1C
     - 0
     - LOS, OOF or LOF rose.
   * - 0x0104
     - B1_COUNT
     - 31:0
     - RO
     - 0
     - B1 bit errors, saturating.
   * - 0x0105
     - B2_COUNT
     - 31:0
     - RO
     - 0
     - B2 bit errors of all STS-1 timeslots, saturating.
   * - 0x0106
     - IRQ_EN
     - 2:0
     - RW
     - 0
     - Core interrupt enables for the bits of IRQ_STAT.
   * - 0x0107
     - IRQ_STAT
     - 2:0
     - W1C
     - 0
     - A line alarm rose (0), a path alarm rose (1), a frame was captured
       (2).
   * - 0x0108
     - MCU_CTRL
     - 0
     - RW
     - 0
     - Run. The MCU is held at PC 0 while 0.
   * - 0x0109
     - MCU_IRQ_EN
     - 2:0
     - RW
     - 0
     - MCU external interrupt enables for the bits of IRQ_STAT.
   * - 0x010A
     - CAP_STATUS
     - 0
     - RO
     - 0
     - Bank of the last complete captured frame (0 = A, 1 = B).
   * -
     -
     - 31:16
     - RO
     - 0
     - Captured frames, wrapping.
   * - 0x0110 to 0x0112
     - LOP_P
     - 15:0
     - RO
     - 1, used
     - Path LOP of timeslots 16n to 16n + 15 at 0x0110 + n. A reset leaves
       every path in LOP, so every used timeslot reads 1 once accesses are
       served again.
   * - 0x0114 to 0x0116
     - AIS_P
     - 15:0
     - RO
     - 0
     - Path AIS, laid out as LOP_P.
   * - 0x0118 to 0x011A
     - PATH_STICKY
     - 15:0
     - W1C
     - 0
     - LOP or AIS rose, laid out as LOP_P.
   * - 0x0140 to 0x016F
     - B3_COUNT
     - 15:0
     - RO
     - 0
     - B3 bit errors of the path whose pointer timeslot is t, at 0x0140 + t,
       saturating. Member timeslots read 0. A timeslot's counter keeps its
       value while the timeslot is a member and reads it again once the
       timeslot is a primary.

LOP_P and AIS_P pack 16 timeslots a word and show every timeslot of a path,
members included, with the primary's state. In STM-4 timeslots 12 to 47 read
0. LOS or LOF shows as AIS on every used timeslot. Each B3 counter is a
register of its own and adds the errors of every checked B3 of its path.

5.4 Drop map
------------

The u_tsi registers are given below. They are reset by core_rst_n, and the
map banks reset to the identity (entry d holds d). A restart keeps both map
banks.

.. list-table:: u_tsi registers
   :header-rows: 1
   :widths: 15 13 7 7 7 51

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0200 + d
     - MAP_SHADOW
     - 5:0
     - RW
     - d
     - Source timeslot of drop timeslot d (0 to 47). A value of 48 or more
       (12 or more in STM-4) leaves d unequipped.
   * - 0x0240 + d
     - MAP_ACTIVE
     - 5:0
     - RO
     - d
     - Map in use for drop timeslot d.
   * - 0x0270
     - MAP_CTRL
     - 0
     - W, R
     - 0
     - Writing 1 requests a switch at the end of the current drop frame.
       Writing 0 has no effect. Reads 1 while a switch is pending.

Addresses 0x0230 to 0x023F and 0x0271 to 0x027F read zero.

5.5 Pointer status
------------------

The u_ptr registers are given below. They are reset by core_rst_n and read
only. Addresses 0x0330 to 0x033F and 0x0370 to 0x037F read zero.

.. list-table:: u_ptr registers
   :header-rows: 1
   :widths: 15 13 7 7 7 51

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0300 + t
     - PTR_STATUS
     - 1:0
     - RO
     - 1
     - State of timeslot t: 0 NORM, 1 LOP, 2 AIS, 3 CONC (a member).
   * -
     -
     - 13:4
     - RO
     - 0
     - Current offset. A member shows its primary's offset. In LOP with a
       candidate pending, the candidate's offset. In AIS the value is free.
   * -
     -
     - 16
     - RO
     - 0
     - An NDF was taken since the last reset or restart. A member shows its
       primary's flag.
   * - 0x0340 + t
     - JUST_COUNT
     - 15:0
     - RO
     - 0
     - Increments and decrements taken, wrapping. Not cleared by a restart.
       Member timeslots read 0, and the counter keeps its value as for
       B3_COUNT.

5.6 Capture banks
-----------------

Capture bank A is read at 0x1000 + w and bank B at 0x1200 + w, for word w of
the frame layout below. Writes are acknowledged and ignored. A bank holds a
complete frame from the frame-captured event (IRQ_STAT[2], CAP_STATUS) until
the frame after next starts writing it, which is about one frame time. A
frame starts at its first A1 word, so a bank holds its own frame's A1 words.
The partial frame before the first frame start after a reset or restart gives
no flags and no event, so the first event is that of the first complete frame,
in bank B (CAP_STATUS[0] = 1). The capture word of an A1 word that the FIFO
dropped is not written in that frame, at most one a frame. Words that were
not written in a frame keep their older contents. The frame layout
is given below.

.. list-table:: Capture frame layout
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Contents
   * - 0 to 323
     - TOH, row r, TOH word x (0 to 35) at 36r + x in STM-16. In STM-4 row r,
       word x (0 to 8) at 9r + x, and words 81 to 323 are unused.
   * - 324 to 431
     - POH area, transport row r and slot k at 324 + 12r + k, with lane j in
       byte lane j. A byte lane is written only when its lane carried a POH
       byte in that row and slot, and keeps its older value otherwise.
   * - 432 to 443
     - Flags of timeslot t in word 432 + t/4, byte lane t%4. Bit 7 is set when
       a POH byte was carried in H3 in that frame (the byte stays only in its
       TOH word). Bits 3:0 hold the transport row of J1, or 15 when no J1 came
       in that frame. With two J1s of one path in a frame, they hold the row
       of the last one. A J1 carried in H3 gives row 3 with bit 7 set. In STM-4 only words 432 to 434 are used.
   * - 444 to 511
     - unused

5.7 MCU memories
----------------

The instruction memory is at 0x2000 to 0x21FF (u_imem0, MCU bytes 0x000 to
0x7FF) and 0x2200 to 0x23FF (u_imem1, MCU bytes 0x800 to 0xFFF), read and
write. The data memory is at 0x3000 to 0x30FF (u_dmem), read and write. Their
contents have no reset value. A write is acknowledged once the SRAM has taken
it, and a read after the data is out of the SRAM.

6. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given
below.

.. list-table:: Outcome of requests that meet
   :header-rows: 1
   :widths: 24 32 44

   * - Resource
     - Requests
     - Outcome
   * - register bus
     - host and MCU at once
     - Served in turn (round robin), one access at a time. The other waits
       until the first has finished. Accesses to one register take effect in
       the order served.
   * - sticky and W1C bits
     - a clear and a new event in one cycle
     - The event wins and the bit stays set.
   * - counter
     - a read and an increment in one cycle
     - The order is free. The read returns the value before or after.
   * - capture read port
     - a read and a capture write of the same word of the same bank in one
       cycle
     - The read is issued again one cycle later and returns the new word.
   * - capture bank being written
     - a read of the current frame's bank
     - Returns the words written so far in this frame and older words
       elsewhere. Read the bank of CAP_STATUS[0] for a whole frame.
   * - data SRAM port
     - MCU load or store and a host access
     - The MCU goes first and the host waits. After one refused cycle the MCU
       holds its next load or store, so every host access is answered within
       6 core cycles.
   * - instruction memory
     - a host write to the word that the MCU fetches in the same cycle
     - The fetch is repeated one cycle later, and the MCU runs the new word.
   * - instruction memory
     - a host write to a word that the MCU has already fetched
     - The MCU runs the word it fetched. FENCE.I makes it fetch again from
       the next instruction.
   * - map shadow bank
     - a shadow write and a switch in one cycle (the last cycle of the
       interchanger's drop frame, which ends two core cycles before the edge
       that raises drop_fsync)
     - The switch takes the shadow bank as it was, and the write waits in the
       shadow bank for the next switch. A write served before that cycle is
       in the switch.
   * - MAP_CTRL
     - a switch request in the switch cycle
     - No request is lost. With a switch already pending, the switch happens
       and the new request causes a second one at the next frame end.
       Otherwise the switch happens at the next frame end.
   * - map active bank
     - a read in the switch cycle
     - Returns the entry before the switch.
   * - pointer status
     - a read and a state update in one cycle
     - The order is free.
   * - elastic store
     - an interchanger read and an interpreter write of one byte
     - Cannot happen. A path whose fill falls below 2 or rises above 61 bytes
       is realigned.
   * - host timeout
     - a core write and the timeout
     - Indeterminate. The write may or may not take effect, and the access
       ends with the error.

7. Access after a reset
=======================

The outcome of a host access in the first cycle after each reset ends is given
below. A reset ends when its pin rises and the two-flop reset synchronizer
releases the domain.

.. list-table:: Access after a reset
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While in reset
     - First access after it
   * - reg_rst_n
     - reg_ack stays low. The core drops a host request in progress, but an
       acknowledge that it raised before it saw the reset stays up until it
       sees the request low.
     - Served. A request held high through the reset is served once. A core
       access waits until reg_busy_rst has ended, 4 reg_clk cycles after the
       release once the core has seen the reset, and the core's acknowledge
       of the access that the reset broke off has been seen low. It is then
       served. If the selected core clock is stopped, the core cannot see the
       reset, and the access is served only if the clock returns before the
       timeout. Otherwise it ends with the error.
   * - core_rst_n
     - Every core address ends with the error at the edge that samples the
       request (0 cycles), and a write does not take effect. Reg-domain registers are served as usual.
     - Ends with the error while HOSTSTAT[1] still reads 1, which lasts
       8 core cycles and a synchronizer after the release. After that the
       access is served, with every core register at its reset value. A
       request raised while the core was in reset is never performed by the
       core, because it takes a host request only after seeing it low.
   * - line_rst_n
     - Every register is served as usual. HOSTSTAT[2] reads 1.
     - Served as usual. The line words are taken from the first cycle, and
       the framer starts its hunt.
