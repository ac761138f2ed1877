#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a gate netlist
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
tools=$root/scripts/scan_shift

usage() {
  echo "usage: $0 tile|top [--netlist FILE] [--tile-netlist FILE] [--report FILE]" \
    "[--case FILE] [--kit-cells] [--out DIR]" >&2
  exit 2
}

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# The routed netlist is taken when it exists, else the placed one
stage_netlist() {
  if [ -f "$1/6_final.v" ]; then
    echo "$1/6_final.v"
  else
    echo "$1/3_place.v"
  fi
}

[ $# -ge 1 ] || usage
level=$1
shift
case $level in
  tile) top=dxb_tile; chains=2;  time_limit=600 ;;
  top)  top=dxb_top;  chains=16; time_limit=5400 ;;
  *) usage ;;
esac

netlist=$(stage_netlist "$root/build/$top")
tile_netlist=$(stage_netlist "$root/build/dxb_tile")
report=$root/build/$top/reports/scan_chains.txt
case_file=""
kit_cells=0
out=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist)      [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
    --tile-netlist) [ $# -ge 2 ] || usage; tile_netlist=$2; shift 2 ;;
    --report)       [ $# -ge 2 ] || usage; report=$2; shift 2 ;;
    --case)         [ $# -ge 2 ] || usage; case_file=$2; shift 2 ;;
    --kit-cells)    kit_cells=1; shift ;;
    --out)          [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    *) usage ;;
  esac
done

if [ -z "$out" ]; then
  out=$root/build/scan_shift/$level
  [ -z "$case_file" ] || out=$out-$(basename "$case_file" .txt)
  [ $kit_cells -eq 0 ] || out=$out-kit
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
kit_files=("$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit/empty.v")
for file in "${kit_files[@]}"; do
  [ -f "$file" ] || fail "ASAP7 cell model $file not found (FLOW_HOME)"
done

[ -f "$netlist" ] || fail "no netlist ${netlist#$root/}, so the chains of $top cannot be shifted"
netlists=("$netlist")
if [ $level = top ]; then
  [ -f "$tile_netlist" ] || fail "no tile netlist ${tile_netlist#$root/} to link with the top"
  netlists+=("$tile_netlist")
fi
[ -f "$report" ] || fail "no chain report ${report#$root/}"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case file $case_file"

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit has RVT models only, so each threshold gets a renamed copy. The
# kit's timing check gates are left out, and every flop and latch output gets
# a 100 ps delay. Scan flops, lockup latches and clock gates come from
# scan_cells.v unless --kit-cells is given.
own_cells=$(( ! kit_cells ))
{
  for file in "${kit_files[@]}"; do
    awk -v own=$own_cells '
      own && /^module (SDFH|DLL|ICG)/ { skip = 1 }
      /Additional timing gates/ { timing = 1 }
      /^\tspecify/ { timing = 0 }
      !skip && !timing { print }
      /^endmodule/ { skip = 0 }
    ' "$file"
  done
  [ $own_cells -eq 0 ] || cat "$tools/scan_cells.v"
} | sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.1) (\2, /' > "$out/cells_R.v" \
  || fail "cannot prepare the cell models"

for threshold in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$out/cells_R.v"
done > "$out/cells.v"

# ----------------------------------------------------------------------------
# Netlist and chains
# ----------------------------------------------------------------------------
if [ -n "$case_file" ]; then
  python3 "$tools/chains.py" edit --top $top --models "${kit_files[@]}" \
    --netlist "$netlist" --case "$case_file" --output "$out/edited.v" > "$out/edit.log" 2>&1 \
    || fail "cannot apply $case_file: $(tail -1 "$out/edit.log")"
  netlists[0]=$out/edited.v
fi

trace_options=()
[ $level = top ] && trace_options=(--chains-per-block 2)
python3 "$tools/chains.py" trace --top $top --models "${kit_files[@]}" \
  --netlist "${netlists[@]}" --chains $chains --report "$report" "${trace_options[@]}" \
  --json "$out/chains.json" --wrapper "$out/dut.v" > "$out/trace.log" 2>&1 \
  || fail "cannot trace the chains: $(tail -1 "$out/trace.log")"

# Enough cycles to fill the longest chain and then compare 256 bits of it
cycles=$(python3 -c '
import json, sys
print(max(chain["length"] for chain in json.load(open(sys.argv[1]))["chains"]) + 256)
' "$out/chains.json") || fail "cannot read $out/chains.json"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.CHAINS=$chains -o "$out/shift.vvp" \
  "$tools/scan_shift_tb.v" "$out/dut.v" "${netlists[@]}" "$out/cells.v" \
  > "$out/build.log" 2>&1 || fail "iverilog build failed, see $out/build.log"

start=$(date +%s)
timeout $time_limit vvp -n "$out/shift.vvp" +cycles=$cycles > "$out/run.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/run.log"
echo "scan_shift: $top, $cycles cycles simulated in $(( $(date +%s) - start )) s"

python3 "$tools/judge.py" --chains "$out/chains.json" --log "$out/run.log"
