.. ============================================================================
.. eco_a1.rst                    Metal change of revision A1
.. ============================================================================

=============================
Metal Change of Revision A1
=============================

1 Method
========

Sections 1 to 5 record the first build of A1, on run I's database, and
section 8 the build on run M, the signed-off A0 layout, which gave SIGNOFF
PASS. Revision A1 is made from the final database of run I (``6_final.odb``, with
its SDC and the ss and ff parasitics of its sign-off) by ``make -f flow/a1.mk
a1``, a fragment that includes the project's Makefile. The target applies
the patches to a copy of the sources with ``eco/apply.sh``, synthesizes the
copy under the flow's settings as variant ``a1`` for the equivalence check,
and runs the stage ``flow/eco_a1.tcl`` and its check
``flow/eco_a1_check.tcl``, then ``flow/final.tcl`` and the GDS merge.
``A0_DB``, ``A0_SPEF_DIR`` and ``A1_DIR`` name the inputs where they do not
lie in ``build/``. For this record the synthesis and the stage were
run as targets of their own, and the final database and GDS were written by
hand from the stage's routed database, since the stage failed.

The stage reads the A0 database and the sign-off parasitics of each corner,
connects the spares of both changes, moves the ID revision bit 0 to the HI
pin of its tie cell, and checks the clock leaf, scan chain and reset of each
spare flip-flop that it uses. It then routes the changed nets, extracts them
and times the new logic with the A0 parasitics of every other net. The runs
below took 4 threads. The final script was run once more at 2 threads, with
the same routing result.

2 Change
========

The cells of both changes were counted on the database, as below. No cell was
added, removed, resized or moved, both after the change and after routing.

====== ====================================================== =====
Change Cells                                                  Count
====== ====================================================== =====
ECO 1  and2_1 at the stream source, buf_4 on the frame-active 2
       wire
ECO 2  Eight mux2_1 detects, four o21ai_1, one inv_1, three   30
       a2bb2o_1, one mux2_1 set term, four sdfrtp_1, one
       nor2_1 strobe, one nand2_1 clear, seven buf_4
====== ====================================================== =====

The ECO 2 cells are the instances that ``scripts/eco_gate_lists.tcl`` lists
on the same database, which also gives 2 and 30 cells. The write strobe of
STATUS is two inverted terms here, so a nor2_1 joins them in place of the
list's and2_1. ECO 1 repeats the frame-active wire with ``spare_033_buf``
where the list names ``spare_065_buf``.

Each receiver takes the RX_EN bit of the slot at its tap 0, as the RTL patch
does: ``gen_slice[r-1].u_slice.slot_out[15+r]`` for receivers 1 to 3, and
``u_ctrl.frame_rx_en[0]`` for receiver 0, which synthesis merged with the
source register of the slot. The gate lists may also take the same bit from
the slice's own pass register where that lies nearer, which is one cycle
later and would not match the RTL patch. On run I they do not. The pipeline
flip-flops of slices 3, 2 and 1 kept the reset stages of their own slices,
and the sticky flag (``spare_063_flop``) moved from slice 0's stage to the
core reset (``net1352`` to ``net1371``), as ``status_over_range`` in the RTL
patch takes ``core_rst_n``.

3 Routing
=========

The stock incremental route of the first trials, with the wires of the
changed nets removed between ``global_route -start_incremental`` and
``-end_incremental``, stalled at 323 violations for 60 iterations, most of
them shorts between long new wires and A0 wires. The stage therefore routes
the 79 changed nets with each of the 85,520 unchanged routed nets held as a
special net of fixed shapes (``flow/held_routing.tcl``), and attaches the
held wires again afterwards. No held net changed its wires. The trials are
compared below.

=========================================================== ===============
Trial                                                       Violations left
=========================================================== ===============
Stock incremental route, 64 iterations                      323
Held nets, no layer adjustments, stopped at iteration 21    14
Held nets, met1 adjustment 0.9, six iterations              18 on 7 nets
Second round over the nets left with violations             31
Held nets over any pin of the changed nets freed (402)      123
Held nets over pins connected anew freed (86)               44
13 named neighbours of the violations freed, no jumpers     7, spacing only
=========================================================== ===============

The stage uses the third line. Its violations lie at pins where A0's router
had run another net's met1 wire past a pin that took no connection in A0, a
spare output among them, as these lines of the report show.

.. code-block:: text

   violation type: Short
       srcs: net:_051258_ net:eco2_rx2_detect_q
       bbox = (3069.7400, 545.8000) - (3069.8800, 545.9400) on Layer met1
   violation type: Metal Spacing
       srcs: net:_013710_ net:spare_026_low
       bbox = (4186.1750, 550.3600) - (4186.3000, 550.4900) on Layer met1

