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
(Specification, section 6.3). Run I was built from an empty build folder,
stage by stage, at commits bd4cd9b to e65c412, and signed off with `make
signoff` in both modes at every corner. Its verdict is SIGNOFF FAIL with 26
checks passed. One miss is left: clock-pin slew at tt, 237.85 ps against 150
on 74 of 10,025 pins, which stands in `signoff/pending`. Slack and electrical
failed in that run only because five pending rows of run H no longer matched
any miss, and those rows were removed. Shift timing, scan enable, capacitance
after antenna repair, scan output buffers, and functional setup and hold all
pass. DRC, LVS, equivalence, gate simulation, crossings, antennas, power and
IR drop pass as well. All project checks of the same run pass, and so does
the scan capture check run by hand afterwards on the same parasitics
(`runs/signoff.rst`, sections 6 and 7).

The cause of the slew miss was read from the routed database: two clock
leaves had taken 35 and 40 registers from the balancing moves after the tree,
and four capture-leaf halves reached 152 to 169 ps on one pin each. Commit
60c9c4a repairs leaf slew again after those moves. A trial of the tree step
on run I's placement split all eight leaves, but the change has not been
routed or signed off, so `make signoff` has not yet given SIGNOFF PASS. The
skew after extraction, 0.695 ns at ss, keeps the 0.7 ns limit but misses the
0.55 ns aim, and the shift hold at ff (0.041 ns) is under the flow's 0.05 ns
margin.

Revision A1 has its RTL and testbench patches (`eco/`), which pass the bench
and mutants on a patched copy, and the metal-only ECO stage, its sign-off
configuration (`signoff/rcb_a1.toml`), the layer XOR and the release are not
done yet. No release has been made.

The planned size of about 37,000 placed cells is missed. The gate count is at
the smallest value the specification accepts (48), and the synthesized design
still has 76,883 logic and buffer cells, because each gate costs about 1,215
cells (four lanes of 260 cells with parallel-prefix adders, the dump select
and the tap lines), against the plan's estimate of 740 (Specification,
section 6.4).

The targets of the specification are shown below against what has been
measured. Each figure names the run that gave it. Bench, coverage and mutant
figures come from `signoff run signoff/rcb.toml`, and the routed, sign-off and
project check figures from run I and its sign-off run (`runs/signoff.rst`),
with the clock checks on sign-off's extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.36 ns clk and 0.6 ns pclk uncertainty | WNS >= 0 | func +2.052 ns; shift +22.46 ns | sign-off, run I |
| Hold at ff 1.95 V -40 C, 50 ps uncertainty | >= 0 | func +0.069 ns; shift +0.041 ns | sign-off, run I |
| Scan capture, one clock pulsed at 50 ns | >= 0 | setup +23.698 ns (clk), +22.497 ns (pclk) at ss; hold +0.069 and +0.183 ns at ff | capture-sta, run I |
| Results per gate and frame | >= 16 | 16 | bench, workload |
| Latency from a frame's last sample to its last result | <= 1,100 cycles | 825 | bench, workload |
| Gate count G (48 to 64, count nearest 37,000 cells) | | 48: 94,363 cells synthesized at 64, 76,891 at 48 | runs A and E |
| Placed cells | about 37,000 planned | 86,724 cells and 795,617 um2 without fill, decap and taps | run I |
| Starting utilization | 46% | 46.0% at the floorplan, 48.9% routed (cells and macros over the core) | run I |
| Outline | die at most 4,873,000 um2, aspect 4.9 to 5.1 | 4,872,473 um2 (4,894.40 x 995.52 um), aspect 4.916 | sign-off, run I |
| Spare groups | 2 to 3% of cell area | 193 groups, 2.25% of the routed cell area | check-spares, run I |
| Spare flip-flop within 120 um of every cell | <= 120 um | 109.6 um worst | check-spares, run I |
| Core clock skew, SRAM clock pins included | <= 0.7 ns (aim 0.55) | 0.695 ns at ss, 0.260 ns at ff | check-clocks, run I |
| Port-path registers around their mean arrival | within 0.25 ns | 0.147 ns at ss, 0.048 ns at ff | check-clocks, run I |
| SRAM port 1 capture registers against clk1 | no later than +0.1 ns | -0.006 to +0.000 ns | check-clocks, run I |
| Clock-pin slew at tt | <= 150 ps | 237.85 ps (misses, 74 pins) | sign-off, run I |
| Slew and capacitance limits | none over | none over | sign-off, run I |
| Static IR drop per rail, 5 mW per SRAM, west-edge feed | <= 3% | 2.39% on VDD, 2.23% on VSS at 188.5 mW | sign-off, run I |
| Global route overflow, detailed route violations, antennas | 0 | 0, 0 and 0 | run I |
| DRC and LVS | clean | clean (the SRAMs as the kit's black boxes, density not checked) | sign-off, run I |
| Equivalence, gate simulation, crossings, structure | pass | pass | sign-off, run I |
| ECO 1 and ECO 2 gate lists | <= 30 cells each | 2 and 30 | eco-lists, run I |
| Line and branch coverage | >= 90% | 98.4% and 97.5% | coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | mutants |

The ECO 2 list stands exactly at its limit of 30 cells, with estimated
delays. The survivors of the mutant check, with the reason each one cannot
be seen at the ports, are in `runs/verification_mutants.rst`. The capture
mode is timed by a project check rather than by the sign-off command, which
accepts exclusive clock groups only behind a clock multiplexer
(Specification, section 11.1). No capture patterns have been generated.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | The plan: function, clocking, memories, budgets, floorplan, respin provisions |
| doc/interface.rst | Ports, registers and every outcome seen at them, the reference for verification |
| doc/integration.rst | The block as the chip sees it: pins, power, clocks, resets, port budgets, scan and revisions |
| doc/design_review.rst | Review findings R1 to R21 with their fixes and covering runs |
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
| `make lockup-paths`, `make capture-sta` | Shift hold through the lockup latch at ff; scan capture with `clk` or `pclk` pulsed alone, setup at ss and hold at ff |
| `make views` | Hand-off views of the final layout (GDS, LEF, Liberty per corner, netlists, SPEF per corner, standalone SDC per mode), each read back once, in `build/handoff/` |

Each stage is redone when the content of its inputs changes, so `make
signoff` in a clean checkout rebuilds every result from the committed files.
On this machine run I took about 2.9 hours from the sources to GDS at 8
threads (synthesis to placement 26 minutes, the tree 9, global routing 27 and
detailed routing with its antenna rounds 108), and the sign-off command 62
minutes at 14 jobs, most of it in DRC, with the project checks about 15
minutes more.

Generated files are committed with their generators: `tests/cases/` from
`model/gen_cases.py`, `doc/rcb_placed.png` from `flow/picture.py` and
`doc/rcb_routed.png` from `flow/route_picture.py`.
