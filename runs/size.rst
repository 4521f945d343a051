.. ============================================================================
.. size.rst                      Cells and area of the correlator bank by unit
.. ============================================================================

=====================================
Size Breakdown of the Correlator Bank
=====================================

1 Case
======

At G = 48 the flow's flat synthesis gives 76,891 cells (8 of them SRAM
macros) and 598,199 um2 of standard cells, about twice the 37,000 cells of
the plan, and the routed block of run H holds 87,947 cells without fill,
decap and taps, and that of run I 86,724. The first estimate (Specification, section 6.1) allows about
740 cells per gate for four lanes, the dump select and the bank share, and
5,000 for control, SEQ registers, APB and drain.

2 Method
========

The synthesized figures come from the flat netlist (``1_2_yosys.v``) of run
I, built on the frozen RTL in an empty build folder. Its 76,891 cells and 598,199 um2 are the figures of
the RTL freeze (Specification, section 6.3). ``scripts/size_breakdown.py``
gives every register, clock gate and macro the unit of its instance name. A
gate whose register inputs, traced back through gates, all belong to one unit
is counted with that unit, and any other gate with the unit of the registers
that it feeds. Areas are Liberty areas of the typical library. The units and
the parts of the RTL that they hold are listed below.

=========================== ==========================================================================
Unit                        RTL
=========================== ==========================================================================
Input stage                 Sample registers of ``rcb``, input stage and sample delay of the slice
Tap lines                   ``valid_tap``, ``chip_tap``, ``start_tap``, ``end_tap``, ``enable_tap``
Lanes                       ``rcb_lane``
Lane clock gates            ``rcb_clock_gate`` and the slice's lane clock enable
Dump selects                ``select_i``, ``select_q``, ``dump_i``, ``dump_q``, ``dump_valid``
Update sequence             ``chip_count``, the sweep registers and the end and dump alignment
Update adders and muxes     Period word update of the slice (bank word select, adders, write registers)
Bank port select            ``rcb_bank``
Port 1 capture registers    ``read_data`` of ``rcb_sram``
Drain word select           Drain registers and drain word select of the slice
Butterflies                 ``rcb_butterfly``
Result FIFOs                ``rcb_result_fifo``
Stream pass registers       Stream pass register of the slice
Merge                       ``rcb_merge``
Control                     ``rcb_ctrl`` and the ``seq_frame`` pin registers
SEQ registers               ``seq_words`` of ``rcb_regs``
Registers                   The rest of ``rcb_regs``, its synchronizer and tie cells
APB completer               ``rcb_apb``
Reset synchronizers         ``rcb_reset_sync``, three at the top and one per slice
=========================== ==========================================================================

The rule moves a few gates away from the module in which they are written.
The gates that decode a lane's ``add`` and ``subtract`` bits are driven by tap
registers alone and count with the tap lines. The SEQ read multiplexer of the
registers is driven by the SEQ words and the APB address, so it counts with
the read register of ``rcb_regs``, and the SEQ word multiplexer of the chip
generator counts with the control unit. The 2,318 buffers that ABC inserts
count with the unit that drives them, and the flow removes them at the
floorplan (``REMOVE_ABC_BUFFERS``).

As a check, ``scripts/size_breakdown.tcl`` runs the flow's synthesis passes
and settings on the RTL with the PDK's typical Liberty, and after the coarse
pass moves the cells of each unit into a module of their own. 4,224 cells
are placed by their source line and 37 that synthesis made without one by
their connections. Without the split, the same script gives 76,967 cells and
598,324 um2, 76 cells and 125 um2 more than the flow, and the flow platform's
copy of the Liberty gives the same netlist.

3 Synthesized Cells per Unit
============================

The cells of the flow's netlist by unit are given in the table below, with
the cells of the split synthesis beside them. Buffers are the ABC buffers
within the cell count.