Eight changed nets then broke the antenna rule (none in A0). The jumper
repair and a second detailed route did not clear them, and raised the
router's count to 32. The last trial freed, from the start, the held nets
that earlier trials had named in violations, other than a clock leaf and
a scan enable net. It left seven spacing errors, three of them between
``u_apb.write_data[2]`` and cells that it feeds, and six antenna nets.

4 Timing
========

The stage extracts the routed nets with the platform's rules and merges
them into A0's sign-off parasitics, which still hold for every other net,
since their wires are unchanged. The figures of this section were taken
with the routed nets read over A0's files, which drops A0's parasitics
(section 7). The new logic was timed at ss for setup and at ff for hold in
the final run of the script, and every path through it met, as below.

========================================= ======== =======
Path end                                  Setup ns Hold ns
========================================= ======== =======
Sticky flag, from receiver 0's detect     5.485    0.332
Pipeline flip-flop of slice 2             7.412    0.518
Pipeline flip-flop of slice 1             7.697    0.586
Pipeline flip-flop of slice 3             7.832    0.462
Stream source register (ECO 1)            8.310    0.556
========================================= ======== =======

The worst slew on a changed net was 1.079 ns (``spare_011_o21ai/B1``), against
the 1.5 ns limit. The worst slack of the whole design moved from 2.083 to
3.170 ns for setup and from 0.069 to 0.016 ns for hold. On the extraction of
every net, in the run of the sign-off database, the figures were 2.210 and
0.044 ns, and sign-off's own extraction gave 2.051 and 0.042 ns (section 5).
The 0.016 ns was not traced.

5 Sign-off
==========

Sign-off was rehearsed on the routed database of the stage, after
``flow/final.tcl`` and the GDS merge, with ``signoff run
signoff/rcb_a1.toml -j 4`` in three parts: the function checks, every
other check, and ``frozen`` again once its list of exceptions was final.
The outcome of each check is listed below.

============ ======= =====================================================================
Check        Outcome Figures and notes
============ ======= =====================================================================
lock         pass
design       pass
size         pass    77,000 cells synthesized from the patched RTL
bench        pass    16 of 16 items, latency 825 cycles, 16 results per gate and frame
coverage     pass
mutants      pass    26 of 30 and 19 of 20 caught, as in A0
gatesim      pass    24 of 24 items
structure    pass
crossings    pass
equiv        pass    final netlist against the synthesized patched RTL, ``scan_en`` at 0
rtl          pass    final netlist against the patched RTL, ``scan_en`` at 0
frozen       pass    placement, base layers, pins, pin order, outline and clock tree
                     unchanged; 69 li1 changes, all on the listed nets
goals        pass    0 cells added, removed, resized or moved, 79 nets rerouted
placement    pass
macros       pass
grid         pass
parasitics   pass
corners      pass
slack        pass    setup +2.051 ns, hold +0.042 ns, both modes at every corner
electrical   pass
sdc          pass
constrained  pass
exceptions   pass
power        pass    183.45 mW
ir           pass
clocks       fail    clock-pin slew at tt 237.85 ps against 150 on 74 pins, as in A0
routing      fail    six met1 spacing errors and two met1 shorts
antenna      fail    eight nets, ``seq_frame_active_q`` among them at a ratio of 1,438 against 400
drc          fail    seven m1.2 spacing errors at the places of the routing errors
lvs          fail    two shorts, ``_051258_`` with ``eco2_rx2_detect_q`` and
                     ``_057740_`` with ``_057923_``
record       error   ``runs/signoff.csv`` has no row for ``rcb_a1``
============ ======= =====================================================================

The scan flush of A1 (``scripts/scan_sim.sh``) passed, with eight chains
of 1,253 flip-flops and no mismatch. The first ``frozen`` of the main part
failed on 38 li1 changes outside the list of that time. The list was then
completed and the check passed alone. The layer XOR of the A1 GDS against
A0's (``scripts/gds_xor.py``) failed on li1, as below. The 26 polygons are where the li1 enclosure of a new mcon via
reaches past the li1 of its pin.

.. code-block:: text

   gds_xor: li1.drawing              67/20   4378647   4378681        0        0     26     0.0257    81
   gds_xor: FAIL 1 finding on 34 layers below mcon, 613 s

6 Trials on Run J's Database
============================

