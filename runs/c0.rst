.. ============================================================================
.. c0.rst                        Revision C0 trials and runs
.. ============================================================================

=============================
Revision C0: Trials and Runs
=============================

1 Case
======

Revision C0 is B0 at the 64 range gates that the requirements planned, in
A0's slot, with every limit of A0, at least 1,024 results per frame and at
most 189 mW at tt (Specification, section 14). Its sources are B0's with
``GATES = 64``, the ID revision field at 0xC0 and the lane stage copies
(``c0/apply.sh``), and it is built as the flow variant ``c0``
(``flow/c0.mk``, ``flow/config_c0.mk``), which starts from B0's settings:
the lanes alone through ABC, Brent-Kung carries elsewhere, A0's core of
4,874.16 by 973.76 um, the tree without dummy loads, 25 percent repair
margins and a 10 percent antenna ratio margin. Every stage below ran at 8
threads.

2 Trials at the Tree
====================

Two trials were run through synthesis, placement and the tree. C0-t1 used
C0's sources of commit d5c641d without the lane stage copies and B0's leaf
slew goal of 0.20 ns. C0-t2 is commit d5c641d itself, with the copies and a
goal of 0.18 ns. The figures are given below. Placement figures come from
``flow/report_place.tcl`` (ideal clocks, taps included), the tree figures
from ``4_cts.rpt`` on placement parasitics, and the slack by unit from
``make -f flow/c0.mk unit-slack`` at ss with propagated clocks, scan
flip-flops, clock gates, 5 percent OCV and 0.36 ns uncertainty.

================================ =========================== ============
Figure                           C0-t1                       C0-t2
================================ =========================== ============
Synthesized cells                65,747                      65,899
Flip-flops at scan insertion     12,010                      12,328
Utilization at the floorplan     46.6%                       46.8%
Spare share at placement         2.57%                       2.54%
Scan chain length (flops)        1,501-1,502                 1,541
Cells at placement (with taps)   110,365                     110,620
Cell area at placement (um2)     822,882                     834,050
WNS at placement, ss (ns)        +0.024                      -0.008
WNS after the tree, ss (ns)      +0.073                      +0.060
Lanes (ns)                       +0.073                      +0.060
Butterflies (ns)                 +0.769                      +0.192
Update (ns)                      +2.098                      +1.473
Merge (ns)                       +1.602                      +1.898
Skew at ss, SRAM pins (ns)       0.470                       0.501
Skew at ff (ns)                  0.261                       0.291
Port registers at ss (ns)        -0.160/+0.179               -0.244/+0.206
Clock buffers                    1,592                       1,620
Dummy loads                      0                           0
================================ =========================== ============

Both trials meet setup after the tree. C0-t2's eight chains hold 12,328
flops, 1,541 each, as ``flow/scan_chains.tcl`` logged them. Split by kind
with ``scripts/size_placed.tcl``, C0-t2's placed database holds 68,702 cells
and 781,602 um2 without taps, fill and decap.

2.1 Lane stage copies
---------------------

In C0-t1 one register of each slice's last input stage drove the 64 lanes,
and the lane loops from it spent 1.46 ns in its buffer tree before the
operand select at placement, as the lines below show.

.. code-block:: text

   gen_slice[0].u_slice.stage_i[1]$_DFF_P_/Q (sdfxtp_1)     0.840
   _067813_/Y (bufinv_16)                                    1.386
   rebuffer3211/X (buf_4)                                    1.791
   clone3209/X (clkbuf_16), fanout 10                        2.299
   _068888_/Y (o22ai_1)                                      2.609
   ...   six fa_1 carries, a311o, ha_1, a211o, xor2
   gen_slice[0].u_slice.gen_lane[18].u_lane.total_i[11]/D   11.238
   slack                                                     +0.041

C0-t2 keeps the last stage as one copy for each group of 16 lanes behind a
lane clock gate, each copy with a keep attribute
(``c0/stage_copies_rtl.patch``, Specification, section 14.1). The copies
survived synthesis: the netlist holds 24 ``stage_i``, 24 ``stage_q``, 28
``stage_negated_i`` and 28 ``stage_negated_q`` flip-flops in every slice,
four copies of 26 bits, and the size record's input stage holds 608
flip-flops against B0's 288 (``runs/size.rst``, section 9). No stage
path remains among the worst lane paths of C0-t2. Its worst paths start at
the tap registers instead, whose operand decode gate drives the 14 select
gates of a lane, and at the previous slice's stream register for lane 0.
Both are the same at G = 48 and are left to the timing repair. The lane
loop itself, from the half adder to the XOR of bit 11, takes about 8.4 ns
at ss in both trials.

2.2 Clock tree
--------------

With 11,893 clk sinks in C0-t1 and 12,211 in C0-t2, the tree without
dummy loads held 0.470 and 0.501 ns of skew at ss with the SRAM pins,
against B0-2's 0.436 ns in the same step, so C0 keeps B0's tree without
them. B0's skew grew by 0.19 ns from the tree step to extraction, which would
put C0 near the 0.7 ns limit, so C0 takes a clock pad goal of its own after
routing (section 3).

The leaf slew goal of the tree step (``CLOCK_LEAF_SLEW``) was made a setting
of the variant, with B0's 0.20 ns as its default. B0's goal of 0.20 ns at ss
on placement parasitics came to 0.236 ns in the repair stage's extraction
and to 149.87 ps at tt at sign-off on ``spare_174_flop``. C0 takes 0.18 ns,
which scales to about 135 ps at tt. In C0-t2, round 0 of the leaf slew
repair moved 9 leaves and round 1 split 9 capture leaves of up to 0.251 ns.

3 Repair Stage Clock Pads
=========================

