.. ============================================================================
.. integration.rst               The block as the chip instantiates it
.. ============================================================================

========================================
Range Correlator Bank: Integration Guide
========================================

1 Block
=======

The range correlator bank (``rcb``) is delivered as one hard block in the
sky130hd library, flat inside, with eight sky130_sram_1kbyte_1rw1r_32x256_8
macros in a row along its south side. It is a strip of about 5:1 that sits
between the receive front end to the south and the DSP subsystem to the
north. Its signal pins are on the west, south and north edges, its supply
enters at the west edge alone, and the east edge has no pins. Revisions A0
and A1 have the same outline, pins and clock tree, since A1 changes metal
from mcon upwards only. Revision B0 keeps that outline and those pins with a
layout of its own (section 8.3).

The outline is listed below, as read from the final database of run M.

======================= ================================== =======
Item                    Value                              Run
======================= ================================== =======
Die                     4,894.40 x 995.52 um (4.872 mm2)   run M
Core                    4,874.16 x 973.76 um               run M
Die origin              Lower-left corner at (0, 0)        run M
SRAM row                y = 78.88 to 476.38 um             run M
Signal routing layers   met1 to met4                       run M
Supply straps           met5, across the whole block       run M
======================= ================================== =======

Run M, built at commit 569e130, is the signed-off layout of revision A0.
Its sign-off gave SIGNOFF PASS for the A0 configuration, and every check of
the project passed on the same database (Sign-off Runs of the Correlator
Bank, sections 16 to 18). The timing, power and physical figures of this
document are those of run M. Where run M's reports do not give a figure,
the text says so.

2 Pins
======

2.1 Placement
-------------

Pins stand on every fourth routing track of their layer, at the die edge.
North and south pins are met2 shapes of 0.28 x 2.00 um on a pitch of
1.84 um, and west pins are met3 shapes of 2.00 x 0.30 um on a pitch of
2.72 um. Within a bus, bit 0 is at the west end of a horizontal edge and at
the south end of the west edge.

The pins are listed below by edge. Each group is given by the centres of its
first and last pin along the edge, in um from the die origin, which is y on
the west edge and x on the others. Across the edge, west pins are centred at
x = 1.00 um (met3) and 5.00 um (met5), south pins at y = 1.00 um and north
pins at y = 994.52 um. The positions were read from the final database of
run M.

===== ===== ============================================ ===== ========== ========= =====
Edge  Layer Pins                                         Count First (um) Last (um) Run
===== ===== ============================================ ===== ========== ========= =====
West  met3  ``clk``                                      1     699.38               run M
West  met3  ``rst_n``                                    1     702.10               run M
West  met3  ``pclk``                                     1     704.82               run M
West  met3  ``presetn``                                  1     707.54               run M
West  met3  ``test_mode``                                1     710.26               run M
West  met3  ``scan_en``                                  1     712.98               run M
West  met3  ``scan_in[0:7]``                             8     715.70     734.74    run M
West  met3  ``scan_out[0:7]``                            8     737.46     756.50    run M
West  met3  ``seq_frame``                                1     759.22               run M
West  met3  ``seq_frame_active``                         1     761.94               run M
West  met5  ``VSS``                                      15    22.11      930.71    run M
West  met5  ``VDD``                                      15    54.56      963.16    run M
South met2  ``adc_rx0_i[0:5]``, ``adc_rx0_q[0:5]``       12    757.85     778.09    run M
South met2  ``adc_rx1_i[0:5]``, ``adc_rx1_q[0:5]``       12    1,877.49   1,897.73  run M
South met2  ``adc_rx2_i[0:5]``, ``adc_rx2_q[0:5]``       12    2,997.13   3,017.37  run M
South met2  ``adc_rx3_i[0:5]``, ``adc_rx3_q[0:5]``       12    4,116.77   4,137.01  run M
North met2  ``psel``, ``penable``, ``pwrite``            3     30.13      33.81     run M
North met2  ``paddr[0:11]``                              12    35.65      55.89     run M
North met2  ``pwdata[0:31]``                             32    57.73      114.77    run M
North met2  ``prdata[0:31]``                             32    116.61     173.65    run M
North met2  ``pready``, ``pslverr``                      2     175.49     177.33    run M
North met2  ``res_valid``, ``res_ready``, ``res_frame``, 4     2,401.89   2,407.41  run M
            ``res_last``
North met2  ``res_gate[0:5]``                            6     2,409.25   2,418.45  run M
North met2  ``res_rx[0:1]``, ``res_tx[0:1]``             4     2,420.29   2,425.81  run M
North met2  ``res_i[0:17]``                              18    2,427.65   2,458.93  run M
North met2  ``res_q[0:17]``                              18    2,460.77   2,492.05  run M
East        None                                         0
===== ===== ============================================ ===== ========== ========= =====