The stage was then tried on run J's final database with its sign-off
parasitics, at 4 threads, by the copies of the stage that led to the
current ``flow/eco_a1.tcl`` and ``flow/held_routing.tcl``. Every trial
connected 2 and 30 spare cells with no cell added, removed, resized or
moved. Later sessions were stood in for by seeding a trial with the list of
held nets that the previous one found in the way. The trials are listed
below.

===== ================================================== ========== ======== ============
Trial Change                                             Violations Antenna  li1 XOR
===== ================================================== ========== ======== ============
t1    stage as committed                                 21, then   8        not run
                                                         35 after
                                                         jumpers
t2    new vias held inside the pin's li1, old vias past  22, then 6 8, 7     14 polygons,
      their pins given back their li1, jumpers,          in a                all from A0
      sessions freeing the held nets in the way          second
                                                         session
t3    old vias matched by A0's pins, 9 nets freed        6          7        pass
t4    no jumpers, nets of up to 64 pins freed, the far   4          2        not run
      loads of changed nets ringed by met1 to met3
      blockages during detailed routing
t5b   up to 128 pins (``scan_enable_4_0`` freed), rings  0          2        not run
      beyond 150 um
t6    rings beyond 20 um, a ring dropped where it would  0          0        pass
      enclose the driver of a freed net with far loads
===== ================================================== ========== ======== ============

The li1 differences of the first XOR were of two kinds. New mcon vias were
placed up to 30 nm past the li1 of their pins, which the router's
``-via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1`` now prevents,
and A0's own router had left vias 5 nm past some pins, whose li1 went with
them when their nets were routed again. The stage now records those vias
before routing and writes their li1 back on the pin's net afterwards.

The antenna nets are new nets where a spare buf_4 drives 800 to 1,100 um
into one small gate. Every routing layer has the same side-area rule here,
so a long run on met4 with a short drop fails as a long met3 run does.
What passes is the long run below and a short hop on a higher layer at the
gate. The global router's jumpers give that shape, but the detailed router
mostly did not keep them, so each load of a changed net more than 20 um
from its driver is ringed by temporary blockages on met1 to met3 while the
detailed router runs, which makes the last connection come down from met4.
The rings are removed after routing. No net is named in the stage.

Sign-off of t6 (``--only routing,antenna,drc,lvs,frozen,goals``) gave the
following outcome.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 378 s
   FAIL  frozen       7 of 8 items passed, 650 s
           fail layer/li1: 9 changes: _011987_ (L1M1_PR_MR new at 247.515 717.23), ...
   FAIL  routing      4 of 7 items passed, 1340 s
           fail rules/Short/met1: 1 ...: eco2_rx3_RX_EN_r1 and gen_slice[2].u_slice.gen_lane[4].u_lane.sum_i[11]
           fail rules/Metal_Spacing/met1: 1 ...: gen_slice[2].u_slice.stage_i[6] and spare_018_low
   FAIL  lvs          9 of 10 items passed, 2140 s
           fail shorts: 1 shorts: gen_slice[2].u_slice.gen_lane[4].u_lane.sum_i[11] with eco2_rx3_RX_EN_r1

The router's own report of t6 had no violation, so the short and the
spacing error lie outside what the detailed router checks on the held
shapes. The cause was not traced. The ``frozen`` check counts nine new
li1 vias on nets that the sessions freed, which are not in its list of
exceptions, although the XOR finds no li1 difference. In t6 the new logic
met timing (worst setup 5.218 ns at ss, hold 0.338 ns at ff), the worst
slew on a changed net was 1.281 ns, and the worst functional hold slack of
the design fell from 0.082 to 0.016 ns, which was not traced. Shift timing
of the rerouted scan enable net was not checked, and ``make -f flow/a1.mk
a1`` was not run whole.

7 Check, li1 Exceptions and Parasitics
======================================

Three faults of t6 were traced on run J's database, and the stage was
changed as follows.

The short and the spacing error of t6 lie at the ends of A0's met1 patches
(``RECT ( 0 -70 340 70 )`` at the pins of ``sum_i[11]`` and ``stage_i[6]``).
The stage holds the unchanged nets as special wiring copied through the
wire path iterator, which leaves such patches out, so the detailed router
did not see them. The routed database now goes to a new session
(``flow/eco_a1_check.tcl``), which runs the router's checker with every
net in place over boxes around the pins of every routed net, with a margin
of 10 um. On t6's database it gave exactly the two markers of sign-off, and
three NS Metal markers on li1 of held nets, which A0 has as well. Markers
that name no routed net are ignored. The held nets that the markers name
are freed for the next session by the stage's rule, and only a clean check
writes ``6_1_fill.odb``.

