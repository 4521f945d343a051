# Begonia-RCB range correlator bank

`rcb` is a four-receiver PMCW range correlator bank with Hadamard MIMO decoding
for a 24 GHz corner radar. Each cycle of the 82.5 MHz chip clock it takes one
complex 6-bit sample per receiver, correlates it against a 512-chip base
sequence over 48 range gates, accumulates period sums in eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, and decodes four Walsh-coded
transmitters into 16 results per gate and frame on a valid/ready stream. The
registers are reached over APB3 on an asynchronous 50 MHz clock. The block is
implemented flat in sky130hd as a 5:1 strip between the receive front end and
the DSP subsystem. Revision A0 and its metal-only respin A1 form release 1.0,
B0 is an all-layer revision for the same slot with A1's function and less
area and power (release 1.1), and C0 is B0 at the 64 range gates that the
specification planned, with 1,024 results per frame, in the same slot
(release 1.2). C0 with three RTL repairs and its SRAM inputs held to 0.5 ns
of slew was signed off by run C0-R7 as release 1.3. C0 with a further
repair of the APB completer's view of the core reset was signed off by run
C0-R13 as release 1.4.

![Routed design](doc/rcb_routed.png)

The picture shows the metal layers of run M's routed GDS (`make finish`,
then `make route-picture`). The eight SRAMs sit in one row along the south edge,
with the logic band above them. `doc/rcb_placed.png` shows the placed cells,
`doc/rcb_b0_routed.png` run B0-2's routed GDS of revision B0, and
`doc/rcb_c0_placed.png` the placed cells of revision C0 in trial C0-t2, four
slices of 64 lanes over their SRAM pairs, and `doc/rcb_c0_routed.png` the
metal layers of C0's routed GDS from run C0-R13 (release 1.4).

## Status

Each release is signed off by its own `make signoff` run, chosen by
`RELEASE`, since all four levels do not fit one working session of this
machine. The releases, the runs that passed and the commands that rebuild
them are listed below. Releases 1.0 and 1.1 were rebuilt together by run N
with the Makefile of commit 48b10d0, whose `make signoff` built all three
levels; the per-release target of the current Makefile was not run for them.