The signal pins of a group follow the order given, one pitch apart, and the
groups of one interface follow each other without a gap. The supply pins
are 64.90 um apart (section 3.1). Each receiver's twelve ADC pins (I, then Q)
are centred under the channel between its two SRAMs, so a receive channel
enters below its own slice. The 203 signal pins and the two supply ports
make the 205 ports that LVS compared on run M.

2.2 Pin cells
-------------

Every data port is registered inside the block, and each signal pin enters
or leaves through a cell placed beside it. The cells seen from the pins of
run M are listed below.

=============================================== ======================================== =====
Pins                                            Cell at the pin                          Run
=============================================== ======================================== =====
``clk``                                         clkbuf_16 (clock root), about 15 um away run M
``pclk``                                        clkbuf_4, about 30 um away               run M
``rst_n``, ``presetn``, ``res_ready``           buf_4                                    run M
``scan_en``                                     buf_16 (root of the scan enable tree)    run M
``test_mode``                                   buf_16, nand2_1 and inv_8                run M
ADC, sequencer, APB and ``scan_in[1:7]`` inputs dlygate4sd3_1 (hold delay)               run M
``scan_in[0]``                                  buf_4                                    run M
``paddr[1:0]``                                  None (not read)                          run M
Every output                                    buf_4                                    run M
=============================================== ======================================== =====

Sign-off timed every input, clocks included, as driven by a
sky130_fd_sc_hd__buf_4, and every output into 20 fF. A chip connection
that is slower or more heavily loaded than that must be timed with the
block's own timing model rather than against the budgets of section 6.

3 Power
=======

3.1 Supply pins and grid
------------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V nominal. Each
net has 15 pins on met5 at the west edge, each 10.00 x 10.00 um at x = 0 to
10 um, on a pitch of 64.90 um (section 2.1). Each pin is the west end of a
10 um met5 strap that runs the whole width of the block, over the SRAMs as
well. They join the vertical met4 straps of 1.6 um on a pitch of 55.98 um,
which stop at the SRAMs' halo and have a pair in the middle of every channel
between SRAMs, and the met4 supply rings of the SRAMs by via4. The met4
straps feed the met1 rails of the standard-cell rows.

The drop analysis fed each net over all 15 of its pins, so the chip must
connect every one of them on met5 at the west edge. The grid has no other
feed. The straps also reach the east edge of the die, but they are not pins
there.
sky130 has no metal above met5, so nothing can feed the grid from above.

3.2 Current and drop
--------------------

The current per rail follows from the sign-off power figure at the typical
corner, since sign-off computes power and drop there. It is the power
divided by the 1.8 V supply, and the current per pin is that current shared
over the 15 pins of each net. Power comes from the testbench's workload run
(back-to-back frames with ``res_ready`` high) with 5 mW added for each SRAM.
The figures are listed below.

=================================================== ============================== =====
Figure                                              Value                          Run
=================================================== ============================== =====
Power, tt 1.80 V 25 C, workload                     188.9 mW                       run M
Of which the eight SRAMs                            65.4 mW                        run M
Of which the clock network                          45.6 mW                        run M
Current per rail (VDD in, VSS out)                  104.9 mA                       run M
Current per supply pin, average over 15             7.0 mA                         run M
Largest current in one grid segment, VDD and VSS    9.0 mA and 16.3 mA             run M
Static drop, VDD (limit 3 percent)                  43.0 mV, 2.39 percent          run M
Static drop, VSS (limit 3 percent)                  40.3 mV, 2.24 percent          run M
=================================================== ============================== =====

The worst drop is at the east end of the block, at x = 4,538 um on VDD and
x = 4,389 um on VSS, as expected for a grid fed from the west. The SRAM
power is an assumed figure (section 10), so the current and the drop are
estimates.

4 Clocks
========

4.1 Clocks at the pins
----------------------

The block has two clocks, which are asynchronous to each other. Either may
run faster than the other. They are listed below with the uncertainty that
sign-off applied inside the block.

=========== ===================== ================= ================ ================
Clock       Functional period     Setup uncertainty Hold uncertainty Scan period
=========== ===================== ================= ================ ================
``clk``     12.121 ns (82.5 MHz)  0.36 ns           0.05 ns          50 ns (20 MHz)
``pclk``    20.0 ns (50 MHz)      0.60 ns           0.05 ns          50 ns (20 MHz)
=========== ===================== ================= ================ ================

The clock pins of the SRAMs carry 0.60 ns of setup and 0.11 ns of hold
uncertainty in place of the clock's.

4.2 Insertion delay and skew
----------------------------

Insertion delay is counted from the clock pin of the block to the clock pin
of each register and SRAM, midway between the early and the late arrival, as
the port budgets count it. Skew is the spread of these arrivals. The
``clk`` figures cover 9,891 register pins and the 16 SRAM clock pins. The
figures of run M are listed below, all on sign-off's extracted parasitics.

