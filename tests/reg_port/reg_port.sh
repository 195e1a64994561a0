#!/bin/sh
# Register port reset check in Icarus

set -u
cd "$(dirname "$0")/../.."
case_file=${1:-}
# The check and its bad case run side by side in CI, so each has a work
# folder of its own.
work=build/reg_port/check
if [ -n "$case_file" ]; then
  work=build/reg_port/case
fi

fail() {
  echo "reg_port: FAIL ($*)"
  exit 1
}

# check the tools
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null 2>&1 || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | head -1)
echo "reg_port: $version"
echo "$version" | grep -q 'version 1[3-9]\.' || fail "Icarus Verilog 13 or later is needed"

# copy the RTL
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl" || fail "cannot copy rtl"

# apply the bad case
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "case $case_file not found"
  changed=0
  for file in "$work"/rtl/*.sv; do
    sed -f "$case_file" "$file" > "$file.case" || fail "sed $case_file"
    if ! cmp -s "$file" "$file.case"; then
      changed=$((changed + 1))
      echo "reg_port: case $case_file changes $(basename "$file")"
    fi
    mv "$file.case" "$file"
  done
  [ $changed -gt 0 ] || fail "case $case_file changes no RTL file"
fi

# compile
bench=tests/reg_port/hcu_reg_port_tb.sv
for file in "$work/rtl/hcu_clock_gate.sv" "$work/rtl/hcu_sync.sv" "$work/rtl/hcu_reg_port.sv" "$bench"; do
  [ -f "$file" ] || fail "$file not found"
done
echo "reg_port: compiling with iverilog -g2012"
if ! iverilog -g2012 -s hcu_reg_port_tb -o "$work/hcu_reg_port.vvp" \
    "$work/rtl/hcu_clock_gate.sv" "$work/rtl/hcu_sync.sv" "$work/rtl/hcu_reg_port.sv" \
    tests/sim/icg_cell.sv "$bench" > "$work/compile.log" 2>&1; then
  head -20 "$work/compile.log"
  fail "compile, see $work/compile.log"
fi
[ -f "$work/hcu_reg_port.vvp" ] || fail "compile wrote no $work/hcu_reg_port.vvp"

# simulate the phases of reg_clk against clk, four at a time
# The count must match PHASES in the bench, which rejects any other phase.
phases=8
failed=0
cases=0
passed=0
start=$(date +%s)
phase=0
while [ $phase -lt $phases ]; do
  batch=""
  for slot in 1 2 3 4; do
    [ $phase -lt $phases ] || break
    timeout 120 vvp -n "$work/hcu_reg_port.vvp" "+phase=$phase" > "$work/phase$phase.log" 2>&1 &
    batch="$batch $phase:$!"
    phase=$((phase + 1))
  done
  for entry in $batch; do
    index=${entry%%:*}
    wait "${entry#*:}"
    status=$?
    log="$work/phase$index.log"
    grep '^reg_port:' "$log" | grep -v '^reg_port: clk ' | head -40
    summary=$(grep '^REG_PORT SUMMARY' "$log" | tail -1)
    if [ $status -ne 0 ] || [ -z "$summary" ]; then
      echo "reg_port: phase $index did not reach its summary (exit $status, see $log)"
      failed=$((failed + 1))
      continue
    fi
    set -- $summary
    cases=$((cases + $3))
    passed=$((passed + $5))
    if [ "$7" != 0 ] || grep -q '^reg_port: FAIL' "$log"; then
      failed=$((failed + 1))
    fi
  done
done
seconds=$(( $(date +%s) - start ))

echo "reg_port: $cases cases, $passed passed, $((cases - passed)) failed, in ${seconds} s"
if [ $failed -ne 0 ]; then
  fail "$failed of $phases phases, see $work/phase*.log"
fi
echo "reg_port: PASS"
