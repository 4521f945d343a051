.. ============================================================================
.. b0.rst                        Revision B0 trials and runs
.. ============================================================================

=============================
Revision B0: Trials and Runs
=============================

1 Case
======

Revision B0 carries A1's function in A0's slot and must come in at no more
than 62,000 placed cells, 700,000 um2 of cell area and 170 mW, with every
limit of A0 still met. Run M's A0 has 86,944 cells and 796,702 um2, and A1
draws 183.8 mW. Most of the area is in the 192 lanes, whose adders carry the
platform's Kogge-Stone prefix trees. B0's sources are A1's with the ID
revision field at 0xB0 (``b0/apply.sh``), and B0 is built as the flow
variant ``b0`` (``flow/b0.mk``, ``flow/config_b0.mk``) in A0's core of
4,874.16 by 973.76 um.

2 Netlist Candidates
====================

Each candidate was synthesized from B0's sources with the flow's passes and
placed through the clock tree in a variant of its own (``b0_bk``,
``b0_ksabc``, ``b0_bkabc``) at commit a864def's flow settings, five threads
each. A fourth, Kogge-Stone with ABC in the generic pass and no full adder
cell map (``b0_abc_nofa``), was placed only. The figures are given below.
Placed cells and area leave out taps, as the size record counts them
(``scripts/size_placed.tcl``), and the slack comes from
``scripts/unit_slack.tcl`` on the tree database at ss with propagated clocks,
scan flip-flops, clock gates, 5 percent OCV and 0.36 ns uncertainty.

=============================== ========= ========= ========= =========== =========
Figure                          A0, run M BK        KS + ABC  BK + ABC    KS + ABC,
                                (KS map)                                  no FA map
=============================== ========= ========= ========= =========== =========
Synthesized cells               76,891    58,138    51,081    48,049      64,555
Synthesized area (um2)          598,199   548,055   506,223   503,387     509,136
Flip-flops                      9,843     9,845     9,805     9,805       9,805
Placed cells                    79,619    60,775    53,788    50,943      67,352
Placed area (um2)               733,021   683,646   646,071   644,617     644,010
WNS at placement, ss (ns)       +2.177    +1.673    -3.909    -4.088      +0.279
WNS after the tree, ss (ns)     +1.914    +0.879    -3.858    -4.212      not run
Lanes after the tree (ns)       +3.156    +2.435    -0.198    -2.920
Bank update (ns)                +3.549    +2.579    -1.136    -3.172
Butterflies (ns)                +2.590    +0.879    -3.523    -4.156
Result FIFOs (ns)               +3.899    +2.833    -3.858    -4.212
=============================== ========= ========= ========= =========== =========

The A0 column is run M, whose RTL holds 4 flip-flops fewer than A1's. With
ABC in the generic pass the adders come out as ripple chains, which the
flow's adder map then builds from full adder cells of about
0.8 ns each at ss. The worst path of ``b0_ksabc`` runs through 16 of them,
from a butterfly register into a result FIFO entry.

.. code-block:: text

   gen_slice[2].u_slice.u_butterfly.high_sum_q[0]$_DFFE_PP_/Q  0.912
   _80742_/COUT (sky130_fd_sc_hd__ha_4)                          1.493
   _78926_/COUT (sky130_fd_sc_hd__fa_2)                          2.294
   ...                      (fourteen more fa_2 carries)
   gen_slice[2].u_slice.u_result_fifo.entry[3][16]$_DFFE_PP_/D 14.750
   slack (VIOLATED)                                             -3.909

Without the full adder map the same netlist meets at placement, but ABC's
small gates give it 6,600 more cells than Brent-Kung, against the 62,000
cell target. B0 therefore takes the Brent-Kung map with no ABC in the
generic pass everywhere. Every unit meets at the tree with it, the
butterflies by the least, so no delay map is kept on any path.

3 Merged Registers
==================

Flat synthesis merges registers whose inputs become the same net. The two
ABC candidates hold 9,805 flip-flops, 42 fewer than A1's 9,847. The flow's
synthesis was run again by hand with every merge logged (``yosys -g``), and
each rerun wrote a netlist equal byte for byte to the flow's. All 42 are
least significant bits of a sum and a difference of the same operands,
which are equal (both are a XOR b).

========================================================= ==================================
Registers merged by the ABC candidates alone               Survivor
========================================================= ==================================
``u_butterfly.low_difference_{i,q}[0]``, slices 2 and 3    ``low_sum_{i,q}[0]``
``u_butterfly.high_difference_{i,q}[0]``, slices 2 and 3   ``high_sum_{i,q}[0]``
``u_result_fifo.entry[1..3][0,18]``, slices 0 to 2         ``entry[0][0,18]``
``u_result_fifo.entry[5..7][0,18]``, every slice           ``entry[4][0,18]``
``u_result_fifo.entry[0..2][0,18]``, slice 3               ``entry[3][0,18]``
========================================================= ==================================

A1 itself merges 22 registers of the same kind, and the Brent-Kung netlist
of B0 merges 24, which are the 2 flip-flops it has fewer than A1. The butterfly
pairs and the FIFO entries written in one push were proved equal by
k-induction (SymbiYosys with yices) on B0's RTL, and a deliberately false
property failed at the first step. The FIFO entries of the two halves of a
butterfly output agree once both butterfly stages have loaded, which holds
because the control unit issues a gate's four reads in period order. That
condition rests on reading the RTL, not on a proof. The proof scripts were
run in a scratch folder and are not part of the project.

A merged register leaves the scan chains one cell shorter, and its survivor
drives both fanouts, so no logic becomes unobservable. No fault simulation
was run. Since B0 keeps the Brent-Kung netlist, the 42 ABC merges are not in
B0, and B0's own 24 are covered by sign-off's equivalence check of the
netlist against the RTL.