=============================== ============== ============== ============== =====
Figure (ns)                     ss 1.60 V 100C tt 1.80 V 25C  ff 1.95 V -40C Run
=============================== ============== ============== ============== =====
``clk`` insertion, least        4.961          2.796          1.823          run M
``clk`` insertion, mean         5.173          2.921          1.909          run M
``clk`` insertion, largest      5.636          3.211          2.100          run M
``clk`` skew (limit 0.7)        0.675          0.415          0.277          run M
SRAM clock pins                 5.007 to 5.636 not measured   1.871 to 2.100 run M
Port registers off the mean     0.189          not measured   0.073          run M
``pclk`` insertion, least       5.410          2.918          1.923          run M
``pclk`` insertion, mean        5.424          2.927          1.929          run M
``pclk`` insertion, largest     5.444          2.938          1.937          run M
``pclk`` skew                   0.034          0.019          0.014          run M
=============================== ============== ============== ============== =====

The ss and ff figures of ``clk`` are those of the project's clock check,
which runs at those two corners only and used sign-off's parasitics in the
same make run. The tt figures of ``clk`` and every ``pclk`` figure are taken
from the arrivals that sign-off's timing lists for each register clock pin,
counted the same way. That list leaves out the SRAM clock pins, so at tt the
``clk`` figures cover the register pins alone, and the SRAM clock pins were
not measured at tt on run M. The ``pclk`` figures cover its 133 flip-flops
and leave out the lockup latch. The ``pclk`` tree is padded to arrive close
to the ``clk`` mean, 0.25 ns after it at ss and 0.02 ns after it at ff,
because scan shift drives both clocks from one source.

The port budgets of section 6 count from the mean insertion delay. The chip
therefore sees each clock pin as a sink whose latency is the mean above, and
balances its own registers on ``rcb``'s ports against it at each corner.

4.3 Clock-pin slew
------------------

Sign-off limits clock-pin slew to 150 ps at tt. On run M the worst of the
10,025 register clock pins is 131.0 ps (``spare_062_flop/CLK``), and none is
over the limit. The 16 SRAM clock pins are not part of this check. Their
worst slew at tt is 139.9 ps, on
``gen_slice[3].u_slice.u_bank.u_sram1.u_macro/clk1``.

5 Resets and Start-up
=====================

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain, so neither reset needs a timing relation to
the clocks at the pins. The core reset ``rst_n`` clears the control state,
CTRL, STATUS and FRAMES, but not the SEQ registers. ``presetn`` resets only
the APB completer. The full outcome of each reset is in the Interface
Specification, section 6.

The chip must bring the block up in the order shown below.

==== =============================================== ===============================================
Step Action                                          Condition
==== =============================================== ===============================================
1    Assert ``rst_n`` and ``presetn``                In any order, with or without clocks. Hold
                                                     ``rst_n`` low for at least two ``pclk``
                                                     cycles, so that a cut CTRL write cannot land
2    Run ``clk`` and ``pclk``                        Both clocks must run for the release
3    Release ``rst_n`` and ``presetn``               In any order. The core leaves reset at the
                                                     second rising ``clk`` edge after ``rst_n``
                                                     rises, and each receiver slice two ``clk``
                                                     edges later
4    Start the first APB transfer                    Its setup phase sampled at or after the second
                                                     rising ``pclk`` edge after ``rst_n`` rises.
                                                     An earlier one completes with PSLVERR
5    Write SEQ0 to SEQ15                             SEQ has no reset, and is written while
                                                     CTRL.ENABLE is 0
6    Write CTRL with ENABLE and RX_EN                A strobe is accepted from the cycle after
                                                     the write's completion cycle (PREADY high)
7    Drive ``seq_frame`` and ``seq_frame_active``    As in the Interface Specification, section 4,
                                                     and section 7 below
==== =============================================== ===============================================

After ``presetn`` alone, a transfer may start in the first ``pclk`` cycle
after release and is held in wait states until the completer is ready. In
test mode the synchronizers are bypassed, except the synchronizer through
which C0's transfer control sees the core reset, so the window of the
Interface Specification, section 6.2, also holds in test mode. Both resets
act directly on every other flip-flop, and the tester holds both resets high
in scan shift and capture (section 9).

6 Port Budgets
==============

Every budget is the time that the chip may use outside the block, counted
from the clock edge at the block's mean insertion delay (section 4.2). The
functional budgets of ``constraints/rcb.sdc`` are listed below by interface,
with the time that each leaves inside the block.

================== ===================================== ===== ============= ============= ===========
Interface          Ports                                 Clock Input (ns)    Output (ns)   Inside (ns)
================== ===================================== ===== ============= ============= ===========
ADC samples        ``adc_rx0_i`` to ``adc_rx3_q``        clk   4.3                         7.46
Sequencer          ``seq_frame``, ``seq_frame_active``   clk   6.1                         5.66
Result ready       ``res_ready``                         clk   5.5                         6.26
Results            ``res_valid``, ``res_i``, ``res_q``,  clk                 5.5           6.26
                   ``res_gate``, ``res_rx``, ``res_tx``,
                   ``res_frame``, ``res_last``
APB requests       ``psel``, ``penable``, ``pwrite``,    pclk  10.0                        9.4
                   ``paddr``, ``pwdata``
