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

5 Revision C0
=============

5.1 Case set at 64 gates
------------------------

C0's bench reads the case set that ``python3 model/gen_cases.py --gates 64
--out tests/cases_c0`` writes, while ``python3 model/gen_cases.py`` still
writes the released set at 48 gates byte for byte (``make cases-check``
checks both). Each scenario keeps its purpose at 64 gates. The times that
depend on a drain's length or on a deadline that follows G move with G, and
the rest stay as released:

* ``overrun`` stalls frame 0 with 21 results still at the port, counted from
  the latest first result (G + 10 cycles after the last sample), so that they
  stay within the two gates that the merge holds, and reads OVERRUN 13 cycles
  after the latest cycle in which the cut of frame 3 can set it.
* ``core_reset``, ``overrun`` and ``late_drain`` read their last STATUS 256
  cycles later at 64 gates, after the longer drains.
* ``late_drain`` ties its releases to the overrun deadline of a held drain,
  G + 41 cycles after the strobe of frame *f* + 2 (the Specification, section
  5). Two entries stay at fixed offsets from the strobe, since they finish
  before frame *f* + 2 writes its first word. Two more are placed from the
  results predicted at the port, so that the drain reads gate G - 1 in the
  last cycle allowed and one cycle after it. The releases are 0, -200, 24,
  70, 48, -120, 100 and 112 cycles at 48 gates, and 0, -184, 24, 80, 64,
  -104, 116 and 128 at 64.

The port prediction equals the count that the bench prints at each stall
(``res_ready low ... results of frame f due at the start``): 58, 314, 67, 67
and 90 on B0 at 48 gates, and 64, 320, 73, 73 and 90 on C0. On C0 frames 1 and
3 of the sweep arrive whole, frame 4 delivers 993 of 1,024 results, gates 0
to 61 and the result presented at the cut, and frames 5 to 7 are cut. This
is the outcome at 48 gates frame for frame (737 of 768 for frame 4).

The reference model's drain start was SEGMENT (64) cycles after the last
sample. At 64 gates the first result leaves 74 cycles after it, so the model
counted up to 10 transfers that cannot have happened, and a stall that left
up to 42 results at the port was read as within READ_AHEAD and not cut. The
drain start is now the later of 64 cycles and G + 10, which leaves every
figure at 48 gates as it was. ``make model-test`` holds tests for this that
fail on the former model, and runs the overrun and late drain cases and
every scenario at 56 and 64 gates.

5.2 Draw on C0's sources
------------------------

