.. ============================================================================
.. design_review.rst             Review findings, fixes and covering runs
.. ============================================================================

=====================================
Range Correlator Bank: Design Review
=====================================

1 Findings
==========

The plan of the correlator bank was reviewed before design work by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A finding was kept only where a failing case could be
shown. Every fix below is part of the Range Correlator Bank: Specification,
and later changes to the architecture are reviewed the same way.

The findings are listed below with the test or run that covers each, and its
outcome where the run has been made. Runs not yet made are marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With back-to-back frames, RX_EN(3) cleared for frame *f* + 1 closed
       slice 3's lane clock gate when chip 0 of *f* + 1 reached tap 0, so
       lanes still in frame *f*'s last segment dumped partial sums and 252 of
       receiver 3's 256 results were wrong without a flag. Clearing ENABLE in
       the 63 cycles after chip 2,047 did the same to every receiver.
     - High
     - Every slot carries its frame's lane enables, and the lane clock gates
       use the enable at tap 0 OR at tap G + 2. The input stage, tap line and
       bank are not gated, each bank keeps its own frame's RX_EN for zeroing,
       and ENABLE only stops chip generation.
     - Bench run rx_enable (passes)
   * - R2
     - Slice *r* delays its samples by *r* cycles, so receiver 3's last lane
       takes the frame's last sample 68 cycles after it was on the pins, not
       65. A drain that waited for every bank ended at 1,099 or 1,100 cycles,
       and one more register on the 2 mm run to the north-centre merge missed
       1,100.
     - Medium
     - The RMW read lead is fixed at two cycles and the drain's reads travel
       with the code stream, so bank *r* is read *r* cycles after bank 0. The
       budget counts every register from the pins to ``res_valid`` and gives
       1,097 cycles at G = 64 and 825 at G = 48.
     - Bench run workload, FIGURE result_latency_cycles at most 1,100
       (825 measured at G = 48, 1,097 in a trial at G = 64)
   * - R3
     - Receiver 3's over-range detect is about 3.4 mm (0.7 pF) from the
       STATUS flip-flop. Spare cells of drive 1 need at least nine stages of
       1.1 to 1.4 ns at the slow corner, 14 to 16 ns against 11.76 ns, and a
       multicycle path is not valid because an over-range sample can last one
       cycle.
     - High
     - The ECO 2 OR chain is pipelined through one spare flip-flop per slice
       hop, and every spare group holds a buf_4. The list was planned at 24
       cells.
     - ECO 2 gate-list planner: 30 cells with estimated delays on placement
       run E and again on the routed database of run H, at the limit
   * - R4
     - Sign-off holds registers on port paths within 0.3 ns of their mean
       (0.5 ns with macros). A tree that met the 0.7 ns skew limit could clock
       the lone ``seq_frame`` register near the root 0.7 ns ahead of the ADC
       and result registers.
     - Medium
     - The port registers are balanced as one group within 0.25 ns of their
       mean arrival at the slow and fast corners. The 0.7 ns limit stays for
       the other registers and the SRAM clock pins.
     - Clock check on run H with sign-off's parasitics: every port register
       within 0.204 ns of the mean at ss and 0.073 ns at ff (passes). The
       flow moves a port register more than 0.15 ns off the mean
   * - R5
     - The drop was analysed with a feed at the east edge, which has no pins,
       and sky130 has no metal above met5. Fed from the west alone, 50 mA on
       stock met5 straps (about 53 um per net) drops about 62 mV on met5
       alone, against 48 mV (3 percent of 1.60 V).
     - Medium
     - The supply pins are the met5 strap ends on the west edge, the analysis
       uses that feed, and met5 is widened to about 150 um per net, which
       drops about 22 mV.
     - Sign-off ir on run H, fed over the west-edge met5 pins only: 42.1 mV
       on VDD and 39.5 mV on VSS at 185 mW (tt, 1.80 V), 2.3 and 2.2
       percent (passes)
   * - R6
     - ``rst_n`` falling 0.2 ns before the edge that loads a SEQ5 write
       cleared the request flip-flops, so the load enable of 32 unreset SEQ
       flip-flops changed inside their setup window. A FRAMES read whose
       acknowledge was in flight returned a just-cleared register with
       PSLVERR low.
     - Medium
     - The load strobe comes from a flip-flop without asynchronous reset,
       cleared synchronously, and the read-data hold register is not reset. A
       transfer that completes while the completer's copy of the core reset is
       set, or whose handshake was cut, ends with PSLVERR and reads zero.
     - Bench run core_reset, with ``rst_n`` at the edge of a SEQ write
       (passes)
   * - R7
     - The pin reserved for ``seq_frame_active`` had no register in A0. In A1
       a spare flip-flop would become a port register with a 6.1 ns input
       delay that no A0 check had closed, and A1 can neither move nor resize a
       cell nor retune the tree.
     - Low
     - A0 registers ``seq_frame_active`` beside its pin and shows it as
       STATUS.FRAME_ACTIVE, so the port path is signed off in A0 and ECO 1
       needs only one AND gate.
     - STATUS.FRAME_ACTIVE in A0, bench run registers (passes)
   * - R8
     - With ``res_ready`` high every other cycle, the last result of frame
       *f* was accepted about 5 cycles after frame *f* + 2 first needed the
       bank. OVERRUN set and three results were dropped in every frame,
       although the bank's last gate had already been read.
     - Low
     - OVERRUN sets only when frame *f* + 2's first write reaches a gate of
       frame *f* that the drain has not read.
     - Bench run backpressure at half duty, no overrun (passes)
   * - R9
     - The Liberty gives ``dout1`` only a falling-edge arc, so sign-off sees a
       wide hold margin at the capture flip-flops, while the macro model
       drives ``dout1`` unknown one time unit after each rising edge of
       ``clk1``. Capture flip-flops clocked 0.7 ns after ``clk1``, as the skew
       limit allows, could take a bad word in silicon with no check to show
       it.
     - Low
     - The capture register shares the clock leaf of ``clk1`` and is clocked
       no later than ``clk1`` plus 0.1 ns. The SRAM wrapper sets an explicit
       timescale so that the model's delays are in nanoseconds.
     - Clock check on run H with sign-off's parasitics: every capture
       register within -0.004 to +0.002 ns of its ``clk1`` at ss and ff
       (passes; +0.366 ns on the first tree, run F). The SRAM wrapper sets
       the timescale
   * - R10
     - A drain of frame *f* held back by ``res_ready`` could still read the
       last gates of its bank when frame *f* + 2 issues its first
       read-modify-write reads on port 1 of the same macro. One of the two
       reads would return the other's word without a flag.
     - High
     - None needed. Gate *g* is started only if its first read reaches the
       stream source by chip 56 + *g* of frame *f* + 2, and its four reads
       are never split, so the last drain read comes with chip 106 at the
       latest at G = 48 (122 at G = 64). The first segment of a period
       writes without a read, so the first update read comes with chip 127,
       which leaves 21 cycles (5 at G = 64).
     - Assertion in the bank that a drain read and an update read never meet
       on one macro, and bench run late_drain (passes). Its deadline is
       derived from the rule, with the release G + 41 cycles after frame
       *f* + 2's strobe (89 at G = 48): released then, a frame delivers all
       768 results with OVERRUN clear, and released one cycle later it
       delivers 737 with OVERRUN set. Copies with the deadline one cycle
       earlier or later (READ_AHEAD 55 or 57) fail the run at the last
       permitted and at the first refused release
   * - R11
     - The SRAM view is typical only (tt, 1.80 V, 25 C), and the 10 percent
       derate left the macro far faster than the logic at ss, where sky130hd
       paths slow down by up to 2.233 times. Paths into and out of the SRAM
       were therefore timed on optimistic figures.
     - Medium
     - The SRAM delays are scaled by 2.35 late and 0.59 early and its setup
       times by 2.66, from the extreme ss/tt and ff/tt ratios of sky130hd
       paths with 5 percent OCV. Its negative hold times are replaced by
       0.11 ns of hold uncertainty on its clock pins. The port 1 read becomes
       0.80 to 1.14 ns against about 6 ns. The view's access time is
       OpenRAM's estimate and no ss or ff view exists, so SRAM figures stay
       estimates.
     - Corner-ratio script on sky130hd paths, and run F timed with the
       scaling: worst port 1 read slack 3.607 ns at ss (4.179 ns before),
       15 SRAM inputs up to 10 ps short of hold at ff before repair.
       Sign-off not yet run on the scaled constraints
   * - R12
     - A late drain of frame *f* still runs after frame *f* + 2 has started
       with another RX_EN. Results zeroed by the current frame's RX_EN would
       be wrong for every receiver whose bit differs, without a flag.
     - Medium
     - None needed. Each frame's RX_EN travels with its frame record to the
       drain and then in every drain read slot, so results follow the RX_EN
       of their own frame.
     - Bench run late_drain, RX_EN 1111 then 1110 and 1110 then 1111 between
       frame *f* and *f* + 2 (passes). A copy that zeroes by the current
       frame's RX_EN fails
   * - R13
     - Full-scan capture with ``clk`` and ``pclk`` pulsed together would race
       between the small ``pclk`` tree and the 4.9 mm ``clk`` tree, and no
       sign-off mode times it.
     - Low
     - Every capture cycle pulses either ``clk`` or ``pclk``, never both,
       with the other held low. The rule is in the Interface Specification,
       section 6.4, and the capture mode is timed with one clock at a time.
     - Project check ``scripts/capture_sta.sh`` (``make capture-sta``): four
       sessions, ``clk`` or ``pclk`` pulsed alone at 50 ns, setup at ss and
       hold at ff (on run I with sign-off's SPEF: setup +23.698 ns with ``clk`` and +22.497 ns with ``pclk`` at ss, hold +0.069 and +0.183 ns at ff, passes; on run M: +23.697 and +22.498 ns, hold +0.087 and +0.181 ns, passes). Capture patterns are not generated yet
   * - R14
     - The shift constraints kept the functional crossing bound and the false
       hold paths between ``clk`` and ``pclk``, although the tester drives
       both from one source in phase. ``scan_in[7]`` was timed against
       ``clk`` into a ``pclk`` chain (-14.315 ns at ss on run H), and shift
       hold across the lockup latches was never checked.
     - High
     - In shift the two clocks are timed together with no exception between
       them. The 137 ``pclk`` flops head chain 7 behind its own scan input,
       with one lockup latch, every other chain is ``clk`` only, and each scan
       port is timed against the clock of the flop it meets. The ``pclk``
       tree is padded to the ``clk`` mean, and shift hold across the domains is
       repaired in the shift session (16 hold buffers on run I).
     - Sign-off of run I in ``shift`` (shift setup +22.46 ns at ss and hold +0.041 ns at ff, passes); hold through the lockup
       latch at ff by ``make lockup-paths`` (0.455 ns into the latch and 25.185 ns out of it, passes). Sign-off of run M: shift setup +22.498 ns at ss, hold +0.050 ns at ff, lockup latch 0.455 ns, passes
   * - R15
     - In shift the test bypass carried ``rst_n`` to every spare flip-flop,
       all released by slice 0's stage across the strip (-4.585 ns recovery
       at ss on run H), and the shift SDC did not state that the tester holds
       the resets high.
     - Medium
     - Case analysis holds ``rst_n`` and ``presetn`` at 1 in shift, with the
       reason in the SDC, and each spare flip-flop takes the reset stage of
       the nearest slice.
     - Sign-off of run I, recovery in both modes (no recovery path in shift, functional recovery +5.633 ns at ss, passes); run M: +5.490 ns at ss, passes
   * - R16
     - ``scan_en`` reached its 160 enable buffers straight from the pin, with
       33.1 ns of slew at ss, because the flow repaired with ``scan_en`` and
       ``test_mode`` held at 0, which also left the test bypass of the
       ``pclk`` copy of the core reset at 508.5 fF.
     - High
     - A buffered ``scan_en`` trunk along the band with a branch buffer per
       slice region, placed by position, and design repair with both pins
       free after placement and after global route. ``scan_en`` is free in
       the shift mode, so its 40 percent budget is timed.
     - Sign-off of run I, electrical and shift setup (no slew or capacitance miss, scan_en timed in shift, passes); run M the same
   * - R17
     - Antenna diodes went in after design repair and overloaded drivers (168
       at ss on run H, up to 237.5 fF on 190.4). SRAM ``dout1`` reached
       31.25 fF on 27.56, because placement repair had buffered the read nets
       with the capture registers still far away, and those buffers stayed
       when the registers moved over the pins.
     - Medium
     - Design repair keeps 30 percent cap and slew margin for the diodes, and
       the buffers between ``dout1`` and its register are removed when the
       register moves (159 on run I), so the register takes ``dout1``
       directly with no buffer in the port 1 read path.
     - Sign-off of run I, electrical (no capacitance miss at any corner, passes); run M: worst 153.8 fF against 154.7 at ss, ``dout1`` 4.691 fF against 27.56 at ff, passes
   * - R18
     - The eight ``scan_out`` ports were driven straight by the last flop of
       each chain.
     - Low
     - A ``buf_4`` beside each ``scan_out`` pin, as at every other port.
     - Sign-off of runs I and M, port buffers (passes)
   * - R19
     - Clock-pin slew at tt reached 257 ps (limit 150) on a builder leaf and
       203 to 223 ps on the eight SRAM capture leaves, which also drive
       ``clk1``.
     - Medium
     - Each capture leaf is split in two with ``clk1`` on the nearer half,
       crowded builder nets with more than 0.45 ns at ss are split, and leaf
       buffers over 0.25 ns at ss move to the centre of their sinks or are
       upsized or split, which leaves room for the ECO flip-flops.
     - Sign-off of run J at a5e0b93, clock slew (131.0 ps at tt, none over, passes). Run I had 237.85 ps on 74 pins, from two leaves overloaded by the register moves and four capture halves, which a second repair pass after the moves now splits. Run M: 131.0 ps at tt, none over, passes
   * - R20
     - The builder placed branch buffers in the SRAM channels, 430 registers
       arrived 0.4 ns late, no slice had a branch point, and skew stood at
       0.658 ns against 0.7 at ss after extraction.
     - Medium
     - A trunk to a branch buffer per slice in the band, balanced by
       symmetry from the band centre, with the balancing steps of R19 and
       outlying registers moved to leaves near the mean.
     - Run I: 0.467 ns at ss with placement parasitics, 0.695 ns at ss and 0.260 ns at ff after extraction. Run J: 0.486 ns at the tree,
       0.742 ns at ss and 0.277 ns at ff after extraction (``make check-clocks``, misses the 0.7 ns limit, see R23). Run M with the clock pads of R23: 0.675 ns at ss and 0.277 ns at ff, passes
   * - R21
     - Hold at ff stood at +0.016 ns at sign-off in both modes, under the
       flow's 0.05 ns margin.
     - Low
     - The flow repairs hold to 0.1 ns, so that routing leaves at least
       0.05 ns.
     - Sign-off of run J at a5e0b93 (func +0.083 ns and shift +0.083 ns at ff, passes; run I had shift +0.041 ns, under the 0.05 ns aim). Sign-off of run M at 569e130: +0.050 ns at ff in both modes after the clock pads, at the 0.05 ns margin
   * - R22
     - The detailed router's antenna rounds add diodes after the last design
       repair. On run J they took two nand2_2 outputs, with 11 and 22
       diodes, to 1.573 ns of slew against 1.5 and 190.8 fF against 184 at
       ss.
     - Medium
     - A repair stage after routing extracts the routes with the kit's
       OpenRCX rules, runs design repair on them, and routes only the
       changed nets with every other net held as fixed wiring.
     - Sign-off of run J at a5e0b93, electrical (two drivers resized to nand2_4, none over, passes)
   * - R23
     - The tree stage balances on placement parasitics, which price every
       clock wire as met3. After routing, the sparse leaves of the slice
       branches arrive up to 0.3 ns earlier than priced while the lane-gate
       leaves move less than 0.09 ns, so routing adds 0.23 to 0.26 ns of
       skew.
     - High
     - The repair stage pads each leaf that starts more than 0.66 ns before
       the latest clk pin on the extracted routes, with a buffer after the
       leaf's driver, guarded by hold at ff in both modes, setup at ss, clock
       slew and the SRAM capture limit. Routing rounds in new sessions free
       the held neighbours that block a pad's nets.
     - Stage at a9c9931 on run J's routes: 30 pads, skew 0.665 ns at ss and
       0.271 ns at ff, capture and port registers pass (``make check-clocks``
       on a new extraction, ``runs/route.rst``, section 6). Run K at a9c9931
       repeats those pads, but its sign-off fails on what they brought (R24).
       Run M at 569e130: 0.675 ns at ss and 0.277 ns at ff on sign-off's
       parasitics, limit met; aim of 0.55 ns missed (``runs/signoff.rst``,
       section 18)
   * - R24
     - The pad step times each candidate with the leaf net's extraction
       detached, since the leaf's driver changes, so pads on sparse leaves
       were timed against pin loads alone. Held routing also left a spacing
       error that the router did not report.
     - High
     - Each pad drives the leaf's extracted wire capacitance as a lumped
       load while it is chosen. Each routing round is checked with
       ``drt::check_drc`` around the routed nets in a session of its own,
       and the nets it names are routed in the next.
     - Stage at f9808ec on a copy of run K's routes, extracted again: skew
       0.666 ns ss, tt clock-pin slew 139.9 ps worst, hold at ff +0.063
       func and +0.055 shift, one spacing error found by the check and
       mended (``runs/route.rst``, section 6.3). Run K at a9c9931 had failed
       sign-off on slew at tt (338.8 ps on 89 pins), hold at ff (-0.034 ns)
       and one met1 spacing error. Run M at 569e130 (one ``make signoff``
       from an empty build folder): SIGNOFF PASS, clock-pin slew 131.0 ps at
       tt, hold +0.050 ns at ff in both modes, routing and DRC clean after one
       mend session (``runs/signoff.rst``, sections 16 and 17)

