#!/bin/bash
# Cases of scripts/hold_breakdown.py: three delay cells of a routed layout, then the same
# reports with an unread line and with a report missing
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/hold_breakdown_cases}
cases=tests/cases/hold_breakdown
mkdir -p "$out"
passed=0
failed=0

# expect CODE FOLDER PATTERN: the exit code and a line of the output
expect() {
  local code=$1 folder=$2 pattern=$3
  local name
  name=$(basename "$folder")
  python3 scripts/hold_breakdown.py "$folder" --modes func --corners ss,ff --hold-margin 6 >"$out/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ] && grep -q "$pattern" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "ok   exit $got: $name"
  else
    failed=$((failed + 1))
    echo "FAIL exit $got, expected $code with '$pattern': $name"
    sed 's/^/     /' "$out/$name.log" | head -5
  fi
}

expect 0 $cases/good "^macro_input       1      0     0     1    0      1     0     0    0$"

rm -rf "$out/unread" "$out/missing"
cp -r $cases/good "$out/unread"
sed -i '2s/ [0-9.]* / slack /' "$out/unread/func_ff_cells.txt"
expect 1 "$out/unread" "unread line"

cp -r $cases/good "$out/missing"
rm "$out/missing/func_ss.json"
expect 1 "$out/missing" "missing .*func_ss.json"

# More delay cells than the margin needs, against a bound below one
python3 scripts/hold_breakdown.py $cases/good --modes func --corners ss,ff --hold-margin 6 --max-ratio 0.5 \
  >"$out/ratio.log" 2>&1
got=$?
if [ "$got" -eq 1 ] && grep -q "^FAIL: .* times the .* needed for 6 ps, over 0.5$" "$out/ratio.log"; then
  passed=$((passed + 1))
  echo "ok   exit 1: ratio over its bound"
else
  failed=$((failed + 1))
  echo "FAIL exit $got, expected 1 with the ratio's finding: ratio"
  sed 's/^/     /' "$out/ratio.log" | tail -3
fi

# More delay cells than a bound on their number
python3 scripts/hold_breakdown.py $cases/good --modes func --corners ss,ff --hold-margin 6 --max-cells 2 \
  >"$out/count.log" 2>&1
got=$?
if [ "$got" -eq 1 ] && grep -q "^FAIL: 3 delay cells, over 2$" "$out/count.log"; then
  passed=$((passed + 1))
  echo "ok   exit 1: count over its bound"
else
  failed=$((failed + 1))
  echo "FAIL exit $got, expected 1 with the count's finding: count"
  sed 's/^/     /' "$out/count.log" | tail -3
fi

# A count over its bound that is listed as open is printed and passes
python3 scripts/hold_breakdown.py $cases/good --modes func --corners ss,ff --hold-margin 6 --max-cells 2 \
  --cells-listed "case row" >"$out/listed.log" 2>&1
got=$?
if [ "$got" -eq 0 ] && grep -q "^FAIL: 3 delay cells, over 2, listed as open: case row$" "$out/listed.log"; then
  passed=$((passed + 1))
  echo "ok   exit 0: listed count printed"
else
  failed=$((failed + 1))
  echo "FAIL exit $got, expected 0 with the listed count's line: listed"
  sed 's/^/     /' "$out/listed.log" | tail -3
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
