# Runs each of the bench's runs (the plusargs listed in design.json) with the simulator command given
# after '--', and writes a short report. A run passes only when the command exits 0, prints its pass
# line and prints no ERROR line; a run that can't start, times out or leaves no log fails.
import argparse
import json
import pathlib
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json, whose bench lists the runs")
parser.add_argument("--out", required=True, help="folder for one log a run and report.txt")
parser.add_argument("--pass", dest="pass_line", default="BENCH PASS")
parser.add_argument("--only", default="", help="run only these plusargs (one run), for a case")
parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command:
    sys.exit("no simulator command after '--'")

runs = [args.only] if args.only else json.load(open(args.design))["bench"]["plusargs"]
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
lines = [f"Bench runs in four states, command: {shlex.join(command)}"]
failed = 0
for plusargs in runs:
    name = plusargs.replace("+", "").replace("=", "_").replace(" ", "_")
    log = out / f"{name}.log"
    started = time.monotonic()
    try:
        with open(log, "w") as file:
            status = subprocess.run(command + shlex.split(plusargs), stdout=file, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        text = log.read_text(errors="replace").splitlines()
        errors = [line for line in text if line.startswith("ERROR")]
        passed_line = any(line.strip() == args.pass_line for line in text)
        why = []
        if status != 0:
            why.append(f"exit {status}")
        if not passed_line:
            why.append(f"no '{args.pass_line}'")
        if errors:
            why.append(f"{len(errors)} ERROR lines, first: {errors[0]}")
    except subprocess.TimeoutExpired:
        why = [f"timed out after {args.timeout} s"]
    except OSError as error:
        why = [f"could not run: {error}"]
    seconds = time.monotonic() - started
    if why:
        failed += 1
    lines.append(f"{'FAIL' if why else 'pass'} {plusargs} ({seconds:.0f} s, {log})" + (": " + "; ".join(why) if why else ""))

lines.append(f"{len(runs) - failed} of {len(runs)} runs passed")
lines.append("PASS" if failed == 0 and runs else "FAIL")
(out / "report.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if failed == 0 and runs else 1)
