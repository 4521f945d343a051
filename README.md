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
(Specification, section 6.3). Run J, built from an empty build folder at
b51da97 with its repair stage and sign-off at a5e0b93, gave **SIGNOFF
PASS** with 29 checks, but the project's clock check failed on skew: 0.742
ns at ss with the SRAM clock pins, against the limit of 0.7 ns (aim 0.55
ns). Routing had moved the sparse leaves of the slice branches up to 0.3 ns
earlier than the tree stage priced them (`runs/route.rst`, section 4.1).

The repair stage now pads the early leaves on the extracted routes
(`runs/route.rst`, section 6). Run K was built by one `make signoff` from an
empty build folder. It was launched at 595c193, and before its repair stage
began the checkout was moved to a9c9931, whose changes touch only that
stage's scripts, so every stage ran on a9c9931's files. Its routed database
before the repair stage equals run J's byte for byte. The stage put in 30
pads and routed them with no violation in the router's report, and the
clock check passed at 0.675 ns of skew at ss, but sign-off found three
misses that the pad step had not seen:
clock-pin slew at tt (338.8 ps against 150 on 89 pins), hold at ff
(-0.034 ns from `scan_in[0]` to a spare flip-flop whose leaf was padded)
and one met1 spacing error left by the held routing (`runs/signoff.rst`,
section 13). The pads were timed with the leaf net's extraction detached,
and the causes and fixes are listed in design review R24. The targets table
below gives run J's figures, which are the latest that passed sign-off.

Revision A1 has its RTL and testbench patches (`eco/`), which pass the bench
and mutants on a patched copy. Its metal-only stage (`make -f flow/a1.mk
a1`) connects 2 and 30 spare cells with no cell added, moved or resized,
and each routing session is checked again in a new session with every net
in place. On run J's database the trial t8 passed that check, and sign-off
passed `antenna`, `frozen`, `routing` and `lvs`, with no difference
below mcon in the layer XOR (`scripts/gds_xor.py`). The worst hold slack at
ff stays at A0's 0.082 ns, and the 0.016 ns of an earlier trial came from
the stage's own parasitics (Metal Change of Revision A1, section 7). A1 has
not been built from a signed-off A0, and no release has been made.

The planned size of about 37,000 placed cells is missed. The gate count is at
the smallest value the specification accepts (48), and the synthesized design
still has 76,883 logic and buffer cells, because each gate costs about 1,215
cells (four lanes of 260 cells with parallel-prefix adders, the dump select
and the tap lines), against the plan's estimate of 740 (Specification,
section 6.4).

