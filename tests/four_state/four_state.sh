#!/bin/sh
# Four-state reset check in Icarus

set -u
cd "$(dirname "$0")/../.."
case_file=${1:-}
# The check and its bad cases run side by side in CI, so each has a work
# folder of its own, and none empties another's.
work=build/four_state/reset
if [ -n "$case_file" ]; then
  work=build/four_state/case_$(basename "$case_file" .sed)
fi
orders="reg_first both_first"

fail() {
  echo "four_state: FAIL ($*)"
  exit 1
}

# check the tools
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null 2>&1 || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | head -1)
echo "four_state: $version"
echo "$version" | grep -q 'version 1[3-9]\.' || fail "Icarus Verilog 13 or later is needed"

# copy the RTL
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl" || fail "cannot copy rtl"

# Icarus 13 rejects a variable index into the outer dimension of a
# two-dimensional packed array, so the two lines that use one are rewritten
# in the copy with the same meaning. The check stops if either has changed.
python3 - "$work/rtl" <<'EOF' || fail "Icarus rewrite of the RTL copy"
import sys
rtl = sys.argv[1]
rewrites = [
    ("hcu_ingress.sv",
     "    assign after_header = storage[read_ptr_pop][HDR_W-1:0];\n",
     "    assign after_header = HDR_W'(storage[read_ptr_pop]);\n"),
    ("hcu_tag_match.sv",
     "  always_comb begin\n"
     "    for (int queue = 0; queue < CHARGE_QUEUES; queue++) begin\n"
     "      for (int other = 0; other < CHARGE_QUEUES; other++) begin\n"
     "        ahead[queue][other] = (QUEUE_W'(other) - turn - 1'b1) < (QUEUE_W'(queue) - turn - 1'b1);\n"
     "      end\n"
     "    end\n"
     "  end\n",
     "  for (genvar queue = 0; queue < CHARGE_QUEUES; queue++) begin : g_ahead\n"
     "    for (genvar other = 0; other < CHARGE_QUEUES; other++) begin : g_other\n"
     "      assign ahead[queue][other] = (QUEUE_W'(other) - turn - 1'b1) < (QUEUE_W'(queue) - turn - 1'b1);\n"
     "    end\n"
     "  end\n"),
]
for name, old, new in rewrites:
    path = rtl + "/" + name
    text = open(path).read()
    if text.count(old) != 1:
        print("four_state: %s no longer holds the line rewritten for Icarus" % name)
        sys.exit(1)
    open(path, "w").write(text.replace(old, new))
    print("four_state: rewrote %s for Icarus" % name)
EOF

# apply the bad case
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "case $case_file not found"
  changed=0
  for file in "$work"/rtl/*.sv; do
    sed -f "$case_file" "$file" > "$file.case" || fail "sed $case_file"
    if ! cmp -s "$file" "$file.case"; then
      changed=$((changed + 1))
      echo "four_state: case $case_file changes $(basename "$file")"
    fi
    mv "$file.case" "$file"
  done
  [ $changed -gt 0 ] || fail "case $case_file changes no RTL file"
fi


# compile
design_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$work/rtl/#g")
[ -n "$design_files" ] || fail "no files in design.json"
echo "four_state: compiling with iverilog -g2012 -gno-assertions"
if ! iverilog -g2012 -gno-assertions -I"$work/rtl" -s hcu_four_state_tb -o "$work/hcu_four_state.vvp" \
    $design_files tb/macro/fakeregfile_128x64.sv tests/sim/icg_cell.sv tests/four_state/hcu_four_state_tb.sv \
    > "$work/compile.log" 2>&1; then
  grep -v '^.*sorry: constant selects' "$work/compile.log" | head -20
  fail "compile, see $work/compile.log"
fi
[ -f "$work/hcu_four_state.vvp" ] || fail "compile wrote no $work/hcu_four_state.vvp"

# simulate each reset order
failed=0
for order in $orders; do
  log="$work/$order.log"
  start=$(date +%s)
  timeout 120 vvp -n "$work/hcu_four_state.vvp" "+order=$order" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep '^four_state:' "$log"
  summary=$(grep '^FOUR_STATE SUMMARY' "$log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    echo "four_state: order $order did not reach its summary (exit $status, ${seconds} s, see $log)"
    failed=$((failed + 1))
  elif ! echo "$summary" | grep -q ' 4 passed, 0 failed$'; then
    echo "four_state: order $order: ${summary#FOUR_STATE SUMMARY } in ${seconds} s"
    failed=$((failed + 1))
  else
    echo "four_state: order $order: ${summary#FOUR_STATE SUMMARY } in ${seconds} s"
  fi
done

if [ $failed -ne 0 ]; then
  fail "$failed of 2 orders"
fi
echo "four_state: PASS"