The ``frozen`` check reads each via of the DEF that has an li1 layer as the
via's name and place, and compares those between the two databases. A new
via whose li1 lies wholly inside its pin therefore counts as an li1 change,
while the layer XOR finds none. Of the nine nets of t6, eight were freed
nets and one (``net1936``) was a changed net, absent from the list because
the list held run I's names. The stage now compares the li1 vias of every
routed net before and after routing, as the check does, and writes the nets
whose vias moved to ``6_eco_a1_frozen.toml`` in its results, which
``signoff/rcb_a1.toml`` includes. It fails if the li1 of a new via is not
covered by its pin's li1.

The hold slack of 0.016 ns was the stage's reading, not the design's. A
second ``read_spef`` on a corner replaces the first, so the routed nets'
file left every other net without parasitics. The driver count without
parasitics rose from 3,953 to 89,450, the clock arrival at ff of
``spare_045_flop`` fell from 2.082 to 1.008 ns, and its removal check
became the worst at 0.016 ns. With A0's parasitics that check has
0.082 ns, as in A0, and the setup reading of 3.169 ns was of the same
cause. The stage now merges the routed nets into A0's files
(``scripts/spef_merge.py``) and reads one file per corner, and it fails if
more drivers lack parasitics than in A0 plus the routed nets.

Two faults of the session loop were found on the way. The rule that keeps
clock nets held took ``scan_enable_4_0`` for one because its driver is a
clkbuf_8, so no session freed it, and it now looks at the loads only. A
wire of a freed net ran into a guard ring in two trials, and the next
session now drops a ring over any place where that happened.

The stage was tried again on run J's database at 4 threads. A run from A0
alone with the final scripts freed 8, 2 and 1 held nets in its first three
sessions, and still had two violations in the router's report when it was
stopped to free the machine for sign-off. Trial t8 started from the 11
nets that earlier trials had passed on and ran three sessions of 893, 839
and 1,036 s, each followed by the check (147, 178 and 136 s). The checks
found the two markers of t6, then a met1 short of ``spare_018_flop_scan_q``
with the patch of ``stage_i[0]``, and then none. The last session gave
these lines.

.. code-block:: text

   eco_a1: 85 routed nets with li1 vias changed, 0 new vias past their pins
   eco_a1: detailed route left 0 violations, 0 nets over the antenna rule (0 in A0)
   eco_a1: 79 changed nets and 14 freed nets routed, 0 other nets changed
   eco_a1: 3924 drivers without parasitics, 3953 in A0
   eco_a1: worst hold at ff 0.082 ns before, 0.082 ns after
   eco_a1_check: 1 boxes, 0 markers on routed nets, 3 on held nets alone

The two trials on run J's database compare as follows.

================================= ======================= =======================
Item                              t6                      t8
================================= ======================= =======================
Router violations                 0                       0
Check with every net in place     not run                 0 markers
Antenna nets                      0                       0
Cells added or changed            0                       0
Nets freed                        12                      14
Drivers without parasitics        89,450                  3,924 (A0 3,953)
Design worst setup at ss, ns      3.169                   1.973 (A0 1.973)
Design worst hold at ff, ns       0.016                   0.082 (A0 0.082)
New logic, setup and hold, ns     5.218 and 0.338         5.270 and 0.355
Worst slew on a changed net, ns   1.281                   1.282
Sign-off antenna                  pass                    pass
Sign-off frozen                   fail, 9 li1 changes     pass, 85 exceptions
Sign-off routing                  fail, 1 short and 1     pass
                                  spacing error
Sign-off lvs                      fail, 1 short           pass
Layer XOR below mcon              pass                    pass
================================= ======================= =======================

