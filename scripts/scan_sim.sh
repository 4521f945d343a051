#!/usr/bin/env bash
# ==============================================================================
# scan_sim.sh               Scan chain trace and shift-mode flush
# ==============================================================================
#
# scripts/scan_sim.sh [DB]
#
# DB is a placed or routed database of rcb, by default the newest of
# 6_final, 5_route, 4_cts and 3_place in the flow results. SCAN_SIM_WORK moves
# the work files (default build/scan_sim) and SCAN_SIM_THREADS sets the
# OpenROAD threads (default 4). The exit status is zero only on a pass.

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${SCAN_SIM_WORK:-$root/build/scan_sim}
threads=${SCAN_SIM_THREADS:-4}
start=$SECONDS

fail() {
  echo "scan_sim: FAIL $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

if [[ $# -gt 0 ]]; then
  database=$1
else
  results=$root/build/flow/results/sky130hd/rcb/base
  database=$(ls -t "$results"/{6_final,5_route,4_cts,3_place}.odb 2> /dev/null | head -n 1 || true)
  [[ -n $database ]] || fail "no database in $results"
fi
[[ -f $database ]] || fail "missing database $database"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
echo "scan_sim: database $database"

# ------------------------------------------------------------------------------
# Tools and kit models
# ------------------------------------------------------------------------------

for tool in openroad python3 iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macro=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$macro"; do
  [[ -f $file ]] || fail "missing $file"
done

mkdir -p "$work"

# SRAM model
# The copy gets VERBOSE 0. Its memory array is also moved ahead of the first
# block that reads it, because Icarus rejects the forward reference.
sram=$work/sky130_sram_1kbyte_1rw1r_32x256_8.v
awk '
  /^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
  { sub(/parameter VERBOSE = 1 ;/, "parameter VERBOSE = 0 ;"); print }
  /^  parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
' "$macro" > "$sram"
[[ $(grep -c 'parameter VERBOSE = 0 ;' "$sram") == 1 && $(grep -c ' mem \[0:RAM_DEPTH-1\];' "$sram") == 1 ]] ||
  fail "SRAM model copy did not take the VERBOSE and memory edits"

# ------------------------------------------------------------------------------
# Netlist and chain trace
# ------------------------------------------------------------------------------

netlist=$work/rcb_scan.v
rm -f "$netlist" "$work/scan_sim_chains.vh"
SCAN_SIM_DB=$database SCAN_SIM_NETLIST=$netlist \
  openroad -no_init -no_splash -exit -threads "$threads" "$root/scripts/scan_sim_netlist.tcl" \
  > "$work/openroad.log" 2>&1 || { tail -n 20 "$work/openroad.log"; fail "OpenROAD could not write the netlist"; }
[[ -s $netlist ]] || fail "OpenROAD wrote no netlist"
grep '^scan_sim_netlist:' "$work/openroad.log" || true

trace_status=0
python3 "$root/scripts/scan_sim_chains.py" "$netlist" --header "$work/scan_sim_chains.vh" \
  --list "$work/chains.txt" || trace_status=$?
[[ -s $work/scan_sim_chains.vh ]] || fail "chain trace wrote no parameters (status $trace_status)"

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

# The testbench goes first so that its timescale also covers the netlist and
# the SRAM model, which have none of their own. Only the kit's sequential
# primitives carry UNIT_DELAY, so every clock tree and gate settles in zero
# time and each flop's output moves 1 ns after its edge.
sources=("$root/scripts/scan_sim_tb.v" "$netlist" "$sram" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
log=$work/scan_sim.log
rm -f "$log"
compile_start=$SECONDS
echo "scan_sim: $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -I"$work" -s scan_sim_tb -o "$work/scan_sim.vvp" \
  "${sources[@]}" > "$work/compile.log" 2>&1 ||
  { grep -v 'sorry: constant selects' "$work/compile.log" | head -n 20; fail "Icarus compile error"; }
echo "scan_sim: compiled in $((SECONDS - compile_start)) s"

run_start=$SECONDS
status=0
vvp -n "$work/scan_sim.vvp" > "$log" 2>&1 || status=$?
echo "scan_sim: simulated in $((SECONDS - run_start)) s"
grep '^scan_sim_tb:' "$log" | sed 's/^scan_sim_tb:/scan_sim: flush/' || true

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

reasons=()
[[ $trace_status == 0 ]] || reasons+=("chain trace")
if [[ $status != 0 ]] || ! grep -q '^scan_sim_tb: PASS$' "$log" || grep -q '^scan_sim_tb: FAIL' "$log"; then
  reasons+=("flush (simulator status $status, log $log)")
fi
elapsed=$((SECONDS - start))
[[ ${#reasons[@]} == 0 ]] || fail "$(printf '%s and ' "${reasons[@]}" | sed 's/ and $//') after ${elapsed} s"
echo "scan_sim: PASS in ${elapsed} s"
