#!/bin/bash
# Cases of formal/prove_arith_equal.py with rtl/ as its own reference, each with its exit code
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/arith_equal_cases}
cases=tests/cases/arith_equal
mkdir -p "$out"

# The three proofs run side by side, each into its own folder, and are judged in order
run() {
  local name=$1
  shift
  python3 formal/prove_arith_equal.py --reference rtl --expect equal --banks 2 --out "$out/$name" "$@" \
    >"$out/$name.log" 2>&1
  echo $? >"$out/$name.exit"
}
run unchanged &
run counters_last_level --patch $cases/counters_last_level.patch &
run bank_no_carry_in --patch $cases/bank_no_carry_in.patch &
wait

passed=0
failed=0
expect() {
  local code=$1
  local name=$2
  local got
  got=$(cat "$out/$name.exit" 2>/dev/null || echo none)
  if [ "$got" = "$code" ]; then
    passed=$((passed + 1))
    echo "ok   exit $got: $name"
  else
    failed=$((failed + 1))
    echo "FAIL exit $got, expected $code: $name"
  fi
  sed 's/^/     /' "$out/$name.log"
}

expect 0 unchanged
expect 1 counters_last_level
expect 1 bank_no_carry_in

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
