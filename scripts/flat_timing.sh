#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of dxb_top with its gate-level tiles
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/flat_timing
source=signoff
modes="func shift"
corners="SS FF"
threads=4
session_timeout=3600
placed=0
top_netlist=
tile_netlist=
top_spef=
tile_spef=

# Fully annotated share of the drivers below which parasitics are missing
min_annotated_pct=99.9

fail() {
  echo "flat_timing FAIL $*"
  exit 1
}

usage() {
  echo "usage: $0 [--from signoff|flow] [--out DIR] [--top-netlist FILE] [--tile-netlist FILE]"
  echo "          [--top-spef FILE] [--tile-spef FILE] [--modes LIST] [--corners LIST]"
  echo "          [--threads N] [--timeout SECONDS] [--placed]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --from)         source=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    --top-netlist)  top_netlist=$2; shift 2 ;;
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --top-spef)     top_spef=$2; shift 2 ;;
    --tile-spef)    tile_spef=$2; shift 2 ;;
    --modes)        modes=$2; shift 2 ;;
    --corners)      corners=$2; shift 2 ;;
    --threads)      threads=$2; shift 2 ;;
    --timeout)      session_timeout=$2; shift 2 ;;
    --placed)       placed=1; shift ;;
    *)              usage ;;
  esac
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A SPEF name may hold {corner}, for signoff's files of each corner
case $source in
  signoff)
    : "${top_netlist:=build/signoff/dxb_top/layout/final.v}"
    : "${tile_netlist:=build/signoff/dxb_tile/layout/final.v}"
    # Assigned plainly: a brace inside ${var:=...} would end the expansion
    [ -n "$top_spef" ] || top_spef='build/signoff/dxb_top/parasitics/{corner}.spef'
    [ -n "$tile_spef" ] || tile_spef='build/signoff/dxb_tile/parasitics/{corner}.spef' ;;
  flow)
    : "${top_netlist:=build/dxb_top/6_final.v}"
    : "${tile_netlist:=build/dxb_tile/6_final.v}"
    : "${top_spef:=build/dxb_top/6_final.spef}"
    : "${tile_spef:=build/dxb_tile/6_final.spef}" ;;
  *)
    usage ;;
esac

# Placed netlists have no routing and no clock tree. Such a run is for
# development only, and its result line says so.
if [ $placed = 1 ]; then
  top_spef=
  tile_spef=
fi

for tool in sta tclsh perl timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$top_netlist" "$tile_netlist"; do
  [ -f "$file" ] || fail "netlist $file is missing"
done
for mode in $modes; do
  [ -f constraints/dxb_top/$mode.sdc ] || fail "SDC constraints/dxb_top/$mode.sdc is missing"
done
if [ $placed = 0 ]; then
  for corner in $corners; do
    for file in "${top_spef//\{corner\}/$corner}" "${tile_spef//\{corner\}/$corner}"; do
      [ -f "$file" ] || fail "SPEF $file is missing"
    done
  done
fi

mkdir -p "$out"
rm -f "$out/summary.txt"

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
lib_dir=$out/lib
tclsh <<EOF || fail "ASAP7 Liberty could not be unpacked into $lib_dir"
source flow/lib/platform.tcl
unpack_liberty $lib_dir {$corners} {R L SL}
EOF

