#!/usr/bin/env bash
# ==============================================================================
# apply.sh                  Revision A1 sources in a copy of the project
# ==============================================================================

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"

if [[ $# -ne 1 ]]; then
  echo "usage: eco/apply.sh FOLDER" >&2
  exit 2
fi
mkdir -p "$1"
target="$(cd "$1" && pwd)"
case "$root/" in
  "$target"/*)
    echo "apply: $target holds the project, whose sources must stay at A0" >&2
    exit 2
    ;;
esac

# ------------------------------------------------------------------------------
# A0 sources
# ------------------------------------------------------------------------------

rm -rf "$target/rtl" "$target/tb" "$target/tests" "$target/design.json"
mkdir -p "$target/tests"
cp -r "$root/rtl" "$root/tb" "$target/"
cp -r "$root/tests/cases" "$target/tests/"
cp "$root/design.json" "$target/"

# ------------------------------------------------------------------------------
# Patches, in order
# ------------------------------------------------------------------------------

for name in eco1_rtl eco2_rtl a1_revision_rtl a1_tb; do
  if ! patch -d "$target" -p1 --forward --fuzz=0 --no-backup-if-mismatch -s < "$root/eco/$name.patch"; then
    echo "apply: eco/$name.patch does not apply" >&2
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Design description of the copy
# ------------------------------------------------------------------------------

# Sign-off runs from the project root, so the copied sources are named from
# there, and the rest of the description stays with the project.
python3 - "$root" "$target" <<'EOF'
import json
import os
import sys

root, target = sys.argv[1:]
base = os.path.relpath(target, root)
if base.startswith(".."):
    base = target

path = os.path.join(target, "design.json")
design = json.load(open(path))
design["files"] = [os.path.join(base, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(base, name) for name in design["bench"]["files"]]
design["bench"]["data"] = [os.path.join(base, name) for name in design["bench"]["data"]]
with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
EOF

echo "apply: revision A1 in $target"
