.. ============================================================================
.. placement.rst                 Placement runs of the correlator bank
.. ============================================================================

=====================================
Placement Runs of the Correlator Bank
=====================================

1 Method
========

Each run takes the RTL through synthesis (``ABC_AREA = 1``,
``SYNTH_ARGS = -noabc``), the floorplan, global placement, repair and
detailed placement with ``make place``. The slack is read from
``3_place_slow.rpt`` (slow corner, ss 1.60 V 100 C, 5 percent derate, clock
uncertainty, ideal clocks, placement parasitics) and the hold slack at the
fast corner. The overflow comes from a trial global route of the placed
database (``make congestion``) with the platform's layer adjustment of 0.2.
Every run in this record has the same floorplan rules, a starting utilization
of 46 percent and an aspect of 5:1, so the core follows the cell area.

2 Run A, GATES = 64
===================

The first full-size placement synthesized the RTL at GATES = 64 and repaired
against the flow SDC with ``scan_en`` and ``test_mode`` left free. Its report
contained the lines below.

.. code-block:: text

   setup_wns_slow_ns   -3.315
   setup_tns_slow_ns   -5280.529
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: gen_slice[3].u_slice.start_tap[24]$_DFF_PN0_

The worst paths started at ``scan_en``, which was timed against the 12.121 ns
functional clock with the 40 percent scan budget. In sign-off the functional
mode holds ``scan_en`` at 0 and the shift mode runs the clocks at 50 ns, so
these paths exist in no mode. Behind them, the recovery from the core reset
synchronizer to receiver 3 missed by 1.14 ns, and the worst functional path
was a lane adder with the 64-way dump select. Flat synthesis had merged the
four slices' identical tap chains, so slice 0's tap registers drove the lanes
of slice 3.

The RTL was then changed to GATES = 48, with the slice stream and drain
registers kept apart and a reset stage in every slice. The flow now reads the
functional mode (``constraints/rcb_func.sdc``) up to placement, and shift-mode
hold is repaired after the clock tree. Timing-driven global placement had been
turned off because its internal repair ran for over 20 minutes.

3 Run B, GATES = 48
===================

The first run on the new RTL reached placement with the report below.

.. code-block:: text

   setup_wns_slow_ns   -1.530
   setup_tns_slow_ns   -16.767
   hold_wns_fast_ns    0.051
   gen_slice[0].u_slice.dump_i[9]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   10.943   12.473   -1.530 (VIOLATED)

All 24 failing endpoints were ``dump_i`` and ``dump_q`` bits, spread over the
four slices. Each path ran from a sample or tap register through the operand
select and the lane adder into the 48-way AND-OR select. The last four or five
gates of the select were unit-drive NAND and NOR cells on long wires, at 1.0
to 1.5 ns each with slews of 0.8 to 1.3 ns, under the 1.5 ns limit. The flow
repairs only slew, capacitance and fanout at placement, so nothing sized them.
The tap chains were now local: tracing the loads of each slice's
``valid_tap``, ``chip_tap``, ``start_tap`` and ``end_tap`` registers found
only flops of the same slice, apart from the scan stitch. The trial global
route had no overflow, with met1 at 31.9 percent usage, so the channels
between the SRAMs needed no blockage.

A setup repair pass (``flow/resize.tcl``, ``repair_timing -setup`` with a
0.1 ns margin) was added after ``repair_design`` at placement.

4 Run C, Setup Repair at Placement
==================================

The same netlist with the setup pass gave the lines below. The pass resized
51 gates and added 2 buffers in 50 s.

.. code-block:: text

   [INFO RSZ-0094] Found 29 endpoints with setup violations.
          0* | ... |   -1.663 |      -57.7 |      -19.9 |     29 | gen_slice\[0\].u_slice.dump_i\[9\]$_DFF_P_/
   setup_wns_slow_ns   0.135
   setup_tns_slow_ns   0.000

5 Run D, Dump Select From the Accumulators
==========================================

The RTL then took the dump select from the lane accumulators one cycle after
the end chip, which removes the adder from the select path. The flow was as
in run C. No endpoint needed setup repair.

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   setup_wns_slow_ns   0.330
   Endpoint: gen_slice[3].u_slice.end_tap[29]$_DFF_PN0_  (recovery check)
   Total          2439375        555775           22.78%             0 /  0 /  0

The worst functional path is now the result FIFO read pointer of slice 3 to
the merge's gate count (``u_merge.gate_count[1]``, +0.994 ns), which crosses
the strip to the north centre. The worst endpoint overall is the recovery of
slice 3's tap registers, at +0.330 ns. Its path still starts at
``gen_slice[0].u_slice.u_reset_stage.sync_out``, because flat synthesis merged
the four slices' identical reset stages into one, and 20 buffers carry the
release along the strip.

6 Run E, Reset Stages Kept
==========================

The reset stage registers were then kept (``rcb_reset_sync``) and the flow was
run again at 4 threads beside a clean-clone CI run. Synthesis kept the four
stages apart, and the recovery paths of the slices now start at their own
stage.

.. code-block:: text

   setup_wns_slow_ns   1.468
   setup_tns_slow_ns   0.000
   hold_wns_fast_ns    0.047
   Endpoint: u_merge.gate_count[1]$_DFF_PN0_

The worst path is the result FIFO of slice 3 to the merge at the north centre,
with 1.47 ns to spare. The spare flip-flops all take slice 0's reset stage,
which the spare script picks as the core reset net, and meet recovery by
3.03 ns across the strip.

7 Results
=========

The figures of each run are given in the table below. Times are wall times at
4 threads for runs A and E and 8 threads for the others. Utilization counts cells and
macros over the core, at the floorplan before the taps and after detailed
placement.

===================== ============= =========== =========== =========== ===========
Figure                Run A         Run B       Run C       Run D       Run E
===================== ============= =========== =========== =========== ===========
GATES                 64            48          48          48          48
Synthesized cells     94,363        75,495      75,495      76,965      76,891
Logic cells           90,879        73,045      73,045      74,642      74,562
Core (um)             5,027 x 1,006 4,874 x 974 4,874 x 974 4,875 x 974 4,874 x 974
Setup WNS, slow (ns)  -3.315        -1.530      +0.135      +0.330      +1.468
Setup TNS, slow (ns)  -5,280.5      -16.8       0.0         0.0         0.0
Hold WNS, fast (ns)   +0.051        +0.051      +0.050      +0.049      +0.047
Global-route overflow not checked   0           not checked 0           not checked
Placed cells          142,359       119,522     119,524     121,133     121,125
Cell area (um2)       935,049       766,214     766,464     766,169     766,573
Floorplan util. (%)   46            46          46          46          46
Placed util. (%)      48.6          48.3        48.3        48.3        48.3
Synthesis (s)         320           203         from run B  198         not timed
Floorplan (s)         108           42          from run B  50          not timed
Global placement (s)  269           177         240         144         163
Repair and detail (s) 1,793         917         957         913         661
===================== ============= =========== =========== =========== ===========

8 Open Items
============

The spare flip-flops take slice 0's reset stage rather than the stage of the
slice that they sit in.

The hold figures are for ideal clocks, and shift-mode hold is not yet
repaired. The trial global route used the platform's layer adjustment, not
the one that detailed routing will need. Run C's overflow was not measured,
because its trial route was rebuilt on run D's RTL.