=========================== ====== ========== ======= ============ ============
Unit                        Cells  Flip-flops Buffers Area (um2)   Cells, split
=========================== ====== ========== ======= ============ ============
Input stage                    961        288     480        8,553          469
Tap lines                    3,131        956   1,182       31,298          980
Lanes                       49,881      4,992       0      355,311       71,829
Lane clock gates                16          0       0          295           24
Dump selects                 5,241        108       0       28,451       10,632
Update sequence                490        164      45        5,395          496
Update adders and muxes      1,373        168       0       10,361        2,049
Bank port select                92          0       0          435          248
Port 1 capture registers       256        256       0        5,125          274
Drain word select              112         40      40        1,111          720
Butterflies                  7,755        668      97       63,269        9,452
Result FIFOs                 3,367      1,162     217       44,647        4,001
Stream pass registers          187         81      17        2,160           81
Merge                          790        120      33        6,294          747
Control                      1,579        140     124       10,426        1,540
SEQ registers                  597        512       0       15,694        2,107
Registers                      700         45       2        4,918          279
APB completer                  305        129      73        3,930          230
Reset synchronizers             32         14       0          418           32
Top level (``scan_out``)         8          0       8           60            9
Shared between units            10          0       0           48            0
Total                       76,883      9,843   2,318      598,199      106,199
=========================== ====== ========== ======= ============ ============

The split synthesis holds 38 percent more cells and 17 percent more area
(698,700 um2), almost all of it in the lanes and the dump selects. ABC's area
script maps each module against that module's own longest path. Alone, the
lanes keep their adders fast, while in the flat netlist longer paths elsewhere
leave the lanes slack that area recovery takes. Eight lanes synthesized alone
with the flow's mapping passes took 2,994 cells, and the same eight lanes
beside an unrelated 32 by 32 multiplier in one module took 2,066 (6,659
cells, the multiplier alone 4,593). The flat figures are therefore the size
of the block, and the split ones only place the RTL sections.

Four units grow with G. Their costs per gate are listed below, from the
script's flat synthesis of the RTL and of a copy with ``GATES`` set to 64.

=========================== ============ ============ ============ ============
Unit                        Cells per    Cells per    um2 per gate um2 per gate
                            gate, G = 48 gate, G = 64 G = 48       G = 64
=========================== ============ ============ ============ ============
Lanes (four)                1,038.9      1,039.9      7,400        7,405
Tap lines                   65.3         65.8         652          654
Dump selects                110.5        115.3        597          594
Lane clock gates            0.3          0.3          6            6
Total                       1,215        1,221        8,655        8,659
Rest of the block, cells    18,638       18,674
Whole block, cells          76,959       96,839
=========================== ============ ============ ============ ============

The block grows by about 1,240 cells per gate from G = 48 to G = 64. A lane
of the flow's netlist holds 259.8 cells and 1,851 um2, made up of 26
flip-flops, 24 half adders, 2 full adders, 43 inverters and 165 other gates.

4 Placed Cells by Kind
======================

``scripts/size_placed.tcl`` splits the cells of a database by kind. The
flow's own cells are found by their names (``spare_*``, ``scan_lockup_*``,
``scan_enable_*``, ``scan_in_*``, ``scan_out_*``, ``clock_*``), the clock tree
buffers by their names or by driving a clock net, and the resizer's by its
name stems. Fill, decap and taps are counted apart, and areas are the cell
outlines of the database. The scan multiplexer area is the area of each scan
flip-flop over its plain twin (``sdfxtp_1`` over ``dfxtp_1``), taken at drive
1 for the 24 upsized ``sedfxtp`` flip-flops, which have no plain twin of their
size. The placed database of run I
(``3_place.odb``) and its routed database (``6_final.odb``) gave the figures
below.

====================================== ====== ========== ======= ==========
Kind                                   Placed Area (um2)  Routed Area (um2)
====================================== ====== ========== ======= ==========
Synthesized gates                      64,699    376,718  64,699    377,946
Synthesized registers (scan)            9,831    290,855   9,831    291,093
Lane clock gates                           12        270      12        270
Tie cells                                  56        210      56        210
Scan lockup latch                           1         15       1         15
Scan enable and port buffers              168      2,621     184      2,783
Spare flip-flops                          193      6,038     193      6,041
Spare gates and ties                    1,930     11,833   1,930     11,833
Clock tree buffers and inverters                           1,489     35,614
Clock tree dummy loads                                     1,082     10,810
Antenna diodes                                             4,304     10,770
Hold buffers (``hold*``)                                     243      2,432
Port buffers (``input*``, ``output*``)    181      1,359     181      1,359
Repair buffers (``load_slew*``)         1,005     22,049   1,029     22,592
Repair buffers (``max_cap*``)              79      1,744      79      1,744
Repair buffers (``wire*``)              1,464     19,309   1,411     20,104
Total without taps, fill and decap     79,619    733,021  86,724    795,617
Scan multiplexers, within the above    10,024     62,713  10,024     62,713
Taps, left out                         41,918     52,448  41,918     52,448
Fill and decap, left out                                 328,969  2,266,132
====================================== ====== ========== ======= ==========

