.. ============================================================================
.. specification.rst             Function, clocking, floorplan and sign-off plan
.. ============================================================================

=====================================
Range Correlator Bank: Specification
=====================================

1 Design
========

The range correlator bank (``rcb``) correlates the samples of four receivers
against one 512-chip base sequence and separates four transmitters that share
it under Walsh codes. It runs at one chip per cycle of ``clk`` (82.5 MHz,
12.121 ns) in the sky130hd library, keeps its period sums in eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, and is implemented flat as one
level. Each receiver has G range gates with one lane per gate. Figures are
given for G = 64 unless stated, and section 6 gives how G is set.

The data flow of one receiver is shown below.

===== ============ ============================================================================
Stage Unit         Operation
===== ============ ============================================================================
1     Input stage  Sample registered at the south pins, then in the slice with its negation
2     Lane array   Lane g adds or subtracts the sample by the chip at tap g, over 64 chips
3     Dump select  The one lane that ends a segment has its 13-bit sums selected and registered
4     Period bank  The segment sum is added to the gate's period word in the accumulating SRAM
5     Drain        Each gate's four period words pass a 4-point Walsh butterfly to the stream
===== ============ ============================================================================

2 Function
==========

2.1 Frames, lanes and segments
------------------------------

A frame is four periods of 512 chips, 2,048 chips in all, and chip *k* uses
base-sequence bit *k* mod 512. Lane *g* correlates the sample that arrives in
cycle *n* with chip *n* - *g*. A chip value of 0 adds the sample and 1
subtracts it, with I and Q kept apart. The results at the ports are defined in
the Interface Specification, section 3.

Segments follow the chip index (chips 64s to 64s + 63), so lane *g* ends each
segment *g* cycles after lane 0. A lane restarts on the first chip of a segment
and holds on slots that carry no valid chip. The ends of one segment occupy G
consecutive cycles, and because G is at most 64 they never reach the next
segment's, so at most one lane dumps in any cycle. A term lies in -32 to 32, so
a 64-chip sum stays within plus or minus 2,048 and fits in 13 bits.

2.2 Period banks and drain
--------------------------

The period word of gate *g* and period *p* is at address {*p*, *g*}, which
fills the 256 words of a macro exactly at G = 64. The word holds the 16-bit
I sum in bits 15:0 and the Q sum in bits 31:16. The first segment of each
period writes its sum and the other seven add to it by read-modify-write
(RMW), so a bank is never cleared. Eight segments reach at most 16,384, which
fits in 16 bits.

For each gate and receiver the drain forms y(*t*) = sum over *p* of
H(*t*, *p*) W(*p*), where H is the order-4 Sylvester Hadamard matrix and W(*p*)
the period word, in two add and subtract stages. Results are 18-bit two's
complement I and Q without scaling, since four words reach at most 65,536. A
frame gives 16G results in the order gate 0 to G - 1, then receiver 0 to 3,
then transmitter 0 to 3. A receiver that is disabled in the frame's RX_EN sends
zero results. The RX_EN of a frame is kept in its frame record until the drain
and then travels in each of its drain read slots, so a drain that runs late
still follows its own frame's RX_EN after frame *f* + 2 has started with
another.

2.3 Code stream
---------------

The control unit generates the code stream from the SEQ registers. Every slot
carries a valid bit, the chip, segment start and end marks, a first-segment
mark, the period index, the bank bit (frame parity), the four RX_EN bits of its
frame and the common LANE_RUN bit. The drain's read commands travel in the
same slots, each with the RX_EN of the frame that it reads. RX_EN is latched
at each accepted strobe and holds through an idle gap. In revision A0,
LANE_RUN is CTRL.ENABLE.

The stream passes from west to east through one register per slice, and each
slice keeps its own code delay line of G + 3 taps. Each slice delays its
samples by the cycles that the stream takes to reach it, so no wire of the
code line is longer than one slice. The stream reaches slice 0 two cycles after
the strobe, matching the two input stages, so slice 0 adds no sample delay and
slice *r* adds *r* cycles. The timing of a frame whose strobe is on the pin in
cycle *T* is shown below.

================================================== ============================
Event                                              Cycle
================================================== ============================
Chip *k* in the stream source (slice 0, tap 0)     *T* + 2 + *k*
Chip *k* at tap 0 of slice *r*                     *T* + 2 + *r* + *k*
Pin sample of cycle *c* at the lanes of slice *r*  *c* + 2 + *r*
Pin sample that meets chip *k* in lane *g*         *T* + *k* + *g*
Last sample of the frame at the pins               *T* + 2,047
Last lane of slice *r* takes chip 2,047            *T* + 2,049 + (G - 1) + *r*
First drain read of bank 0                         *T* + 2,050 + (G - 1)
================================================== ============================

3 Interfaces
============

The ports, registers and observable behaviour are specified in the Interface
Specification, sections 2 to 7. Every data port is registered at the boundary.
The ADC inputs are captured in the south channel and the strobe and
frame-active inputs beside their west pins. Results leave from registers at
the north edge centre, behind a skid buffer that alone takes ``res_ready``,
and the APB port registers sit at the west end of the north edge. The ID
revision field is driven by tie cells so that a metal change can alter it, and
STATUS bit 2 is reserved for the ADC over-range flag of revision A1.

4 Clocks, Resets and Modes
==========================

4.1 Clocks and crossings
------------------------

Nearly every flip-flop is on ``clk``. The APB completer on ``pclk`` holds only
the transfer state and hands each access to the core-domain registers by a
four-phase request and acknowledge handshake. Request and acknowledge cross
through two-flop synchronizers. Address, write data, write flag and read data
are held in registers without reset and are sampled only after the
synchronized request or acknowledge, so a write that the core has seen
completes whole even if ``presetn`` falls. Every crossing path is bounded by a
maximum delay of one ``clk`` period (12.121 ns) with its hold check removed.

4.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain. Datapath registers (lane sums, sample stages,
tap chips, SRAM data, FIFO storage, butterfly words and SEQ) have no reset.
The core's register load strobe comes from a flip-flop without asynchronous
reset, cleared synchronously, and the core's read-data hold register is not
reset. A core reset at the edge of an access therefore neither tears a SEQ word
nor returns a cleared value as good data. The APB completer keeps a copy of
the core reset, set asynchronously and released on ``pclk``. The outcome of
each reset is shown below. The first cycles in which a strobe and an APB
transfer are accepted after release are given in the Interface Specification,
section 6.

========================= ==============================================================
Event                     Outcome
========================= ==============================================================
Core reset alone          Frames, lanes, drain and stream go idle and ``res_valid``
                          falls at once. CTRL, STATUS, FRAMES and the bank bit clear,
                          and SEQ keeps its contents. A transfer that completes while
                          the completer's transfer control sees the core reset, or
                          whose core side was cut, ends with PSLVERR and reads zero. A
                          SEQ write lands whole or not at all
APB reset alone           The completer goes idle with PREADY and PSLVERR low. Core
                          registers, frames and stream are not affected. A new transfer
                          waits until the core side of the handshake is idle
Either reset, test mode   The synchronizers are bypassed, except the synchronizer
                          through which C0's transfer control sees the core reset, so
                          the window of the Interface Specification, section 6.2, also
                          holds in test mode. ``rst_n`` and ``presetn`` act on every
                          other reset directly
========================= ==============================================================

4.3 Test mode, scan and clock gating
------------------------------------