4 Clock Tree
============

The tree step was tried alone on ``b0_bk``'s placement, each variant in a
folder of its own at three threads, with the figures of ``4_cts.rpt`` on
placement parasitics. A0's tree settings gave 0.764 ns of skew at ss on
B0's placement. The late pins were SRAM clock pins and capture registers
whose leaves had two or three pads in series. The early-leaf step timed
every leaf once and padded each early one, so a register on one of the
builder's inner nets made that net a leaf, and its pad delayed every leaf
below it, which was padded as well.

The clock wire estimate was fitted on run M. Of its 1,501 clock nets the
placement estimator prices only the 291 trunk, branch and pad nets with the
clock wire setting, and the leaves with the signal setting (met1), whose
capacitance came within 2 percent of extraction. On the nets that the setting
reaches, extraction gave 0.640 ohm and 0.1934 fF per um against the
platform's 0.157 and 0.215, and timing run M's tree with the fitted values
moved the estimated skew from 0.486 to 0.476 ns and narrowed the drift to
extraction from 0.459 to 0.436 ns.

===== ==================================================== ======= ======= ====== ======= ================
Trial Settings                                             Skew ss Skew ff Pads   Dummy   Port registers,
                                                           (ns)    (ns)           loads   ss (ns)
===== ==================================================== ======= ======= ====== ======= ================
b0_bk A0's                                                 0.764    0.335  204    1,139   -0.269, +0.156
t1    fitted clock wire                                    0.772    0.320  175    1,071   -0.313, +0.272
t2    fitted clock wire, no dummy loads                    1.000    0.427  209    0       -0.310, +0.279
t3    as t1, pads in rounds                                0.945    0.350  220    1,071   -0.115, +0.083
t4    as t2, pads in rounds                                0.950    0.427  244    0       -0.230, +0.138
t5    as t3, no pad on a net that feeds clock buffers      0.592    0.242  120    1,060   -0.083, +0.087
t6    as t5, no dummy loads                                0.436    0.191  180    0       -0.114, +0.101
t7    as t6, clkbuf_4 and clkbuf_8 in the builder          0.828    0.316  359    0       -0.211, +0.160
===== ==================================================== ======= ======= ====== ======= ================

Trials t5 and t6 ran on a placement made again with B0's 15 percent repair
margins, the others on the 30 percent placement of ``b0_bk``. In rounds
(``CLOCK_PAD_ROUNDS``), each round pads only the early leaves with no early
leaf above them and times the rest again, and a net that also feeds clock
buffers is left to the register moves that follow. With that rule the
builder's dummy loads only widened the spread, so B0 builds its tree with
``-dont_use_dummy_load``. Smaller tree buffers (t7) gave 2,012 builder
buffers in place of 1,323 and twice the pads for the same cell area, so the
builder keeps its clkbuf_16. The repair stage's clock pads after routing stay,
as in A0. A0 keeps its own settings, and its results do not change: A0's
floorplan and tree stages, run again at 8 threads from run M's placement
with the changed scripts, gave databases equal byte for byte to run M's
(``2_floorplan.odb``, ``4_1_cts.odb``, ``4_cts.odb``). Its global route
stage, run the same way, gave the same diode, jumper, repair and wire
length lines in its log as run M, a DEF equal to run M's and the same
676,624 route guides, although the two database files differ in bytes.

5 Repair Margins and Antennas
=============================

A0 repairs to 30 percent under every capacitance and slew limit, to leave
room for the antenna diodes that come after the last repair. On run M's
global route database ``scripts/antenna_loads.py`` found 4,241 diodes on 696
nets, each diode 0.981 fF, and their load was at most 13.3 percent of the
driver's capacitance limit (median 0.9 percent, 95th percentile 7.4
percent).

.. code-block:: text

   13.3%   25 diodes  sky130_fd_sc_hd__nand2_2/Y       _049317_
   12.5%   14 diodes  sky130_fd_sc_hd__ha_1/SUM        gen_slice\[2\].u_slice.update_q\[0\]
   11.8%   41 diodes  sky130_fd_sc_hd__sdfxtp_4/Q      gen_slice\[3\].u_slice.u_bank.u_sram0.write_data\[12\]

B0 sets both margins to 15 percent, and the repair stage after routing
mends whatever the diodes push over on extracted parasitics. Up to 41
diodes sat on one net into an SRAM data pin, so B0 runs the antenna repair
with layer jumps first (``ANTENNA_JUMPERS``) and places diodes only where a
jump did not serve. The margins are checked again on B0's own routed nets in
section 7.

The antenna repair at global route keeps A0's ratio margin of 30 percent.
On B0's tree the jumps came first (423 jumps) and 3,758 diodes followed, on
429 nets, against 4,243 on run M. Of those, 1,479 sit on 50 nets with 20 or
more each, mostly the buffered sample and code nets that reach every lane
of a slice, where a diode goes beside each gate, and 269 on 12 nets into
SRAM pins (up to 58 on one). A trial of the global route step alone with a
10 percent ratio margin (variant ``b0_g1``, five threads) placed 2,029
diodes and 240 jumps with no overflow, so about 1,700 cells could go if the
detailed router's own antenna rounds absorb what the smaller margin leaves.
B0-1 keeps 30 percent.

On B0's own global route database, after its antenna repair, the diodes
added at most 22.6 percent of a driver's capacitance limit (``update_q[4]``
of slice 2, a ``fa_1`` output with 23 diodes), with a median of 0.6 percent
and a 95th percentile of 10.8 percent, so the 15 percent margin covers all
but the worst few nets. The repair stage is there for those, and section 7
shows where it fell short.

