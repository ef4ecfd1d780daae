# Short report of a simulation from its log: PASS only when the bench printed its pass line and no failure
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--title", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--pass", dest="pass_line", required=True, help="the line that the bench prints on success")
parser.add_argument("--report", required=True)
args = parser.parse_args()

try:
    with open(args.log, errors="replace") as file:
        log = file.read().splitlines()
except OSError:
    log = []

# What the bench reports, and whatever failed
kept = [line.removeprefix("report: ") for line in log
        if line.startswith("report: ") or "FAIL" in line or "chains failed" in line]
errors = [line for line in log if line.startswith("ERROR")]
kept += errors[:5] + ([f"and {len(errors) - 5} more errors"] if len(errors) > 5 else [])
passed = any(line.strip() == args.pass_line for line in log) and not any("FAIL" in line for line in log)
lines = [args.title, f"log {args.log}"] + kept[:40]
if not passed:
    lines += ["last lines of the log:"] + [f"  {line}" for line in log[-8:]] if log else ["the log is empty or missing"]
lines.append("PASS" if passed else "FAIL")
with open(args.report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
