.. ============================================================================
.. route.rst                     Routing runs of the correlator bank
.. ============================================================================

======================================
Routing Runs of the Correlator Bank
======================================

1 Method
========

``make grt`` reads the clock tree database of run G (``4_cts.odb``) and its
written SDC. The hook ``flow/global_route.tcl`` pads the tie cells and sets
the layer adjustments to 0.45, 0.35, 0.10 and 0.10 on met1 to met4, in place
of the stock 0.2 on every layer, to leave room for pin access on the lower
layers. The flow then repairs slew, capacitance, setup and hold on global
route parasitics, and ``flow/antennas.tcl`` repairs antennas with a 30 percent
margin in place of the stock pass without one. ``make route`` runs the
detailed router with up to five rounds of antenna repair and routing, then
places the fill cells. ``make finish`` writes the final database, DEF and
netlist and streams the GDS with the SRAM layout merged. Every stage ran at
8 threads.

2 Run H, Global Route
=====================

Global routing met no overflow on any layer. The congestion report of the
first pass is given below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            519148        198601           38.26%             0 /  0 /  0
   met2            583229        193051           33.10%             0 /  0 /  0
   met3            606771        157043           25.88%             0 /  0 /  0
   met4            412868         48900           11.84%             0 /  0 /  0
   Total          2122016        597595           28.16%             0 /  0 /  0

The repair on global route parasitics fixed 300 slew and 44 capacitance
misses (245 cells resized, 130 buffers) and found no setup miss. It inserted
14 hold buffers for 15 endpoints and left one within its 0.05 ns margin. The
antenna repair took five rounds, from 1,325 violations to 18, and inserted
5,818 diodes and 163 jumpers. Three nets into SRAM inputs (``din0[18]`` and
``addr0[2]`` among them) were left over the rule. The stage took 1,027 s, most of it in pin access and
antenna repair.

3 Run H, Detailed Route
=======================

The detailed router reached zero violations in its eighth iteration. Most
violations were met1 shorts and spacing, as the counts per iteration show
below.

.. code-block:: text

   Number of violations = 39356.
   Number of violations = 18794.
   Number of violations = 16360.
       Viol/Layer        mcon   met1   met2   via2   met3   met4
       Metal Spacing        0   3981    265      0    351      1
       Short                0  10820    501      0    376     28
   Number of violations = 1630.
   Number of violations = 78.
   Number of violations = 2.
   Number of violations = 2.
   Number of violations = 0.

The first pass took about 55 minutes. The antenna rounds after it each
inserted diodes, routed again to zero violations and checked again, as listed
below. Each round took 6 to 9 minutes, most of it in pin access.

===== ================== ================ =====================
Round Antenna violations Diodes inserted  Routing violations
===== ================== ================ =====================
1     87                 175              0
2     8                  11               0
3     2                  2                0
4     1                  2                0
5     0                  none             none
===== ================== ================ =====================

The routed design has 4,198,254 um of wire and 621,906 vias, and 331,613
fill cells were placed. The route stage took 6,667 s in all. The final
database, DEF, netlist and merged GDS took under a minute, and the merge
found every LEF cell in the GDS.

4 Run I, Global and Detailed Route
==================================

Run I routed the tree of run I (``runs/cts.rst``, section 4) with the same
layer adjustments. Global routing met no overflow on any layer, with
5,617,552 um of global wire. The stock repair on its parasitics inserted 130
buffers in 141 nets and 10 hold buffers, and the hook then repaired the nets
behind ``scan_en`` and ``test_mode`` with both free (16 cells resized for 19
slew misses), routed them incrementally, and repaired antennas with a 30
percent margin: 4,101 diodes in five iterations, with four nets left to the
detailed router. Design repair after the diodes was tried first and stopped
twice with EST-0104, since the estimator refuses the routes that antenna
repair has changed, so the 30 percent cap and slew margins of design repair
stand in for the diodes. The global route stage took 1,603 s.