APB responses      ``prdata``, ``pready``, ``pslverr``   pclk                10.0          9.4
Scan and test      ``scan_en``, ``test_mode``,           clk   40% of period 40% of period
                   ``scan_in[0:6]``, ``scan_out``
Scan chain 7 input ``scan_in[7]``                        pclk  40% of period
================== ===================================== ===== ============= ============= ===========

Every input and output also has a minimum delay of 0.0 ns. The chip must
therefore hold each input until the clock edge at the mean insertion delay,
and the block holds each output until that edge. The time inside is the
period less the budget and the setup uncertainty of section 4.1. In the
functional mode ``test_mode`` and ``scan_en`` are held at 0 and are not
timed, and in scan shift every port has 40 percent of the 50 ns period each
way.

``rst_n`` and ``presetn`` carry no budget. Inside the block, each is bounded
to one ``clk`` period (12.121 ns) from its pin, without a hold check. The
paths between ``clk`` and ``pclk`` stay inside the block and need nothing
from the chip.

On run M the functional mode met setup with +1.985 ns at ss and hold with
+0.050 ns at ff, port paths included.

7 Frame-Active Input
====================

``seq_frame_active`` is a ``clk`` input from the radar sequencer, registered
beside its pin in both revisions. Its role differs between the revisions, as
shown below. The chip should drive it the same way for both, so that A1 can
replace A0 without a change to the chip.

======== ============================================== ==============================================
Revision Use in the block                               What the chip must drive
======== ============================================== ==============================================
A0       Registered and shown as STATUS.FRAME_ACTIVE    A defined level in every cycle, within the
         (bit 9), with no other effect                  sequencer budget of section 6. The A1 window
                                                        below is recommended
A1       ANDed with CTRL.ENABLE to form the lanes' run  High from cycle *T* - 4 to *T* + 2,117 for a
         bit (ECO 1), which opens the lane clock gates  strobe in cycle *T*, and high throughout a run
                                                        of back-to-back frames
======== ============================================== ==============================================

In A1 the results of a frame are exact as long as the input is high from *T*
to *T* + 2,046, so the window above keeps 4 cycles of margin at the start and
71 at the end. Between frames the lane clocks stop while the input is low.
An input held high makes A1 behave as A0, with the lanes clocked while
ENABLE is 1. An input held low in A1 leaves the lanes without a clock, and
every frame then drains in full with undefined values and no status bit
set, so the input must never be tied low. The outcomes of a late rise or an
early fall are given in the Interface Specification, section 4.3.

8 Revisions
===========

8.1 Telling the revisions apart
-------------------------------

Software tells the revisions apart by the revision field of the ID register.
The field is driven by tie cells, which A1 reconnects in metal. The
registers that differ between the revisions are listed below.

======= ========= ============== ============== ==================================
Offset  Register  A0             A1             Field
======= ========= ============== ============== ==================================
0x000   ID        0x524342A0     0x524342A1     [7:0] revision, 0xA0 or 0xA1
0x008   STATUS    bit 2 reads 0  OVER_RANGE     [2] sticky, cleared by writing 1
======= ========= ============== ============== ==================================

Revisions B0 and C0 read 0x524342B0 and 0x524342C0 from ID and have A1's
STATUS.

8.2 Changes in A1
-----------------

Besides ECO 1 (section 7), A1 adds ECO 2, a sticky flag in STATUS bit 2 that
is set by negative full scale (-32) on I or Q of any enabled receiver. A
sample on receiver *r*'s pins in cycle *c* sets the flag at the end of cycle
*c* + 2 + 2\ *r*, so the flag reads 1 from 3 cycles after the sample for
receiver 0 up to 9 cycles for receiver 3 (Interface Specification, section
5.3). A1 adds no pin, moves no cell and keeps the clock tree, so the pins and
budgets of this document apply to both revisions. The timing, power and
clock figures are A0's. A1's sign-off on run M's database gave setup and
hold within 4 ps of them, 0.676 ns of skew at ss and 183.8 mW at tt.

8.3 Revision B0
---------------

B0 is an all-layer revision with A1's function, built for the same slot.
Its outline, SRAM row, signal pins with their layers, places and order, and
its supply pins equal A0's, as the project's pin check compares on every B0
layout against the pin plan and A0's database. Its clocks, modes, port
budgets and constraints are A0's, so sections 2 to 7 and 9 apply to B0 as
written, with the figures below in place of run M's. The figures are those
of run N, the ``make signoff`` at commit 48b10d0 whose B0 is release 1.1,
and equal those of run B0-2 at commit 087c64b (``runs/b0.rst``, sections 10
and 11).

