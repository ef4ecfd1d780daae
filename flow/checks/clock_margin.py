#!/usr/bin/env python3
"""Every region of the clock report (func, slow corner) inside the specification's window of insertion
delay with 30 ps held at each end, so that a later change of the top need not sweep the regions back in.
Usage: clock_margin.py CLOCK_REPORT OUTPUT"""
import re
import sys

LOW, HIGH = 4.43, 4.97
REGION = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$")

report, output = sys.argv[1], sys.argv[2]
lines = ["Regions inside %.2f to %.2f ns, from %s" % (LOW, HIGH, report)]
faults = []
regions = 0
for line in open(report):
    match = REGION.match(line)
    if not match:
        continue
    regions += 1
    region, early, late = match.group(1), float(match.group(4)), float(match.group(5))
    lines.append("%-9s early %.3f ns, %+4.0f ps from %.2f; late %.3f ns, %+4.0f ps from %.2f"
                 % (region, early, (early - LOW) * 1000, LOW, late, (HIGH - late) * 1000, HIGH))
    if early < LOW:
        faults.append("%s: early %.3f ns under %.2f" % (region, early, LOW))
    if late > HIGH:
        faults.append("%s: late %.3f ns over %.2f" % (region, late, HIGH))
if regions == 0:
    faults.append("no region lines in %s" % report)
lines += ["fault: " + fault for fault in faults]
lines.append("FAIL" if faults else "PASS")
with open(output, "w") as f:
    f.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
