#!/usr/bin/env bash
# Runs every CI step in order, keeps going after a failure, and ends with the count of passed and failed steps.
set -uo pipefail

: "${THREADS:=8}"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes only with an exit code of 0 and a verdict line that is not FAIL or ERROR.
signoff_step() {
  local out=$1
  shift
  signoff run signoff/onega_cs.toml -j "$THREADS" --out "$out" "$@" > "$out.log" 2>&1
  local status=$?
  grep -v '^\s*pass ' "$out.log" | tail -n 40
  [ "$status" -eq 0 ] && tail -n 1 "$out.log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

cases_unchanged() {
  python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

mkdir -p build/signoff

# TOOLS
step tools make -s tools-present

# MODEL
step model-check python3 model/check_model.py
step cases-regenerated cases_unchanged

# FUNCTION
step signoff-function signoff_step build/signoff/ci-function --only lock,design,bench,mutants,coverage
step dist-sweep make dist-sweep
step eco-bench make -s eco-bench eco-bench-base

# FLOW THROUGH GLOBAL PLACEMENT, EQUIVALENCE, FLOORPLAN CHECKS
step flow make flow-ci
step signoff-early signoff_step build/signoff/ci-early --early build/flow/5_stitch.def

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
