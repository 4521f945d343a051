.. ============================================================================
.. verification_mutants.rst      Mutant survivors and the tests they caused
.. ============================================================================

===================================
Mutant Survivors of the First Bench
===================================

1 Runs
======

The sign-off mutant check (``signoff run signoff/rcb.toml --only mutants``,
GATES = 48, the default draw) was run on the first full testbench, again after
the two scenarios of section 2 were added, and again after the dump select was
moved to the lane accumulators (which changed the draw). The figures are given
in the table that follows.

=============================== ============= =============
Bench and RTL                   All modules   Control logic
=============================== ============= =============
First bench                     27 of 30      17 of 20
With the two new scenarios      27 of 30      18 of 20
Dump select from accumulators   26 of 30      18 of 20
Limit                           26 of 30      14 of 20
=============================== ============= =============

The all-modules figure stands exactly at its limit, so a change of the RTL
that adds one more survivor to the draw fails the check.

2 Survivors Answered by Tests
=============================

A mutant that inverted the bank compared by the merge when it drops a cut
frame's queued results (``rcb_merge.sv``, ``entry_bank[0] == cut_bank``)
survived, because no case cut a frame while the previous frame's results were
still queued. The ``overrun`` case now stalls ``res_ready`` with the last 20
results of frame 0 pending until frame 3 cuts frame 1. The mutant then loses
frame 0's results and fails the run. The bench also holds a frame that is cut
inside a stall to the results it had presented.

The ``core_reset`` case gained a reset of a finished frame that waits for its
drain behind a stalled stream, and the bench now fails if any result of a frame
finished before a core reset arrives after it.

3 Survivors That No Port Can Show
=================================

The survivors of the last run are listed below with the reason that
no test at the ports can catch them. The design was not changed for any of
them.

===== ============================================= ==============================================================
No.   Mutant                                        Reason
===== ============================================= ==============================================================
5     ``u_ctrl.pend_valid`` loses its reset         The core leaves reset two clock edges after ``rst_n`` rises, and
                                                    the drain sequencer is held idle by its own reset, so the
                                                    pending flag is taken and cleared on one of those edges. The
                                                    core_reset run stops clk during one reset to try it.
15    MSB of a lane accumulator inverted            Inverting the top bit adds 4,096 modulo 8,192 at every read.
                                                    A segment reads the accumulator 63 times in the loop and once
                                                    at the dump, an even count, so every dumped sum is exact.
16    ``~seg_start`` stuck at 1 in ``end_ahead``    It only fires on a chip 0 that arrives after exactly 62 chips of
                                                    an abandoned segment. The sweep it starts has no read (first
                                                    segment) and is cancelled at gate 1, so no word changes.
18    Zero operand of a lane becomes 1              A lane sees an invalid slot only between frames or after an
                                                    abandon, and the next valid slot restarts it. The dump always
                                                    follows a run of valid chips, so the held value is never read.
90    Request synchronizer loses its reset          The completer drops the request as soon as its copy of the core
                                                    reset is set, and the first stage samples that low value on the
                                                    two edges in which the core is still held in reset, also when
                                                    clk was stopped during the reset.
111   Merge never drops on a cut                    A cut frame's queued results are popped one cycle later with the
                                                    same values. The stream differs only in timing, which the
                                                    specification leaves free.
===== ============================================= ==============================================================

The same-cycle case of a STATUS write of 1 and a hardware set is checked only in
its weaker form (the bit reads 1 afterwards), because the bench cannot align a
hardware set with the core-side register load from the ports.
