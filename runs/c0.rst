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

================================ ============ ============
Figure                           C0-t1        C0-t2
================================ ============ ============
Synthesized cells                65,747       65,899
Flip-flops at scan insertion     12,010       12,328
Utilization at the floorplan     46.6%        46.8%
Spare share at placement         2.57%        2.54%
Scan chain length (flops)        1,501-1,502  1,541
Cells at placement (with taps)   110,365      110,620
Cell area at placement (um2)     822,882      834,050
WNS at placement, ss (ns)        +0.024       -0.008
WNS after the tree, ss (ns)      +0.073       +0.060
Lanes (ns)                       +0.073       +0.060
Butterflies (ns)                 +0.769       +0.192
Update (ns)                      +2.098       +1.473
Merge (ns)                       +1.602       +1.898
Skew at ss, SRAM pins (ns)       0.470        0.501
Skew at ff (ns)                  0.261        0.291
Port registers at ss (ns)        -0.160/+0.179 -0.244/+0.206
Clock buffers                    1,592        1,620
Dummy loads                      0            0
================================ ============ ============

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

========= ============================================================== ========= =========
Case      Pad                                                            Old check New check
========= ============================================================== ========= =========
right     ``insert_buffer -net`` on the leaf, as the stage inserts it    FAIL      pass
loads     ``insert_buffer -load_pins`` on the leaf's pins                FAIL      FAIL
feed      as right, then the pad's input moved to the driver's input     FAIL      FAIL
ahead     ``insert_buffer -load_pins`` on the driver's input pin A       FAIL      FAIL
plain     as right, on ``clknet_leaf_0_clock_slice_0`` (no brackets)    pass      pass
========= ============================================================== ========= =========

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
