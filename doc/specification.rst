==========================
adm_slice specification
==========================

1. Design
=========

adm_slice is the receive-direction datapath slice of an STM-16/STM-4 add-drop
multiplexer. It takes the line's 32-bit words from the SerDes, finds the frame,
descrambles it and checks B1, B2 and B3. It captures each frame's overhead for
an RV32I microcontroller, interprets the STS-1, STS-3c or STS-48c pointer of
every path, and delivers the payload on a 32-bit drop bus, time-slot
interchanged and with regenerated pointers. The die carries two slices, one for
the working line and one for the protection line, so the slice is delivered as
a hardened block in sky130hd with nine SRAM macros.

The slice moves one 32-bit word in every core cycle. The two shelf rates are
given below.

============  =========  ==============  ==============  ===========
Rate          Rate bit   Core clock      Line rate       Frame
============  =========  ==============  ==============  ===========
STM-16        0          77.76 MHz       2,488.32 Mb/s   9,720 words
STM-4         1          19.44 MHz       622.08 Mb/s     2,430 words
============  =========  ==============  ==============  ===========

A frame lasts 125 us at both rates. The units are listed below in data-flow
order. INTERPRETERS is 2, so each interpreter takes two lanes. The
requirements accept 2 to 4 with the throughput unchanged, and 2 comes
nearest the planned size, though it moves the count by less than 1%,
because the state is held for each timeslot whatever the number of
instances (runs/size_interpreters.rst).

===================  =====================  ======  ================================================
Unit                 Instance               Clock   Function
===================  =====================  ======  ================================================
line framer          u_framer               line    A1/A2 search, frame state, descrambler, B1
line FIFO            u_framer.u_fifo        both    16-word Gray FIFO with A1 drop and insert
overhead unit        u_ovh                  core    frame position, B2, B3, overhead capture
pointer interpreter  u_ptr[0..3]            core    pointer states, SPE and J1 tags, store writes
interchanger         u_tsi                  core    store reads, pointer regeneration, map, drop bus
microcontroller      u_mcu                  core    RV32I, four stages, alarms and provisioning
register block       u_regs                 core    registers, host and MCU arbiter, register bus
host port            u_host                 reg     host port, rate bit, clock status, timeout
clock roots          u_core_ck, u_line_ck   each    glitch-free muxes with a scan arm
===================  =====================  ======  ================================================

The ports, the register map and every ordering rule between requests are given
in the interface specification (doc/interface.rst).

2. Frame format
===============

2.1 Words, lanes and timeslots
------------------------------

Rows, bytes, columns and timeslots are counted from 0. Byte lane j (0 to 3) of
a word is bits 31-8j down to 24-8j, and lane 0 carries the first byte on the
line. Byte b of a row is in word b/4, lane b%4. The STS-1 timeslot of byte b is
t = b%48 in STM-16 and t = b%12 in STM-4, so timeslot t always lies in lane
t%4 at slot k = t/4 of that lane. The STS-1 column of byte b is c = b/48 (or
b/12), from 0 to 89, and columns 0 to 2 are the transport overhead (TOH). In
word terms, word w of a row holds slot k = w%12 (or w%3) in all four lanes and
column c = w/12 (or w/3).

The STS-3 group of timeslot t is g = t%16 (or t%4), with member m = t/16 (or
t/4). Every STS-3 therefore lies in lane g%4, so each elastic store takes one
write and gives one read in every cycle. In STM-16 a lane carries four STS-3
(12 timeslots), and in STM-4 one STS-3 (3 timeslots).

2.2 Paths
---------

A path is an STS-1, an STS-3c or, in STM-16 only, an STS-48c. Member 0 of an
STS-3c and timeslot 0 of an STS-48c carry the pointer. The other timeslots of
the path are members and carry the concatenation indication (H1 = 1001ss11,
H2 = 0xFF). The path structures are set by provisioning (PROV and STS3C) and
are not learned from the line.

The SPE of each path type is given below.

=========  ============  ======================  ==========================  ================
Path       SPE columns   POH                     Fixed stuff                 Offset unit
=========  ============  ======================  ==========================  ================
STS-1      87            SPE column 0            SPE columns 29 and 58       1 byte
STS-3c     261           first byte of group 0   none                        3 bytes
STS-48c    4,176         timeslot 0 of group 0   15 bytes after the POH      48 bytes
=========  ============  ======================  ==========================  ================

A justification moves one offset unit, which is one byte in every timeslot of
the path.

2.3 Transport overhead
----------------------

The TOH bytes used by the slice are A1 (0xF6) and A2 (0x28) in row 0, columns
0 and 1, J0/Z0 in row 0, column 2, B1 in row 1, column 0 of timeslot 0, H1, H2
and H3 in row 3, columns 0 to 2, and B2 in row 4, column 0 of every timeslot.
The other TOH bytes are captured but not interpreted.

The pointer word H1H2 is NNNNssIDIDIDIDID. The ten offset bits alternate I and
D from bit 9 (I) to bit 0 (D), and valid offsets are 0 to 782. Offset 0 is the
byte right after H3 (row 3, column 3). The NDF field and its accepted codes
are given below.

================  ==============================  =================================
NDF field         Codes accepted                  Meaning
================  ==============================  =================================
enabled           1001, 0001, 1101, 1011, 1000    new data flag
normal            0110, 1110, 0010, 0100, 0111    normal pointer
================  ==============================  =================================

The ss bits must be 10 in SDH, and are ignored in SONET. AIS is H1 = H2 =
0xFF. The concatenation indication has NDF 1001, any ss bits and all ten
offset bits set (H1 = 0x93 or 0x9B, H2 = 0xFF).

3. Line framer
==============

3.1 Frame search and frame state
--------------------------------

The framer holds a 64-bit window of the last two line words and looks for
A1A1A2A2 (0xF6F62828) at all 32 bit offsets in every cycle. If two offsets
match at once, the lowest wins. The frame state machine is given below. The
framing pattern is checked once a frame, at the locked offset, on the last two
A1 and first two A2 bytes.

========  =====================================  ==========================
State     Entered                                OOF
========  =====================================  ==========================
hunt      reset, rate change, fourth errored     1
          pattern in a row, failed presync
presync   first match found in hunt              1
in frame  good pattern one frame after the       0
          match that entered presync
========  =====================================  ==========================

In frame, one good pattern clears the error count, and OOF is declared on the
fourth consecutive errored pattern. The frame counter then keeps running on
the old alignment until the hunt finds a new match. The framer marks the first
A2 word of every frame (fmark) from presync on, with OOF still set, so the
interpreters can start on the first match (section 11).

LOF is set after 24 consecutive frames (3 ms) with OOF, and cleared after 24
consecutive frames in frame. LOS is the line_los pin, taken through a two-flop
synchronizer. LOS does not change the frame state. LOS or LOF makes every path
AIS on the drop bus.

3.2 Descrambler and B1
----------------------

The line is scrambled with the frame-synchronous sequence of x^7 + x^6 + 1.
The descrambler is set to all ones at the first byte after the last J0/Z0
byte of row 0, and the row 0 TOH bytes (A1, A2 and J0/Z0) are not
descrambled.

B1 is the BIP-8 over every byte of the previous frame as received (before
descrambling). It is compared with the B1 byte of the current frame after
descrambling, and the error count is the number of differing bits (0 to 8).
The count is sent once a frame with the B1 word, only in frame, and only when
the whole previous frame was summed on the current alignment.

4. Line FIFO
============

The FIFO moves the framer's words and their tags from the line clock to the
core clock. It has 16 words of 44 bits (32 data bits, the framer's 10 tag bits, a
break flag and a skip flag) in flops, and each side's pointer crosses in Gray code through a two-flop
synchronizer. Each Gray pointer changes by at most one bit a cycle, which an
assertion in the RTL checks. The line runs up to 20 ppm off the core clock,
which is about 0.19 words a frame in STM-16. One A1 word a frame absorbs the
offset, as given below. Each side compares its own view of the fill, which
lags the other side by about three words.

