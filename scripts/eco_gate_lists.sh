#!/usr/bin/env bash
# ==============================================================================
# eco_gate_lists.sh         Gate lists of revision A1 on a database
# ==============================================================================

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
results="$root/build/flow/results/sky130hd/rcb/base"

# Routed database first, else the placed one
if [[ $# -ge 1 ]]; then
  database="$1"
else
  database=""
  for stage in 6_final 5_route 3_place; do
    if [[ -f "$results/$stage.odb" ]]; then
      database="$results/$stage.odb"
      break
    fi
  done
fi
if [[ -z "$database" || ! -f "$database" ]]; then
  echo "eco_gate_lists: FAIL no database (${database:-none found in $results})"
  exit 1
fi

ECO_DB="$database" exec openroad -no_init -exit "$root/scripts/eco_gate_lists.tcl"
