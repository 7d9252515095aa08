#!/bin/bash
# Cases of scripts/handoff_manifest.py, each with the exit code it must give
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/handoff_manifest_cases}
cases=tests/cases/handoff_manifest
rm -rf "$out/views"
mkdir -p "$out/views"
cp $cases/ffe.lef $cases/ffe_ss.lib "$out/views/"
: > "$out/views/ffe.spef"

passed=0
failed=0
# expect CODE PATTERN VIEW...: the exit code and a line of its output
expect() {
  local code=$1 pattern=$2
  shift 2
  python3 scripts/handoff_manifest.py --dir "$out/views" "$@" >"$out/last.log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ] && grep -q "$pattern" "$out/last.log"; then
    passed=$((passed + 1))
    echo "ok   exit $got: $*"
  else
    failed=$((failed + 1))
    echo "FAIL exit $got, expected $code with '$pattern': $*"
    sed 's/^/     /' "$out/last.log"
  fi
}

expect 1 "ffe_ff.lib missing" ffe.lef ffe_ss.lib ffe_ff.lib
expect 1 "ffe.spef empty" ffe.lef ffe_ss.lib ffe.spef
expect 0 "2 views, commit" ffe.lef ffe_ss.lib

# The manifest of the good run: the views as expected, and this work tree's commit
commit=$(git rev-parse HEAD)
if diff -u $cases/expected.txt <(grep -v '^commit \|^work tree ' "$out/views/MANIFEST.txt") >"$out/manifest.diff" \
  && grep -qx "commit $commit" "$out/views/MANIFEST.txt" && grep -q '^work tree ' "$out/views/MANIFEST.txt"; then
  passed=$((passed + 1))
  echo "ok   MANIFEST.txt as expected"
else
  failed=$((failed + 1))
  echo "FAIL MANIFEST.txt differs from expected.txt or lacks commit $commit"
  sed 's/^/     /' "$out/manifest.diff" "$out/views/MANIFEST.txt"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
