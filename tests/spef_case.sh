#!/bin/sh
# The SPEF editing script of the second ECO round on a hand-written SPEF
# (tests/cases/spef_case.spef): one good edit, whose copy must leave out the
# split leaf and join the new buffer's input to the trunk at the old
# buffer's input, and two bad inputs, which it must reject.
out=${1:-build/spef_case}
mkdir -p "$out"
script=flow/scripts/spef_drop_nets.py
spef=tests/cases/spef_case.spef
status=0
printf 'leaf_a\n' > "$out/leaves.txt"
printf 'trunk copy_buf:A leaf_buf:A\n' > "$out/joins.txt"
if python3 $script $spef "$out/good.spef" "$out/leaves.txt" "$out/joins.txt" > "$out/good.log" 2>&1 \
  && ! grep -q '^\*D_NET \*2 ' "$out/good.spef" \
  && grep -q '^\*I copy_buf:A I$' "$out/good.spef" \
  && grep -q '^4 copy_buf:A \*4:A 0.001$' "$out/good.spef" \
  && grep -q '1 nets left out, 1 kept, 1 inputs joined on 1 nets' "$out/good.log"; then
  echo "spef-case: good edit passed as it should"
else
  echo "spef-case: good edit MISSED, see $out/good.log"; status=1
fi
printf 'no_such_net\n' > "$out/absent.txt"
if python3 $script $spef "$out/absent.spef" "$out/absent.txt" > "$out/absent.log" 2>&1; then
  echo "spef-case: absent net MISSED (accepted)"; status=1
elif grep -q 'FAIL, none of the 1 named nets' "$out/absent.log"; then
  echo "spef-case: absent net failed as it should"
else
  echo "spef-case: absent net MISSED (wrong reason), see $out/absent.log"; status=1
fi
printf 'trunk copy_buf:A no_buf:A\n' > "$out/badjoin.txt"
if python3 $script $spef "$out/badjoin.spef" "$out/leaves.txt" "$out/badjoin.txt" > "$out/badjoin.log" 2>&1; then
  echo "spef-case: join to an absent pin MISSED (accepted)"; status=1
elif grep -q 'FAIL, no_buf of a join is not in the name map' "$out/badjoin.log"; then
  echo "spef-case: join to an absent pin failed as it should"
else
  echo "spef-case: join to an absent pin MISSED (wrong reason), see $out/badjoin.log"; status=1
fi
[ $status -eq 0 ] && echo "spef-case: PASS" || echo "spef-case: FAIL"
exit $status
