#!/usr/bin/env python3
# ==============================================================================
# clock_drift.py            Clock arrivals of two stages compared by group
# ==============================================================================

import re
import statistics
import sys
from collections import defaultdict


def read(path):
    arrivals = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"clock_drift: FAIL ({path}: unparsed line {line.strip()!r})")
            pin, net, slow, fast = fields
            arrivals[pin] = (net, float(slow), float(fast))
    if not arrivals:
        sys.exit(f"clock_drift: FAIL ({path} holds no pins)")
    return arrivals


# Leaves are grouped by the branch they hang from: the slice branch buffers,
# the lane clock gates, and the capture and write leaves of the SRAMs
def group(net):
    match = re.search(r"clock_slice_(\d)", net)
    if match:
        return f"slice {match.group(1)} branch"
    if "u_clock_gate" in net:
        return "lane clock gates"
    match = re.match(r"(clock_[a-z_]+?)_?\d+$", net)
    if match:
        return match.group(1)
    return "other"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_drift.py EARLIER LATER")
    earlier = read(sys.argv[1])
    later = read(sys.argv[2])
    common = sorted(set(earlier) & set(later))
    if not common:
        sys.exit("clock_drift: FAIL (no pin in both files)")

    for name, arrivals in (("earlier", earlier), ("later", later)):
        slow = [arrivals[pin][1] for pin in common]
        fast = [arrivals[pin][2] for pin in common]
        print(f"{name:8s} {len(common)} pins, ss {min(slow):.3f} to {max(slow):.3f} ns "
              f"(skew {max(slow) - min(slow):.3f}), ff {min(fast):.3f} to {max(fast):.3f} ns "
              f"(skew {max(fast) - min(fast):.3f})")

    groups = defaultdict(list)
    for pin in common:
        groups[group(later[pin][0])].append(later[pin][1] - earlier[pin][1])
    print(f"{'group':22s} {'pins':>6s} {'mean':>7s} {'least':>7s} {'most':>7s}  (ss change, ns)")
    for name in sorted(groups):
        drift = groups[name]
        print(f"{name:22s} {len(drift):6d} {statistics.mean(drift):7.3f} {min(drift):7.3f} {max(drift):7.3f}")
    drift = [later[pin][1] - earlier[pin][1] for pin in common]
    print(f"{'every pin':22s} {len(drift):6d} {statistics.mean(drift):7.3f} {min(drift):7.3f} {max(drift):7.3f}")


main()
