#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : both levels to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/signoff_all
mkdir -p "$logs"
summary=$logs/summary.txt
echo "commit $(git rev-parse --short HEAD) started $(date -u +%FT%TZ)" > "$summary"

failed=0

# Each step keeps its log. A failed step does not stop the later ones, so
# one run shows every open item.
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-16s %-4s %6d s  %s\n" "$name" "$result" $(($(date +%s) - start)) \
    "$(tail -1 "$logs/$name.log")" | tee -a "$summary"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
step tile           make tile THREADS=8
step top            make top

# The committed feed points must be those of the floorplan just built
step power-sources  bash -c "scripts/power_sources.py build/dxb_top/bump_pads.txt $logs/power.toml &&
  diff signoff/dxb_top.power.toml $logs/power.toml &&
  scripts/tile_sources.py build/dxb_top/6_final.def build/dxb_tile/dxb_tile.lef $logs/tile_power.toml &&
  diff signoff/dxb_tile.power.toml $logs/tile_power.toml"

# ----------------------------------------------------------------------------
# Sign-off at both levels
# ----------------------------------------------------------------------------
step signoff-tile   signoff run signoff/dxb_tile.toml -j 8
step signoff-top    signoff run signoff/dxb_top.toml -j 8

# ----------------------------------------------------------------------------
# Own checks on the results
# ----------------------------------------------------------------------------
step scan-shift     make scan-shift-tile scan-shift-top
step flat-timing    make flat-timing
step ir-sum         make ir-sum
step checks         make checks

echo "finished $(date -u +%FT%TZ), $failed steps failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
