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

4 Revisions A1 and B0
=====================

The bench, coverage and mutant checks of B0 (``make bench-b0``) and of A1
(``eco/rcb_a1_bench.toml``) were run on the same day with ``-j 4``. Both
drew the same 53 mutants with the same verdicts. Each catches 26 of 30 over
all modules and 19 of 20 in control logic, and the survivors are 5, 15, 16,
18 and 90. Probes of those survivors, each a netlist with one mutant
simulated under a scratch testbench of its own that is not part of the
project, showed that four of them can be seen at the ports of A1 and B0
under stimuli that the bench does not drive. The reasons of section 3 do not
hold in full for them on these revisions.

===== ================================================================================
Id    What shows the mutant on A1 and B0
===== ================================================================================
5     With ``test_mode`` high, a core reset with ``clk`` stopped while a finished
      frame waits for its drain leaves ``pend_valid`` set, and 768 results come out
      where the unmutated netlist gives none
15    With ``seq_frame_active`` rising 17, 41 or 49 cycles late, lane 15 of slice 3
      misses its restart and its four results are off by 4,096 in I
16    Not seen at any port: the sweep that it starts is cancelled at gate 1, and its
      only effect is an SRAM read that nothing uses
18    With ``seq_frame_active`` rising 41, 48 or 49 cycles late, lane 40 of slice 0
      misses its restart and its results differ by 80 in Q
90    With ``test_mode`` high, a CTRL write cut by a core reset with ``clk`` stopped
      reads back its value for more steps than on the unmutated netlist
===== ================================================================================

Better tests would drive a test-mode core reset with the clocks stopped,
and a ``seq_frame_active`` window that rises 41 or 49 cycles late with the
frame's results checked exactly. The testbench is locked for B0, so these
tests wait for the lock to be lifted. The survivors cannot stand in a
pending list in the meantime, since the mutant check passes its bars, and
the sign-off command fails a pending row under which nothing fails.


B0's sources at commit 58638e4 carry the clock gates of the Specification,
section 13.2, which change the RTL of the butterflies, the result FIFOs and
the register file. ``make bench-b0`` on those sources (``-j 6``) passed 16
of 16 bench items and the coverage bars, and the mutants caught 26 of 30
over all modules and 19 of 20 in control logic, with the same five
survivors, 5, 15, 16, 18 and 90, at the same lines as before. The probes
above were not repeated on the gated sources.
