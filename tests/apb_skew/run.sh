#!/usr/bin/env bash
# ==============================================================================
# run.sh                    Core reset skew bench of the APB completer
# ==============================================================================
#
# tests/apb_skew/run.sh RTL_FOLDER
#
# Exit status 0 on a pass, 1 on a failure of the design and 2 when the bench
# cannot be built or run.

set -uo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
start=$SECONDS

finish() {
  echo "apb_skew: FAIL ($2)"
  exit "$1"
}

[[ $# -eq 1 ]] || finish 2 "usage: tests/apb_skew/run.sh RTL_FOLDER"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

if [[ -d $1 ]]; then
  rtl=$(cd "$1" && pwd)
elif [[ -d $root/$1 ]]; then
  rtl=$(cd "$root/$1" && pwd)
else
  finish 2 "no RTL folder $1"
fi

for tool in yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || finish 2 "$tool not found on PATH"
done

cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
design=()
for name in rcb_pkg rcb_sync rcb_reset_sync rcb_tie rcb_clock_gate rcb_apb rcb_regs; do
  design+=("$rtl/$name.sv")
done
for file in "${design[@]}" "$here/apb_skew_top.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$cells/sky130_fd_sc_hd__blackbox.v"; do
  [[ -f $file ]] || finish 2 "missing $file"
done

name=${rtl#"$root"/}
work=$root/build/apb_skew/work/${name//\//_}
mkdir -p "$work"
rm -f "$work/design.v" "$work/apb_skew.vvp" "$work/apb_skew.log"
echo "apb_skew: RTL from $rtl, work files in $work"

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

# Icarus rejects the enum assignment in the completer's next-state logic, so
# the copy top and the RTL go through read_slang and are simulated as the
# elaborated Verilog. The kit cells stay black boxes there.
TMPDIR=/tmp yosys -q -l "$work/yosys.log" -p "
  read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v
  read_slang ${design[*]} $here/apb_skew_top.sv --top apb_skew_top
  hierarchy -top apb_skew_top
  proc
  opt_clean
  write_verilog -noattr $work/design.v" > /dev/null 2>&1 ||
  { tail -n 20 "$work/yosys.log"; finish 2 "yosys could not elaborate the RTL, log $work/yosys.log"; }

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#0' -s apb_skew_tb -o "$work/apb_skew.vvp" \
  "$here/apb_skew_pkg.sv" "$here/apb_skew_master.sv" "$here/apb_skew_tb.sv" "$work/design.v" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$work/iverilog.log" 2>&1 ||
  { grep -v 'typ expression' "$work/iverilog.log" | head -n 20
    finish 2 "Icarus compile error, log $work/iverilog.log"; }

status=0
timeout 600 vvp -n "$work/apb_skew.vvp" > "$work/apb_skew.log" 2>&1 || status=$?
elapsed=$((SECONDS - start))
[[ $status == 124 ]] && finish 2 "time-out after ${elapsed} s, log $work/apb_skew.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# Failing combinations are listed one a line in the log, and by edge here
grep '^apb_skew_tb: ' "$work/apb_skew.log" | grep -v '^apb_skew_tb: fail \|  L differs in ' || true

result=$(grep '^apb_skew_tb: RESULT ' "$work/apb_skew.log" | tail -n 1)
if [[ $status != 0 ]] || grep -q '^apb_skew_tb: ERROR' "$work/apb_skew.log" || [[ -z $result ]]; then
  finish 2 "bench did not run to a verdict, vvp status $status, ${elapsed} s, log $work/apb_skew.log"
fi

read -r _ _ verdict count _ total _ <<< "$result"
case $verdict in
  PASS)
    echo "apb_skew: PASS ($count combinations of operation, phase, edge and subset, ${elapsed} s)"
    exit 0
    ;;
  FAIL)
    kinds=$(grep -E '^apb_skew_tb: [a-z_]+ +[1-9][0-9]*$' "$work/apb_skew.log" |
            awk '{printf "%s%s %s", sep, $2, $3; sep = ", "}')
    finish 1 "$count of $total combinations failed: $kinds, ${elapsed} s"
    ;;
  *)
    finish 2 "unreadable verdict '$result'"
    ;;
esac
