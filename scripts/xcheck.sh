#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/xcheck.sh [--rtl DIR] [--out DIR] [NETLIST.v ...]

Without a netlist the RTL in DIR (default rtl) is simulated. With netlists,
for example the top's and the slice's, they are simulated with the ASAP7
cell models and the project's macro models.
EOF
}

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
stdcell="$FLOW_HOME/platforms/asap7/verilog/stdcell"
rtl=rtl
out=build/checks/xcheck
netlists=()

while (($#)); do
  case "$1" in
    --rtl) rtl="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    -h | --help) usage; exit 0 ;;
    -*) usage >&2; echo "XCHECK FAIL: unknown option $1"; exit 1 ;;
    *) netlists+=("$1"); shift ;;
  esac
done

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
mkdir -p "$out"

# SOURCES
sources=()
defines=()
if ((${#netlists[@]} == 0)); then
  mode=rtl
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  for file in "${design[@]}"; do
    sources+=("$rtl/${file#rtl/}")
  done
  sources+=(tb/cells/ICGx1_ASAP7_75t_R.sv)
else
  mode=netlist
  defines+=(-DNETLIST)
  sources+=("$rtl/cdd_pkg.sv")
  [[ -d "$stdcell" ]] || fail "no ASAP7 cell models in $stdcell"

  # The platform has RVT models only. The LVT and SLVT cells have the same
  # function, so a copy of each netlist is read with RVT names.
  index=0
  for netlist in "${netlists[@]}"; do
    [[ -f "$netlist" ]] || fail "no netlist $netlist"
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist_$index.v"
    sources+=("$out/netlist_$index.v")
    index=$((index + 1))
  done
  sources+=("$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v")
fi
sources+=(tb/models/*.sv tb/xcheck/cdd_xcheck_tb.sv)

for file in "${sources[@]}"; do
  [[ -f "$file" ]] || fail "no source $file"
done

# BUILD
echo "XCHECK $mode: ${netlists[*]:-$rtl}"
if ! iverilog -g2012 "${defines[@]}" -s cdd_xcheck_tb -o "$out/xcheck.vvp" "${sources[@]}" \
    > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/build.log" | tail -n 20
  fail "the bench does not build, see $out/build.log"
fi

# RUN
# Both resets are low from power-up, as the bring-up asks, and rise in
# either order. A core reset alone at power-up is not run: it leaves the bank
# flags as they powered up, which only a common reset clears.
status=0
for order in together control_first; do
  log="$out/$order.log"
  if ! timeout 1800 vvp -n "$out/xcheck.vvp" "+order=$order" > "$log" 2>&1; then
    echo "XCHECK ERROR: the simulation of order $order stopped abnormally, see $log"
  fi
  grep '^XCHECK' "$log" || true
  if ! grep -q '^XCHECK PASS' "$log" || grep -q '^XCHECK FAIL' "$log"; then
    status=1
  fi
done

if ((status)); then
  fail "an output is unknown or the run did not finish, see $out"
fi
echo "XCHECK PASS: $mode"