In the sign-off mode ``func``, ``test_mode`` and ``scan_en`` are low. In
``shift``, both are high and the tester drives ``clk`` and ``pclk`` at 20 MHz
in phase. Every flip-flop, spares included, is a scan flip-flop on one of
eight chains whose lengths agree within 5 percent. The chain that passes from
the ``pclk`` flip-flops to the ``clk`` flip-flops does so through a lockup
latch. Clock gates are sky130_fd_sc_hd__sdlclkp cells behind a wrapper,
with their SCE pin on ``test_mode`` so that every gate is open in test mode.

Revision A0 has the shift mode only, and no capture patterns exist yet. When
they are generated, every capture cycle must pulse either ``clk`` or ``pclk``,
never both, with the other held low. The ``pclk`` tree is small and the
``clk`` tree spans the 4.9 mm strip, so a capture with both clocks pulsed
would race between the two trees, and no sign-off mode times it. The rule is
stated for integration in the Interface Specification, section 6.4.

The lanes of a slice sit behind clock gates of 16 lanes each (four at G = 64)
that share one enable. The enable is the slice's RX_EN bit AND LANE_RUN taken from tap 0,
OR the same term from tap G + 2. A slice's lanes are therefore clocked from the
first slot of an enabled frame until its last lane has dumped, and a change of
RX_EN or LANE_RUN never cuts a frame's tail. The input stage, the code delay
line and the bank are not gated.

5 Memories
==========

Each receiver has a ping-pong pair of macros behind a wrapper, and frames
alternate between the two banks by frame parity. Both ports of a macro are
clocked by ``clk``. The accumulating bank writes on port 0 in every cycle in
which a lane ends a segment, and reads on port 1 for every segment but the
first of a period. The drain reads the finished bank on port 1 while the other
bank accumulates.

The RMW read is issued exactly two cycles ahead of the dump, which is possible
because the address is known in advance and the same word is written only once
in 64 cycles. It is issued in the cycle in which the lane takes its end chip,
and the dump select reads the lane's accumulator in the next cycle, so the lane
adder and the 48-way select lie in separate cycles. The last RMW read of a
frame in slice *r* is therefore in the cycle in which the slice's last lane
takes chip 2,047, and port 1 of a finished bank is free for the drain from the
next cycle. The drain's
read control travels with the code stream, so bank *r* is read *r* cycles after
bank 0. The stream order absorbs this, because receiver *r*'s results of a gate
leave 4\ *r* cycles after receiver 0's.

Port 1 data appears after the falling edge of ``clk1``. It is captured in a
32-bit register placed at the port 1 pins and clocked from the same clock leaf
as ``clk1``, no later than ``clk1`` plus 0.1 ns. The SRAM wrapper sets an
explicit nanosecond timescale so that the macro model's delays are read as
intended. The SRAM views are typical only and are scaled to the signing
corners (section 7.3), so every figure that depends on them is an estimate.

A finished bank is needed again when frame *f* + 2 first writes it, under the
overrun rule of the Interface Specification, section 4.2. A drain held back by
``res_ready`` can then still be reading the bank on port 1 while frame *f* + 2
starts its update reads there, and a collision would hand one read the other's
word. The control unit therefore starts gate *g* only if its first read reaches
the stream source by chip 56 + *g* of frame *f* + 2, and issues the four reads
of a gate in consecutive cycles, so the last drain read comes with chip
59 + *g* at the latest (106 for the last gate at G = 48, 122 at G = 64). The
first segment of each period writes without a read, so frame *f* + 2's first
update read on port 1 comes with chip 127 at tap 0. Port 1 keeps a margin of
21 cycles at G = 48 and 5 cycles at G = 64, the same in every slice because
both reads travel with the code stream. If a gate misses its deadline, the rest
of frame *f* is cut as an overrun. The merge holds two gates in flight and
reads gate *g* in the cycle after the last result of gate *g* - 2 leaves the
port, so a drain held with the first result of gate G - 3 at the port and
released *R* cycles after frame *f* + 2's strobe reads gate G - 1 sixteen
cycles later. With the two cycles from the pins to the stream source, the last
release that still meets the deadline is *R* = G + 41 (89 at G = 48).

6 Size and Gate Count
=====================

6.1 Estimate and rule
---------------------

G is planned at 64 and set in the range 48 to 64 after the trial synthesis, to
the value whose cell count comes nearest 37,000. The estimate is about 740
cells per gate (four lanes, the dump select and the bank share) plus 5,000 for
control, SEQ registers, APB and drain. This gives 52,000 cells at G = 64 and
40,500 at G = 48. It reaches 37,000 only at G = 43, below the range, so unless
the measured count is well under the estimate the rule gives G = 48. Every
cycle budget is worst at G = 64, so the figures given here hold for any G in
the range.

6.2 Measured count and chosen G
-------------------------------

The flow's synthesis gave 94,363 cells at G = 64 (run A) and 76,891 at
G = 48, so G = 48, the smallest value of the range, is chosen. A gate costs
about 1,500 cells against the 740 of the estimate, and the planned 37,000
cells are missed at any G in the range. The floorplan of section 8 is computed
from the synthesized cell area by the same rules.

6.3 RTL freeze
--------------

The RTL is frozen at commit c0c0329. Its last change added the port 1
collision assertion to the bank, which synthesis removes, and the synthesized
database came out identical to that of placement run E. The synthesized
design and the outline that follows from it are listed below, so that the
outline can be fixed as a limit. A later RTL change needs a reason from a
report, a review finding or a failing test.

============================================ ====================================
Figure                                       Value at the freeze
============================================ ====================================
Synthesized cells                            76,891 (74,562 logic, 2,318 buffers)
Synthesized standard-cell area               598,199 um2
SRAM macro area, eight macros                1,525,700 um2
Standard-cell area after scan replacement    659,779 um2
Core                                         4,874.16 x 973.76 um (4.746 mm2)
Die                                          4,894.40 x 995.52 um (4.872 mm2)
Utilization at the floorplan                 46.0 percent (cells and macros)
============================================ ====================================

6.4 Breakdown
-------------

At G = 48 the synthesized block holds 76,883 standard cells and 598,199 um2
beside its eight macros (run record Size Breakdown of the Correlator Bank,
section 3). The lanes, tap lines, dump selects and lane clock gates grow with
G and take about 1,215 cells and 8,655 um2 per gate. The rest of the block
takes about 18,600 cells at any G in the range, so the block holds about
1,215 G + 18,600 cells. A lane holds 260 cells, of which 26 are its
accumulator flip-flops, and its two 13-bit adders are mapped as
parallel-prefix (Kogge-Stone) adders, since synthesis maps for delay to meet
the lane loop. The cells by unit are listed below.

=============================================== ====== ==========
Unit                                            Cells  Area (um2)
=============================================== ====== ==========
Lanes (192)                                     49,881 355,311
Dump selects                                    5,241  28,451
Tap lines and lane clock gates                  3,147  31,593
Input stage                                     961    8,553
Bank update, port select and capture registers  2,211  21,316
Drain word select, butterflies, FIFOs and merge 12,024 115,321
Control, SEQ registers, registers and APB       3,181  34,968
Stream pass registers, resets and top level     237    2,686
Total                                           76,883 598,199
=============================================== ====== ==========

The design departs from the estimate of section 6.1 in two places. The lanes
take 1,039 cells per gate where 740 were planned for the whole gate, because
each adder keeps its prefix tree. The drain path (butterflies, result FIFOs
and merge) takes 12,024 cells of the 5,000 planned for control, SEQ
registers, APB and drain together. The estimate did not itemize the drain,
and the butterflies alone take 7,755 cells. Control, SEQ registers, registers
and APB take 3,181 cells, within the plan. Function and G are kept as
specified. Placement adds the scan multiplexers (62,713 um2 of the scan
flip-flops), the spare groups (2,123 cells), the scan enable buffers and about
2,700 repair and port buffers, and removes the 2,318 synthesis buffers. The
placed cells by kind on run I are given in the same run record, section 4.

