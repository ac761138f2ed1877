#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state reset check of dxb_top in Icarus
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/xcheck
patch_file=""

usage() {
  echo "usage: $0 [--patch FILE]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --patch) [ $# -ge 2 ] || usage; patch_file=$(realpath "$2"); shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Kit cells that the RTL names (clock gate, test clock mux) are read in place
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cells=("$models"/asap7sc7p5t_*_RVT_TT_*.v)
[ -f "${cells[0]}" ] || fail "ASAP7 cell models not found under $models (FLOW_HOME)"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

mapfile -t files < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$root/designs/dxb_top.json") || fail "cannot read the file list of designs/dxb_top.json"
[ ${#files[@]} -gt 0 ] || fail "empty file list in designs/dxb_top.json"

# A patched run works on a copy of the RTL, so rtl/ is never touched.
source_dir=$root
if [ -n "$patch_file" ]; then
  source_dir=$out/patched
  rm -rf "$source_dir"
  mkdir -p "$source_dir"
  cp -r "$root/rtl" "$source_dir/"
  patch -s -p1 -d "$source_dir" < "$patch_file" || fail "patch $patch_file does not apply"
  out=$out/patched
fi

sources=()
for file in "${files[@]}"; do
  [ -f "$source_dir/$file" ] || fail "missing $file"
  sources+=("$source_dir/$file")
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
mkdir -p "$out"
iverilog -g2012 -s dxb_xcheck_tb -o "$out/xcheck.vvp" \
  "$root/tb/dxb_xcheck_tb.v" "${sources[@]}" "${cells[@]}" \
  > "$out/build.log" 2>&1 || fail "iverilog build failed, see $out/build.log"

vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/run.log"

result=$(grep -E '^XCHECK (PASS|FAIL)' "$out/run.log" | tail -1)
[ -n "$result" ] || fail "no result line in $out/run.log"
case $result in
  "XCHECK PASS"*) echo "xcheck: PASS ${result#XCHECK PASS: }"; exit 0 ;;
  *) grep '^XCHECK unknown' "$out/run.log" | head -5; fail "${result#XCHECK FAIL: }" ;;
esac