The detailed router reached zero violations in its ninth iteration after 43
minutes, with the counts below.

.. code-block:: text

   Number of violations = 36361.
   Number of violations = 17715.
   Number of violations = 16262.
   Number of violations = 1589.
   Number of violations = 86.
   Number of violations = 23.
   Number of violations = 19.
   Number of violations = 19.
   Number of violations = 0.

The antenna rounds that followed are listed below. One net needed a diode in
each of rounds 2 and 3.

===== ================== ================ =====================
Round Antenna violations Diodes inserted  Routing violations
===== ================== ================ =====================
1     87                 191              0
2     8                  10               0
3     1                  1                0
4     1                  1                0
5     0                  none             none
===== ================== ================ =====================

The routed design has 4,204,303 um of wire and 618,940 vias, and 328,969 fill
cells were placed. The route stage took 6,504 s at 8 threads.

4.1 Clock Drift from the Tree to Extraction
-------------------------------------------

Skew grew from 0.467 ns at the tree step to 0.695 ns at ss with sign-off's
SPEF. The arrivals of every ``clk`` sink were written from the tree database
on placement parasitics and from the final database on sign-off's SPEF
(``scripts/clock_arrivals.tcl``), and compared by branch
(``scripts/clock_drift.py``). The table below gives the change at ss.

.. code-block:: text

   earlier  9907 pins, ss 5.025 to 5.492 ns (skew 0.467), ff 2.022 to 2.229 ns (skew 0.208)
   later    9907 pins, ss 4.786 to 5.481 ns (skew 0.695), ff 1.787 to 2.047 ns (skew 0.260)
   group                    pins    mean   least    most  (ss change, ns)
   clock_capture             128  -0.078  -0.184   0.107
   clock_sram_write            8  -0.148  -0.291  -0.057
   lane clock gates         4992  -0.037  -0.087   0.011
   slice 0 branch           1043  -0.146  -0.280   0.018
   slice 1 branch           1480  -0.098  -0.143   0.120
   slice 2 branch           1590  -0.116  -0.201   0.098
   slice 3 branch            666  -0.118  -0.305  -0.043
   every pin                9907  -0.077  -0.305   0.120

The lane registers behind the clock gates, whose leaves are dense, kept
their place within 0.09 ns. The sparse leaves of the slice branches came
out up to 0.3 ns earlier than the tree step saw them, most at the two ends
of the strip, and the earliest sinks are spare flip-flops on leaves of three
pins at the west end (4.786 ns). The placement estimate prices every clock
wire as met3. In the routed database the trunk and branch nets run about
56 mm on met3 and 44 mm on met4, and the leaf nets almost wholly on met1
and met2 (wire lengths by layer read from the final database), and each of
those layers has 20 to 37 percent less capacitance per micron than met3. The
tree step therefore balanced against wire delays that routing cut most on
the long, lightly loaded branches. Neither a single layer
for the estimate (met2, met4 or met5 in place of met3 moved every arrival by
0.65 to 0.73 ns and left the spread as it was) nor the global-route estimate
(skew 0.545 ns, drift from it to extraction still spanning 0.28 ns) tracks
the extracted arrivals closely enough to balance on.

