#!/bin/sh
if [ $# -ne 3 ]; then
  echo "usage: prove.sh NAME UNIT equivalent|different"
  exit 2
fi
name=$1
unit=$2
expect=$3
out=build/formal/$name
limit=${PROOF_SECONDS:-1800}

if [ ! -d $out/rtl ]; then
  echo "PROOF ERROR $name: no mutated copy in $out"
  exit 1
fi

# MITER AND MODEL
UNIT=$unit GATE=$out/rtl OUT=$out/model yosys -q -l $out/yosys.log -c tests/formal/miter.tcl > /dev/null 2>&1 || {
  echo "PROOF ERROR $name: model not built, see $out/yosys.log"
  exit 1
}

# PROOF
# Signal correspondence by induction merges the flops that both copies share, and PDR proves
# what is left. A run that ends any other way than with a proof or a counterexample is undecided.
start=$(date +%s)
timeout $limit yosys-abc -c "read_aiger $out/model.aig; fold; strash; print_stats; scorr; dc2; print_stats; pdr -v -T $limit" \
  > $out/abc.log 2>&1
seconds=$(( $(date +%s) - start ))
sed 's/\x1b\[[0-9;]*m//g' $out/abc.log | grep -E "i/o =|^Property proved|^Output .* asserted in frame" \
  | sed "s|^.*: *i/o|i/o|; s|^|$name: |"

if grep -q "^Property proved" $out/abc.log; then
  verdict=equivalent
elif grep -q "^Output .* was asserted in frame" $out/abc.log; then
  verdict=different
else
  verdict=undecided
fi
echo "PROOF $name: $verdict after $seconds s, expected $expect"
[ $verdict = $expect ]