# OpenSTA passes no rising edge through an ICG whose enable or SE is held at
# 1, which leaves the registers behind every gate untimed in shift mode. The
# condition on the gate's falling arc is removed in the run-time copies.
for lib in "$lib_dir"/asap7sc7p5t_SEQ_*.lib; do
  perl -0pi -e 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$lib" \
    || fail "clock gate arcs of $lib could not be mended"
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta session for each mode and corner, since several corners in one
# session mix the clock latencies
run_session() {
  local mode=$1 corner=$2
  local dir=$out/${mode}_$corner
  rm -rf "$dir"
  mkdir -p "$dir"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SESSION_DIR=$dir FLAT_LIB_DIR=$lib_dir \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TILE_NETLIST=$tile_netlist \
    FLAT_TOP_SPEF=${top_spef//\{corner\}/$corner} FLAT_TILE_SPEF=${tile_spef//\{corner\}/$corner} \
    FLAT_PLACED=$placed \
    timeout "$session_timeout" sta -no_init -no_splash -exit -threads 1 \
      scripts/flat_timing.tcl > "$dir/sta.log" 2>&1
  echo $? > "$dir/status"
}

sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode $corner")
  done
done

start=$(date +%s)
running=0
for session in "${sessions[@]}"; do
  run_session $session &
  running=$((running + 1))
  if [ $running -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait
elapsed=$(( $(date +%s) - start ))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
summary=$out/summary.txt
value() {
  awk -v key="$1" '$1 == key { print $2; exit }' "$2"
}

failures=()
worst_setup=
worst_hold=
{
  echo "Flat timing of dxb_top with the tiles as gates"
  echo
  printf "%-14s %s\n" "top netlist" "$top_netlist" "tile netlist" "$tile_netlist"
  if [ $placed = 1 ]; then
    printf "%-14s %s\n" "parasitics" "none (placed netlists, ideal clocks)"
  else
    printf "%-14s %s\n" "top SPEF" "$top_spef" "tile SPEF" "$tile_spef"
  fi
  printf "%-14s %s s\n" "run time" "$elapsed"
  echo
  echo "Slack in ps"
  echo
  printf "%-6s %-6s %10s %12s %10s %12s %14s %12s  %s\n" Mode Corner "Setup WNS" "Setup TNS" \
    "Hold WNS" "Hold TNS" Unconstrained Unannotated Status
} > "$summary"

for session in "${sessions[@]}"; do
  set -- $session
  mode=$1 corner=$2
  dir=$out/${mode}_$corner
  result=$dir/result.txt
  status=$(cat "$dir/status" 2>/dev/null || echo missing)
  problem=
  if [ "$status" = 124 ]; then
    problem="time-out after $session_timeout s"
  elif [ -f "$result" ] && grep -q '^fail ' "$result"; then
    problem=$(sed -n 's/^fail //p' "$result" | head -1)
  elif [ "$status" != 0 ]; then
    problem="sta ended with status $status, see $dir/sta.log"
  elif ! grep -qx done "$result" 2>/dev/null; then
    problem="no complete result, see $dir/sta.log"
  fi

  setup_wns= setup_tns= hold_wns= hold_tns= unconstrained= unannotated=--
  if [ -z "$problem" ]; then
    setup_wns=$(value setup_wns "$result")
    setup_tns=$(value setup_tns "$result")
    hold_wns=$(value hold_wns "$result")
    hold_tns=$(value hold_tns "$result")
    unconstrained=$(value unconstrained "$result")
    for figure in "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" "$unconstrained"; do
      [[ $figure =~ ^-?[0-9.e+]+$ ]] || problem="unreadable figure '$figure' in $result"
    done
  fi
  if [ -z "$problem" ] && [ $placed = 0 ]; then
    drivers=$(value drivers "$result")
    missing=$(( $(value unannotated "$result") + $(value partially_annotated "$result") ))
    unannotated=$missing
    if ! awk -v missing="$missing" -v drivers="$drivers" -v limit="$min_annotated_pct" \
        'BEGIN { exit !(drivers > 0 && 100 * (drivers - missing) / drivers >= limit) }'; then
      problem="$missing of $drivers drivers lack parasitics"
    fi
  fi
  if [ -z "$problem" ]; then
    awk -v value="$setup_wns" 'BEGIN { exit !(value < 0) }' && problem="setup WNS $setup_wns ps"
    awk -v value="$hold_wns" 'BEGIN { exit !(value < 0) }' && problem="${problem:+$problem, }hold WNS $hold_wns ps"
    [ "$unconstrained" -gt 0 ] && problem="${problem:+$problem, }$unconstrained unconstrained endpoints"
  fi
  if [ -n "$setup_wns" ] && { [ -z "$worst_setup" ] || awk -v a="$setup_wns" -v b="${worst_setup%% *}" 'BEGIN { exit !(a < b) }'; }; then
    worst_setup="$setup_wns ps ($mode $corner)"
  fi
  if [ -n "$hold_wns" ] && { [ -z "$worst_hold" ] || awk -v a="$hold_wns" -v b="${worst_hold%% *}" 'BEGIN { exit !(a < b) }'; }; then
    worst_hold="$hold_wns ps ($mode $corner)"
  fi

  printf "%-6s %-6s %10s %12s %10s %12s %14s %12s  %s\n" $mode $corner "${setup_wns:---}" \
    "${setup_tns:---}" "${hold_wns:---}" "${hold_tns:---}" "${unconstrained:---}" "$unannotated" \
    "${problem:-PASS}" >> "$summary"
  [ -n "$problem" ] && failures+=("$mode $corner: $problem")
done

# Drivers on no net (the clock tree's dummy loads) have nothing to annotate
# and are left out of the count above
if [ $placed = 0 ]; then
  echo >> "$summary"
  for session in "${sessions[@]}"; do
    set -- $session
    open=$(value open_outputs "$out/${1}_$2/result.txt" 2>/dev/null)
    echo "$1 $2: ${open:-unknown} drivers on no net, not counted" >> "$summary"
  done
fi

# Setup paths at the slow corner and hold paths at the fast one
for session in "${sessions[@]}"; do
  set -- $session
  mode=$1 corner=$2
  result=$out/${mode}_$corner/result.txt
  case $corner in
    SS) check=setup ;;
    FF) check=hold ;;
    *)  continue ;;
  esac
  for group in boundary inside top; do
    {
      echo
      echo "Worst $check paths, $mode mode at $corner, $group"
      echo
      printf "  %9s  %-60s %s\n" "Slack" Startpoint Endpoint
      awk -v group=$group -v check=$check '$1 == "path" && $2 == group && $3 == check {
        printf "  %9s  %-60s %s\n", $4, $5, $6 }' "$result" 2>/dev/null
    } >> "$summary"
  done
done

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
scope=
[ $placed = 1 ] && scope=", placed netlists without parasitics"
if [ ${#failures[@]} -gt 0 ]; then
  line="flat_timing FAIL ${failures[0]}"
  [ ${#failures[@]} -gt 1 ] && line="$line (and $(( ${#failures[@]} - 1 )) more sessions)"
  line="$line$scope"
  status=1
else
  line="flat_timing PASS setup WNS $worst_setup, hold WNS $worst_hold$scope"
  status=0
fi
{ echo; echo "$line"; } >> "$summary"
echo "$line"
exit $status