=============================================== ======================== ======================== =======
Figure                                          A0, run M                B0, run N                Run
=============================================== ======================== ======================== =======
ID register                                     0x524342A0               0x524342B0               RTL
Setup slack at ss, func and shift (ns)          +1.985, +22.498          +0.254, +21.726          sign-off
Hold slack at ff, func and shift (ns)           +0.050, +0.050           +0.076, +0.076           sign-off
Hold slack at ss, shift (ns)                    +0.246                   +0.373                   sign-off
``clk`` insertion at ss, least to largest (ns)  4.961 to 5.636           4.553 to 5.178           check-clocks
``clk`` insertion at ss, mean (ns)              5.173                    4.865                    check-clocks
``clk`` insertion at tt, mean (ns)                                       2.739                    sign-off
``clk`` insertion at ff, least to largest (ns)  1.823 to 2.100           1.714 to 1.926           check-clocks
``clk`` insertion at ff, mean (ns)              1.909                    1.798                    check-clocks
``pclk`` insertion at ss, tt and ff, mean (ns)                           5.362, 2.893, 1.906      sign-off
``clk`` skew at ss and ff (ns)                  0.675, 0.277             0.625, 0.212             check-clocks
Port registers off the mean, ss and ff (ns)     0.189, 0.073             0.158, 0.059             check-clocks
Clock-pin slew at tt, worst (ps)                131.0                    149.9                    sign-off
Power, tt 1.80 V 25 C, workload (mW)            188.9                    149.5                    sign-off
Of which the clock network (mW)                 45.6                     29.3                     sign-off
Current per rail, VDD in and VSS out (mA)       104.9                    83.1                     sign-off
Current per supply pin, average over 15 (mA)    7.0                      5.5                      sign-off
Static drop, VDD and VSS (percent)              2.39, 2.24               1.95, 1.70               sign-off
Spare groups, share of cell area                193, 2.24 percent        193, 2.63 percent        check-spares
Farthest cell from a spare flip-flop (um)       109.6                    102.3                    check-spares
Scan chain lengths (flops)                      1,253                    1,253 and 1,254          scan-sim
=============================================== ======================== ======================== =======

The chip's registers on ``rcb``'s ports see B0's mean insertion, about
0.31 ns earlier than A0's at ss and 0.11 ns at ff, and must be balanced
against B0's figure where B0 is used. The current per rail is the power
divided by 1.8 V. B0's spare groups have A0's cells and mix, placed afresh
by legalization. The scan chains differ from A0's in length and order,
because B0's netlist has its own flip-flops, so B0 needs patterns of its
own. In test mode every clock gate of B0, the 36 gates of its enable
registers included, is open, so the chains shift as in A0.

8.4 Revision C0
---------------

C0 is B0 at 64 range gates, built for the same slot. Its outline, SRAM row,
pins with their layers, places and order, supply pins, clocks, modes, port
budgets and constraints are A0's, so sections 2 to 7 and 9 apply to C0 as
written, with the figures below in place of run M's. C0's layout has the
pins, order, outline and supply pins of the pin plan and of A0's floorplan
database, which was built from A0's sources for the comparison; A0's routed
database was not compared. C0's figures are those of release 1.2, run
C0-R3, ``make signoff RELEASE=1.2`` from an empty build folder at commit
2ac1afa (``runs/c0.rst``, section 10), and equal those of the earlier run
C0-R2 (section 9). C0 with the repairs of section 8.5 has the same pins,
clocks and budgets, and its figures are those of run C0-R7, ``make signoff
RELEASE=1.3`` at commit 49dd373 (``runs/c0.rst``, section 11.7), which gave
SIGNOFF PASS and passed every project check, as release 1.3. Release 1.4,
with the further repair of fault 7 (section 8.5), has the same pins, clocks
and budgets, and its figures are those of run C0-R13, ``make signoff
RELEASE=1.4`` at commit bbfb7f0 (``runs/c0.rst``, section 12.11), which
gave SIGNOFF PASS and passed every project check.