======================  ========================================================
Rule                    Value
======================  ========================================================
depth                   16 words
start                   fifo_valid rises when the read side sees a fill of 8
                        after a core reset or restart
drop (write side)       an A1 word is not written when the fill is 12 or more
insert (read side)      the head A1 word is read twice when the fill is 2 to 4
                        and the word behind it is also A1
limit                   at most one drop and one insert a frame, never the last
                        A1 word of the frame
full (write side)       a word that finds 16 words in the FIFO is refused and
                        lost, and the next word written carries the break tag
skip tag                carried by the word written after a dropped A1 word
repeat tag              carried by the second read of a repeated A1 word
======================  ========================================================

One A1 word a frame covers 103 ppm at STM-16, against the 40 ppm needed. In
steady state the fill settles near 8 words.

If the line side stops delivering (line reset, rate restart, or an empty FIFO
with no A1 word to repeat), fifo_valid stays high and the read side sends idle
words (data 0xFFFFFFFF, OOF, LOF and break tags set) until the fill reaches 8
again. If the core side stops reading (the selected core clock stopped), the
FIFO fills and refuses the line's words. It is never cleared by its fill.

5. Overhead unit
================

5.1 Frame position
------------------

The overhead unit counts row, column and slot from each fmark and gives the
positioned words to the interpreters. A repeated A1 word keeps the position of
its first read. The word after a dropped A1 word takes the position after the
dropped one, so the next fmark comes in its place. An fmark elsewhere resets
the position and counts as a slip. After a word with the break tag no word is
positioned until the next fmark, so pointers are read only on positions that
an fmark gave.

5.2 B2 and B3
-------------

B2 is computed for each STS-1 timeslot as the BIP-8 over that timeslot's bytes
of the previous frame, after descrambling, except rows 0 to 2 of the TOH
columns. It is compared with that timeslot's B2 byte (row 4, column 0). The
bit errors of all timeslots are summed once a frame. A frame is checked only
when the previous frame was summed from its own start with no unexpected
fmark, LOS, OOF or LOF. A dropped or repeated A1 word skips no check.

B3 is computed for each path as the BIP-8 over every byte of the previous SPE,
from J1 to the byte before the next J1, with the POH and fixed stuff included
and the positive justification byte excluded. A payload byte carried in H3
counts. It is compared with the next B3 byte, the POH byte after J1. A check is
made only when the path had a J1 before the current one and every byte of the
closed SPE was summed. The errors are counted per path at its pointer
timeslot. The overhead unit takes the STS-3c and STS-48c provisioning at each
frame start, and a change skips the B3 check of the SPE in progress on the
groups it affects.

5.3 Overhead capture
--------------------

Each frame's TOH and POH are written into one of two 512 x 32 capture SRAMs,
chosen by frame parity. The bank changes at every frame start and is 0 after a
reset or restart. A frame starts at its first A1 word, so a bank holds its own
frame's A1 words. The layout of a
captured frame is given in the interface specification. The POH area holds
one word for each transport row and slot, with the four lanes in the byte
lanes, written with byte masks. All POH bytes that arrive in one cycle share a
row and a slot, so they go to one word. A POH byte carried in H3 during a
negative justification stays in its TOH word, and the path's flag records it.
A frame's flag words are written into its own bank in idle cycles of the next
frame, because J1 can arrive in the last word of row 8. The frame-captured
event follows the last flag word. The partial frame before the first frame start
after a reset or restart gives no flags and no event, so the first event is
that of the first complete frame, in bank 1.

6. Pointer interpreters
=======================

6.1 Pointer states
------------------

Each interpreter keeps one pointer state for every timeslot of its lanes. The
pointer of a path is read at H1 and H2 of its pointer timeslot, and members
follow their primary. The state rules below hold for SONET and SDH alike,
except that SDH also requires ss = 10 for a normal or NDF pointer.

===================================================  ==============================
Event (consecutive frames)                           Result
===================================================  ==============================
normal pointer equal to the current offset (NORM)    stays NORM
NDF enabled with a valid offset (NORM or AIS)        NORM at once, new offset
3 equal normal pointers with a valid offset          NORM with that offset
increment (NORM, NDF normal)                         offset + 1 (782 wraps to 0)
decrement (NORM, NDF normal)                         offset - 1 (0 wraps to 782)
8 invalid pointers                                   LOP
8 NDF enabled                                        LOP
3 AIS (H1 = H2 = 0xFF)                               AIS
LOS or LOF on the line                               AIS at once
===================================================  ==============================

A pointer is an increment when at least three of the five I bits are
inverted against the current offset and at most two of the D bits, and a
decrement the other way round. A justification is taken only in NORM, with
the NDF field normal, and only if no justification or NDF was taken in the
previous three frames, so adjustments come at most every fourth frame. A
pointer that breaks one of these rules counts as invalid. A normal pointer
that differs from the current offset counts as invalid and also starts a new
candidate, so three equal ones in a row take the new offset.

Only three equal normal pointers leave LOP. An NDF in LOP counts as an
invalid pointer, while from AIS an NDF with a valid offset gives NORM at once,
as it does in NORM. Reset and restart leave every timeslot in LOP. After LOS or
LOF a path recovers on three equal pointers or an NDF.

Members do not check their own concatenation indication, so there is no
member LOP or AIS. A member is reported in the status register with state 3
(CONC) and its primary's offset and NDF flag, and its path alarms follow the
primary. The justification count is kept only at the primary. It wraps, and
it is not cleared by a restart.

6.2 Justification bytes
-----------------------

In the frame whose pointer is an increment, the byte after H3 (offset 0) is
stuff and the new offset holds from then on. In the frame whose pointer is a
decrement, H3 carries an SPE byte. For an STS-3c or STS-48c these bytes are
taken in every timeslot of the path.

6.3 Tags and store writes
-------------------------

While a path is in NORM, its interpreter marks each SPE byte (payload, POH and
fixed stuff, and H3 in a decrement frame) and the J1 byte, and writes each SPE
byte into the elastic store of its lane. The byte goes to the 64-byte region of
its timeslot at address {k, write pointer}, and the write pointer of that
timeslot steps by one. Each write is also reported to the interchanger with
the slot, the address, a J1 mark and a new-alignment mark. The new-alignment
mark is set on the first write after an NDF or a new pointer was taken. The
tags reach the overhead unit 3 cycles after the positioned word, and the store
writes come from the same registers.

A path in LOP or AIS that has a candidate pointer pending writes its store on
the candidate's alignment from the candidate's first pointer, with the J1 mark
and a new-alignment mark on the first write. The J1 is therefore already in
the store when the third pointer is accepted. The tags to the overhead unit,
the path alarms and the status register still follow the pointer states, and
the interchanger keeps the path in AIS until it leaves LOP or AIS. Acceptance
of the same candidate gives no second new-alignment mark, and a changed
candidate gives a new one. In LOP, PTR_STATUS shows the pending candidate's
offset.

In STS-48c, interpreter 0 owns the shared position state, which advances by up
to four bytes and is written back in the same cycle, and broadcasts it to the
others.

7. Time-slot interchanger
=========================

7.1 Elastic stores
------------------

There are four elastic stores of 1024 x 8, one for each lane. Each store
gives every timeslot of its lane a 64-byte region (12 regions used in STM-16,
3 in STM-4). The interchanger keeps a copy of every write pointer and J1
address from the write events, because the store is only eight bits wide. The
timeslots of an STS-3c or STS-48c keep their own write and read pointers. These
need not be equal, because each write pointer also counts the bytes written
for the paths that its timeslot carried before, which may have justified or
stopped at other times. A store read and a write of the same byte never meet,
because a path whose fill falls below 2 or rises above 61 bytes is realigned
(section 7.2).

