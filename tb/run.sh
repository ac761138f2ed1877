#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh
# Builds the testbench with Verilator and runs every run
# ---------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-$root/build/tb}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

mkdir -p "$build/log"
cd "$root"

# The kit's cell models drive their delayed_* nets only from specify blocks,
# which Verilator ignores, so a copy with those nets tied to the pins is made
# under build/ for this bench.
sed -e 's/\bdelayed_\([A-Za-z0-9]*\)/\1/g' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/asap7_seq_sim.v"

verilator --binary --timing -j 8 -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --timescale 1ns/1ps --top-module dxb_tb -Mdir "$build/obj" \
  tb/dxb_tb_pkg.sv tb/dxb_tb_if.sv tb/dxb_tb_bench_pkg.sv tb/dxb_tb.sv \
  rtl/*.v "$build/asap7_seq_sim.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  > "$build/log/build.log" 2>&1 || {
    tail -20 "$build/log/build.log"
    exit 1
  }

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# The design starts from a random state in every run, as in gate simulation.
status=0
total_start=$(date +%s.%N)
while read -r name args; do
  [ -n "$name" ] || continue
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vdxb_tb" $args +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.943 \
    > "$build/log/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$build/log/$name.log" | tail -1)
  [ "$last" = "BENCH PASS" ] || status=1
  printf '%-14s %6.2f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
done <<'RUNS'
smoke      +test=smoke
random     +test=random +seed=1
throughput +test=throughput
virus      +test=virus
limits     +test=limits
reuse      +test=reuse
resets     +test=resets +seed=1
apb        +test=apb
ring       +test=ring
latency    +test=latency
RUNS
total_end=$(date +%s.%N)
printf '%-14s %6.2f s\n' "all" "$(echo "$total_end - $total_start" | bc)"
grep -h '^FIGURE' "$build"/log/*.log || true
exit $status
