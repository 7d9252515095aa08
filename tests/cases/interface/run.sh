#!/bin/bash
# Cases of scripts/check_interface.py: a reference written from good.def and its feed points,
# then layouts and feed points changed one at a time, each with the exit code and line it must give
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/interface_cases}
cases=tests/cases/interface
mkdir -p "$out"
rm -f "$out/reference.json"

passed=0
failed=0
# expect CODE PATTERN ARGUMENTS...
expect() {
  local code=$1 pattern=$2
  shift 2
  python3 scripts/check_interface.py "$@" >"$out/last.log" 2>&1
  local got=$?
  if [ "$got" -eq "$code" ] && grep -q -- "$pattern" "$out/last.log"; then
    passed=$((passed + 1))
    echo "ok   exit $got: $pattern"
  else
    failed=$((failed + 1))
    echo "FAIL exit $got, expected $code with '$pattern': $*"
    sed 's/^/     /' "$out/last.log" | head -12
  fi
}
# compare CODE PATTERN DEF FEED_POINTS POWER_SOURCES
compare() {
  expect "$1" "$2" compare --reference "$out/reference.json" --def "$3" --feed-points "$4" --power-sources "$5"
}

# Reference
expect 1 "^FAIL: the feed points of .* differ; no reference written" write --source "a test case" \
  --def $cases/good.def --feed-points $cases/feed_points.json --power-sources $cases/moved_feed.toml --out "$out/reference.json"
expect 0 "^wrote .*: die area (0.000, 0.000) (270.864, 203.040) um, 11 pins, 3 VDD and 3 VSS feed points" write \
  --source "a test case" --def $cases/good.def --feed-points $cases/feed_points.json --power-sources $cases/power.toml \
  --out "$out/reference.json"

# The layout as written
compare 0 "^PASS: .* (die area, 11 pins, 6 feed points)" $cases/good.def $cases/feed_points.json $cases/power.toml

# Changes the chip would see
compare 1 "^pin moved: desc_valid from (133.164, 202.998) to (133.260, 202.998) um$" \
  $cases/moved_pin.def $cases/feed_points.json $cases/power.toml
compare 1 "^pin layer changed: exp_valid from M4 to M6$" $cases/pin_layer.def $cases/feed_points.json $cases/power.toml
compare 1 "^die area changed: from (0.000, 0.000) (270.864, 203.040) to (0.000, 0.000) (270.864, 203.310) um$" \
  $cases/die_area.def $cases/feed_points.json $cases/power.toml
compare 1 "^feed point moved: VDD M7 (41.716, 2.160) to M7 (41.717, 2.160) um in $cases/moved_feed.toml$" \
  $cases/good.def $cases/feed_points.json $cases/moved_feed.toml
compare 1 "^feed point moved: VSS M7 (26.716, 32.160) to M7 (26.716, 62.160) um in $cases/moved_feed.json$" \
  $cases/good.def $cases/moved_feed.json $cases/power.toml
compare 1 "^pin missing: scan_out\[9\] (OUTPUT, M5 at (129.036, 0.042) um)$" \
  $cases/missing_pin.def $cases/feed_points.json $cases/power.toml
compare 1 "^pin added: spare_in (INPUT, M5 at (130.000, 0.042) um)$" \
  $cases/added_pin.def $cases/feed_points.json $cases/power.toml
compare 1 "^pin layer changed: scan_out\[9\] from M5 to M4$" $cases/edge_pin.def $cases/feed_points.json $cases/power.toml
compare 1 "^pin moved: scan_out\[9\] from (129.036, 0.042) to (270.822, 116.556) um$" \
  $cases/edge_pin.def $cases/feed_points.json $cases/power.toml
compare 1 "^FAIL: 3 differences from" $cases/edge_pin.def $cases/feed_points.json $cases/power.toml

# Inputs the check can't read
compare 2 "unsupported item '+ POLYGON M5" $cases/polygon_pin.def $cases/feed_points.json $cases/power.toml
compare 2 "PINS says 12 but 11 were read" $cases/short_pins.def $cases/feed_points.json $cases/power.toml
compare 2 "error: no pins" $cases/no_pins.def $cases/feed_points.json $cases/power.toml
compare 2 "No such file" $cases/missing.def $cases/feed_points.json $cases/power.toml
echo '{"VDD": [["M7", 11.716, 2.160]], "VSS": []}' >"$out/no_vss.json"
compare 2 "no VSS feed points" $cases/good.def "$out/no_vss.json" $cases/power.toml
expect 2 "no feed points given" compare --reference "$out/reference.json" --def $cases/good.def
expect 2 "no interface reference $out/missing.json" compare --reference "$out/missing.json" --def $cases/good.def \
  --power-sources $cases/power.toml

# The committed references: readable, and with the sign-off feed points of their layouts
for layout in ffe ffe_compact; do
  if python3 - signoff/${layout}_interface.json signoff/${layout}_power.toml >"$out/last.log" 2>&1 <<'PYTHON'
import sys
from pathlib import Path
sys.path.insert(0, "scripts")
import check_interface
reference, feeds = check_interface.read_reference(Path(sys.argv[1]))
differences = check_interface.feed_differences(feeds, check_interface.read_power_sources(Path(sys.argv[2])), sys.argv[2])
print("\n".join(differences))
sys.exit(1 if differences or len(reference["pins"]) != 446 else 0)
PYTHON
  then
    passed=$((passed + 1))
    echo "ok   signoff/${layout}_interface.json: 446 pins, feed points as in signoff/${layout}_power.toml"
  else
    failed=$((failed + 1))
    echo "FAIL signoff/${layout}_interface.json against signoff/${layout}_power.toml"
    sed 's/^/     /' "$out/last.log" | head -12
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
