run,date,commit,stage reached,WNS_ns,TNS_ns,hold_ns,overflow,drc,cells,cell_area_um2,utilization_pct,notes
A,2026-12-20,ae5d575,detailed placement,-3.315,-5280.529,0.051,not checked,not run,142359,935049,48.6,GATES 64; scan_en free at 12.121 ns in the flow SDC; 4 threads
B,2026-12-20,be1ee89,detailed placement,-1.530,-16.767,0.051,0,not run,119522,766214,48.3,GATES 48; functional SDC; 24 dump select endpoints fail
C,2026-12-20,be1ee89,detailed placement,0.135,0.000,0.050,not checked,not run,119524,766464,48.3,setup repair after repair_design at placement
D,2026-12-20,768ab2f,detailed placement,0.330,0.000,0.049,0,not run,121133,766169,48.3,dump select from the accumulators; worst is recovery from the merged reset stage
E,2026-12-20,6224522,detailed placement,1.468,0.000,0.047,not checked,not run,121125,766573,48.3,reset stages kept; worst is slice 3 result FIFO to the merge; 4 threads beside a CI run
F,2026-12-20,c1ef1ad plus the cts stage of the next commit,clock tree,-0.427,-1.658,-0.019,not checked,not run,124437,818879,49.4,tree and repair on run E; skew 1.281 ns at ss; fails are scan_in to APB scan data under the clk to pclk max delay; 8 threads
G,2026-12-20,799a525,clock tree,0.194,0.000,0.034,not checked,not run,123713,810208,49.2,designed trunk; skew 0.577 ns at ss and 0.276 at ff with the SRAM pins; capture within +0.001 ns of clk1; port registers -0.118 to +0.138 ns; 8 threads
H,2026-12-20,a0192f0,GDS and sign-off,0.403,0.000,0.016,0,0,87947,775422,49.6,route of run G; figures from sign-off (func slacks; shift setup -14.315 ns pending); cells and area without fill decap and taps as sign-off counts them; DRC and LVS clean; 8 threads
I,2026-12-20,e65c412,GDS and sign-off,2.052,0.000,0.041,0,0,86724,795617,48.9,tree with a branch point per slice; shift timed with both clocks together; figures from sign-off (func setup at ss; hold is shift at ff); clock-pin slew at tt 237.85 ps on 74 pins pending; skew 0.695 ns at ss on SPEF; cells and area without fill decap and taps; utilization is cells and macros over the core; DRC and LVS clean; 8 threads
J,2026-12-20,a5e0b93,GDS and sign-off,1.988,0.000,0.083,0,0,86915,796378,50.0,flow from an empty build folder at b51da97 (leaf slew repair after the register moves); repair stage and sign-off at a5e0b93 on that build; SIGNOFF PASS (29 checks); figures from sign-off (func setup at ss; hold is the worse mode at ff); clock-pin slew 131.0 ps at tt; skew 0.742 ns at ss on SPEF misses the 0.7 ns limit (check-clocks FAIL); utilization is sign-off figure; DRC and LVS clean; 8 threads
K,2026-12-21,a9c9931,GDS and sign-off,1.984,0.000,-0.034,0,1,86945,796548,50.0,one make signoff from an empty build folder launched at 595c193; worktree moved to a9c9931 (repair stage scripts only) before the repair stage; routed database before repair equal to run J's; 30 clock pads; SIGNOFF FAIL (24 passed): hold -0.034 ns at ff on scan_in[0] to spare_155_flop/SCD; clock-pin slew 338.8 ps at tt on 89 pins; one met1 spacing (routing and drc); skew 0.675 ns at ss on SPEF (check-clocks PASS); LVS clean; 8 threads
M,2026-12-21,569e130,GDS and sign-off,1.985,0.000,0.050,0,0,86944,796702,50.0,one make signoff from an empty build folder at 569e130 (13695 s); 29 clock pads with the leaf wire as a lumped load; routing check and mend in sessions of their own (one mend); SIGNOFF PASS (28 passed; lock N/A in the worktree and passed in the main checkout); all 8 project checks PASS; skew 0.675 ns at ss and 0.277 at ff on SPEF (aim 0.55 missed); hold +0.050 ns at ff both modes; clock-pin slew 131.0 ps at tt; DRC and LVS clean; 8 threads
A1,2026-12-21,0a5a6af,A1 metal change and sign-off,1.989,0.000,0.051,0,0,86944,796702,50.0,make -f flow/a1.mk signoff-a1 on run M final database and sign-off parasitics (6155 s); held patches; clean check after 4 ECO sessions; 2 and 30 spare cells; SIGNOFF PASS for rcb_a1 (29 passed; lock N/A in the worktree); layer XOR 34 layers below mcon equal; scan flush PASS; power 183.8 mW; 8 threads and 6 sign-off jobs
b0_bk,2026-12-21,a864def,clock tree,0.879,0.000,0.101,not run,not run,105940,788350,48.8,B0 candidate: Brent-Kung map without ABC in the generic pass; A0's tree settings; skew 0.764 ns at ss with the SRAM pins at the tree; lanes +2.435 ns; cells and area with taps; 5 threads
b0_ksabc,2026-12-21,a864def,clock tree,-3.858,-647.192,0.100,not run,not run,99148,758369,48.1,B0 candidate: Kogge-Stone map with ABC in the generic pass; adders become full adder ripple chains; lanes -0.198 ns; result FIFOs -3.858 ns; cells and area with taps; 5 threads
b0_bkabc,2026-12-21,a864def,clock tree,-4.212,-2328.704,0.100,not run,not run,96115,752166,48.0,B0 candidate: Brent-Kung map with ABC in the generic pass; lanes -2.920 ns; cells and area with taps; 5 threads
b0_abc_nofa,2026-12-21,a864def,detailed placement,0.279,0.000,0.024,not run,not run,109270,696458,46.9,B0 candidate: Kogge-Stone with ABC in the generic pass and no full adder cell map; 67352 placed cells without taps against 60775 for Brent-Kung; 4 threads
b0_t1,2026-12-21,d79f543,clock tree,0.927,0.000,0.100,not run,not run,105565,784748,48.7,tree trial on b0_bk's placement: fitted clock wire; skew 0.772 ns at ss; 1071 dummy loads; 175 pads; 3 threads
b0_t2,2026-12-21,d79f543,clock tree,0.537,0.000,0.100,not run,not run,104647,776024,48.5,tree trial: fitted clock wire and no dummy loads; skew 1.000 ns at ss; 209 pads; 3 threads
b0_t3,2026-12-21,d79f543,clock tree,0.550,0.000,0.100,not run,not run,105553,784470,48.7,tree trial: as t1 with early-leaf pads in rounds; skew 0.945 ns at ss; 220 pads; 3 threads
b0_t4,2026-12-21,d79f543,clock tree,0.542,0.000,0.101,not run,not run,104640,775822,48.5,tree trial: as t2 with pads in rounds; skew 0.950 ns at ss; 244 pads; 3 threads
b0_t5,2026-12-21,d79f543,clock tree,0.387,0.000,0.101,not run,not run,105585,777463,48.5,tree trial on B0's 15% placement: rounds that skip nets feeding clock buffers; skew 0.592 ns at ss; 1060 dummy loads; 120 pads; 3 threads
b0_t6,2026-12-21,d79f543,clock tree,0.404,0.000,0.101,not run,not run,104588,768448,48.3,tree trial: as t5 without dummy loads; skew 0.436 ns at ss and 0.191 at ff; 0 dummy loads; 180 pads; taken by B0; 3 threads
b0_t7,2026-12-21,b50af90,clock tree,0.439,0.000,0.100,not run,not run,105781,767704,48.3,tree trial: as t6 with clkbuf_4 and clkbuf_8 in the builder; skew 0.828 ns at ss; 2012 tree buffers and 359 pads; not taken; 2 threads
b0_g1,2026-12-21,873d393,global route,not run,not run,not run,0,not run,not run,not run,not run,global route trial on B0-1's tree: antenna ratio margin 10 with jumps first; 2029 diodes and 240 jumps against 3758 and 423 at margin 30; 5 threads
B0-1,2026-12-22,b50af90,GDS and sign-off,0.735,0.000,-0.024,0,3,66791,729532,48.6,revision B0: t6 placement and tree (3 threads) then global route to GDS at 8 threads (5751 s); 0 dummy loads; 0 clock pads; skew 0.428 ns at ss on SPEF (aim met); 167.4 mW; SIGNOFF FAIL (24 passed) on 3 SRAM pin slews (1.595 ns); shift hold at ss (-0.024 ns on 3 clk to pclk paths); 3 met1 shorts and 1 LVS short under a resized cell; placed cells and area goals; record row; DRC clean with the density deck; every project check PASS; 12 sign-off jobs
b0_gate,2026-12-22,68597c5,detailed placement,1.735,0.000,0.029,not run,not run,102622,703981,47.0,trial: enable flip-flops of FIFOs and butterflies and SEQ words on 36 more clock gates in a scratch copy of the sources (not kept); 60704 placed cells and 651534 um2 without taps against 60905 and 677951; bench 16 of 16; 8 threads
b0_lg,2026-12-22,58638e4,clock tree,-0.022,-0.145,0.100,not run,not run,99604,723088,47.4,trial: B0 sources with the clock gating patch and ABC for the lanes alone; flow as 58638e4 but 15% margins and no setup margin with every gate on the lane gates' buffer; 54960 placed cells and 622065 um2 without taps at placement; skew 0.775 ns at ss; lanes -0.022 ns; 8 threads
b0_lg1,2026-12-22,58638e4,clock tree,-0.017,-0.039,0.100,not run,not run,98974,716787,47.2,tree trial on b0_lg's placement: gates other than the lane gates on a buffer of their own; skew 0.495 ns at ss and 0.268 at ff; port registers -0.174 to +0.119 ns; worst path a lane loop; taken; 8 threads
b0_lg2,2026-12-22,58638e4,clock tree,-0.023,-0.077,0.100,not run,not run,99019,717150,47.3,tree trial: as b0_lg1 with each slice's lane gates balanced to that slice's free registers; skew 0.525 ns at ss; port registers -0.231 to +0.155 ns; not taken; 8 threads
B0-2,2026-12-22,087c64b,GDS and sign-off,0.254,0.000,0.076,0,0,60293,680159,46.5,revision B0 attempt 2: B0 stream of make signoff from an empty build folder at 7 threads beside the A0 and A1 stream; lanes through ABC alone and 36 more clock gates; skew 0.625 ns at ss (aim missed); 0 dummy loads and 0 clock pads; 2787 diodes; 149.5 mW; SIGNOFF PASS (28 passed) with --record; every project check PASS but the pin check step of the make run (empty CHECK_PINS_A0; PASS by hand against the pin plan); 6 sign-off jobs
b0_pad,2026-12-22,7cd3e12,repair stage,not run,not run,not run,not run,not run,not run,not run,not run,repair-stage trial on B0-2's routed database with CLOCK_PAD_GOAL 0.5: five leaves padded then the stage stopped on its check that a pad went ahead of its driver on a leaf behind a result FIFO gate; not taken; 3 threads
N,2026-12-22,48b10d0,GDS and sign-off of A0 A1 and B0,0.254,0.000,0.076,0,0,60293,680159,46.5,make signoff with --record from an empty build folder: A0 and A1 at 8 threads beside B0 at 7; 20705 s; every summary line PASS; B0 equal to B0-2 (record rows to the digit); rcb SIGNOFF PASS (28); rcb_a1 SIGNOFF PASS (29) with layer XOR and scan flush; rcb_b0 SIGNOFF PASS (28) and every project check with the pin check against the plan and A0; signoff run --release for rcb_b0 from the main checkout SIGNOFF PASS (30 with lock and record): release 1.1; figures of B0 columns are run N's
C0-t1,2026-12-22,d5c641d,clock tree,0.073,0.000,0.100,not run,not run,112866,873254,50.5,revision C0 at 64 gates with B0's settings: sources of d5c641d without the lane stage copies and leaf slew goal 0.20 ns; 65747 cells synthesized; 46.6% at the floorplan; skew 0.470 ns at ss and 0.261 at ff; 0 dummy loads; worst paths lane loops from the one lane stage register a slice; 8 threads
C0-t2,2026-12-22,d5c641d,global route,0.016,not read,0.083,0,not run,113102,884592,50.8,lane stage copies per lane clock group (12328 flops) and leaf slew goal 0.18 ns; tree: skew 0.501 ns at ss and 0.291 at ff; setup after the tree +0.060 ns; global route without overflow (met1 43.05%); WNS and hold are the global route repair's final lines; cells and area are the tree report's; 8 threads
C0-R1,2026-12-22,c09e3d6,repair stage (stopped),not run,not run,not run,0,0,not read,not read,not read,first make signoff RELEASE=1.2 from an empty build folder at 14 threads; equal to C0-t2 through global route; detailed route 0 violations and 0 antenna violations; 4763215 um; extracted skew 0.809 ns at ss (5.119 to 5.928) with slice 2 late behind an east quarter net of 8 loads and 0.81 ns slew; pads refused on 550 of 640 early leaves for hold; stopped in the repair stage; not signed off
C0-t3,2026-12-22,84b263a,clock tree,0.001,0.000,0.100,not run,not run,112756,881295,50.7,tree trial on C0-t2's placement with the crowded net check run again after the leaf slew repair (east quarter net split); skew 0.390 ns at ss and 0.235 at ff; slice means 4.977 to 5.039 ns; port registers -0.187 to +0.061 ns; 8 threads
C0-t4,2026-12-22,84b263a,repair stage (failed),0.131,not read,0.048,0,1,not read,not read,not read,C0-t3's tree through global route (-0.049 ns on its estimate) and detailed route (0 violations and 0 antenna violations) at 14 threads; WNS and hold are the repair stage's extracted lines before pads; skew 0.715 ns at ss before pads with slice 2 early and slice 0 late; 101 pads and 138 leaves refused (104 for shift hold); about 0.69 ns after pads on the stage's timing; route check rounds 133 19 2 1 and the stage failed on one met1 spacing fault between scan_enable_2_17 and a padded lane-gate leaf; sign-off and the clock check not run
C0-t5,2026-12-23,bd6ad1b,repair stage,0.131,not read,0.048,0,0,not read,not read,not read,repair stage alone on C0-t4's routed database at 14 threads with the mend limit of 128 pins and delay cells before SCD pins (SCAN_DELAY_CAP 0.30 ns); 103 pads and 5 delay cells; 135 leaves refused (77 for hold at ff alone); earliest unpadded leaf 4.906 ns against 5.622 ns so about 0.716 ns of skew at ss; route check rounds 133 20 1 0 (clean); WNS and hold are the stage's lines before pads; scripts of bd6ad1b less the trunk routing
C0-t6,2026-12-23,bd6ad1b,repair stage (stopped),not read,not read,not read,0,not run,not read,not read,not read,repair stage alone on C0-t4's routed database at 14 threads with all 37 trunk and split nets routed again on met3 and met4 first; extracted skew 0.472 ns at ss (5.196 to 5.668) and 0.192 ns at ff with no pad; 3 split nets over the antenna rule; route check 544 violations then 18 after the first mend round; stopped for the diodes and the narrower net set of bd6ad1b
C0-t7,2026-12-23,3308a5d,repair stage,0.143,not read,0.078,0,0,not read,not read,not read,repair stage alone on C0-t4's routed database at 14 threads with the 15 trunk and trunk-split nets routed again on met3 and met4 first (5 diodes on clock_split_14); extracted skew 0.496 ns at ss (5.196 to 5.692) and 0.190 at ff with no pad; project clock check passed on the stage's extraction (ports within 0.177 ns); route check clean after seven checks with diodes at a signal net over the antenna rule; scripts of 3308a5d run by hand in pieces
C0-R2,2026-12-23,3308a5d and c0478c9,sign-off,0.151,0.000,0.082,0,0,74165,846710,51.1,make signoff RELEASE=1.2 SIGNOFF_ARGS=--record from an empty build folder at 3308a5d and 14 threads; trunk routed again on met3 and met4 (15 nets and 5 diodes); repair stage clean at the tenth check with no pad; the next Makefile line (cat into grep -q) failed with SIGPIPE 141; fixed at c0478c9 with no stage input changed; the stage's last copy made by hand and make signoff RELEASE=1.2 run again in the same folder; SIGNOFF PASS rcb_c0 (29 passed) and every project check passed; skew 0.495 ns at ss and 0.188 at ff; clock-pin slew 107.95 ps at tt; 177.3 mW; drop 2.26% VDD; not one uninterrupted run so release 1.2 not made
C0-R3,2026-12-23,2ac1afa,sign-off,0.151,0.000,0.082,0,0,74165,846710,51.1,make signoff RELEASE=1.2 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 from an empty build folder at 14 threads with no step failed; 8010 s; repeated run C0-R2 step for step (route check 103 to 0 over ten checks; no pad); record rows equal to C0-R2; SIGNOFF PASS rcb_c0 (29 passed) and every project check passed; --release on its build SIGNOFF PASS (30 passed); views 11 of 11 read-backs; pins equal to the plan and to A0's floorplan database; release 1.2
C0-R4,2026-12-23,dd9c860,detailed route (stopped),0.099,not read,not read,0,not run,112857,882677,50.7,make signoff RELEASE=1.3 SIGNOFF_ARGS=--record at 14 threads with the first C0 repairs; tree skew 0.695 ns at ss on placement parasitics; a scan shift hold delay cell of 1.25 ns on slice 2's slot_out[26] took slice 3's lane 0 path to -0.992 ns after the tree and the repair at global route brought it to +0.099 ns (its estimate); stopped in detailed route when the two-flop view of the core reset was found to miss a reset pulse that no pclk edge met; cells and area at the tree; build folder not kept
C0-R5,2026-12-24,a771230,repair stage (failed),0.055,not read,0.093,0,not run,112745,881322,50.7,make signoff RELEASE=1.3 SIGNOFF_ARGS=--record at 14 threads with the repairs; tree skew 0.567 ns at ss on placement parasitics; WNS +0.055 ns at global route (repair's estimate); detailed route 0 violations and 4350674 um; extracted skew 0.813 ns at ss before pads and 0.832 ns after (247 pads and 211 leaves refused) over the 0.7 ns limit because of tree pads in slice 2's branch made late by routing; route check 449; 71; 36; 10; then 4 at checks 5 to 10 (met1 short between net3684 and spare_066_flop) so the stage failed after 10562 s and no sign-off ran; hold is the global route repair's estimate; cells and area at the tree
C0-R6,2026-12-24,9974626,sign-off (not counted),0.057,0.000,0.044,0,0,73716,845124,51.1,make signoff RELEASE=1.3 SIGNOFF_ARGS=--record at 14 threads resumed in C0-R5's build folder at the repair stage; five tree pads resized (latest pin 5.878 to 5.679 ns) and 62 early-leaf pads; 70 cells changed and 141 nets routed; route check 128; 6; 8; 0; repair stage 3542 s; SIGNOFF PASS rcb_c0 (29 passed); check-clocks failed on the port registers (0.315 ns at ss against 0.25 ns); skew 0.637 ns at ss and 0.241 ns at ff; other project checks passed; not counted because a make of the routed picture rebuilt stages in the same build folder during sign-off
C0-R7,2026-12-24,49dd373,sign-off,0.057,0.000,0.044,0,0,73723,845214,51.1,make -f flow/c0.mk c0-route THREADS=14 at 2e2bc0f in an empty build folder (3385 s) then make signoff RELEASE=1.3 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 at 49dd373 from the repair stage (5657 s); upstream equal to C0-R5 (tree skew 0.567 ns; 4350674 um); five tree pads resized and 69 pads (7 on port leaves); port registers 0.294 to 0.106 ns as the stage timed them; route check 134; 6; 8; 0; SIGNOFF PASS rcb_c0 (29 passed) and every project check passed; skew 0.637 ns at ss and 0.241 ns at ff; port registers 0.154 ns; SRAM input slew 0.469 ns
C0-R8,2026-12-24,eb4aa83,repair stage (stopped),not read,not read,not read,0,0 after detailed route,not read,not read,not read,make -f flow/c0.mk c0-route THREADS=14 at a095fc6 in an empty build folder (2957 s) then make signoff RELEASE=1.4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 at eb4aa83; completer with its own reset synchronizer; tree skew 0.597 ns at ss on placement parasitics; detailed route 0 violations and 4459819 um; repair stage skew 0.732 ns at ss before pads and 0.758 ns after (99 pads; 1 tree pad resized; latest pin 5.661 ns not behind a tree pad); port registers 0.343 then 0.357 ns from their mean with no pad on port leaves; stopped before sign-off at the end of the session
C0-R9,2026-12-24,b32d8e1,repair stage (stopped),0.157,not read,0.044,0,not run,not read,not read,not read,make signoff RELEASE=1.4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 at 14 threads in a fresh clone given a copy of C0-R8's build folder; clock pads judged by their own leaf's hold; skew 0.732 ns at ss before pads and 0.715 ns after (459 pads; 79 leaves refused; 58 delay cells) over the 0.7 ns limit with the latest pins behind slow clkbuf_16 stages; port registers 0.219 ns; WNS and hold are the repair stage's own timing; stopped before the route checks; build folder not kept
C0-R10,2026-12-24,15f2f09,repair stage route checks (machine shut down),0.166,not read,0.044,0,1 at checks 5 to 9,not read,not read,not read,make signoff RELEASE=1.4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 at 14 threads in a fresh clone given a copy of C0-R8's build folder; seven late tree buffers split; skew 0.582 ns at ss before pads and 0.565 ns after (73 pads; 6 refused) and 0.228 ns at ff; port registers 0.085 ns; WNS and hold are the repair stage's own timing; route checks 135; 14; 4; 3; then 1; the machine was shut down in the ninth mend round and the build folder was lost
C0-R11,2026-12-24,b97fc16 and 3c318e0,repair stage (failed),0.166,not read,0.044,0,1 at check 10,not read,not read,not read,make signoff RELEASE=1.4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 at 14 threads from an empty build folder in a fresh clone; restarted after placement at 3c318e0 (trunk and split as a stage of their own); every stage repeated C0-R8 and C0-R10 (detailed route 4459819 um and 0 violations; skew 0.565 ns at ss and 0.228 ns at ff after the pads; port registers 0.085 ns); WNS and hold are the repair stage's own timing; route checks 135; 14; 4; 3; then 1 at checks 5 to 10 (met3 spacing of 0.025 um between clock_trunk_0 and a VSS via stack pad) so the stage failed at 22:52 UTC and no sign-off ran; about twice C0-R8's stage times on this machine
C0-R12,2026-12-24,0ebe5f2,mend stage (stopped),0.166,not read,0.044,0,14 at check 2,not read,not read,not read,make signoff RELEASE=1.4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 at 14 threads in C0-R11's clone and build folder from the repair stage; checks and mends a stage of their own with blockages over supply markers; repair stage equal to C0-R11 (1784 s); route checks 135 then 14; the three trunk-to-supply-pad markers of check 1 came back at other via stacks of the same stripes at check 2; WNS and hold are the repair stage's own timing; stopped after the second check at the end of the session
C0-R13,2026-12-25,bbfb7f0,sign-off,0.168,0.000,0.058,0,0,73682,845448,51.1,make signoff RELEASE=1.4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 at 14 threads in C0-R11's clone and build folder from the mend stage; a trunk marker against a supply via stack's pad takes that stack out (3 VSS stacks) and a trunk net beside a signal net routed again by the other session stays held; route checks 135; 9; 3; 2; 0 (mend stage 3210 s); SIGNOFF PASS rcb_c0 (29 passed) and every project check passed; skew 0.530 ns at ss and 0.219 ns at ff (aim met); port registers 0.087 ns; SRAM input slew 0.468 ns; static drop 2.28 and 2.14 percent; --release on its build SIGNOFF PASS (30 passed); views 11 of 11 read-backs; release 1.4
