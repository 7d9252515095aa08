#!/bin/bash
# Cases of scripts/scan_description.py: a good record and one bad record for each check
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/scan_description_cases}
cases=tests/cases/scan_description
mkdir -p "$out"

passed=0
failed=0
# expect CODE RECORD PATTERN [SDC]: the exit code and a line of its output
expect() {
  local code=$1 record=$2 pattern=$3 sdc=${4:-constraints/ffe_shift.sdc}
  local name
  name=$(basename "$record" .json)
  python3 scripts/scan_description.py --chains "$record" --sdc "$sdc" --out "$out/$name.txt" >"$out/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ] && grep -q "$pattern" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "ok   exit $got: $record"
  else
    failed=$((failed + 1))
    echo "FAIL exit $got, expected $code with '$pattern': $record"
    sed 's/^/     /' "$out/$name.log"
  fi
}

expect 0 $cases/good.json "17 chains (16 on clk, 1 on pclk)"
if diff -u $cases/expected.txt "$out/good.txt" >"$out/good.diff"; then
  passed=$((passed + 1))
  echo "ok   description of good.json as expected"
else
  failed=$((failed + 1))
  echo "FAIL description of good.json differs from expected.txt"
  sed 's/^/     /' "$out/good.diff"
fi
expect 1 $cases/missing_index.json "missing \[7\]"
expect 1 $cases/duplicate_port.json "scan_out scan_out\[2\] is used by chains 2 and 3"
expect 1 $cases/short_cells.json "chain 5: length 3 against 2 cells"
expect 1 $cases/inversions.json "chain 9: 2 inversions against length 3"
expect 1 $cases/unknown_clock.json "chain 16: clock tck is none of clk, pclk"
expect 1 $cases/missing.json "missing file"
expect 1 $cases/good.json "missing file" $cases/missing.sdc

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