The clock pad section of ``flow/route_repair.tcl`` inserts a buffer after a
leaf's driver and then checks that the buffer drives the leaf's pins on the
leaf's own net. The check compared the database name of the pins' net with
the timer's name of the leaf. The database escapes brackets
(``gen_slice\[0\]``) and the timer does not, so on every leaf whose name
holds a bracket the check reported a correct pad as placed ahead of its
driver and stopped the stage. This ended the trial ``b0_pad`` on B0's routed
database.

The check is now the procedure ``clock_pad_fault`` at the head of
``flow/route_repair.tcl``. It takes the leaf's database name from before the
insertion and compares database names alone. A pad passes only where the
pins' net still carries the leaf's name, that net is driven by the pad and
not by the old driver, and an input of the pad lies on the old driver's net.
With ``::route_repair_procs_only`` set, the file stops after the procedure,
so a session on a copy of a database can source the committed check.

The check was run on a copy of C0-t2's tree database (``4_cts.odb``), whose
1,408 clk leaves hold 954 with brackets, in a scratch session a case, on the
leaf ``clknet_4_0__leaf_gen_slice[0].u_slice.u_result_fifo.u_high_gate.gated_clk``
(8 pins, a clkbuf_16 behind the result FIFO's high clock gate of slice 0).
Each case inserted a clkbuf_1 and evaluated the old check, copied from
commit d5c641d, and the new procedure, sourced from the repository. The
outcomes are listed below.

========= ============================================================== =================== =========
Case      Pad                                                            Old check New check
========= ============================================================== =================== =========
right     ``insert_buffer -net`` on the leaf, as the stage inserts it    FAIL                pass
loads     ``insert_buffer -load_pins`` on the leaf's pins                FAIL                FAIL
feed      as right, then the pad's input moved to the driver's input     FAIL                FAIL
ahead     ``insert_buffer -load_pins`` on the driver's input pin A       FAIL                FAIL
plain     as right, on ``clknet_leaf_0_clock_slice_0`` (no brackets)     pass                pass
========= ============================================================== =================== =========

The three misplaced pads each failed the new check with their own reason.

.. code-block:: text

   right  old check FAIL the pad on clknet_4_0__leaf_gen_slice[0]...gated_clk went ahead of its driver
   right  new check pass
   loads  new check FAIL the pad on clknet_4_0__leaf_gen_slice[0]...gated_clk, its pins are on clock_pad_net4520
   feed   new check FAIL the pad on ..., clkbuf_4_0__f_gen_slice\[0\]...gated_clk/X does not drive it
   ahead  new check FAIL the pad on ..., it went ahead of its driver

The pads were inserted on a placed database, where the stage works on a
routed one. The check reads only the netlist. The scratch scripts are not
kept. With the check fixed, C0 takes a pad goal of 0.5 ns
(``CLOCK_PAD_GOAL``), under the skew aim of 0.55 ns.

4 Global Route
==============

The global route of C0-t2's tree database had no overflow on any layer.
The congestion report is given below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            508473        218908           43.05%             0 /  0 /  0
   met2            583229        228455           39.17%             0 /  0 /  0
   met3            606771        188052           30.99%             0 /  0 /  0
   met4            412868         51882           12.57%             0 /  0 /  0
   Total          2111341        687297           32.55%             0 /  0 /  0

On global route parasitics the timing repair, which aims 0.1 ns above the
cycle, started from a worst slack of -0.691 ns on 682 lane endpoints. It
resized 848 cells, inserted 446 buffers and ended at +0.016 ns, with 5
endpoints still inside its margin. Design repair before it fixed 654 slew and 61 capacitance
violations.

5 Run C0-R1
===========

5.1 Build
---------

Run C0-R1 was the first ``make signoff RELEASE=1.2 SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12``, from an empty build folder in a clean clone of commit
c09e3d6, at 14 flow threads. Its stages and their times are listed below.

==================== ================================== ==============================================
Stage                Time (s)                           Outcome
==================== ================================== ==============================================
Synthesis            119                                65,899 cells, as C0-t2
Floorplan            17                                 46.8 percent starting utilization
Global place         39
Place                450
Tree                 241                                ``4_cts.rpt`` equal to C0-t2's at 8 threads
Shift hold           31
Global route         1,298                              the same repair and antenna lines as C0-t2
Detailed route 1,733 0 violations, 0 antenna violations
Extraction           81
Repair stage         stopped                            after 90 pads, see below
==================== ================================== ==============================================

The tree report and the global route's repair lines came out equal to
those of C0-t2, which ran the same inputs at 8 threads. The detailed route
ended with 4,763,215 um of wire, 593,423 vias, no violation and no antenna
violation.

5.2 Skew on the extracted routes
--------------------------------

The repair stage read 0.809 ns of skew at ss on the extracted routes, from
5.119 to 5.928 ns, against 0.501 ns at the tree. The clock pins' slew at ss
was at most 0.173 ns. The arrivals of every clk pin
(``scripts/clock_arrivals.tcl`` on ``5_3_fillcell.odb`` with the stage's
SPEF) are split by branch below.

================== ====== =============== ========= =========
Branch             Pins   Mean (ns) Least Largest
================== ====== =============== ========= =========
``clock_slice_0``  760    5.435           5.219     5.698
``clock_slice_1``  865    5.271           5.119     5.613
``clock_slice_2``  720    5.749           5.549     5.928
``clock_slice_3``  682    5.518           5.307     5.647
Lane gates, 0      1,664  5.529           5.398     5.590
Lane gates, 1      1,664  5.304           5.173     5.420
Lane gates, 2      1,664  5.420           5.231     5.577
Lane gates, 3      1,664  5.371           5.269     5.507
Other gated groups 2,528  5.389           5.169     5.810
================== ====== =============== ========= =========

The whole of slice 2's free register branch is late, and slice 1's early.
At the tree the slice means had been 5.110, 5.138, 5.370 and 5.259 ns, so
slice 2 was already 0.26 ns behind slices 0 and 1. The clock path to a
slice 2 register shows the cause, a slow east quarter net.

.. code-block:: text

   clock_half_buffer_1/X      (clkbuf_16), fanout 1                  2.17
   clock_quarter_buffer_1/X   (clkbuf_16), fanout 8, 0.54 pF, 0.81   3.18
   clock_slice_buffer_2/X     (clkbuf_16)                            3.81
   ...
   gen_slice[1] path: clock_half_buffer_0/X 2.23, clock_split_buffer_0/X 3.15,
                      clock_slice_buffer_1/X 3.55

The tree step's check of crowded clock nets had split the west quarter net
(``clock_quarter_0``, 6 loads, 0.581 ns), while the east one was then under
its 0.45 ns threshold. The leaf slew repair that follows it then split the
nets of the lane gate buffers (4 gates a slice at 64 gates, 0.30 ns) and of
two group buffers, and hung their twins on the quarter nets, so the east
quarter net ended with 8 loads spread over 1.75 mm and 0.81 ns of slew. Its
delay grew most once extracted.

The repair stage pads early leaves up to 0.5 ns of the latest pin. Of the
640 early leaves it had timed when the run was stopped, 90 took a pad and
550 were refused, 275 of them because a pad took the design's hold at ff
under the margin and 273 because it took a shift-mode path into the leaf
under the margin, which is the case for slice 1's leaves. The skew would
therefore have stayed near 0.8 ns, over the 0.7 ns limit of the project's
clock check, so the run was stopped in its repair stage and not signed off.
No sign-off figure of C0 comes from it.

6 Trial C0-t3
=============

The tree step now runs its crowded net check again after the leaf slew
repair, where a variant sets ``CLOCK_SPLIT_AGAIN`` (C0 only, so A0's and B0's
trees are built as released). On C0-t2's placement at commit 84b263a it
split the east quarter net (``clock_quarter_1: 8 loads, 0.815 ns``), and the
tree came out as below.

============================== =========================== ============
Figure at the tree, ss         C0-t2                       C0-t3
============================== =========================== ============
Skew, SRAM pins included (ns)  0.501                       0.390
Skew at ff (ns)                0.291                       0.235
Insertion (ns)                 5.011-5.512                 4.845-5.235
Slice means (ns)               5.110, 5.138                5.031, 5.014
                               5.370, 5.259                4.977, 5.039
Port registers (ns)            -0.244/+0.206               -0.187/+0.061
WNS after the tree (ns)        +0.060                      +0.001
============================== =========================== ============

The slice means now lie within 0.062 ns of each other. The worst slack after
the tree fell to +0.001 ns, inside the repair's 0.1 ns margin, which the
repair at global route aims to restore.


7 Trial C0-t4
=============

C0-t3's tree was taken through global route, detailed route and the repair
stage in the working build at commit 84b263a and 14 threads, to see the
extracted skew before a second ``make signoff`` run. Its figures are given
below beside run C0-R1's.

=============================================== ============== ==============
Figure                                          C0-R1          C0-t4
=============================================== ============== ==============
Global route time (s)                           1,298          544
Worst slack at global route, repair's estimate  +0.016 ns      -0.049 ns
Detailed route time (s)                         1,733          1,642
Route violations, antenna violations            0, 0           0, 0
Setup at ss, extracted, before pads             not read       +0.131 ns
Hold at ff, extracted, before pads              not read       +0.048 ns
Skew at ss, extracted, before pads (ns)         0.809          0.715
Least and largest clk arrival at ss (ns)        5.119, 5.928   4.907, 5.622
Early leaves padded, refused                    90, 550 (stop) 101, 138
=============================================== ============== ==============

The branches drift apart from the tree to the extracted routes by different
amounts, as the arrivals of every clk pin show below
(``scripts/clock_arrivals.tcl`` on ``5_3_fillcell.odb`` with the repair
stage's SPEF).

================= ====== ========= ========= ========= ==============
Branch            Pins   Mean (ns) Least     Largest   Tree mean (ns)
================= ====== ========= ========= ========= ==============
``clock_slice_0``    743     5.454     5.303     5.622          5.031
``clock_slice_1``    874     5.360     5.181     5.533          5.014
``clock_slice_2``    728     5.106     4.907     5.314          4.977
``clock_slice_3``    679     5.274     5.071     5.422          5.039
================= ====== ========= ========= ========= ==============

The west branches grew by 0.35 to 0.42 ns and the east ones by 0.13 to 0.24
ns, so slice 2 is now the early one and slice 0 the late one. The repair
stage padded 101 of the 239 leaves that were more than 0.5 ns ahead of the
latest pin and refused 138: 104 because a pad took a shift-mode path into
the leaf under the hold margin, 20 for hold at ff, 12 for setup and 1 for
slew. The earliest leaf without a pad starts at 4.932 ns, so the skew after
the pads is about 0.69 ns on the stage's own timing, at the 0.7 ns limit
and over the 0.55 ns aim. The repair stage's route check then found 133, 19, 2 and 1 violations in
its four rounds, and the stage failed on the last one, a met1 spacing
violation between ``scan_enable_2_17`` and the pad-driven leaf
``clknet_leaf_7_gen_slice[2].u_slice.gen_clock_gate[0].u_clock_gate.gated_clk``
at (2721.06, 629.65) um, which the mend rounds did not clear. Neither the
sign-off command nor the project's clock check has run on C0-t4.

Three causes remain. The last mend round leaves one spacing fault beside a
new pad, so the stage needs another way to clear a fault that the held nets
keep in place. The scan paths into an early leaf come from flip-flops
on other leaves, so a pad costs their shift hold, which hold buffers on
those paths would restore. The uneven drift points at the clock wire
estimate, which was fitted on run M's trunk and may price the west trunk
low against its extraction, but the trunk nets' extracted delays were not
compared with their estimates. These are the next work on C0's tree and
repair stage, ahead of the second ``make signoff RELEASE=1.2``.


8 Trials C0-t5 to C0-t7: the repair stage on C0-t4's routes
============================================================

These trials ran the repair stage alone, by hand in the working build at 14
threads, on C0-t4's routed database (``5_3_fillcell.odb``, from commit
84b263a's flow through detailed route), with the stage's scripts as
committed after 466b41f.

8.1 The last spacing fault
--------------------------

``scan_enable_2_17`` has 65 pins, and ``flow/route_mend.tcl`` held every
net of more than 64 pins, so the router could move only the padded leaf
beside it and left the fault in place for three rounds. The mend rounds now
hold clock nets of more than 64 pins and other nets of more than 128. A
fourth mend round on C0-t4's failed database, with that limit, routed the
two nets with no violation left, and the route check after it was clean.
The stage now runs up to ten checks and nine mend rounds.

8.2 The router's clock layer range
----------------------------------

The platform sets the global router's clock layer range to met3 and met4 at
the floorplan (``MIN_CLK_ROUTING_LAYER``), and the router reports 1,966
clock nets, yet C0-t4's trunk ran on met1 and met2. A global route with the
range set again in the hook before global routing, and with every clock net
but the trunk's marked SIGNAL, gave guides on the clock nets equal to
C0-t4's to the micron on every layer, and a session that set the range and
routed again showed 1,474 um of guides on met1 for ``clock_half_0``. The
range does not reach these nets, and the change was taken out again.

The trunk's drift was read net by net with the slow corner's arrivals on
C0-t4's tree database (placement parasitics, the tree's clock wire
estimate) and on its routed database with the repair stage's extraction:

==================== ========= ========= =================================
Net                  Tree (ns) Extracted Routed wire (um)
==================== ========= ========= =================================
``clock_half_0``     2.263     2.410     met1 1,022, met2 492, met3 786,
  at quarter buffer                      met4 42
``clock_quarter_0``  3.071     3.496     met3 708, met4 214, met2 204,
  at its driver                          met1 49
``clock_half_1``     2.203     2.170     met1 892, met3 648, met4 492,
  at quarter buffer                      met2 171
``clock_quarter_1``  2.863     2.908     met4 670, met3 666, met2 9
  at its driver
==================== ========= ========= =================================

The west quarter buffer came 0.15 ns late on its input and took 0.28 ns
more behind the slow edge of the met1 wire, so the whole west quarter
started 0.43 ns after its tree estimate and the east quarter 0.05 ns after
it. The branches below the quarter buffers drifted by no more than 0.06 ns.

8.3 C0-t5: delay cells for shift hold
-------------------------------------

With ``SCAN_DELAY_CAP`` = 0.30 ns, a pad that takes shift-mode paths into
its leaf under the hold margin is taken with a delay cell before the SCD pin
of each such register. On C0-t4's routes the stage then made 103 pads and
5 delay cells, and refused 135 leaves: 77 for hold at ff alone, 32 for hold
and shift hold, 16 for hold and setup, 6 for hold, setup and shift hold, 2
for setup, 1 for setup and shift hold and 1 for capture, hold and slew. The
earliest leaf without a pad arrived at 4.906 ns, 0.716 ns before the latest
clk pin. Shift hold was not the margin that bound; functional hold at ff
was, since a pad moves a leaf's registers later than the registers that
feed them. Its route check came clean in the fourth round (133, 20, 1 and
0 violations).

8.4 Pads on whole branches (not kept)
-------------------------------------

A pad after a branch buffer (``clock_slice_``, ``_gates_``, ``_groups_``
and ``_split_buffer_*``) would move a branch's registers together. On
C0-t4's routes no branch took one: the smallest pad on the gate branches
gave 0.196 ns at ss against 0.14 wanted, and the pads that fitted on the
east quarter's branches took hold at ff under the margin (-0.009 ns with
``clkbuf_2`` on ``clock_slice_buffer_2``, -0.074 ns with ``clkbuf_4`` on
``clock_gates_buffer_2``), since the lane-gate and free branches of one
slice would then part. A refused pad also left its net on a lumped load,
which on the long split nets dropped the wire's resistance and made the
branch below 0.47 ns early on the stage's timing, and the skew read 0.765
ns after the branch step. The code was taken out.