7.2 Pointer regeneration
------------------------

The drop side runs its own frame counter, free running at 9,720 or 2,430
words a frame, and regenerates the pointer of every source path against that
frame. The counter starts in row 8 at the end of a reset or restart, so the
first drop frame begins one row later (1,080 words in STM-16, 270 in STM-4). The fill of a path is the number of
bytes written and not yet read in its 64-byte region. The thresholds are given
below.

===========================  ========  ===============================================
Threshold                    Bytes     Use
===========================  ========  ===============================================
start                        32 to 47  a waiting path starts reading at its J1 while
                                       the fill counted from J1 is in this range
stale                        48        a J1 that reached 48 unread is dropped, and the
                                       path waits for the next one
low                          26        below it, a positive justification
high                         38        above it, a negative justification
slip                         2 and 61  below 2 or above 61, the path is realigned
===========================  ========  ===============================================

A path starts only in an SPE column of a drop frame whose H1 and H2 it sent as
path AIS, and only while no new alignment is pending. Its source may still be
in LOP or AIS with a candidate, whose alignment the store is written on
(section 6.3). The J1 is read at the start point and the regenerated offset is
set to the drop frame's position there. Every member starts at the same point,
at the address where its own timeslot wrote its byte of the J1's column. From
the start point the path reads on. It sends the J1 and SPE bytes while its
source is in NORM, and path AIS until then. The next H1 carries NDF (1001),
which comes up to 1.03 frames after the J1 was written. The pipeline from a
store write to the drop bus takes at least 21 cycles in STM-16 and 12 in
STM-4, and in steady state about 32 bytes of each timeslot are held, about 400
cycles in STM-16 and 105 in STM-4.

The justification is decided at the path's H1 on the drop side, from the fill
seen there. It is taken only when the path has not justified and has not sent
NDF in the previous three frames, and every path holds its justifications for
four frames after any map switch. A fill under 26 gives a positive justification (the I bits of
the pointer inverted, the byte after H3 left empty, offset + 1 from H3 on),
and a fill over 38 a negative one (the D bits inverted, H3 carrying data,
offset - 1). The regenerated H1 carries NDF 0110 or 1001 and ss = 10 in both
SONET and SDH. Members carry H1 = 0x9B and H2 = 0xFF.

A path is re-centred, which means dropped until it starts again at a later
J1, when any of these occurs:

* its source enters LOP or AIS,
* the interpreter marked a new alignment on the primary's store writes,
* the fill fell below 2 or rose above 61 bytes,
* the byte that the regenerated pointer locates carries no J1 tag, or a J1
  tag comes at another byte (that byte already goes out as path AIS),
* the provisioning of STS-3c or STS-48c paths changed (every path). A J1
  held in the store is then discarded, so a path restarts only on a J1
  written under the new structure.

While a path is dropped or not yet started, its drop timeslots carry path
AIS. A concatenated path follows the state of its primary. drop_j1 is high
exactly on the byte that the regenerated pointer locates, while the path
carries SPE. H1 and H2 of a path, and the H1 of its members, come from one
state, taken just ahead of the primary's H1 and kept until its next H1. Path
AIS at a re-centre may therefore begin at any byte, in a concatenated path
also between its members, but never between a path's H1 and H2. A path
dropped after its H1 keeps that pointer in H2 and sends path AIS from H3. A J1 held in the
store when the source enters LOP or AIS is discarded, because the writes can
resume on another alignment without a new-alignment mark. A change of the
rate restarts the interchanger as core_restart does, and the drop registers
are cleared from the restart request itself.

7.3 Map and map switch
----------------------

The map gives for each drop timeslot d (0 to 47, or 0 to 11 in STM-4) the
source timeslot whose bytes it carries. It has a shadow bank, written through
the registers, and an active bank, used by the drop side. Both reset to the
identity. A switch, requested through MAP_CTRL, copies the shadow bank into
the active bank in the last cycle of the drop frame, so the new map holds
from the next frame's first word. The map rules are these:

* A source at or above the timeslot count (48, or 12 in STM-4) makes the drop
  timeslot unequipped, and it carries path AIS.
* An STS-3c must be mapped as a whole, member to member. A map that splits
  one is applied byte by byte as written and is not checked.
* In STS-48c the map is ignored.

At a switch, every drop timeslot whose source changed gets NDF (1001) in the
next H1 that it sends, unless that H1 is AIS. The receiver downstream then
takes the new source's pointer at once instead of reading a justification
into it.

7.4 Drop bus
------------

The drop bus carries an STM-N frame with the regenerated pointers on the
drop frame counter. Its format is given in the interface specification. A drop
timeslot carries path AIS (H1, H2, H3 and SPE all ones, drop_valid and drop_j1
low) while its path is dropped, in LOP or AIS, or unequipped.

8. Microcontroller
==================

8.1 Instruction set
-------------------

u_mcu executes RV32I in machine mode. Every RV32I instruction is implemented
(LUI, AUIPC, JAL, JALR, branches, LB, LH, LW, LBU, LHU, SB, SH, SW, the
register and immediate ALU operations, FENCE, ECALL and EBREAK), together with
FENCE.I, MRET, WFI and the six CSR instructions. FENCE and WFI execute as no
operation, and FENCE.I fetches again from the next instruction (pc + 4). Any other encoding is
an illegal instruction. MCU_CTRL[0] = 0 holds the MCU at PC 0 with its CSRs
and counters cleared. Setting it starts execution at address 0.

The CSRs are listed below. A CSR not in the table, or a write to a read-only
one, is an illegal instruction.

=======  ==========  ==============================================================
Address  Name        Contents
=======  ==========  ==============================================================
0x300    mstatus     MIE (bit 3), MPIE (bit 7), MPP reads 11
0x301    misa        0x40000100 (RV32I), writes ignored
0x304    mie         MEIE (bit 11)
0x305    mtvec       trap address, direct mode only, reset 0
0x340    mscratch    scratch word
0x341    mepc        trap return address
0x342    mcause      interrupt flag (bit 31) and code (bits 3:0), other bits read 0
0x343    mtval       trap value
0x344    mip         MEIP (bit 11), writes ignored
0xB00    mcycle      cycle count, low word (0xB80 mcycleh, high word), read-write
0xB02    minstret    retired instructions, low word (0xB82 minstreth, high word), read-write
0xF11    mvendorid   reads 0 (also marchid, mimpid and mhartid at 0xF12 to 0xF14)
=======  ==========  ==============================================================

8.2 Traps and interrupts
------------------------

The only interrupt is the machine external interrupt, which is IRQ_STAT and
MCU_IRQ_EN of the register block. It is taken when mstatus.MIE and mie.MEIE are
set, on the instruction in the execute stage, but never beside a CSR write or
MRET in the memory stage. The trap causes are given below.

======  ================================================  ==================
mcause  Exception                                         mtval
======  ================================================  ==================
0       jump or branch target not word aligned            target
1       fetch outside 0x0000_0000 to 0x0000_0FFF          PC
2       illegal instruction                               instruction
3       EBREAK                                            0
4, 6    misaligned load, store                            address
5, 7    load, store outside the data memory and the bus   address
11      ECALL                                             0
======  ================================================  ==================

The machine external interrupt sets mcause to 0x8000000B and mtval to 0.

8.3 Pipeline
------------

The pipeline has four stages. Fetch drives the instruction SRAM from the
fetch PC flop, and the word arrives in the SRAM's output flop in the next
cycle. Execute decodes, reads the register file, forwards, runs the ALU and
resolves branches. Memory takes traps, CSR accesses, stores and register-bus
accesses, and starts data-memory loads from execute's address. Write-back
aligns load data and writes the register file. Results are forwarded from the
memory and write-back stages into execute. No load data is bypassed into
execute. The cycles lost to each hazard are given below.

