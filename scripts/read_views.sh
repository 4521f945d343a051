#!/usr/bin/env bash
# ==============================================================================
# read_views.sh             Read-back of the hand-off views
# ==============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
threads=${READ_VIEWS_THREADS:-3}
sram=sky130_sram_1kbyte_1rw1r_32x256_8
sram_lib=$root/build/flow/views/$sram.lib
corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "read_views: FAIL $*"
  exit 1
}

[[ $# == 1 ]] || fail "give the hand-off folder"
[[ -d $1 ]] || fail "no folder $1"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
for tool in openroad sta yosys klayout; do
  command -v $tool > /dev/null || fail "$tool not found on PATH"
done
views=$(cd "$1" && pwd)
logs=$views/logs
kit=$PDK_ROOT/sky130A/libs.ref
sram_verilog=$kit/sky130_sram_macros/verilog/$sram.v
mkdir -p "$logs"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# One read-back with its own log. It passes on a zero exit status with its
# closing line in the log.
passed=0
failed=0
check() {
  local name=$1 closing=$2
  shift 2
  local log=$logs/read_$name.log start=$SECONDS status=0 verdict=pass
  "$@" > "$log" 2>&1 || status=$?
  if [[ $status != 0 ]] || ! grep -q "^$closing" "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
  local last
  if [[ $verdict == pass ]]; then
    last=$(grep "^$closing" "$log" | tail -n 1)
  else
    last=$(grep -E 'ERROR|Error|FAIL' "$log" | tail -n 1)
  fi
  printf '%-12s %5d s  %-4s  %s\n' "$name" $((SECONDS - start)) "$verdict" "${last:-$(tail -n 1 "$log")}"
}

files() {
  local missing=0
  for file in "$@"; do
    if [[ ! -s $views/$file ]]; then
      echo "missing or empty: $file"
      missing=1
    fi
  done
  [[ $missing == 0 ]] && echo "read_views_files: $# files present"
}

# The standalone SDC sources nothing and calls nothing of the sign-off tool
standalone() {
  local found=0
  for file in "$@"; do
    if grep -HnE '^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival::' "$views/$file"; then
      found=1
    fi
  done
  [[ $found == 0 ]] && echo "read_views_standalone: no source line or sign-off procedure in $*"
}

netlist() {
  local netlist=$1 cells=$2 define=$3
  yosys -p "read_verilog -lib $cells; read_verilog -lib $define $sram_verilog; read_verilog $views/$netlist;
    hierarchy -check -top rcb; select -assert-count 8 t:$sram; stat; log read_views_netlist: PASS"
}

lef_size=$(awk '$1 == "SIZE" {print $2, $4}' "$views/rcb.lef" 2> /dev/null)
read -r width height <<< "${lef_size:-none none}"

# ------------------------------------------------------------------------------
# Read-backs
# ------------------------------------------------------------------------------

start=$SECONDS
echo "read_views: $views"
printf '%-12s %7s  %-4s  %s\n' view seconds ok "closing line"

expected=(rcb.gds rcb.lef rcb.v rcb_pg.v rcb_func.sdc rcb_shift.sdc)
for corner in "${corners[@]}"; do
  expected+=("rcb_$corner.lib" "rcb_$corner.spef")
done
check files read_views_files files "${expected[@]}"

check standalone read_views_standalone standalone rcb_func.sdc rcb_shift.sdc

check gds read_views_gds: klayout -b -r "$root/scripts/read_views_gds.py" -rd gds="$views/rcb.gds" -rd top=rcb \
  -rd sram=$sram -rd width="$width" -rd height="$height"

check models read_views_models: env READ_VIEWS_DIR="$views" \
  openroad -no_init -no_splash -exit -threads "$threads" "$root/scripts/read_views.tcl"

check netlist read_views_netlist: netlist rcb.v "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v" ""
check netlist_pg read_views_netlist: \
  netlist rcb_pg.v "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox_pp.v" -DUSE_POWER_PINS

for mode in func shift; do
  check sdc_$mode read_views_sdc: env READ_VIEWS_DIR="$views" READ_VIEWS_MODE=$mode READ_VIEWS_CORNER=tt_025C_1v80 \
    READ_VIEWS_SRAM_LIB="$sram_lib" sta -no_init -no_splash -exit -threads "$threads" "$root/scripts/read_views_sdc.tcl"
done

# One corner per session, with the functional SDC
for corner in "${corners[@]}"; do
  check spef_${corner%%_*} read_views_sdc: env READ_VIEWS_DIR="$views" READ_VIEWS_MODE=func READ_VIEWS_CORNER=$corner \
    READ_VIEWS_SPEF=1 READ_VIEWS_SRAM_LIB="$sram_lib" \
    sta -no_init -no_splash -exit -threads "$threads" "$root/scripts/read_views_sdc.tcl"
done

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

echo "read_views: logs in $logs, $((SECONDS - start)) s"
echo "read_views: $passed passed, $failed failed"
[[ $failed == 0 ]] || fail "$failed of $((passed + failed)) read-backs"
echo "read_views: PASS"
