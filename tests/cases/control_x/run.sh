#!/bin/bash
# Cases of the control-output simulation: the fan-in of the control outputs cut from a synthesized netlist, whole and broken
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/control_x_cases}
cases=tests/cases/control_x
mkdir -p "$out"

gzip -dc $cases/cone.v.gz > "$out/cone.v" || { echo "cone.v.gz unreadable"; exit 1; }
gzip -dc $cases/cone_before_power_up_fix.v.gz > "$out/cone_before_power_up_fix.v" \
  || { echo "cone_before_power_up_fix.v.gz unreadable"; exit 1; }

# Broken copies
python3 scripts/edit_netlist.py tie-d --netlist "$out/cone.v" --cell 'u_export.out_valid[0]$_DFF_P_' \
  --value "1'bx" --out "$out/valid_d_x.v" >/dev/null || { echo "tie-d failed"; exit 1; }
python3 scripts/edit_netlist.py cut-driver --netlist "$out/cone.v" --port apb_pslverr \
  --out "$out/pslverr_cut.v" >/dev/null || { echo "cut-driver failed"; exit 1; }

passed=0
failed=0
# expect CODE NETLIST PATTERN...: the run's exit code (make's 2 counts as 1) and lines of its output
expect() {
  local code=$1 netlist=$2
  shift 2
  local name
  name=$(basename "$netlist" .v)
  make -s --no-print-directory control-x NETLIST="$netlist" DFT_DIR="$out/$name" CELL_MODEL_DIR="$out/cells" \
    >"$out/$name.log" 2>&1
  local got=$?
  [ "$got" -ne 0 ] && got=1
  local missing=()
  for pattern in "$@"; do
    grep -q "$pattern" "$out/$name.log" || missing+=("$pattern")
  done
  if [ "$got" -eq "$code" ] && [ ${#missing[@]} -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok   exit $got: $netlist"
  else
    failed=$((failed + 1))
    echo "FAIL exit $got, expected $code, lines not found: ${missing[*]:-none}: $netlist"
    sed 's/^/     /' "$out/$name.log"
  fi
}

expect 0 "$out/cone.v" "^CONTROL PASS"
expect 1 "$out/cone_before_power_up_fix.v" "case resets:" "power-up: desc_ready not 0 at" "^CONTROL FAIL"
expect 1 "$out/valid_d_x.v" "exp_valid unknown at .* first x at" "^CONTROL FAIL"
expect 1 "$out/pslverr_cut.v" "apb_pslverr unknown at .* first z at" "^CONTROL FAIL 1 outputs"
expect 1 "$out/missing.v" "no netlist .*missing.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
