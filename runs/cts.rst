.. ============================================================================
.. cts.rst                       Clock tree runs of the correlator bank
.. ============================================================================

======================================
Clock Tree Runs of the Correlator Bank
======================================

1 Method
========

``make cts`` builds the clock tree on the placed database of run E
(``3_place.odb``) with the stock tree builder settings (``clkbuf_16``, sink
clustering). The stock repair after the tree is skipped. The hook
``flow/cts_repair.tcl`` then sets ``clock_tree_built``, reads the functional
SDC again, so that clocks are propagated and the port delays count from the
mean register arrival, and repairs setup and then hold (margin 0.05 ns) before
detailed placement. A second session reads ``constraints/rcb_shift.sdc`` alone
on that result, repairs hold again and legalizes. A third session reads the
result with the written functional SDC and writes ``4_cts.rpt``. Every figure
uses placement parasitics.

The arrival of ``clk`` at a sink is taken midway between its early and late
arrival, as the port budgets count it. Skew is the spread of these arrivals
over every register clock pin and both clock pins of every SRAM, 9,907 pins
in all. The lane clock gates are left out, as the mean arrival leaves them
out.

2 Run F, Clock Tree
===================

The tree builder split ``clk`` into a macro tree and a register tree, and
built a tree of its own below each of the twelve lane clock gates. The macro
tree has 28 sinks, which matches the 16 SRAM clock pins and the 12 clock gates
by count.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 28 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4899 sinks.
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0102]  Path depth 7 - 8
   [INFO CTS-0207]  Dummy loads inserted 438
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1085 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The functional hold repair also covered most of scan shift, because the scan
data pins keep their checks with ``scan_en`` held at 0. The shift session
found 5 endpoints below the margin and inserted 1 buffer. The report gave the
lines below.

.. code-block:: text

   setup_wns_slow_ns   -0.427
   setup_tns_slow_ns   -1.658
   hold_wns_fast_ns    -0.019
   sinks_slow          9907 pins, insertion 6.301 to 7.582 ns, skew 1.281 ns
   sinks_fast          9907 pins, insertion 2.424 to 2.914 ns, skew 0.490 ns
   port_regs_slow      148 pins, mean 6.805 ns, -0.207 to 0.213 ns from it
   port_regs_fast      148 pins, mean 2.649 ns, -0.088 to 0.077 ns from it
   u_apb.write_data[21]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sedfxtp_2)   11.482   11.909   -0.427 (VIOLATED)

The clock figures against their targets are given in the table below. The
port registers are those in the fanout of ``adc_rx*``, ``seq_frame``,
``seq_frame_active`` and ``res_ready`` and in the fanin of the result outputs.
The ``res_ready`` fanout holds 98 registers, the result registers among them,
not only the skid register.

=============================================== ============== ============== =======
Figure                                          Slow (ss)      Fast (ff)      Target
=============================================== ============== ============== =======
Insertion delay, all sinks (ns)                 6.301 to 7.582 2.424 to 2.914
Insertion delay, SRAM clock pins (ns)           6.643 to 7.582 2.572 to 2.914
Skew with the SRAM clock pins (ns)              1.281          0.490          0.7
Port registers around their mean (ns)           -0.207, +0.213 -0.088, +0.077 0.25
ADC registers, 48 (ns)                          -0.207, +0.213 -0.088, +0.077 0.25
Frame registers, 2 (ns)                         +0.004, +0.085 +0.002, +0.035 0.25
Registers after ``res_ready``, 98 (ns)          -0.084, +0.062 -0.036, +0.030 0.25
Result output registers, 49 (ns)                -0.084, +0.062 -0.036, +0.030 0.25
=============================================== ============== ============== =======

Each SRAM's latest capture flip-flop is compared with its ``clk1`` in the
table below (32 flip-flops each, target at most +0.1 ns). Slices 0 to 2 clock
their capture registers before ``clk1``. Slice 3 clocks them up to 0.366 ns
after it.