A pad stage on the routed database (a first form of the pad step that is now
in ``flow/route_repair.tcl``, run by hand with the flow's ``run`` target), which extracts with the kit's OpenRCX
rules and puts one clock buffer ahead of each leaf that starts more than
0.55 ns before the latest pin, was tried on run I's routed database. The
in-stage extraction gave the same skew as sign-off (0.695 ns, 4.775 to
5.470 ns), and 25 clkbuf_2 pads of 0.175 to 0.193 ns were chosen, which
took the functional hold slack at ff from 0.069 to 0.061 ns before routing.
Its incremental detailed route stopped on DRT-1010 (non-orthogonal wires on
unchanged nets after the incremental global route), so the stage is not in
the flow and its routed skew was not measured.

5 Run J, Detailed Route and Repair
==================================

Run J routed the placement and tree of an empty build folder at b51da97.
Detailed routing reached 0 violations after six iterations (36,395 at the
first), and the four antenna rounds that followed inserted 218, 15, 2 and 1
diodes, each round routed again to 0 violations, with no antenna violation
left. The routed design has 4,208,937 um of wire and 619,087 vias, with
328,946 fill cells, and the route stage took 5,818 s at 8 threads. The
routed picture (``doc/rcb_routed.png``) is drawn from run J's GDS after the
repair stage.

The diodes of those rounds took two nets over the slew and capacitance
limits at ss (``runs/signoff.rst``, section 9). The repair stage of commit
a5e0b93 (``flow/route_extract.tcl``, ``flow/route_repair.tcl``) resized both
drivers from nand2_2 to nand2_4 on the extracted routes and routed the 6
changed nets with every other net held as fixed wiring, in 7 iterations to
0 violations and with no antenna violation.

The same stage was tried on a copy of run J's routes with clock pads
chosen on the extracted parasitics at ss and ff (extraction skew 0.737 ns,
4.881 to 5.618 ns). The pad is the smallest of clkbuf_1, clkbuf_2 and three
clock delay cells that brings a leaf within the goal of the latest pin
without passing it, and a pad that leaves the paths launched from the leaf
under 0.08 ns of hold at ff is not used. The two trials are listed below.

===== ========== ============= ========================== ==================
Goal  Pads       Hold at ff    Routing of changed nets    Antennas
===== ========== ============= ========================== ==================
0.60  148        0.082 to 0.073 23 violations after 30    not reached
      clkbuf_2   ns             iterations, met1 shorts
                                with held nets
0.66  31         0.082 to 0.081 0 violations              3 nets over the
      clkbuf_2   ns                                       rule (0 before)
===== ========== ============= ========================== ==================

The trials ran a trial copy of the repair stage with a pad section, by hand
in place of ``flow/route_repair.tcl``, after an extraction at both corners. A second round that set the held neighbours of the shorts free
stopped on DRT-0218 (a guide not connected to its net). So did a further
trial of the 0.66 goal that ran ``repair_antennas -iterations 1
-ratio_margin 30`` after the first round in the same session, which put
194 diodes on 131 nets (it judged every net on the session's global
routes), legalised them alone and routed those nets again with the rest
held: a second global and detailed route in one session stops on DRT-0218
each time. Neither trial went into the flow, and the routed skew after
those pads was not measured. Section 6 describes the form that did.

6 Clock Pads in the Repair Stage
================================

The repair stage now pads the early leaves on the extracted routes. ``flow/route_extract.tcl``
extracts ``5_3_fillcell.odb`` at ss and ff and also writes the shift-mode
hold slack at ff of every register within 0.5 ns of its check. In
``flow/route_repair.tcl``, after design repair, each leaf whose first pin
arrives more than ``CLOCK_PAD_GOAL`` (0.66 ns) before the latest clk pin,
SRAM clock pins included, gets a clock buffer after its driver, which then
drives the leaf. The leaf net keeps its driver and gains one pin, so the
branch nets above it are not routed again. The cell is the smallest of
clkbuf_1 to clkbuf_16 and four clock delay cells that brings the leaf within
the goal without passing the latest pin. A cell is refused if it takes the
functional worst hold at ff under 0.06 ns or the worst setup at ss under
0.2 ns, a shift-mode path into the leaf under 0.06 ns at ff (the slack of
the extraction session less the pad's delay at ff), a clock pin over the
tree's worst slew at ss, or a port 1 capture register more than 0.08 ns
after its SRAM's clk1. Leaves that drive clock gates or buffers are left
alone. The pads are legalized alone and their nets routed with every other
net held. A round that leaves violations writes ``5_5_route_repair.odb``,
and ``flow/route_mend.tcl`` routes again, each round in a new session, the
nets that the last round's report names with the held neighbours of up to
64 pins, up to three rounds.

Pads on the input side of the leaf buffers (section 5) reroute the branch
nets above them. On the output side only short leaf nets move, and the
antenna rule was not broken on any trial below. Three goals were judged on
copies of run J's routes at 4 threads (extraction skew 0.737 ns, 4.881 to
5.618 ns), as below.

===== ================================ ========== ===============================
Goal  Pads                             Hold at ff Routing
===== ================================ ========== ===============================
0.60  136, mostly clkbuf_16 (smallest  0.082 to   108 violations at iteration 14
      delay first)                     0.082 ns   of round 1, stopped
0.64  40, smallest cell first          0.082 to   12 violations at iteration 7 of
                                       0.056 ns   round 1, stopped
0.66  31 (3 clkbuf_1, 21 clkbuf_2, 7   0.082 to   8, then 5 (neighbours of up to
      clkbuf_4)                        0.056 ns   24 pins), then 0 (up to 64 pins)
===== ================================ ========== ===============================

The hold figures of the 0.64 and 0.66 trials come from the first form of
the guard, which read only the first path group that ``find_timing_paths``
returned. The project's clock check (``scripts/check_clocks.tcl``) on the
0.66 trial, extracted again after routing, gave 0.654 ns of skew at ss and
0.271 ns at ff, but the pad on the capture leaf of slice 3's second SRAM
had put its capture registers 0.259 ns after clk1 (limit 0.1 ns). The
stage now reads the whole design's worst hold and setup after each cell,
and the capture guard refuses that leaf. With both, the same routes take 30
pads and hold at ff ends at 0.061 ns.

The first refusal exposed a fault in the undo of a pad. ``insert_buffer``
leaves the leaf's net on the buffer's output and gives the driver a new
net, and the undo destroyed the leaf's net, so the check then found 16 of
that SRAM's capture registers unclocked. The driver now takes the leaf's
net back, and the stage stops if the count of clk sinks changes or any is
left unclocked.

The stage as committed at a9c9931 was then run on the same routes at 4
threads, with ``flow/route_mend.tcl`` after it and the project's clock
check on a new extraction. Its figures are given below.

======================================== =====================================
Figure                                   Run J's routes, repair stage a9c9931
======================================== =====================================
Leaves padded                            30 (3 clkbuf_1, 20 clkbuf_2, 6
                                         clkbuf_4, 1 clkbuf_8)
Leaves refused                           1, the capture leaf of slice 3's
                                         second SRAM (capture or shift hold)
Functional hold at ff, stage estimate    0.082 to 0.061 ns
Functional setup at ss, stage estimate   2.047 to 1.973 ns
Routing                                  66 nets, 6 violations, then 9 nets
                                         in a second session, 0 violations
Antenna nets                             0 before, 0 after
Skew with SRAM pins, ss and ff           0.737 to 0.665 ns, 0.271 ns (pass)
Port registers, ss and ff                0.187 and 0.072 ns (pass)
Capture against clk1                     -0.003 to +0.000 ns (pass)
Time at 4 threads                        30 min repair, 5 min second session
======================================== =====================================

.. code-block:: text

   route_repair: clock_capture_7 from 4.946 ns, no pad meets the margins (clkbuf_1 0.389
     shift hold 0.018, clkbuf_2 0.234 slew, clkbuf_4 0.225 capture 0.181, ...)
   route_repair: 30 clock pads
   check_clocks: PASS

The refused capture leaf (first pin at 4.946 ns) now sets the early end of
the spread. The aim of 0.55 ns would need the late end moved too. The
latest pins (5.53 to 5.62 ns) all lie on slice 1's branch, on its SRAM
capture leaves and on leaves behind the split buffers
``clock_split_buffer_3`` and ``clock_split_buffer_22``. The tree step placed
``clock_split_buffer_3`` at the south edge (y = 70 um) although its driver
stands at y = 560 um and three of the four loads traced lie at y = 489 um, so that
branch runs about 900 um down and back.

6.1 Run K
---------

Run K's routed database came out byte for byte equal to run J's, so its
repair stage met the same pads as the trial above: 30 pads, 66 nets routed
at 8 threads with 6 violations, then 9 nets in a second session with 0
violations and no antenna net (extraction 194 s, repair 789 s, second
session 167 s). Sign-off then found three misses that the stage had not
seen (``runs/signoff.rst``, section 13).

The stage chooses each cell with the leaf net's extracted parasitics
detached, because the net's driver changes from the leaf buffer to the pad
and the SPEF network of the net names the old driver. The pad was thus
timed against its pin loads alone, and both its delay and its output slew
came out short. On leaves of three or four far-apart spare flip-flops,
which also carry a dummy load, a clkbuf_2 pad gave 0.53 ns of slew at ss
and 338.8 ps at tt, and its extra delay at ff took ``scan_in[0]`` to
``spare_155_flop/SCD`` 0.034 ns under hold, as a session on sign-off's
parasitics showed.

.. code-block:: text

   spare_124_flop clock net clknet_leaf_139_clock_slice_0 pins 5 driver clock_pad3286 sky130_fd_sc_hd__clkbuf_2
     slew_max property 0.531549

The held routing also left one met1 spacing error between the rerouted
leaf ``clknet_leaf_96_clock_slice_3`` and the held net ``net248`` that the
router's own report did not show. The cause was not traced, and the A1
stage met the same kind of error (``runs/eco_a1.rst``, section 6). In a new session with
every net in place, ``drt::check_drc`` over a 40 um box around it found the
error in 13 s.

6.2 Pads Ahead of the Leaf Buffer
---------------------------------

A trial copy of the stage put each pad ahead of the leaf buffer instead,
so that the leaf net keeps its driver and its extraction, and checked each
round with ``drt::check_drc`` around the routed nets in a new session. On
run J's routes at 8 threads it chose 30 pads (29 clkbuf_1, one clkbuf_2
where the hold guard refused the smaller cell), with the functional hold at
ff at 0.081 ns on the stage's estimate, and 42 nets to route, the branch
nets above the pads among them. The first round left 7 violations and 3
antenna nets in the router's report. The check in the next session found
8 more, met1 shorts between the rerouted branch nets and held nets, which
the router had not reported, and the round that routed the 9 named nets
started at 261 violations and still had 158 after ten iterations, when
the trial was stopped. The trial is not in the flow. Section 6.3 found the
cause of the 158: the check and the routing round ran in one session, and
once ``drt::check_drc`` has loaded the design the router no longer treats
the held nets as fixed.

