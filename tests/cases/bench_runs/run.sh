#!/bin/bash
# Cases of scripts/bench_runs.py, each with the exit code it must give
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/bench_runs_cases}
cases=tests/cases/bench_runs
mkdir -p "$out"

passed=0
failed=0
expect() {
  local code=$1
  shift
  python3 scripts/bench_runs.py "$@" >"$out/last.log" 2>&1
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

expect 0 --design design.json
expect 0 --design design.json --extra signoff/ffe_block.toml
expect 0 --design design.json --extra signoff/ffe_block.toml --select apb_abandon --out "$out/one.json"
expect 1 --design design.json --extra signoff/ffe_block.toml --select powerup
expect 1 --design design.json --select apb_abandon
expect 2 --design design.json --extra $cases/other_top.toml
expect 2 --design design.json --extra $cases/no_extra.toml
expect 2 --design $cases/missing.json
expect 2 --design design.json --out "$out/none.json"

# The runs of the description come first, then the extra bench's
python3 scripts/bench_runs.py --design design.json --extra signoff/ffe_block.toml >"$out/runs.txt" 2>&1
if [ "$(wc -l <"$out/runs.txt")" -eq 16 ] && [ "$(sed -n 13p "$out/runs.txt")" = "+test=apb_abandon +seed=13" ]; then
  passed=$((passed + 1))
  echo "ok   sixteen runs, the extra bench's after the description's"
else
  failed=$((failed + 1))
  echo "FAIL the run list:"
  sed 's/^/     /' "$out/runs.txt"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
