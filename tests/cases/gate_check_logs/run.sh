#!/bin/bash
# Cases of scripts/gate_check.py on hand-made run logs: 16 gates seen both ways, then each way
# of failing on the RTL and on a patched copy
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/gate_check_log_cases}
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
  python3 scripts/gate_check.py logs "$@" >"$out/last.log" 2>&1
  echo $?
}
has() {
  grep -Eq "$1" "$out/last.log"
}

# Two runs that see every gate open and closed
gates() {
  for bank in 0 1; do
    for gate in u_clock_gate u_loaded_gate u_result_gate g_store[0].u_store_gate g_store[1].u_store_gate \
      g_store[2].u_store_gate g_store[3].u_store_gate; do
      echo "ffe_tb.dut.g_bank[$bank].u_bank.$gate"
    done
  done
  echo ffe_tb.dut.u_assembler.u_clock_gate
  echo ffe_tb.dut.u_export.u_read_gate
}
good=$out/good
rm -rf "$out"/good "$out"/case_*
mkdir -p "$good"
{
  gates | sed 's/^/gate seen open: /; s/$/ at clock 5/'
  echo "BENCH PASS"
} > "$good/rtl_a.log"
{
  gates | sed 's/^/gate seen closed: /; s/$/ at clock 9/'
  echo "BENCH PASS"
} > "$good/rtl_b.log"
failure="ERROR: ffe_gate_check.sv:139: gate check: ffe_tb.dut.g_bank[0].u_bank.g_store[3].u_store_gate open at clock 281 (264.512 ns), but the entry holds (pop 1, compute 1, store valid 0011)"

variant() {
  local name=$1
  mkdir -p "$out/case_$name"
  cp "$good"/rtl_*.log "$out/case_$name/"
  echo "$out/case_$name"
}

got=$(run --dir "$good" --runs 2)
check "16 gates both ways: exit 0 (got $got)" test "$got" -eq 0
check "16 gates both ways: counted" has "^ok: 2 runs, 16 gates seen open and closed"

dir=$(variant one_way)
grep -v 'closed: ffe_tb.dut.u_export.u_read_gate' "$good/rtl_b.log" > "$dir/rtl_b.log"
got=$(run --dir "$dir" --runs 2)
check "read gate never closed: exit 1 (got $got)" test "$got" -eq 1
check "read gate never closed: named" has "^FAIL: ffe_tb.dut.u_export.u_read_gate only seen open$"

dir=$(variant assertion)
sed -i "1i $failure" "$dir/rtl_a.log"
got=$(run --dir "$dir" --runs 2)
check "assertion: exit 1 (got $got)" test "$got" -eq 1
check "assertion: shown with gate and clock" has "rtl_a.log: gate check: .*g_store\[3\]\.u_store_gate open at clock 281"

dir=$(variant bench_fail)
sed -i 's/^BENCH PASS$/BENCH FAIL/' "$dir/rtl_b.log"
got=$(run --dir "$dir" --runs 2)
check "run without BENCH PASS: exit 1 (got $got)" test "$got" -eq 1
check "run without BENCH PASS: counted" has "^FAIL: 1 of 2 runs did not end in BENCH PASS$"

got=$(run --dir "$good" --runs 3)
check "missing log: exit 1 (got $got)" test "$got" -eq 1
check "missing log: counted" has "^FAIL: 2 run logs in .*, 3 expected$"

dir=$(variant patched)
sed -i "1i $failure" "$dir/rtl_b.log"
got=$(run --dir "$dir" --runs 2 --expect "g_bank[0].u_bank.g_store[3].u_store_gate open")
check "patched copy, expected failure: exit 0 (got $got)" test "$got" -eq 0
got=$(run --dir "$dir" --runs 2 --expect "g_bank[0].u_bank.g_store[2].u_store_gate open")
check "patched copy, failure on another gate: exit 1 (got $got)" test "$got" -eq 1
got=$(run --dir "$good" --runs 2 --expect "g_bank[0].u_bank.g_store[3].u_store_gate open")
check "patched copy without failure: exit 1 (got $got)" test "$got" -eq 1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
