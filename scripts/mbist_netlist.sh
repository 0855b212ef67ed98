#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/mbist_netlist.sh [--out DIR] [--fault TEXT] [--rtl DIR] [TOP.v SLICE.v]

Runs memory BIST through the TAP on the top's netlist with eight copies of the
slice's netlist and the macro models, by default the final netlists of both
levels. A second run with a stuck-at fault in every macro must set all 26
fail bits. --fault TEXT puts a fault in the first run as well, in the macros
whose instance names contain TEXT. --rtl DIR simulates the RTL in DIR instead.
EOF
}

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
stdcell="$FLOW_HOME/platforms/asap7/verilog/stdcell"
out=build/checks/mbist_netlist
fault=
rtl=
netlists=()

while (($#)); do
  case "$1" in
    --out) out="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    --rtl) rtl="$2"; shift 2 ;;
    -h | --help) usage; exit 0 ;;
    -*) usage >&2; echo "MBIST FAIL: unknown option $1"; exit 1 ;;
    *) netlists+=("$1"); shift ;;
  esac
done

fail() {
  echo "MBIST FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$out"

# SOURCES
sources=()
if [[ -n "$rtl" ]]; then
  ((${#netlists[@]} == 0)) || fail "give either --rtl or netlists"
  design="RTL in $rtl"
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  for file in "${files[@]}"; do
    sources+=("$rtl/${file#rtl/}")
  done
  sources+=(tb/cells/ICGx1_ASAP7_75t_R.sv)
else
  if ((${#netlists[@]} == 0)); then
    netlists=(build/cdd_top/results/asap7/cdd_top/base/6_final.v
              build/cdd_slice/results/asap7/cdd_slice/base/6_final.v)
  fi
  ((${#netlists[@]} == 2)) || fail "give the top's netlist and the slice's"
  design="${netlists[*]}"
  [[ -d "$stdcell" ]] || fail "no ASAP7 cell models in $stdcell"
  sources+=(rtl/cdd_pkg.sv)

  # The platform has RVT models only. The LVT and SLVT cells have the same
  # function, so a copy of each netlist is read with RVT names.
  index=0
  for netlist in "${netlists[@]}"; do
    [[ -f "$netlist" ]] || fail "no netlist $netlist"
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist_$index.v"
    sources+=("$out/netlist_$index.v")
    index=$((index + 1))
  done
  grep -q '^module cdd_top\b' "$out/netlist_0.v" || fail "${netlists[0]} holds no module cdd_top"
  grep -q '^module cdd_slice\b' "$out/netlist_1.v" || fail "${netlists[1]} holds no module cdd_slice"

  # In a zero-delay simulation a flop behind more clock buffers than its
  # neighbour sees the neighbour's new output in the same time step. A copy
  # of the sequential models with 10 ps from clock to output keeps every
  # capture on the old value.
  sequential=("$stdcell"/asap7sc7p5t_SEQ_*.v)
  [[ -f "${sequential[0]}" ]] || fail "no sequential cell models in $stdcell"
  sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' "${sequential[@]}" \
    > "$out/sequential_delayed.v"
  delayed=$(grep -c 'buf #(0.01)' "$out/sequential_delayed.v" || true)
  outputs=$(cat "${sequential[@]}" | grep -c -E '^\s*buf \(QN?, ' || true)
  ((delayed > 0 && delayed == outputs)) || fail "delayed $delayed of $outputs flop outputs in the cell models"
  for model in "$stdcell"/asap7sc7p5t_*.v; do
    [[ "$model" == *_SEQ_* ]] || sources+=("$model")
  done
  sources+=("$out/sequential_delayed.v" "$stdcell/empty.v")
fi
sources+=(tb/models/*.sv tb/gate/cdd_mbist_gate_tb.sv)

for file in "${sources[@]}"; do
  [[ -f "$file" ]] || fail "no source $file"
done

# BUILD
# Icarus builds the full chip in about two minutes and runs BIST in about
# three, on one thread.
echo "MBIST $design"
start=$SECONDS
if ! iverilog -g2012 -s cdd_mbist_gate_tb -o "$out/mbist.vvp" "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/build.log" | tail -n 20
  fail "the bench does not build, see $out/build.log"
fi
echo "MBIST build: $((SECONDS - start)) s"

# RUN
limit="${MBIST_TIMEOUT:-3600}"

run() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local begin=$SECONDS
  if ! timeout "$limit" vvp -n "$out/mbist.vvp" "$@" > "$log" 2>&1; then
    echo "MBIST ERROR: the $name run stopped abnormally, see $log"
  fi
  grep -E '^MBIST' "$log" | sed "s/^MBIST /MBIST $name: /" || true
  echo "MBIST $name: $((SECONDS - begin)) s"
}

plusargs=()
[[ -n "$fault" ]] && plusargs+=("+macro_fault=$fault")
run main "${plusargs[@]}"
if ! grep -q '^MBIST PASS' "$out/main.log" || grep -q -E '^MBIST (FAIL|ERROR)' "$out/main.log"; then
  fail "BIST does not pass on $design, see $out/main.log"
fi

# Every macro's model holds read bit 0 at 1 in this run, so every fail bit
# must be set. A bit that stays clear is a BIST path that cannot see a fault.
run probe +macro_fault=u_macro
if ! grep -q '^MBIST FAIL: fail 3ffffff,' "$out/probe.log"; then
  fail "a fault in every macro does not set all 26 fail bits, see $out/probe.log"
fi

cycles=$(sed -n 's/^MBIST PASS: .* done seen \([0-9]*\) clk cycles after start/\1/p' "$out/main.log")
echo "MBIST PASS: 26 macros on $design, done seen $cycles clk cycles after start, and every macro's fault seen"
