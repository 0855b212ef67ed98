#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
lanes=${1:-1}
out=build/bench/probes$lanes
mkdir -p "$out"

files="$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') tb/cells/ICGx1_ASAP7_75t_R.sv"

# BUILD
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -DCDD_LANES="$lanes" -DCDD_RTL_PROBES --top-module cdd_tb --Mdir "$out/obj" -o bench $files > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "BENCH FAIL: the bench with RTL probes does not build"
  exit 1
}

# RUNS
# Every run of design.json, each to its own log
status=0
python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > "$out/runs.txt"
number=0
while read -r run; do
  number=$((number + 1))
  log="$out/run$number.log"
  # shellcheck disable=SC2086
  "$out/obj/bench" $run +period_ns=0.943 < /dev/null > "$log" 2>&1 || true
  last=$(grep -v -E '^(- |FIGURE |$)' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $run"
  else
    grep -E '^ERROR' "$log" | head -n 5 || true
    echo "FAIL $run ($log)"
    status=1
  fi
done < "$out/runs.txt"

if [ "$status" -ne 0 ]; then
  echo "BENCH FAIL: a run with RTL probes failed at $lanes lane(s)"
  exit 1
fi
echo "BENCH PASS: every run with RTL probes at $lanes lane(s)"
