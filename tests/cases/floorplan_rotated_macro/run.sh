#!/bin/bash
# Cases of scripts/check_floorplan.py: a layout of the flow with one bank macro turned to S,
# and the same layout against settings whose fixed core is one site narrower. The layout was cut
# without its power straps, so its report also finds no M7 straps under the feed points.
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/floorplan_cases}
cases=tests/cases/floorplan_rotated_macro
mkdir -p "$out"
passed=0
failed=0

python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $cases/floorplan.def.gz \
  --placed $cases/placed.def.gz --chains $cases/scan_chains.json.gz >"$out/rotated.log" 2>&1
got=$?
if [ "$got" -eq 1 ] && diff -q $cases/expected.txt "$out/rotated.log" >/dev/null; then
  echo "ok   rotated macro: exit 1 with the expected report"
  passed=$((passed + 1))
else
  echo "FAIL rotated macro: exit $got (expected 1), report against expected.txt:"
  diff $cases/expected.txt "$out/rotated.log" | sed 's/^/     /'
  failed=$((failed + 1))
fi

# The outline moved: the settings' core is one site narrower than the layout's
awk '$1 == "set" && $2 == "core_width" {printf "set core_width %.3f\n", $3 - 0.054; next} {print}' \
  flow/settings.tcl >"$out/narrow_settings.tcl"
python3 scripts/check_floorplan.py --settings "$out/narrow_settings.tcl" --floorplan $cases/floorplan.def.gz \
  --placed $cases/placed.def.gz --chains $cases/scan_chains.json.gz >"$out/narrow.log" 2>&1
got=$?
if [ "$got" -eq 1 ] && grep -q "^FAIL: core is .*, not the fixed outline" "$out/narrow.log" \
    && grep -q "^FAIL: die is .*, not the fixed outline" "$out/narrow.log"; then
  echo "ok   moved outline: exit 1, core and die not the fixed outline"
  passed=$((passed + 1))
else
  echo "FAIL moved outline: exit $got (expected 1 with core and die findings):"
  sed 's/^/     /' "$out/narrow.log" | head -5
  failed=$((failed + 1))
fi

# A fit over the stop: the settings' stop lowered to 40%
awk '$1 == "set" && $2 == "core_utilization_max" {print "set core_utilization_max 0.40"; next} {print}' \
  flow/settings.tcl >"$out/stop_settings.tcl"
python3 scripts/check_floorplan.py --settings "$out/stop_settings.tcl" --floorplan $cases/floorplan.def.gz \
  --placed $cases/placed.def.gz --chains $cases/scan_chains.json.gz >"$out/stop.log" 2>&1
got=$?
if [ "$got" -eq 1 ] && grep -q "^FAIL: utilization at the floorplan is .*, over the stop of 40%" "$out/stop.log"; then
  echo "ok   fit over the stop: exit 1"
  passed=$((passed + 1))
else
  echo "FAIL fit over the stop: exit $got (expected 1 with the utilization finding):"
  sed 's/^/     /' "$out/stop.log" | head -5
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
