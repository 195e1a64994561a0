#!/bin/sh
# Run one measurement and keep its figures

name=$1
stem=$2
mkdir -p "$(dirname "$stem")"

# Run the script, showing its own lines as they come
{ openroad -no_init -threads 2 -exit "tests/measure/$name.tcl" 2>&1; echo "measure-exit $?"; } \
  | tee "$stem.log" | grep --line-buffered "^$name:"

# Keep the figures, and give a script that stopped early a FAIL line
grep "^$name:" "$stem.log" > "$stem.txt"
status=$(sed -n 's/^measure-exit //p' "$stem.log")
if ! grep -q "^$name: \(PASS\|FAIL\) " "$stem.txt"; then
  echo "$name: FAIL none stopped with exit $status before its verdict, see $stem.log" | tee -a "$stem.txt"
  status=1
fi
exit "$status"
