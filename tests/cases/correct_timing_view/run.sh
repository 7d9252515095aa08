#!/bin/bash
# Cases of scripts/correct_timing_view.py on a cut-down model of three ports, in two modes
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/correct_timing_view_cases}
cases=tests/cases/correct_timing_view
mkdir -p "$out"
passed=0
failed=0

# expect CODE NAME PATTERN ARGS...: the exit code and a line of the output
expect() {
  local code=$1 name=$2 pattern=$3
  shift 3
  python3 scripts/correct_timing_view.py --out "$out/$name.lib" --table "$out/$name.txt" "$@" >"$out/$name.log" 2>&1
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

# has NAME LINE WHAT: the corrected model holds the line
has() {
  if grep -qxF -- "$2" "$out/$1.lib"; then
    passed=$((passed + 1))
    echo "ok   $3"
  else
    failed=$((failed + 1))
    echo "FAIL $3: no line '$2' in $out/$1.lib"
  fi
}

modes="--ports $cases/own_func.txt $cases/model_func.txt --ports $cases/own_shift.txt $cases/model_shift.txt"
expect 0 good "arcs of 3 ports corrected, the largest 3.05 ps (setup a)" --model $cases/model.lib $modes --derate 0.95 1.05
has good ' values("103.05,104.05",\' "setup of a: the larger difference of the two modes, 3.00, and the guard"
has good ' values("11.05,12.05",\' "hold of a: 1.00 and the guard"
has good ' values("30.02,31.02",\' "hold of b: 0.03 better than the block, within the guard"
has good ' values("200,201",\' "setup of b: 1 ps worse than the block, left as written"
has good ' values("302.05,312.05",\' "late arc of y: 2.15 divided by the late derate"
has good ' values("248.94,258.94",\' "early arc of y: 1.00 divided by the early derate, taken off"
has good ' values("14,20",\' "transitions of y left as written"
has good '          values("857.97302");' "minimum period left as written"

sed '/^setup a /d' $cases/model_shift.txt >"$out/model_shift_no_a.txt"
expect 1 no_arc "no setup arc of a" --model $cases/model.lib --ports $cases/own_func.txt $cases/model_func.txt \
  --ports $cases/own_shift.txt "$out/model_shift_no_a.txt"

sed '/pin("y")/,$d' $cases/model.lib >"$out/model_no_y.lib"
expect 1 no_pin "no arcs in .* for the timed ports y" --model "$out/model_no_y.lib" $modes

expect 1 missing "missing report" --model $cases/model.lib --ports $cases/own_func.txt "$out/none.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