2 Revision B0
=============

The plan's section on revision B0 was reviewed in the same way, and the
findings below were fixed in it before B0's sources and flow were written.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A0's tree reached 0.467 to 0.486 ns at the tree step and 0.695 to
       0.737 ns on extracted routes without pads, and run M needed 29 clock
       pads for 0.675 ns. A plan that drops the dummy loads and every pad
       after routing leaves B0 over the 0.7 ns limit.
     - High
     - Level balancing and the repair stage's clock pads stay unless a
       tree-only trial shows the skew held without them. The targets do not
       count on the tree's cells.
     - Tree-only trials on B0's placement (``runs/b0.rst``, section 4):
       0.592 ns at ss with the dummy loads and 0.436 ns without them, so B0
       drops them and keeps the repair stage's pads. Run B0-1 on sign-off's
       parasitics: 0.429 ns at ss and 0.162 ns at ff with the SRAM pins,
       0 dummy loads, and no pad needed (check-clocks passes, section 7).
       Run B0-2, whose 36 more clock gates take buffers of their own: 0.625
       ns at ss and 0.212 ns at ff (limit met, aim missed), 0 dummy loads and
       no pad (``runs/b0.rst``, sections 9.3 and 10)
   * - B2
     - The Brent-Kung map alone takes A0 to about 68,000 cells and
       746,000 um2. Only Kogge-Stone with ABC in the generic pass reaches the
       targets on paper, and it was never placed, lost 42 unnamed flip-flops
       and had no known lane-loop slack.
     - High
     - Ripple carries are struck, the candidates are placed through the tree
       and timed at ss before one is chosen, and a merged register is kept
       only where it is named and shown equal.
     - Candidates through the tree (``runs/b0.rst``, section 2): Brent-Kung
       +0.879 ns, Kogge-Stone with ABC -3.858 ns (lanes -0.198 ns), so B0
       takes Brent-Kung. The 42 merges are named and proved in section 3.
       Run B0-1 missed the targets at 66,791 cells and 729,532 um2. Run
       B0-2 takes the lanes alone through ABC (153 cells a lane) and clock
       gates for the enable registers, and passes sign-off at 60,293 cells,
       680,159 um2 and 149.5 mW, with the lane loop at +0.254 ns
       (``runs/b0.rst``, sections 9 and 10)
   * - B3
     - A0 starts at 46.05 percent in a 4,746,238 um2 core. At the recovered
       area B0 starts at 44 to 45 percent in the same core, so the floorplan
       check of 46 plus or minus 1 fails.
     - Medium
     - The check keeps its rule for B0, and the miss stands in
       ``signoff/pending`` with its figure and the reason (the slot is
       fixed).
     - ``scripts/check_floorplan.tcl`` on B0: 44.8 percent on B0-1's sources
       and 43.7 percent on B0-2's, listed as open under
       ``check_floorplan/rcb_b0``, in CI (``make ci-flow-b0``). The check
       fails on a listed item that passes. The pin check passes on run B0-1
       against the pin plan and run M, on run B0-2 against the pin plan, and in
       run N's ``make signoff`` against the pin plan and A0's database.
   * - B4
     - A locked testbench without a locked pending list counts as an empty
       list, so a B0 row in ``tb/pending`` would fail the lock check at every
       level, the release runs of A0 and A1 included.
     - Low
     - The pending list is locked with the testbench as the one row ``*``.
     - ``signoff lock`` passes with the locked list. B0's bench, coverage and
       mutants pass with the same 53 mutant verdicts as A1's (``make
       bench-b0``)
   * - B5
     - The sign-off target marked a step PASS when it exited 0, and SIGNOFF
       OPEN exits 0, so a level left open with its misses pending would pass
       ``make signoff``.
     - Medium
     - A level's sign-off step reads the verdict of its report, and only PASS
       passes. OPEN is recorded as OPEN and fails the target.
     - ``scripts/run_steps.sh`` with ``scripts/signoff_verdict.py``: a report
       with the verdict OPEN is recorded as OPEN and the steps exit 1, one
       with PASS passes; in run N's ``make signoff`` at
       commit 48b10d0 each level's step read the verdict PASS.