8.5 C0-t6: the trunk routed again on met3 and met4
--------------------------------------------------

``flow/route_trunk.tcl`` routes the trunk nets again with every other net
held, on ``CLOCK_TRUNK_LAYERS`` (met3 to met4 for C0), ahead of the
stage's extraction. On C0-t4's routes every one of the 37 trunk and split
nets then lay on met3 and met4 alone (``clock_half_0``: met3 1,811 um and
met4 462 um), with 560 routing violations left against held nets for the
stage's check, and the extracted branch means at ss came within 0.22 ns of
each other:

============================ ====== ========= ========= =========
Branch buffer                Pins   Least     Mean      Largest
============================ ====== ========= ========= =========
``clock_slice_buffer_0``     795    5.237     5.393     5.556
``clock_slice_buffer_1``     926    5.291     5.479     5.648
``clock_slice_buffer_2``     793    5.205     5.409     5.668
``clock_slice_buffer_3``     731    5.196     5.404     5.595
``clock_gates_buffer_0``     832    5.287     5.354     5.394
``clock_gates_buffer_1``     832    5.345     5.437     5.531
``clock_gates_buffer_2``     832    5.251     5.365     5.412
``clock_gates_buffer_3``     832    5.375     5.475     5.536
``clock_groups_buffer_0``    512    5.263     5.320     5.357
``clock_groups_buffer_1``    450    5.390     5.464     5.540
``clock_groups_buffer_2``    450    5.221     5.257     5.342
============================ ====== ========= ========= =========

