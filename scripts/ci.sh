#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

passed=0
failed=0
failures=()

# Each step runs in the background with its own log and out folder.
declare -A step_pid
start_step() {
  local name=$1
  shift
  ( "$@" ) > "$logs/$name.log" 2>&1 &
  step_pid[$name]=$!
  echo "ci: started $name"
}

finish_step() {
  local name=$1
  if wait "${step_pid[$name]}"; then
    passed=$((passed + 1))
    echo "ci: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name (log $logs/$name.log)"
    tail -15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants, coverage and faults at both levels
# ----------------------------------------------------------------------------

start_step tile-function signoff run signoff/dxb_tile.toml --only lock,design,bench,mutants,coverage,faults -j 4 --out build/ci/signoff/tile-function
start_step top-function  signoff run signoff/dxb_top.toml  --only lock,design,bench,mutants,coverage,faults -j 4 --out build/ci/signoff/top-function

# ----------------------------------------------------------------------------
# Tile flow through placement and its checks, the scan shift simulation of
# its placed netlist, then the top's synthesis, which reads the views of the
# placed tile
# ----------------------------------------------------------------------------

start_step tile-flow bash -c '
  make place-tile THREADS=6 &&
  make check-tile &&
  make -f scripts/scan_shift.mk scan-shift-tile scan-shift-bad &&
  signoff run signoff/dxb_tile.toml --early build/dxb_tile/3_place.odb -j 2 --out build/ci/signoff/tile-early &&
  make synth-top &&
  signoff run signoff/dxb_top.toml --early build/dxb_top/1_synth.v -j 2 --out build/ci/signoff/top-early'

# ----------------------------------------------------------------------------
# Own short checks
# ----------------------------------------------------------------------------

start_step model bash -c 'python3 model/dxb_ref.py --self-test'
start_step xcheck bash scripts/xcheck.sh
start_step docs bash scripts/doc_check.sh

for name in model docs xcheck tile-function top-function tile-flow; do
  finish_step "$name"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