| Release | Levels | Run that passed | Commit | Rebuild |
|---|---|---|---|---|
| 1.0 | `rcb` (A0), `rcb_a1` (A1) | run M and A1 on it; rebuilt by run N | 7f99326; run N at 48b10d0 | `git checkout 48b10d0 && make signoff` |
| 1.1 | `rcb_b0` (B0) | run N | 48b10d0 | `git checkout 48b10d0 && make signoff` |
| 1.2 | `rcb_c0` (C0) | run C0-R3 | 2ac1afa | `git checkout 2ac1afa && make signoff RELEASE=1.2` |
| 1.3 | `rcb_c0` (C0 with its repairs) | run C0-R7 | 49dd373 | `git checkout 683abce && make signoff RELEASE=1.3` |
| 1.4 | `rcb_c0` (C0 with its repairs and the completer's own reset synchronizer) | run C0-R13 (on the build of run C0-R11) | bbfb7f0 | `make signoff RELEASE=1.4` |

Revision A0 is **signed off**. Run M, built by one `make signoff` from an
empty build folder at commit 569e130, gave **SIGNOFF PASS** for
`signoff/rcb.toml` (28 checks passed; lock, frozen, rebuilt, levels,
faults and record not applicable) and passed every project check, in
13,695 s at 8 threads and 12 sign-off jobs (`runs/signoff.rst`, sections
16 to 19). The RTL is frozen at commit c0c0329 (Specification, section
6.3). The lock was not compared inside the worktree that ran it; the
command's lock check passed on the same commit in the main checkout. What
is still short of the plan: the skew aim of 0.55 ns is missed (0.675 ns at
ss against the 0.7 ns limit), hold at ff meets the flow's 0.05 ns margin
by 0.2 ps, the tree builder's 1,082 dummy loads are kept, the SRAM timing
is estimated from its typical view, and metal density is not part of the
sign-off configuration. The kit's density deck passed on run M's GDS in a
drc-only run of its own (`runs/signoff.rst`, section 20), and it checks a
whole-die maximum only.

Revision A1 is **signed off** on run M's database. `make -f flow/a1.mk
signoff-a1` at commit 0a5a6af applied the RTL and testbench patches of
`eco/` to a copy, connected 2 and 30 spare cells by metal only, with no cell
added, removed, resized or moved, and routed them in four sessions to a
clean check. Its sign-off on `signoff/rcb_a1.toml` gave **SIGNOFF PASS**
(29 checks passed; lock, rebuilt, levels, faults and record not
applicable), with `frozen`, `equiv` and `rtl` passing, and the layer XOR
against run M's GDS (`scripts/gds_xor.py`) found all 34 layers below mcon
equal (Metal Change of Revision A1, section 8). The scan flush of A1 passed
in the same make run, which took 6,155 s. The hand-off views of both revisions were built by `make
views` and each of their 11 read-backs passed.

**Release 1.0** is A0 from run M and A1 built on it, with the sources and
sign-off configurations of commit 7f99326 (later commits change documents
only). `signoff run --release` from the main checkout on those layouts gave
SIGNOFF PASS at both levels: `rcb` with 30 checks passed, lock and record
among them, and `rcb_a1` with 31 (`runs/signoff.rst`, section 21). Run N
below rebuilt both levels with `make signoff` from an empty build folder:
A0's recorded figures came out equal to run M's, and A1's within the last
digits of setup, hold and wire length.

Revision B0 is **signed off and released as release 1.1**. Its sources are
A1's with the ID revision field at 0xB0 and clock gates on the enable
registers of the butterflies, result FIFOs and base sequence (`b0/apply.sh`,
Specification, section 13), built as the flow variant of `flow/b0.mk` in
A0's outline, with Brent-Kung carries, the lanes alone through ABC in the
generic pass (`flow/synth_modules.tcl`), a tree without the builder's dummy
loads and with the new gates on buffers of their own, 25 percent repair
margins, a 10 percent antenna ratio margin with jumps first, and a repair
stage that routes again any held net under a cell it changes
(`runs/b0.rst`). Run N, one `make signoff SIGNOFF_ARGS=--record` from an
empty build folder at commit 48b10d0, built and signed off all three levels
in 20,705 s, with every step of its summaries passing: **SIGNOFF PASS** for
`rcb` (28 checks passed), `rcb_a1` (29, with the layer XOR and A1's scan
flush) and `rcb_b0` (28), every project check of A0 and of B0, and B0's
pin check against the pin plan and A0's database (`runs/b0.rst`, section
11). B0 came out equal to run B0-2 of commit 087c64b, the second of the
three attempts that a missed target allows, to the last digit of its
recorded figures, and met all three targets: 60,293 placed cells against
62,000, 680,159 um2 against 700,000 and 149.5 mW against 170.

**Release 1.1** is B0 from run N, with the sources and sign-off
configuration of commit 48b10d0 (later commits change documents and the
record only). `signoff run signoff/rcb_b0.toml --release` from the main
checkout on run N's build gave SIGNOFF PASS with 30 checks passed, lock and
record among them. The hand-off views of B0 were built by `make views` on
run N and all 11 read-backs passed.

B0's skew in run N (0.625 ns at ss) meets the
0.7 ns limit but misses the 0.55 ns aim that B0-1 met, and its clock-pin
slew at tt passes the 150 ps limit by 0.13 ps. B0's starting utilization is
43.7 percent at the floorplan, because the slot fixes its outline, and that
miss of the 46 percent floorplan rule is listed in `signoff/pending`.

Revision C0 is **signed off**, and it is **release 1.2**. Its sources
are B0's at 64 gates with the ID revision field at 0xC0 and one copy of each
slice's lane stage per lane clock group (`c0/apply.sh`, Specification,
section 14). Its bench passes every run with 1,024 results per frame, a
latency of 1,097 cycles, 98.5 and 97.9 percent coverage and 29 of 30 and
20 of 20 mutants (`make bench-c0`). Run C0-R3, one `make signoff
RELEASE=1.2 SIGNOFF_ARGS=--record` from an empty build folder at commit
2ac1afa, ran without a failed step in 8,010 s at 14 threads and gave
**SIGNOFF PASS** for `signoff/rcb_c0.toml` (29 checks passed; frozen,
rebuilt, levels, faults and record not applicable). Every project check
passed: check-clocks, check-spares, check-pins, scan-sim, capture-sta,
lockup-paths and the netlist reset simulation (`runs/c0.rst`, section 10).
`signoff run signoff/rcb_c0.toml --release` on that build gave SIGNOFF PASS
with 30 checks passed, the lock and the record among them, and `make views`
on it wrote C0's hand-off views, with all 11 read-backs passed. The release
run's pin check compares C0 with the pin plan only; run on C0-R3's database
against A0's floorplan database, built from the same sources, it found no
difference either. Run C0-R3 repeated run C0-R2 (`runs/c0.rst`, section 9)
step for step, and its record rows equal C0-R2's. C0-R2 had passed the same
checks but was resumed once by hand after a fault in the Makefile, now
fixed, so it did not count as the release run.

C0 met its skew after two fixes found on the way (`runs/c0.rst`, sections 5
to 8). The tree step checks crowded nets again after its leaf slew repair,
and the repair stage routes the clock trunk again on met3 and met4 before it
extracts (`flow/route_trunk.tcl`), since the global router had put 1,022 um
of the west half net on met1 and the west quarter had come 0.43 ns late.
Skew at ss went from 0.809 ns in run C0-R1 to 0.495 ns in run C0-R2, under
the 0.55 ns aim, with no clock pad after routing. What is still short for
release 1.2: the pin check against A0's routed database, since A0 was not
routed in the same build folder, and the repair stage's mend rounds, which
took ten checks in runs C0-R2 and C0-R3 because the trunk nets were routed
again in rounds where the check had also named neighbours that could move.

C0 with its repairs is **signed off**, and it is **release 1.3**. Its sources
are release 1.2's with three RTL repairs in `c0/repair_rtl.patch`
(Specification, section 14.1): a frame abandoned after its chip 63 keeps the
drain's deadline, so a held drain no longer delivers results that the
abandoned frame overwrote; the APB completer's transfer control sees the core
reset and the acknowledge through registers on `pclk`, so a fall of `rst_n`
close to a `pclk` edge can no longer leave a transfer open, except in the
`pclk` cycle after the copy of the core reset is released (fault 7 of the
Integration Guide, section 8.5, repaired in release 1.4); and CTRL
loads only while the access flag is set, so a CTRL write that a core reset
cut in test mode no longer lands. The SRAM's data and control inputs are held
to 0.5 ns of slew by the flow's run-time view, and check-clocks fails any of
them above it, because an SDC slew limit names only the design, ports and
clocks (Specification, section 7.3). C0's bench has a run for the first and
third repair that fails without them, and `tests/apb_skew` models the core
reset reaching the completer's registers at different times (`make
apb-skew`). As it stood at release 1.3, A0's completer failed 5,024 of
36,096 combinations, 1,824 of them hangs, and C0's passed all
(`runs/c0.rst`, section 11).

Run C0-R7 built release 1.3 in a fresh clone with an empty build folder at
14 threads, in two make calls: `make -f flow/c0.mk c0-route THREADS=14` at
commit 2e2bc0f through detailed route, then `make signoff RELEASE=1.3
SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` at commit 49dd373, which found only
the repair stage's inputs changed and ran from there, 9,042 s in all. It gave
**SIGNOFF PASS** for `signoff/rcb_c0.toml` (29 checks passed; frozen,
rebuilt, levels, faults and record not applicable) and every project check
passed: check-clocks, check-spares, check-pins, scan-sim, capture-sta,
lockup-paths and the netlist reset simulation (`runs/c0.rst`, section 11.7).
`signoff run signoff/rcb_c0.toml --release` on C0-R7's build gave SIGNOFF
PASS with 30 checks passed, the lock and the record among them, and `make -f
flow/c0.mk views HANDOFF_SIGNOFF=build/signoff/rcb_c0` wrote its hand-off
views, with all 11 read-backs passed. Commits after 49dd373 change documents
and the record only, so `make signoff RELEASE=1.3` in a clean checkout of
commit 683abce rebuilds release 1.3 in one call. The repair stage resizes
the tree pads whose leaves routing made late,
pads the leaves that hold early port registers, lets a mend round route the
nets of a cell that a marker names, and judges the router's own markers by
its check with every net in place. Earlier attempts are recorded in
`runs/c0.rst`: C0-R5 missed the skew limit (0.832 ns) and stopped on a
short that its mend rounds did not clear, and C0-R6 passed sign-off but
failed check-clocks on the port registers (0.315 ns against 0.25 ns), and
did not count because a make of the routed picture rebuilt stages in its
build folder while sign-off ran. What is still short in release 1.3: the
skew aim of 0.55 ns is missed (0.637 ns at ss, limit 0.7 ns), the latest
pins lying behind a tree pad in slice 2's branch that even a `clkbuf_16`
leaves late; hold at ff (+0.044 ns) passes but is under the flow's 0.06 ns
margin; and the pin check compares C0 with the pin plan only, since A0's
routed database is not built in the same folder.

Release 1.4 is **signed off**. Its sources are release 1.3's with one
more repair of the APB completer in `c0/repair_rtl.patch` (Specification,
section 14.1). The transfer control now sees the core reset only through a
two-flop synchronizer of its own, whose last stage has no reset, so a fall of
`rst_n` in the `pclk` cycle after the copy of the core reset is released can
no longer reach its registers between edges (fault 7 of the Integration
Guide, section 8.5). The request is loaded from the transfer control's record
of it, since the copy and the new synchronizer can leave reset a cycle apart.
`make bench-c0` passes with 1,024 results per frame, a latency of 1,097
cycles, 98.5 and 98.0 percent coverage and 29 of 30 and 20 of 20 mutants.
`make apb-skew` now also places the transfer's setup phase at the copy's
release edge with a second fall of `rst_n` after it, and holds either first
stage through the release edge. C0's completer passes all 50,832
combinations, release 1.3's fails 896 (384 hangs, all at the first edge
after the release) and A0's fails 9,824 (`runs/c0.rst`, section 12).

Release 1.4 was built in one build folder by three runs of `make signoff
RELEASE=1.4 SIGNOFF_ARGS=--record SIGNOFF_JOBS=12` at 14 threads, each going
on from the stages whose inputs had not changed. Run C0-R11 built it from an
empty build folder (commits b97fc16 and 3c318e0) through the repair stage:
4,459,819 um of wire with no violation after detailed route, seven late tree
buffers split in two (`flow/route_split.tcl`), and 73 clock pads after
routing. Its route checks stopped at one met3 spacing of 0.025 um between the
trunk and the pad of a supply via stack, and run C0-R12 (commit 0ebe5f2),
which blocked such markers, only moved them to other pads. Where a met4
stripe crosses a met1 rail its via stack closes the met3 tracks beside its
pad, and the open tracks across the stripes there were held by signal nets.
Since commit bbfb7f0 a trunk marker against such a pad takes that one stack
out, and a trunk net beside a signal net that the mend routes again stays
held. Run C0-R13 at that commit began at the mend stage, took out three VSS
stacks, and came clean at the fifth check (135, 9, 3, 2 and 0 violations).
The sign-off command gave **SIGNOFF PASS rcb_c0: 29 passed**, and every
project check passed: setup +0.168 ns at ss, hold +0.058 ns at ff, clk skew
0.530 ns at ss and 0.219 ns at ff, port registers 0.087 ns off their mean,
177.3 mW at tt and 2.28 and 2.14 percent of static drop (`runs/c0.rst`,
sections 12.9 to 12.11). `signoff run signoff/rcb_c0.toml --release` on
C0-R13's build, from a clean checkout of commit 7160eb4, which adds its
record, gave SIGNOFF PASS with 30 checks passed, the lock and the record
among them, and `make -f flow/c0.mk views HANDOFF_SIGNOFF=build/signoff/rcb_c0`
wrote its hand-off views, with all 11 read-backs passed. What is still short in
release 1.4: hold at ff passes but is 2 ps under the flow's 0.06 ns margin,
the three rails lost one via stack each (the drop check passed with them
out), and the pin check compares C0 with the pin plan only. Release 1.3
carries fault 7, and release 1.4 repairs it.

Releases 1.0 to 1.3 keep their sources as released. Releases 1.0 to 1.2
carry the faults that release 1.3 repairs, and releases 1.0 to 1.3 carry
fault 7. All releases carry two more that were found by simulation and are
not repaired: a SEQ write or SEQ address around a core reset with `clk`
stopped, and handshakes started while `presetn` is low. The Integration
Guide, section 8.5, lists which release carries which fault and how a chip
avoids each.

The planned size of about 37,000 placed cells is missed. The gate count is at
the smallest value the specification accepts (48), and the synthesized design
still has 76,883 logic and buffer cells, because each gate costs about 1,215
cells (four lanes of 260 cells with parallel-prefix adders, the dump select
and the tap lines), against the plan's estimate of 740 (Specification,
section 6.4).

The targets of the specification are shown below against what has been
measured on each revision. A0's figures come from run M at commit 569e130
(`runs/signoff.rst`, sections 16 to 18), A1's from its sign-off on run M's
database at commit 0a5a6af, and B0's from run N (`make signoff` at commit 48b10d0,
`runs/b0.rst`, section 11), whose B0 equals run B0-2 of commit 087c64b
(section 10), and C0's from run C0-R3 (`make signoff RELEASE=1.2`
from an empty build folder at commit 2ac1afa, `runs/c0.rst`, section 10),
whose figures equal those of run C0-R2 (section 9), and those of release 1.3
from run C0-R7 (`make signoff RELEASE=1.3` at commit 49dd373, section
11.7), and those of release 1.4 from run C0-R13 (`make signoff
RELEASE=1.4` at commit bbfb7f0, section 12.11). Sign-off figures come from
`signoff run`, and the clock, spare, pin and capture figures from the
project's checks on sign-off's extracted parasitics. Bench, coverage and
mutant figures come from `make bench`, `make bench-b0`, `make bench-c0` and, for A1,
`signoff run eco/rcb_a1_bench.toml`.

| Target | Limit | A0, run M | A1, on run M | B0, run N | C0, run C0-R3 (release 1.2) | C0, run C0-R7 (release 1.3) | C0, run C0-R13 (release 1.4) |
|---|---|---|---|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.36 ns clk and 0.6 ns pclk uncertainty | WNS >= 0 | func +1.985 ns; shift +22.498 ns | func +1.989 ns; shift +22.497 ns | func +0.254 ns; shift +21.726 ns | func +0.151 ns; shift +22.388 ns | func +0.057 ns; shift +21.213 ns | func +0.168 ns; shift +21.550 ns |
| Hold at ff 1.95 V -40 C, 50 ps uncertainty | >= 0 | func +0.050 ns; shift +0.050 ns | +0.051 ns | func +0.076 ns; shift +0.076 ns | func +0.082 ns; shift +0.082 ns | func +0.044 ns; shift +0.044 ns | func +0.058 ns; shift +0.058 ns |
| Hold at ss and tt, both modes | >= 0 | pass (shift at ss +0.246 ns) | pass | pass (shift at ss +0.373 ns) | pass (shift at ss +0.372 ns) | pass (shift at ss +0.318 ns) | pass (shift at ss +0.354 ns) |
| Scan capture, one clock pulsed at 50 ns | >= 0 | setup +23.697 ns (clk), +22.498 ns (pclk); hold +0.087 and +0.181 ns | not run | setup +23.642 and +21.726 ns; hold +0.114 and +0.201 ns | setup +23.759 and +23.298 ns; hold +0.099 and +0.185 ns | setup +23.487 and +21.213 ns; hold +0.110 and +0.204 ns | setup +23.622 and +22.816 ns; hold +0.068 and +0.186 ns |
| Results per gate and frame | >= 16 | 16 | 16 | 16 | 16 (`make bench-c0`) | 16 (sign-off bench) | 16 (sign-off bench) |
| Results per frame, fewest of the workload run | C0 at least 1,024 | 768 (16 a gate, 48 gates) | as A0 | as A0 | 1,024 (`make bench-c0`) | 1,024 (sign-off bench) | 1,024 (sign-off bench) |
| Latency from a frame's last sample to its last result | <= 1,100 cycles | 825 | 825 | 825 | 1,097 (`make bench-c0`) | 1,097 (sign-off bench) | 1,097 (sign-off bench) |
| Gate count G (48 to 64, count nearest 37,000 cells) | | 48 (94,363 cells synthesized at 64, 76,891 at 48) | 48 | 48 (52,575 cells synthesized) | 64 (65,891 cells synthesized) | 64 (65,273 cells synthesized) | 64 (65,278 cells synthesized) |
| Placed cells without fill, decap and taps | about 37,000 planned; B0 at most 62,000 | 86,944 | 86,944 | 60,293 | 74,165 | 73,723 | 73,682 |
| Cell area | B0 at most 700,000 um2 | 796,702 um2 | 796,702 um2 | 680,159 um2 | 846,710 um2 | 845,214 um2 | 845,448 um2 |
| Power at tt on the workload, 5 mW per SRAM | B0 at most 170 mW, C0 at most 189 mW | 188.9 mW | 183.8 mW | 149.5 mW | 177.3 mW | 177.2 mW | 177.3 mW |
| Starting utilization | 46% | 46.0% at the floorplan, 50.0% routed | as A0 | **43.7%** at the floorplan (pending, fixed slot), 46.5% routed | 46.8% at the floorplan, 51.1% routed | 46.6% at the floorplan, 51.1% routed | 46.6% at the floorplan, 51.1% routed |
| Outline | die at most 4,873,000 um2, aspect 4.9 to 5.1 | 4,872,473 um2 (4,894.40 x 995.52 um), aspect 4.916 | as A0 | as A0 | as A0 | as A0 | as A0 |
| Pins, pin order, outline and supply pins against A0 | equal | the pin plan (`flow/pin_plan.txt`) | equal | equal to the plan and to A0's database (check-pins in run N) | equal to the plan (check-pins in run C0-R3) and to A0's floorplan database | equal to the plan (check-pins in run C0-R7) | equal to the plan (check-pins in run C0-R13) |
| Spare groups | 2 to 3% of cell area | 193 groups, 2.24% | as A0 | 193 groups, 2.63% | 193 groups, 2.11% | 193 groups, 2.11% | 193 groups, 2.12% |
| Spare flip-flop within 120 um of every cell | <= 120 um | 109.6 um | as A0 | 102.3 um | 110.7 um | 109.8 um | 110.7 um |
| Core clock skew, SRAM clock pins included | <= 0.7 ns (aim 0.55) | 0.675 ns at ss, 0.277 ns at ff (aim missed) | 0.676 ns | 0.625 ns at ss, 0.212 ns at ff (aim missed) | 0.495 ns at ss, 0.188 ns at ff (aim met) | 0.637 ns at ss, 0.241 ns at ff (aim missed) | 0.530 ns at ss, 0.219 ns at ff (aim met) |
| Clock tree dummy loads and clock pads after routing | | 1,082 loads, 29 pads | as A0 | 0 loads, 0 pads | 0 loads, 0 pads after routing | 0 loads; 5 tree pads resized and 69 pads after routing | 0 loads; 7 tree buffers split, 1 tree pad resized and 73 pads after routing |
| Port-path registers around their mean arrival | within 0.25 ns | 0.189 ns at ss, 0.073 ns at ff | as A0 | 0.158 ns at ss, 0.059 ns at ff | 0.186 ns at ss, 0.045 ns at ff | 0.154 ns at ss, 0.045 ns at ff | 0.087 ns at ss, 0.035 ns at ff |
| SRAM port 1 capture registers against clk1 | no later than +0.1 ns | -0.003 to +0.000 ns | as A0 | -0.003 to -0.000 ns | -0.002 to +0.003 ns | -0.002 to +0.000 ns | -0.002 to +0.001 ns |
| Clock-pin slew at tt | <= 150 ps | 131.0 ps | pass | 149.9 ps (0.13 ps under the limit) | 107.95 ps | 119.7 ps | 135.1 ps |
| Slew and capacitance limits | none over | none over | none over | none over (SRAM pins at most 1.309 ns at ss) | none over | none over (SRAM data and control inputs at most 0.469 ns at ss, limit 0.5 ns) | none over (SRAM data and control inputs at most 0.468 ns at ss, limit 0.5 ns) |
| Static IR drop per rail, 5 mW per SRAM, west-edge feed | <= 3% | 2.39% VDD, 2.24% VSS | pass | 1.95% VDD, 1.70% VSS | 2.26% VDD, 2.12% VSS | 2.25% VDD, 2.10% VSS | 2.28% VDD, 2.14% VSS |
| Global route overflow, detailed route violations, antennas | 0 | 0, 0 and 0 | 0 | 0, 0 and 0 | 0, 0 and 0 | 0, 0 and 0 | 0, 0 and 0 |
| DRC and LVS | clean | clean (SRAMs as the kit's black boxes); density deck passes in a drc-only run | clean | DRC clean with the density deck; LVS clean | DRC clean with the density deck; LVS clean | DRC clean with the density deck; LVS clean | DRC clean with the density deck; LVS clean |
| Equivalence, gate simulation, crossings, structure | pass | pass | pass | pass | pass | pass | pass |
| ECO 1 and ECO 2 gate lists | <= 30 cells each | 2 and 30 | 2 and 30 connected | in the RTL | in the RTL | in the RTL | in the RTL |
| A1: cells added, removed, resized or moved; layers below mcon against A0 | 0; no difference | | 0; 34 layers equal | |  |  |  |
| Line and branch coverage | >= 90% | 98.4% and 97.5% | 98.4% and 97.5% | 98.4% and 97.4% | 98.5% and 97.9% | 98.5% and 98.0% | 98.5% and 98.0% |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | 26 of 30 and 19 of 20 | 26 of 30 and 19 of 20 | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 |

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
| doc/design_review.rst | Review findings R1 to R24, for revision B0 B1 to B5 and for revision C0 C1 to C5, with their fixes and covering runs |
| runs/ | Run table and records of the runs that decided something; `runs/b0.rst` for revision B0, `runs/c0.rst` for revision C0 |

## Use

The tools the project needs are on the build machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the sky130A PDK
(`$PDK_ROOT`) and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: `make test` with the three benches side by side, the flow through global placement with its checks and `signoff run --early` on that database, for A0, B0 and C0 |
| `make test` | Model tests, the check that both committed case sets equal the generator's output, `signoff run --only lock,design,bench,coverage,mutants` for A0, B0 and C0 (`make bench`, `make bench-b0`, `make bench-c0`), the four-state reset simulation and the completer's reset skew testbench (`make apb-skew`, which requires A0's completer to fail and C0's to pass) |
| `make place` | Synthesis, floorplan, global and detailed placement under `build/flow/` |
| `make cts` | The clock tree with its trunk, SRAM leaves and balancing, then setup and hold repair in both modes |
| `make grt`, `make route`, `make trunk`, `make repair`, `make mend`, `make finish` | Global route with repair and antenna repair; detailed route and fill cells; the trunk nets routed again on a variant's own layers (C0: met3 and met4), extracted, and in C0 each late tree buffer split in two and extracted again; design repair on the extracted routes, faster tree pads where routing made their leaves late (C0), and clock pads on early leaves and on leaves that hold early port registers, with only the changed nets routed again; that routing checked in sessions of their own and routed again where a check finds errors, in up to ten rounds (`mend`); then the final database and the merged GDS |
| `make signoff RELEASE=1.0`, `1.1` or `1.4` | One release from the sources to GDS, the sign-off command and the project's checks: 1.0 is A0 (`signoff run signoff/rcb.toml` and the checks below) and then A1 on its database (`signoff-a1` below), 1.1 is B0 (`signoff-b0` below) and 1.4, the default, is C0 with its repairs (`signoff-c0` below); releases 1.2 and 1.3 are rebuilt at their own commits; a level passes only on the verdict PASS, and the summary in `build/signoff/make_signoff_release.txt` names the release, its levels and the commit |
| `make check-clocks`, `make check-spares` | Skew with the SRAM pins, port-register spread, capture registers against clk1 and the largest SRAM input slew (0.5 ns); spare share and reach |
| `make scan-sim`, `make eco-lists` | Trace and flush of the eight scan chains; the ECO 1 and ECO 2 gate lists, on the final database |
| `make lockup-paths`, `make capture-sta` | Shift hold through the lockup latch at ff; scan capture with `clk` or `pclk` pulsed alone, setup at ss and hold at ff |
| `make -f flow/a1.mk a1`, `make -f flow/a1.mk signoff-a1` | Revision A1: the patched sources, their synthesis, the metal-only stage on A0's final database, the final database and GDS; then its sign-off, the layer XOR against A0 and its scan flush |
| `make -f flow/b0.mk b0`, `make -f flow/b0.mk signoff-b0` | Revision B0: its sources from A1's, its own flow variant from synthesis to GDS in A0's outline; then its sign-off on `signoff/rcb_b0.toml` and every project check of A0 but the ECO gate lists, with the pin check |
| `make -f flow/c0.mk c0`, `make -f flow/c0.mk signoff-c0` | Revision C0: its sources from B0's (`c0/apply.sh`), its own flow variant from synthesis to GDS in A0's outline; then its sign-off on `signoff/rcb_c0.toml` with the same project checks as B0 |
| `make -f flow/c0.mk unit-slack` | Worst setup slack by unit on a variant's tree database at ss |
| `make check-pins` | Pins, their order, supply pins and outline against `flow/pin_plan.txt` and, with `CHECK_PINS_A0`, against A0's database |
| `make views` | Hand-off views of the final layout (GDS, LEF, Liberty per corner, netlists, SPEF per corner, standalone SDC per mode), each read back once, in `build/handoff/`; B0's with `HANDOFF_VARIANT=b0 HANDOFF_SIGNOFF=build/signoff/rcb_b0` |

Each stage is redone when the content of its inputs changes, so `make
signoff` in a clean checkout rebuilds every result from the committed files.
On this machine run M took 3.8 hours in all at 8 threads: 2.4 hours from
the sources to the routed database (synthesis to placement 20 minutes, the
tree 9, global routing 19 and detailed routing with its antenna rounds 97),
18 minutes for extraction and the repair stage with its clock pads and
checks, 50 minutes for the sign-off command at 12 jobs (most of it in DRC)
and 12 minutes for the project checks. Revision A1 then adds its stage and
its own sign-off, about 1.7 hours. In the `make signoff` at commit 087c64b,
B0's stream took 1.9 hours in its timed stages to GDS at 7 threads (global route 28 minutes,
detailed route 62) and 46 minutes for its sign-off at 6 jobs, beside the A0
stream (`runs/b0.rst`, section 10), so `make signoff` is bounded by the A0
and A1 stream.

Generated files are committed with their generators: `tests/cases/` from
`model/gen_cases.py` and `tests/cases_c0/` from `model/gen_cases.py --gates
64 --out tests/cases_c0`, `doc/rcb_placed.png` and `doc/rcb_c0_placed.png`
from `flow/picture.py` and
`doc/rcb_routed.png`, `doc/rcb_b0_routed.png` and `doc/rcb_c0_routed.png` from `flow/route_picture.py`,
and `flow/pin_plan.txt` from `scripts/pin_plan.tcl`.
