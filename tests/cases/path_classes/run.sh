#!/bin/bash
# Cases of scripts/path_classes.py, each with the exit code it must give
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/path_class_cases}
cases=tests/cases/path_classes
mkdir -p "$out"

passed=0
failed=0
expect() {
  local code=$1
  shift
  python3 scripts/path_classes.py "$@" >"$out/last.log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ]; then
    passed=$((passed + 1))
    echo "ok   exit $got: $*"
  else
    failed=$((failed + 1))
    echo "FAIL exit $got, expected $code: $*"
    sed 's/^/     /' "$out/last.log"
  fi
}

expect 0 $cases/good.tsv
expect 1 --below 0.2 $cases/good.tsv
expect 0 --side min $cases/good.tsv
expect 1 $cases/unmatched.tsv
expect 2 $cases/unparsed.tsv
expect 2 $cases/short.tsv
expect 2 $cases/no_slack.tsv
expect 2 $cases/missing.tsv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
