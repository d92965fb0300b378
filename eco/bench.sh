#!/usr/bin/env bash
# Runs every bench run of a design description with the simulator and counts the passes.
set -euo pipefail

: "${SIMULATE:?the Makefile passes the simulator command}"
design=$1
out=$2

rm -rf "$out"
mkdir -p "$out"

# SOURCES AND RUNS
sources=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ "${#runs[@]}" -eq 0 ]; then
  echo "FAIL: $design lists no bench run"
  exit 1
fi

# RUNS
passed=0
failed=0
for number in "${!runs[@]}"; do
  plusargs=${runs[$number]}
  log=$out/run$number.log
  status=0
  start=$SECONDS
  # shellcheck disable=SC2086
  $SIMULATE $sources macros/*.v --top "$top" --seed 1 $plusargs +period_ns="$period" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $plusargs ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $plusargs (exit $status, log $log)"
    grep -m 1 "BENCH FAIL" "$log" || tail -n 5 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
