#!/usr/bin/env bash
# Runs the workload and the clustered case at every DIST_POSITIONS from 3 to 9 and records the bench figures.
set -euo pipefail

: "${SIMULATE:?the Makefile passes the simulator command}"
out=build/sweep
table=${1:-$out/dist_positions.csv}
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

rm -rf "$out"
mkdir -p "$out"
echo "dist_positions,test,event_interval_cycles,event_latency_cycles,result" > "$out/table.csv"
failures=0

for positions in 3 4 5 6 7 8 9; do
  dir=$out/p$positions
  mkdir -p "$dir"

  # PACKAGE COPY
  sed -E "s/(localparam int DIST_POSITIONS = )[0-9]+;/\1$positions;/" rtl/onega_cs_pkg.sv > "$dir/onega_cs_pkg.sv"
  if ! grep -q "localparam int DIST_POSITIONS = $positions;" "$dir/onega_cs_pkg.sv"; then
    echo "FAIL: DIST_POSITIONS not found in the package"
    exit 1
  fi
  list=${files/rtl\/onega_cs_pkg.sv/$dir/onega_cs_pkg.sv}

  # RUNS
  for test in workload clustered; do
    log=$dir/$test.log
    status=0
    $SIMULATE $list macros/*.v tb/onega_cs_tb.sv --top onega_cs_tb --seed 1 +test=$test +period_ns=1.111 > "$log" 2>&1 || status=$?
    interval=$(awk '$1 == "FIGURE" && $2 == "event_interval_cycles" {print $3}' "$log")
    latency=$(awk '$1 == "FIGURE" && $2 == "event_latency_cycles" {print $3}' "$log")
    result=FAIL
    if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      result=PASS
    fi
    if [ "$test" = workload ] && { [ -z "$interval" ] || [ -z "$latency" ] || [ "$interval" -gt 405 ] || [ "$latency" -gt 1230 ]; }; then
      result=FAIL
    fi
    [ "$result" = PASS ] || failures=$((failures + 1))
    echo "$positions,$test,${interval:-none},${latency:-none},$result" | tee -a "$out/table.csv"
  done
done

cp "$out/table.csv" "$table"
echo "$((14 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
