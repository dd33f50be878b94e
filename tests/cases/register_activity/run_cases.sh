#!/usr/bin/env bash
# Good and broken inputs of the register activity select and count steps

set -u
cases=$(cd "$(dirname "$0")" && pwd)
script=$cases/../../../scripts/register_activity.py
out=${1:?output folder}
mkdir -p "$out"
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "pass $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

run_count() {
  python3 "$script" count --groups "$cases/$2.json" --vcd "$cases/$1.vcd" > "$out/$1.log" 2>&1
}

# Verilator elaborates split.sv with the given defines, and the select step reads its tree.
run_select() {
  local name=$1
  shift
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  echo '{"top": "split_top", "macros": []}' > "$out/$name/design.json"
  verilator --json-only -Wno-fatal -Wno-lint -Wno-style "$@" --top-module split_top -Mdir "$out/$name" \
    "$cases/split.sv" > "$out/$name.log" 2>&1 || { echo "verilator failed" >> "$out/$name.log"; return 2; }
  python3 "$script" select --design "$out/$name/design.json" --tree "$out/$name/Vsplit_top.tree.json" \
    --scope top.dut --loop-module split_top --loop-state count_q --buckets 16 \
    --groups "$out/$name/groups.json" --trace-config "$out/$name/trace.vlt" >> "$out/$name.log" 2>&1
}

# good: data_q clocked in 2 of 5 cycles and changed in 1
if run_count good groups \
   && grep -qE '^u_unit\.data_q +64 +1 +u_gate +1 +40\.00% +20\.00% +50\.00% +0\.40$' "$out/good.log" \
   && grep -qE '^16 +2 +2\.00 +0\.60 +60\.00% +20\.00% +20\.00% +0\.00%$' "$out/good.log"; then
  pass good
else
  fail "good (see $out/good.log)"
fi

# split: count_q over two gates, clocked in 3 of 5 cycles with 0.8 gates open, changed in 2
if run_count split split_groups \
   && grep -qE '^u_loop\.count_q +64 +2 +u_group_gate +2 +60\.00% +40\.00% +66\.67% +0\.80$' "$out/split.log" \
   && grep -qE '^16 +2 +0\.80 +0\.40 +60\.00% +40\.00% +0\.00% +0\.00%$' "$out/split.log"; then
  pass split
else
  fail "split (see $out/split.log)"
fi

# split_select: each clock of split.sv writes its own half of count_q
if run_select split_select \
   && [ "$(jq -c '[.groups[] | [.name, .bits, .clock]]' "$out/split_select/groups.json")" \
        = '[["count_q",[[0,8]],"top.dut.clk_a"],["count_q",[[8,8]],"top.dut.clk_b"]]' ]; then
  pass split_select
else
  fail "split_select (see $out/split_select.log)"
fi

# Each broken input must be refused with its own message.
while read -r name groups message; do
  if ! run_count "$name" "$groups" && grep -qF "$message" "$out/$name.log"; then
    pass "$name refused: $message"
  else
    fail "$name not refused with \"$message\" (see $out/$name.log)"
  fi
done <<'CASES'
unparsed_line groups unparsed line '%corrupt 1%'
missing_group groups register group top.dut.u_unit.data_q not found
empty_run groups no clock cycle after the end of reset
unclocked_change groups u_unit.data_q changed in 1 cycles without a clock
gate_disagree groups top.dut.u_unit.u_gate: enable and gated clock disagree in 1 cycles
split_unclocked split_groups u_loop.count_q bits 15:0 47:32 changed in 1 cycles without a clock
CASES

while read -r name define message; do
  run_select "$name" "$define"
  status=$?
  if [ "$status" -eq 1 ] && grep -qF "$message" "$out/$name.log"; then
    pass "$name refused: $message"
  else
    fail "$name not refused with \"$message\" (see $out/$name.log)"
  fi
done <<'CASES'
split_overlap -DOVERLAP count_q: bits 4 to 7 are written under two clocks
split_variable -DVARIABLE count_q is written under 2 clocks, and not in constant bit ranges
CASES

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
