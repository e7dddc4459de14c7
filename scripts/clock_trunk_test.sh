#!/bin/bash
set -uo pipefail

out=${CHECK_DIR:-build/checks}/clock_trunk_test
lef=${FLOW_HOME:?}/platforms/ihp-sg13g2/lef
cases=tests/cases/checks
mkdir -p "$out"

passed=0
failed=0

# each case is a buffer that drives two sinks, so the sinks stand in for the lanes
run_case() {
  local name=$1 expected=$2 line=$3
  env MASTER=sg13g2_buf_1 PIN=A PORT=clk LEFS="$lef/sg13g2_tech.lef $lef/sg13g2_stdcell.lef" \
    DEF="$cases/clock_trunk_$name.def" openroad -no_init -no_splash -exit scripts/clock_trunk.tcl > "$out/$name.log" 2>&1
  local status=$?
  if [ "$expected" = pass ] && [ $status -eq 0 ] && grep -q "^clock trunk check: [1-9][0-9]* passed, 0 failed" "$out/$name.log"; then
    echo "PASS $name: the check passed as it must"
    passed=$((passed + 1))
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q "^FAIL $line" "$out/$name.log"; then
    echo "PASS $name: $(grep -m1 "^FAIL $line" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected the check to $expected, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

run_case good pass ""
run_case gated pass ""
run_case narrow fail "trunk net trunk: 1 of 4 segments"
run_case unrouted fail "trunk net clk: no wires"

echo "clock trunk self-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
