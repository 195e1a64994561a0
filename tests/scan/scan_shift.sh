#!/bin/sh
# Scan shift simulation on a netlist from the layout

set -u
cd "$(dirname "$0")/../.."
odb=${SCAN_ODB:-build/flow/results/asap7/hcu/base/6_final.odb}
report=${SCAN_REPORT:-build/flow/reports/asap7/hcu/base/scan_chains.txt}
case_file=${SCAN_CASE:-}
work=build/scan
if [ -n "$case_file" ]; then
  work=build/scan/case
fi
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "scan_shift: FAIL ($*)"
  exit 1
}

# check the tools and inputs
for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null 2>&1 || fail "$tool not found"
done
for file in "$odb" "$report" tb/macro/fakeregfile_128x64.sv $case_file; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift: database $odb, chain report $report"

# write the netlist and trace the chains
trace_log=$work/trace.log
SCAN_ODB=$odb SCAN_REPORT=$report SCAN_WORK=$work SCAN_CASE=$case_file \
  timeout 900 openroad -no_init -threads 1 -exit tests/scan/scan_netlist.tcl > "$trace_log" 2>&1
status=$?
grep -E '^scan_(trace|cut)' "$trace_log"
trace_summary=$(grep -E '^scan_trace: [0-9]+ failures$' "$trace_log")
if [ $status -ne 0 ] || [ -z "$trace_summary" ] || [ ! -s "$work/hcu_scan.v" ] || [ ! -s "$work/chains.txt" ]; then
  grep -E '\[ERROR|Error' "$trace_log" | head -5
  fail "chain trace did not finish (exit $status, see $trace_log)"
fi
trace_failures=$(echo "$trace_summary" | awk '{print $2}')

# The kit's standard-cell Verilog is RVT only and built on UDPs with timing
# checks, which Verilator cannot run, so models of every flavour are written
# here from the Liberty functions. Yosys skips the clock gates, whose
# function is a state table, and the one that the RTL uses is modelled below.
echo "scan_shift: writing cell models from the Liberty files in $libraries"
liberty_reads=""
for group in AO OA SIMPLE INVBUF SEQ; do
  for flavour in LVT RVT SLVT; do
    file=$(ls "$libraries"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$file" ] || fail "no TT Liberty file for $group $flavour in $libraries"
    liberty_reads="$liberty_reads read_liberty -ignore_miss_func $file;"
  done
done
timeout 300 yosys -q -p "$liberty_reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "yosys could not write the cell models, see $work/cells.log"

# Model every clock gate of the netlist. The kit's ICG cells share one
# function (ENA or SE latched while CLK is low), whatever their drive.
: > "$work/icg_cell.sv"
for cell in $(grep -oE '^ +ICG[A-Za-z0-9_]+ ' "$work/hcu_scan.v" | sort -u); do
  cat >> "$work/icg_cell.sv" <<EOF
module $cell (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

EOF
done

# every cell of the netlist needs a model
missing=0
for cell in $(grep -oE '^ +[A-Za-z0-9_]+ +\\?[^ ]+ +\(' "$work/hcu_scan.v" | awk '{print $1}' | sort -u); do
  if ! grep -q "^module $cell(" "$work/cells.v" && ! grep -qE "^module $cell( |\\()" "$work/icg_cell.sv" tb/macro/fakeregfile_128x64.sv; then
    echo "scan_shift: no model for cell $cell"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || fail "$missing cells without a model"

# Build without C++ optimization, which cuts the build to a third and
# leaves the shift well under a second.
echo "scan_shift: building the netlist bench with Verilator"
start=$(date +%s)
timeout 3600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module hcu_scan_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$work/hcu_scan.v" "$work/cells.v" "$work/icg_cell.sv" tb/macro/fakeregfile_128x64.sv tests/scan/hcu_scan_tb.sv \
  --Mdir "$work/obj" -o hcu_scan_tb > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/hcu_scan_tb" ]; then
  grep -E '%Error' "$work/build.log" | head -10
  fail "Verilator build (exit $status, see $work/build.log)"
fi
echo "scan_shift: built in $(( $(date +%s) - start )) s"

# Simulate with the lengths of the flow's chain report, so that a chain
# broken in the netlist still shows in the shift. The parity adds one
# inversion for each flop and each inverter on the path.
plusargs=""
while read -r chain clock listed traced inverters last; do
  plusargs="$plusargs +length$chain=$listed +invert$chain=$(( (listed + inverters) % 2 ))"
done < "$work/chains.txt"
timeout 600 "$work/obj/hcu_scan_tb" $plusargs > "$work/shift.log" 2>&1
status=$?
grep '^scan_shift:' "$work/shift.log"
summary=$(grep '^SCAN_SHIFT SUMMARY' "$work/shift.log" | tail -1)
[ $status -eq 0 ] && [ -n "$summary" ] || fail "shift simulation did not reach its summary (exit $status, see $work/shift.log)"

# verdict
echo "scan_shift: chain trace $trace_failures failures, shift ${summary#SCAN_SHIFT SUMMARY }"
if [ "$trace_failures" -ne 0 ] || [ "$summary" != "SCAN_SHIFT SUMMARY 17 passed, 0 failed" ]; then
  fail "see $trace_log and $work/shift.log"
fi
echo "scan_shift: PASS"
