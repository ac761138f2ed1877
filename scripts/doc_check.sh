#!/usr/bin/env bash
# ============================================================================
# doc_check.sh : build the reStructuredText documents, warnings as errors
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/doc
python=/usr/bin/python3

fail() {
  echo "doc_check: FAIL $*"
  exit 1
}

$python -c 'import docutils' 2>/dev/null || fail "docutils not installed for $python"

# Documents given on the command line, or every one in the checkout apart
# from the bad inputs kept under tests/
if [ $# -gt 0 ]; then
  documents=("$@")
else
  cd "$root"
  mapfile -t documents < <(find . \( -path ./build -o -path ./.git -o -path ./tests \) -prune \
    -o -name '*.rst' -print | sed 's|^\./||' | sort)
fi
[ ${#documents[@]} -gt 0 ] || fail "no .rst documents found"

mkdir -p "$out"
failed=()
for document in "${documents[@]}"; do
  [ -f "$document" ] || { failed+=("$document (missing)"); continue; }
  html=$out/$(echo "$document" | tr '/' '_' | sed 's/\.rst$/.html/')
  log=${html%.html}.log
  if ! $python -m docutils --halt=warning --report=warning --exit-status=warning \
      "$document" "$html" > "$log" 2>&1; then
    failed+=("$document")
    sed 's/^/  /' "$log" | head -5
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} of ${#documents[@]} documents with warnings or errors: ${failed[*]}"
fi
echo "doc_check: PASS ${#documents[@]} of ${#documents[@]} .rst files built without warnings"
