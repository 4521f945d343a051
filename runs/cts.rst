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

3 Run G, Designed Trunk
=======================

Run F's probe of the arrivals showed three causes. The port's ``buf_4``
driving cell drove the whole trunk wire from the west pin, 0.63 pF with a
2.66 ns slew, so 2.0 ns of every insertion was the port. The registers behind
the twelve lane clock gates arrived 0.8 ns ahead of the free registers, since
the gates sat on the short macro tree. The SRAM clock pins rode the macro tree
apart from their capture registers, and those registers were spread over up
to 560 um by placement.

``flow/clock_tree.tcl`` (before the tree) places a ``clkbuf_16`` root at the
``clk`` pin and two repeaters that carry the trunk along the middle of the
logic band to its centre. There one buffer feeds the free registers
(``clock_core``) and one the twelve gates (``clock_gates``), and the builder
runs with ``-clk_nets`` on these two nets, the twelve gated nets and ``pclk``.
Each SRAM's 32 capture registers are moved over their ``dout1`` pins, and the
SRAM clock pins are taken off the tree. ``flow/clock_balance.tcl`` (after the
tree) hangs ``clk1`` on the leaf that serves most of its capture register and
moves the rest of the register there, gives ``clk0`` its own buffer in the
south channel beside that leaf, pads each leaf that arrives more than 0.12 ns
ahead of the mean with a ``clkbuf_4``, and moves port registers more than
0.15 ns from their group mean to a nearby leaf. The gated branches landed
within 0.07 ns of the free registers' mean at ss, so no gate needed a pad.
The hook log gave the lines below.

.. code-block:: text

   [INFO FLW-0920] clk sinks: 4899 registers, 12 clock gates, 16 SRAM pins
   [INFO CTS-0010]  Clock net "clock_core" has 4899 sinks.
   [INFO CTS-0010]  Clock net "clock_gates" has 12 sinks.
   [INFO FLW-0938] 79 early leaves padded, mean of all clk registers 5.207 ns
   [INFO FLW-0941] 7 port registers moved
   [INFO FLW-0935] clk registers at ss: 5.038 to 5.613 ns, 79 clock pads
   [INFO RSZ-0032] Inserted 324 hold buffers.

Two trials on run E's placement came first. Hanging each SRAM on a new leaf
below its parent net left the SRAM pins 0.4 ns late, and moving those leaves
one or two levels up loaded the upper nets and pushed 380 registers to
5.7 to 5.9 ns, so the capture leaf itself is used. The first full run also
showed that the tree buffers shared their names with their nets, which the
netlist reader of sign-off's gate simulation rejects, and that each scan
input drove its first flop straight from the pin, where hold repair inserts
nothing. The buffers were renamed and ``flow/scan_ports.tcl`` adds a
``buf_4`` at each scan input pin. The report of run G gave the lines below.

.. code-block:: text

   setup_wns_slow_ns   0.194
   hold_wns_fast_ns    0.034
   sinks_slow          9907 pins, insertion 5.039 to 5.616 ns, skew 0.577 ns
   sinks_fast          9907 pins, insertion 2.021 to 2.297 ns, skew 0.276 ns
   port_regs_slow      148 pins, mean 5.186 ns, -0.118 to 0.138 ns from it
   port_regs_fast      148 pins, mean 2.113 ns, -0.044 to 0.062 ns from it
   shift_hold_wns_fast_ns  0.034

Every capture register lies between -0.011 and +0.001 ns of its ``clk1`` at
both corners. ``report_clock_skew`` still shows 2.692 ns from
``enable_tap[50]`` to a lane clock gate, whose clock pin is 2.5 ns ahead of
the registers. That path is an enable into the gate and meets setup.

4 Run I, Branch Point per Slice
===============================

Run I rebuilt the tree to the planned structure on a placement made from
the current sources in an empty build folder. The trunk runs from
``clock_root`` at the ``clk`` pin through two repeaters to the band centre,
where ``clock_half_buffer_0`` and ``_1`` drive the west and the east half to
the quarter points. Each quarter buffer feeds the branch buffers
``clock_slice_buffer_N`` of two slices at the centre of their regions in the
band, so every branch point is the same number of levels and the same wire
length from the centre. Every free register joins the branch of its region,
and the builder grows one tree per branch. The lane clock gates hang on a
gate buffer per slice beside the branch point, with no tree of their own.

Four trials on this placement found the structure. With a builder tree on
each gate branch, the gated registers came 0.27 to 0.46 ns after the free
ones. With the gates on the quarter nets they came 0.2 ns early and those
nets had 0.77 ns of slew at ss. The builder clustered up to 23 leaf buffers
on one of its own buffers, with 0.55 to 0.75 ns of slew, and the subtrees
behind them arrived 0.3 ns late. The balancing step now splits every clock
net with more than 0.45 ns at its driver in two by position (22 nets), and
moves any register more than 0.18 ns from the mean to a leaf of its own root
near the mean within 300 um. Each SRAM's capture leaf is split in two, with
``clk1`` on the half nearer to it, and the pair is padded as one, since a
pad on one half had put 16 registers 0.22 ns after ``clk1``. The buffers
that placement repair had put on the ``dout1`` nets, with the capture
registers still far away, are removed when the registers move over their
pins. The stage log gave the lines below.

.. code-block:: text

   [INFO FLW-0928] 159 buffers removed between dout1 and the capture registers
   [INFO FLW-0949] 22 crowded clock nets split
   [INFO FLW-0938] 71 early leaves padded, mean of all clk registers 5.174 ns
   [INFO FLW-0951] 250 outlying registers moved
   [INFO FLW-0947] pclk: 134 registers 3.926 ns before the clk mean of 5.182 ns, 20 pads, -0.050 ns left
   [INFO FLW-0935] clk registers at ss: 5.022 to 5.463 ns, 94 clock pads
   [INFO RSZ-0032] Inserted 217 hold buffers.

