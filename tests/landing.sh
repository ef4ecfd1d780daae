#!/usr/bin/env bash
# Checks made at every landing, each counted as passed or failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/landing
passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "build/landing/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - started)) s)"
    tail -25 "build/landing/$name.log"
  fi
}

# Bench, coverage of the specification's runs and mutants, on the RTL
step bench signoff run signoff/rwv_top.toml --only lock,design,bench,coverage,mutants

# The partition's locked limits, design and bench
step bench-part signoff run signoff/rwv_part.toml --only lock,design,bench --out build/landing/signoff-part

# Partition through placement with its stop-checks, equivalence and early sign-off,
# the top through placement, and the floorplan and scan checks of both
step layout make ci THREADS=8

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
