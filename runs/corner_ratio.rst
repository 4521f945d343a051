.. ============================================================================
.. corner_ratio.rst              Corner scaling of the SRAM timing view
.. ============================================================================

===========================
Corner Scaling of the SRAM
===========================

1 Case
======

The eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros have a Liberty view for
typical silicon only (tt, 1.80 V, 25 C). Setup is signed off at ss (1.60 V,
100 C) and hold at ff (1.95 V, -40 C), and both corners read that one view.
The SDC scaled the macro's arcs by 1.10 late and 0.90 early, which is the
least that sign-off accepts on an instance with a typical view only. The
sky130hd cells slow down by about a factor of two at ss, so that derate left
the macro far faster than the logic around it at the slow corner.

2 Corner Ratios
===============

``scripts/corner_ratio.tcl`` writes a scratch netlist of sky130hd paths and
times it at the three corners, each with its own Liberty only. Every path is
launched and captured by ``dfxtp_1`` on one ``clkbuf_16`` leaf. A chain has six
stages of one cell, and each net carries the next stage, three more loads of
the same input pin and 5 fF of wire. Side inputs are tied so that the path
input passes to the output (``fa`` is timed from CIN to COUT). A path delay
is the later of its two transitions for the ss ratio and the earlier for the
ff ratio. The script was run with OpenSTA 3.1.0 as given below.

.. code-block:: text

   sta -no_init -exit scripts/corner_ratio.tcl

The measured delays and ratios are listed in the following table (ns).

===================== ======== ======== ======= ======== ======== =======
Path                  tt max   ss max   ss/tt   tt min   ff min   ff/tt
===================== ======== ======== ======= ======== ======== =======
dfxtp_1 clock to Q    0.3780   0.7469   1.976   0.3460   0.2230   0.645
dfxtp_2 clock to Q    0.3578   0.7217   2.017   0.3460   0.2211   0.639
inv_1 x 6             0.7045   1.2120   1.720   0.6982   0.4725   0.677
inv_2 x 6             0.6196   1.1382   1.837   0.6081   0.4102   0.675
buf_1 x 6             1.1700   2.1787   1.862   0.8916   0.5919   0.664
buf_2 x 6             0.8309   1.6401   1.974   0.8265   0.5368   0.649
nand2_1 x 6           0.8738   1.7488   2.001   0.8552   0.5545   0.648
nand2_2 x 6           0.8191   1.5807   1.930   0.7910   0.5227   0.661
nor2_1 x 6            1.2542   2.3323   1.860   1.2117   0.7791   0.643
nor2_2 x 6            1.2037   2.1867   1.817   1.1715   0.7506   0.641
xor2_1 x 6            2.7132   5.1554   1.900   1.5078   0.9836   0.652
xor2_2 x 6            2.8388   5.3535   1.886   1.6500   1.0939   0.663
mux2_1 x 6            2.0745   4.6323   2.233   1.1746   0.7629   0.650
mux2_2 x 6            1.8316   3.7749   2.061   1.1735   0.7553   0.644
a21oi_1 x 6           1.5424   2.9697   1.925   1.5045   0.9591   0.637
a21oi_2 x 6           1.4203   2.6873   1.892   1.3878   0.8848   0.638
fa_1 x 6              3.1230   6.7181   2.151   2.1307   1.3831   0.649
fa_2 x 6              2.5890   5.2825   2.040   1.8602   1.1726   0.630
dfxtp_1 setup         0.1067   0.2699   2.530   0.1067   0.0708   0.664
dfxtp_1 hold          -0.0400  -0.0875  2.188   -0.0400  -0.0205  0.513
===================== ======== ======== ======= ======== ======== =======

The ss/tt delay ratio lies between 1.720 and 2.233 and the ff/tt ratio
between 0.630 and 0.677. The slow scale takes the largest ratio (``mux2_1``)
and the fast scale the least (``fa_2``). The setup time of the flip-flop grows
by 2.530, more than any delay, so the SRAM setup times take that figure. Three
sessions with one Liberty each gave the same delays for the ``mux2_1`` and
``fa_1`` chains as the three-corner session.

3 Derates in OpenSTA
====================

How OpenSTA 3.1.0 applies each kind of derate was checked on a scratch
netlist with two macros, each with ``addr1[0]`` driven by a flip-flop and
``dout1[0]`` captured by one, at tt. The figures seen are listed in the
following table (ns), with the ``clk1`` to ``dout1`` delay on late and early
paths. Each row adds to the row above unless it says otherwise.

========================================================= ============ =========== =================
Setting                                                   addr1 setup  addr1 hold  dout1 late, early
========================================================= ============ =========== =================
None                                                      0.103        -0.056      0.3388, 0.3387
Design-wide ``-early 0.95``, ``-late 1.05``, no type      0.103        -0.056      0.3557, 0.3218
Lib cell ``-cell_delay`` 0.90 and 1.10                    0.103        -0.056      0.3726, 0.3049
Lib cell ``-late -cell_check 2.0``                        0.206        -0.056      0.3726, 0.3049
Lib cell ``-early -cell_check 0.5``                       0.206        -0.028      0.3726, 0.3049
Lib cell ``-early -cell_check 1.5`` instead               0.206        -0.084      0.3726, 0.3049
New session, design-wide ``-cell_check`` 1.3 and 0.7      0.1339       -0.0392     0.3388, 0.3387
========================================================= ============ =========== =================

A derate without a type leaves setup and hold times alone. A lib cell derate
replaces the design-wide one of the same type rather than multiplying it, and
a type that the lib cell does not set falls back to the design-wide value.
The late check derate scales setup times and the early one scales hold times.
Every SRAM hold time is negative, so an early check derate below 1 moves it
towards zero and tightens the check. An instance derate (``-late 1.6`` on one
macro) replaced the lib cell derate on that macro only (0.5420 ns).

