# Begonia-RCB range correlator bank

`rcb` is a four-receiver PMCW range correlator bank with Hadamard MIMO decoding
for a 24 GHz corner radar. Each cycle of the 82.5 MHz chip clock it takes one
complex 6-bit sample per receiver, correlates it against a 512-chip base
sequence over 48 range gates, accumulates period sums in eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, and decodes four Walsh-coded
transmitters into 16 results per gate and frame on a valid/ready stream. The
registers are reached over APB3 on an asynchronous 50 MHz clock. The block is
implemented flat in sky130hd as a 5:1 strip between the receive front end and
the DSP subsystem.

![Routed design](doc/rcb_routed.png)

The picture shows the metal layers of the routed GDS (`make finish`, then
`make route-picture`). The eight SRAMs sit in one row along the south edge,
with the logic band above them. `doc/rcb_placed.png` shows the placed cells.

## Status

The design is **not signed off**. The RTL is frozen at commit c0c0329
(Specification, section 6.3). The flow runs from the sources through
placement, the designed clock tree (run G, `runs/cts.rst`), global and
detailed routing and fill to a merged GDS (run H, `runs/route.rst`), and
`signoff run signoff/rcb.toml` has been run once on that layout in both
modes at every corner. Its verdict is SIGNOFF FAIL: 26 checks pass, among
them DRC, LVS, equivalence, gate simulation, crossings, antennas, power and
IR drop, and slack, clocks and electrical fail. Functional timing meets setup
and hold at every corner. The misses are in scan shift timing, the scan
enable and scan output nets, capacitance added by antenna diodes and the
slew of a few clock leaves, and each stands in `signoff/pending` with its
figure, cause and planned fix (`runs/signoff.rst`). None calls for an RTL
change. The project's own checks in the same `make signoff` run (clock skew,
port registers and capture registers on sign-off's parasitics, spares, scan
shift, ECO gate lists and the four-state reset simulation of the final
netlist) all pass.

The planned size of about 37,000 placed cells is missed. The gate count is at
the smallest value the specification accepts (48), and the synthesized design
still has 76,891 cells, because each gate costs about 1,500 cells for its four
lanes and their share of the dump select and bank, against the plan's estimate
of 740.

The targets of the specification are shown below against what has been
measured. Each figure names the run that gave it. Bench, coverage and mutant
figures come from `signoff run signoff/rcb.toml`, placement and tree figures
from runs E and G (`runs/runs.csv`), and the routed, sign-off and project
check figures from run H and its sign-off run (`runs/signoff.rst`), with the
clock checks on sign-off's extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.36 ns clk and 0.6 ns pclk uncertainty | WNS >= 0 | func +0.403 ns; shift -14.315 ns (misses, scan input timed against the wrong clock) | sign-off, run H |
| Hold at ff 1.95 V -40 C, 50 ps uncertainty | >= 0 | +0.016 ns in both modes | sign-off, run H |
| Results per gate and frame | >= 16 | 16 | bench, workload |
| Latency from a frame's last sample to its last result | <= 1,100 cycles | 825 | bench, workload |
| Gate count G (48 to 64, count nearest 37,000 cells) | | 48: 94,363 cells synthesized at 64, 76,891 at 48 | runs A and E |
| Placed cells | about 37,000 planned | 87,947 cells and 775,422 um2 without fill, decap and taps (123,713 instances with taps after the tree) | sign-off, run H |
| Starting utilization | 46% | 46.0% at the floorplan, 49.6% routed | run E, sign-off run H |
| Outline aspect | 5:1 | core 4,874.2 x 973.8 um (5.0:1) | run E |
| Spare groups | 2 to 3% of cell area | 193 groups, 2.30% of the routed cell area | check-spares, run H |
| Spare flip-flop within 120 um of every cell | <= 120 um | 110.9 um worst | check-spares, run H |
| Core clock skew, SRAM clock pins included | <= 0.7 ns | 0.658 ns at ss, 0.267 ns at ff | check-clocks, run H |
| Port-path registers around their mean arrival | within 0.25 ns | 0.204 ns at ss, 0.073 ns at ff | check-clocks, run H |
| SRAM port 1 capture registers against clk1 | no later than +0.1 ns | -0.004 to +0.002 ns | check-clocks, run H |
| Clock-pin slew at tt | <= 150 ps | 257 ps (misses, 244 pins) | sign-off, run H |
| Slew and capacitance limits | none over | scan enable net unbuffered, diodes over drivers' limits (misses) | sign-off, run H |
| Static IR drop per rail, 5 mW per SRAM, west-edge feed | <= 3% | 2.3% on VDD, 2.2% on VSS at 185 mW | sign-off, run H |
| Global route overflow, detailed route violations, antennas | 0 | 0, 0 and 0 | run H |
| DRC and LVS | clean | clean (the SRAMs as the kit's black boxes, density not checked) | sign-off, run H |
| Equivalence, gate simulation, crossings, structure | pass | pass | sign-off, run H |
| ECO 1 and ECO 2 gate lists | <= 30 cells each | 2 and 30 | eco-lists, run H |
| Line and branch coverage | >= 90% | 98.4% and 97.5% | coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | mutants |

Every miss of the sign-off run stands in `signoff/pending` with its figure,
and `runs/signoff.rst` gives its cause and the fix planned for the next run.
None calls for an RTL change. The ECO 2 list stands exactly at its limit of
30 cells, with estimated delays. The survivors of the mutant check, with the
reason each one cannot be seen at the ports, are in
`runs/verification_mutants.rst`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | The plan: function, clocking, memories, budgets, floorplan, respin provisions |
| doc/interface.rst | Ports, registers and every outcome seen at them, the reference for verification |
| doc/design_review.rst | Review findings R1 to R13 with their fixes and covering runs |
| runs/ | Run table and records of the runs that decided something |

## Use

The tools the project needs are on the build machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the sky130A PDK
(`$PDK_ROOT`) and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: `make test`, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make test` | Model tests, the check that the committed cases equal the generator's output, `signoff run signoff/rcb.toml --only lock,design,bench,coverage,mutants`, and the four-state reset simulation |
| `make place` | Synthesis, floorplan, global and detailed placement under `build/flow/` |
| `make cts` | The clock tree with its trunk, SRAM leaves and balancing, then setup and hold repair in both modes |
| `make grt`, `make route`, `make finish` | Global route with repair and antenna repair, detailed route and fill cells, then the final database and the merged GDS |
| `make signoff` | Everything above as needed, `signoff run signoff/rcb.toml`, then the project's checks below, with a summary in `build/signoff/make_signoff.txt` |
| `make check-clocks`, `make check-spares` | Skew with the SRAM pins, port-register spread and capture registers against clk1; spare share and reach |
| `make scan-sim`, `make eco-lists` | Trace and flush of the eight scan chains; the ECO 1 and ECO 2 gate lists, on the final database |

Each stage is redone when the content of its inputs changes, so `make
signoff` in a clean checkout rebuilds every result from the committed files.
On this machine the stages from placement to GDS took about 2.5 hours at 8
threads, detailed routing with its antenna rounds 1.9 of them, and the
sign-off run an hour at 14 jobs, most of it in DRC.

Generated files are committed with their generators: `tests/cases/` from
`model/gen_cases.py`, `doc/rcb_placed.png` from `flow/picture.py` and
`doc/rcb_routed.png` from `flow/route_picture.py`.