==============================================  ========================
Case                                            Cycles lost
==============================================  ========================
taken branch, JAL, JALR, FENCE.I                2
branch not taken                                0
trap or MRET (taken in the memory stage)        3
load or CSR read used by the next instruction   1
data-memory load right after a store            1
register-bus access                             until the answer, plus 2
==============================================  ========================

The data memory has one port for the MCU and the host. The MCU has priority,
but after the host has been refused for one cycle the MCU holds its next load
or store, so every host access is answered within 6 core cycles. A host write
to the instruction word that is fetched at the same edge makes the fetch
repeat, and the MCU runs the new word. A word fetched a cycle or more before
the write runs as the old word.

8.4 Memory map
--------------

The MCU's byte address map is given below.

===========================  ====================  ==========================================
MCU byte address             Memory                Access
===========================  ====================  ==========================================
0x0000_0000 to 0x0000_07FF   u_imem0 (512 x 32)    fetch only
0x0000_0800 to 0x0000_0FFF   u_imem1 (512 x 32)    fetch only
0x1000_0000 to 0x1000_03FF   u_dmem (256 x 32)     load and store, byte masks
0x2000_0000 to 0x2003_FFFF   register bus          word address = (byte address - 0x2000_0000) / 4
===========================  ====================  ==========================================

A load or store anywhere else traps. A byte or halfword load from the register
bus reads the whole word and selects its part. A byte or halfword store to the
register bus writes the whole word with the other bytes zero, so registers
must be written with SW. Through the register bus the MCU can also reach the
instruction and data memories at the host's word addresses (0x2000 to 0x30FF).
An MCU access to
the reg-domain registers (0x0000 to 0x00FF) gets no answer and reads zero
after the bus timeout.

9. Register access
==================

u_regs serves the host and the MCU in turn, one access at a time, and drives
the register bus to u_tsi, the interpreters and u_mcu. A slave answers within
8 core cycles. An access to an address that no slave owns ends after 9 cycles
and reads zero, without error. The host's requests cross from reg_clk as a
level with held address and data, and the answer crosses back the same way.

A host access to a core address that is not answered by the edge 255 reg_clk
cycles after the one that first samples the request ends there with reg_ack,
reg_rdata = 0 and the error bit HOSTSTAT[0] set. If the request had reached
the core, it stays up with a cancel bit, and the core then drops the write if
it has not yet started it. The next core access waits until the late
acknowledge has risen and fallen, so it can never take that answer as its
own. A write that meets the timeout is indeterminate: it may or may not take
effect, and the access always ends with the error.

10. Clocks and resets
=====================

10.1 Source clocks
------------------

The source clocks are given below. The line clocks are recovered by the
SerDes and are held at their +20 ppm period in the constraints.

=========  =========  ============================  =====================
Clock      Period     Source                        Drives
=========  =========  ============================  =====================
sys78_clk  12.860 ns  chip timing block             core in STM-16
bp19_clk   51.440 ns  backplane pad                 core in STM-4
rx78_clk   12.859 ns  SerDes                        line in STM-16
rx19_clk   51.438 ns  SerDes                        line in STM-4
reg_clk    40.000 ns  host block                    reg
scan_clk   40.000 ns  tester                        every tree in shift
=========  =========  ============================  =====================

The modes share one layout and are given below.

=====  =========  =======  =========  =========  ==========
Mode   scan_mode  scan_en  Core tree  Line tree  Reg tree
=====  =========  =======  =========  =========  ==========
stm16  0          0        sys78_clk  rx78_clk   reg_clk
stm4   0          0        bp19_clk   rx19_clk   reg_clk
shift  1          1        scan_clk   scan_clk   scan_clk
=====  =========  =======  =========  =========  ==========

Functional clock gates are sdlclkp cells behind adm_clock_gate with SCE on
scan_en. They gate the interpreter timeslot banks, the B2 and B3
accumulators, the FIFO words, the interchanger's column buffers and map, and
the MCU register file.

10.2 Glitch-free clock muxes
----------------------------

The core and line tree roots (u_core_ck, u_line_ck) are glitch-free muxes
built from kit cells. Arm A takes the 77.76 MHz clock, arm B the 19.44 MHz
clock, and the rate bit selects B. Each functional arm is a nand2_4 of its
clock and an enable flop clocked on the falling edge of that clock, and the
arms and the scan arm meet in a nand3_4. There is no latch in the arm, so
clearing the enable flop forces the arm low at once, even if its clock has
stopped high.

An arm's enable flop sets only when the arm is selected, its clock is present
and the other arm's enable flop has been seen low through a two-flop
synchronizer on this arm's clock. The enable changes only while its clock is
low, so no output phase is shorter than the shorter input phase. The scan arm
is a nand2_4 of scan_clk and scan_mode, and scan_mode also clears both functional
enables. The reg root (u_reg_ck) is a plain mux of nand2_4 cells between
reg_clk and scan_clk on scan_mode. The mux flops are reset only while all three reset pins
are low together, and then take arm A.

10.3 Clock loss
---------------

Each source clock drives a toggle flop, whose output is synchronized into
reg_clk. A clock whose toggle has not changed for 16 reg_clk cycles is flagged
absent in CLKSTAT. The flag clears the arm's enable flop asynchronously, which
forces the arm low and lets the other arm take over, so a switch away from a
stopped clock completes whether it stopped high or low. The flag also holds the
arm's absent synchronizer set, so the arm stays off for two edges of its clock
after the clock returns. Any change of the absent flags sets the clock event in REGIRQ_STAT.
CLKSTAT also shows which arm of each mux is on and whether a switch is still
pending.

While the selected core clock is stopped the FIFO refuses line words. The
words after the gap are positioned only from the next fmark, and every path
keeps its pointer state. If the selected core clock stops, every host access
to a core address ends with the error 255 reg_clk cycles after the edge that
samples it. The host can read CLKSTAT, which is in the reg domain, and move
the rate bit to the other shelf rate.

10.4 Resets
-----------

Each domain has an active-low reset pin, asserted asynchronously and released
through a two-flop reset synchronizer on the domain's own tree. In shift mode
scan_mode holds the synchronized resets inactive. A domain takes another
domain's reset only as a level, made by that domain from its own synchronized
reset and stretched so that the slower clock sees it, which is then passed
through a two-flop synchronizer and used as a synchronous clear. Both edges of
such a level are therefore synchronized. The core's synchronized copy of
reg_busy_rst returns to u_host through another two-flop synchronizer. The
levels are given below.

==============  ======  =====================================  ===================
Level           From    High                                   Taken by
==============  ======  =====================================  ===================
core_busy_rst   core    in reset and 8 core cycles after       u_host
reg_busy_rst    reg     in reset and 4 reg_clk cycles after,   u_regs, u_host
                        and until the core's copy is seen
line_busy_rst   line    in reset and about 32 line cycles      u_host
                        after
FIFO busy       each    in reset or restart and 32 own cycles  other FIFO side
                side    after
==============  ======  =====================================  ===================