The lib cell derate reached both macros of the scratch netlist, and all eight
macros of the synthesized netlist of ``rcb`` (setup 0.1442 ns and hold
-0.0336 ns on every macro under check derates of 1.40 and 0.60).

A clock uncertainty set on a pin replaces the clock's own at that pin for
both checks. With the clock at 0.36 ns setup and 0.05 ns hold, a pin set to
``-hold 0.11`` alone cut the hold slack at ``addr1[0]`` by 0.06 ns and raised
its setup slack from 11.2931 to 11.6531 ns, so the setup uncertainty must be
set on the pin as well.

4 Chosen Derates
================

One SDC is read at every corner, so each value below also applies at the
corners it was not drawn for. The values are listed in the following table.

=============================== ======= ================================================
Setting on the SRAM             Value   Rule
=============================== ======= ================================================
``-late -cell_delay``           2.35    2.233 x 1.05, rounded up
``-late -cell_check``           2.66    2.530 (``dfxtp_1`` setup) x 1.05, rounded up
``-early -cell_delay``          0.59    0.630 x 0.95, rounded down
Hold uncertainty, clock pins    0.11    0.05 ns plus the 0.056 ns hold credit
Setup uncertainty, clock pins   0.36    The clock's own, kept at the pin
=============================== ======= ================================================

The SRAM hold times are not derated. A scaled derate (``-early -cell_check 0.48``,
from the flip-flop's 0.513 with OCV) would be correct in OpenSTA, but the
sign-off derate rule counts an early check derate below 1 as a derate that
helps. The clock pins of the macro carry the extra hold uncertainty instead,
so every SRAM input is held as if its hold time were zero. The lines for
``constraints/rcb.sdc`` are the following.

.. code-block:: tcl

   set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] -filter "lib_pin_name =~ clk*"]
   set_clock_uncertainty -setup 0.36 $sram_clock_pins
   set_clock_uncertainty -hold  0.11 $sram_clock_pins

   set sram_cell [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
   set_timing_derate -late  2.35 -cell_delay $sram_cell
   set_timing_derate -late  2.66 -cell_check $sram_cell
   set_timing_derate -early 0.59 -cell_delay $sram_cell

5 Effect on the Clock Tree Database
===================================

The database of run F was timed with the present SRAM lines and with the
lines above, in one ``openroad`` session per corner and Liberty, with
placement parasitics and both copies of the SDC kept outside the repository.
The worst slacks are listed in the following table (ns).

============================== ========= ========= ========= ========= ========= =========
Figure                         ss before ss after  tt before tt after  ff before ff after
============================== ========= ========= ========= ========= ========= =========
Setup into SRAM inputs         5.981     5.810     8.533     8.362     9.587     9.416
Setup from SRAM outputs        4.179     3.607     4.690     4.094     4.793     4.197
Hold into SRAM inputs          0.147     0.087     0.075     0.015     0.050     -0.010
Hold from SRAM outputs         4.497     4.390     5.262     5.154     5.657     5.549
SRAM inputs below zero hold    0         0         0         0         0         15
Design setup WNS               -0.818    -0.818    1.842     1.842     2.587     2.587
Design hold WNS                0.122     0.087     0.030     0.015     -0.011    -0.011
============================== ========= ========= ========= ========= ========= =========

The late derates cost nothing at ff and tt, where the worst read path keeps
more than 4 ns, and the early delay derate costs nothing at ss. The hold
uncertainty leaves 15 SRAM inputs up to 10 ps short at ff, which hold repair
must fix. The scaled hold derate of section 4 left them at 0.021 ns. The
worst read path at ss with the new lines is shown below.

.. code-block:: text

        Cap     Slew    Delay     Time   Description
                        6.060    6.060   clock clk (fall edge)
                        6.307   12.367   clock network delay (propagated)
      0.026    0.015    1.121   13.488 v gen_slice[2].u_slice.u_bank.u_sram1.u_macro/dout1[0] (sky130_sram_1kbyte_1rw1r_32x256_8)
                       -0.360   18.307   clock uncertainty
                       -0.430   17.876   library setup time
                                 3.607   slack (MET)

6 Port 1 Read
=============

The typical view gives ``dout1`` an arc from the falling edge of ``clk1`` only,
of 0.339 ns at 1.7 fF to 0.484 ns at 27.6 fF (the pin's maximum), flat in
clock slew. The late derate makes this 0.797 to 1.137 ns, against the half
period of 6.06 ns from the falling edge to the capturing rising edge. The
budget in the Range Correlator Bank: Specification, section 7.3, is
6.06 - 1.14 - 0.36 = 4.56 ns with these derates.

7 Open Items
============

The ratios are those of standard cells. The macro's bitlines and sense
amplifiers can scale differently at 1.60 V, and no ss or ff view of the macro
exists to check them, so every SRAM figure is still an estimate. The typical
view is itself flat in slew, and its clock slew index ends at 0.04 ns while
the tree gives 0.12 ns at ss. A zero hold time covers the scaled hold only if
the model's negative hold is right in sign. The setup uncertainty is now
written twice, on ``clk`` and on the SRAM clock pins, and a change must be
made in both. The lines are in ``constraints/rcb.sdc`` and in section 7.3 of
the specification.

The sign-off command was not run on the new lines. The design figures of
section 5 do not reproduce the setup WNS of run F's own report (-0.427 ns),
so only their differences are used. The derate checks of section 3 were run
on scratch netlists that are not kept. The script was run with ``sta`` only,
because ``openroad`` needs a technology LEF before ``link_design``.
