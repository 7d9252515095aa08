#!/bin/bash
# Cases of formal/prove_export_equal.py with rtl/ as its own reference, each with its exit code
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/export_equal_cases}
cases=tests/cases/export_equal
mkdir -p "$out"

passed=0
failed=0
expect() {
  local code=$1
  local name=$2
  shift 2
  python3 formal/prove_export_equal.py --reference rtl/ffe_export.sv --expect equal --out "$out/$name" "$@" \
    >"$out/last.log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ]; then
    passed=$((passed + 1))
    echo "ok   exit $got: $name"
  else
    failed=$((failed + 1))
    echo "FAIL exit $got, expected $code: $name"
  fi
  sed 's/^/     /' "$out/last.log"
}

expect 0 unchanged
expect 1 broken --patch $cases/broken.patch

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
