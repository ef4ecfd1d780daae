#!/usr/bin/env python3
"""Static IR drop shared out between the levels, from each level's sign-off report."""
import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--part", required=True, help="report.json of the partition's sign-off run")
parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# The specification's shares of the 3% per rail
limits = {"rwv_part": (args.part, 2.0), "rwv_top": (args.top, 1.0)}
total_limit = 3.0

lines = []
faults = []
drops = {}
for level, (path, limit) in limits.items():
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        faults.append(f"{level}: no readable report at {path} ({error})")
        continue
    if report.get("name") != level:
        faults.append(f"{level}: {path} is the report of {report.get('name')!r}")
        continue

    # A run that left the drop out, or an early run, carries no figure
    drop = report.get("figures", {}).get("ir_drop_pct")
    if "ir" in report.get("not_run", []) or report.get("early"):
        faults.append(f"{level}: the sign-off run in {path} did not measure the drop")
        continue
    if not isinstance(drop, (int, float)):
        faults.append(f"{level}: {path} has no figure ir_drop_pct")
        continue

    # The figure must belong to the layout as it stands
    stale = []
    for input_path, digest in report.get("inputs", {}).items():
        if input_path.endswith((".def", ".gds", ".odb")) and os.path.exists(input_path):
            with open(input_path, "rb") as file:
                if hashlib.sha256(file.read()).hexdigest() != digest:
                    stale.append(input_path)
    if stale:
        faults.append(f"{level}: {path} was made from an older {', '.join(stale)}")
        continue
    drops[level] = drop
    verdict = "ok" if drop <= limit else "over"
    lines.append(f"{level:10s} {drop:6.3f} %  limit {limit:.1f} %  {verdict}")
    if drop > limit:
        faults.append(f"{level}: drop {drop:.3f}% over its share of {limit:.1f}%")

# The drops of the two levels add along every rail
if len(drops) == len(limits):
    total = sum(drops.values())
    verdict = "ok" if total <= total_limit else "over"
    lines.append(f"{'sum':10s} {total:6.3f} %  limit {total_limit:.1f} %  {verdict}")
    if total > total_limit:
        faults.append(f"sum of the levels' drops {total:.3f}% over {total_limit:.1f}%")

lines += [f"fault: {fault}" for fault in faults]
lines.append("FAIL" if faults else "PASS")
with open(args.report, "w") as file:
    file.write("IR drop split\n" + "\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
