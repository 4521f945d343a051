#!/usr/bin/env bash
# ==============================================================================
# apply.sh                  Revision C0 sources in a copy of the project
# ==============================================================================

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"

if [[ $# -ne 1 ]]; then
  echo "usage: c0/apply.sh FOLDER" >&2
  exit 2
fi

# C0 is B0 at 64 range gates, so its sources start as B0's
"$root/b0/apply.sh" "$1" >/dev/null
target="$(cd "$1" && pwd)"

for name in gates_rtl revision_rtl stage_copies_rtl repair_rtl tb; do
  if ! patch -d "$target" -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < "$root/c0/$name.patch"; then
    echo "apply: c0/$name.patch does not apply" >&2
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Case set at 64 gates
# ------------------------------------------------------------------------------

# The bench reads the case folder that +cases names, so the G = 48 set stays
# as released beside C0's own
rm -rf "$target/tests/cases"
cp -r "$root/tests/cases_c0" "$target/tests/"

python3 - "$root" "$target" <<'PYTHON'
import json
import os
import sys

root, target = sys.argv[1:]
base = os.path.relpath(target, root)
if base.startswith(".."):
    base = target
cases = os.path.join(base, "tests", "cases_c0")

path = os.path.join(target, "design.json")
design = json.load(open(path))
design["bench"]["data"] = [cases]
design["bench"]["plusargs"] = [f"{entry} +cases={cases}/" for entry in design["bench"]["plusargs"]]
with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
PYTHON

echo "apply: revision C0 in $target"