The effect of a reset of one domain alone is given below. The rate bit is
cleared only while all three reset pins are low together.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Inside the domain
     - Elsewhere
   * - core_rst_n
     - Every core register returns to its reset value, including PROV, STS3C,
       the counters and MCU_CTRL, so the MCU stops. The pointer states go to
       LOP and the map to the identity. The drop bus holds data zero and
       drop_valid, drop_j1 and drop_fsync low.
     - The FIFO is emptied from both sides. The framer keeps its frame. The
       host sees HOSTSTAT[1] and every core access ends with the error at
       the edge that samples it, without taking effect. Reg-domain registers, the rate bit and the muxes are
       unchanged.
   * - line_rst_n
     - The framer returns to hunt with LOF clear, and the FIFO write side is
       cleared.
     - The core keeps running. The FIFO sends idle words, so every path goes
       to AIS and the drop bus carries path AIS until the pointers are
       acquired again. Positions count again only from the framer's first
       fmark after the release, so no path starts before the H1 of the third
       line frame that starts after it. HOSTSTAT[2] is set. All registers are unchanged.
   * - reg_rst_n
     - u_host returns to its reset values except the rate bit. reg_ack stays
       low. The absent flags clear and are found again after 16 cycles.
     - The core drops a host request in progress. The rate, the muxes, the
       traffic and every core register are unchanged. A request held through
       the reset is served once after it. u_host starts no core access until
       reg_busy_rst has ended. By then the core has seen the reset and masks
       the request, so it can no longer raise an acknowledge for the
       broken-off access. u_host also waits until an acknowledge that the
       core still holds is seen low, so an acknowledge of the broken-off
       access never answers a later one.

11. Rate change
===============

The host changes the rate by writing RATE[0]. The sequence is this:

1. The rate bit changes in the reg domain, and both muxes switch. The old arm
   turns off on its falling edge, and the new arm turns on after it has seen
   the old arm off.
2. The line domain sees its own copy of the rate bit change. The framer returns
   to hunt and the FIFO is cleared from both sides.
3. The core domain sees its own copy change and raises core_restart for four
   cycles. The overhead unit, the interpreters and the interchanger restart,
   with every path in LOP.
4. The framer's first A1/A2 match gives an fmark with OOF still set. The
   interpreters start reading pointers on that alignment at once, without
   waiting for the second match. If the second match fails, the framer hunts
   again and the next fmark moves the position. A pointer candidate built on
   the false alignment is not cleared, and the state rules of section 6
   replace it.
5. From the first pointer of a candidate the store is written on its
   alignment (section 6.3). The interchanger starts the path at the
   candidate's J1 once 32 bytes follow it, in a drop frame whose H1 and H2 it
   sent as AIS, and reads on with path AIS. From the third equal pointer,
   which gives NORM, it sends SPE bytes, and the drop side sends NDF in its
   next H1.
6. The drop frame counter starts in row 8 at the restart, so the first drop
   frame begins one row later. Where the new line's frame starts at the
   acknowledge, the framer loses its first A1/A2 match, and that row puts
   the drop H1 after the line H1 that gives NORM, so the NDF is not sent a
   frame late.

The rate change must be complete within five STM-4 frames, counted from the
RATE acknowledge to the first J1 after the NDF on every drop path. The time
depends on the new line's frame phase at the acknowledge and on where each
path's J1 lies, because the first J1 after the NDF follows the first drop
H1 after NORM. The match found while the FIFO's write side is still clearing
can be lost, so the interpreters may start only at the second match, one
frame later. The stages of the worst switch in the testbench's rate run are
given below.

=====================================================  ===============
Stage (line frame 0.8 in at the acknowledge)           Frames
=====================================================  ===============
muxes switched                                         0.002
in frame, interpreters started                         1.220
NORM on every path (third equal pointer, row 3)        2.549 to 2.606
first drop_valid                                       2.549
first drop_j1                                          2.589
first matching J1 after the NDF, every drop path       3.485 to 4.419
=====================================================  ===============

The run gives every path of a switch a pointer of its own, with J1 in rows 0
to 2 on most of them (pointers 540 to 782 in STM-4, beside 0, 100 and 300), and
switches to STM-4 with the new line's frame starting at the acknowledge,
0.008 frame after it, and 0.28 and 0.8 frame before it. Its worst case is
4.419 frames (pointer 650), which leaves 0.581 frame, and the switch back to
STM-16 takes 4.437 frame times. The lost first match is contained in these
figures.

12. Floorplan
=============

12.1 Outline and utilization
----------------------------

The outline is an L, a rectangle whose southwest corner is notched for the
SerDes. The die's bounding box is 3,250 x 2,630 um with a 1,292 x 1,175 um
notch, and the core lies 10 um inside it, a bounding box of 3,230 x 2,610 um
with the same notch. The core area is 3,230 x 2,610 - 1,292 x 1,175 um2 =
6.91 mm2. Coordinates below are from the core's southwest corner.

Utilization counts the standard cells, the taps and the macros over the L.
The core was sized from a placed trial of the full RTL on a first, smaller
outline. The sum is given below.

==================================================  ============
Item                                                um2
==================================================  ============
9 SRAM macros                                       2,141,959
placed standard cells without taps                  843,020
clock trees and timing repair (8.0% of the cells)   67,388
taps, 12,088 um2 for each mm2 of core outside the   0.012088 x
macros                                              (L - macros)
==================================================  ============

At 45% this gives L = 6.911 mm2. The notch keeps 40% of the width and 45% of
the height, and the box keeps an aspect ratio of 1.238.

Utilization is held to 45% at every stage, the routed layout included, with
the spare cells counted and fill left out. The floorplan check
(``make check-floorplan`` for the floorplan, placement and tree stages,
``make check-floorplan-routed`` for the routed layout) reads layout R57 as
given below, beside release 1.2's R35 and R50, whose placement release
1.3's R54 shares (45.5% routed).

==================  ========  ========  ========
Stage               R35       R50       R57
==================  ========  ========  ========
floorplan           43.0%     42.9%     43.1%
after placement     44.3%     44.0%     44.1%
after the trees     45.7%     45.5%     45.5%
routed              45.7%     45.5%     45.6%
==================  ========  ========  ========

R57's routed layout misses the 45% by 0.6 points (about 40,000 um2 of
cells). Its trees and setup repair add 1.4 points after placement
(98,000 um2) where the outline allowed 8% of the cells for them, and the
clock gate copies alone take about 52,000 um2 (size table of R57). The
mended RTL synthesizes to about 9,500 um2 more than R54's. Three ways of
repairing once all routed at 45.5% or 45.6% on R54's RTL (run record of the
recovery), and the item is open. The rows hold 4.71 mm2, of which R57's
placed cells, taps and spares fill 19.3% after placement and 21.4% routed.

12.2 Regions
------------

The regions follow the data flow. The line bus fans out from the notch to the
elastic stores in the west arm, and the interchanger, the microcontroller and
the capture SRAMs fill the east part. The regions are given below.

.. list-table:: Regions
   :header-rows: 1
   :widths: 18 27 55

   * - Region
     - Extent (um)
     - Contents
   * - west arm
     - x 0 to 1,292, y 1,175 to 2,610
     - elastic stores in a 2 x 2 array, their write registers in a strip of
       about 150 um on the west side and in the channels, their read
       registers on the east side
   * - reentrant corner
     - x 992 to 1,992, y 1,175 to 1,500
     - line clock mux, framer and FIFO, held to this strip along the
       notch's north face and under the capture SRAMs
   * - corner block
     - x 1,292 to 3,230, y 1,175 to 2,610
     - capture SRAMs side by side along the south side, overhead unit and
       interpreters in the west part, interchanger and drop registers in the
       east part, host port, register block and the core and reg clock roots
       along the north edge
   * - south arm
     - x 1,292 to 3,230, y 0 to 1,175
     - instruction SRAMs stacked beside the notch, data SRAM and MCU east of
       them, and the logic of the corner block that spills south

No part of the L is kept free of cells. The placer spreads the logic over
the whole L by its connections, at a target density of 50%, and only the
clock roots and the line domain are held to inclusive fences, which other
cells may share. The core mux stands within a 100 x 40 um box below its
pins and the reg root below reg_clk. The line mux stands within 150 um of
the reentrant corner, and the framer's and FIFO's flops keep to the strip
given for the reentrant corner above. Without that fence the placer drew
the FIFO's words about 1.5 mm north toward their core-side readers, far
from the line mux, and the line tree took 3.9 ns in shift.

