#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/scan_shift.sh [--level slice|top] [--out DIR] [--odb FILE]
                             [--chains REPORT] [--slice-chains REPORT] [NETLIST.v ...]

Without netlists the level's latest database is written out as Verilog. The
top needs the slice's netlist as well, and the slice's chain report, because
top chains 0 to 63 run through the slices.
EOF
}

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
stdcell="$FLOW_HOME/platforms/asap7/verilog/stdcell"
level=slice
out=
odb=
chains=
slice_chains=
netlists=()

while (($#)); do
  case "$1" in
    --level) level="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --odb) odb="$2"; shift 2 ;;
    --chains) chains="$2"; shift 2 ;;
    --slice-chains) slice_chains="$2"; shift 2 ;;
    -h | --help) usage; exit 0 ;;
    -*) usage >&2; echo "SCAN FAIL: unknown option $1"; exit 1 ;;
    *) netlists+=("$1"); shift ;;
  esac
done

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

results() { echo "build/$1/results/asap7/$1/base"; }
reports() { echo "build/$1/reports/asap7/$1/base"; }

latest_odb() {
  local stage
  for stage in 6_final 5_route 4_cts 3_place; do
    if [[ -f "$(results "$1")/$stage.odb" ]]; then
      echo "$(results "$1")/$stage.odb"
      return
    fi
  done
}

case "$level" in
  slice) block=cdd_slice ;;
  top) block=cdd_top ;;
  *) fail "unknown level $level" ;;
esac
out="${out:-build/checks/scan_shift/$level}"
chains="${chains:-$(reports "$block")/scan_chains.txt}"
slice_chains="${slice_chains:-$(reports cdd_slice)/scan_chains.txt}"

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -d "$stdcell" ]] || fail "no ASAP7 cell models in $stdcell"
mkdir -p "$out"

# NETLISTS
write_netlist() {
  local database="$1" netlist="$2"
  [[ -f "$database" ]] || fail "no database $database"
  command -v openroad >/dev/null || fail "openroad is not installed"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$netlist.tcl"
  openroad -no_init -no_splash -threads 2 -exit "$netlist.tcl" > "$netlist.log" 2>&1 \
    || fail "openroad could not write $netlist, see $netlist.log"
  echo "SCAN netlist $netlist from $database"
}

if ((${#netlists[@]} == 0)); then
  odb="${odb:-$(latest_odb "$block")}"
  [[ -n "$odb" ]] || fail "no placed or later database of $block"
  write_netlist "$odb" "$out/$block.v"
  netlists+=("$out/$block.v")
  if [[ "$level" == top ]]; then
    slice_odb="$(latest_odb cdd_slice)"
    [[ -n "$slice_odb" ]] || fail "no placed or later database of cdd_slice"
    write_netlist "$slice_odb" "$out/cdd_slice.v"
    netlists+=("$out/cdd_slice.v")
  fi
fi
for netlist in "${netlists[@]}"; do
  [[ -f "$netlist" ]] || fail "no netlist $netlist"
done

# CHAIN LENGTHS
# Each flop adds a cycle to its chain's latency, except a falling-edge flop
# behind a rising-edge one, which takes the bit in the same cycle.
[[ -f "$chains" ]] || fail "no chain report $chains"
reports_args=(--report "$block=$chains")
if [[ "$level" == top ]]; then
  [[ -f "$slice_chains" ]] || fail "no chain report $slice_chains"
  reports_args+=(--report "cdd_slice=$slice_chains")
fi

python3 - "$out/lengths.txt" "$level" "${reports_args[@]}" -- "${netlists[@]}" <<'EOF' || fail "cannot derive the chain lengths"
import re
import sys
from collections import defaultdict

lengths_path, level = sys.argv[1], sys.argv[2]
separator = sys.argv.index("--")
pairs = sys.argv[3:separator]
reports = dict(pairs[i + 1].split("=", 1) for i in range(0, len(pairs), 2))
netlists = sys.argv[separator + 1:]

module_re = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
instance_re = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
cells = defaultdict(dict)
for path in netlists:
    module = None
    with open(path) as handle:
        for line in handle:
            match = module_re.match(line)
            if match:
                module = match.group(1)
                continue
            match = instance_re.match(line)
            if module and match:
                cells[module][match.group(2).lstrip("\\")] = match.group(1)

latency = {}
for module, report in reports.items():
    members = defaultdict(list)
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 4:
                continue
            chain, index, name = int(fields[0]), int(fields[1]), fields[3].replace("\\", "")
            cell = cells[module].get(name)
            if cell is None:
                sys.exit(f"{name} of chain {chain} is not an instance of {module}")
            if not cell.startswith(("SDFH", "SDFL")):
                sys.exit(f"{name} of chain {chain} is a {cell}, not a scan flop")
            members[chain].append((index, cell.startswith("SDFL")))
    counts = {}
    for chain, flops in members.items():
        flops.sort()
        if [index for index, _ in flops] != list(range(len(flops))):
            sys.exit(f"chain {chain} of {module} has gaps or repeats in its order")
        counts[chain] = sum(0 if falling and position and not flops[position - 1][1] else 1
                            for position, (_, falling) in enumerate(flops))
    latency[module] = counts

if level == "slice":
    chains = dict(latency["cdd_slice"])
else:
    chains = dict(latency["cdd_top"])
    for chain in range(64):
        chains[chain] = chains.get(chain, 0) + latency["cdd_slice"].get(chain % 8, 0)

with open(lengths_path, "w") as handle:
    for chain in sorted(chains):
        handle.write(f"{chain} {chains[chain]}\n")
EOF

# BUILD
# The platform has RVT models only. The LVT and SLVT cells have the same
# function, so a copy of each netlist is read with RVT names.
sources=()
index=0
for netlist in "${netlists[@]}"; do
  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist_$index.v"
  sources+=("$out/netlist_$index.v")
  index=$((index + 1))
done
sources+=("$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v" tb/models/*.sv tb/scan/cdd_scan_tb.sv)
defines=()
[[ "$level" == top ]] && defines+=(-DSCAN_TOP)

if ! iverilog -g2012 "${defines[@]}" -s cdd_scan_tb -o "$out/scan.vvp" "${sources[@]}" \
    > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/build.log" | tail -n 20
  fail "the bench does not build, see $out/build.log"
fi

# RUN
# The top with eight placed slices shifts for about 25 minutes in Icarus.
limit="${SCAN_TIMEOUT:-$([[ "$level" == top ]] && echo 7200 || echo 1800)}"
log="$out/shift.log"
if ! timeout "$limit" vvp -n "$out/scan.vvp" "+chains=$out/lengths.txt" > "$log" 2>&1; then
  echo "SCAN ERROR: the simulation stopped abnormally, see $log"
fi
grep '^SCAN' "$log" || true
if ! grep -q '^SCAN PASS' "$log" || grep -q '^SCAN FAIL' "$log"; then
  fail "see $log"
fi