6 Lane Adder Study
==================

Rewrites of ``rcb_lane`` were synthesized alone and in a top of eight lanes
with the flow's passes, and each was proved equal to the current lane
(yosys ``equiv_induct`` and a SAT miter). The best, a 7-bit add of the low
bits with an increment or decrement of the upper six, saved 66 to 107 um2
per lane (3.6 to 5.9 percent) but added 16 to 19 cells per lane, about 3,000
over the block, and gave up 0.64 ns of lane slack. Another form saved 58 to
68 um2 and one cell per lane. Neither was placed, and a change of the lane's
RTL text redraws its mutants, where the bench catches 26 of 30 at a bar of
26, so B0 keeps A1's lane.

6.1 Clock Gating Trial
----------------------

B0's synthesis keeps 2,521 enable flip-flops (``edfxtp``, scanned as
``sedfxtp``), 10 um2 each larger than a plain scan flip-flop. In a scratch
copy of B0's sources, the FIFO storage halves, the three butterfly register
groups and each SEQ word were clocked through the project's clock gate
wrapper instead (36 more ``sdlclkp_4`` cells, forced on by ``test_mode``).
The bench passed on that copy (``--only design,bench``, 16 of 16 items), and
the copy was synthesized and placed in variant ``b0_gate`` at eight threads.

============================== ============ ============
Figure                         B0 (t6)      Gated trial
============================== ============ ============
Enable flip-flops              2,521        209
Clock gates                    12           48
Synthesized area (um2)         548,055      525,848
Placed cells                   60,905       60,704
Placed area (um2)              677,951      651,534
WNS at placement, ss (ns)      +0.912       +1.735
============================== ============ ============

The trial takes 26,417 um2 and 201 cells out at placement. It was not taken
through the tree, so the balancing of 36 more gated branches and the power
saved are not known. Its sources were a scratch copy and are not kept.

7 Run B0-1
==========

7.1 Build
---------

Run B0-1 is the first B0 layout. It takes the placement and tree of trial
t6, whose tree settings were given on the command line and equal those of
``flow/config_b0.mk`` at commit b50af90, on a placement made at three
threads from inputs equal to variant ``b0``'s. From global route on it ran
in variant ``b0`` at eight threads with the flow of commit b50af90. The
stage times are listed below.

================================ ========= =========
Stage                            Threads   Time (s)
================================ ========= =========
Synthesis                        8         101
Floorplan, global placement      3         149
Placement                        3         707
Clock tree and shift hold        3         559
Global route and antennas        8         1,071
Detailed route and antennas      8         4,079
Extraction and repair            8         436
Route check, mend, check         8         159
Final database and GDS           8         6
================================ ========= =========

Detailed routing took 17 iterations over three antenna rounds, against
run M's 97 minutes, with the violations below. The antenna rounds added
158, 6 and 3 diodes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24160.
   [INFO DRT-0199]   Number of violations = 9279.
   [INFO DRT-0199]   Number of violations = 7029.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The repair stage found the routed tree already inside the pad goal, so it
added no clock pad, and it resized 4 cells and added 8 buffers for 14 slew
and 6 capacitance misses on its own extraction. Its routes passed the
router's check after one mend session.

.. code-block:: text

   route_repair: clk skew at ss 0.429 ns, 4.677 to 5.106 ns, clock pin slew at ss up to 0.216 ns
   route_repair: 0 clock pads
   route_repair: 12 cells added or resized, 35 nets to route

7.2 Cells and area
------------------

The routed database is split by kind below with ``scripts/size_placed.tcl``,
beside run M's. Fill, decap and taps are left out, as the targets count.

====================================== ====== ========== ====== ==========
Kind                                   Run M  Area (um2) B0-1   Area (um2)
====================================== ====== ========== ====== ==========
Synthesized gates                      64,699    378,019 45,970    324,843
Synthesized registers (scan)            9,831    291,093  9,833    290,215
Spare cells                             2,123     17,874  2,123     17,870
Clock tree buffers and inverters        1,525     36,131  1,549     35,609
Clock tree dummy loads                  1,082     10,810      0          0
Antenna diodes                          4,479     11,208  3,925      9,822
Hold buffers                              255      2,552    335      3,353
Repair buffers                          2,516     44,377  2,623     43,730
Other (gates, ties, latch, port cells)    434      4,638    433      4,090
Total                                  86,944    796,702 66,791    729,532
Target of B0                                             62,000    700,000
====================================== ====== ========== ====== ==========

The synthesized gates and registers came down by 18,727 cells and
54,054 um2, and the dummy loads and 554 diodes went, but B0-1 still holds
4,791 cells and 29,532 um2 more than its targets. The repair buffers did not fall with the 15 percent
margins, since most of them are the resizer's long-wire buffers
(``wire*``, 1,340 cells).

7.3 Sign-off
------------

``signoff run signoff/rcb_b0.toml -j 12`` on B0-1 gave SIGNOFF FAIL with 24
checks passed, frozen, rebuilt, levels and faults not applicable, in 41
minutes, most of it in DRC with the density deck. The failed checks were
routing, lvs, slack, electrical, goals and record.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst gen_slice[0].u_slice.u_bank.u_sram1.u_macro/addr0[6] 1.595 ns (at most 1.5)
   FAIL  slack        41 of 42 items passed
         fail hold/shift/ss_100C_1v60: -0.02424 ns (at least 0), u_regs.read_data[18]$_SDFFCE_PP0P_/Q to u_apb.prdata[18]$_DFF_PN0_/D; 3 of 32812 endpoints miss
   FAIL  routing      5 of 6 items passed
         fail rules/Short/met1: 3 ... gen_slice[1].u_slice.update_q[6] and inst:_85455_ at 1964.430 485.010 um
   FAIL  lvs          9 of 10 items passed
         fail shorts: 1 shorts: gen_slice[1].u_slice.update_q[6] ... with the inside of _85455_
   FAIL  goals        6 of 8 items passed
         fail placed_cells: 66791 (at most 62000)
         fail cell_area_um2: 7.2953e+05 (at most 7e+05)
   ERROR record       runs/signoff.csv has no row for rcb_b0