=============================================== ======================== ======================== ======================== ======================== ============
Figure                                          B0, run N                C0, run C0-R3            C0, run C0-R7            C0, run C0-R13           Run
=============================================== ======================== ======================== ======================== ======================== ============
ID register                                     0x524342B0               0x524342C0               0x524342C0               0x524342C0               RTL
Range gates, ``res_gate`` values                48, 0 to 47              64, 0 to 63              64, 0 to 63              64, 0 to 63              RTL
Results per 2,048-cycle frame                   768                      1,024                    1,024                    1,024                    bench
Duty of the result port, back-to-back frames    3/8                      1/2                      1/2                      1/2                      bench
Last sample to last result (cycles)             825                      1,097                    1,097                    1,097                    bench
Setup slack at ss, func and shift (ns)          +0.254, +21.726          +0.151, +22.388          +0.057, +21.213          +0.168, +21.550          sign-off
Hold slack at ff, func and shift (ns)           +0.076, +0.076           +0.082, +0.082           +0.044, +0.044           +0.058, +0.058           sign-off
Hold slack at ss, shift (ns)                    +0.373                   +0.372                   +0.318                   +0.354                   sign-off
``clk`` insertion at ss, least to largest (ns)  4.553 to 5.178           5.187 to 5.682           5.146 to 5.783           4.956 to 5.486           check-clocks
``clk`` insertion at ss, mean (ns)              4.865                    5.444                    5.433                    5.169                    check-clocks
``clk`` insertion at tt, mean (ns)              2.739                    3.041                    3.043                    2.901                    sign-off
``clk`` insertion at ff, least to largest (ns)  1.714 to 1.926           1.883 to 2.071           1.875 to 2.116           1.799 to 2.017           check-clocks
``clk`` insertion at ff, mean (ns)              1.798                    1.972                    1.977                    1.887                    check-clocks
``pclk`` insertion at ss, tt and ff, mean (ns)  5.362, 2.893, 1.906      5.162, 2.792, 1.843      5.179, 2.799, 1.844      5.137, 2.774, 1.831      sign-off
``clk`` skew at ss and ff (ns)                  0.625, 0.212             0.495, 0.188             0.637, 0.241             0.530, 0.219             check-clocks
Port registers off the mean, ss and ff (ns)     0.158, 0.059             0.186, 0.045             0.154, 0.045             0.087, 0.035             check-clocks
Clock-pin slew at tt, worst (ps)                149.9                    107.95                   119.7                    135.1                    sign-off
Power, tt 1.80 V 25 C, workload (mW)            149.5                    177.3                    177.2                    177.3                    sign-off
Of which the clock network (mW)                 29.3                     35.8                     37.1                     36.6                     sign-off
Current per rail, VDD in and VSS out (mA)       83.1                     98.5                     98.4                     98.5                     sign-off
Current per supply pin, average over 15 (mA)    5.5                      6.6                      6.6                      6.6                      sign-off
Static drop, VDD and VSS (percent)              1.95, 1.70               2.26, 2.12               2.25, 2.10               2.28, 2.14               sign-off
Spare groups, share of cell area                193, 2.63 percent        193, 2.11 percent        193, 2.11 percent        193, 2.12 percent        check-spares
Farthest cell from a spare flip-flop (um)       102.3                    110.7                    109.8                    110.7                    check-spares
Scan chain lengths (flops)                      1,253 and 1,254          1,541                    1,543 and 1,544          1,542 and 1,543          scan-sim
=============================================== ======================== ======================== ======================== ======================== ============

The Doppler block takes 1,024 results per frame from C0, one in every other
cycle with back-to-back frames, and must hold ``res_ready`` high in at least
64 of every 128 consecutive cycles to avoid overrun (Interface Specification,
section 3.4). Half of the cycles on average is not enough. C0's latency
leaves 3 cycles of the 1,100-cycle limit. The chip's registers on ``rcb``'s
ports see C0's mean insertion, about 0.58 ns later than B0's at ss and
0.17 ns at ff in release 1.2, and 0.30 and 0.09 ns later in release 1.4, and
must be balanced against the figure of the release used. The
current per rail is the power divided by 1.8 V. C0's spare groups have A0's
cells and mix, placed afresh by legalization over C0's own cells, and cover
2.11 percent of its larger cell area. C0's eight chains of 1,541 flops each
differ from A0's and B0's, so C0 needs patterns of its own; chain 7 keeps the
lockup latch between the ``pclk`` and ``clk`` flops. The repairs add
registers, so C0-R7's chains hold 1,543 or 1,544 flops and C0-R13's 1,542
or 1,543, and each release needs patterns of its own. The hold slack at ff
is +0.044 ns in C0-R7 and +0.058 ns in C0-R13, against +0.082 ns in C0-R3,
because the repair stage's clock pads after routing take it towards the
flow's 0.06 ns margin and extraction at sign-off reads a little less.

8.5 Faults by revision
----------------------

The releases and the faults that each carries are listed below. The sources of
releases 1.0 to 1.3 stay as released so that each rebuilds at its own commit,
and the current sources, release 1.4, carry every repair (Specification,
section 14.1). Release 1.4 is C0 of run C0-R13. Release 1.3, C0 of run
C0-R7, has the repairs of faults 1 to 4 but carries fault 7, because its transfer control qualified the copy of the core
reset with a register that sampled the copy, and in the ``pclk`` cycle after
the copy's release that register still let the copy through.

== ======================================================== ============= ============= ============= ============= =============
#  Fault                                                    1.0: A0, A1   1.1: B0       1.2: C0       1.3: C0       1.4: C0
== ======================================================== ============= ============= ============= ============= =============
1  A frame that ends early after its chip 63 overwrites     Carries       Carries       Carries       Repaired      Repaired
   a held drain's bank, and the drain delivers the
   overwritten results without OVERRUN
2  ``rst_n`` falling close to a ``pclk`` edge reaches the   Carries       Carries       Carries       Repaired      Repaired
   completer's registers in different cycles, so a                                                    but for fault
   transfer can stay open until ``presetn``, or a read                                                7
   can complete without PSLVERR and PRDATA partly zero
