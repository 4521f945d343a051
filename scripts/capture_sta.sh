#!/usr/bin/env bash
# ==============================================================================
# capture_sta.sh            Scan capture timing with one clock pulsed
# ==============================================================================
#
# scripts/capture_sta.sh [DB] [slow=SPEF fast=SPEF]
#
# DB defaults to the final database. Without SPEF files the parasitics are
# estimated from placement. CAPTURE_SDC names another mode file,
# CAPTURE_STA_WORK moves the logs (default build/capture_sta) and
# CAPTURE_STA_THREADS sets the OpenROAD threads (default 3). The exit status
# is zero only on a pass.

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${CAPTURE_STA_WORK:-$root/build/capture_sta}
threads=${CAPTURE_STA_THREADS:-3}
constraints=${CAPTURE_SDC:-$root/constraints/rcb_capture.sdc}
sram_liberty=$root/build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
start=$SECONDS

fail() {
  echo "capture_sta: FAIL $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

database=$root/build/flow/results/sky130hd/rcb/base/6_final.odb
declare -A spef=()
for argument in "$@"; do
  case $argument in
    slow=* | fast=*) spef[${argument%%=*}]=${argument#*=} ;;
    *=*) fail "unknown corner in $argument, use slow= and fast=" ;;
    *) database=$argument ;;
  esac
done

# Both corners on extraction or both on estimates
if [[ ${#spef[@]} == 1 ]]; then
  fail "SPEF given for ${!spef[*]} only, give slow= and fast= together"
fi
for file in "$database" "$constraints" "$sram_liberty" "${spef[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
constraints=$(cd "$(dirname "$constraints")" && pwd)/$(basename "$constraints")
command -v openroad > /dev/null || fail "openroad not found on PATH"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"

mkdir -p "$work"
echo "capture_sta: database $database"
echo "capture_sta: constraints $constraints"
if [[ ${#spef[@]} == 0 ]]; then
  echo "capture_sta: parasitics estimated from placement, no SPEF given"
else
  echo "capture_sta: parasitics slow ${spef[slow]}, fast ${spef[fast]}"
fi

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# One session per corner and pulsed clock
printf '%-6s %-6s %-6s %10s %10s %10s  %s\n' clock corner check worst_ns endpoints violating verdict
reasons=()
for corner in slow fast; do
  for clock in clk pclk; do
    log=$work/capture_${clock}_${corner}.log
    status=0
    CAPTURE_CLOCK=$clock CAPTURE_CORNER=$corner CAPTURE_DB=$database CAPTURE_SDC=$constraints \
      CAPTURE_SRAM_LIB=$sram_liberty CAPTURE_SPEF=${spef[$corner]:-} \
      openroad -no_init -no_splash -exit -threads "$threads" "$root/scripts/capture_sta.tcl" \
      > "$log" 2>&1 || status=$?

    verdict=$(grep '^capture_sta_session: ' "$log" | tail -n 1 || true)
    result=$(grep '^capture_sta_result ' "$log" | tail -n 1 || true)
    read -r _ _ _ check worst endpoints violating <<< "${result:-- - - - - - -}"
    if [[ $status == 0 && $verdict == "capture_sta_session: PASS" && -n $result ]]; then
      outcome=pass
    else
      outcome=FAIL
      case $verdict in
        "capture_sta_session: FAIL "*) reasons+=("$clock $corner ${verdict#capture_sta_session: FAIL }") ;;
        *) reasons+=("$clock $corner (status $status, no result in $log)") ;;
      esac
    fi
    printf '%-6s %-6s %-6s %10s %10s %10s  %s\n' "$clock" "$corner" "$check" "$worst" "$endpoints" "$violating" "$outcome"
  done
done

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

sed -n 's/^clocks  */capture_sta: clocks /p' "$work/capture_clk_slow.log" | head -n 1
echo "capture_sta: logs in $work, $((SECONDS - start)) s"
[[ ${#reasons[@]} == 0 ]] || fail "$(printf '%s; ' "${reasons[@]}" | sed 's/; $//')"
echo "capture_sta: PASS"
