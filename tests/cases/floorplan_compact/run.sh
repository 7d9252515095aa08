#!/bin/bash
# Cases of scripts/check_floorplan.py on the compact outline's layout: the layout against its own
# settings and power sources, then against settings, sources and straps made wrong one at a time
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/floorplan_cases}/floorplan_compact
cases=tests/cases/floorplan_compact
mkdir -p "$out"
passed=0
failed=0

check() {
  local log=$1
  shift
  python3 scripts/check_floorplan.py --settings flow/settings.tcl --settings flow/outline_compact.tcl \
    --floorplan $cases/floorplan.def.gz --chains $cases/scan_chains.json.gz "$@" >"$out/$log.log" 2>&1
}

expect_fail() {
  local label=$1 log=$2 pattern=$3 got=$4
  if [ "$got" -eq 1 ] && grep -q "$pattern" "$out/$log.log"; then
    echo "ok   $label: exit 1"
    passed=$((passed + 1))
  else
    echo "FAIL $label: exit $got (expected 1 with '$pattern'):"
    sed 's/^/     /' "$out/$log.log" | head -8
    failed=$((failed + 1))
  fi
}

# The layout as built
check good --placed $cases/placed.def.gz --power-sources signoff/ffe_compact_power.toml
got=$?
if [ "$got" -eq 0 ] && ! grep -q "^FAIL" "$out/good.log" && grep -q " 0 failed$" "$out/good.log"; then
  echo "ok   compact layout: exit 0"
  passed=$((passed + 1))
else
  echo "FAIL compact layout: exit $got (expected 0):"
  sed 's/^/     /' "$out/good.log" | head -8
  failed=$((failed + 1))
fi

# The room stop raised past the 22.19 um in front of the stack
echo "set band_room_min 25" >"$out/room.tcl"
check room --settings "$out/room.tcl" --placed $cases/placed.def.gz --power-sources signoff/ffe_compact_power.toml
expect_fail "room in front of the stack" room \
  "^FAIL: the export buffer stack has 22.192 um of room in front of its west pins up to .*, under band_room_min 25.0 um" $?

# The base layout's feed phase, without power sources: the DEF alone is checked, and a note says so
echo "set feed_offset_vdd 30.0" >"$out/phase.tcl"
check phase --settings "$out/phase.tcl" --placed $cases/placed.def.gz
got=$?
expect_fail "feed points off the straps" phase "^FAIL: 56 of 56 VDD feed points lie on no VDD M7 strap" $got
if ! grep -q "^note: the feed points are checked on the placed DEF only" "$out/phase.log"; then
  echo "FAIL feed points off the straps: no note of the missing power sources"
  failed=$((failed + 1))
fi

# One VDD source 1 nm off the grid
sed '/^VDD = /s/\["M7", 41.716, 62.160\]/["M7", 41.716, 62.161]/' signoff/ffe_compact_power.toml >"$out/power.toml"
check sources --placed $cases/placed.def.gz --power-sources "$out/power.toml"
expect_fail "power sources off the grid" sources \
  "^FAIL: $out/power.toml: VDD sources are not the feed grid: 1 of 63 points missing (\[M7, 41.716, 62.160\]), 1 extra (\[M7, 41.716, 62.161\])" $?

# A VSS strap moved onto a VDD feed column
zcat $cases/placed.def.gz | sed 's/( 26716 2151 ) ( 26716 200889 )/( 41716 2151 ) ( 41716 200889 )/' >"$out/placed.def"
check strap --placed "$out/placed.def" --power-sources signoff/ffe_compact_power.toml
expect_fail "strap on the other net's phase" strap "^FAIL: VSS M7 straps at x = 41.716 stand on the VDD feed phase" $?

# The stack one row pair higher in the settings than in the layout
echo "set stack_offset 2.16" >"$out/stack.tcl"
check stack --settings "$out/stack.tcl" --placed $cases/placed.def.gz --power-sources signoff/ffe_compact_power.toml
expect_fail "stack position" stack \
  "^FAIL: export buffer u_export.g_lane\[0\].u_rf.u_macro is not flush with the core's east edge at y = 4.320" $?

# The base layout's fit stop
echo "set core_utilization_max 0.53" >"$out/stop.tcl"
check stop --settings "$out/stop.tcl" --placed $cases/placed.def.gz --power-sources signoff/ffe_compact_power.toml
expect_fail "fit over the base's stop" stop "^FAIL: utilization at the floorplan is .*, over the stop of 53%" $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