The report after repair, the shift-mode hold session and legalization read
as follows.

.. code-block:: text

   setup_wns_slow_ns   1.912
   hold_wns_fast_ns    0.100
   sinks_slow          9907 pins, insertion 5.025 to 5.492 ns, skew 0.467 ns
   sinks_fast          9907 pins, insertion 2.022 to 2.229 ns, skew 0.208 ns
   slice_0_slow       1077 pins, insertion 5.025 to 5.300 ns, mean 5.159 ns
   slice_1_slow       1514 pins, insertion 5.061 to 5.427 ns, mean 5.222 ns
   slice_2_slow       1624 pins, insertion 5.060 to 5.492 ns, mean 5.184 ns
   slice_3_slow       700 pins, insertion 5.051 to 5.346 ns, mean 5.154 ns
   pclk_slow           134 pins, insertion 5.580 to 5.619 ns, mean 5.595 ns
   pclk_fast           134 pins, insertion 2.035 to 2.053 ns, mean 2.042 ns
   port_regs_slow      148 pins, mean 5.209 ns, -0.143 to 0.138 ns from it
   shift_hold_wns_fast_ns  0.100

The twenty ``pclk`` pads bring the APB registers to the ``clk`` mean at ss,
where they come 0.41 ns after it, and to 0.06 ns before it at ff, because the
pads and the 4.9 mm tree scale differently between corners. Shift hold across
the two domains is repaired in the shift session (16 hold buffers). Every
capture register lies between -0.065 and -0.002 ns of its ``clk1`` at ss.

The sign-off of run I found 74 clock pins over 150 ps at typical
(``runs/signoff.rst``). Two leaves had taken 35 and 40 registers from the
outlier moves, and four capture-leaf halves reached 152 to 169 ps on one pin
each. The leaf slew repair now runs again after the moves, at 0.20 ns at ss
in place of 0.25, and may split capture halves there. A trial of the tree
step alone on run I's placement, in a variant of its own, split those eight
leaves and gave the figures below. It was not routed.

.. code-block:: text

   [INFO FLW-0946] leaf slew round 1: 8 leaves changed
   sinks_slow          9907 pins, insertion 5.003 to 5.489 ns, skew 0.486 ns
   sinks_fast          9907 pins, insertion 2.001 to 2.229 ns, skew 0.228 ns
   setup_wns_slow_ns   1.914
   hold_wns_fast_ns    0.100

Every capture register of the trial lies between -0.035 and -0.002 ns of its
``clk1`` at ss.

Run J ran the same tree step at commit b51da97 on a placement from an empty
build folder, and its report gave the
trial's figures again (0.486 ns at ss and 0.228 ns at ff, setup +1.914 ns,
hold +0.100 ns) in 427 s and 72 s for the shift session. Its routed skew is
recorded in ``runs/signoff.rst``, section 11.

5 Results
=========

The figures of each tree are given in the table below. All use placement
parasitics.

============================= =========== ============== ================ ================ ================
Figure                        Run E       Run F          Run G            Run I            Run K
============================= =========== ============== ================ ================ ================
Setup WNS, slow (ns)          +1.468      -0.427         +0.194           +1.912           +1.914
Setup TNS, slow (ns)          0.0         -1.658         0.0              0.0              0.0
Hold WNS, fast (ns)           +0.047      -0.019         +0.034           +0.100           +0.100
Shift hold, fast (ns)         not checked -0.019         +0.034           +0.100           +0.100
Insertion, ss (ns)            ideal       6.301 to 7.582 5.039 to 5.616   5.025 to 5.492   5.003 to 5.489
Skew with SRAM pins, ss (ns)  ideal       1.281          0.577            0.467            0.486
Skew with SRAM pins, ff (ns)  ideal       0.490          0.276            0.208            0.228
Capture against clk1, ss (ns) ideal       up to +0.366   -0.011 to +0.001 -0.065 to -0.002 -0.035 to -0.002
Port registers, ss (ns)       ideal       -0.207, +0.213 -0.118, +0.138   -0.143, +0.138   -0.145, +0.138
Cells                         121,125     124,437        123,713          124,198          124,214
Cell area (um2)               766,573     818,879        810,208          833,287          833,569
Clock buffers and pads        none        1,214          1,204 and 79     1,340 and 94     1,340 and 93
Dummy loads (cells)           none        not counted    960              1,082            1,082
Dummy load area (um2)         none        not counted    not measured     10,810           10,810
Hold buffers                  none        1,086          324              217 and 16       226 and 16
Stage time (s)                661         175 and 72     226 and 89       433 and 79       549 and 111
============================= =========== ============== ================ ================ ================

Run G ran at 8 threads on the placement rebuilt from the current SDC, which
came out equal to run E's in its report figures. Run I ran at 8 threads on
a placement made in an empty build folder, and so did runs J and K, whose
trees are identical. Routing moved run K's skew to 0.737 ns at ss, and the
clock pads of the repair stage brought it back (``runs/route.rst``,
section 6).

6 Open Items
============

The figures are at placement parasitics, and routing can add to the skew
(0.08 ns from run G to the sign-off of run H). Run I's placement carries
more cells than run E's because design repair now keeps a 30 percent margin
under the capacitance and slew limits. The leaf pads and register moves act
on the slow corner only. Clock slew at typical is left to sign-off. The
builder's dummy loads (1,082 cells, 10,810 um2 in run I) come with its
level balancing and were not reduced.