C0's sources are written by ``c0/apply.sh``: B0's sources with the gate
count, the revision field, the lane stage copies and the bench patch. The
mutant check drew 52 mutants, 50 of them as in the B0 run of section 5.5.
The lane stage copies
rewrite the input stage, so two of B0's mutants there (a bit of slice 3's
negated sample stuck at 0, and the over-range detect of slice 0 inverted)
give way to two in the butterflies (``result_valid`` of slice 1 inverted, and
a bit of slice 0's ``result`` stuck at 1), both caught. The numbers of three
of the survivors changed. The draw was run once with the bench that only reads
``+cases`` and prints ``FIGURE results_per_frame``
(``signoff run c0/rcb_c0_bench.toml --only lock,design,bench,coverage,mutants
-D c0=FOLDER -j 4`` on a folder that ``c0/apply.sh`` wrote), and again with
the tests of section 5.3 (``make bench-c0 SIGNOFF_JOBS=4``).

===== ========= ================================================ =========== ==========
C0    B0        Mutant                                           First bench New tests
===== ========= ================================================ =========== ==========
5     5         ``u_ctrl.pend_valid`` loses its reset            survived    caught
15    16        ``~seg_start`` stuck at 1 in ``end_ahead``       survived    survived
16    15        MSB of lane 15 of slice 3 inverted (I)           survived    caught
20    18        Zero operand of lane 40 of slice 0 becomes 1 (Q) survived    caught
90    90        Request synchronizer loses its reset             survived    caught
===== ========= ================================================ =========== ==========

============================== ============= ============= ================
Check                          First bench   New tests     Limit
============================== ============= ============= ================
Mutants caught, all modules    26 of 30      29 of 30      26 of 30
Mutants caught, control logic  19 of 20      20 of 20      14 of 20
Line coverage                  98.5%         98.5%         90%
Branch coverage                97.4%         97.9%         90%
Bench runs passed              12 of 12      12 of 12
Simulation time, 12 runs       4.4 s         6.3 s         40 s
============================== ============= ============= ================

In both runs mutant 23 (``u_apb.launch``) was proved equivalent and mutant
92 (a sweep read of slice 1) was set aside by rule and redrawn. With the new
tests a run took 0.24 to 1.38 s of wall time, four at a time: ``core_reset``
1.13 s, ``frame_active`` 0.74 s and ``late_drain``, the longest, 1.38 s
(``make bench-c0 SIGNOFF_JOBS=4``, the log of each run). The
workload run gives 16 results per gate and frame, 1,024 results per frame at
the fewest, counted at the port from a result of gate 0 to the next with
``res_last``, and a latency of 1,097 cycles, against the limits of 16, 1,024
and 1,100.

5.3 Tests that catch the survivors
----------------------------------

C0's bench already has twelve runs, the most that a bench may have, so the
new stimuli are inside the ``core_reset`` and ``frame_active`` runs. Each
mutant's failing run was repeated with the ``.cmd`` file beside its log.

===== ============== ========================================================================================
No.   Run            Test and the failure under the mutant
===== ============== ========================================================================================
5     core_reset     Two back-to-back frames with the drain of the first stalled after 64 results, so the
                     second waits for its drain. A core reset with ``test_mode`` high and ``clk`` stopped
                     ends both, and ``clk`` restarts on a core out of reset. ``res_valid`` must stay low for
                     1,100 cycles, and CTRL, STATUS and FRAMES read zero. Under the mutant the waiting frame
                     is drained: ``res_valid high 5 cycles after a core reset in test mode ended a waiting
                     frame``
90    core_reset     Eight CTRL writes cut by a core reset with ``test_mode`` high and ``clk`` stopped, 5 to
                     54 ns after the pclk edge that takes the setup phase. Where ``clk`` stopped at most two
                     edges after the earliest cycle of the completer's request, CTRL must read zero after the
                     reset, and at least one step must fall there. Under the mutant the request held in the
                     synchronizer lands the write: ``CTRL reads 000000f1 ... 2 clk edges after its earliest
                     request (step 4)``
16    frame_active   Frames 5 and 6, with ``seq_frame_active`` rising 41 and 49 cycles late, are checked
                     exactly. Gate g below the delay misses chips 0 to d - 1 - g with its restart and adds its
                     first segment to the sum that its lane held from the last segment of the frame before
                     (the Specification, section 12.3). Under the mutant gate 15, receiver 3 of frame 5 is off
                     by 4,096 in I (4,855 for 759)
20    frame_active   The same frames. Under the mutant gate 40, receiver 0 of frame 5 is off by 96 in Q (381
                     for 285)
===== ============== ========================================================================================

Test mode holds every clock gate open, so the SEQ words load in each ``clk``
cycle of it, and the bench writes them again after each of these resets. The
writes of mutant 90's test are judged only up to two edges because a later
stop can find the core's load strobe set, and that write then lands on the
first edge after the restart. The same bench, with B0's ID, on B0's sources
at 48 gates showed this at steps 6 and 7 (three edges, CTRL reads 0x000000F1
after the write ended with PSLVERR) and passes all twelve runs there. On C0
no step stopped three edges after the request.

5.4 Survivor that no port can show
----------------------------------

Mutant 15 (16 on B0), ``~slot_in.seg_start`` stuck at 1 in ``end_ahead`` of
slice 0, fires only on a chip 0 that arrives after exactly 62 chips of an
abandoned segment. The sweep that it starts has no read, since it is the
first segment, and is cancelled at gate 1, so its only effect is an SRAM
read that nothing uses. No test is given for it.

5.5 Released benches
--------------------

The released benches and the 48-gate case set are unchanged. ``make
bench-b0 SIGNOFF_JOBS=4`` and ``make bench SIGNOFF_JOBS=4`` passed every
item on the same sources afterwards. Both catch 26 of 30 over all modules and
19 of 20 in control logic, with the survivors 5, 15, 16, 18 and 90 of
section 4, and give 16 results per gate and frame and a latency of 825
cycles. Their coverage is 98.4% of lines and 97.4% of branches on B0, and
98.4% and 97.5% on A0.