7 Budgets
=========

7.1 Cycle budget
----------------

The last result of a frame must be transferred within 1,100 cycles of the
frame's last sample at the pins. The budget is shown below for receiver 0,
which sends first, since receiver *r* adds nothing (section 5). Every register
between the pins and ``res_valid``, the merge at the north centre included, is
inside these counts.

=================================================== ========= ========
Part                                                Formula   G = 64
=================================================== ========= ========
Input stages before the lanes of slice 0            2         2
Stagger of the last lane                            G - 1     63
Last read-modify-write read before the drain        1         1
First drain read of bank 0 to first result, at most 8         8
Results after the first                             16G - 1   1,023
Total                                                         1,097
=================================================== ========= ========

The total, 2 + (G - 1) + 1 + 8 + (16G - 1), leaves 3 cycles at G = 64 and is
825 at G = 48, the figure that the workload run measures.

7.2 Throughput and overrun margin
---------------------------------

Back-to-back frames give 16G results per 2,048 cycles, so the result port runs
at a duty of one half at G = 64. With ``res_ready`` at half duty the merge takes
one gate per 32 cycles, so gate *g* of frame *f* is read by about
*T* + 2,112 + 32\ *g*, and the slice FIFOs only let the reads run earlier. Frame
*f* + 2 starts at *T* + 4,096, and the control unit must have issued the reads
of gate *g* by *T* + 4,157 + *g*. The margin is smallest at the last gate, about
90 cycles.

At G = 64 back-to-back frames load the port to exactly one half, so
``res_ready`` must keep up over every stretch of time and not only on average.
The condition is that it is high in at least 64 of every 128 consecutive
cycles. Any *r* < 128 consecutive cycles lie within such a window, so they hold
at least *r* - 64 high cycles, and any *n* consecutive cycles hold at least
*n* / 2 - 32. The port then falls at most 32 results behind a strict half duty,
which delays the reads of a gate by at most 64 cycles, within the margin of
about 90. A ``res_ready`` that is high in half of the cycles only on average
has no such bound, and its backlog can drift until a frame is cut.

7.3 Path budgets
----------------

Paths are timed at the slow corner (ss, 1.60 V, 100 C) with a 5 percent OCV
derate, and hold also at the fast corner (ff, 1.95 V, -40 C) with a 50 ps
uncertainty. The SRAM has a typical view only (tt, 1.80 V, 25 C), so its arcs
are scaled to the signing corners in place of the OCV derate. The factors come
from the extreme corner ratios of sky130hd paths measured by
``scripts/corner_ratio.tcl``, each with the 5 percent OCV, and are listed
below. One SDC is read at every corner, so each factor also applies at the
corners that it was not drawn from.

============================= ======= ================================================
SRAM setting                  Value   Derivation
============================= ======= ================================================
Delay, late                   x2.35   Largest ss/tt ratio, 2.233 (mux2_1), x 1.05
Setup time, late              x2.66   Flip-flop setup ratio, 2.530 (dfxtp_1), x 1.05
Delay, early                  x0.59   Least ff/tt ratio, 0.630 (fa_2), x 0.95
Hold uncertainty, clock pins  0.11 ns Replaces the negative hold times of the view
============================= ======= ================================================

In the view, the port 1 read (``clk1`` falling edge to ``dout1``) takes 0.34 to
0.48 ns over the pin's load range, and the late factor makes this 0.80 to
1.14 ns, against 6.06 ns from the falling edge to the capturing edge. On the
clock tree database of run F the worst port 1 read keeps 3.607 ns of slack at
ss with the scaling, against 4.179 ns before (run record Corner Scaling of the
SRAM, section 5). The view's access time is itself OpenRAM's estimate and no
ss or ff view of the macro exists, so every SRAM figure remains an estimate.

The view's setup and hold tables end at 0.04 ns of input slew, and it limits
the address and mask pins to that slew, which no cell meets. The flow's
run-time view holds every data and control input of the SRAM to 0.5 ns, the
view's default for its other pins, and the project's clock check fails any of
them above 0.5 ns at ss or ff. The SDC keeps its design-wide limit of 1.5 ns,
because an SDC slew limit can name only the design, ports and clocks, so the
sign-off command holds these pins to 1.5 ns. Setup and hold at these pins are
therefore extrapolated beyond the tables, to as much as 12 times their last
index. Releases 1.0 and 1.1 were laid out before the 0.5 ns limit, and B0
reached 1.309 ns on an SRAM address pin at ss.

The setup budgets are shown below.

=========================== ====================================== ===========================
Path                        Budget                                 Provision
=========================== ====================================== ===========================
Lane loop                   12.121 - 0.36 = 11.76 ns               Adder mapped for delay
ADC pins to input registers 12.121 - 4.3 - 0.36 = 7.46 ns          Registers within 50 um
``seq_*`` pins to registers 12.121 - 6.1 - 0.36 = 5.66 ns          Registers within 50 um
``res_ready`` to skid       12.121 - 5.5 - 0.36 = 6.26 ns          Drives only the skid buffer
Result registers to pins    12.121 - 5.5 - 0.36 = 6.26 ns          Registers at the north pins
APB, each way (``pclk``)    20.0 - 10.0 - 0.6 = 9.4 ns             Registers at the north pins
SRAM port 1 to capture      6.06 - 1.14 - 0.36 = 4.56 ns           Scaled SRAM view, estimate
Crossings                   12.121 ns maximum delay                Section 4.1
Scan shift (``shift``)      50 ns period, ports 40 percent each    Tester budget
=========================== ====================================== ===========================

The lane loop (a 13-bit add of a selected seven-bit operand, the restart and
the scan multiplexer) must close in one cycle.

8 Floorplan
===========

8.1 Outline
-----------

The block is a strip between the receive front end to the south and the DSP
subsystem to the north. The outline follows from a starting utilization of
46 percent, which counts standard cells and macros over the core area, and an
aspect ratio of 5:1. The derivation is shown below.

=========================== ===================== ====================================
Item                        Value                 Derivation
=========================== ===================== ====================================
SRAM macro                  479.78 x 397.5 um     Macro LEF
Eight macros                1.53 mm2              8 x 0.191 mm2
Standard cells              About 0.40 mm2        Estimate at G = 64
Core area                   4.19 mm2              (1.53 + 0.40) / 0.46
Core                        About 4,580 x 915 um  Aspect 5:1, sqrt(5 x 4.19 mm2)
SRAM row                    3,838 um              8 x 479.78 um
Gaps in the row             Nine of about 82 um   (4,580 - 3,838) / 9
North of the row            457 um                915 - 397.5 - 60
Slice width                 About 1,145 um        4,580 / 4
=========================== ===================== ====================================

The standard cells fill only about 15 percent of the 2.66 mm2 beside the
macros, since the strip's length is set by the SRAM row. The room serves the
sample buses, which load 64 lanes each, and the code line across the strip.

8.2 Macros and logic
--------------------

The eight macros stand in one row along the south side in receiver order,
receiver 0 at the west end. They are in orientation R0, with port 1 and its
data out on the north face and port 0 on the south face, or MY where a pair's
address pins share a channel. A channel of at least 60 um below the row holds
the ADC input registers and the port 0 connections. Every face of the macro has
pins, so the macros are kept apart by the gaps of about 82 um.

