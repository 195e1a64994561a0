#!/bin/sh
# Bench at a chosen LANES

set -u
lanes=${1:?usage: bench_lanes.sh LANES}
cd "$(dirname "$0")/.."
work=build/bench_lanes$lanes

# copy the RTL and set LANES in the copy
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i 's/localparam int LANES = [0-9]*;/localparam int LANES = '"$lanes"';/' "$work/rtl/hcu_pkg.sv"
if ! grep -q "localparam int LANES = $lanes;" "$work/rtl/hcu_pkg.sv"; then
  echo "bench_lanes$lanes: LANES not found in hcu_pkg.sv"
  exit 1
fi


# read the file lists and runs from design.json
design_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$work/rtl/#g")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]" > "$work/runs.txt"

# build
echo "bench_lanes$lanes: building with LANES = $lanes"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module hcu_tb -I"$work/rtl" \
    $design_files tests/sim/icg_cell.sv $bench_files --Mdir "$work/obj" -o hcu_tb > "$work/build.log" 2>&1; then
  grep -E '%Error|error:' "$work/build.log" | head -20
  echo "bench_lanes$lanes: FAIL (build, see $work/build.log)"
  exit 1
fi

# run every entry
failed=0
total=0
while read -r args; do
  total=$((total + 1))
  name=$(echo "$args" | tr -d '+' | tr ' =' ',=')
  log="$work/run$total.log"
  start=$(date +%s.%N)
  timeout 120 "$work/obj/hcu_tb" $args "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(python3 -c "import time; print('%.1f' % (time.time() - $start))")
  last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "PASS  $name  ${seconds} s"
  else
    echo "FAIL  $name  ${seconds} s  (exit $status, see $log)"
    grep -m 3 'ERROR' "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
  grep '^FIGURE' "$log" | grep -v cycles | sed 's/^/      /'
done < "$work/runs.txt"

if [ $failed -ne 0 ]; then
  echo "bench_lanes$lanes: FAIL ($failed of $total runs)"
  exit 1
fi
echo "bench_lanes$lanes: PASS ($total runs)"
