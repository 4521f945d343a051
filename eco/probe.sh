#!/usr/bin/env bash
# ==============================================================================
# probe.sh                  Lane clock and STATUS probes of revision A1
# ==============================================================================

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"

if [[ $# -ne 2 ]]; then
  echo "usage: eco/probe.sh A1_FOLDER BUILD_FOLDER" >&2
  exit 2
fi
a1="$(cd "$1" && pwd)"
mkdir -p "$2"
build="$(cd "$2" && pwd)"
cd "$root"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The kit's SRAM model reports every access unless told otherwise
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" > "$build/sram.v"

read -r period rtl bench < <(python3 - "$a1/design.json" <<'PY'
import json
import sys

design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"], ",".join(design["files"]), ",".join(design["bench"]["files"]))
PY
)

verilator --binary --timing --timescale 1ns/1ps -j 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --top-module rcb_a1_probe_tb --Mdir "$build/obj" -o probe \
  "$build/sram.v" eco/cell_models.sv ${rtl//,/ } ${bench//,/ } eco/rcb_a1_probe_tb.sv \
  > "$build/build.log" 2>&1

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

status=0
for test in frame_active over_range; do
  log="$build/$test.log"
  "$build/obj/probe" "+test=$test" "+period_ns=$period" > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "probe: PASS $test"
  else
    echo "probe: FAIL $test ($(grep -m1 "BENCH FAIL" "$log" || echo "no verdict")), see $log"
    status=1
  fi
done
exit $status