The four misses besides the goals have causes of their own, found from the
reports.

- Slew. The net into ``addr0[6]`` of slice 0's second SRAM carries 69
  antenna diodes, 58 from global route and 11 from the detailed router's
  rounds, on a ``sdfxtp_4`` that drives both SRAMs of the pair. The repair
  stage's own extraction showed the pin at 1.60 ns and repair left it
  there. A0 kept these nets under the limit with its 30 percent margin.
- Hold. In shift, ``clk`` and ``pclk`` come from one source, and the
  ``pclk`` tree was padded to the ``clk`` mean on placement parasitics.
  Extracted, B0's ``clk`` tree came 0.3 ns earlier than estimated and the
  chain of 20 ``pclk`` pads a little later, so three ``clk`` to ``pclk``
  paths of the register read data miss by up to 24 ps at ss. Hold at ff
  holds, at +0.005 ns in shift and +0.072 ns in func.
- Short. The repair stage resized ``_85455_`` for a slew miss, and the
  larger cell lies under a held met1 wire of ``update_q[6]``, which it did
  not route again. Its own check, around the nets it routed, did not look
  there. This is the hazard that the stage's comment names for a repair
  margin, met here at no margin.
- Record. The record check needs a row of B0's figures in
  ``runs/signoff.csv``, which only the deciding run writes (``--record``).

The figures that passed are listed below against run M.

=============================================== ============== ==============
Figure                                          Run M (A0)     B0-1
=============================================== ============== ==============
Setup, func, ss (ns)                            +1.985         +0.735
Setup, shift, ss (ns)                           +22.498        +21.484
Hold, func, ff (ns)                             +0.050         +0.072
Hold, shift, ff (ns)                            +0.050         +0.005
Hold, shift, ss (ns)                            +0.246         -0.024
Clock skew, sign-off (ns)                       0.673          0.428
Clock-pin slew at tt (ps)                       131.0          106.9
Power at tt, workload (mW)                      188.9          167.4
Of which SRAMs, clock, sequential, logic (mW)   65.4, 45.6,    65.4, 35.7,
                                                42.3, 35.6     38.9, 27.4
Static drop, VDD and VSS (percent)              2.39, 2.24     2.13, 1.94
Placed cells                                    86,944         66,791
Cell area (um2)                                 796,702        729,532
Utilization, routed (percent)                   50.0           48.6
DRC, with the density deck on B0                clean          clean
=============================================== ============== ==============

The worst setup path of B0-1 runs from a drain enable register into a
butterfly register of slice 0, where the Brent-Kung carries leave 0.735 ns.

The tree step of B0-1 (trial t6) padded 180 early leaves, against 93 in
run M's tree step, and the repair stage after routing added none, against
run M's 29. The clock network drew 35.7 mW at tt against run M's 45.6 mW.

7.4 Project Checks
------------------

Every project check that A0 has, the ECO gate lists aside, ran on B0-1 with
sign-off's parasitics, and so did the pin check.

=============================== ======================================================= =======
Check                           Result                                                  Verdict
=============================== ======================================================= =======
check-clocks                    skew 0.429 ns at ss and 0.162 ns at ff with the SRAM    PASS
                                pins, port registers 0.103 and 0.049 ns off their
                                mean, capture registers -0.004 to +0.001 ns of clk1
check-spares                    193 groups, 17,870 um2, 2.45 percent of the cell area,  PASS
                                farthest cell 112.3 um from a spare flip-flop
check-pins                      205 pins and 233 shapes equal to the pin plan and to    PASS
                                run M's database
scan-sim                        eight chains of 1,253 and 1,254 flops, traced and       PASS
                                flushed
capture-sta                     setup +23.566 ns (clk) and +21.484 ns (pclk) at ss,     PASS
                                hold +0.107 and +0.173 ns at ff
lockup-paths                    shift hold into the lockup latch 0.814 ns at ff,        PASS
                                25.240 ns out of it
reset-sim, netlist              no unknown control output after reset, ID 0x524342B0    PASS
                                read (see below)
=============================== ======================================================= =======

The pin check (``scripts/check_pins.tcl``) was seen to fail on bad inputs
before it was used: a copy of the pin plan with ``adc_rx1_i[2]`` moved by
one track and ``pclk`` and ``presetn`` swapped (5 differences), a plan line
that cannot be parsed, an A0 database that is missing, and a copy of run M's
database with ``res_valid`` moved by 0.46 um. Each ended in ``check_pins:
FAIL``, and run M and A1 passed against the plan and each other.

The netlist reset simulation first failed on B0-1, since its testbench
expected A0's ID (``ID read 524342b0 ... expected 524342a0``). The
testbench now takes the expected ID as ``+id``, which ``scripts/reset_sim.sh``
passes from ``RESET_SIM_ID``, and B0's step gives 524342B0. Run again so on
B0-1's netlist it passed in 18 s, and the RTL run of A0 still passes with
A0's ID.

The hand-off views of B0-1 were built by ``make views HANDOFF_VARIANT=b0
HANDOFF_SIGNOFF=build/signoff/rcb_b0``, and all 11 read-backs passed
(``read_views: 11 passed, 0 failed``).

8 Open Items after B0-1
=======================