Of the 457 um north of the row, the logic band takes about 440 um after the
macros' keep-out. It holds four receiver slices of about 1,145 um, each above
its own SRAM pair, with the control unit, the registers and the APB completer
at the west end. The drain merge and the output registers are at the north
edge near its centre.

8.3 Pins
--------

Pins are placed by side as shown below. Pins on the north and south edges are
on met2 and pins on the west edge are on met3. Signals route on met1 to met4,
and met5 carries power only.

====== ======================================================================= =====
Side   Pins                                                                    Count
====== ======================================================================= =====
West   Clocks, resets, test mode, scan, ``seq_frame``, ``seq_frame_active``    24
South  ADC samples, 12 per receiver below the gap at the centre of its pair    48
North  Results and ``res_ready`` at the centre                                 50
North  APB at the west end                                                     81
East   None                                                                    0
====== ======================================================================= =====

The ADC pins follow the receive block's channel order, receiver 0 at the west.

8.4 Power grid
--------------

The grid has met1 rails, vertical met4 straps in the logic band with one strap
pair in every gap, and horizontal met5 straps across the whole core, over the
macros too. The met5 straps join the macros' met4 supply pins by via4. The east
edge has no pins of any kind and sky130 has no metal above met5, so the supply
pins of VDD and VSS are the met5 strap ends on the west edge and the grid is
fed from there alone.

The static drop is limited to 3 percent per rail with 5 mW per SRAM. At the
slow corner's 1.60 V this is 48 mV, tighter than the 54 mV at the 1.80 V of
the typical corner, and the grid is sized against 48 mV. The eight macros draw
40 mW (25 mA at 1.60 V), and with the logic's estimate the current is about
50 mA per net. A strap that carries a uniformly drawn current *I* over its
resistance *R* drops *IR*/8 when fed at both ends but *IR*/2 when fed at one
end, four times as much. With met5 at 0.0285 ohm per square, a length of
4,580 um and a total width *W* per net, the drop on met5 is

    *I* x 0.0285 x 4,580 / (2\ *W*)

At the stock width of about 53 um this gives 62 mV, which fails on met5 alone.
At *W* = 150 um it gives 22 mV, which leaves 26 mV for the met4 straps, the
rails and the vias. The width is laid out as fifteen straps of 10 um per net
on a pitch of 64.90 um (one VDD and one VSS strap in each pitch), covering
about a third of met5, and the current density at the west edge is about
0.3 mA per um, far below the layer's DC limit. Sign-off's
IR analysis feeds each net at its block pins, which are these strap ends.

8.5 Spare groups
----------------

Spare groups are added after global placement and legalized with the logic.
They are placed on an even grid in each free region of the floorplan: the
logic band, the south channel, the seven gaps between macros and the two row
ends, each less a halo of 10 um beside the macros and 5 um above and below
them. Every region is divided into equal cells of at most 160 um on a side,
with a group at the centre of each, so no point of a region is farther than
160 / sqrt(2) = 113 um from a group, inside the 120 um limit. One more group
is placed beside the ``seq_frame_active`` register, which ECO 1 uses, and one
beside each receiver's input stage, where ECO 2 detects over-range samples.
The cells of a group are set in two short rows around its site. The groups on
the placed database of run E are listed below, with each grid given as columns
by rows.

================================================ ============== ====== ======
Region                                           Size (um)      Grid   Groups
================================================ ============== ====== ======
Logic band                                       4,874 x 503    31 x 4 124
South channel                                    4,874 x 63     31 x 1 31
Gaps between macros, seven                       60 x 398 each  1 x 3  21
Row ends, two                                    228 x 398 each 2 x 3  12
Beside ``seq_frame_active`` and the input stages                       5
Total                                                                  193
================================================ ============== ====== ======

Each group holds one sdfrtp_1, one buf_4, and one each of nand2_1, nor2_1,
and2_1, or2_1, inv_1, mux2_1, a2bb2o_1 and o21ai_1, with one conb_1 that ties
their inputs low, 92.6 um2 in all. The mux2_1 and a2bb2o_1 give the ECOs
their inverted AND and OR terms (section 10.2), and the buf_4 drives their
longer hops. The
gates are marked dont_touch so that no repair sizes or removes them. The
flip-flop is left free, because a dont_touch flip-flop stops the clock tree
builder. It is clocked from a leaf of the ``clk`` tree and stitched into a
scan chain. The groups take 17,870 um2, which is 2 to 3 percent of any cell
area from 0.60 to 0.89 mm2. Outside that range the small gates of the mix are
changed, never the flip-flop or the buffer.

Each spare flip-flop takes its asynchronous reset from the reset stage of the
slice whose flip-flops lie nearest to it on average
(``gen_slice[N].u_slice.slice_rst_n``), so no release path crosses more than
about half a slice. Up to run H every spare took slice 0's stage, and in scan
shift the test bypass carried ``rst_n`` across the whole strip to them
(-4.585 ns of recovery on run H).

The spare check (``scripts/check_spares.tcl``) gave the results below on the
first clock tree database (run F). Fill, tap and decap cells are left out of
the cell area, and distances are Euclidean between cell centres.

=========================================== ======================================
Check                                       Result on run F
=========================================== ======================================
Spare share of cell area, limit 2 to 3 %    2.33 % (17,870 of 766,431 um2)
Cells farther than 120 um from a spare flop 0, worst 104.7 um (147.2 um Manhattan)
Reset from the core reset                   193 of 193, all on slice 0's copy
Clock from a leaf of the ``clk`` tree       193 of 193
Stitched into a scan chain                  193 of 193
=========================================== ======================================

9 Clock Tree
============

``clk`` enters at the west edge and drives a root buffer beside its pin. Two
repeaters carry the trunk east along the middle of the logic band to its
centre, where one buffer feeds the tree of the free registers and another a
short tree of the twelve lane clock gates. The tree builder grows both, and
the trees behind each gate, from there. Its first levels split the band into
halves and quarters, and a quarter is about as wide as one slice, but the
branches were not checked against the slices one by one, and no slice has a
branch buffer of its own as planned. The input
registers in the south channel are reached by branches that run down the
gaps between the SRAMs. The skew is at most 0.7 ns, counting the SRAM clock
pins, at the slow and the fast corner.

The gates' own tree, the gate and the tree behind it are together about as
deep as the free tree, so the registers behind the gates arrive at the free
registers' mean. A gate whose registers arrive early is padded with clock
buffers ahead of its clock pin, which none needed in run G. Each SRAM's port 1 capture register is placed over its
``dout1`` pins, and ``clk1`` joins the leaf that serves the register, as
section 5 requires. ``clk0`` is on the south face of the macro, so it has a
buffer of its own in the south channel, driven from the same net as that
leaf. After the tree is built, a clock buffer is put ahead of each leaf that
arrives more than 0.12 ns before the mean of all registers.

The registers on port paths (ADC, ``seq_frame``, ``seq_frame_active``, results
and ``res_ready``) are balanced as one group within 0.25 ns of their mean
arrival at the slow and fast corners. A port register more than 0.15 ns from
the group's mean is moved to a nearby leaf that arrives close to it. Sign-off's
port-register window for a design with macros is at least 0.36 ns (3 percent
of the period), so 0.25 ns leaves room for extraction. ``pclk`` has a small
tree of its own at the west end of the band. In scan shift both clocks run in
phase, and the lockup latch absorbs the skew between the two trees. The
figures of the built tree are in the run record of the clock tree (run G).

10 Respin Provisions
====================