6.3 Pads Timed with the Leaf's Wire
-----------------------------------

The stage now keeps the pads after the leaf driver and puts the leaf's
extracted wire capacitance back on the leaf net as a lumped load once the
pad drives it (the larger of the two corners' figures, 21.9 fF on
``clknet_leaf_96_clock_slice_3``). A pad that is refused is taken out and
the lumped load stays, since the timer drops the leaf's extraction once the
net changes. Routing ends in a database that ``flow/route_check.tcl``
checks in a new session with ``drt::check_drc`` around every net the stage
routed, and ``flow/route_mend.tcl`` routes the nets it names in another
session, for up to four rounds. Check and routing are kept apart because a
routing round after the check in one session gave 158 violations.

The stage was tried at f9808ec's scripts on a copy of run K's routed
database (equal to run J's) with run K's extraction, at 6 threads. The
pads are larger than in run K, because the leaf wire now counts against
the slew guard.

============================ ======================== ======================
Figure                       Run K (pin loads only)   Trial (lumped wire)
============================ ======================== ======================
Pads                         30: 1 clkbuf_1, 21       29: 2 clkbuf_2, 12
                             clkbuf_2, 6 clkbuf_4, 1  clkbuf_4, 14 clkbuf_8,
                             clkbuf_8, 1 more         1 clkbuf_16
Leaves refused               1 (capture leaf, slice   2 (capture leaf and
                             3)                       leaf 12, slice 3)
Nets routed                  66                       64
Router's report, round 1     6                        6 (met1 spacing)
Found by the check           not run                  1 (met1 spacing,
                                                      ``net2643`` and
                                                      ``clock_pad_net3264``)
Second routing round         0 violations             2 nets, 0 violations
Check after it               not run                  0 in 19 boxes
============================ ======================== ======================

The routed copy was extracted again with the kit's OpenRCX rules and timed
by ``scripts/check_clocks.tcl``, by a tt session with the nominal rules, and
in both modes at ff.

================================= =================== ===================
Figure                            Run K, sign-off     Trial, own extraction
================================= =================== ===================
clk skew at ss / ff (ns)          0.675 / 0.277       0.666 / 0.271
Clock-pin slew at tt, worst (ps)  338.8, 89 pins over 139.9, none over
Hold at ff, func / shift (ns)     -0.034 / -0.034     +0.063 / +0.055
Setup at ss, func (ns)            +1.984              +1.976
================================= =================== ===================

The worst tt slew of the trial is on the clk1 pin of slice 3's second SRAM,
whose capture leaf has no pad, and the worst shift hold is the run K path
from ``scan_in[0]`` into ``spare_155_flop/SCD``. The 0.055 ns lies 5 ps under
the stage's 0.06 ns guard, which is the error of the lumped wire. The trial
figures come from the project's own sessions, not from sign-off.

6.4 Run M
---------

Run M (``runs/signoff.rst``, section 16) ran the stage at 569e130 and 8
threads in one ``make signoff`` from an empty build folder. On the
extracted routes it read this before any pad.

.. code-block:: text

   route_repair: clk skew at ss 0.737 ns, 4.881 to 5.618 ns, clock pin slew at ss up to 0.212 ns
   route_extract: shift hold at ff 0.082 ns

It put in 29 pads (2 clkbuf_2, 11 clkbuf_4, 15 clkbuf_8, one clkbuf_16), one
clkbuf_4 and one clkbuf_8 apart from the trial of section 6.3, which ran at 6
threads on run K's extraction. It refused the capture leaf of slice 3
(``clock_capture_7``) and ``clknet_leaf_12_clock_slice_3``, as the trial did,
and routed 64 nets with 6 violations in the router's report. The rounds
then ran as below.

.. code-block:: text

   route_check: 7 violations in the last round's report and 23 checked boxes, 0 more on nets that the stage did not route
   route_check: done, another round needed
   route_mend: 9 nets routed, 0 routing violations left
   route_check: 0 violations in the last round's report and 9 checked boxes, 1 more on nets that the stage did not route
   route_check: clean

The marker listed apart is an li1 NS Metal marker at a pin of a held net,
which an earlier try of the loop met as well and which routing that net
again did not remove; sign-off's routing and DRC checks passed on the
result. Sign-off's extraction then gave 0.675 ns of skew at ss and 0.277 ns
at ff with the SRAM pins (``make check-clocks``), 131.0 ps of clock-pin slew
at tt and +0.050 ns of hold at ff in both modes.

7 Open Items
============

The aim of 0.55 ns of skew needs the late end of slice 1's branch moved at
the tree stage (section 6). The lumped wire of section 6.3 leaves out the
wire's resistance, which cost 5 ps of the hold guard in the trial.

The stage reports of the flow were skipped, so the timing of the routed
databases is known only from the sign-off runs (``runs/signoff.rst``). The
diodes of global routing (5,818 in run H, 4,101 in run I) were inserted with
a 30 percent margin and were not weighed against a smaller margin. The four
detailed antenna rounds cost 30 to 45 minutes in each run, one of them for a
single net in run I, which a larger margin at global routing might save.
Design repair does not see the diodes that antenna repair adds at global
routing or in the detailed rounds.
