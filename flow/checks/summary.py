# One report from the reports of a check's runs: PASS only when every run's report exists and ends in PASS
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--title", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("runs", nargs="+", help="the runs' reports")
args = parser.parse_args()

lines = [args.title]
failed = 0
for path in args.runs:
    try:
        with open(path) as file:
            text = file.read().splitlines()
    except OSError:
        text = []
    verdict = text[-1].strip() if text else "missing"
    if verdict != "PASS":
        failed += 1
        verdict = "FAIL" if verdict == "FAIL" else f"FAIL ({verdict or 'empty'})"
    lines.append(f"{path}: {verdict}")
    lines += [f"  {line}" for line in text if line.startswith("fault:")][:20]
lines.append("FAIL" if failed else "PASS")
with open(args.report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