10.1 Revisions
--------------

Revision A0 ships for first silicon. Revision A1 changes metal only, from mcon
upwards, by scripts applied to the routed database of A0. No cell is added,
moved or resized, new flip-flops come from the spares (already on clock leaves
and scan chains), and the layers through li1 stay unchanged. Each revision is
handed off as GDS, LEF, timing model and netlist. The work is done when both
revisions pass sign-off, A1 is proven equivalent to its patched RTL and a layer
XOR of the two shows no difference below mcon.

A0 carries the provisions for A1. The pin ``seq_frame_active`` is reserved on
the west edge and registered beside it, so its port budget, skew and hold are
signed off in A0. STATUS bit 2 reads a tie-low cell that is kept through
synthesis, and the ID revision bits come from tie cells, so that A1 changes
the revision by moving tie connections alone.

ECO 1 ANDs LANE_RUN with the frame-active register at the source of the code
stream, and the lane enables of every slice follow from it. The input is high
from 4 cycles before a frame until 70 cycles after it, so the slot with chip
2,047 still carries LANE_RUN, the tap G + 2 term keeps every slice clocked
through its tail, and results are unchanged. Between frames the lanes stop.
ECO 2 adds a sticky ADC over-range flag in STATUS bit 2, set by negative full
scale on any enabled receiver and cleared by writing 1.

10.2 Gate lists
---------------

The gate lists are drawn from the free spare cells of a placed or routed A0
database by ``scripts/eco_gate_lists.sh``. The script gives each function the
nearest free spare of a type that can serve it, with inputs joined or left on
the group's tie where needed, and adds buf_4 repeaters from spare groups
wherever a wire is longer than its driver can reach. Its delays are estimates
from a stage model at the slow corner (a drive-1 spare takes 1.1 to 1.4 ns
over 400 um, a buf_4 about 1.3 ns over 1,200 um, and wire resistance is left
out), checked against 11.76 ns. Neither list may exceed 30 cells. The figures
below come from the script's run on the placed database of run E.

ECO 1 takes two cells, an and2_1 beside the stream source register as the AND
gate and one buf_4 on the 1,112 um wire from the frame-active register at the
west edge. Its longer path is estimated at 4.7 ns.

Negative full scale (-32) negates to +32, the only seven-bit negation with
bit 5 set and bit 6 clear, so one gate per component detects it. The ECO 2
list is shown below. It stands exactly at the limit of 30 cells.

========================================================================= ======== =====
Function                                                                  Cell     Count
========================================================================= ======== =====
Detect, bit 5 and not bit 6, one per component                            mux2_1   8
Qualify by the receiver's RX_EN from the stream, inverted                 o21ai_1  4
Restore the polarity of receiver 3's term                                 inv_1    1
OR into the chain at slices 2 and 1                                       a2bb2o_1 2
Set term at slice 0, inverted                                             mux2_1   1
Pipeline flip-flop per hop (slices 3, 2 and 1)                            sdfrtp_1 3
Sticky flag                                                               sdfrtp_1 1
Set and hold of the flag                                                  a2bb2o_1 1
Join the two terms of the STATUS write strobe                             and2_1   1
Clear by the write strobe and data bit 2                                  nand2_1  1
Repeaters on the RX_EN wires of slices 3 and 2, the hops and the set term buf_4    7
Total                                                                              30
========================================================================= ======== =====

On run E receiver 3's detect is placed near x = 4,350 um and the STATUS
register near x = 270 um, about 4.1 mm apart. Drive-1 spares would need at
least eleven stages to cross this, 12.1 to 15.4 ns against 11.76 ns, and a
multicycle path is not valid, because an over-range sample can last one
cycle. The OR
chain is therefore pipelined with one flip-flop per slice hop of 1.1 to
1.4 mm, and each hop takes one buf_4 and the chain gate in an estimated
4.7 ns. The longest estimated path, from receiver 0's detect to the sticky
flag, takes 8.9 ns and leaves 2.9 ns. A sample of receiver *r* passes
2 + *r* input and delay stages and *r* chain flip-flops before the flag, so
the flag is set at the end of cycle *c* + 2 + 2\ *r* for a sample on the pins
in cycle *c* (section 12.4) and reads 1 from 3 cycles after the sample for
receiver 0 up to 9 cycles for receiver 3. The delay does not matter for a
sticky bit. The read term of bit 2 moves from the tie-low cell to the sticky
flip-flop. Both lists are recounted on the final database as part of the
sign-off run (section 11.1).

11 Verification and Sign-off
============================

11.1 Sign-off configuration
---------------------------

The reference model and the self-checking testbench are written from the
Interface Specification. Sign-off is the ``signoff`` command with
``signoff/rcb.toml``, which includes the locked ``signoff/rcb.limits.toml``
(corners, clocks, port budgets, IR limit, layers and bench goals), in the
modes ``func`` and ``shift``. The design is flat, so flat timing across levels
does not apply and no budget is shared between levels.

Every landing runs the bench, the flow through global placement and the early
sign-off on the placed database. ``make signoff`` rebuilds revision A0 from
the sources to GDS and runs the sign-off command. It then runs the project's
checks of section 11.3 on the final database, with the clock checks reading
the parasitics that sign-off extracted at ss and ff and the reset simulation
on the final netlist. Every step runs even if an earlier one failed, and a
summary lists the outcome of each. A miss stays in ``signoff/pending`` with its
figure until it is met.

In ``shift`` the tester drives ``clk`` and ``pclk`` from one 20 MHz source in
phase, so the two clocks are timed together with no exception between them,
and ``rst_n`` and ``presetn`` are held at 1 by case analysis. ``scan_en`` is
left free in that mode, so that its 40 percent budget is timed against the
scan enable pins.

Scan capture is timed by a project check rather than a sign-off mode, because
the sign-off command accepts exclusive clock groups only behind a clock
multiplexer. The check reads the final database with the capture mode
(``constraints/rcb_capture.sdc``) in four sessions, one for each clock at ss
for setup and at ff for hold. In every session ``test_mode``, ``rst_n`` and
``presetn`` are held at 1 and ``scan_en`` at 0. The pulsed clock has the
tester's 50 ns period, with 40 percent of it as every port budget, and the
port of the other clock is held at 0, so no path between ``clk`` and ``pclk``
is timed. The scan data pins are not read in capture and are left to the
shift mode. The check passes when setup and hold slack are at least 0 in all
four sessions, every register is either clocked or held, and no path starts
or ends on the held clock.

Revision A1 is described in section 12. Its layout step and sign-off
configuration are listed there with their state.

11.2 Testbench runs
-------------------

The testbench runs are listed below. The workload run gives the activity for
power and prints ``FIGURE results_per_gate_frame`` (at least 16) and
``FIGURE result_latency_cycles`` (the largest over all frames, at most 1,100).
The two reset runs drive a strobe and an APB transfer in the first cycle that
the Interface Specification, section 6, allows after release.

