====================================
Design faults mended for R56 and R57
====================================

1. Summary of R56
=================

Eight faults of the release 1.3 RTL were seen at the pins, with
INTERPRETERS = 2 and 4, and each broke a rule of the specification or the
interface specification. Each was mended at its cause, and each has a test in
the testbench that fails on the RTL before its mend and passes after it. All
mends went into one new layout, R56, whose sign-off is in ``release.rst``,
section 2. R55 was its first build, whose placement estimate missed the
shift balance of the route gate (Runs, section 3.2). The testbench gained the
recentre run, so it now has eleven runs.

The table below lists the faults, the units changed and the run that holds
each test.

.. list-table:: Faults, mends and tests
   :header-rows: 1
   :widths: 6 34 24 16 20

   * - No.
     - Fault
     - Mended in
     - Run
     - Commit
   * - 1
     - rate change over five STM-4 frames for pointers 540 to 735
     - adm_tsi_lane, adm_tsi, adm_tsi_position
     - rate
     - ebe31b7
   * - 2
     - members of an STS-3c joined in mid-frame out of step for good
     - adm_tsi_lane
     - recentre
     - 502932d
   * - 3
     - pointers read at positions that no fmark gave, after a line reset or
       a break in the word stream
     - adm_fifo, adm_ovh_pos, tag widths in adm_framer, adm_ovh, adm_slice
     - resets, clocks
     - f50956e
   * - 4
     - a stale core acknowledge ends the first core access after a reg
       reset
     - adm_host
     - clocks
     - c4f3874
   * - 5
     - torn H1/H2 pairs and drop_j1 away from the regenerated pointer at a
       re-centre
     - adm_tsi_lane, adm_tsi
     - recentre
     - a7702df
   * - 6
     - member timeslots read their old JUST_COUNT and B3_COUNT
     - adm_ptr_lane, adm_regs_b3, adm_regs
     - overhead
     - 8239d31
   * - 7
     - the B3 check across an increment from pointer 521 skipped
     - adm_ovh_cap
     - overhead
     - 10a6dc4
   * - 8
     - a repeated A1 word shifts the captured A1 words (and, from the same
       cause, a dropped one)
     - adm_fifo, adm_ovh_pos
     - overhead
     - 25cda1d, fb9a6f1

2. Causes and mends for R56
===========================

2.1 Rate change
---------------

The interpreters write each store on a candidate's alignment from its first
pointer, but the interchanger started a path only once the source was in
NORM, at a J1 with 32 to 47 bytes behind it. For a pointer whose J1 lies in
rows 0 to 2 more than 48 bytes ahead of the H1 that completes acquisition,
that J1 was stale and overwritten by then, and the path waited a frame for
the next one. Where the new line frame starts at the acknowledge, the
restarted framer also loses its first A1/A2 match, and the third pointer
came just after a drop H1, which cost another frame.

A waiting path now starts at its J1 while its source is still in LOP or AIS
with a candidate, reads on with path AIS, and sends its SPE from NORM, with
the NDF in its next H1. A running path is dropped when its source enters LOP
or AIS. Both frame counters of the interchanger start in row 8 at a reset or
restart, so the first drop frame begins one row later. The rate run now gives
every path its own pointer and switches at four phases, and the switch back
is judged too.

=================================================  ==========  ==========
Rate run                                           Before      After
=================================================  ==========  ==========
switch to STM-4, line frame 0.008 after the ack    5.335       4.398
switch back to STM-16, frame at the ack            5.318       4.437
rate_change_frames (worst switch to STM-4)         5.335       4.419
=================================================  ==========  ==========

2.2 Joined STS-3c
-----------------

A change of STS3C kept the primary's pending J1, written while its members
were still STS-1 paths, so the members were loaded from their old J1
addresses. A provisioning change now discards every held J1. Before the mend
the recentre run read ``FAIL: recentre, STS-3c joined in mid-frame: 1885 drop
bus faults``, and after it none.

