#!/bin/bash
# Cases of scripts/eco_patch.py: two changed registers patched onto scan flops, and patches that must fail
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/eco_patch_cases}
cases=tests/cases/eco_patch
mkdir -p "$out"

# The case's spare types, all in its own cells.lib
spares=(--spare nand2=NAND2x1_ASAP7_75t_R --spare nor2=NOR2x1_ASAP7_75t_R --spare inv=INVx1_ASAP7_75t_R
  --spare aoi21=AOI21x1_ASAP7_75t_R --spare oai21=OAI21x1_ASAP7_75t_R --spare xor2=XOR2x1_ASAP7_75t_R
  --spare buf=BUFx2_ASAP7_75t_R)

passed=0
failed=0
record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok   $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
    sed 's/^/     /' "$3"
  fi
}

# expect CODE NAME TEXT... -- OPTIONS: the run's exit code and lines it must print (fixed strings)
expect() {
  local code=$1 name=$2
  shift 2
  local texts=()
  while [ "$1" != "--" ]; do
    texts+=("$1")
    shift
  done
  shift
  python3 scripts/eco_patch.py --liberty $cases/cells.lib --base $cases/base.v --patched $cases/patched.v \
    --json "$out/$name.json" --mapping "$out/$name.txt" "$@" >"$out/$name.log" 2>&1
  local got=$?
  local missing=()
  for text in "${texts[@]}"; do
    grep -q -F -- "$text" "$out/$name.log" || missing+=("$text")
  done
  [ "$got" -eq "$code" ] && [ ${#missing[@]} -eq 0 ]
  record $? "$name: exit $got (expected $code), lines not found: ${missing[*]:-none}" "$out/$name.log"
}

expect 0 patch "changed: reg u_core.w_q\$_DFF_P_" "changed: reg u_core.y_q\$_DFF_P_" \
  "only in base: 1 registers (spare_0)" "only in patched: 1 registers (u_core.extra_q\$_DFF_P_)" \
  "unmatched clock-gate copies in the base, not compared: 1" \
  "patch: fan-in cone 6 gates, 2 patched gates, 5 spare gates, 2 reconnections" \
  "ECO PASS: changed registers 2, changed clock gates 0, spare gates 5" -- "${spares[@]}" --hold scan_en=0 --ignore-output scan_out

# The AND3 as three spare gates, the complement of qn_d folded into the NAND2's network
python3 - "$out/patch.json" >"$out/patch_json.log" 2>&1 <<'CHECK'
import json
import sys

report = json.load(open(sys.argv[1]))
spares = {gate["name"]: gate for gate in report["spare_gates"]}
cells = {record["patched_cell"]: record for record in report["patch_gates"]}
assert cells["_30_"]["patched_master"] == "AND3x1_ASAP7_75t_R", cells
assert sorted(spares[name]["type"] for name in cells["_30_"]["spare_gates"]) == ["nand2", "nand2", "nor2"], cells
assert cells["_32_"]["function"] == "Y = !a_q | qn_d", cells["_32_"]
assert {"patched_net": "_14_", "base_net": "qn_d", "inverted": True} in report["matched_nets"], report["matched_nets"]
base_nets = {"a_q", "b_q", "c_q", "qn_d"}
for gate in report["spare_gates"]:
    for net in gate["inputs"].values():
        assert net in base_nets or net in report["new_nets"], gate
reconnect = {(edit["instance"], edit["pin"], edit["old_net"]): edit["new_net"] for edit in report["reconnect"]}
assert set(reconnect) == {("u_core.y_q$_DFF_P_", "D", "y_d"), ("u_core.w_q$_DFF_P_", "D", "a_q")}, reconnect
assert all(net in report["new_nets"] for net in reconnect.values()), reconnect
assert report["check"]["result"] == "pass" and report["check"]["vectors"] == 65536, report["check"]
print("patch.json as expected")
CHECK
record $? "patch.json: AND3 as nand2, nand2, nor2; complement of qn_d folded in" "$out/patch_json.log"

# The clock gate enabled by a instead of en_in: the gate and its copy move to a_q
sed 's/\.ENA(en_in)/.ENA(_11_)/' $cases/patched.v >"$out/patched_gate.v"
expect 0 clock_gate "changed: gate u_core.u_icg" \
  "ECO PASS: changed registers 2, changed clock gates 1, spare gates 5" \
  -- "${spares[@]}" --patched "$out/patched_gate.v" --hold scan_en=0 --ignore-output scan_out
grep -q -F "reconnect u_core.u_icg_copy1 ENA: net5 -> a_q" "$out/clock_gate.txt"
record $? "clock_gate: the copy takes the new enable" "$out/clock_gate.txt"

expect 1 and3_uncovered \
  "_30_ (AND3x1_ASAP7_75t_R) Y = a_q & b_q & c_q: no network of up to 2 spare gates (nand2, nor2)" \
  -- --hold scan_en=0 --ignore-output scan_out --spare nand2=NAND2x1_ASAP7_75t_R --spare nor2=NOR2x1_ASAP7_75t_R \
  --max-spares 2
expect 1 wrong_match "mismatch: reg u_core.y_q\$_DFF_P_" "ECO FAIL: the patched base differs" \
  -- "${spares[@]}" --hold scan_en=0 --ignore-output scan_out --vectors 2 --seed 3
expect 1 scan_out_compared "not patched here: port scan_out" -- "${spares[@]}" --hold scan_en=0
expect 1 scan_enable_free "the base-only pins (SE, SI) make the difference" -- "${spares[@]}" --ignore-output scan_out
expect 2 no_spares "the following arguments are required: --spare" -- --hold scan_en=0 --ignore-output scan_out
expect 2 missing_netlist "missing file $cases/missing.v" -- "${spares[@]}" --base $cases/missing.v --hold scan_en=0

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