============= =====================================================================================================
Run           Stimulus and checks
============= =====================================================================================================
workload      Back-to-back frames with ``res_ready`` high, throughput and latency measured
backpressure  ``res_ready`` at half duty over back-to-back frames, no overrun
overrun       A stall with a frame's last results queued cuts the next frame; a cut frame keeps only its presented result
strobe        Strobe during a frame, in the tail and with ENABLE low, ENABLE cleared in a frame
rx_enable     RX_EN changed between back-to-back frames and ENABLE cleared in the tail
extremes      Full-scale samples and constant sequences at every field's limit
core_reset    ``rst_n`` on frames waiting behind a stall, in mid-frame, mid-drain, at the edge of a SEQ write and of a read
apb_reset     ``presetn`` in mid-transfer and in mid-traffic
registers     Every register and field, unmapped addresses, RW1C against a set, FRAME_ACTIVE
late_drain    Eight frames' drains held by ``res_ready`` and released at a sweep of offsets around frame f + 2's
              strobe, with RX_EN changed between frame f and f + 2 (1111 to 1110 and 1110 to 1111). Then a
              drain held at the first result of gate G - 3 and released at the last permitted cycle (G + 41
              after the strobe) delivers all 16G results with OVERRUN clear, and the next frame's, released
              one cycle later, delivers gates 0 to G - 3 and the presented result, with OVERRUN set and
              cleared by writing 1. No port 1 collision
============= =====================================================================================================

11.3 Project scripts
--------------------

The project's own scripts cover the targets that the command does not measure,
with the limits of sections 4.3, 5, 8.5 and 9, and are listed below with their
make targets. The reset-sim target runs the reset simulation on the RTL, and
the ``signoff`` target runs it on the final netlist after the other checks.
The corner-ratio script (``scripts/corner_ratio.tcl``) is run with ``sta``
alone and is not part of the sign-off run.

===================== ================ ==========================================================================
Script                Make target      Check
===================== ================ ==========================================================================
Scan shift simulation ``scan-sim``     Every chain shifts in ``shift``, and the lengths agree within 5%
Reset simulation      ``reset-sim``    A short four-state (Icarus) run, no control output unknown
Floorplan check (CI)  ``ci-flow``      Utilization, keep-outs, pin sides, macro orientation, chains, layers
Clock checks          ``check-clocks`` Skew with the SRAM pins, port-register spread, capture registers
Spare check           ``check-spares`` Grid, distance to a spare flip-flop, area share, reset, leaf, chain
ECO gate-list recount ``eco-lists``    Both ECO lists from the A0 database, each at most 30 cells
SRAM corner scaling   None, by hand    Corner ratios of sky130hd paths, from which the SRAM factors of 7.3 follow
Lockup latch paths    ``lockup-paths`` Shift hold into and out of the lockup latch at ff, at least 0
Capture timing        ``capture-sta``  Setup at ss and hold at ff with ``clk`` or ``pclk`` pulsed alone at 50 ns
Size breakdown        None, by hand    Synthesized cells by unit and placed cells by kind (section 6.4)
Hand-off views        ``views``        Every view written and read back once
===================== ================ ==========================================================================

12 Revision A1
==============

12.1 Changes
------------

Revision A1 carries the two changes of section 10.1 and reads 0xA1 in the ID
revision field. Its RTL is the A0 RTL with three patches, one for each change
and one for the revision, and its testbench is a fourth patch. The patches are
applied to a copy by ``eco/apply.sh``, and the frozen A0 sources are never
patched. The changes are listed below with their estimated spare cells, which
follow the gate lists of section 10.2 on the placed database of run E.

====== ============================================================== =====
Change RTL                                                            Cells
====== ============================================================== =====
ECO 1  LANE_RUN at the stream source is CTRL.ENABLE AND the           2
       frame-active pin register (and2_1, one buf_4)
ECO 2  Detect and RX_EN term in each slice, OR chain with one         30
       register per slice hop, sticky flag and its clear in STATUS
ID     Revision bit 0 moves to the HI pin of its own tie cell         0
====== ============================================================== =====

The ECO 2 count is 23 gates and flip-flops and 7 buf_4 repeaters. The and2_1
that joins the two terms of the STATUS write strobe is not needed where
synthesis gives the strobe as one net, which leaves 29.

12.2 Lane clocks between frames
-------------------------------

ECO 1 ANDs CTRL.ENABLE with the frame-active pin register where LANE_RUN is
formed, so the slot of chip *k* carries LANE_RUN only if ``seq_frame_active``
was high in cycle *T* + *k*, the pin cycle of that chip. A slice's lane clock
gates open on LANE_RUN at tap 0 or at tap G + 2 (section 4.3), and every
segment's read-modify-write sweep starts only if the slot of its chip 62
carries LANE_RUN. Between frames no slot carries it, and the lanes of slice
*r* take no clock edge after cycle *p* + G + 4 + *r*, where *p* is the last
cycle with the input high.

The last chip of a frame needs no LANE_RUN of its own. The tap G + 2 term
still clocks every lane for it, and the last sweep starts with chip 2,046.
The frame is therefore exact with the input high from *T* to *T* + 2,046, and
the requirement of the Interface Specification, section 4.3 (*T* - 4 to
*T* + 2,117), keeps 4 and 71 cycles of margin.

12.3 Frame-active outside its window
------------------------------------

A slot without LANE_RUN leaves the lanes of its slice without a clock in the
cycle in which it is at tap 0, unless the slot at tap G + 2 has LANE_RUN. A
segment whose chip 62 comes in a slot without LANE_RUN is neither read nor
written in the bank, so its period word lacks that segment, or keeps the word
of two frames before where the segment is the first of its period. The drain,
the counters and STATUS do not look at LANE_RUN. The outcome of an input that
rises late or falls early is shown below.

============================== ===========================================================
Input                          Outcome
============================== ===========================================================
Rises in cycle *T* + *d*       Lane *g* misses chips 0 to *d* - 1 - *g*, its restart among
                               them, so gates 0 to *d* - 1 add their first segment to the
                               sum that they held from the previous frame. With *d* above
                               62 the first segment is not written either
Low from cycle *T* + *e*,      Lane *g* keeps its clock up to chip *e* + G + 1 - *g* on the
*e* below 2,047                tap G + 2 term, but no segment whose chip 62 is at or after
                               chip *e* is read or written
Either                         The frame runs and is drained with all 16G results and their
                               tags, FRAMES counts it and no status bit is set. The next
                               frame with the input driven as required is exact
============================== ===========================================================

12.4 Over-range flag
--------------------

Negative full scale (-32) negates to +32, the only seven-bit negation with bit
5 set and bit 6 clear. Each slice takes both bits from the stage of its
negation register that feeds its lanes, for I and Q, and ANDs the result with
the receiver's RX_EN bit of the slot at tap 0, the bit that its lanes use. The
sample and the slot of a frame reach that stage together, so a sample counts
under the RX_EN of the last frame accepted at or before its pin cycle. The
terms are ORed from slice 3 westwards through one register per slice hop, each
reset by its own slice's reset stage, and the OR at slice 0 sets the flag in
STATUS, which the core reset clears. The set reaches the flag at the end of
cycle *c* + 2 + 2\ *r* for a sample of receiver *r* in cycle *c*, as the
Interface Specification, section 5.3, states.

The flag keeps the convention of the other STATUS bits. Its next state is the
flag AND NOT the clear, OR the set, so a write of 1 to bit 2 that the core
loads in the cycle of a set leaves the flag set. The clear is the STATUS write
strobe AND write data bit 2.

12.5 Testbench of A1
--------------------

The runs of section 11.2 keep their stimulus and expected results on A1, and
their results equal those of A0. What A1 needs of them is changed as follows.
``seq_frame_active`` follows a model of the sequencer, high from 4 cycles
before each strobe that the testbench schedules in advance, or from the strobe
where it issues one at once, until 70 cycles after the frame. In those runs
every STATUS read checks FRAME_ACTIVE against the pin, unless the pin moved
during the read, and leaves out bit 2, which every full-scale sample sets. The
``registers`` run no longer drives the pin low in mid-frame, and ID is
expected as 0x524342A1.

The two runs added for A1 are listed below.