Of the 76,891 synthesized cells, the floorplan removes the 2,318 ABC buffers
and 12 bits of the stream pass registers of slices 0 to 2 that no later slice
reads (the ``rx_en`` and ``drain_rx_en`` bits of earlier receivers), and the
tie repair adds 45 tie cells. The synthesized gates keep their count, and
repair sizing adds 15,325 um2 to them. The scan flip-flops, spares included,
take 62,713 um2 more than plain ones, and the spare groups add 2,123 cells.

5 Against the Estimate
======================

The estimate and the measured figures are compared below. The measured
figures are the flow's netlist at G = 48 and the script's flat synthesis at
G = 64.

============================================ ======== ========
Part                                         Estimate Measured
============================================ ======== ========
Cells per gate with the bank share           740      1,260
Lanes, tap lines, dump selects, clock gates           58,269
Bank update, port select, capture registers           2,211
Gates and bank share, G = 48                 35,520   60,480
Control, SEQ registers, APB and drain        5,000    15,205
Input stage, stream pass, resets, the rest   none     1,198
Whole block, G = 48                          40,500   76,883
Whole block, G = 64                          52,000   96,839
============================================ ======== ========

The four lanes alone take 1,039 cells per gate, 40 percent more than the 740
planned for the whole gate. Each lane holds two 13-bit accumulators (26
flip-flops) and two adders with their operand select and restart. The flow
synthesizes without ABC in the generic pass and maps carries with the
platform's Kogge-Stone map (``flow/config.mk``, Synthesis), so each adder
keeps a parallel-prefix carry tree in the 208 gates and inverters of a lane.
With yosys's default carry map (Brent-Kung) in place of the Kogge-Stone one,
the script's flat synthesis gives 58,040 cells and 547,904 um2, with 180
cells per lane. With the Kogge-Stone map and ABC in the generic pass, it
gives 50,943 cells and 505,719 um2, with 153 cells per lane and 42 fewer
flip-flops. Neither netlist was placed, so their timing against the lane
loop (Specification, section 7.3) is not known.

The dump select costs 109 cells per gate, about one gate for each of the 26
bits of each of the four lanes that it reads. The tap lines cost 65, of which
20 are the five tap registers of each slice, 25 are ABC buffers and 21 are
gates, mostly the lanes' decode. The bank share does not grow with G. The
update sequence, update adders and muxes, port select and capture registers
of the four receivers take 2,211 cells, 46 per gate at G = 48.

The fixed part is three times the estimate. The drain path holds 12,024
cells, in the butterflies (7,755, with four 17-bit and eight 18-bit adders
and 167 register bits per slice), the result FIFOs (3,367, eight 36-bit
entries per slice), the merge (790) and the drain word select (112). Control,
SEQ registers, registers and APB completer take 3,181 cells, within the
5,000 planned. The input stage (961 cells, 480 of them ABC buffers), stream
pass registers, reset synchronizers and top level were not in the estimate.

6 Rerunning
===========

The commands below regenerate the figures of this record. Each Yosys run
takes about 6 minutes and writes ``stat.json``, ``units.txt`` and, when flat,
``netlist.v`` to ``SIZE_WORK``. The reader takes the flow's netlist unless
``--netlist`` names another.

.. code-block:: text

   SIZE_WORK=build/size_split yosys -c scripts/size_breakdown.tcl
   scripts/size_breakdown.py --split build/size_split
   SIZE_WORK=build/size_flat SIZE_SPLIT=0 yosys -c scripts/size_breakdown.tcl
   scripts/size_breakdown.py --netlist build/size_flat/netlist.v
   SIZE_WORK=build/size_bk SIZE_SPLIT=0 SYNTH_OPERATIONS_ARGS= yosys -c scripts/size_breakdown.tcl
   SIZE_WORK=build/size_abc SIZE_SPLIT=0 SYNTH_ARGS= yosys -c scripts/size_breakdown.tcl
   openroad -no_init -exit -db build/flow/results/sky130hd/rcb/base/3_place.odb scripts/size_placed.tcl
   openroad -no_init -exit -db build/flow/results/sky130hd/rcb/base/6_final.odb scripts/size_placed.tcl

