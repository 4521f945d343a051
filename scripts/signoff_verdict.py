#!/usr/bin/env python3
# ==============================================================================
# signoff_verdict.py        Verdict of one sign-off run, as exit code
# ==============================================================================

import json
import sys

# SIGNOFF OPEN exits 0 like a pass, so a level's step reads the verdict from
# the report instead: 0 for PASS, 3 for OPEN, 1 for anything else
if len(sys.argv) != 2:
    sys.exit("usage: signoff_verdict.py OUT_FOLDER")
path = f"{sys.argv[1]}/report.json"
try:
    with open(path) as stream:
        verdict = json.load(stream)["verdict"]
except (OSError, ValueError, KeyError) as error:
    print(f"signoff_verdict: FAIL (can't read the verdict of {path}: {error})")
    sys.exit(1)

print(f"signoff_verdict: {verdict} ({path})")
if verdict == "PASS":
    sys.exit(0)
sys.exit(3 if verdict == "OPEN" else 1)