3  In test mode, a CTRL write that a core reset cut with    Carries       Carries       Carries       Repaired      Repaired
   ``clk`` stopped after the core's load strobe was set
   lands at the first ``clk`` edge after the reset
4  SRAM data and control inputs laid out to the SDC's       Carries       Carries,      Carries       Held to       Held to
   1.5 ns slew limit, past the view's tables, which end                   1.309 ns at                 0.5 ns by     0.5 ns by
   at 0.04 ns                                                             ss                          the flow      the flow
5  With ``clk`` stopped through a core reset, a SEQ write   Carries       Carries       Carries       Carries       Carries
   whose load had begun lands after the reset, and a SEQ
   register addressed before the first ``clk`` edge takes
   that transfer's write data
6  While ``presetn`` is low, a master that holds ``PSEL``   Carries       Carries       Carries       Carries       Carries
   and ``PENABLE`` high can still start handshakes, since
   the request and the launched address and data are not
   on the APB reset, so its transfer can be carried out,
   more than once
7  ``rst_n`` falling again in the ``pclk`` cycle after the  Carries, as   Carries, as   Carries, as   Carries       Repaired
   completer's copy of the core reset is released reaches   part of       part of       part of
   the transfer control at once, so a transfer whose        fault 2       fault 2       fault 2
   setup phase was sampled at the copy's release edge can
   stay open until ``presetn``
== ======================================================== ============= ============= ============= ============= =============

A chip that uses an earlier release avoids the faults as follows. Fault 1
needs a drain held behind its deadline while frame *f* + 2 is abandoned, so
it cannot occur while ``res_ready`` is high in at least 64 of every 128
consecutive cycles (Interface Specification, section 3.4), or while no frame
is abandoned. Fault 2 needs ``rst_n`` to fall while a transfer is open, so
the chip asserts ``rst_n`` between transfers, and ``presetn`` closes a
transfer that stayed open. Fault 7 needs ``rst_n`` to fall within one
``pclk`` cycle of the end of an earlier core reset while a transfer is open,
and is avoided in the same way. Fault 3 occurs only in test mode. Fault 5 is
avoided by the rule of the Interface Specification, section 6.2, that no
transfer to a SEQ register starts after such a reset until ``clk`` has run
for a cycle, and by writing no SEQ register while ``rst_n`` may fall. Fault 6
is avoided by a master that drops ``PSEL`` while ``presetn`` is low.

9 Scan Test
===========

9.1 Chains
----------

Every flip-flop, spares included, is a scan flip-flop on one of eight
chains. The chains of run M are listed below.

===== ================= ================== ============================================ ======= =====
Chain Input             Output             Clock domains, in shift order                Flops   Run
===== ================= ================== ============================================ ======= =====
0-6   ``scan_in[n]``    ``scan_out[n]``    ``clk``                                      1,253   run M
7     ``scan_in[7]``    ``scan_out[7]``    133 ``pclk`` flops, the lockup latch         1,253   run M
                                           ``scan_lockup_7``, then ``clk`` flops
===== ================= ================== ============================================ ======= =====

Each chain shifts in 1,253 cycles, and no chain inverts its data. The
lockup latch is transparent while ``pclk`` is low and holds the last
``pclk`` bit through the high phase, so chain 7 tolerates the skew between
the two trees. The SRAMs are not scan elements, and the block has no memory
test of its own.

9.2 Shift and capture
---------------------

The tester drives ``clk`` and ``pclk`` from one 20 MHz source. The pin
states in each phase are listed below.

====================== =================================== ================================
Pin                    Shift                               Capture
====================== =================================== ================================
``test_mode``          1                                   1
``scan_en``            1                                   0
``rst_n``, ``presetn`` 1                                   1
``clk``, ``pclk``      Both pulsed, in phase, 50 ns period One of the two pulsed, the other
                                                           held at 0
``scan_in``            Changed within 20 ns of the edge    Not read
``scan_out``           Valid 20 ns before the next edge    Not read
Other inputs           Any level                           Pattern values, 20 ns budget
====================== =================================== ================================

Every capture cycle must pulse either ``clk`` or ``pclk``, never both. The
``clk`` tree spans the 4.9 mm block and the ``pclk`` tree is small, so a
capture with both pulsed would race between them, and nothing times it. No
capture patterns have been generated. The timing of both phases on run M is
listed below.

========================================= ============================== =====
Check                                     Worst slack                    Run
========================================= ============================== =====
Shift setup, ss                           +22.498 ns                     run M
Shift hold, ff                            +0.050 ns                      run M
Shift hold through the lockup latch, ff   +0.455 ns in, +25.133 ns out   run M
Capture setup, ss (``clk``, ``pclk``)     +23.697 ns, +22.498 ns         run M
Capture hold, ff (``clk``, ``pclk``)      +0.087 ns, +0.181 ns           run M
========================================= ============================== =====

10 Not Checked
==============

The following were not checked on run M and are left to the chip or to
later work.

- DRC and LVS treat the eight SRAMs as the kit's black boxes, so nothing
  inside the macros was checked.
