#!/bin/bash
# Cases of scripts/compare_views.py: the reports of good views, of the Release 1.1 views,
# and the good ones with one port changed or a report missing
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/compare_views_cases}
cases=tests/cases/compare_views
mkdir -p "$out"
passed=0
failed=0

# expect CODE FOLDER PATTERN: the exit code and a line of the output
expect() {
  local code=$1 folder=$2 pattern=$3
  local name
  name=$(basename "$folder")
  python3 scripts/compare_views.py --dir "$folder" >"$out/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ] && grep -q "$pattern" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "ok   exit $got: $name"
  else
    failed=$((failed + 1))
    echo "FAIL exit $got, expected $code with '$pattern': $name"
    grep -v '^ \|^$' "$out/$name.log" | tail -5 | sed 's/^/     /'
  fi
}

# copy NAME: a fresh copy of the good reports
copy() {
  rm -rf "${out:?}/$1"
  cp -r $cases/good "$out/$1"
}

# view_slack NAME REPORT CHECK PORT SHIFT: the view's slack of the port set to the block's
# (block_view report of the same mode and corner) plus SHIFT ps
view_slack() {
  local folder=$out/$1 report=$2 check=$3 port=$4 shift=$5
  local own
  own=$(awk -v check="$check" -v port="$port" '$1 == check && $2 == port {print $3}' \
    "$folder/block_view_${report#budgets_mean_}")
  awk -v check="$check" -v port="$port" -v value="$own" -v shift="$shift" \
    '$1 == check && $2 == port {$3 = sprintf("%.2f", value + shift)} {print}' \
    "$folder/$report" >"$folder/$report.new" && mv "$folder/$report.new" "$folder/$report"
}

expect 0 $cases/good "^PASS"
expect 1 $cases/old_view "^FAIL optimistic view, func hold FF desc_data\\[8\\]: .*(+23.54)"

copy optimistic
view_slack optimistic budgets_mean_shift_ss.txt setup exp_ready 0.01
expect 1 "$out/optimistic" "^FAIL optimistic view, shift setup SS exp_ready: .*(+0.01)"

copy pessimistic
view_slack pessimistic budgets_mean_func_ff.txt hold exp_valid -15.01
expect 1 "$out/pessimistic" "^FAIL view over 15 ps pessimistic, func hold FF exp_valid"

# Pessimistic ports listed as open are printed, and an optimistic one still fails
python3 scripts/compare_views.py --dir "$out/pessimistic" --pessimism-listed "case row" >"$out/listed.log" 2>&1
got=$?
if [ "$got" -eq 0 ] && grep -q "^FAIL view over 15 ps pessimistic, func hold FF exp_valid" "$out/listed.log" \
    && grep -q "^1 pessimistic port checks listed as open: case row$" "$out/listed.log"; then
  passed=$((passed + 1)); echo "ok   exit 0: listed pessimism printed"
else
  failed=$((failed + 1)); echo "FAIL exit $got, expected 0 with the listed lines: listed"
fi
python3 scripts/compare_views.py --dir "$out/optimistic" --pessimism-listed "case row" >"$out/listed_optimistic.log" 2>&1
got=$?
if [ "$got" -eq 1 ]; then
  passed=$((passed + 1)); echo "ok   exit 1: optimistic view not covered by a listed pessimism"
else
  failed=$((failed + 1)); echo "FAIL exit $got, expected 1: listed_optimistic"
fi

copy at_limit
view_slack at_limit budgets_mean_func_ff.txt hold exp_valid -15
expect 0 "$out/at_limit" "^PASS"

copy no_arc
sed -i 's/^setup rst_n .*/setup rst_n none/' "$out/no_arc/budgets_mean_func_ss.txt"
expect 1 "$out/no_arc" "^FAIL no view arc, func setup SS rst_n"

copy unread
sed -i 's/^hold desc_ready .*/hold desc_ready slack/' "$out/unread/block_view_func_ff.txt"
expect 1 "$out/unread" "unread line"

copy missing
rm "$out/missing/block_view_shift_ff.txt"
expect 1 "$out/missing" "missing report .*block_view_shift_ff.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