The G = 64 figures come from a copy of ``rtl`` and ``scripts`` with
``GATES = 64`` in ``rcb_pkg.sv``, run flat as above and read with
``--gates 64``.

7 Revision B0
=============

B0 is A1's RTL with the ID revision field at 0xB0. Its first netlist, B0-1
(``1_2_yosys.v`` of variant ``b0``, commit d79f543's flow), was synthesized
with yosys's Brent-Kung carry map in place of the platform's Kogge-Stone one
and no ABC in the generic pass (``runs/b0.rst``, section 2). The second,
B0-2 (commit 087c64b, from the ``make signoff`` of ``runs/b0.rst``, section
10), adds the clock gates of the enable registers (Specification, section
13.2) and takes the lanes alone through ABC in the generic pass
(``runs/b0.rst``, section 9.1). Both are split by unit below with
``scripts/size_breakdown.py --netlist``, beside A0's flow netlist of
section 3.

=========================== ====== ====== ====== ====== ====== =========== =========== ===========
Unit                        A0     B0-1   B0-2   B0-1   B0-2   A0 area     B0-1 area   B0-2 area
                            cells  cells  cells  flops  flops  (um2)       (um2)       (um2)
=========================== ====== ====== ====== ====== ====== =========== =========== ===========
Input stage                    961    956    984    288    288       8,553       8,605       8,728
Tap lines                    3,131  3,290  3,132    956    956      31,298      31,903      31,326
Lanes                       49,881 34,634 29,332  4,992  4,992     355,311     314,499     286,157
Lane clock gates                16     16     16      0      0         295         295         295
Dump selects                 5,241  4,941  4,840    108    108      28,451      27,908      27,654
Update sequence                490    492    489    164    164       5,395       5,502       5,532
Update adders and muxes      1,373    980    980    168    168      10,361       9,104       9,104
Bank port select                92     92     96      0      0         435         435         450
Port 1 capture registers       256    256    256    256    256       5,125       5,125       5,125
Drain word select              112    108    108     40     40       1,111       1,096       1,096
Butterflies                  7,755  5,265  5,275    672    666      63,269      55,824      49,372
Result FIFOs                 3,367  3,056  3,079  1,156  1,162      44,647      43,762      32,796
Stream pass registers          187    186    184     81     81       2,160       2,162       2,152
Merge                          790    753    752    120    120       6,294       6,324       6,352
Control                      1,579  1,445  1,400    140    140      10,426      10,255      10,147
SEQ registers                  597    595    560    512    512      15,694      15,686      10,430
Registers                      700    706    730     46     46       4,918       4,997       5,416
APB completer                  305    306    308    129    129       3,930       3,948       3,969
Reset synchronizers             32     31     32     14     14         418         414         418
Top level                        8     14     14      3      3          60         156         156
Shared between units            10      8      8      0      0          48          55          60
Total                       76,883 58,130 52,575  9,845  9,845     598,199     548,054     496,738
=========================== ====== ====== ====== ====== ====== =========== =========== ===========

The lanes hold 15,247 cells and 40,812 um2 less, 180 cells a lane against
260, and the butterflies 2,490 cells less, because each Brent-Kung carry tree
is sparser than a Kogge-Stone one. B0's three extra top-level flip-flops are
the over-range pipeline of ECO 2, which A1 builds from spare cells and B0
from its RTL, and its one extra register of ``rcb_regs`` is the over-range
flag. The placed and routed cells of B0 by kind are given in ``runs/b0.rst``.

In B0-2 the lanes come to 153 cells a lane, 5,302 cells and 28,342 um2
fewer than B0-1's, since ABC maps each adder to a chain of full adder cells.
The result FIFOs, butterflies and SEQ registers lose 10,966, 6,452 and
5,256 um2 with their enable flip-flops, which become plain scan flip-flops
behind one gate a group (the 36 new gates are counted in their units). The
flip-flop total is unchanged at 9,845; synthesis merges six fewer in the
result FIFOs and six more in the butterflies than for B0-1.

8 Open Items
============

On the routed database the clock tree, its dummy loads, the antenna diodes
and the hold buffers add 7,118 cells and 59,626 um2 to the placed figures.
The port buffers of the routed database (``input*``, ``output*``) are listed
as the resizer named them, and the eight ``scan_out`` buffers are counted
with the scan enable buffers. The eight-lane experiments of section 3 were run from scratch sources that are
not kept. The rule of section 2 counts a gate that serves two units with one
of them, and 10 gates fed from several units and feeding several stay apart.

9 Revision C0
=============

C0 is B0-2's RTL at 64 gates with the ID revision field at 0xC0 and one
copy of each slice's last input stage for each lane clock group
(``c0/apply.sh``, Specification, section 14.1). Its netlist is the
``1_2_yosys.v`` of variant ``c0`` at commit d5c641d (run C0-t2 of
``runs/c0.rst``), split by unit with ``scripts/size_breakdown.py --netlist
... --gates 64`` beside B0-2's. The unit rule of section 2 now also counts
the slices' delay registers under ``gen_delay`` with the input stage.

=========================== ====== ====== ====== ====== =========== ===========
Unit                        B0-2   C0     B0-2   C0     B0-2 area   C0 area
                            cells  cells  flops  flops  (um2)       (um2)
=========================== ====== ====== ====== ====== =========== ===========
Input stage                    984  1,586    288    608       8,728      16,171
Tap lines                    3,132  4,458    956  1,276      31,326      42,826
Lanes                       29,332 38,589  4,992  6,656     286,157     380,920
Lane clock gates                16     20      0      0         295         385
Dump selects                 4,840  6,977    108    108      27,654      37,649
Update sequence                489    494    164    164       5,532       5,535
Update adders and muxes        980    980    168    168       9,104       9,104
Bank port select                96     98      0      0         450         458
Port 1 capture registers       256    256    256    256       5,125       5,125
Drain word select              108    108     40     40       1,096       1,096
Butterflies                  5,275  5,291    666    662      49,372      49,420
Result FIFOs                 3,079  3,070  1,162  1,164      32,796      32,794
Stream pass registers          184    183     81     81       2,152       2,148
Merge                          752    759    120    120       6,352       6,446
Control                      1,400  1,396    140    140      10,147      10,186
SEQ registers                  560    559    512    512      10,430      10,426
Registers                      730    711     46     46       5,416       5,383
APB completer                  308    302    129    129       3,969       3,928
Reset synchronizers             32     31     14     14         418         414
Top level                       14     14      3      3         156         158
Shared between units             8      9      0      0          60          63
Total                       52,575 65,891  9,845 12,147     496,738     620,634
=========================== ====== ====== ====== ====== =========== ===========

C0 holds 65,891 cells (65,899 with the SRAMs) and 620,634 um2, against the
plan's estimate of about 65,000 cells. The lanes come to 603 cells and
5,952 um2 a gate, 150.7 cells a lane against B0-2's 152.8. The sixteen more
gates add 13,316 cells, 832 a gate with the tap lines (69.7) and dump
selects (109.0). The units that do not scale with G are within 20 cells
of B0-2's.

The flip-flop count is 12,147, against the plan's 11,800. The lanes, taps
and input stage add 1,664, 320 and 320. Of the input stage's 320, 312 are
the lane stage copies: three more copies of 26 bits in each of the four
slices. The netlist holds all four copies in every slice (24 ``stage_i``, 24
``stage_q``, 28 ``stage_negated_i`` and 28 ``stage_negated_q`` flip-flops a
slice), so the keep attribute held them apart.

Routed in run C0-R2 (``runs/c0.rst``, section 9), C0 holds 74,165 cells and
846,710 um2 without fill, taps and decap, against the plan's estimate of
74,000 placed cells and 810,000 um2, and 51.1 percent of the core. Beside
the synthesized gates and registers (62,887 cells), the routed database
adds 1,912 clock tree buffers and inverters, 3,760 repair buffers (1,990
of them the resizer's long-wire ``wire*`` buffers), 507 hold buffers,
2,643 antenna diodes and the 2,123 spare cells.
