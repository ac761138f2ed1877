#!/bin/sh
# ============================================================================
# stamp.sh : stage stamp from the content of its inputs
# ============================================================================

# The stamp is rewritten only when the hash changes, so make reruns a stage
# for changed content and never for a newer date alone.
stamp=$1
shift

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: $stamp: missing input $file" >&2
    exit 1
  fi
done

hash=$(sha256sum "$@" | sha256sum | cut -d ' ' -f 1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
