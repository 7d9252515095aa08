#!/bin/bash
# Case of scripts/check_floorplan.py: the layout of the rotated-macro case with the assembler's
# clock gate taking its test enable from a tie cell instead of the scan enable tree
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/floorplan_cases}/gate_test_enable
source_case=tests/cases/floorplan_rotated_macro
mkdir -p "$out"

python3 - "$source_case" "$out" <<'PYTHON'
import gzip, re, sys
source, out = sys.argv[1:]
placed = gzip.open(f"{source}/placed.def.gz", "rt").read()
gate = "( u_assembler.u_clock_gate.u_icg SE )"
assert placed.count(gate) == 1, "the assembler's gate is not on one net"
placed = placed.replace(gate + " ", "").replace(" " + gate, "")
count = int(re.search(r"^COMPONENTS (\d+) ;", placed, re.M).group(1))
placed = re.sub(r"^COMPONENTS \d+ ;\n", f"COMPONENTS {count + 1} ;\n"
                "    - gate_tie TIELOx1_ASAP7_75t_R + PLACED ( 100008 100440 ) N ;\n", placed, flags=re.M)
placed = re.sub(r"^END NETS", f"    - gate_tied_low ( gate_tie L ) {gate} + USE SIGNAL ;\nEND NETS", placed, flags=re.M)
open(f"{out}/placed.def", "w").write(placed)
PYTHON

python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $source_case/floorplan.def.gz \
  --placed "$out/placed.def" --chains $source_case/scan_chains.json.gz >"$out/check.log" 2>&1
got=$?
if [ "$got" -eq 1 ] && grep -q "^FAIL: placed: 1 of 4 clock gates take their test enable from outside the scan_en tree: u_assembler.u_clock_gate.u_icg (gate_tied_low)" "$out/check.log"; then
  echo "ok   gate test enable tied: exit 1, the gate named"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL gate test enable tied: exit $got (expected 1 naming u_assembler.u_clock_gate.u_icg):"
sed 's/^/     /' "$out/check.log" | head -8
echo "0 passed, 1 failed"
exit 1