B0-1 is the first of
the three attempts that a missed target allows. Its misses stand in
``signoff/pending``, and each has a cause that the next attempt can act on.

- Cells and area. Clock gating of the enable flip-flops took 26,417 um2
  out at placement (section 6.1), and the global route trial at a 10
  percent antenna ratio margin about 1,700 diodes (section 5). Together they
  would bring B0-1 to about 699,000 um2 and 64,900 cells, so area would come
  just under its target and the cell count would still be about 2,900
  over. The
  1,340 long-wire repair buffers and the 335 hold buffers are the next
  levers for cells, and so are the lanes themselves: with ABC in the
  generic pass they held 153 cells each against Brent-Kung's 180 (about
  5,200 fewer over 192 lanes) at -0.198 ns of lane slack after the tree,
  so ABC for the lanes alone, with a carry that keeps its depth, would
  reach the count if the lane loop can be closed. The lane rewrite of section 6 waits for the mutant draw
  it would bring.
- SRAM pin slew. The nets into the SRAM pins carry up to 69 diodes. They
  need a repair margin of their own, or layer jumps near the pins, so that
  the repair stage does not meet them at the limit.
- Shift hold at ss. The ``pclk`` pads are set on placement parasitics. The
  repair stage can time them again on the extracted routes and add hold
  buffers on the ``clk`` to ``pclk`` paths that miss.
- Short. The repair stage must route again every held net whose wires lie
  over a cell that it resizes, or resize only within the footprint.

``make signoff`` builds all three levels, with A0 and B0 side by side, but
no single make run of it has been made. A0's stages up to global route were
shown to reproduce run M with the changed scripts (section 4), and A1's
stage was not run again. The ABC merges were proved in a scratch folder
whose scripts are not kept.

9 Attempt 2
===========

The second attempt acts on every item of section 8. Its sources, flow and
settings are those of commit 58638e4, and its layout is built by the one
``make signoff`` that builds all three levels (section 10).

9.1 Lanes through ABC alone
---------------------------

``flow/synth_modules.tcl`` is sourced by the flow's canonicalization step
(``SYNTH_CANONICALIZE_TCL``). It runs yosys's coarse and fine generic passes
on the modules that ``SYNTH_ABC_MODULES`` names, with the flow's
Kogge-Stone carry map and ABC in the generic pass as ``synth`` runs it, and
fails if a pattern matches no module or leaves an arithmetic cell behind.
B0 names ``rcb_lane*``, so the 192 lanes reach the flat synthesis as
generic gates, whose full adders it finds and maps, and every other unit
keeps the Brent-Kung carries without ABC. No register is merged in a lane,
since each of its 26 flip-flops holds its own bit. Sign-off's equivalence
check covers the mapping like any other.

On B0's sources with the clock gates of section 9.2, synthesis went from
58,182 cells (trial ``b0_gate``) to 52,583, 29.2 fewer a lane. Placed in
trial ``b0_lg`` (eight threads), the block held 54,960 cells and
622,065 um2 without taps, against 60,704 and 651,534 for ``b0_gate`` and
60,905 and 677,951 for B0-1's placement.

.. code-block:: text

   Kind                                    Cells   Area (um2)
   Synthesized gates                       40360       295505
   Synthesized registers (scan)             9833       266939
   Lane clock gates                           48         1081
   Resizer, load_slew*                       749        17900
   Resizer, wire*                           1391        18010
   Total without taps, fill and decap      54960       622065

The lane loop is now the block's worst path. After the tree it missed by
0.022 ns on ``b0_lg`` and by 0.017 ns on the tree of section 9.3, from a
stage register of the slice through the operand buffers (about 1.1 ns)
and a chain of six full adders (about 1.1 ns each at ss) into the lane
register:

.. code-block:: text

   5.543 ^ gen_slice[2].u_slice.stage_i[12]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
   6.321 v gen_slice[2].u_slice.stage_i[12]$_DFF_P_/Q
   ...     wire and load_slew buffers, ha_1, six fa_1 carries, nand3, ha_1, a211o, xor2
  17.091 ^ gen_slice[2].u_slice.gen_lane[44].u_lane.total_i[11]$_DFF_P_/CLK
  -0.017   slack (VIOLATED)

B0-1's worst path gained 0.3 ns from the tree step to extraction (+0.404
to +0.710 ns), so the repairs after the tree and at global route aim at
0.1 ns above the cycle (``SETUP_SLACK_MARGIN``) rather than at zero.

9.2 Clock gates of the enable registers
---------------------------------------

``b0/clock_gating_rtl.patch`` gives the butterfly hold, low and high groups,
the two halves of each result FIFO and each base sequence word a clock gate
of the project's wrapper (Specification, section 13.2), the change that
trial ``b0_gate`` placed in section 6.1. ``make bench-b0`` on the patched
sources passed every item: 16 of 16 bench items, coverage, and the mutants
at 26 of 30 and 19 of 20 with the same five survivors (5, 15, 16, 18 and 90)
as A1 and B0-1.

9.3 Tree with the new gates
---------------------------

On ``b0_lg`` the 36 new gates hung on each slice's lane gate buffer beside
the lane gates. That buffer's load tripled, its nets were split, the quarter
nets carried 0.79 ns of slew, and the lane branches came late:

.. code-block:: text

   b0_lg    sinks_slow  9909 pins, insertion 5.084 to 5.859 ns, skew 0.775 ns
   b0_lg1   sinks_slow  9909 pins, insertion 4.985 to 5.480 ns, skew 0.495 ns
   b0_lg2   sinks_slow  9909 pins, insertion 4.955 to 5.480 ns, skew 0.525 ns

