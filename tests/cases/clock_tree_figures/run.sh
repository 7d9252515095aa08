#!/bin/bash
# Cases of scripts/clock_tree_figures.py on a hand-made DEF of two bands, an export stack and
# one clock gate with a copy and a macro gate
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/clock_tree_figures_cases}
cases=tests/cases/clock_tree_figures
mkdir -p "$out"

passed=0
failed=0
check() {
  local label=$1
  shift
  if "$@"; then
    passed=$((passed + 1))
    echo "ok   $label"
  else
    failed=$((failed + 1))
    echo "FAIL $label"
    sed 's/^/     /' "$out/last.log" | head -30
  fi
}
run() {
  python3 scripts/clock_tree_figures.py --lef $cases/cells.lef "$@" >"$out/last.log" 2>&1
  echo $?
}
has() {
  grep -Eq "$1" "$out/last.log"
}
figure() {
  python3 -c "
import json, sys
result = json.load(open('$1'))
groups = {group['gate']: group for group in result['groups']}
regions, totals = result['regions'], result['totals']
sys.exit(0 if ($2) else 1)"
}

# Variants of the case
python3 - "$cases/bands.def" "$out" <<'PYTHON'
import gzip, sys
source, out = sys.argv[1:]
text = open(source).read()
def variant(name, old, new):
    assert old in text, old
    open(f"{out}/{name}", "w").write(text.replace(old, new))
variant("routed.def", "( r0 CLK ) + USE CLOCK ;",
        "( r0 CLK ) + USE CLOCK\n      + ROUTED M4 ( 10500 50500 ) ( 60000 * )\n"
        "      NEW M5 ( 60000 50500 ) ( * 30000 )\n      NEW M4 ( 60000 30000 ) VIA45\n"
        "      NEW M3 TAPER ( 100 100 ) RECT ( -10 -10 10 10 ) ;")
variant("scan_enable_clock.def", "( rp SE ) + USE SIGNAL ;", "( rp SE ) + USE CLOCK ;")
variant("no_driver.def", "- leaf1 ( ubuf1 Y ) ( r4 CLK )", "- leaf1 ( r4 CLK )")
variant("unparsed.def", "- g0_clock ( g0 GCLK ) ( r1 CLK )", "- g0_clock ( g0 GCLK ) r1 CLK")
variant("clock_as_data.def", "( r0 CLK ) + USE CLOCK ;", "( r0 CLK ) ( u_enable A ) + USE CLOCK ;")
with gzip.open(f"{out}/bands.def.gz", "wt") as file:
    file.write(text)
PYTHON

got=$(run $cases/bands.def --json "$out/placed.json")
check "placed: exit 0 (got $got)" test "$got" -eq 0
check "placed: gate group" has "^g0 +gate +3 +0 +21\.0 44\.5 27\.0 52\.5 +- +0 +6\.7 +10\.0 +0 +0 +centre band$"
check "placed: copy straddles ramE, two regions" \
  has "^g0_copy1 +copy +2 +0 +34\.0 20\.5 60\.0 30\.5 +MR2 +100 +32\.0 +50\.0 +1 +1 +centre band$"
check "placed: macro gate" has "^u_ramA_clk_gate +macro +0 +1 +- +- +0 +- +- +0 +0 +centre band$"
check "placed: traced nets agree with USE CLOCK" has "\(7 nets; 0 USE CLOCK nets not reached, 0 reached"
check "placed: regions named from the macros" figure "$out/placed.json" \
  "[(box['region'], box['box_um']) for box in result['region_boxes'] if 'macros' not in box['region']] == [
   ('export stack', [96, 0, 100, 40]), ('south clock gap', [0, 0, 14, 40]), ('south channel 1', [24, 0, 36, 40]),
   ('south APB gap', [46, 0, 70, 40]), ('export stack front', [80, 0, 96, 40]), ('export stack', [96, 40, 100, 50]),
   ('centre band', [0, 40, 96, 50]), ('centre band', [0, 50, 100, 60]), ('north west end', [0, 60, 20, 100]),
   ('north channel 1', [30, 60, 42, 100]), ('north descriptor gap', [52, 60, 72, 100]),
   ('north east end', [82, 60, 100, 100])]"
check "placed: region figures" figure "$out/placed.json" \
  "(regions['centre band'], regions['south APB gap'], regions['south channel 1']['registers']) == (
   {'registers': 4, 'gates': 3, 'buffers': 2, 'taps': 0, 'leaf_nets': 4, 'small_leaf_nets': 4, 'wire_um': 168.5},
   {'registers': 2, 'gates': 0, 'buffers': 0, 'taps': 0, 'leaf_nets': 1, 'small_leaf_nets': 1, 'wire_um': 11.5}, 1)"
check "placed: totals" figure "$out/placed.json" \
  "(totals['clock_nets'], totals['buffers'], totals['registers'], totals['ungated_registers'], totals['leaf_nets'],
    totals['small_leaf_nets'], totals['macro_clock_pins'], totals['histogram']['1-4'], totals['leaf_histogram'],
    round(totals['wire_um'], 1), result['wire']) == (7, 2, 7, 2, 5, 5, 1, 2,
    {'2-4': 4, '5-9': 1, '10-19': 0, '20-29': 0, '30+': 0}, 180.0, 'half-perimeter')"

got=$(run "$out/routed.def" --json "$out/routed.json")
check "routed: exit 0 (got $got)" test "$got" -eq 0
check "routed: wire clipped to regions" figure "$out/routed.json" \
  "result['wire'] == 'routed' and regions['centre band']['wire_um'] == 60.0 and regions['south APB gap']['wire_um'] == 10.0
   and totals['unwired_clock_nets'] == 6"

got=$(run "$out/bands.def.gz")
check "gzip: exit 0 (got $got)" test "$got" -eq 0

got=$(run "$out/scan_enable_clock.def" --json "$out/scan_enable.json")
check "scan enable marked USE CLOCK: exit 0 (got $got)" test "$got" -eq 0
check "scan enable marked USE CLOCK: not traced" has "\(7 nets; 1 USE CLOCK nets not reached"
check "scan enable marked USE CLOCK: figures unchanged" figure "$out/scan_enable.json" \
  "totals['registers'] == 7 and totals['leaf_nets'] == 5"

python3 scripts/clock_tree_figures.py --lef $cases/cells.lef --compare "$out/placed.json" "$out/routed.json" \
  --labels placed routed >"$out/last.log" 2>&1
check "compare: side by side" has "^centre band +4 +4 +3 +3 +2 +2 +4 +4 +4 +4 +168 +60$"

got=$(run "$out/no_driver.def")
check "clock net without a driver: exit 1 (got $got)" test "$got" -eq 1
check "clock net without a driver: named" has "clock net leaf1 has no driver"

got=$(run "$out/clock_as_data.def")
check "clock into a data pin: exit 1 (got $got)" test "$got" -eq 1
check "clock into a data pin: named" has "clock net n0 reaches u_enable \(AND2x2\) at pin A"

got=$(run "$out/unparsed.def")
check "unparsed net line: exit 2 (got $got)" test "$got" -eq 2
check "unparsed net line: named" has "net g0_clock: unparsed connection text"

got=$(run "$out/missing.def")
check "missing DEF: exit 2 (got $got)" test "$got" -eq 2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
