#!/usr/bin/env bash
# ==============================================================================
# apply.sh                  Revision B0 sources in a copy of the project
# ==============================================================================

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"

if [[ $# -ne 1 ]]; then
  echo "usage: b0/apply.sh FOLDER" >&2
  exit 2
fi

# B0 carries A1's function, so its sources start as A1's
"$root/eco/apply.sh" "$1" >/dev/null
target="$(cd "$1" && pwd)"

for name in revision_rtl clock_gating_rtl tb; do
  if ! patch -d "$target" -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < "$root/b0/$name.patch"; then
    echo "apply: b0/$name.patch does not apply" >&2
    exit 1
  fi
done

echo "apply: revision B0 in $target"