In ``b0_lg1`` the gates other than the lane gates take a buffer of their own
beside the lane gate buffer of their region (``flow/clock_tree.tcl``, made
only where such a gate exists, so A0's tree is unchanged). Skew came to
0.495 ns at ss and 0.268 ns at ff, the port registers to -0.174 to +0.119 ns
of their mean, and every gated group to within 5.02 to 5.33 ns. ``b0_lg2``
balanced each slice's lane gates to that slice's free registers instead of
all free registers, since slice 2's branch came 0.2 ns after the others. It
gave 0.525 ns of skew, port registers to -0.231 ns and a worse lane loop,
because the loop's stage registers sit on a leaf 0.2 ns after their own
slice's mean, so it was not kept.

9.4 Repair margins, antennas and the repair stage
-------------------------------------------------

- Margins. The capacitance and slew margins go to 25 percent, from B0's own
  worst nets: its diodes took up to 22.6 percent of a driver's capacitance
  limit at global route, and B0-1's SRAM address pin came 0.32 ns (21.3
  percent of the 1.5 ns limit) over the 1.275 ns that 15 percent repairs to.
  The 15 percent margin had saved no repair buffers against A0's 30.
- Antennas. The ratio margin at global route goes to 10 percent (trial
  ``b0_g1``: 2,029 diodes against 3,758), with jumps first as before.
- Shift hold at ss. In B0's shift-mode hold repair after the tree the clk
  to pclk paths carry 0.3 ns more hold uncertainty
  (``SHIFT_CROSSING_HOLD_MARGIN``), the error of the clk tree's estimate
  on B0-1. On ``b0_lg1`` the repair then met 70 endpoints under the goal,
  against 29 on B0-1, and added 55 buffers, against 24.
- Short. Where a variant sets ``REPAIR_REROUTE_COVERED``, the repair stage
  routes again each held net whose met1 lies on or within the layer's
  spacing of a pin or obstruction of a cell that it added or resized
  (``held_routing::covered``). On B0-1's final database, with ``_85455_`` as
  the changed cell, it found ``gen_slice[1].u_slice.update_q[6]``, the net
  of the short, and ``gen_slice[1].u_slice.dump_q[5]`` beside it, in 41 s.
  On B0-1's database before the repair stage, where ``_85455_`` was still
  an ``fa_1`` in another orientation, it found none.


10 Run B0-2
===========

10.1 Build
----------

Run B0-2 is the B0 stream of one ``make signoff`` (``SIGNOFF_ARGS=--record``)
from an empty build folder, in a clean clone of commit 087c64b with an empty
``HOME``, beside the A0 and A1 stream. B0 ran at seven threads and its
sign-off at six jobs. The stage times are listed below.

================================ ========= =========
Stage                            Threads   Time (s)
================================ ========= =========
Synthesis                        7         141
Floorplan                        7         29
Global placement                 7         89
Placement                        7         515
Clock tree and shift hold        7         478
Global route and antennas        7         1,671
Detailed route and antennas      7         3,726
Extraction and repair            7         237
Route check                      7         23
Final database and GDS           7         6
Sign-off (``signoff run``)       6 jobs    2,750
================================ ========= =========

After the tree the worst setup slack was +0.027 ns and the skew 0.455 ns
at ss. Global route had no overflow. Its timing repair, aiming 0.1 ns above
the cycle, met 369 endpoints under that goal, resized 426 cells, added 122
buffers and 23 hold buffers, and ended at +0.100 ns. The antenna repair
placed 245 jumps and 2,649 diodes, against 3,758 diodes on B0-1. Detailed
routing reached no violations after 11 iterations, and its three antenna
rounds added 134, 3 and 1 diodes.

The repair stage found no slew or capacitance miss on its extraction, so it
changed no cell and routed no net, and added no clock pad, since the
routed tree came within its 0.66 ns goal.

.. code-block:: text

   route_repair: clk skew at ss 0.633 ns, 4.543 to 5.176 ns, clock pin slew at ss up to 0.236 ns
   route_repair: 0 clock pads
   worst slack max 0.255
   worst slack min 0.075
   route_repair: 0 cells added or resized, 0 nets to route

10.2 Cells and area
-------------------

================================ ====== ========== ====== ========== ====== ==========
Kind                             Run M  Area (um2) B0-1   Area (um2) B0-2   Area (um2)
================================ ====== ========== ====== ========== ====== ==========
Synthesized gates                64,699    378,019 45,970    324,843 40,360    300,090
Synthesized registers (scan)      9,831    291,093  9,833    290,215  9,833    267,540
Spare cells                       2,123     17,874  2,123     17,870  2,123     17,871
Clock tree buffers and inverters  1,525     36,131  1,549     35,609  1,751     38,089
Clock tree dummy loads            1,082     10,810      0          0      0          0
Antenna diodes                    4,479     11,208  3,925      9,822  2,787      6,974
Hold buffers                        255      2,552    335      3,353    435      4,354
Repair buffers                    2,516     44,377  2,623     43,730  2,715     41,265
Other (gates, ties, latch, ports)   434      4,638    433      4,090    289      3,976
Total                            86,944    796,702 66,791    729,532 60,293    680,159
Target of B0                                        62,000    700,000 62,000    700,000
================================ ====== ========== ====== ========== ====== ==========

B0-2's other cells are the 48 clock gates (12 lane gates and the 36 of
section 9.2, which ``scripts/size_placed.tcl`` lists under its label "Lane
clock gates"), 55 ties, the lockup latch, 184 scan enable and port buffers
and one buffer. Its repair buffers are the resizer's ``wire`` (1,514),
``load_slew`` (822), ``rebuffer`` (131), ``input`` (98), ``output`` (83),
``max_cap`` (31), ``clone`` (25) and ``split`` (11) cells.