The west arm is 1,292 um wide and 1,435 um tall. The store array with its
150 um write strip and a 100 um channel needs 150 + 2 x 455.3 + 100 = 1,161
um by 2 x 446.5 + 100 = 993 um, placed above the notch for the line bus. The
two capture SRAMs need at least 2 x 683.1 + 60 = 1,426 um of the corner
block's 1,938 um width.

Macros are at least 60 um apart and at least 30 um from the core edge, since
their pins lie on all four sides. An elastic store has its write port on the
west and south edges and its read port on the east and north edges, so the
stores are placed R0 with the read port facing the interchanger. The write
port is reached from the west strip and the channels, widened to about
100 um, with one more pipeline stage on the write path. The store read
addresses and data cross about 2 mm to the interchanger, so they get a
register at each end and one in the middle. The other macros face port 0
toward their writer and port 1 toward their reader.

12.3 Pins
---------

The line pins are on the notch faces and are placed by explicit location,
because the pin placer keeps to the bounding box. line_data[31:16] and
rx78_clk are on the north face and line_data[15:0], rx19_clk and line_los on
the east face, with both clocks 40 um from the reentrant corner. The drop bus
leaves the east edge north of the capture SRAMs, from 140 um below the
northeast corner down at an 11.5 um pitch, so no macro stands between a drop
pin and its register.

The core clock pins (bp19_clk, sys78_clk, scan_clk) and reg_clk sit together
on the north edge at about x = 2,190 um, where the farthest corners of both
arms lie at the same distance, 3.64 mm. The resets are just west of them, and
the host port follows east of reg_clk. The core mux and the reg root stand
below their pins. The scan control and data pins are at the west end of the
north edge.

Every data port, that is every port but the six clock inputs, meets one
buf_4 placed within 50 um of its pin. The buffer and the net between it and
the pin are held against repair, so hold and setup are repaired behind the
buffer, and the implementation constraints time the shift-mode relations
of the line inputs, the host port and the drop bus against scan_clk for that
repair. Each clock port meets the arm gate of its mux directly, so that no
buffer adds to the insertion delay. scripts/port_table.tcl lists every
port's first cell and its distance from the pin, and fails on a data port
whose first cell is not a buffer or lies more than 50 um away.

12.4 Size
---------

The slice was planned at about 37,000 placed cells and 10,700 flops. The
final layout R16 has 53,208 synthesized standard cells, 16,365 of them flops,
and 70,695 placed logic cells, with taps, fill and the nine macros counted
apart. The planned size
is corrected to these measured figures, and they are given below with the
first estimate. INTERPRETERS moves them by less than 1% (section 1), because
the state is held for every timeslot whatever the number of instances.
Release 1.2's layout R35 has 53,539 synthesized standard cells, 16,365
flops and 72,629 placed logic cells. Release 1.3's layout R54 is built with
INTERPRETERS = 2 and repairs setup once: 52,990 synthesized cells, 16,259
flops and 70,614 placed logic cells, of which 400 are spare cells.
Layout R57 is built the same way from the mended RTL, that of release 1.4
with two more faults mended (run record of the design faults, section 4):
54,500 synthesized cells (1,510 more than R54), 16,406 flops (147 more) and
71,187 placed logic cells, of which 410 are spare cells. The tables at the
end of this section are taken from R57.

=========================  ==========  ================================
Item                       Estimate    Planned size, measured on R16
=========================  ==========  ================================
synthesized cells          38,000      53,208
flops                      10,700      16,365
placed logic cells         37,000      70,695
=========================  ==========  ================================

The flops follow from the state that sections 4 to 10 give, most of it held
for every one of the 48 timeslots. The largest groups of R57's synthesized
netlist are given below, and together they hold about 70% of the flops
(11,488 of 16,406).

================================================  ===============  ==========  ======
Group                                             Unit             Section     Flops
================================================  ===============  ==========  ======
pointer state banks, 48 x 76 bits                 u_ptr            6.1 to 6.3  3,648
store reader and pointer generator, 48 x 38 bits  u_tsi            7.1, 7.2    1,824
B2 and B3 accumulators, 4 x 48 x 8 bits           u_ovh            5.2         1,536
MCU register file, 31 x 32 bits                   u_mcu            8.1         992
column-group double buffer, 2 x 12 x 40 bits      u_tsi            7.4, 10.1   960
B3 counters, 48 x 16 bits                         u_regs           5.2         768
line FIFO words, 16 x 44 bits                     u_framer.u_fifo  4           704
map shadow and active banks, 2 x 48 x 6 bits      u_tsi            7.3         576
capture flags, 2 x 48 x 5 bits                    u_ovh            5.3         480
================================================  ===============  ==========  ======

Each unit's flops were traced to the state that this specification gives it.
State that served no specified function was removed on that trace: constant
upper read-data bits of the interpreters and the map (86 flops), constant
lane-number bits of the B3 event slots (24), a constant cross-lane bit (1),
the MCU's copy of read data that the register block already holds (32) and
the top bit of the B2 frame sum, whose maximum is 384 (3). Three pipeline
stages that serve timing were kept: the bank column beside each pointer
offset (336 flops, the offset modulo 87 held off the stage-2 path), the B3
routing stage of the register block (36) and the framer's word delay line
(64).

The tables below are generated by scripts/size_table.py. The first gives the
synthesized cells of each unit, and the second the cells that placement,
the clock tree, repair and finishing add, by kind.

.. include:: size_tables.rst

12.5 Spare cells
----------------

Spare groups for metal-only changes stand on a grid of about 200 um over
the logic (flow/spare_cells.tcl). Each group holds two inv_2, two nand2_2,
two nor2_2, one mux2_2, two sdfxtp_1 and a conb_1, whose low output ties
every input. Grid points in the notch, over a macro or a blockage with a
15 um margin, in a fence, or where the rows around hold under 10% cells
get no group. The gates, the tie cell and its net are held against repair.
The flops are left free: their clock pins hang on the core tree like any
other flop, so a change needs no new clock wire, and a flop can join a scan
chain by the same change. The spares count in the size table and in
utilization. Which grid points qualify depends on the placement, so R57
has 41 groups (410 cells, 4,104 um2) where R54 had 40. The groups of R57
are listed below.

.. include:: spare_cells.rst

13. Clock trees
===============

Every tree must reach every flop and SRAM clock pin within 3.5 ns of its
clock pin, at the slow corner (ss, 1.60 V, 100 C) with 5% derate, in every
mode, with skew under 0.6 ns on the core tree and 0.5 ns on the line tree.
Every figure below is measured on the sign-off's slow-corner parasitics,
read with the hierarchy divider that the SPEF names, and the flow's
estimates use wire values fitted to the same extraction (Correlation of
estimates and extraction).

13.1 Structure
--------------

Each tree is built from its mux by the project's clock script in five kinds
of stage.

=========  ====================================================================
Stage      Cells
=========  ====================================================================
mux        nand2_4 arm gates and a nand3_4 merge (nand2_4 in the reg root)
trunk      clkinv stages from the mux to the taps, one inverter for each
           branch, split 2, 8 and 4 ways in the core tree, 4 ways at the
           root of the line tree and 2 ways at the root of the reg tree. A
           part's branch point is its centre, moved into the box between
           the parent's branch point and the nearest point of the part's
           own box, so no path turns back. Each inverter takes the smallest
           of clkinv_4, _8 and _16 that drives its load at an effort of at
           most 8 (at most 4 behind a stage of 800 um or more), and at least
           a clkinv_8 in the line and reg trees
tap        the trunk's last stage, a clkinv at its branch point driving up
           to about a dozen level buffers
level      one clkbuf_16 over up to 12 leaves within 400 um, taken down to
           clkbuf_8 or _4 where its sinks have room