The stage's own reading was 0.472 ns of skew at ss (5.196 to 5.668 ns) and
0.192 ns at ff, under the 0.55 ns aim before any pad, so it made no pad,
and its worst clock pin slew at ss was 0.194 ns. Three split nets
(``clock_split_14`` on the east quarter net, and ``_23`` and ``_26`` of the
leaf level) then broke the antenna rule's side-area ratio of 400 (405.6 to
589.8). The route check's
first round found 544 violations, and the first mend round left 18 on the
177 neighbours that it routed. The trial was stopped there for the next
change.

8.6 C0-t7: the trunk alone, diodes, and mend sessions of their own
------------------------------------------------------------------

``flow/route_trunk.tcl`` now takes the trunk, half and quarter nets and the
split nets hung on them or on one another (15 nets; the splits of the
builder's own nets keep their routes), and puts a diode at each load of a
trunk net that then breaks the antenna rule before routing it once more.
On C0-t4's routes it left 106 routing violations for the check, put 5
diodes on ``clock_split_14`` and ended with no net over the antenna rule.
The stage then read 0.496 ns of skew at ss (5.196 to 5.692 ns) and 0.190
ns at ff, made no pad and no delay cell, and gave +0.143 ns of setup at ss
and +0.078 ns of hold at ff on its extraction. The project's clock check on
that database, with the stage's extraction, passed: skew 0.496 and 0.190
ns against 0.7, the 148 port registers within 0.177 and 0.063 ns of their
mean against 0.25.

Its first mend round stopped on DRT-0218 (a guide not connected to its
net) when the trunk nets were routed in a second round of the session that
had routed the other nets, as the repair stage's own routing had met
before. Each mend round now runs two sessions, the other nets and then the
trunk nets on their layers (``MEND_PART``). A signal net routed again
beside the trunk (``net2290``) then stayed over the antenna rule for three
rounds, so a mend session now puts a diode at each load, up to eight, of a
net of its part that is over the rule. With both, the route check went
108, 8, 2, 4, 2, 1 and 0 violations over seven checks (the run was
stopped and resumed once between the third and the fourth), so the stage
now allows ten checks.


9 Run C0-R2
===========

9.1 The run
-----------

Run C0-R2 was ``make signoff RELEASE=1.2 SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12`` in a fresh clone of main at commit 3308a5d, with an empty
build folder under ``/var/cache``, at 14 threads. It started at 04:19 UTC
and built C0 from the sources through detailed route, equal to C0-t4 to
the reported figures (the tree's database was equal byte for byte), then the
repair stage: the trunk routed again (106 violations left, 5 diodes on
``clock_split_14``, no net over the antenna rule), the extraction, the
repair session (0.496 ns of skew at ss and 0.190 ns at ff, no pad, no delay
cell) and ten check rounds. The route check went 103, 16 (and 2 nets over
the antenna rule, which the mend's diodes cleared), 5, 4, 2, 4, 2, 2, 1 and
0 violations. Rounds 3 to 6 routed only the trunk nets again, each time
after the first session had moved the neighbours that the check named, and
each new trunk route met other neighbours.

The tenth check was clean at 05:57, but the recipe's next line, ``cat
.../5_6_route_check_*.log | grep -q '^route_check: clean'``, ended with
status 141: ``grep -q`` left at the first match, ``cat`` met a closed pipe
with ten logs still to write, and ``pipefail`` failed the line. The repair
stage's last line, the copy of ``5_5_route_repair.odb`` to
``5_route.odb``, therefore did not run, and the level failed with no
sign-off.

The line now hands the logs to ``grep`` directly, and the release summary's
check, which had the same form, no longer pipes into ``grep -q`` (commit
c0478c9). Since no stage input changed with that commit, the copy that the
failed line would have made was made by hand in C0-R2's build folder, and
``make signoff RELEASE=1.2 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` was run
again in the same clone at c0478c9. Every stage key was unchanged, so the
make went on from the finish stage. The run is therefore not one
uninterrupted ``make signoff`` from an empty build folder: its stages
through the repair stage come from the run at 3308a5d, and one file copy
was made by hand. Its summary names commit ``c0478c9-dirty``: the only
change in the clone was the 17 rows that ``--record`` had just written to
``runs/signoff.csv``. Synthesis to the clean route check took 98 minutes; the
finish stage, sign-off and the project checks took about 50 more.

9.2 Results
-----------

``signoff run signoff/rcb_c0.toml`` gave **SIGNOFF PASS rcb_c0: 29
passed; not applicable: frozen, rebuilt, levels, faults, record**, and every
project check passed: check-clocks, check-spares, check-pins (against the
pin plan; A0's database is not built in this build folder), scan-sim,
capture-sta, lockup-paths and the netlist reset simulation.

========================================= ===================== =====================
Figure                                    C0, run C0-R2         Source
========================================= ===================== =====================
Setup at ss, func and shift (ns)          +0.151, +22.388       sign-off
Hold at ff, func and shift (ns)           +0.082, +0.082        sign-off
Hold at ss and tt, func (ns)              +0.321, +0.147        sign-off
Hold at ss, shift (ns)                    +0.372                sign-off
Scan capture, setup clk and pclk (ns)     +23.759, +23.298      capture-sta
Scan capture, hold clk and pclk (ns)      +0.099, +0.185        capture-sta
clk insertion at ss, least to largest     5.187 to 5.682 ns     check-clocks
clk insertion at ss, mean                 5.444 ns              check-clocks
clk insertion at tt, mean                 3.041 ns              sign-off
clk insertion at ff, least to largest     1.883 to 2.071 ns     check-clocks
pclk insertion at ss, tt and ff, mean     5.162, 2.792, 1.843   sign-off
Skew at ss and ff                         0.495, 0.188 ns       check-clocks
Port registers off their mean, ss and ff  0.186, 0.045 ns       check-clocks
SRAM capture against clk1                 -0.002 to +0.003 ns   check-clocks
Clock-pin slew at tt, worst               107.95 ps             sign-off
Power at tt on the workload               177.3 mW              sign-off
Of which clock, sequential, combinational 35.8, 39.4, 36.7 mW   sign-off
Of which the SRAMs (5 mW each by rule)    65.4 mW               sign-off
Static drop, VDD and VSS                  2.26, 2.12 percent    sign-off
Placed cells, without fill, taps, decap   74,165                size_placed.tcl
Cell area                                 846,710 um2           size_placed.tcl
Utilization, routed                       51.1 percent          sign-off
Wire length, vias                         4,750,424 um, 591,611 sign-off
DRC, LVS, antennas, router violations     clean, clean, 0, 0    sign-off
Spare groups, share, farthest cell        193, 2.11 percent,    check-spares
                                          110.7 um
Scan chains                               8 of 1,541 flops      scan-sim
========================================= ===================== =====================

The routed cells by kind, from ``scripts/size_placed.tcl`` on
``6_final.odb``:

====================================== ====== ==========
Kind                                   Cells  Area (um2)
====================================== ====== ==========
Synthesized gates                      50,752    382,209
Synthesized registers (scan)           12,135    330,125
Lane clock gates, ties, lockup latch      108      1,392
Scan enable and port buffers              224      3,166
Spare flip-flops, gates and ties        2,123     17,871
Clock tree buffers and inverters        1,912     43,852
Antenna diodes                          2,643      6,614
Hold buffers (``hold*``)                  507      5,075
Repair buffers (``wire*`` 1,990,        3,760     56,394
``load_slew*`` 1,081, ``rebuffer*``
450, port, ``max_cap*``, ``split*``
and ``clone*``)
Other                                       1         11
Total                                  74,165    846,710
====================================== ====== ==========

The repair stage made no clock pad after routing. The tree step's own pads
on the lane-gate and group branches (228 ``clock_pad*`` cells, balanced on
placement parasitics) are among the clock tree's cells. Of the diodes, 5
came from the trunk routing and 4 from the mend rounds.

9.3 Hand-off views
------------------

``make views HANDOFF_VARIANT=c0 HANDOFF_SIGNOFF=build/signoff/rcb_c0`` ran
in run C0-R2's clone at c0478c9 on its final database and sign-off
parasitics. It wrote the three corners' SPEF (copied from sign-off), the
func and shift SDC (clk referenced at
``gen_slice[2].u_slice.gen_lane[24].u_lane.total_i[1]$_DFF_P_/CLK``, 2.7 ps
off the mean), a Liberty timing model for each corner in a session of its
own in mode func, the GDS, an abstract LEF, and the netlist with and without
supply pins. All 11 read-backs of ``scripts/read_views.sh`` passed (files,
standalone SDC, GDS, models, both netlists, both SDC and the three SPEF).
The views stay in the build folder, outside the repository.

9.4 The release bars
--------------------

``signoff run signoff/rcb_c0.toml --release --out
build/signoff/rcb_c0_release -j 8`` ran from the main checkout at ca2e803,
which holds run C0-R2's record rows, with ``build/`` pointing to run
C0-R2's build folder. It took about 37 minutes and gave **SIGNOFF PASS
rcb_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults**, with
the lock (3 of 3) and the record (19 of 19 figures within 2 percent of
``runs/signoff.csv``) among the passed checks. The release bars therefore
pass on C0's layout. Release 1.2 is still not named, since the build that
they judged came from a ``make signoff`` that was resumed once by hand
(section 9.1); one uninterrupted ``make signoff RELEASE=1.2`` from an
empty build folder at c0478c9 or later, and ``--release`` on its build,
remain to be run.

9.5 The new checks on bad input
-------------------------------

The release summary's new check was run by hand on a summary with one
``FAIL`` line and on one with ``PASS`` lines only: it failed on the first
(status 1) and passed on the second. ``flow/route_mend.tcl`` with
``MEND_PART=bogus`` on trial C0-t7's database stopped with ``route_mend:
FAIL MEND_PART is 'bogus', not other or trunk``.

The two stops that no run had met were then driven by hand on trial
C0-t7's database, each in a scratch work folder outside the build. With
the seven ``clock_trunk_*``, ``clock_half_*`` and ``clock_quarter_*`` nets
of ``5_3_fillcell.odb`` renamed and ``CLOCK_TRUNK_LAYERS`` at met3-met4,
``flow/route_trunk.tcl`` stopped with ``route_trunk: FAIL
CLOCK_TRUNK_LAYERS is set but no trunk net was found`` (status 2 from
make). ``flow/route_repair.tcl`` on the trial's trunk database and
extraction, with ``CLOCK_PAD_GOAL`` at 0.3, ``SCAN_DELAY_CAP`` at 5 and
``SCAN_DELAY_GUARD`` at 1.0 ns, a guard that no delay cell can make up,
padded 49 leaves, refused 11, and then stopped with ``route_repair: FAIL the delay
cells before gen_slice[0].u_slice.gen_lane[31].u_lane.total_q[1]$_DFF_P_/SCD
make up 0.328 ns of 1.022 ns``. With the variant's own settings the same
session made no pad and passed.

10 Run C0-R3 and release 1.2
============================

10.1 The run
------------

Run C0-R3 was ``make signoff RELEASE=1.2 SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12`` in a fresh clone of main at commit 2ac1afa, with an empty
build folder under ``/var/cache``, at 14 threads. It started at 07:45 UTC on
2026-12-23 and ended at 09:59 with no step failed and nothing done by hand,
8,010 s in all. The stages from synthesis to the finish took 5,752 s, of
which the ten check and mend rounds of the repair stage took 1,764 s.

The run repeated run C0-R2 step for step. The trunk was routed again with
106 violations left and 5 diodes on ``clock_split_14``, the repair session
read 0.496 ns of skew at ss and 0.190 ns at ff and made no pad, and the
route check went 103, 16, 5, 4, 2, 4, 2, 2, 1 and 0 violations. The 17
figures that ``--record`` wrote to ``runs/signoff.csv`` equal run C0-R2's
rows, so the file was rewritten unchanged. The routed picture drawn from
C0-R3's GDS equals ``doc/rcb_c0_routed.png`` byte for byte.

10.2 Results
------------

The release summary ``build/signoff/make_signoff_release.txt`` reads
``release 1.2: levels rcb_c0, commit 2ac1afa`` and lists eight steps, all
``PASS``. The sign-off command's verdict was::

    PASS  lvs          10 of 10 items passed, 810 s
    PASS  drc          3 of 3 items passed, 1719 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rcb_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures compared below equal run C0-R2's (section 9.2).

========================================== =====================
Figure                                     Run C0-R3
========================================== =====================
Setup at ss, func                          +0.151 ns
Hold at ff, func                           +0.082 ns
Clock skew at ss and ff (check-clocks)     0.495 and 0.188 ns
Insertion at ss, least to largest          5.187 to 5.682 ns
Clock-pin slew at tt                       107.95 ps
Power at tt on the workload                177.3 mW
Clock, sequential, combinational, SRAM     35.8, 39.4, 36.7, 65.4 mW
Static IR drop, VDD                        2.26 percent
Scan capture setup, clk and pclk           +23.759 and +23.298 ns
Scan capture hold at ff, clk               +0.099 ns
Cell area                                  846,710 um2
Synthesized cells                          65,891
========================================== =====================

10.3 Release bars, views and the pin check against A0
-----------------------------------------------------

``signoff run signoff/rcb_c0.toml --release --out
build/signoff/rcb_c0_release -j 8`` in the same clone at 2ac1afa, on
C0-R3's build, took about 70 minutes and gave **SIGNOFF PASS rcb_c0: 30
passed; not applicable: frozen, rebuilt, levels, faults**, with the lock
(3 of 3) and the record (19 of 19) among the passed checks. ``make views
HANDOFF_VARIANT=c0 HANDOFF_SIGNOFF=build/signoff/rcb_c0`` on the same build
wrote C0's hand-off views, and all 11 read-backs passed.

The pin check of the release run compared C0 with the pin plan only, since
A0 is not built in C0's build folder. A0 was then built from main's sources
through the floorplan, where its pins and outline are placed, with ``make
floorplan THREADS=1`` in the main checkout's build folder, and
``scripts/check_pins.tcl`` was run on C0-R3's ``6_final.odb`` with
``CHECK_PINS_A0`` naming that ``2_floorplan.odb``::

    against plan   205 pins, 233 shapes (west 54, south 48, north 131), 0 differences  pass
    against A0     205 pins, 233 shapes (west 54, south 48, north 131), 0 differences  pass
    check_pins: PASS

A0's routed database was not compared, because A0 was not routed for this
record. Release 1.2 is made from run C0-R3 at commit 2ac1afa.

11 Repairs of C0 and runs C0-R4 and C0-R5
=========================================

11.1 Repairs
------------

Three faults of the RTL and one eased limit were repaired together in
``c0/repair_rtl.patch``, the SRAM's run-time view and the sign-off
configurations, at commits dd9c860 and a771230. Releases 1.0 to 1.2 keep
them (Integration Guide, section 8.5).

- **Late drain after an abandoned frame.** The drain's deadline followed the
  frame at the stream source, so a frame *f* + 2 abandoned after its chip 63,
  whose chips still ended segment 0 in every lane and wrote period word 0 of
  every gate, left the deadline behind: after an ENABLE clear the source went
  idle, and after a strobe the new frame restarted at chip 0. The control
  unit now keeps a count that goes on from such a frame's next chip index,
  holds at the last gate's deadline and clears when the next drain starts.
  Chip 63 is the threshold because an end chip that does not follow chip 62
  cancels the update sweep, so a frame stopped at chip 62 writes nothing.
- **Core reset near a pclk edge.** The completer's next state read its copy
  of the core reset and the request and acknowledge that the copy clears, so
  ``state`` and ``pready`` could take different sides of the fall and leave
  the access phase open. The transfer control now sees the copy ANDed with a
  register that samples it, the acknowledge through a reset-free two-flop
  synchronizer, and a record of its own request. A first version at dd9c860
  sampled the copy with two flops, and a core reset pulse that no ``pclk``
  edge met was then never seen, because the copy releases at the second edge
  after ``rst_n`` rises: an open transfer waited for good, where A0 and B0
  recover. One sampling register (a771230) sees such a pulse at the first
  edge after ``rst_n`` rises.
- **Test-mode CTRL write.** The core's load strobe has no reset, so in test
  mode, where the core leaves reset as ``rst_n`` rises, a strobe that a reset
  left set with ``clk`` stopped loaded CTRL at the restart. CTRL and the
  STATUS clears now load only while the access flag, which the core reset
  clears, is set. The SEQ words keep the reset-free strobe (Design Review,
  finding R6).
- **SRAM input slew.** The run-time view held no limit on the SRAM's inputs
  once the 0.04 ns limit was dropped, so the SDC's design-wide 1.5 ns applied
  and B0 signed off with 1.309 ns on an address pin at ss. A design-wide
  0.5 ns in the SDC added 8,929 buffers at the floorplan's repair of C0
  (12,418 against 3,489, +8.2 percent of area, stopped there), so the SDC
  keeps 1.5 ns and the view holds all 55 data and control inputs of each SRAM
  to 0.5 ns. check-clocks reports the largest of the 440 and fails above
  0.5 ns. On C0-R4's tree database it read 0.372 ns (``addr0[7]`` of slice 2's
  first SRAM), and with ``CHECK_SRAM_SLEW=0.1`` it failed on that pin.

11.2 Tests
----------

C0's bench adds an abandoned-frame drain to the ``late_drain`` run and a
test-mode cut CTRL write to the ``core_reset`` run (Specification, section
14.5), since the design check allows 12 runs. On the sources without the
repair both runs fail::

    BENCH FAIL: abandoned frame, ENABLE cleared at chip 63: frame f was not cut and delivered
      gate 34 rx 0 tx 0 after frame f + 2 wrote that gate, ... which is frame f's result with
      period word 0 taken from frame f + 2
    BENCH FAIL: CTRL reads 000000a1 after a core reset in test mode cut a write of 000000a1
      with clk stopped 3 edges after its request, expected 00000000

``make bench-c0`` on the repaired sources passed the bench (16 of 16), lines
98.5 percent, branches 98.0 percent, and 29 of 30 and 20 of 20 mutants, with
the latency of 1,097 cycles kept.

``tests/apb_skew`` runs 129 copies of the completer with ``rcb_regs``. In 128
the core reset falls 0.1 ns before a ``pclk`` edge and each takes, for one
subset of ``state``, ``fresh``, ``pready``, ``pslverr``, the two halves of
``prdata`` and the launch fields, the values of the copy in which it falls
0.1 ns after. Each edge of a read of STATUS, a read of ID and a write of CTRL
is swept at four ``clk`` phases, and again with a 10 ns reset between two
``pclk`` edges. The three completers gave the results below (282 trials,
36,096 combinations each).

=========================================== ============ ============ ============
Quantity                                    A0           C0, dd9c860  C0, a771230
=========================================== ============ ============ ============
Trials where the mixed registers differ     69           0            0
Access phase open after 32 cycles           1,824        7,296        0
PREADY outside an access phase              1,824        0            0
PSLVERR with data, or read value wrong      1,984        0            0
Failing combinations                        5,024        7,296        0
=========================================== ============ ============ ============

A run of one transfer and phase of A0 with a bound of 2,000 cycles found the
same 160 access phases still open. ``make apb-skew`` requires A0's run to end
in the bench's failure status and C0's to pass.

11.3 Run C0-R4
--------------

Run C0-R4 was ``make signoff RELEASE=1.3 SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12`` in a fresh clone of main at commit dd9c860, with an empty
build folder, at 14 threads, from 22:13 UTC. Its tree came to 0.695 ns of
skew at ss on placement parasitics (4.661 to 5.356 ns), against 0.390 ns in
trial C0-t3, and the tree report's setup slack at ss fell to -0.992 ns. The
scan shift hold repair after the tree had put a delay cell of 1.25 ns at the
output of ``gen_slice[2].u_slice.slot_out[26]``, which also drives slice 3's
lane 0 operands in functional mode::

    gen_slice[2].u_slice.slot_out[26]$_DFF_PN0_/Q   0.884   6.165 v
    hold4736/X (sky130_fd_sc_hd__dlygate4sd3_1)     1.252   7.417 v
    ...
    gen_slice[3].u_slice.gen_lane[0].u_lane.total_q[11]$_DFF_P_/D   17.286
                                                    -1.041   slack (VIOLATED)

The same path had +0.184 ns on the database before the shift repair. The
repair at global route brought the worst slack back to +0.099 ns. The run
was stopped in detailed route, at 23:18, when the two-flop view of the core
reset was found to miss a reset pulse that no ``pclk`` edge met (section
11.1), and its build folder was not kept.

11.4 Run C0-R5
--------------

Run C0-R5 was the same command at commit a771230, from 23:21 UTC. The stages
took the times below.

========================= ===========
Stage                     Time (s)
========================= ===========
Synthesis                 119
Floorplan                 23
Global placement          165
Placement and repair      724
Tree                      329
Scan shift hold repair    45
Global route and repair   706
Detailed route            1,770
========================= ===========

The tree came to 0.567 ns of skew at ss and 0.270 ns at ff on placement
parasitics, with the worst setup slack at +0.050 ns after the shift repair,
and the repair at global route left +0.055 ns. Detailed route ended with 0
violations and 4,350,674 um of wire. The trunk was routed again with 106
violations left, and the repair stage's extraction read 0.813 ns of skew at
ss (5.065 to 5.878 ns). Its pads brought the early leaves no closer: 247
leaves took a pad, 211 were refused for the hold, shift hold or setup
margins, and the skew after the pads was 0.832 ns at ss (5.046 to 5.878 ns)
and 0.329 ns at ff, over the 0.7 ns limit. The route check then found 449
violations, and 71 after the first mend round.

The latest clk pins (5.70 to 5.878 ns at ss, ``scripts/clock_arrivals.tcl``
on the trunk's database with the stage's SPEF) lie on nets of slice 2's
branch behind pads that the tree step placed to balance on placement
parasitics, ``clock_pad_1643923``, ``clock_pad_1653924``,
``clock_pad_2594018`` and ``clock_pad_1943953`` (``clkbuf_4``, 0.24 to
0.47 ns each at ss). The latest of them::

    clock_split_39   (5 loads)  <- clock_split_buffer_39  clkbuf_16
    clock_pad_net_1643922       <- clock_pad_1643923      clkbuf_4
    clknet_3_0__leaf_clock_slice_2  <- clkbuf_3_0__f_clock_slice_2

Once routed, that branch came late, so the pads lengthen the latest paths
instead of balancing them. Where the pins behind them would fall without
the pads was not timed.
The early side is made of slice 0's leaves that no pad could take, the
earliest at 5.126 ns. The repair stage pads only early leaves, and has no
step that removes a tree pad that routing has made late.

The run had reached the third mend round (36 violations at the third
check) when this record was written, and the finish stage, the sign-off
command and the project checks had not run.