3 Revision C0
=============

The plan's section on revision C0 was reviewed in the same way, and the
findings below were fixed in it before C0's sources and flow were written.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - B0's worst path runs from the slice's one lane stage register to a
       lane accumulator with about 1.1 ns of operand buffers. Copies of that
       register per lane group have the same input, so flat synthesis
       merges them back into one register that drives 64 lanes.
     - Medium
     - Each copy carries a keep attribute, and the slice's flip-flop count
       in the size record shows that the copies survived.
     - ``c0/stage_copies_rtl.patch``. The size record of C0 holds all four
       copies of 26 bits in every slice (``runs/size.rst``, section 9), and
       trial C0-t2 shows no stage path among the worst lane paths
       (``runs/c0.rst``, section 2.1)
   * - C2
     - The bench loads its cases from a fixed folder and takes G from the
       case files, which are locked at G = 48, so a C0 bench with only the
       ID changed expects 768 results a frame, and a G = 64 set written into
       the same folder fails the lock.
     - High
     - The case writer takes the gate count and the output folder, C0's set
       lies in ``tests/cases_c0``, the bench takes the folder at run time
       (``+cases``), and the case check covers both sets.
     - ``make cases-check`` (both sets) and ``make bench-c0`` in CI
   * - C3
     - New runs in the base bench change the lines that A1's patch edits,
       and the apply scripts patch with no fuzz, so A1 and B0 stop building
       and releases 1.0 and 1.1 can no longer be rebuilt.
     - High
     - The released benches stay as locked. C0's additions are a patch of
       its own on B0's bench (``c0/tb.patch``), with better tests for
       mutants 5, 15, 18 and 90. Mutant 16 stays listed with its reason.
     - ``signoff lock``, ``make bench``, ``make bench-b0`` and ``make
       bench-c0`` in CI, and the mutant record
       (``runs/verification_mutants.rst``)
   * - C4
     - With one default release, ``make signoff`` from a clean checkout
       builds only C0, and four levels take about 12 hours, more than a
       session.
     - Medium
     - ``make signoff`` signs off one release chosen by ``RELEASE`` (1.0 for
       A0 and A1, 1.1 for B0, 1.2 for C0, the default), at the thread count
       the release was built with. Its summary names the release, its levels
       and the commit, and fails unless every line reads PASS.
     - The summary ``build/signoff/make_signoff_release.txt``. The README
       lists the command, run and commit of each release
   * - C5
     - B0 passed the 150 ps clock-pin slew limit by 0.13 ps after a leaf
       goal of 0.20 ns at ss came to 0.236 ns extracted, and C0 adds about
       2,000 sinks in the same band.
     - Medium
     - A tree-only trial at G = 64 first. The leaf goal is a setting of the
       variant, 0.18 ns for C0. The tree keeps no dummy loads, and the
       repair stage's pad check, now comparing database names, lets C0 take
       a pad goal of 0.5 ns. The tree checks crowded nets again after its
       leaf slew repair, and the repair stage routes the trunk again on met3
       and met4 before it extracts, since the global router had put the west
       half net on met1.
     - Trials C0-t1 and C0-t2 (0.470 and 0.501 ns of skew at ss at the tree,
       no dummy loads) and the pad check's cases (``runs/c0.rst``, sections
       2.2 and 3); run C0-R1 (0.809 ns extracted) and trial C0-t4 (0.715 ns)
       before the trunk fix (sections 5 and 7); trials C0-t6 and C0-t7
       (section 8). Run C0-R2 (section 9): skew 0.495 ns at ss and 0.188 ns
       at ff, no clock pad after routing, and 107.95 ps of clock-pin slew at
       tt, spare flip-flops included, against the 140 ps aim
