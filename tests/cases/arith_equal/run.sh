#!/bin/bash
# Cases of formal/prove_arith_equal.py with rtl/ as its own reference, each with its exit code
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/arith_equal_cases}
cases=tests/cases/arith_equal
mkdir -p "$out"

passed=0
failed=0
expect() {
  local code=$1
  local name=$2
  shift 2
  python3 formal/prove_arith_equal.py --reference rtl --expect equal --banks 2 --out "$out/$name" "$@" \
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
expect 1 counters_last_level --patch $cases/counters_last_level.patch
expect 1 bank_no_carry_in --patch $cases/bank_no_carry_in.patch

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
