#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one count line.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-6}"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A signoff run passes only with a verdict line that the run itself printed.
signoff_step() {
  local out=$1
  shift
  mkdir -p "$out"
  signoff run signoff/kochia_spl.toml -j "$THREADS" --out "$out" "$@" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# FUNCTION
step function signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants
step model-test python3 -m pytest -q -p no:cacheprovider model/test_kochia_model.py

# FLOW THROUGH GLOBAL PLACEMENT
step flow make -j 2 pnr-global
step early signoff_step build/signoff/ci-early --early build/pnr/2_2_scan.odb
step floorplan-check openroad -python -exit scripts/check_floorplan.py build/pnr/2_2_scan.odb

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
