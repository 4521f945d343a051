.. ============================================================================
.. signoff.rst                   Sign-off runs of the correlator bank
.. ============================================================================

=====================================
Sign-off Runs of the Correlator Bank
=====================================

Sections 1 to 5 record the first complete sign-off, on run H. Section 6
records the sign-off of run I, which closed every class of miss but one.
Sections 9 to 12 record run J, whose repaired layout gave SIGNOFF PASS at
commit a5e0b93 while the project's skew check failed. Sections 13 to 15
record run K, whose clock pads met the skew limit while sign-off failed on
three misses that they brought. Sections 16 to 20 record run M, built by
one ``make signoff`` from an empty build folder at 569e130, which gave
SIGNOFF PASS and passed every project check. ``runs/signoff.csv`` holds
run M's figures, written by that run with ``--record``.

1 Run
=====

The first complete sign-off run was made with ``make signoff
SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` at commit a0192f0, on the layout of
run H (clock tree of run G, ``runs/cts.rst``, and routing of run H,
``runs/route.rst``). It read the final database, the merged GDS and the
synthesized netlist of that build and ran every check of the command in the
modes ``func`` and ``shift`` at ss, tt and ff. The project's checks followed
in the same make run. The command took 3,480 s at 14 jobs, most of it in the
DRC deck, and its verdict was SIGNOFF FAIL with 26 checks passed.

2 Results
=========

The outcome of each check is listed below.

============ ======= =====================================================================
Check        Outcome Figures and notes
============ ======= =====================================================================
lock         pass
design       pass
size         pass    76,891 cells synthesized, 74,562 logic cells against 1.5 x 74,000
bench        pass    ten runs, latency 825 cycles, 16 results per gate and frame
coverage     pass    98.4 percent of lines, 97.5 percent of branches
mutants      pass    26 of 30 and 18 of 20, survivors as in ``runs/verification_mutants.rst``
gatesim      pass    every run on the synthesized and on the final netlist, four starts each
structure    pass    four lockup latches and two unread address bits listed
crossings    pass    handshake synchronizers, held registers and both resets listed
equiv        pass    final netlist against the synthesized one, with ``scan_en`` at 0
rtl          pass    final netlist against the RTL, with ``scan_en`` at 0
placement    pass
macros       pass
grid         pass
routing      pass
antenna      pass
parasitics   pass
corners      pass
power        pass    184.7 mW at tt from the workload run, SRAMs at 5 mW each
ir           pass    42.1 mV on VDD and 39.5 mV on VSS (2.3 and 2.2 percent), west-edge pins
lvs          pass    10 of 10 items
drc          pass    the kit's deck, SRAMs as black boxes, density not checked
constrained  pass
exceptions   pass
sdc          pass
clocks       fail    clock-pin slew at tt up to 257 ps against 150 (244 pins, both modes)
electrical   fail    slew and capacitance in both modes at every corner, scan_out unbuffered
slack        fail    shift-mode setup at every corner and shift-mode recovery at ss
============ ======= =====================================================================

The functional mode meets setup, hold, recovery and removal at every corner.
The worst slacks of the run are listed below (ns).

====== ============ =========== ==========
Mode   Corner       Setup (ns)  Hold (ns)
====== ============ =========== ==========
func   ss_100C_1v60 +0.403      +0.129
func   tt_025C_1v80 +2.186      +0.034
func   ff_n40C_1v95 +2.875      +0.016
shift  ss_100C_1v60 -14.315     +0.129
shift  tt_025C_1v80 -11.448     +0.034
shift  ff_n40C_1v95 -10.197     +0.016
====== ============ =========== ==========

3 Misses
========

Each miss stands in ``signoff/pending`` with its figure. The causes were read
from the paths and the final netlist, and the fixes are for the next run of
the flow. None of them calls for an RTL change.

**Slew of the scan enable.** ``scan_en`` drives the 160 scan enable buffers
straight from its pin across the 4.9 mm strip, 33.1 ns of slew at ss on
``scan_enable_buffer_7_11/A``, and the enable pins of every scan flop follow
(11,249 pins over 1.5 ns at ss). The flow repairs with the functional SDC, in
which ``scan_en`` and ``test_mode`` are held at 0, and a net held constant is
never repaired. The same holds the test-mode bypass of the core reset copy on
``pclk`` (a nand2_1 at 508.5 fF in shift). Fix: repair once more with both
pins free, after placement and after global routing.

**Capacitance after antenna repair.** The diodes of the antenna repair come
after the flow's design repair, so 168 drivers at ss in func exceed their
limit, the worst the or2_2 of slice 0's first lane clock gate enable (237.5 fF
against 190.4). The SRAM ``dout1`` pins reach 31.25 fF against 27.56 at tt.
Fix: repair design after the antenna repair at global routing, and a scripted
repair round on the routed database.

**Shift setup.** ``scan_in[7]`` is timed against ``clk`` into chain 7, which
starts on ``pclk`` flops, and that path falls under the 12.121 ns crossing
bound with a shift budget of 20 ns (-14.315 ns at ss, 96 endpoints). Fix: the
chains start in the clock domain of their own scan input, with all ``pclk``
flops at the head of one chain, and each scan input is timed against that
domain only.

**Shift recovery.** In shift, ``rst_n`` reaches every flop through the
test-mode bypass, and 425 of 1,245 recovery endpoints miss by up to 4.585 ns
at ss, the worst the spare flops at the east end, which take slice 0's reset
copy. The tester holds ``rst_n`` and ``presetn`` high during shift. Fix: the
shift SDC states this by case analysis, and the spare flops take the reset
of their own slice.

**Scan output buffers.** The eight ``scan_out`` ports are driven straight by
the last flop of their chains, where every other port has a buffer. Fix: the
scan port step buffers the outputs too.

**Clock slew.** The eight SRAM capture leaves drive 32 capture flops and
``clk1`` over about 300 um and reach 203 to 223 ps at tt, and one leaf of the
builder (``clknet_leaf_428_clock_core``, 5 sinks) reaches 257 ps. Fix: move
each leaf buffer to the centre of its sinks once ``clk1`` has joined, and
split the capture leaf at its buffer if that is not enough.

4 Project Checks
================

The project's own checks gave the results below on the final database, in
the same make run after the command. The clock check read the SPEF that
sign-off extracted at ss and ff. The whole make run took 4,004 s and wrote
the summary below to ``build/signoff/make_signoff.txt``, so it ended with a
failure status.

.. code-block:: text

   FAIL  signoff run signoff/rcb.toml --out build/signoff/rcb -j 14 --record
   PASS  make --no-print-directory check-clocks CHECK_SPEF='slow=... fast=...'
   PASS  make --no-print-directory check-spares
   PASS  make --no-print-directory scan-sim
   PASS  make --no-print-directory eco-lists
   PASS  scripts/reset_sim.sh netlist build/flow/results/sky130hd/rcb/base/6_final.v

The figures of each check are listed below.

================================== ======= ==================================================
Check                              Outcome Figures
================================== ======= ==================================================
Clock skew with the SRAM pins      pass    0.658 ns at ss, 0.267 ns at ff (limit 0.7)
Port registers around their mean   pass    0.204 ns at ss, 0.073 ns at ff (limit 0.25)
Capture registers against clk1     pass    -0.004 to +0.002 ns at both corners (limit +0.1)
Spare share and reach              pass    2.30 percent, worst 110.9 um (limit 120)
Scan shift simulation              pass    8 chains of 1,253 flops, traced and flushed
ECO gate lists                     pass    ECO 1 two cells, ECO 2 30 cells (limit 30)
Four-state reset simulation        pass    no unknown control output after reset
================================== ======= ==================================================

The stages up to the GDS were already built in the build folder from the
same committed files, so the make run found their keys unchanged and went
straight to the command. The reset simulation first failed on the final
netlist, in a run by hand before the make run, because ``scan_out``
is the last flop of its chain once scan is inserted, which can be a datapath
flop without reset. The script now leaves ``scan_out`` out for a netlist with
scan flops, as the equivalence checks do, and checks every other output.

5 Not Checked
=============

The SRAM has typical views only, so every path and power figure that touches
it is an estimate. The power comes from a zero-delay simulation and leaves
out glitches. No capture mode was timed on run H.

6 Run I
=======

Run I was built stage by stage from an empty build folder at commits bd4cd9b
to e65c412, which hold the fixes for each class of miss of run H (flow
records ``runs/cts.rst``, section 4, and ``runs/route.rst``, section 4), and
then signed off with ``make signoff SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``.
The global route hook that the run used was committed as e65c412 while the
command ran. The command took 3,726 s, most of it in the DRC deck, and the
whole make run about 75 minutes after the final database.

The command gave SIGNOFF FAIL with 26 checks passed. Slack and electrical
failed only on five rows of ``signoff/pending`` under which nothing failed
any more (shift setup, shift recovery, slew, capacitance, port buffers), so
the rows were removed. Clocks stayed open on clock-pin slew at tt, the one
row left. DRC, LVS, equivalence, the RTL check, gate simulation (20 of 20),
crossings, structure (one lockup latch), antennas, routing, grid, IR drop and
power passed. The figures of each class of miss before and after are listed
below.

=================================== ============================= ======================================
Class                               Run H                         Run I
=================================== ============================= ======================================
Shift setup, ss                     -14.315 ns                    +22.46 ns
Shift hold, ff                      +0.016 ns                     +0.041 ns (lockup latch +0.455 ns)
Shift recovery, ss                  -4.585 ns                     none timed (resets held at 1)
Functional setup, ss                +0.403 ns                     +2.052 ns
Functional hold, ff                 +0.016 ns                     +0.069 ns
Slew (scan_en and others)           33.1 ns, 11,249 pins over     none over
Capacitance                         168 drivers over, dout1 over  none over
Port buffers                        eight scan_out unbuffered     every switching port buffered
Clock-pin slew, tt                  257 ps, 244 pins over         237.85 ps, 74 pins over (pending)
Skew with SRAM pins, ss (SPEF)      0.658 ns                      0.695 ns (limit 0.7)
Skew with SRAM pins, ff (SPEF)      0.267 ns                      0.260 ns
Power, tt                           184.7 mW                      188.5 mW
=================================== ============================= ======================================

The five worst hold paths at ff come from the clk to pclk read data, which
shift mode now times, and from the tap lines, as listed below.

.. code-block:: text

   hold/shift/ff   0.041 ns  u_regs.read_data[10]$_SDFFCE_PP0P_/Q to u_apb.prdata[10]$_DFF_PN0_/D
   hold/func/ff    0.069 ns  gen_slice[1].u_slice.enable_tap[21]$_DFF_PN0_/Q to gen_slice[1].u_slice.enable_tap[22]$_DFF_PN0_/D
   hold/shift/ss   0.101 ns  u_regs.read_data[10]$_SDFFCE_PP0P_/Q to u_apb.prdata[10]$_DFF_PN0_/D
   hold/shift/tt   0.124 ns  u_regs.read_data[10]$_SDFFCE_PP0P_/Q to u_apb.prdata[10]$_DFF_PN0_/D
   hold/func/tt    0.143 ns  gen_slice[1].u_slice.enable_tap[21]$_DFF_PN0_/Q to gen_slice[1].u_slice.enable_tap[22]$_DFF_PN0_/D

These are the worst path of each mode and corner, which is what the command
reports. The shift hold at ff (0.041 ns) is under the flow's 0.05 ns margin,
on a path that the shift session of the tree stage repaired to 0.1 ns with
placement parasitics.

The clock-pin slew miss has two causes, read from the final database with
sign-off's typical SPEF. The outlier moves after the tree left two leaves with
35 and 40 registers, which reached 238 and 163 ps, and four halves of capture
leaves reached 152 to 169 ps on one pin each. The balancing step now repairs
leaf slew again after the moves (commit 60c9c4a), which a trial of the tree
step showed to split all eight leaves. That change is not yet routed.

The skew of 0.695 ns after extraction keeps the 0.7 ns limit but misses the
0.55 ns aim. Routing added 0.23 ns to the 0.467 ns of the tree stage. The
latest sink is an SRAM clock pin (5.481 ns at ss) and the earliest a spare
flip-flop at the head of chain 0 (4.786 ns).

7 Project Checks of Run I
=========================

The project's checks gave the results below in the same make run, on
sign-off's extracted parasitics where they read any. The capture check was
run by hand after the make run with the same SPEF, once its two lines in
``constraints/rcb.sdc`` were in.

.. code-block:: text

   FAIL  signoff run signoff/rcb.toml --out build/signoff/rcb -j 14 --record
   PASS  make --no-print-directory check-clocks CHECK_SPEF='slow=... fast=...'
   PASS  make --no-print-directory check-spares
   PASS  make --no-print-directory scan-sim
   PASS  make --no-print-directory eco-lists
   PASS  make --no-print-directory lockup-paths LOCKUP_SPEF=.../ff_n40C_1v95.spef
   PASS  scripts/reset_sim.sh netlist build/flow/results/sky130hd/rcb/base/6_final.v

================================== ======= ===================================================
Check                              Outcome Figures
================================== ======= ===================================================
Clock skew with the SRAM pins      pass    0.695 ns at ss, 0.260 ns at ff (limit 0.7)
Port registers around their mean   pass    0.147 ns at ss, 0.048 ns at ff (limit 0.25)
Capture registers against clk1     pass    -0.006 to +0.000 ns at both corners (limit +0.1)
Spare share and reach              pass    2.25 percent, worst 109.6 um (limit 120)
Scan shift simulation              pass    8 chains of 1,253 flops, one lockup latch in chain 7
ECO gate lists                     pass    ECO 1 two cells, ECO 2 30 cells (limit 30)
Lockup latch, shift hold at ff     pass    0.455 ns into the latch, 25.185 ns out of it
Scan capture timing                pass    setup +23.698 ns (clk) and +22.497 ns (pclk) at ss, hold +0.069 and +0.183 ns at ff
Four-state reset simulation        pass    no unknown control output after reset
================================== ======= ===================================================

8 Not Checked on Run I
======================

The SRAM figures remain estimates from its typical view. Metal density was
not checked. The dummy loads of the tree builder (1,082 cells) were kept.
The change of commit 60c9c4a to the tree step has not been routed or signed
off.

9 Run J
=======

Run J was built by one ``make signoff SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``
from an empty build folder at commit b51da97, which adds to run I the leaf
slew repair after the register moves (commit 60c9c4a). The stages took the
times below at 8 threads.

======================== ========
Stage                    Time (s)
======================== ========
Synthesis                168
Floorplan                44
Global placement         119
Placement and repair     888
Tree and shift session   427 and 72
Global route             1,263
Detailed route           5,818
Final database and GDS   7
======================== ========

The tree step split eight leaves in each of its two slew rounds and gave
0.486 ns of skew at ss on placement parasitics, as its trial on run I's
placement had (``runs/cts.rst``, section 4).

The command gave SIGNOFF FAIL with 27 checks passed. Clock-pin slew at tt
passed at 131.0 ps (237.85 ps on run I), so the one pending row had nothing
under it, and clocks failed on that row alone. Electrical failed on two
nets at ss, as below.

.. code-block:: text

   slew/func/ss_100C_1v60 51 pins over; worst ANTENNA_3071/DIODE 1.573 ns (at most 1.5)
   capacitance/func/ss_100C_1v60 2 pins over; worst _108399_/Y 190.8 fF (at most 184), _104691_/Y 187.6 fF (at most 184)

Each net runs from a nand2_2 to one o21ai_0 input and carries 11 and 22
diodes, which the detailed router's antenna rounds added after the last
design repair. The same loads passed on run I only because its rounds put
their diodes elsewhere. The make run was stopped after the command, before
its project checks.

10 Repair Stage and Sign-off at a5e0b93
=======================================

Commit a5e0b93 ends the route stage at the fill cells and adds a repair
stage (``flow/route_extract.tcl``, ``flow/route_repair.tcl``). It extracts
the routed database with the kit's OpenRCX rules at ss, which found the
same 51 pins and 2 drivers as sign-off, runs design repair on those
parasitics with no margin, legalises only the changed cells and routes only
the changed nets, with every other net held as fixed wiring
(``flow/held_routing.tcl``). On run J it resized the two nand2_2 drivers to
nand2_4 and routed 6 nets, with no routing violation and no antenna
violation left. The stage took 48 s for the extraction and about 4 minutes
for the repair.

The first ``make signoff`` at a5e0b93 on run J's build folder stopped in the
repair stage after the database had been written, because the stage's
script was edited while OpenROAD was still reading it. The route stage was
not run again, since its inputs were unchanged, and the second ``make
signoff`` at a5e0b93 went on from the repaired database to the final stage,
the command and the project checks. This run is not from an empty build
folder.

The command took about 62 minutes (the DRC deck 3,229 s) and gave
**SIGNOFF PASS** with 29 checks passed, in both modes at every corner.
Electrical passed, and so did clocks with no pending row. The figures are
listed below against run I.

=================================== ================================ ================================
Figure                              Run I                            Run J at a5e0b93
=================================== ================================ ================================
Verdict                             SIGNOFF FAIL, 26 passed          SIGNOFF PASS, 29 passed
Functional setup, ss                +2.052 ns                        +1.988 ns
Functional hold, ff                 +0.069 ns                        +0.083 ns
Shift setup, ss                     +22.46 ns                        +22.498 ns
Shift hold, ff                      +0.041 ns                        +0.083 ns
Clock-pin slew, tt                  237.85 ps, 74 pins over          131.0 ps, none over
Slew and capacitance                none over                        none over
Skew with SRAM pins, ss (SPEF)      0.695 ns                         0.742 ns (check-clocks fails)
Skew with SRAM pins, ff (SPEF)      0.260 ns                         0.277 ns
Power, tt                           188.5 mW                         188.7 mW
Static IR drop, VDD and VSS         2.39 and 2.23 percent            2.39 and 2.24 percent
Placed cells and area               86,724 and 795,617 um2           86,915 and 796,378 um2
Wire and vias                       4,204,303 um and 618,940         4,207,996 um and 619,136
DRC and LVS                         clean                            clean
=================================== ================================ ================================

The worst hold paths at ff and tt, as the command reports one per mode and
corner, are listed below. Both modes end on the scan data pin of a lane
register fed by a spare flip-flop.

.. code-block:: text

   hold/func/ff    0.083 ns  spare_104_flop/Q to gen_slice[1].u_slice.gen_lane[39].u_lane.total_q[1]$_DFF_P_/SCD
   hold/shift/ff   0.083 ns  spare_104_flop/Q to gen_slice[1].u_slice.gen_lane[39].u_lane.total_q[1]$_DFF_P_/SCD
   hold/func/tt    0.154 ns  spare_104_flop/Q to gen_slice[1].u_slice.gen_lane[39].u_lane.total_q[1]$_DFF_P_/SCD
   hold/shift/tt   0.154 ns  spare_104_flop/Q to gen_slice[1].u_slice.gen_lane[39].u_lane.total_q[1]$_DFF_P_/SCD
   hold/shift/ss   0.246 ns  u_regs.read_data[10]$_SDFFCE_PP0P_/Q to u_apb.prdata[10]$_DFF_PN0_/D

11 Project Checks of Run J
==========================

The project's checks ran in the same make run on sign-off's parasitics.

.. code-block:: text

   PASS  signoff run signoff/rcb.toml --out build/signoff/rcb -j 14 --record
   FAIL  make --no-print-directory check-clocks CHECK_SPEF='slow=... fast=...'
   PASS  make --no-print-directory check-spares
   PASS  make --no-print-directory scan-sim
   PASS  make --no-print-directory eco-lists
   PASS  make --no-print-directory capture-sta CAPTURE_SPEF='slow=... fast=...'
   PASS  make --no-print-directory lockup-paths LOCKUP_SPEF=.../ff_n40C_1v95.spef
   PASS  scripts/reset_sim.sh netlist build/flow/results/sky130hd/rcb/base/6_final.v

The make run took 68 minutes from the repaired database: the final stage,
the command and the checks. The figures of the checks are listed below.

================================== ======= ===================================================
Check                              Outcome Figures
================================== ======= ===================================================
Clock skew with the SRAM pins      fail    0.742 ns at ss, 0.277 ns at ff (limit 0.7)
Port registers around their mean   pass    0.189 ns at ss, 0.073 ns at ff (limit 0.25)
Capture registers against clk1     pass    -0.003 to +0.000 ns at both corners (limit +0.1)
Spare share and reach              pass    2.24 percent, worst 109.6 um (limit 120)
Scan shift simulation              pass    8 chains of 1,253 flops, one lockup latch in chain 7
ECO gate lists                     pass    ECO 1 two cells, ECO 2 30 cells (limit 30)
Lockup latch, shift hold at ff     pass    0.455 ns into the latch, 25.133 ns out of it
Scan capture timing                pass    setup +23.697 ns (clk) and +22.498 ns (pclk) at ss, hold +0.085 and +0.181 ns at ff
Four-state reset simulation        pass    no unknown control output after reset
================================== ======= ===================================================

The clock check fails on skew, as below.

.. code-block:: text

   figure                                                    slow      fast     limit
   insertion_least_ns                                       4.893     1.823
   insertion_mean_ns                                        5.170     1.908
   insertion_largest_ns                                     5.636     2.100
   skew_ns                                                  0.742     0.277     0.700  FAIL
   port_registers_148_off_mean_ns                           0.189     0.073     0.250  pass
   check_clocks: FAIL (skew 0.742 ns at slow)

The latest pins are the port 1 capture half of ``gen_slice[1]``'s first
SRAM and its ``clk1`` pin (5.62 to 5.64 ns), with nine slice 1 leaves after
5.5 ns, and the earliest are the write clock of ``gen_slice[3]``'s second
SRAM and slice 3 leaves at the east end (4.88 to 4.91 ns). The tree stage
gave 0.486 ns on placement parasitics, so routing added 0.256 ns, for the
reason measured on run I (``runs/route.rst``, section 4.1). Every capture
register stayed within -0.003 to +0.000 ns of its ``clk1``, and spares
held 2.24 percent of the cell area with the worst reach 109.6 um.

12 Not Checked on Run J
=======================

Run J's sign-off is not from an empty build folder: the flow ran from empty
at b51da97 and the repair stage, the final stage and sign-off were made at
a5e0b93. The skew limit of 0.7 ns is missed. Clock pads chosen on extracted
parasitics were tried on a copy of run J's routes (``runs/route.rst``,
section 5) and are not in the flow. The SRAM figures remain estimates from
its typical view, metal density was not checked, and the dummy loads of the
tree builder (1,082 cells) were kept.

13 Run K
========

Run K was built by one ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``
from an empty build folder in a separate worktree. It was launched at
595c193. Before its repair stage began, the worktree was moved to 6eae3c7
and then to a9c9931, which change only ``flow/route_repair.tcl`` and
``flow/route_mend.tcl``, so every stage read a9c9931's files. The stages
took the times below at 8 threads, on a host that other jobs shared.

======================== ========
Stage                    Time (s)
======================== ========
Synthesis                181
Floorplan                42
Global placement         164
Placement and repair     1,444
Tree and shift session   549 and 111
Global route             1,873
Detailed route           8,061
Extraction               194
Repair and clock pads    789
Second routing session   167
======================== ========

The routed database before the repair stage (``5_3_fillcell.odb``) is byte
for byte equal to run J's. The repair stage put 30 clock pads on the early
leaves and routed them to 0 violations in two sessions (``runs/route.rst``,
section 6.1). The command took 3,975 s at 12 jobs, most of it in the DRC
deck, and gave SIGNOFF FAIL with 24 checks passed and routing, drc, slack
and clocks failed, as below. The command reported lock as not applicable
in the worktree, so the locked limits were not compared in this run.

.. code-block:: text

   FAIL  slack        38 of 42 items passed, 524 s
           fail hold/func/ff_n40C_1v95: -0.03398 ns (at least 0), scan_in[0] to spare_155_flop/SCD; 1 of 22269 endpoints miss
           fail hold/shift/ff_n40C_1v95: -0.03398 ns (at least 0), scan_in[0] to spare_155_flop/SCD; 1 of 32808 endpoints miss
           fail hold/func/tt_025C_1v80: -0.006684 ns (at least 0), scan_in[0] to spare_155_flop/SCD
   FAIL  clocks       14 of 16 items passed, 852 s
           fail slew/func/tt_025C_1v80: 338.8 ps (at most 150), spare_124_flop/CLK; 89 of 10025 pins over
   FAIL  routing      5 of 6 items passed, 1260 s
           fail rules/Metal_Spacing/met1: 1 in .../routing/violations.txt: clknet_leaf_96_clock_slice_3 and net248 at 4003.523 66.810 um
   FAIL  drc          3 of 4 items passed, 3975 s
           fail rule/m1.2: 1 of 'm1.2 : min. m1 spacing : 0.14um' at (4003.52, 66.74) in rcb

Each miss comes from the pads. The slew and hold misses lie on leaves of
three or four spare flip-flops whose clkbuf_2 pads were timed without the
leaf's wire load, and the spacing error lies where a padded leaf was
routed past a held net. The causes are in ``runs/route.rst``, section 6.1.
The figures are listed below against run J at a5e0b93.

=================================== ================================ ================================
Figure                              Run J at a5e0b93                 Run K at a9c9931
=================================== ================================ ================================
Verdict                             SIGNOFF PASS, 29 passed          SIGNOFF FAIL, 24 passed
Functional setup, ss                +1.988 ns                        +1.984 ns
Functional hold, ff                 +0.083 ns                        -0.034 ns
Shift setup, ss                     +22.498 ns                       +22.498 ns
Shift hold, ff                      +0.083 ns                        -0.034 ns
Clock-pin slew, tt                  131.0 ps, none over              338.8 ps, 89 pins over
Power, tt                           188.7 mW                         188.8 mW
Static IR drop, VDD                 2.39 percent                     2.39 percent
Placed cells and area               86,915 and 796,378 um2           86,945 and 796,548 um2
Wire and vias                       4,207,996 um and 619,136         4,208,197 um and 619,283
DRC and LVS                         clean                            one m1.2 spacing, LVS clean
=================================== ================================ ================================

14 Project Checks of Run K
==========================

The project's checks ran in the same make run on sign-off's parasitics,
and all passed.

.. code-block:: text

   FAIL  signoff run signoff/rcb.toml --out build/signoff/rcb -j 12 --record
   PASS  make --no-print-directory check-clocks CHECK_SPEF='slow=... fast=...'
   PASS  make --no-print-directory check-spares
   PASS  make --no-print-directory scan-sim
   PASS  make --no-print-directory eco-lists
   PASS  make --no-print-directory capture-sta CAPTURE_SPEF='slow=... fast=...'
   PASS  make --no-print-directory lockup-paths LOCKUP_SPEF=.../ff_n40C_1v95.spef
   PASS  scripts/reset_sim.sh netlist build/flow/results/sky130hd/rcb/base/6_final.v

Their figures are listed below against run J.

================================== ============================== ==============================
Check                              Run J at a5e0b93               Run K at a9c9931
================================== ============================== ==============================
Clock skew with the SRAM pins      0.742 ns at ss (fail),         0.675 ns at ss, 0.277 ns at ff
                                   0.277 ns at ff                 (pass)
Insertion at ss                    4.893 to 5.636 ns              4.961 to 5.636 ns
Port registers around their mean   0.189 and 0.073 ns             0.189 and 0.073 ns
Capture registers against clk1     -0.003 to +0.000 ns            -0.003 to +0.000 ns
Spare share and reach              2.24 percent, 109.6 um         2.24 percent, 109.6 um
Scan shift simulation              8 chains of 1,253 flops        8 chains of 1,253 flops
ECO gate lists                     2 and 30 cells                 2 and 30 cells
Lockup latch, shift hold at ff     0.455 ns                       0.455 ns
Scan capture, hold at ff           +0.085 (clk), +0.181 (pclk)    +0.007 (clk), +0.181 (pclk)
Four-state reset simulation        pass                           pass
================================== ============================== ==============================

The capture-mode hold with ``clk`` fell to +0.007 ns for the same reason as
the functional hold miss, a pad timed without its leaf's wire load.

15 Not Checked on Run K
=======================

Run K is one make run from an empty build folder, but the checkout moved
from 595c193 to a9c9931 while it ran, before the first stage whose inputs
differ. Its sign-off failed, so ``runs/signoff.csv`` keeps run J's figures.
The locked limits were not compared in the worktree. The SRAM figures
remain estimates from its typical view, metal density was not checked, and
the dummy loads of the tree builder (1,082 cells) were kept.

16 Run M
========

Run M was built by one ``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``
from an empty build folder (``build/`` a new link) at commit 569e130, in a
separate worktree of main on a newly installed host, with no other job
running in its first three hours. The checkout did not move while it ran.
It started at 11:08 and its summary was written at 14:56, 13,695 s in all.
The stages took the times below at 8 threads.

======================== ========
Stage                    Time (s)
======================== ========
Synthesis                150
Floorplan                50
Global placement         202
Placement and repair     751
Tree and shift session   436 and 86
Global route             1,153
Detailed route           5,811
Extraction               144
Repair and clock pads    672
Check, mend, check       156, 92 and 91
Final database and GDS   7
Sign-off command         3,027
Project checks           740
======================== ========

The tree stage wrote 1,082 dummy loads of 10,810 um2, as in runs I to K.
The repair stage read 0.737 ns of skew at ss on the extracted routes, as in
run K, put in 29 clock pads (2 clkbuf_2, 11 clkbuf_4, 15 clkbuf_8 and one
clkbuf_16) and refused two leaves, routed 64 nets with 6 violations in the
router's report, and then ran the check of ``flow/route_check.tcl`` in a
session of its own. The first check named 7 markers over 23 boxes; the mend
session routed the 9 nets they named to 0 violations; the second check found
none on the stage's nets and listed one li1 marker apart, on a held net
that the stage did not route (``runs/route.rst``, section 6.4).

17 Sign-off of Run M
====================

The command took 3,027 s at 12 jobs, most of it in the DRC deck
(3,023 s), and gave this verdict.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 454 s
   PASS  clocks       16 of 16 items passed, 650 s
   PASS  electrical   19 of 19 items passed, 445 s
   PASS  routing      6 of 6 items passed, 778 s
   PASS  lvs          10 of 10 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 3023 s
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rcb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The command reported lock as not applicable in the worktree, which has no
locked files beside it. ``signoff run signoff/rcb.toml --only lock`` in the
main checkout at the same commit passed (2 of 2 items). The figures are
listed below against runs H, J and K.

=========================== ================ ================ ================ ================
Figure                      Run H            Run J at a5e0b93 Run K            Run M
=========================== ================ ================ ================ ================
Verdict                     FAIL, 26 passed  PASS, 29 passed  FAIL, 24 passed  PASS, 28 passed
Functional setup, ss (ns)   +0.403           +1.988           +1.984           +1.985
Functional hold, ff (ns)    +0.016           +0.083           -0.034           +0.050
Shift setup, ss (ns)        -14.315          +22.498          +22.498          +22.498
Shift hold, ff (ns)         +0.016           +0.083           -0.034           +0.050
Clock-pin slew, tt (ps)     257, 244 over    131.0            338.8, 89 over   131.0, none over
clk skew (sign-off, ns)     not recorded     not recorded     not recorded     0.673
Power, tt (mW)              184.7            188.7            188.8            188.9
Static drop, VDD / VSS (%)  not recorded     2.39 / 2.24      2.39             2.39 / 2.24
Placed cells                87,947           86,915           86,945           86,944
Cell area (um2)             775,422          796,378          796,548          796,702
Wire (um) and vias          not recorded     4,207,996 and    4,208,197 and    4,208,242 and
                                             619,136          619,283          619,285
DRC and LVS                 clean            clean            one m1.2, LVS    clean
                                                              clean
=========================== ================ ================ ================ ================

Hold at ff meets the flow's 0.05 ns margin (flow/config.mk) by 0.2 ps. The
worst five hold paths at ff, read from sign-off's ``hold.rpt`` of each
mode, are the same in both modes.

.. code-block:: text

   0.0502  scan_in[0] -> spare_155_flop/SCD
   0.0622  gen_slice[3].u_slice.gen_lane[18].u_lane.total_i[2]$_DFF_P_ -> gen_slice[3].u_slice.chip_tap[19]$_DFF_P_
   0.0691  gen_slice[3].u_slice.gen_lane[12].u_lane.total_i[8]$_DFF_P_ -> gen_slice[3].u_slice.chip_tap[14]$_DFF_P_
   0.0781  gen_slice[3].u_slice.gen_lane[45].u_lane.total_q[0]$_DFF_P_ -> gen_slice[3].u_slice.start_tap[45]$_DFF_PN0_
   0.0799  gen_slice[3].u_slice.gen_lane[34].u_lane.total_i[5]$_DFF_P_ -> gen_slice[3].u_slice.chip_tap[37]$_DFF_P_

The first is run K's path, whose spare flip-flop's leaf now has a pad timed
with the leaf's wire (0.055 ns in the trial of ``runs/route.rst``, section
6.3, on the project's own extraction). The worst clock-pin slew at tt is
131.01 ps on ``spare_062_flop/CLK``, the worst capacitance at ss 153.8 fF on
``_099766_/Y`` against 154.7, and the worst drop 43.0 mV on VDD at
``clkbuf_3_7__f_clock_slice_3``. The shift recovery paths of run H are gone,
since the resets are held by case analysis in shift; the functional
recovery slack at ss is 5.490 ns.

18 Project Checks of Run M
==========================

The project's checks ran in the same make run on sign-off's parasitics, and
all passed.

.. code-block:: text

   PASS  signoff run signoff/rcb.toml --out build/signoff/rcb -j 12 --record
   PASS  make --no-print-directory check-clocks CHECK_SPEF='slow=... fast=...'
   PASS  make --no-print-directory check-spares
   PASS  make --no-print-directory scan-sim
   PASS  make --no-print-directory eco-lists
   PASS  make --no-print-directory capture-sta CAPTURE_SPEF='slow=... fast=...'
   PASS  make --no-print-directory lockup-paths LOCKUP_SPEF=.../ff_n40C_1v95.spef
   PASS  scripts/reset_sim.sh netlist build/flow/results/sky130hd/rcb/base/6_final.v

================================== ============================== ==============================
Check                              Run J at a5e0b93               Run M at 569e130
================================== ============================== ==============================
Clock skew with the SRAM pins      0.742 ns at ss (fail),         0.675 ns at ss, 0.277 ns at ff
                                   0.277 ns at ff                 (pass; aim 0.55 ns missed)
Insertion at ss                    4.893 to 5.636 ns              4.961 to 5.636 ns, mean 5.173
Insertion at ff                    not recorded                   1.823 to 2.100 ns, mean 1.909
Port registers around their mean   0.189 and 0.073 ns             0.189 and 0.073 ns
Capture registers against clk1     -0.003 to +0.000 ns            -0.003 to +0.000 ns
Spare share and reach              2.24 percent, 109.6 um         2.24 percent, 109.6 um
Scan shift simulation              8 chains of 1,253 flops        8 chains of 1,253 flops
ECO gate lists                     2 and 30 cells                 2 and 30 cells
Lockup latch, shift hold at ff     0.455 ns                       0.455 ns
Scan capture, setup at ss          +23.697 (clk), +22.498 (pclk)  +23.697 (clk), +22.498 (pclk)
Scan capture, hold at ff           +0.085 (clk), +0.181 (pclk)    +0.087 (clk), +0.181 (pclk)
Four-state reset simulation        pass                           pass
================================== ============================== ==============================

19 Not Checked on Run M
=======================

Metal density was not part of the command's configuration for this run;
its deck was run on run M's GDS afterwards (``signoff run`` with
``[decks] density = true`` and ``--only drc``), as recorded in section 20.
The SRAM figures remain estimates from its typical view, and the SRAM
interiors are the kit's black boxes in DRC and LVS. The skew aim of
0.55 ns is missed by 0.125 ns, and the tree builder's 1,082 dummy loads were
kept. The repair stage's lumped wire leaves out the wire's resistance
(``runs/route.rst``, section 7).


20 Metal Density on Run M
=========================

The kit's density deck was run on run M's GDS after the deciding run, by
``signoff run`` on a copy of ``signoff/rcb.toml`` with ``[decks] density =
true`` added, ``--only drc`` and 3 jobs. The drc check passed (3 of 3 items,
2,531 s), with the whole DRC deck and the density deck together.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2531 s
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

The deck's own log gives the clear (unmetalled) share of the die for each
layer. The metal shares are 16.3 percent on li1, 22.2 on met1, 10.2 on
met2, 8.2 on met3, 6.3 on met4 and 30.1 on met5, and the report holds no
marker. The deck checks only a maximum over the whole die, so minimum and
windowed density, and fill, are left to the chip. The density setting is not
part of the committed sign-off configuration, since it was added after run
M had been launched.

21 Release 1.0
==============

Both levels were run with ``signoff run --release`` from the main checkout
at 7f99326, with ``build/`` pointing to run M's build folder and A1's
results of ``runs/eco_a1.rst``, section 8. The runs took about 3,300 s each
at 6 jobs, side by side, and compared the locked limits and the recorded
figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rcb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rcb_a1: 31 passed; not applicable: rebuilt, levels, faults

The release runs gave the same slack as the deciding runs (setup +1.985 and
+1.989 ns at ss, hold +0.050 and +0.051 ns at ff). Metal density is not part
of either configuration (section 20).
