=========================
Run record: mutant tests
=========================

1. Report
=========

The sign-off of R14 left four mutants uncaught, and release 1.0 (commit
f93f9e1) three::

    survivor 8 (all): rtl/adm_ovh_pos.v:82: bit 0 of a constant inverted in
        'end else if (core_restart) begin', in the logic of u_ovh.u_pos.pos_fstart
    survivor 92 (control): rtl/adm_fifo.v:95: u_framer.u_fifo.core_hold is never reset
    survivor 109 (control): rtl/adm_regs.v:184: u_host.host_we inverted in
        'grant_host & host_we', in the logic of u_regs.grant_drop

Mutant 17 of R14 (the interchanger's changed qualifier on NDF) is caught from
the release on.

2. Diagnosis and tests
======================

Mutant 17 touched drop timeslot 19, which exists only in STM-16, while the
only map switch under traffic was in the STM-4 tsi run. The workload run now
makes a switch in STM-16 as well, with kept, changed and unequipped drop
timeslots, and checks the NDF of each.

Mutant 92 drops the FIFO's busy level right after a core reset. The resets
run reset the core in STM-4 only, where a restart always follows and reloads
core_hold. The sts48c run now releases a core reset in STM-16 as a line frame
starts and checks the capture count and stamp: the mutant keeps a frame mark
that the design clears, and captures one frame too many.

Mutant 109 lets a cancelled host write land. The timeout sweep of the resets
run stopped the core clock before the previous acknowledge had fallen, so
the core never saw a cancelled write. A new point of the sweep stops the core
clock 16 reg cycles in and restarts it 16 cycles after the timeout, so the
core sees the request and its cancel together; interface section 4.3 says
the write must not land.

Mutant 8 cannot change what the ports or registers show. At an edge with
core_restart set it loads pos_fstart with 1 instead of 0, while the same
branch loads pos_valid with 0. Both travel through the same pipeline
registers to the interpreters' tag stage and the overhead router, and every
use of the frame start there is ANDed with the valid bit of the same stage
(tag_valid & tag_fstart, in_valid & in_fstart). The mutated netlist has the
same structure. No test can catch it, and it stays listed as a survivor.

3. Result
=========

The mutant check of the sign-off, on the same draw, is given below. The
last row is a run of its own with the testbench after the release, on the
release's layout.

.. list-table::
   :header-rows: 1

   * - Testbench
     - All mutants caught
     - Control mutants caught
     - Survivors
   * - R14
     - 28 of 30
     - 18 of 20
     - 8, 17, 92, 108
   * - release 1.0
     - 29 of 30
     - 18 of 20
     - 8, 92, 109
   * - after the release
     - 29 of 30
     - 20 of 20
     - 8

Both new checks were also run on the sign-off's own mutated netlist: with
mutant 92 the sts48c run fails (two frames captured, one expected), with
mutant 109 the resets run fails (the cancelled write landed), and with no
mutant both pass. A run of the landing checks' function group with the new
testbench (lock, design, bench, coverage and mutants) passed: the ten runs
took 33.5 s of simulation against the 40 s budget (37.0 s in an earlier run
at a machine load of about 11), coverage is 97.5% of lines and 95.9% of
branches, and the mutants are as in the last row. The gate-level runs and
the four-state test were not repeated with the new checks.

Release 1.3 candidate R54
=========================

With INTERPRETERS = 2 the sign-off draws its mutants from a netlist whose
interpreters each take two lanes. Its whole run on R54 caught 28 of 30 and
20 of 20 control mutants (R35: 29 of 30). Survivor 9 is the constant bit in
u_ovh.u_pos at core_restart, mutant 8 of the earlier draws. Survivor 2 is
new: decode_ais of u_ptr[0], lane 1, held at 1 in the logic of slot 0's
next_holdoff (rtl/adm_ptr_lane.v, line 504), so that slot's holdoff after a
justification never restarts. The testbench is locked for the recovery, so
no run was added for it; the justification checks of the locked bench do
not reach that slot's holdoff. It stays a listed weakness.

Release 1.4 layout R56
======================

With the testbench unlocked, the pointers run gained justification patterns
sent one to three frames after a justification or NDF, which must be
refused, and catches the survivor on decode_ais in the hold-off logic. The
stm4 run gained a fast line until the drop side sends a decrement with its
data byte in H3, which catches a new survivor that never reads H3
(rtl/adm_tsi_lane.v, just_now[1] stuck at 0). The whole runs of R56 caught
29 of 30 and 20 of 20 control mutants. Survivor 23 (u_ovh.u_route.word_col
never reset) changes no output, because every reader of word_col is gated by
flops of the same reset that load together with it; a one-off equivalence of
the route and capture blocks with and without its reset proved every output
equal, and that check is not kept in the repository.

Release 1.5
===========

On the RTL with the two mends for R57 the mutant check caught 29 of 30 and
19 of 20 control mutants. Survivor 23 is the one of R56. Survivor 103 holds
in_norm of u_ptr[0], lane 1, at 1 (rtl/adm_ptr_lane.v, line 319), so that
lane marks SPE, POH and J1 bytes and writes its store while a path is in LOP
or AIS, which specification 6.3 forbids. The pointers run put only
timeslots 10 and 11 in LOP and AIS, and both are lanes of interpreter 1.

Under LOF every path is in AIS, and the pointers run keeps LOF for 24 frames
after the line is back in frame. The run now reads every B3 count when LOF is
declared and again at 23.6 frames in frame, and none may change, because a
path in AIS marks no J1 and has no B3 checked (specification 5.2). The
mutant shows on timeslot 1, the primary of the STS-3c on lane 1. With
in_norm held at 1 in interpreter 0, lane 1 only, on a copy of the RTL, and
on the sign-off's own mutated netlist, the run fails with::

    FAIL: B3 count of timeslot 1 in AIS: 0141 reads 00000065, expected 00000005 under mask 0000ffff

Without the mutant the run passes, and its simulated time is unchanged at
7717.7 us. The mutant check on the same draw is given below.

.. list-table::
   :header-rows: 1

   * - Testbench
     - All mutants caught
     - Control mutants caught
     - Survivors
   * - before the B3 check under LOF
     - 29 of 30
     - 19 of 20
     - 23, 103
   * - after it
     - 29 of 30
     - 20 of 20
     - 23

The eleven runs pass. Their times vary with the machine's load: the
sign-off's bench check took 42.3 s and 26.9 s of simulation in two runs of
the new testbench, and 35.8 s in a run of the testbench before the change
made between them. Three pointers runs of each, taken in turns, took 4.2 to
5.5 s with the check and 5.0 to 6.1 s without it. The gate-level runs,
coverage and the four-state test were not repeated with the new check.
