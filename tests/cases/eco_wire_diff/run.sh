#!/bin/bash
# Cases of scripts/eco_wire_diff.py: a clock net moved beside the touched nets is counted, and
# a net that disappears, or a new net the ECO did not report, fails
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/eco_wire_cases}
cases=tests/cases/eco_wire_diff
mkdir -p "$out"
passed=0
failed=0
check() {
  if [ "$1" = "$2" ]; then echo "ok   $3"; passed=$((passed + 1)); else echo "FAIL $3 (exit $2, expected $1)"; failed=$((failed + 1)); fi
}

python3 scripts/eco_wire_diff.py --before $cases/before.def --after $cases/after.def --touched $cases/eco.rpt \
  --out "$out/moved.rpt" >"$out/moved.log" 2>&1
got=$?
grep -q "^nets_moved 1$" "$out/moved.rpt" && grep -q "^clock_nets_moved 1$" "$out/moved.rpt" \
  && grep -q "^moved clknet_leaf_1_clk lost 8.00 um gained 8.00 um clock$" "$out/moved.rpt" || got="$got, report wrong"
check 0 "$got" "moved clock net counted with its wire"

grep -v "eco_net_0" $cases/eco.rpt >"$out/short.rpt"
python3 scripts/eco_wire_diff.py --before $cases/before.def --after $cases/after.def --touched "$out/short.rpt" \
  --out "$out/unreported.rpt" >"$out/unreported.log" 2>&1
check 1 $? "new net that the ECO did not report"

python3 scripts/eco_wire_diff.py --before $cases/after.def --after $cases/before.def --touched $cases/eco.rpt \
  --out "$out/missing.rpt" >"$out/missing.log" 2>&1
check 1 $? "net missing after the ECO"

sed '/^NETS/,/^END NETS/d' $cases/after.def >"$out/no_nets.def"
python3 scripts/eco_wire_diff.py --before $cases/before.def --after "$out/no_nets.def" --touched $cases/eco.rpt \
  --out "$out/no_nets.rpt" >"$out/no_nets.log" 2>&1
check 1 $? "DEF without a NETS section"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