10.3 Sign-off
-------------

``signoff run signoff/rcb_b0.toml --record`` in the make run gave **SIGNOFF
PASS** with 28 checks passed, and lock, frozen, rebuilt, levels, faults and
record not applicable. The lock was not compared there, since the clone has
no lock beside it, and the record was written, not compared.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2750 s
   PASS  goals        8 of 8 items passed
         placed_cells 60293 (at most 62000); cell_area_um2 6.8016e+05 (at most 7e+05); power_mw 149.55 (at most 170)
   SIGNOFF PASS rcb_b0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=============================================== ============== ============== ==============
Figure                                          Run M (A0)     B0-1           B0-2
=============================================== ============== ============== ==============
Setup, func, ss (ns)                            +1.985         +0.735         +0.254
Setup, shift, ss (ns)                           +22.498        +21.484        +21.726
Hold, func, ff (ns)                             +0.050         +0.072         +0.076
Hold, shift, ff (ns)                            +0.050         +0.005         +0.076
Hold, shift, ss (ns)                            +0.246         -0.024         +0.373
Clock skew, sign-off (ns)                       0.673          0.428          0.625
Clock-pin slew at tt (ps)                       131.0          106.9          149.9
Worst SRAM pin slew at ss (ns)                                 1.595          1.309
Power at tt, workload (mW)                      188.9          167.4          149.5
Of which SRAMs, clock, sequential, logic (mW)   65.4, 45.6,    65.4, 35.7,    65.4, 29.3,
                                                42.3, 35.6     38.9, 27.4     29.6, 25.1
Static drop, VDD and VSS (percent)              2.39, 2.24     2.13, 1.94     1.95, 1.70
Placed cells                                    86,944         66,791         60,293
Cell area (um2)                                 796,702        729,532        680,159
Utilization, routed (percent)                   50.0           48.6           46.5
DRC, with the density deck on B0                clean          clean          clean
=============================================== ============== ============== ==============

The worst setup path is a lane loop of slice 3, from the stage register
``stage_i[18]`` to ``gen_lane[43].total_i[11]``. The worst clock pin slew at
tt, 149.87 ps on ``spare_174_flop/CLK``, passes the 150 ps limit by
0.13 ps, the smallest margin of the run. The skew of 0.625 ns meets the
0.7 ns limit and misses the 0.55 ns aim, where B0-1 met it (section 10.5).

10.4 Project checks
-------------------

=============================== ======================================================= =======
Check                           Result                                                  Verdict
=============================== ======================================================= =======
check-clocks                    skew 0.625 ns at ss and 0.212 ns at ff with the SRAM    PASS
                                pins, port registers 0.158 and 0.059 ns off their
                                mean, capture registers -0.003 to -0.000 ns of clk1
check-spares                    193 groups, 2.63 percent of the cell area, farthest     PASS
                                cell 102.3 um from a spare flip-flop
check-pins                      in the make run: FAIL before any comparison, on an      FAIL,
                                empty ``CHECK_PINS_A0``; run again by hand on the same  then
                                database: 205 pins and 233 shapes, 0 differences from   PASS
                                the pin plan
scan-sim                        eight chains of 1,253 and 1,254 flops, traced and       PASS
                                flushed
capture-sta                     setup +23.642 ns (clk) and +21.726 ns (pclk) at ss,     PASS
                                hold +0.114 and +0.201 ns at ff
lockup-paths                    worst shift hold through the lockup latch 0.748 ns      PASS
reset-sim, netlist              ID 0x524342B0 read, no unknown control output           PASS
=============================== ======================================================= =======

The pin check failed in the make run because B0's stream started before A0's
database existed, and ``flow/b0.mk`` then passed ``CHECK_PINS_A0`` empty,
which the check refuses (``check_pins: FAIL (CHECK_PINS_A0 is set but
empty)``). Commit 7cd3e12 leaves the variable out in that case. The same
check run by hand in the clone, without the variable, passed against the pin
plan. The make run ends with the pin check of B0 against A0's database once
both streams are done.

The hand-off views of B0-2 were built in the clone by ``make views
HANDOFF_VARIANT=b0 HANDOFF_SIGNOFF=build/signoff/rcb_b0``, and all 11
read-backs passed (``read_views: 11 passed, 0 failed``).

``signoff run signoff/rcb_b0.toml --release -j 5`` from the main checkout,
whose sign-off files were those of 087c64b with B0-2's record rows added to
``runs/signoff.csv`` (committed in 7137bee), on B0-2's build named by ``-D b0``
and ``-D results``, gave **SIGNOFF
PASS** with 30 checks passed, lock and record among them, and frozen,
rebuilt, levels and faults not applicable. The release bars therefore pass
on B0-2's build, but the release waits for the clean make run of section 11.

In the same make run the A0 stream gave SIGNOFF PASS for ``rcb`` (28
checks passed) and passed every project check, and its recorded figures
equal run M's rows of ``runs/signoff.csv`` to the digit. A1's metal-only
stage routed clean in four sessions, as on run M, and gave SIGNOFF PASS for
``rcb_a1`` (29 checks passed), with the layer XOR and A1's scan flush
passing and its recorded figures equal to its rows. The last step, B0's pin
check against A0's database, passed (205 pins, 233 shapes, 0 differences).
The make target still ended in error, on the one failed step of section
10.4.

10.5 Against the targets
------------------------

B0-2 meets the three targets of B0: 60,293 placed cells against 62,000,
680,159 um2 against 700,000 and 149.5 mW against 170. Against B0-1 the
lanes gave 5,302 cells and 28,342 um2 at synthesis, the clock gates about
22,700 um2 of flip-flop area, and the antenna margin 1,138 diodes. The cost
is in the tree: 202 more clock buffers for the 36 gated groups, and a skew
of 0.625 ns where B0-1 had 0.428. The repair stage's clock pads aim at
A0's 0.66 ns goal, so they did not act on B0-2's 0.633 ns.