============= =====================================================================================================
Run           Stimulus and checks
============= =====================================================================================================
frame_active  Five frames 400 cycles apart with every receiver enabled: the sequencer's window, the shortest
              window (*T* to *T* + 2,046), a rise one cycle late, a fall one cycle early, and the sequencer's
              window again. Frames 0, 1 and 4 are exact. Frames 2 and 3 drain in full with their tags and must
              differ in at least one result. FRAMES reads 5 and STATUS reads 0 at the end
over_range    -32 on each receiver and component, each cleared by writing 1 to bit 2 alone, after writes of 1
              to the other bits and of 0 left it set. -31, 31, -1, 1, -16, 16 and 0 never set it, nor does
              -32 on a receiver disabled in the frame's RX_EN or before the first frame after a core reset.
              A write of 1 loaded in the cycle of a set from each receiver, and in the cycle after it. A
              write of 1 while full scale goes on, a core reset, and a frame of pattern samples that sets
              the flag and keeps exact results
============= =====================================================================================================

The load cycle of a write cannot be seen at the ports, so the ``over_range``
run derives it. It starts every timed write at one phase of ``pclk`` against
``clk``, 2.5 to 3.0 ns after a ``clk`` edge, where every ``pclk`` edge of the
handshake keeps clear of the ``clk`` edges and the core loads the write a fixed
number of cycles after its setup phase. It finds that number from the first
strobe that a timed CTRL write lets in, confirms it on a second try, and then
places each receiver's sample so that its set falls in the cycle before the
load and in the load cycle. The flag must read 0 and 1 after them.

Two checks need signals inside the block, which a testbench run may not
reach. ``eco/probe.sh`` builds the testbench under a probe top and repeats the
two new runs. It fails if a lane clock gate of slice *r* passes an edge at the
end of a cycle *c* for which the input was low in cycles *c* - 2 - *r* and
*c* - 52 - *r*, or if the flag is clear after a cycle in which a write of 1
met a set. It also requires every gate to have clocked, 1,000 quiet cycles and
four such cycles.

The bench settings of the A1 sign-off configuration are in
``eco/a1_bench.toml``, which names the design description that
``eco/apply.sh`` writes in the copy, and ``eco/rcb_a1_bench.toml`` runs the
function checks with them. The figures of those checks on A1 are shown below
beside those of A0 with its own testbench.

=================================== =============== ===============
Check                               A0              A1
=================================== =============== ===============
Testbench runs passed               10 of 10        12 of 12
Line and branch coverage            98.4%, 97.5%    98.4%, 97.5%
Mutants caught, all modules         26 of 30        26 of 30
Mutants caught, control logic       19 of 20        19 of 20
Probe runs passed                                   2 of 2
=================================== =============== ===============

The survivors are the same five in both revisions. One mutant of the draw
falls in the ECO logic (the I detect of slice 0 inverted), and the
``over_range`` run catches it.

13 Revision B0
==============

13.1 Changes
------------

Revision B0 is an all-layer revision for the same slot of the chip. It
carries A1's function, register map and testbench, keeps A0's outline, pins,
pin order, supply pins, SRAM row, slices, clocks, modes and constraints, and
recovers area and power. It reads 0xB0 in the ID revision field. Its sources
are A1's as ``eco/apply.sh`` writes them, with three more patches applied by
``b0/apply.sh``: the revision field, the clock gates of section 13.2, and the
testbench's expected ID. The testbench is otherwise A1's, unchanged.

====== ================================================================
Change RTL
====== ================================================================
ID     The ID revision field's tie cells read 0xB0
Gates  Enable registers of the butterflies, the result FIFOs and the
       base sequence load through clock gates (section 13.2)
====== ================================================================

The lanes keep A1's RTL. Their adders are mapped differently in synthesis
(section 13.3), which changes no function.

13.2 Clock gates of the enable registers
----------------------------------------

A register that loads on an enable is an enable scan flip-flop (``sedfxtp``)
in the flat netlist, about 10 um2 larger than a plain scan flip-flop. B0
clocks each group of registers that shares one enable through the project's
clock gate wrapper of section 4.3 instead, so that each bit is a plain scan
flip-flop and the group has one gate. Every such gate, like the lane gates,
is a ``sdlclkp`` with its SCE pin on ``test_mode``, so that it is open in
test mode and the scan chains shift through its registers.

========================================= ========== =================================
Group                                     Gates      Enable
========================================= ========== =================================
Butterfly hold registers, each slice      1          Word valid at an even period
Butterfly low pair sums and differences   1          Word valid at period 1
Butterfly high pair sums and differences  1          Word valid at period 3
Result FIFO entries 0 to 3, each slice    1          Push with write pointer bit 0 low
Result FIFO entries 4 to 7, each slice    1          Push with write pointer bit 0 high
Base sequence words SEQ0 to SEQ15         16         Register write to that word
========================================= ========== =================================

The block gains 36 gates (five in each slice and 16 in the register file),
and the registers behind them hold their values in every cycle that the
enable is low, exactly as the enable flip-flops did. The enables are the
same signals as before, so every result, read and timing budget of the
function is unchanged. The bench of A1 with B0's ID passes on B0 with the
same mutant verdicts as A1.

13.3 Lane adders
----------------

The lanes' 13-bit adders hold most of the block's cells. B0 maps them through
ABC in the generic pass of synthesis, which gives each adder a short chain of
full-adder cells, and keeps the Brent-Kung carries without ABC everywhere
else, since ABC's chains left the butterflies and result FIFOs over 3 ns short
of the cycle at ss. The lane loop is timed at ss like every other path.

14 Revision C0
==============

14.1 Changes
------------

Revision C0 is an all-layer revision for the same slot of the chip. It is
revision B0 with G = 64 in place of 48 (``GATES`` in ``rtl/rcb_pkg.sv``), and
it reads 0xC0 in the ID revision field, which tells software the gate count.
Its pins, outline, supplies, clocks, modes, register map and constraints are
B0's, and so are its netlist methods (Brent-Kung carries, the lanes alone
through ABC, and the clock gates of section 13.2). Its sources are B0's as
``b0/apply.sh`` writes them, with five more patches applied by
``c0/apply.sh``: the gate count, the revision field, the lane stage copies,
the repairs and the testbench's additions. The testbench reads a case set at
64 gates, and the set at 48 gates is kept as released. The RTL changes are
listed below.

========== ================================================================
Change     RTL
========== ================================================================
Gates      ``GATES`` is 64, which adds gates 48 to 63 to every slice
ID         The ID revision field's tie cells read 0xC0
Stage      The slice's last input stage is one copy per lane clock group
Deadline   A frame that ends early after its chip 63 keeps the drain deadline
Completer  The transfer control sees the core reset and the acknowledge
           through synchronizers of its own on ``pclk``
CTRL load  CTRL and the STATUS clears load only while the access flag is set
========== ================================================================

In B0 one register of the slice's last input stage drives the operands of
every lane, and its buffer tree took about 1.1 ns of the lane loop. A slice
of 64 lanes spans a third more of the strip, so C0 loads that stage as four
copies, one for each group of 16 lanes behind a lane clock gate. Each copy
takes the same input, so the copies add no cycle to any budget below. Flat
synthesis merges registers with equal inputs, so the copies carry a keep
attribute, and the flip-flop count of the size record shows that they
survive.

