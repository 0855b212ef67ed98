#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/ir_workload.sh --level slice|top --out DIR [--lanes N] [--threads N] SLICE.v [TOP.v]

Runs the bench's workload on final netlists and writes the level's activity
over the back-to-back sweeps as DIR/LEVEL.saif, for OpenROAD's read_saif.
The slice's run puts the slice's netlist under the top's RTL. The top's run
puts the top's netlist over eight copies of the slice's.
EOF
}

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
PYTHON="${PYTHON:-python3}"
level=
out=
lanes=1
threads=3
netlists=()

while (($#)); do
  case "$1" in
    --level) level="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --lanes) lanes="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    -h | --help) usage; exit 0 ;;
    -*) usage >&2; echo "IR FAIL: unknown option $1"; exit 1 ;;
    *) netlists+=("$1"); shift ;;
  esac
done

fail() {
  echo "IR FAIL: workload: $*"
  exit 1
}

case "$level" in
  slice) (( ${#netlists[@]} == 1 )) || fail "the slice's run takes the slice's netlist alone" ;;
  top) (( ${#netlists[@]} == 2 )) || fail "the top's run takes the slice's netlist and the top's" ;;
  *) usage >&2; fail "give --level slice or top" ;;
esac
[[ -n "$out" ]] || fail "give --out"
for tool in verilator "$PYTHON"; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for netlist in "${netlists[@]}"; do
  [[ -f "$netlist" ]] || fail "no netlist $netlist"
done
liberty=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_2*.lib*)
[[ -f "${liberty[0]}" ]] || fail "no ASAP7 Liberty in $FLOW_HOME"
rm -rf "$out"
mkdir -p "$out"

# SIMULATION NETLISTS
begin=$SECONDS
"$PYTHON" scripts/ir_activity.py netlist "${netlists[0]}" --liberty "${liberty[@]}" --out "$out/cdd_slice.v" \
  || fail "cannot write the slice's simulation netlist"
sources=(rtl/cdd_pkg.sv tb/models/*.sv tb/cdd_tb.sv "$out/cdd_slice.v")
if [[ "$level" == slice ]]; then
  scope="ir_activity/cdd_tb/dut/g_slice[0]/u_slice"
  traced='tracing_on -scope "ir_activity.cdd_tb.dut.g_slice[0].u_slice*"'
  for file in rtl/*.sv; do
    [[ "$file" == rtl/cdd_pkg.sv || "$file" == rtl/cdd_slice.sv ]] || sources+=("$file")
  done
  sources+=(tb/cells/*.sv)
else
  "$PYTHON" scripts/ir_activity.py netlist "${netlists[1]}" --liberty "${liberty[@]}" --out "$out/cdd_top.v" \
    || fail "cannot write the top's simulation netlist"
  scope="ir_activity/cdd_tb/dut"
  traced='tracing_on -scope "ir_activity.cdd_tb.dut*"
tracing_off -scope "ir_activity.cdd_tb.dut.g_slice*"'
  sources+=("$out/cdd_top.v")
fi
printf '`verilator_config\ntracing_off -scope "ir_activity*"\n%s\n' "$traced" > "$out/trace.vlt"

# BUILD
# The C++ is compiled at -O1, which takes about half the time of the default
# for the same speed of this run.
if ! verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -DCDD_LANES="$lanes" --trace-saif --trace-underscore --top-module ir_activity \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o bench \
    "$out/trace.vlt" "${sources[@]}" scripts/ir_activity.sv > "$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log" || tail -n 10 "$out/build.log"
  fail "the bench does not build, see $out/build.log"
fi
built=$SECONDS

# RUN
# The recorder ends the run at the window's end, before the bench's verdict,
# so every beat checked up to there must have passed.
timeout "${IR_TIMEOUT:-1800}" "$out/obj/bench" +test=workload +period_ns=0.943 +ir_saif="$out/raw.saif" \
  > "$out/run.log" 2>&1 || true
grep -q '^IR WINDOW END' "$out/run.log" || fail "the run stopped before the window's end, see $out/run.log"
if grep -q -E '^(ERROR|BENCH FAIL)|%Error' "$out/run.log"; then
  grep -m 5 -E '^(ERROR|BENCH FAIL)|%Error' "$out/run.log"
  fail "the workload does not pass on the netlist, see $out/run.log"
fi
ran=$SECONDS

"$PYTHON" scripts/ir_activity.py saif "$out/raw.saif" "$out/run.log" --scope "$scope" \
  --netlist "${netlists[-1]}" --design "cdd_$level" --out "$out/$level.saif" || fail "cannot read $out/raw.saif"
rm -f "$out/raw.saif"
echo "IR workload cdd_$level: build $((built - begin)) s, run $((ran - built)) s, total $((SECONDS - begin)) s"