- The SRAMs have a typical view only. Their delays are scaled to ss and ff
  as the Specification, section 7.3, derives (2.35 late, 0.59 early, 2.66 on
  setup, 0.11 ns of hold uncertainty on the clock pins), and their power is
  their Liberty figure with 5 mW added for each. Every timing, power,
  current and drop figure that involves the SRAMs is therefore an estimate.
- The kit's density deck, which bounds each metal from above over the whole
  die, passed on run M's GDS. Minimum and windowed density and fill are left
  to the chip.
- Current density in the supply grid was not judged. Section 3.2 gives the
  largest segment currents for the chip's own check.
- Power comes from a simulation without cell delays and leaves out glitches.
- The figures of this document are A0's. Revision A1, built on run M's
  database, passed its own sign-off and the layer XOR below mcon, with
  setup, hold, skew and slew within a few picoseconds of A0's and 183.8 mW
  at tt (Metal Change of Revision A1, section 8).
- Revision B0 is release 1.1, from run N's ``make signoff`` at commit
  48b10d0, which signed off A0, A1 and B0 with every project check passing.
  B0's clock-pin slew at tt passes
  its 150 ps limit by 0.13 ps, and its skew misses the 0.55 ns aim
  (0.625 ns at ss).
- Faults 5 and 6 of section 8.5 are repaired in no release. They were found
  by simulation of the top at other clock ratios and by reading the RTL, and
  no testbench run checks them.
- In release 1.4 the last stage of the transfer control's reset
  synchronizer samples the first stage as ``rst_n`` clears it, so the fall
  of ``rst_n`` passes one register, whose output settles within the rest of
  the ``pclk`` cycle. Its mean time between failures was not computed,
  since the kit's Liberty gives no resolution time constant for its
  flip-flops. The testbench of the completer's reset skew
  (``tests/apb_skew``) moves the fall of ``rst_n`` against the completer's
  registers, places short resets between two ``pclk`` edges and a second
  fall after the release, and holds one of the two first stages through the
  edge of the release to model a release close to an edge. It does not
  simulate skew inside the core's registers, ``presetn`` during a transfer
  or test mode.
- C0 of run C0-R7 meets the 0.7 ns skew limit and misses the 0.55 ns aim
  (0.637 ns at ss), and its hold slack at ff, +0.044 ns, passes sign-off
  but is under the flow's 0.06 ns margin.
- C0 of run C0-R13 (release 1.4) meets the 0.55 ns skew aim (0.530 ns at
  ss). Its hold slack at ff, +0.058 ns, passes sign-off but is 2 ps under
  the flow's 0.06 ns margin. Three VSS via stacks between a met1 rail and a
  met4 stripe were taken out where the clock trunk crosses the stripe on
  met3, at (653.33, 701.76), (1,716.95, 658.24) and (1,716.95, 739.84) um,
  and the sign-off grid and drop checks were run with them out. The pins
  were compared with the pin plan only.

11 Rebuilding
=============

Each release is rebuilt from the committed files by one ``make signoff`` run,
chosen by ``RELEASE``, and every stage is redone when the content of its
inputs changes, so a clean checkout rebuilds everything. Releases 1.0 and 1.1
are rebuilt at commit 48b10d0, release 1.2 at commit 2ac1afa and release
1.3 at commit 683abce, as the README lists, and the current sources build
releases 1.0, 1.1 and 1.4. The
targets are listed below.

======== ============================================ ==================================================
Revision Command                                      Result
======== ============================================ ==================================================
A0, A1   ``make signoff RELEASE=1.0``                 A0 from synthesis to GDS, the sign-off command on
                                                      ``signoff/rcb.toml`` and the project's checks,
                                                      then A1 on A0's final database with its own
                                                      sign-off, the layer XOR below mcon and its scan
                                                      flush
B0       ``make signoff RELEASE=1.1``                 B0's sources from A1's, its own flow from
                                                      synthesis to GDS in A0's outline, the sign-off
                                                      command on ``signoff/rcb_b0.toml`` and the
                                                      project's checks, the pin check among them
C0       ``make signoff RELEASE=1.4``                 C0's sources from B0's, its own flow from
                                                      synthesis to GDS in A0's outline, the sign-off
                                                      command on ``signoff/rcb_c0.toml`` and the
                                                      project's checks
A0       ``make views``                               GDS, LEF, Liberty per corner, netlists, SPEF per
                                                      corner and SDC per mode, each read back, in
                                                      ``build/handoff/base``
A1, B0,  ``make views HANDOFF_VARIANT=c0``            The same views of another revision, here C0, in
C0       ``HANDOFF_SIGNOFF=build/signoff/rcb_c0``     ``build/handoff/c0``
A0       ``make place``, ``make cts``,                The stages alone, up to the final database and
         ``make grt``, ``make route``,                the merged GDS
         ``make repair``, ``make finish``
======== ============================================ ==================================================

Each summary is written to ``build/signoff/make_signoff_release.txt``, which
names the release, its levels and the commit.