leaf       a clkbuf_4 up to 15 fF of load, _8 up to 30 fF or _16 above,
           taken down a size or two where its sinks have room, with at most
           24 flops within 120 um; or a functional clock gate copy with at
           most 8 flops within 80 um, an sdlclkp_1 up to 12 fF of load, an
           sdlclkp_2 up to 21 fF, else an sdlclkp_4
=========  ====================================================================

The core tree has 64 taps and four inversions from the merge to the leaves,
the line tree four taps and the reg tree two. The clock report checks that
every path from a clock pin to a flop, SRAM or clock gate clock input holds
an even count of inversions, in every mode. The script builds the trees
after the tree builder's own step, which sees only the short nets of the mux
arm flops, because that step first copies every clock inverter out to its
loads. A tap whose sinks come early gets clkbuf_2 cells ahead of it until
its latest sink meets the tree's latest. A level buffer of the core tree is
raised the same way, but only when its latest sink comes more than 0.2 ns
before the tree's. A tap whose net carries over 0.45 pF on the estimate
is split in two on the same input, each half taking the levels on its side.

Once the core and reg trees are balanced, each gate copy, leaf and level
is taken one size down at a time, and kept smaller only where every clock
pin below it still arrives 30 ps or more before the tree's latest sink in
the worst mode, clock pins stay within 0.2 ns of slew at the slow corner
behind gates and 0.225 ns behind leaves (about 125 and 140 ps at the
typical corner), nets inside the tree within 0.6 ns, and the tree's mean
arrival rises by no more than 0.1 ns. The line tree and its gate copies
stay as built. Trunk and tap nets run at double width and spacing on
met3 and met4, and every tree cell is held against repair. Antenna repair
leaves no repeater or load gate on a clock net, which takes diodes instead.

scan_clk reaches the line mux, about 2.0 mm away, through a clkbuf_16 at the
pin and two clkinv_16 stages about 1 mm apart. The line arm has no delay
cell. The reg root's scan arm has the RTL's clkbuf_2 and, ahead of it, a
clkdlybuf4s15_1 of about 0.28 ns that the flow adds (scan_arm_reg_delay), so
that in shift the three trees' mean arrivals lie within 1.0 ns of each
other, the placement estimate included.

13.2 Stages
-----------

.. include:: clock_budget.rst

The stage report measures the built tree against this budget, with the
stages summed into four rows. The table below gives the core tree's latest
path in stm16 on release 1.2's layout R35 (stage report on the sign-off's
slow-corner parasitics), beside R16 and R29 against the first plan's rows.

==========================  ==============  ==============  ========  ========  ========
Row                         First plan      Budget          R16       R29       R35
==========================  ==============  ==============  ========  ========  ========
pin and mux                 0.40 (0.42) ns  0.514 (0.540)   0.680 ns  0.569 ns  0.530 ns
trunk with the tap          1.60 (1.68) ns  1.503 (1.578)   0.885 ns  1.951 ns  1.497 ns
level                       0.45 (0.47) ns  0.471 (0.495)   2.838 ns  0.499 ns  0.472 ns
leaf and sink wire          0.50 (0.53) ns  0.366 (0.384)   0.400 ns  0.391 ns  0.474 ns
total                       2.95 (3.10) ns  2.855 (2.997)   4.803 ns  3.410 ns  2.973 ns
==========================  ==============  ==============  ========  ========  ========

Derated figures are in parentheses. R35's trunk row includes a 0.301 ns
delay cell ahead of the tap, which balances that branch with the far ones.
R35 meets the trunk and level rows and the total. Its mux row misses the
derated budget by 0.05 to 0.06 ns in stm4 and shift, whose arms enter the
merge at its B and C inputs (0.591 and 0.597 ns), and its leaf, a clock gate
copy with six flops, takes 0.09 ns more than the clkbuf_16 leaf that the
budget prices. The run record of the clock tree stage delays gives every
stage of R16, R29 and R35 in all three modes.

13.3 Measurements
-----------------

The routed trees of layout R57 measure as given below (clock report on the
slow-corner parasitics of the sign-off's slack run on R57), with release
1.3's R54 after them.

=====  ==============  =========  ==============  =========  =============
Mode   Core insertion  Core skew  Line insertion  Line skew  Reg insertion
=====  ==============  =========  ==============  =========  =============
stm16  3.119 ns        0.536 ns   2.250 ns        0.305 ns   2.032 ns
stm4   3.187 ns        0.536 ns   2.321 ns        0.305 ns   2.032 ns
shift  3.193 ns        0.536 ns   3.166 ns        0.305 ns   2.722 ns
=====  ==============  =========  ==============  =========  =============

R57 meets every limit and the recovery's 3.4 ns insertion in every mode.
Its latest core sink is the clock pin of the capture SRAM u_cap0, and its
earliest a flop of spare group 205. In shift its mean arrivals are 2.903 ns
(core), 3.024 ns (line) and 2.617 ns (reg), a spread of 0.407 ns against
1.0 ns. Its placement estimate at the tree stage (floorplan check on R57)
reads 2.996 / 3.082 / 3.065 ns on the core tree with 0.383 ns of skew and
2.362 / 2.404 / 3.189 ns on the line tree, and puts the shift spread at
0.376 ns, within the route gate's insertion, skew and balance.

R54's routed trees (clock report on the sign-off parasitics of its whole
sign-off run):

=====  ==============  =========  ==============  =========  =============
Mode   Core insertion  Core skew  Line insertion  Line skew  Reg insertion
=====  ==============  =========  ==============  =========  =============
stm16  3.181 ns        0.546 ns   2.274 ns        0.347 ns   1.806 ns
stm4   3.238 ns        0.546 ns   2.299 ns        0.347 ns   1.806 ns
shift  3.256 ns        0.546 ns   3.246 ns        0.347 ns   2.305 ns
=====  ==============  =========  ==============  =========  =============

In shift R54's mean arrivals were 3.009 ns (core), 3.100 ns (line) and
2.202 ns (reg), a spread of 0.898 ns, and its estimate at the tree stage
read 3.071 / 3.126 / 3.148 ns on the core tree with 0.402 ns of skew. Its
core skew read 0.144 ns more routed than estimated, because its latest
sink lay behind a 1.85 mm trunk stage to the south, which the estimate
prices about 0.15 ns short.

The implementation constraints time the shift relations of the line inputs,
the host port and the drop bus, so that hold repair holds those inputs
behind the later trees.

The binding paths at 77.76 MHz are expected to be the MCU's execute stage, the
STS-48c position loop, the interchanger's 48-to-1 byte select and the SRAM
reads. The macros latch their inputs on the rising edge and give read data
after the falling edge, and a flop beside each macro takes it at the next
rising edge. The SRAM read path has about 4.3 ns of slack. That figure, like
every timing figure through the macros, rests on their typical-only models,
so it is an estimate and is derated by 10%.

14. Power
=========

Signals route on met1 to met4. The grid has met1 rails, met4 vertical straps
and met5 horizontal straps, and reaches each SRAM's vccd1 and vssd1 on met4
through met5 straps over it. It is fed where the die's grid meets the block,
at the met5 strap ends on the west and east edges and the met4 strap ends on
the north and south edges. It is never fed on the notch faces.

The requirement allows 3% static drop on each rail, shared between the die's
grid and the slice because their drops add. The slice takes 2% (36 mV at
1.80 V), measured from its feed points at the typical corner with the
workload's power, and 1% (18 mV) is left to the die. The SRAM power used in
the analysis is given below. These figures are estimates, because the macros
have typical-only models.

======================================  =====  ==========  =======
Macro                                   Count  At 77.76    Total
                                               MHz