2.3 Positions after a break
---------------------------

The position counter kept its position across the FIFO's idle words and
counted on from the last fmark, so the hunting framer's words were placed
and a false NDF took a path from AIS to NORM. Idle words now carry a break
tag, a word refused by a full FIFO makes the next word carry it, and no word
is placed after a break until the next fmark. The FIFO is never cleared by
its fill: its write side refuses words at 16. The resets run makes three line
resets of 2 us to 1.2 frames, and the clocks run stops the core clock and the
line clock for 2 us in traffic. Before the mend:
``FAIL: line reset of 0.016 frames released in row 1: drop_valid 2 in line
frame 14 row 5, before the H1 of line frame 17``, ``FAIL: core clock stopped
for 2 us: timeslot 0 offset 436, model 0``.

2.4 Host acknowledge after a reg reset
--------------------------------------

After a reg reset the host side started a core access on an acknowledge
sample that could predate the core's view of the reset, so an acknowledge
still held for the broken-off access completed the new one. The host side
now starts no core access while reg_busy_rst is high. Before the mend:
``FAIL: write after a reg reset with sys78_clk stopped: reg_ack 7 cycles
after the release, error 0`` and ``FAIL: write after a reg reset 8 cycles
into a read, 5 ns: ack 1 after 6 cycles, error 0, MCU_IRQ_EN 0``.

2.5 Drop pointers and J1 marks
------------------------------

A path's drop decision took effect from its next visit while path_bad acted
on each byte, so a pointer could go out in H1 with 0xFF in H2, and drop_j1
came from the store's J1 tag, not from the regenerated pointer. The state of
H1 is now taken one cycle ahead and kept until the next H1, drop_j1 is high
on the byte that the regenerated pointer locates, and a J1 tag anywhere else
or none there sends that byte as path AIS and drops the path. The recentre
run watches every drop pointer. Before the mend it read
``FAIL: recentre, new offsets in two frames: 224 pointer or J1 faults on the
drop bus`` and ``FAIL: recentre, line lost: 36 pointer or J1 faults``, and
after it none. Cases c (FIFO overflow) and d (+19.5 ppm) of the fault were
not reproduced on their own and are covered only by the watch's rules.

2.6 Member counts, B3 across an increment, A1 capture
-----------------------------------------------------

Both count read ports now mask members to zero. An increment from pointer 521
leaves a frame without J1, so the B3 check was not armed at the next J1; a
J1 in the last column of row 8 now keeps the path armed for one frame more.
The FIFO now tags the second read of a repeated A1 word, which keeps its
first read's position, and the word after a dropped A1 word, which steps
over the dropped position. Before the mends:
``FAIL: member timeslot 5 justification count: 0345 reads 00000002``,
``FAIL: increment from 521: B3 count of timeslot 0: 0140 reads 00000011,
expected 00000015``, ``FAIL: capture frame 17 A1 word 1: 813bb602, expected
6331378d`` and ``FAIL: capture frame 3 A1 word 0: 3aaceb7b, expected
a353a446``.

3. Not checked for R56
======================

The member masks of STS-48c and STM-16 and fault 7 on an STS-48c path were
run only in uncommitted testbench copies. A rate change that turns a primary
into a member is not tested at the pins. Each test was shown to fail on the
unmended RTL with INTERPRETERS = 2. The merged RTL with
INTERPRETERS = 4, set by a temporary edit, passes all eleven runs.

4. Faults mended for R57
========================

Two more faults of the release 1.4 RTL were seen at the pins, with
INTERPRETERS = 2 and 4. Each broke a rule of the specification or the
interface specification, was mended at its cause and has a test that fails on
the release 1.4 RTL and passes after the mend. Both mends went into layout
R57, whose sign-off is in ``release.rst``, section 1.

