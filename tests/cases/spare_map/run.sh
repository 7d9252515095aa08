#!/bin/bash
# Cases of scripts/spare_map.py on a hand-made DEF of two clusters: cluster 0 free, and in
# cluster 1 a used NAND2 and an inverter whose input floats
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/spare_map_cases}
cases=tests/cases/spare_map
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
  python3 scripts/spare_map.py "$@" >"$out/last.log" 2>&1
  echo $?
}
has() {
  grep -Eq "$1" "$out/last.log"
}

# Variants of the case
python3 - "$cases/clusters.def" "$out" <<'PYTHON'
import gzip, sys
source, out = sys.argv[1:]
text = open(source).read()
broken = "    - spare_1_2 INVx1_ASAP7_75t_R\n      + PLACED ( 11286 8640 ) N ;\n"
assert broken in text
good = text.replace(broken, "").replace("COMPONENTS 11 ;", "COMPONENTS 10 ;")
with gzip.open(f"{out}/good.def.gz", "wt") as file:
    file.write(good)
open(f"{out}/clock_open.def", "w").write(good.replace(" ( spare_0_3 CLK )", ""))
open(f"{out}/clock_on_signal.def", "w").write(
    good.replace(" ( spare_0_3 CLK )", "").replace("( u_drive A ) +", "( u_drive A ) ( spare_0_3 CLK ) +"))
PYTHON

got=$(run $cases/clusters.def)
check "floating input: exit 1 (got $got)" test "$got" -eq 1
check "floating input: spare_1_2 named" has "^error: spare_1_2: input A floating"
check "floating input: row marked error" has "^spare_1_2 .* error +input A floating"
check "used spare: its nets listed" has "^spare_1_1 .* used +A=eco_a B=spare_1_tie_lo Y=eco_y$"
check "free cluster: three spares free" test "$(grep -Ec '^spare_0_[0-9]+ .* free$' "$out/last.log")" -eq 3
check "tie listed as tie" has "^spare_0_tie .* tie +L=spare_0_tie_lo$"
check "place in um with orientation" has "^spare_0_3 +SDFHx1_ASAP7_75t_L +flop +2\.160 +2\.430 +FS +0 "
check "counts with the error" has "^clusters 2, ties 2, spares 5, used 1, free 3, errors 1$"

got=$(run "$out/good.def.gz" --json "$out/good.json")
check "without the floating input, gzip: exit 0 (got $got)" test "$got" -eq 0
check "summary by type" has "^nand2 +2 +1 +1 +0$"
check "counts" has "^clusters 2, ties 2, spares 4, used 1, free 3, errors 0$"
check "json states" python3 -c "
import json, sys
cells = {cell['name']: cell for cell in json.load(open('$out/good.json'))['cells']}
states = {name: cell['state'] for name, cell in cells.items()}
sys.exit(states != {'spare_0_tie': 'tie', 'spare_0_1': 'free', 'spare_0_2': 'free', 'spare_0_3': 'free',
                    'spare_1_tie': 'tie', 'spare_1_1': 'used'} or cells['spare_1_1']['nets']['Y'] != 'eco_y')"

got=$(run "$out/clock_open.def")
check "flop clock floating: exit 1 (got $got)" test "$got" -eq 1
check "flop clock floating: spare_0_3 named" has "^error: spare_0_3: CLK floating"

got=$(run "$out/clock_on_signal.def")
check "flop clock on a signal net: exit 0 (got $got)" test "$got" -eq 0
check "flop clock on a signal net: used" has "^spare_0_3 .* used +CLK=in D=spare_0_tie_lo"

got=$(run "$out/missing.def")
check "missing DEF: exit 2 (got $got)" test "$got" -eq 2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