======================================  =====  ==========  =======
sky130_sram_1kbyte_1rw1r_8x1024_8       4      6 mW        24 mW
sky130_sram_2kbyte_1rw1r_32x512_8       4      9 mW        36 mW
sky130_sram_1kbyte_1rw1r_32x256_8       1      9 mW        9 mW
total                                   9                  69 mW
======================================  =====  ==========  =======

The sign-off's power check adds these figures to the power that each
macro's own Liberty view gives at the workload's activity, so its analysis
of R57 on the STM-16 workload counts 100.9 mW for the nine SRAMs (31.9 mW
from the views and 69 mW stated, power table of R57). The stated 69 mW is
the figure to use, and the power and IR figures of the analysis are
conservative by about 32 mW. The SRAM power view (adm_slice_sram_power.tsv)
gives each instance's figures.

14.1 Standard-cell power
------------------------

Standard-cell power is the sign-off's power on the STM-16 workload at the
typical corner, less the SRAMs as it counts them. Release 1.2's layout R35
draws 86.317 mW of it in stm16, and the recovery aims at 10% less,
77.685 mW or under. Release 1.3's layout R54 draws 78.541 mW in stm16 and
19.536 mW in stm4 (R35: 21.450 mW), and release 1.4's layout R56 draws
78.856 mW and 19.551 mW. Layout R57 draws 78.171 mW in stm16, the lowest
figure so far, and 19.409 mW in stm4. The groups below are from the
power tables of R54 and R57 (``make power-table``, scripts/power_table.py),
which also judge the aim.

.. list-table:: Standard-cell power in stm16 by group (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - R35
     - R54
     - R57
   * - clock trunks and taps
     - 5.718
     - 5.653
     - 5.430
   * - clock levels and leaves
     - 29.056
     - 21.852
     - 21.279
   * - clock gates
     - 7.855
     - 7.774
     - 7.402
   * - flops
     - 31.211
     - 30.673
     - 31.217
   * - combinational logic
     - 4.871
     - 5.190
     - 5.052
   * - repair buffers
     - 7.285
     - 6.883
     - 7.280
   * - hold buffers
     - 0.053
     - 0.058
     - 0.042
   * - other layout additions
     - 0.268
     - 0.458
     - 0.471
   * - standard cells
     - 86.317
     - 78.541
     - 78.171

The trees' leaves and levels are where the power came back: a leaf, level
or gate copy that the recovery takes down a size keeps its load, so what
stays is the switching of the tree's nets and the latch of every gate copy,
which moves at each clock edge whatever its size. R57 draws 0.370 mW less
than R54. Its trees and gates take 1.168 mW less, while its flops take
0.544 mW more, about half of it in its 147 added flops, and its repair
buffers 0.397 mW more. The aim is missed by 0.486 mW on R57 (0.856 mW on
R54) and stays open (run record of the recovery).

15. Verification
================

The self-checking testbench is written from this specification and the
reference model and uses the model as its scoreboard. Every function that
does not depend on the rate runs in STM-4. Its runs and their results on the
RTL in the record run of release 1.5 are given below. Every run passes, and
together they take 26.5 s of simulation.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 13 52 17 18

   * - Run
     - Checks
     - Pass figure
     - Result
   * - workload
     - STM-16, STS-1 and STS-3c paths through a shuffled map, line at +20
       and -20 ppm, every drop byte against the model, fixed stuff bytes,
       capture and B3 counters, and a map switch at -20 ppm with NDF checked
       on every drop timeslot
     - words_per_cycle >= 0.9999
     - 1.000000
   * - stm4
     - STM-4 sustained traffic, then a slow line until the drop side
       sends an increment, then a fast line with a decrement on one source
       every four frames until the drop side sends a decrement with its data
       byte in H3
     - stm4_words_per_cycle >= 0.9999
     - 1.000000
   * - sts48c
     - one STS-48c path with an increment and a decrement; after the
       release, a core reset in STM-16 released as a line frame starts,
       with the capture count and stamp checked
     -
     - pass
   * - rate
     - rate changes under traffic with a pointer of its own on every path,
       the new line's frame at the acknowledge, 0.008 frame after it and
       0.28 and 0.8 frame before it, and the switch back judged too
     - rate_change_frames <= 5.0
     - 4.419
   * - resets
     - each reset alone in traffic, each reset at every cycle of a write and
       a read, an access in the first cycle after each reset, a write to a
       core in reset, the core clock restarted around the host timeout;
       after the release, a cancelled write shown to the core, which must
       not land; line resets of 2 us to 1.2 frames with no path started
       before the H1 of the third line frame after the release
     -
     - pass
   * - clocks
     - each source clock stopped high and then low while selected, absent
       flag, error completion, switch away, core access; a reg reset while
       the core holds an acknowledge, and one taken while the core clock is
       stopped in the middle of a read; the core clock stopped in traffic
       (every pointer offset kept) and the line clock stopped (no early
       path start)
     -
     - pass
   * - pointers
     - NDF, justifications at +39 and -39 ppm, justification patterns inside
       the hold-off refused, LOP, AIS and recovery, OOF and LOF thresholds,
       and no B3 count changed while LOF holds every path in AIS
     -
     - pass
   * - overhead
     - B1, B2 and B3 errors at +200 and -200 ppm with A1 drop and insert, POH
       in H3 at pointers 522 and 0, capture layout and flags, every captured
       A1 word across a dropped and a repeated A1 word, B3 across an
       increment from pointer 521, LOS, zero counts of timeslots made
       members
     -
     - pass
   * - tsi
     - map switch in which some drop timeslots keep their source, some
       change to a source with the same pointer offset and some go
       unequipped: NDF on each changed one, none on the kept ones, AIS on
       the unequipped ones, a normal second pointer everywhere; rows 0 to 2
       of the switch frame compared byte for byte
     -
     - pass
   * - mcu
     - test programs with load-use pairs, ALU and CSR operations, bus and
       data-memory access by the MCU and the host, an instruction-memory
       write taken by the running program
     -
     - pass
   * - recentre
     - STM-16, 48 STS-1 paths joined into 16 STS-3c in mid-frame with every
       member byte compared, every source moved to new offsets in two
       frames, and line loss between the H1 and H2 of the primaries. The
       STS-3c paths are then joined into an STS-48c while the line is lost,
       and 48 STS-1 paths, ten of them justified once, into an STS-48c in
       mid-frame, with every member byte compared. A watch runs on every
       drop pointer (H1 and H2 from one state, drop_j1 exactly at the byte
       that the pointer locates)
     -
     - pass

words_per_cycle counts, over a sustained window after lock, the core cycles
whose drop-bus word matched the model, divided by the cycles of the window.
The RTL also carries an assertion that each Gray pointer of the FIFO changes
by at most one bit a cycle, which held in every run.

The other checks and their results are given below.

.. list-table:: Other checks
   :header-rows: 1
   :widths: 22 50 28

   * - Check
     - Method
     - Result
   * - select-change test
     - 1,000 or more switches per mux at random phases, each clock also
       stopped high and low before a switch away, fails on an output phase
       shorter than the shorter input phase
     - RTL and both muxes cut from the final netlist pass (1,006 switches a
       mux); a mux with rising-edge enables is caught
   * - four-state test
     - stm4 run in a four-state simulator, control outputs never unknown
       after their reset, a forced unknown output must fail
     - pass
   * - mutants
     - design faults inserted in all logic and in control logic
     - 96.7% (29 of 30) / 100% (20 of 20)
   * - coverage
     - line and branch coverage of the RTL over all runs
     - 97.6% / 96.0%
   * - equivalence
     - RTL against the synthesized and the final netlist, an x of the
       reference taken strictly
     - the synthesized netlist equals the RTL with an x of the reference taken strictly, and the sign-off proves the final netlist equal to the synthesized one
   * - scan flush
     - all eight chains on the final netlist, and a cut chain that must fail
     - pass, eight chains of 2,037 flops; the cut chain fails as it must
