#!/bin/bash
# Case of scripts/check_floorplan.py: the layout of the rotated-macro case with a spare flop
# placed and stitched into chain 3
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/floorplan_cases}/spare_in_chain
source_case=tests/cases/floorplan_rotated_macro
mkdir -p "$out"

python3 - "$source_case" "$out" <<'PYTHON'
import gzip, json, re, sys
source, out = sys.argv[1:]
placed = gzip.open(f"{source}/placed.def.gz", "rt").read()
count = int(re.search(r"^COMPONENTS (\d+) ;", placed, re.M).group(1))
placed = re.sub(r"^COMPONENTS \d+ ;\n", f"COMPONENTS {count + 1} ;\n"
                "    - spare_7_11 SDFHx1_ASAP7_75t_L + PLACED ( 100008 100440 ) N ;\n", placed, flags=re.M)
open(f"{out}/placed.def", "w").write(placed)
chains = json.load(gzip.open(f"{source}/scan_chains.json.gz", "rt"))
chain = next(chain for chain in chains["chains"] if chain["index"] == 3)
chain["cells"].insert(len(chain["cells"]) // 2, "spare_7_11")
chain["length"] += 1
json.dump(chains, open(f"{out}/scan_chains.json", "w"))
PYTHON

python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $source_case/floorplan.def.gz \
  --placed "$out/placed.def" --chains "$out/scan_chains.json" >"$out/check.log" 2>&1
got=$?
if [ "$got" -eq 1 ] && grep -q "^FAIL: spare flop spare_7_11 stands in chain 3" "$out/check.log"; then
  echo "ok   spare flop in a chain: exit 1, the spare named"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL spare flop in a chain: exit $got (expected 1 naming spare_7_11):"
sed 's/^/     /' "$out/check.log" | head -8
echo "0 passed, 1 failed"
exit 1
