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
