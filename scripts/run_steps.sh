#!/usr/bin/env bash
# ==============================================================================
# run_steps.sh              Sign-off steps of one level, with a summary
# ==============================================================================

# Each step runs even if an earlier one failed. A step that exits 3 is a
# sign-off run whose verdict is OPEN, which is recorded as such and fails
# the level like any other miss.
set -uo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: scripts/run_steps.sh SUMMARY STEP..." >&2
  exit 2
fi
summary="$1"
shift
mkdir -p "$(dirname "$summary")"
: > "$summary"

for step in "$@"; do
  bash -c "$step"
  case $? in
    0) status=PASS ;;
    3) status=OPEN ;;
    *) status=FAIL ;;
  esac
  echo "$status  $step" >> "$summary"
done

cat "$summary"
if grep -qv '^PASS' "$summary"; then
  exit 1
fi
