#!/usr/bin/env bash
# ==============================================================================
# reset_sim.sh              Four-state reset simulation in Icarus
# ==============================================================================
#
# scripts/reset_sim.sh [rtl [DIR]]     RTL of design.json, read from DIR if given
# scripts/reset_sim.sh netlist FILE    Synthesized or final netlist
#
# Work files go to build/reset_sim/, or to RESET_SIM_WORK. RESET_SIM_ID gives
# another revision's expected ID. The exit status is zero only on a pass.

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${RESET_SIM_WORK:-$root/build/reset_sim}
mode=${1:-rtl}
start=$SECONDS

fail() {
  echo "reset_sim: FAIL $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and kit models
# ------------------------------------------------------------------------------

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macro=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$cells/sky130_fd_sc_hd__blackbox.v" "$macro"; do
  [[ -f $file ]] || fail "missing $file"
done

mkdir -p "$work"
echo "reset_sim: $(iverilog -V 2>&1 | head -n 1)"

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
# Design
# ------------------------------------------------------------------------------

# Icarus cannot parse the RTL's named-member assignment pattern, so the RTL
# goes through read_slang and is simulated as the elaborated Verilog. The
# macro and the kit cells stay black boxes there and take their models below.
case $mode in
  rtl)
    source=$(cd "${2:-$root}" && pwd)
    command -v yosys > /dev/null || fail "yosys not found on PATH"
    mapfile -t files < <(python3 - "$root/design.json" "$source" << 'EOF'
import json, sys
files = json.load(open(sys.argv[1]))["files"]
files.sort(key=lambda name: name != "rtl/rcb_pkg.sv")
for name in files:
    print(f"{sys.argv[2]}/{name}")
EOF
    )
    [[ ${#files[@]} -gt 0 ]] || fail "no files in design.json"
    for file in "${files[@]}"; do
      [[ -f $file ]] || fail "missing $file"
    done
    echo "reset_sim: rtl from $source through yosys read_slang"

    design=$work/rcb_rtl.v
    rm -f "$design"
    TMPDIR=/tmp yosys -q -l "$work/yosys.log" -p "
      read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v $sram
      read_slang ${files[*]}
      hierarchy -top rcb
      proc
      flatten
      opt_clean
      bwmuxmap
      write_verilog -noattr $design" > /dev/null 2>&1 ||
      { tail -n 20 "$work/yosys.log"; fail "yosys could not elaborate the RTL"; }
    ;;
  netlist)
    [[ -n ${2:-} && -f ${2:-} ]] || fail "netlist mode needs an existing netlist file"
    design=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
    echo "reset_sim: netlist $design"
    ;;
  *)
    fail "unknown mode $mode (rtl [DIR] or netlist FILE)"
    ;;
esac

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

# The testbench goes first so that its timescale also covers the design and
# the SRAM model, which have none of their own.
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#0' -s reset_sim_tb -o "$work/reset_sim.vvp" \
  "$root/scripts/reset_sim_tb.v" "$design" "$sram" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$work/iverilog.log" 2>&1 ||
  { grep -v 'sorry: constant selects' "$work/iverilog.log" | head -n 20; fail "Icarus compile error"; }

# A netlist with scan flops has its scan outputs on the chains
plusargs=()
if [[ $mode == netlist ]] && grep -q 'sky130_fd_sc_hd__sdf' "$design"; then
  plusargs+=(+scan_inserted)
  echo "reset_sim: scan flops in the netlist, scan_out left out"
fi

# Another revision's ID, as eight hex digits
if [[ -n ${RESET_SIM_ID:-} ]]; then
  plusargs+=(+id=$RESET_SIM_ID)
fi

status=0
vvp -n "$work/reset_sim.vvp" "${plusargs[@]}" > "$work/reset_sim.log" 2>&1 || status=$?
grep '^reset_sim_tb:\|FATAL\|ERROR' "$work/reset_sim.log" || true

elapsed=$((SECONDS - start))
if [[ $status != 0 ]] || ! grep -q '^reset_sim_tb: PASS$' "$work/reset_sim.log" ||
   grep -q '^reset_sim_tb: FAIL' "$work/reset_sim.log"; then
  fail "$mode, vvp status $status, ${elapsed} s, log $work/reset_sim.log"
fi
echo "reset_sim: PASS $mode in ${elapsed} s"