The worst new-logic paths of t8 end at the sticky flag (setup from
receiver 0's detect, hold 0.355 ns at ``spare_063_flop/D``).

8 Build on Run M
================

A1 was built on run M, the signed-off A0 layout (``runs/signoff.rst``,
section 16), by ``make -f flow/a1.mk signoff-a1`` at 0a5a6af with
``A0_DB`` and ``A0_SPEF_DIR`` naming run M's final database and sign-off
parasitics, 8 threads and 6 sign-off jobs, from a build folder that held
only the patched sources' synthesis. This is the A1 step that ``make
signoff`` now runs last. Commit 0a5a6af adds ``flow/held_patches.tcl``,
sourced by the A1 stage alone, which reads the router's patches (the RECT
entries of each held net's wire) and holds them as fixed shapes beside the
net's paths and vias. On a routed copy of the flow's gcd example it
decoded the 17 patches that the DEF lists as RECT statements, and the
wiring written again after release equalled the original byte for byte.

The loop reached a clean check in four sessions of 480 to 520 s, each
routing the held nets that the previous one found in the way.

=========== =============== =================== ===========================
Session     Nets freed      Router's report     Outcome
=========== =============== =================== ===========================
1           0               12 violations       8 held nets in the way
2           8               6 violations        2 more, 2 wires into rings
3           10              2 violations        1 more
4           11              0 violations        check passed (69 s)
=========== =============== =================== ===========================

.. code-block:: text

   held_patches: 6188 router patches of 4136 nets held
   eco_a1: 79 changed nets and 11 freed nets routed, 0 other nets changed
   eco_a1: 3924 drivers without parasitics, 3953 in A0
   eco_a1: worst setup at ss 1.973 ns before, 1.973 ns after
   eco_a1: worst hold at ff 0.062 ns before, 0.062 ns after
   eco_a1_check: 1 boxes, 0 markers on routed nets, 3 on held nets alone

The trial on run J's database without the patches had freed 8, 2 and 1
nets in the same way and still had two violations in its fourth session,
and trial t8's check found a met1 short with a patch. Here the check after
the fourth session found no marker on a routed net. The ECO 2 list was
derived on run M's database by ``make eco-lists`` (2 and 30 cells) and the
stage connected the same counts. With routed parasitics its new logic has
at least 5.301 ns of setup slack at ss (the sticky flag's input) and
0.351 ns of hold at ff, so the OR chain fits within its 30 cells.

Sign-off of A1 took 3,110 s at 6 jobs and gave SIGNOFF PASS. The layer XOR
against run M's GDS and the scan flush of A1 followed in the same make run.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 548 s
   PASS  slack        42 of 42 items passed, 738 s
   PASS  routing      6 of 6 items passed, 1145 s
   PASS  lvs          10 of 10 items passed, 1698 s
   PASS  drc          3 of 3 items passed, 3107 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS rcb_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   gds_xor: li1.drawing              67/20   4379655   4379745        0        0      0     0.0000    83
   gds_xor: PASS 34 layers below mcon equal, 516 s

The li1 shape count rises by 90 while the XOR area is zero, because the
new vias' li1 lies inside the li1 of their pins. The figures are listed
below against A0.

=================================== ======================== ========================
Figure                              A0, run M                A1 on run M
=================================== ======================== ========================
Verdict                             SIGNOFF PASS, 28 passed  SIGNOFF PASS, 29 passed
Functional setup, ss (ns)           +1.985                   +1.989
Hold at ff, both modes (ns)         +0.050                   +0.051
Shift setup, ss (ns)                +22.498                  +22.497
Clock skew, sign-off (ns)           0.673                    0.676
Clock-pin slew, tt (ps)             131.0                    131.0
Power, tt (mW)                      188.9                    183.8
Static drop, worst rail (%)         2.39                     2.32
Placed cells and area (um2)         86,944 and 796,702       86,944 and 796,702
Wire (um) and vias                  4,208,242 and 619,285    4,221,030 and 620,270
Synthesized cells                   76,883                   77,000
Equivalence (equiv, rtl)            pass                     pass, 9,863 and 9,891
                                                             registers proved
frozen                              not applicable           pass, 0 changes on every
                                                             item
=================================== ======================== ========================

The power falls by 5.0 mW because ECO 1 stops the lanes between frames.

The make run took 6,155 s, and the scan flush of A1 passed in it (eight
chains of 1,253 flip-flops, no mismatch). The hand-off views of A0 (run M)
and of A1 were then built by ``make views`` and its A1 twin (``make views
HANDOFF_VARIANT=a1 HANDOFF_SIGNOFF=build/signoff/rcb_a1``), and each
revision's 11 read-backs passed.

.. code-block:: text

   read_views: 11 passed, 0 failed
   read_views: PASS

9 Open Items
============

``make signoff`` runs this step after A0's checks, but it has not yet been
run as one make run from an empty build folder with both revisions. A1's
sign-off ran in a worktree without the locked files, so lock was not
compared there. No release run (``signoff run --release``) has been made
at either level. The held wiring copies patches from the raw wire entries,
since neither the decoder's rectangle call nor the shape iterator can be
used from Tcl. The shift timing of the rerouted scan enable net was judged
only by sign-off's shift mode. The check's box-merging code repeats that of
A0's repair check, which was left unchanged so that A0's stage inputs stay
as run M built them.

In the run that wrote the sign-off database the extractor was given
timing-graph nets in place of names, found none of them and wrote every net.
Given the names as a Tcl list, it missed the 23 with escaped brackets. The
final script passes them as one string, and 77 of the 79 nets were written.