The targets of the specification are shown below against what has been
measured. Each figure names the run that gave it. Bench, coverage and mutant
figures come from `signoff run signoff/rcb.toml`, and the routed, sign-off and
project check figures from run J and its sign-off at commit a5e0b93
(`runs/signoff.rst`, sections 9 to 11), with the clock checks on sign-off's
extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.36 ns clk and 0.6 ns pclk uncertainty | WNS >= 0 | func +1.988 ns; shift +22.498 ns | sign-off, run J |
| Hold at ff 1.95 V -40 C, 50 ps uncertainty | >= 0 | func +0.083 ns; shift +0.083 ns | sign-off, run J |
| Scan capture, one clock pulsed at 50 ns | >= 0 | setup +23.697 ns (clk), +22.498 ns (pclk) at ss; hold +0.085 and +0.181 ns at ff | capture-sta, run J |
| Results per gate and frame | >= 16 | 16 | bench, workload |
| Latency from a frame's last sample to its last result | <= 1,100 cycles | 825 | bench, workload |
| Gate count G (48 to 64, count nearest 37,000 cells) | | 48: 94,363 cells synthesized at 64, 76,891 at 48 | runs A and E |
| Placed cells | about 37,000 planned | 86,915 cells and 796,378 um2 without fill, decap and taps | sign-off, run J |
| Starting utilization | 46% | 46.0% at the floorplan, 50.0% routed (sign-off's figure) | run J |
| Outline | die at most 4,873,000 um2, aspect 4.9 to 5.1 | 4,872,473 um2 (4,894.40 x 995.52 um), aspect 4.916 | sign-off, run J |
| Spare groups | 2 to 3% of cell area | 193 groups, 2.24% of the routed cell area | check-spares, run J |
| Spare flip-flop within 120 um of every cell | <= 120 um | 109.6 um worst | check-spares, run J |
| Core clock skew, SRAM clock pins included | <= 0.7 ns (aim 0.55) | 0.742 ns at ss (misses), 0.277 ns at ff; with clock pads 0.675 ns at ss and 0.277 ns at ff, but sign-off fails (see above) | check-clocks, runs J and K |
| Port-path registers around their mean arrival | within 0.25 ns | 0.189 ns at ss, 0.073 ns at ff | check-clocks, run J |
| SRAM port 1 capture registers against clk1 | no later than +0.1 ns | -0.003 to +0.000 ns | check-clocks, run J |
| Clock-pin slew at tt | <= 150 ps | 131.0 ps, none over | sign-off, run J |
| Slew and capacitance limits | none over | none over | sign-off, run J |
| Static IR drop per rail, 5 mW per SRAM, west-edge feed | <= 3% | 2.39% on VDD, 2.24% on VSS at 188.7 mW | sign-off, run J |
| Global route overflow, detailed route violations, antennas | 0 | 0, 0 and 0 | run J |
| DRC and LVS | clean | clean (the SRAMs as the kit's black boxes, density not checked) | sign-off, run J |
| Equivalence, gate simulation, crossings, structure | pass | pass | sign-off, run J |
| ECO 1 and ECO 2 gate lists | <= 30 cells each | 2 and 30 | eco-lists, run J |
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
| doc/design_review.rst | Review findings R1 to R24 with their fixes and covering runs |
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
| `make grt`, `make route`, `make repair`, `make finish` | Global route with repair and antenna repair; detailed route and fill cells; design repair and clock pads on the extracted routes with only the changed nets routed again, in up to four sessions; then the final database and the merged GDS |
| `make signoff` | Everything above as needed, `signoff run signoff/rcb.toml`, the project's checks below, then revision A1 on that database (`signoff-a1` below), with a summary in `build/signoff/make_signoff.txt` |
| `make check-clocks`, `make check-spares` | Skew with the SRAM pins, port-register spread and capture registers against clk1; spare share and reach |
| `make scan-sim`, `make eco-lists` | Trace and flush of the eight scan chains; the ECO 1 and ECO 2 gate lists, on the final database |
| `make lockup-paths`, `make capture-sta` | Shift hold through the lockup latch at ff; scan capture with `clk` or `pclk` pulsed alone, setup at ss and hold at ff |
| `make -f flow/a1.mk a1`, `make -f flow/a1.mk signoff-a1` | Revision A1: the patched sources, their synthesis, the metal-only stage on A0's final database, the final database and GDS; then its sign-off, the layer XOR against A0 and its scan flush |
| `make views` | Hand-off views of the final layout (GDS, LEF, Liberty per corner, netlists, SPEF per corner, standalone SDC per mode), each read back once, in `build/handoff/` |

Each stage is redone when the content of its inputs changes, so `make
signoff` in a clean checkout rebuilds every result from the committed files.
On this machine run J took about 2.4 hours from the sources to the routed
database at 8 threads (synthesis to placement 20 minutes, the tree 8, global
routing 21 and detailed routing with its antenna rounds 97), and the final
stage, the sign-off command at 14 jobs (most of it in DRC) and the project
checks 68 minutes. Run K, on a host shared with other jobs, took 3.5 hours
to the routed database, 19 minutes for the repair stage with its clock pads
and 66 minutes for the sign-off command at 12 jobs.

Generated files are committed with their generators: `tests/cases/` from
`model/gen_cases.py`, `doc/rcb_placed.png` from `flow/picture.py` and
`doc/rcb_routed.png` from `flow/route_picture.py`.
