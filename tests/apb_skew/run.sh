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

# The pairs of operation and clk phase are shared out among APB_SKEW_JOBS
# runs of vvp side by side (3 by default)
jobs=${APB_SKEW_JOBS:-3}
[[ $jobs =~ ^[0-9]+$ ]] && ((jobs >= 1 && jobs <= 12)) || finish 2 "APB_SKEW_JOBS must be 1 to 12, not $jobs"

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

# The control late trials hold the first stage of the transfer control's own
# synchronizer, which older completers do not have
defines=()
not_run=""
if grep -qF 'reg \u_apb.reset_first ;' "$work/design.v" && grep -qF 'reg \u_apb.reset_released ;' "$work/design.v"; then
  defines+=(-DAPB_SKEW_CONTROL_SYNC)
else
  not_run=", control late not run"
  echo "apb_skew: control late trials NOT RUN, rcb_apb has no reset_first and reset_released"
fi

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#0' "${defines[@]}" -s apb_skew_tb -o "$work/apb_skew.vvp" \
  "$here/apb_skew_pkg.sv" "$here/apb_skew_master.sv" "$here/apb_skew_tb.sv" "$work/design.v" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$work/iverilog.log" 2>&1 ||
  { grep -v 'typ expression' "$work/iverilog.log" | head -n 20
    finish 2 "Icarus compile error, log $work/iverilog.log"; }

rm -f "$work"/part*.log

pids=()
trap 'kill "${pids[@]}" 2> /dev/null' INT TERM
for ((part = 0; part < jobs; part++)); do
  timeout 600 vvp -n "$work/apb_skew.vvp" "+parts=$jobs" "+part=$part" > "$work/part$part.log" 2>&1 &
  pids+=($!)
done

statuses=()
for pid in "${pids[@]}"; do
  status=0
  wait "$pid" || status=$?
  statuses+=("$status")
done
elapsed=$((SECONDS - start))

for ((part = 0; part < jobs; part++)); do
  cat "$work/part$part.log"
done > "$work/apb_skew.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# Failing combinations are listed one a line in the log, and by edge here
grep '^apb_skew_tb: ' "$work/apb_skew.log" |
  grep -v '^apb_skew_tb: \(fail\|skewed\|outcome\|NOT RUN\) \|  L differs in ' || true

# Outcomes at a skewed release by case and setup edge, summed over the runs
grep -h '^apb_skew_tb: outcome ' "$work"/part*.log |
  awk '{ name = $3
         for (i = 4; i <= NF - 4; i++) name = name " " $i
         edge = $(NF - 3)
         if (!(name in seen)) { seen[name] = 1; names[++count] = name }
         if (!(edge in place)) { place[edge] = 1; edges[++width] = edge }
         cut[name, edge] += $(NF - 2); normal[name, edge] += $(NF - 1); hung[name, edge] += $NF }
       END {
         if (count == 0) exit
         printf "apb_skew: %-13s", "setup at"
         for (j = 1; j <= width; j++) printf " %-8s", edges[j]
         print " (PSLVERR/normal/hang at a skewed release)"
         for (i = 1; i <= count; i++) {
           line = sprintf("apb_skew: %-13s", names[i])
           for (j = 1; j <= width; j++) {
             line = line sprintf(" %-8s", cut[names[i], edges[j]] "/" normal[names[i], edges[j]] "/" hung[names[i], edges[j]])
           }
           sub(/ +$/, "", line)
           print line
         }
       }'

# Every run must reach a verdict of its own
verdict=PASS
count=0
total=0
for ((part = 0; part < jobs; part++)); do
  log=$work/part$part.log
  status=${statuses[$part]}
  [[ $status == 124 ]] && finish 2 "time-out after ${elapsed} s, log $log"
  result=$(grep '^apb_skew_tb: RESULT ' "$log" | tail -n 1)
  if [[ $status != 0 ]] || grep -q '^apb_skew_tb: ERROR' "$log" || [[ -z $result ]]; then
    finish 2 "bench did not run to a verdict, vvp status $status, ${elapsed} s, log $log"
  fi

  read -r _ _ part_verdict part_count _ part_total _ <<< "$result"
  case $part_verdict in
    PASS)
      total=$((total + part_count))
      ;;
    FAIL)
      verdict=FAIL
      count=$((count + part_count))
      total=$((total + part_total))
      ;;
    *)
      finish 2 "unreadable verdict '$result' in $log"
      ;;
  esac
done

if [[ $verdict == PASS ]]; then
  echo "apb_skew: PASS ($total combinations of operation, phase, edge and subset or case$not_run, ${elapsed} s)"
  exit 0
fi

# Failure counts by kind, summed over the runs
kinds=$(grep -hE '^apb_skew_tb: [a-z_]+ +[0-9]+$' "$work"/part*.log |
        awk '!($2 in sum) { order[++n] = $2 }
             { sum[$2] += $3 }
             END {
               for (i = 1; i <= n; i++) {
                 if (sum[order[i]] != 0) { printf "%s%s %d", sep, order[i], sum[order[i]]; sep = ", " }
               }
             }')
finish 1 "$count of $total combinations failed: $kinds$not_run, ${elapsed} s"
