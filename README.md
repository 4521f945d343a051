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

![Placed design](doc/rcb_placed.png)

The picture is the placed database of the flow (`make place`, then
`make picture`).

## Status

The design is **not signed off**. At commit 6224522 the RTL, the testbench,
the reference model and the flow through detailed placement are in place, the
bench passes every run under `signoff`, and placement meets setup and hold at
ideal clocks. A first clock tree (run F, `runs/cts.rst`) has been built with
the stock tree builder and misses its skew and capture targets. Routing, GDS
and the full sign-off run have not been made yet, so the routed, power, drop,
DRC and LVS figures below are not measured, and the RTL is not frozen.

The planned size of about 37,000 placed cells is missed. The gate count is at
the smallest value the specification accepts (48), and the synthesized design
still has 76,891 cells, because each gate costs about 1,500 cells for its four
lanes and their share of the dump select and bank, against the plan's estimate
of 740.

The targets of the specification are shown below against what has been
measured. Each figure names the run that gave it: bench, coverage and mutant
figures come from `signoff run signoff/rcb.toml` (bench and mutants in the CI run of commit 284f9e7, coverage at 6224522), placement
figures from run E in `runs/runs.csv` (commit 6224522), which
`runs/placement.rst` describes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.36 ns clk and 0.6 ns pclk uncertainty | WNS >= 0 | +1.468 ns, TNS 0, ideal clocks at placement | run E |
| Hold at ff 1.95 V -40 C, 50 ps uncertainty | >= 0 | +0.047 ns, ideal clocks at placement | run E |
| Results per gate and frame | >= 16 | 16 | bench, workload |
| Latency from a frame's last sample to its last result | <= 1,100 cycles | 825 | bench, workload |
| Gate count G (48 to 64, count nearest 37,000 cells) | | 48: 94,363 cells synthesized at 64, 76,891 at 48 | runs A and E |
| Placed cells | about 37,000 planned | 121,125 instances, 766,573 um2 of cells | run E |
| Starting utilization | 46% | 46% at the floorplan, 48.3% after placement | run E |
| Outline aspect | 5:1 | core 4,874.2 x 973.8 um (5.0:1) | run E |
| Spare groups | 2 to 3% of cell area | 193 groups, 2.67% | run E |
| Spare flip-flop within 120 um of every cell | <= 120 um | not measured | |
| Core clock skew, SRAM clock pins included | <= 0.7 ns | 1.281 ns at ss, 0.490 ns at ff (misses) | run F |
| Port-path registers around their mean arrival | within 0.25 ns | -0.207 to +0.213 ns at ss | run F |
| SRAM port 1 capture registers against clk1 | no later than +0.1 ns | up to +0.366 ns in slice 3 (misses) | run F |
| Setup and hold after the clock tree | >= 0 | -0.427 ns setup, -0.019 ns hold on APB scan data pins | run F |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | not measured | |
| ECO 1 and ECO 2 gate lists | <= 30 cells each | 2 and 30 | scripts/eco_gate_lists.sh on run E |
| Line and branch coverage | >= 90% | 98.4% and 97.5% | coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | mutants |
| Routing, DRC, LVS, antennas, power, sign-off timing | | not run | |

The ECO 2 list stands exactly at its limit of 30 cells, with one buf_4 on
each slice hop. Its delays are estimates from the placement, not timed. The
survivors of the mutant check,
with the reason each one cannot be seen at the ports, are in
`runs/verification_mutants.rst`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | The plan: function, clocking, memories, budgets, floorplan, respin provisions |
| doc/interface.rst | Ports, registers and every outcome seen at them, the reference for verification |
| doc/design_review.rst | Review findings R1 to R9 with their fixes and covering runs |
| runs/ | Run table and records of the runs that decided something |

## Use

The tools the project needs are on the build machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the sky130A PDK
(`$PDK_ROOT`) and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: `make test`, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make test` | Model tests, the check that the committed cases equal the generator's output, `signoff run signoff/rcb.toml --only lock,design,bench,mutants`, and the four-state reset simulation |
| `make place` | Synthesis, floorplan, global and detailed placement under `build/flow/` |
| `make cts` | The clock tree on the placed database, with setup and hold repair in both modes |

Generated files are committed with their generators: `tests/cases/` from
`model/gen_cases.py` and `doc/rcb_placed.png` from `flow/picture.py`.