.. list-table:: Faults, mends and tests of R57
   :header-rows: 1
   :widths: 6 34 24 16 20

   * - No.
     - Fault
     - Mended in
     - Run
     - Commit
   * - 9
     - a stale core acknowledge answers the first access after a reg reset
       taken with the core clock stopped in mid-access
     - adm_host, adm_regs, adm_slice
     - clocks
     - 9bb5eac
   * - 10
     - members of an STS-48c joined from justified or restarted paths out of
       step with member 0
     - adm_tsi_lane, adm_tsi
     - recentre
     - 37e50d1

4.1 Host acknowledge with the core clock stopped
------------------------------------------------

The mend of section 2.4 waits for the end of reg_busy_rst, but a core whose
clock is stopped sees neither the reg reset nor reg_busy_rst. When its clock
returned the core still saw host_req high for the write held through the
reset, finished the broken-off read and raised host_ack, and the host side
completed the write on it without the error. The write was never performed.

The core's synchronized copy of reg_busy_rst now returns to u_host, and the
last stage of reg_busy_rst holds until that copy is seen. Once the core's
copy is high the core masks the request, so it raises no acknowledge for the
broken-off access. With the core clock running, reg_busy_rst still ends 4
reg_clk cycles after the release. With the core clock stopped it lasts until
the clock returns, and a core access is served if that is before the host
timeout and ends with the error otherwise. A sequence bit returned with the
acknowledge was tried on a copy of the RTL and failed with two reg resets in
one stop, because the second start gave the write the read's bit again. The
mend costs two flops.

The clocks run stops sys78_clk 144 to 180 ns into a read of IRQ_EN in steps
of 4 ns, holds a write of MCU_IRQ_EN through a 200 ns reg reset (two resets
in every other round) and restarts the clock 0.8 to 7.55 us after the
release. Before the mend six rounds failed, the first with
``FAIL: write after a reg reset, sys78_clk stopped 156 ns into a read: ack 1
after 83 cycles, error 0, MCU_IRQ_EN 0``. After it every round completes the
write without the error, 34 to 203 reg_clk cycles after the release.

4.2 Members of a joined STS-48c
-------------------------------

At an STS-48c start every member's read pointer was loaded with the store
address of the J1 of lane 0, slot 0. That is a member's own address only
while its write pointer keeps step with slot 0's, which the justifications,
restarts and line losses of the former paths break. Lane 0's write of an
STS-48c J1 now marks the members as an STS-3c primary marks its own. Slots 1
to 11 of every lane take the address of their next write, and slot 0 of
lanes 1 to 3, which writes its byte of the J1's column in the same cycle,
takes it at once from a one-bit mark that replaces the 6-bit cat_j1_addr.

The recentre run joins its STS-3c paths into one STS-48c while the line is
lost, and later joins 48 STS-1 paths, of which timeslots 1, 6, 11 and so on
to 46 took one justification each, into one STS-48c in mid-frame. Before the
mend it read ``FAIL: recentre, STS-48c joined while the line was lost: 13722
drop bus faults`` and ``FAIL: recentre, STS-48c joined from STS-1: 12777 drop
bus faults``, and after it none, with about 15,000 payload bytes compared in
each case.

4.3 Not checked for R57
-----------------------

The justified paths settle for one frame before the join, not twelve. The
line loss ahead of the committed cases leaves slots 1 to 11 one byte behind
slot 0, so most members fail there before the mend, not only the justified
ones. A copy of the run without the line loss, which failed on exactly the
justified timeslots (11, 16, 21 and 26 first) and passed after the mend, and
a copy with a change of STS3C before the join were run but are not
committed. The same cause does not arise in STM-4, where an STS-48c request
is ignored; a copy that joined justified STS-1 paths into STS-3c in STM-4
passed before and after the mend. With the core clock stopped, every core
access after a reg reset now waits for the clock or ends with the error
after the timeout, as it would without a clock.
