#!/usr/bin/env bash
# =============================================================================
# run.sh : build and check the Murphi models
# =============================================================================

set -e
set -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model/murphi}
threads=${MODEL_THREADS:-6}
time_limit=300
memory_kb=8000000
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Models and their broken rules
# -----------------------------------------------------------------------------

declare -A faults=([messages]="1 2 3 4 5 6" [pipeline]="1 2 3 4")

# -----------------------------------------------------------------------------
# One run: returns 0 only for a finished run with no error
# -----------------------------------------------------------------------------

check() {
  local model=$1
  local fault=$2
  local name=dxb_${model}_f${fault}
  local source=$here/dxb_${model}.m

  grep -q '^  FAULT *: 0;$' "$source"
  sed "s/^\(  FAULT *\): 0;$/\1: ${fault};/" "$source" > "$out/$name.m"
  # Deadlock is judged by the liveness properties, since an idle state with
  # nothing waiting is legal.
  ( cd "$out" && rumur --quiet --threads "$threads" --deadlock-detection off \
      --output "$name.c" "$name.m" )
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local status=0
  local start=$SECONDS
  ( ulimit -v "$memory_kb"; timeout "$time_limit" "$out/$name" ) \
    > "$out/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "$name: UNFINISHED after ${time_limit} s"
    return 2
  fi
  if [ "$status" -eq 0 ] && [ -n "$states" ] \
     && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: PASS, $states states, ${seconds} s"
    return 0
  fi
  local reason
  reason=$(grep -m 1 -E 'Assertion failed|invariant .* failed|liveness property|not hit|deadlock|undefined' \
             "$out/$name.log" | sed 's/^[[:space:]]*//' || true)
  echo "$name: FAIL (${reason:-exit $status}), ${states:-no} states, ${seconds} s"
  return 1
}

# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

target=${1:-all}
fault=0
if [ "${2:-}" = "--fault" ]; then
  fault=${3:?missing fault number}
fi

case $target in
  all)
    check messages 0
    check pipeline 0
    ;;
  messages|pipeline)
    check "$target" "$fault"
    ;;
  faults)
    missed=0
    for model in messages pipeline; do
      for number in ${faults[$model]}; do
        status=0
        check "$model" "$number" || status=$?
        if [ "$status" -ne 1 ]; then
          echo "dxb_${model}_f${number}: broken rule not caught"
          missed=1
        fi
      done
    done
    exit $missed
    ;;
  *)
    echo "usage: $0 [messages|pipeline|faults] [--fault N]" >&2
    exit 2
    ;;
esac