11 Run N and Release 1.1
========================

Run N is one ``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder, in a clean clone of commit 48b10d0 with an empty ``HOME``. It built
and signed off A0, A1 and B0: the A0 and A1 stream at eight threads and the
B0 stream beside it at seven, with six sign-off jobs each. It started at
10:34 and ended at 16:19, 20,705 s in all. The B0 stream took 11,190 s
(GDS after 7,686 s); the A0 stream reached its GDS after 9,900 s, and A1's
metal-only stage routed clean in four sessions. Every line of the three
summaries (``build/signoff/make_signoff.txt``, ``make_signoff_a1.txt`` and
``make_signoff_b0.txt``) reads PASS, and the target ended without error.

=============================== =============================================== =======
Step                            Result                                          Verdict
=============================== =============================================== =======
``rcb`` sign-off                28 checks passed                                PASS
A0 project checks               check-clocks, check-spares, scan-sim,           PASS
                                eco-lists, capture-sta, lockup-paths,
                                reset-sim on the netlist
``rcb_a1`` sign-off             29 checks passed                                PASS
A1 layer XOR                    34 layers below mcon equal                      PASS
A1 scan flush                   eight chains                                    PASS
``rcb_b0`` sign-off             28 checks passed                                PASS
B0 project checks               check-clocks, check-spares, check-pins against  PASS
                                the plan, scan-sim, capture-sta, lockup-paths,
                                reset-sim on the netlist (ID 0x524342B0)
B0 pins against A0's database   205 pins, 233 shapes, 0 differences             PASS
=============================== =============================================== =======

B0 came out as B0-2: the repair stage printed the same lines (skew 0.633 ns
at ss, 0 clock pads, worst slack +0.255 and +0.075 ns, 0 cells changed), and
the figures that ``--record`` wrote for ``rcb_b0`` and ``rcb`` equal the
committed rows of ``runs/signoff.csv`` to the digit. check-clocks gave
0.625 and 0.212 ns of skew and 0.158 and 0.059 ns of port-register spread,
check-spares 2.63 percent and 102.3 um, the lockup path 0.748 ns. The
figures of section 10 therefore stand for run N. Three of A1's recorded
figures moved in the last digits, since its routing sessions are not
repeated exactly: setup +1.98904 against +1.98902 ns, hold +0.050771
against +0.050789 ns and wire length 4,221,140 against 4,221,030 um. The
rows written by run N are committed.

The B0 stage times were 161 s synthesis, 28 s floorplan, 78 s global
placement, 590 s placement, 404 s tree and shift hold, 1,709 s global
route, 4,307 s detailed route, 297 s extraction, repair and route check,
and 3,504 s for sign-off and the project checks.

``make views HANDOFF_VARIANT=b0 HANDOFF_SIGNOFF=build/signoff/rcb_b0`` in
the clone built B0's hand-off views, and all 11 read-backs passed
(``read_views: 11 passed, 0 failed``).

**Release 1.1** is B0 from run N. ``signoff run signoff/rcb_b0.toml
--release -j 6`` from the main checkout at 48b10d0, with run N's build
named by ``-D b0`` and ``-D results`` and reached through links in the
checkout's build folder, gave **SIGNOFF PASS** with 30 checks passed, lock
and record among them (18 of 18 recorded figures), and frozen, rebuilt,
levels and faults not applicable. A first try with only ``-D`` set failed
19 passed, because the configuration reads B0's sources, bench and SRAM
views from the checkout's own build folder, which was empty; that try is
not counted.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  drc          3 of 3 items passed, 3147 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rcb_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults

12 Open Items
=============

- Skew. B0-2's 0.625 ns at ss meets the limit and misses the 0.55 ns aim.
  The repair stage's clock pads aim at A0's 0.66 ns goal
  (``CLOCK_PAD_GOAL``). A trial of the repair stage alone on B0-2's routed
  database with a 0.5 ns goal (variant ``b0_pad``, three threads) padded
  five early leaves and then stopped on its own check, ``FAIL the pad on
  clknet_4_5_0_gen_slice[2].u_slice.u_result_fifo.u_high_gate.gated_clk
  went ahead of its driver``, on a leaf behind one of the new gates. By a
  reading of ``flow/route_repair.tcl``, the check compares the leaf's name
  as the timer gives it, ``gen_slice[2]...``, with the database's name,
  which escapes the brackets, so it fires on any padded leaf whose name
  holds a bracket. No leaf of A0 or B0-2 was padded so. The check must
  compare like names before B0 can take a goal of its own; it is not
  changed yet.
- Clock-pin slew at tt. 149.87 ps on ``spare_174_flop/CLK`` against a limit
  of 150 ps leaves 0.13 ps. Read from B0-2's final database, the flop hangs
  on ``clock_split_22``, the net of a twin buffer that the tree step's split
  of a crowded net made (``clock_split_buffer_22``, a ``clkbuf_16``). It
  drives 28 registers of slice 2 directly, the spare flip-flop 175.5 um from
  it. The tree step's leaf slew repair holds leaves to 0.20 ns at ss on
  placement parasitics; extracted, the worst clock pin came to 0.236 ns at
  ss in the repair stage and 149.87 ps at tt in sign-off. A tighter leaf
  goal for B0 was not tried.
- Mutant survivors 5, 15, 16, 18 and 90 stand as in
  ``runs/verification_mutants.rst``, section 4, and their better tests wait
  for the testbench's lock to be lifted.
