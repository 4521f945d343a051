#!/usr/bin/env python3
# ==============================================================================
# antenna_loads.py          Diode load against each driver's limit
# ==============================================================================

import re
import statistics
import sys

if len(sys.argv) != 3:
    sys.exit("usage: antenna_loads.py TABLE LIBERTY")
table, liberty = sys.argv[1:]
text = open(liberty).read()


# Pin attributes of one cell, read from the Liberty text
def pin_value(cell, pin, attribute):
    start = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        sys.exit(f"antenna_loads: FAIL (no cell {cell} in {liberty})")
    following = re.search(r'\n\s*cell\s*\(', text[start.end():])
    body = text[start.end():start.end() + following.start()] if following else text[start.end():]
    header = re.search(r'\n\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), body)
    if not header:
        sys.exit(f"antenna_loads: FAIL (no pin {pin} on {cell})")
    value = re.search(r'\b%s\s*:\s*([0-9.eE+-]+)' % attribute, body[header.end():])
    return float(value.group(1)) if value else None


diode = pin_value("sky130_fd_sc_hd__diode_2", "DIODE", "capacitance")
shares = []
without_limit = 0
for line in open(table):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 3:
        sys.exit(f"antenna_loads: FAIL (unparsed line {line.strip()!r})")
    net, driver, count = fields
    if driver == "-":
        without_limit += 1
        continue
    cell, pin = driver.split("/")
    limit = pin_value(cell, pin, "max_capacitance")
    if limit is None:
        without_limit += 1
        continue
    shares.append((100.0 * int(count) * diode / limit, net, driver, int(count)))

if not shares:
    sys.exit("antenna_loads: FAIL (no net with diodes and a driver limit)")
shares.sort(reverse=True)
print(f"diode pin capacitance {diode * 1000:.3f} fF, {sum(s[3] for s in shares)} diodes on {len(shares)} nets, "
      f"{without_limit} nets without a driver limit")
print(f"share of the driver's capacitance limit: median {statistics.median(s[0] for s in shares):.2f}%, "
      f"95th percentile {shares[len(shares) // 20][0]:.2f}%, worst {shares[0][0]:.2f}%")
for share, net, driver, count in shares[:5]:
    print(f"  {share:5.1f}%  {count:3d} diodes  {driver:32s} {net}")