The other three changes repair hazards that A0, A1 and B0 keep (Integration
Guide, section 8.5). A frame that ends early, by a strobe or an ENABLE clear,
after its chip 63 still writes the first period word of every gate from the
chips in the slices' tap lines. The control unit then keeps a count that goes
on from that frame's next chip index and holds at the deadline of the last
gate until the next drain starts, and the drain's deadline follows whichever
of that count and the frame at the stream source comes first. The completer's
transfer control sees the core reset through a two-flop synchronizer of its
own, whose first stage ``rst_n`` clears and whose last stage has no reset, and
the acknowledge through a two-flop synchronizer without a reset. No register
of the transfer control but the stages that sample the reset synchronizer's
first stage and the acknowledge takes a D input that changes when ``rst_n``
falls, and the last stage still sees a reset pulse that no ``pclk`` edge met,
because the first stage holds until the next edge. The
first stage carries a keep attribute, since flat synthesis would merge it with
the copy's first stage. The copy and this synchronizer can leave reset a cycle
apart when ``rst_n`` rises close to a ``pclk`` edge, so the request is loaded
from the transfer control's record of it, and a launch that the copy held off
raises the request a cycle later. CTRL and the STATUS clears load only while
the access flag, which the core reset clears, is set, so a load strobe that a
reset left set with ``clk`` stopped cannot load CTRL afterwards. The SEQ words
keep the load strobe without a reset, so that a reset at the edge of an access
cannot change their load enable inside its window (Design Review, finding R6).

The parts that section 6.4 counts per gate grow with G, and the rest of the
block keeps its size. A slice holds 64 lanes behind four lane clock gates
(16 in the block against 12), a code delay line of 67 taps and a 64-way dump
select. The stream carries gates 48 to 63 as well, so a frame gives 1,024
results in place of 768, and the Doppler processing of the DSP subsystem
takes 1,024 results per 2,048-cycle frame. Back-to-back frames therefore
hold the result port at a duty of one half.

14.2 Cycle budgets
------------------

Section 6.1 expects every cycle budget to be tightest at G = 64. The budgets
of sections 2.2, 5 and 7.1 are counted from their formulas below at both gate
counts. Frame *f* is the frame being drained, and the chips of the port 1
rows are those of frame *f* + 2 at the stream source.

================================================ ===================== ====== ======
Budget and term                                  Formula               G = 48 G = 64
================================================ ===================== ====== ======
Latency, section 7.1
Input stages before the lanes of slice 0         2                     2      2
Stagger of the last lane                         G - 1                 47     63
Last read-modify-write read before the drain     1                     1      1
First drain read of bank 0 to first result       8                     8      8
Results after the first                          16G - 1               767    1,023
Last sample to last result, limit 1,100          17G + 9               825    1,097
Cycles left of 1,100                             1,091 - 17G           275    3
Port 1 schedule and deadline, section 5
Latest first read of gate G - 1, chip            56 + (G - 1)          103    119
Latest last drain read, chip                     59 + (G - 1)          106    122
First update read of frame *f* + 2, chip         127                   127    127
Margin on port 1                                 69 - G                21     5
Held drain, section 5
Pins to the stream source                        2                     2      2
Deadline of gate G - 1 at the stream source      56 + (G - 1)          103    119
Results of gate G - 3 before gate G - 1 is read  16                    16     16
Last release after frame *f* + 2's strobe        G + 41                89     105
Bank address map, section 2.2
Words used, address {*p*, *g*}                   4G                    192    256
Words free of 256                                256 - 4G              64     0
Port 0 write rate, section 5
Writes per 64 cycles, one per lane               G                     48     64
Cycles without a write per 64                    64 - G                16     0
================================================ ===================== ====== ======

C0 keeps 3 cycles of the latency limit and 5 cycles of port 1 margin. Its
banks have no free word, and the dumps of each segment now adjoin those of the
next, so port 0 writes in every cycle from a frame's first dump to its last.
Any pipeline stage added later for timing must first be counted in these
budgets. A stage between the pins and ``res_valid`` takes a cycle of latency,
and a stage that delays the drain reads against the update reads takes a
cycle of port 1 margin.

With ``res_ready`` high in at least 64 of every 128 consecutive cycles, the
margin of section 7.2 avoids overrun at G = 64. The stream then carries a
result in every other cycle on average, and no lower duty keeps up with
back-to-back frames. The runs of section 11.2 follow G. The
``late_drain`` run releases its held drain 105 cycles after the strobe of
frame *f* + 2, and the workload run's latency, counted above at 1,097 cycles,
must stay within 1,100.

14.3 Planned size
-----------------

The sizes of C0 are listed below as the plan's estimates. They are not
measured figures.

====================================== =================
Figure                                 Planned estimate
====================================== =================
Synthesized cells                      About 65,000
Flip-flops                             About 11,800
Placed cells                           About 74,000
Placed standard-cell area              About 810,000 um2
Utilization at the floorplan, A0 core  About 46 percent
====================================== =================

At about 46 percent, C0 starts at the utilization from which A0's outline was
derived (section 8.1). The spare groups' 17,870 um2 are about 2.2 percent of
810,000 um2, within the range of section 8.5, so C0 keeps A0's spare mix.

14.4 Sign-off configuration
---------------------------

C0 is signed off with ``signoff/rcb_c0.toml`` on the sources that
``c0/apply.sh`` writes. Its configuration holds every limit of A0 and adds the
two goals listed below.

============================================== ===============
Goal                                           Limit
============================================== ===============
Results per frame, measured by the testbench   At least 1,024
Power at tt on the workload run, 5 mW per SRAM At most 189 mW
============================================== ===============

The power limit is A0's 188.9 mW on the same run, rounded up (Integration
Guide, section 8.3).

14.5 Testbench of C0
--------------------

C0's testbench is B0's with the changes below. It reads its cases from the
folder that ``+cases`` names (``tests/cases_c0`` for C0, written by the case
writer at 64 gates), and the released set at 48 gates stays as it was. The
runs of section 11.2 and 12.5 keep their purpose, with the times that follow
a drain's length or the deadline of section 14.2 moved with G.

============= =====================================================================================================
Run           Added stimulus and checks
============= =====================================================================================================
workload      Prints ``FIGURE results_per_frame``, the fewest results of a whole frame counted at the port, from a
              result of gate 0, receiver 0 and transmitter 0 to the next ``res_last``, and fails below 16G
core_reset    A frame that waits for its drain behind a stalled one is ended by a core reset in test mode with
              ``clk`` stopped, and no result follows for 1,100 cycles. Eight CTRL writes are cut by such a reset at
              successive ``clk`` edges, and each completes with PSLVERR. Writes of 0x000000A1 over CTRL =
              0x00000050 are then cut in test mode with ``clk`` stopped 1 to 7 of its edges after the request
              could first rise and ``rst_n`` low for four ``pclk`` cycles. CTRL must read 0 after each, a write
              still open at a stop within 3 edges must complete with PSLVERR, and at least one stop 3 to 5 edges
              after the request must find the write open at the reset
late_drain    Frames *f*, *f* + 1 and *f* + 2 back to back, with the drain of frame *f* held from its first result
              of gate 32, and frame *f* + 2 abandoned by an ENABLE clear that loads at chip 62, 63, 66, 70 or 74,
              or by a strobe at chip 74. From chip 63 on, a result of frame *f* from gate 34 on fails the run,
              OVERRUN must set, and the frames that follow must be exact. At chip 62, frame *f* must finish exact
              with STATUS at 0
frame_active  Two more frames with ``seq_frame_active`` rising 41 and 49 cycles late, checked result by result. A
              lane of a gate below the delay misses its restart and adds its first segment to the sum it held
              from the frame before. FRAMES reads 7 at the end
============= =====================================================================================================
