# The sign-off runs whose netlists and parasitics a check reads must be finished and of the layout as it stands
import argparse
import hashlib
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", action="append", required=True, help="a sign-off run's folder")
parser.add_argument("--report", required=True, help="written with the faults and FAIL when a run is not current")
args = parser.parse_args()

faults = []
for folder in args.signoff:
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError):
        faults.append(f"no finished sign-off run in {folder}")
        continue
    for input_path, digest in report.get("inputs", {}).items():
        if input_path.endswith((".def", ".gds", ".odb")):
            if not os.path.exists(input_path):
                faults.append(f"{folder} was made from {input_path}, which is gone")
                continue
            with open(input_path, "rb") as file:
                if hashlib.sha256(file.read()).hexdigest() != digest:
                    faults.append(f"{folder} was made from an older {input_path}")

if faults:
    lines = [f"fault: {fault}" for fault in faults] + ["FAIL"]
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
sys.exit(1 if faults else 0)