============ ========== ================ ========== ================
SRAM         clk1, ss   Latest, ss       clk1, ff   Latest, ff
============ ========== ================ ========== ================
Slice 0, 0   6.979      -0.160           2.731      -0.076
Slice 0, 1   6.976      -0.109           2.729      -0.056
Slice 1, 0   6.975      -0.067           2.727      -0.040
Slice 1, 1   6.977      +0.010           2.730      -0.005
Slice 2, 0   7.006      -0.114           2.707      -0.022
Slice 2, 1   7.004      -0.113           2.704      -0.021
Slice 3, 0   6.643      +0.342           2.572      +0.143
Slice 3, 1   6.684      +0.366           2.573      +0.177
============ ========== ================ ========== ================

The only failing setup and hold endpoints are the scan data pins of the APB
write data (``u_apb.write_data[3, 18, 20, 21]``) and ``spare_155_flop/SCD``,
in the path delay group. Their path starts at ``scan_in[7]`` with the
clk-timed input delay of 4.848 ns, which counts from the reference register's
clock arrival (6.94 ns at ss), and ends at a pclk flop under the clk to pclk
``set_max_delay 12.121 -ignore_clock_latency``. The latency of the reference
pin is not ignored, so the budget is 6.94 ns short of what it was before the
tree. The same pins keep a hold miss of 0.019 ns at ff in both modes, which
repair did not remove. The worst clk path meets by 0.027 ns, from
``res_ready`` through a hold delay cell to ``u_merge.outgoing[33]``.

``report_clock_skew`` gives 3.140 ns of setup skew for clk, from
``u_ctrl.source_lane_run`` (7.216 ns) to the clock pin of a lane clock gate
(4.435 ns). The gates are clocked about 2.8 ns before the registers that
drive their enables, and those paths lose as much. Note that
2.015 ns of every insertion delay at ss is the port itself, since the SDC's
``buf_4`` driving cell also drives the clock root net.

3 Results
=========

The figures before and after the tree are given in the table below. Run E's
hold figure was taken with ideal clocks.

===================== =========== =============
Figure                Run E       Run F
===================== =========== =============
Setup WNS, slow (ns)  +1.468      -0.427
Setup TNS, slow (ns)  0.0         -1.658
Hold WNS, fast (ns)   +0.047      -0.019
Shift hold, fast (ns) not checked -0.019
Cells                 121,125     124,437
Cell area (um2)       766,573     818,879
Placed util. (%)      48.3        49.4
Clock buffers         none        1,214
Dummy clock loads     none        972
Hold buffers          none        1,086
Stage time (s)        661         175 and 72
===================== =========== =============

The tree and the functional repair took 175 s at 8 threads, and the shift
session 72 s. Run E's placement time was taken at 4 threads. The report session was not timed. The tool counted 1,214 clock
buffers, while 1,215 instances carry the ``clkbuf_`` prefix and 1,254
``clkbuf_16`` cells drive clock nets, ``delaybuf_38_clk`` at the root
included. The first report session stopped on a command that this OpenROAD
lacks (``all_fanout``), so the report was run again once the script was
corrected. The tree and both repair sessions ran once.

4 Open Items
============

The skew at ss (1.281 ns) misses 0.7 ns, and the capture registers of slice 3
miss the ``clk1`` target at both corners. The SRAM clock pins ride on the
macro tree, apart from their capture registers. The planned trunk along the
logic band with a branch per slice needs its buffers placed by script, the
SRAM clock pins moved onto the leaves of their capture registers, and
``clock_tree_synthesis -clk_nets`` on the tap nets. Nets behind the clock
gates must then be listed too, or they get no tree.

Nothing in the flow balances the port registers as a group, so their 0.25 ns
window is met by this placement and a later tree can spread them. An
``insert_buffer -load_pins`` step on their leaf nets ahead of timing repair
would hold them together.

The scan input budget to the pclk chains is a constraint matter. The paths
from ``scan_in*`` timed against clk into pclk flops fall under the clk to pclk
maximum delay, and they are already timed against pclk by their own input
delay.

The tree added 972 dummy loads, and their share of the 52,306 um2 of added
cell area was not measured. Clock slew, shift-mode setup, pclk skew, the
typical corner, global routing and extracted parasitics were not checked.
