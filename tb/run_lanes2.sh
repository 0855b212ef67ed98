#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
out=build/bench/lanes2
mkdir -p "$out"

files="$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') tb/cells/ICGx1_ASAP7_75t_R.sv"

# BUILD
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -DCDD_LANES=2 --top-module cdd_tb --Mdir "$out/obj" -o bench $files > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "BENCH FAIL: the LANES=2 bench does not build"
  exit 1
}

# RUNS
status=0
for run in workload core_reset; do
  log="$out/$run.log"
  "$out/obj/bench" +test=$run +period_ns=0.943 < /dev/null > "$log" 2>&1 || true
  grep -E '^(FIGURE|ERROR|BENCH)' "$log" || true
  last=$(grep -v -E '^(- |FIGURE |$)' "$log" | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "BENCH FAIL: the LANES=2 run $run did not pass, see $log"
    status=1
  fi
done
exit $status
