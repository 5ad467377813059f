#!/bin/sh
if [ $# -ne 5 ]; then
  echo "usage: lp_prove.sh NAME LEVEL GOLDEN_RTL CANDIDATE_RTL equivalent|different"
  exit 2
fi
name=$1
level=$2
golden=$3
candidate=$4
expect=$5
out=build/formal/$name
limit=${PROOF_SECONDS:-3600}
rm -rf $out
mkdir -p $out

# MITER AND MODEL
start=$(date +%s)
LEVEL=$level GOLD=$golden GATE=$candidate OUT=$out/model yosys -q -l $out/yosys.log -c tests/formal/lp_miter.tcl > /dev/null 2>&1 || {
  echo "PROOF ERROR $name: model not built, see $out/yosys.log"
  exit 1
}

# SEARCH
# A bounded search looks for a difference first, since PDR is slow to find a deep one.
depth=${SEARCH_FRAMES:-60}
timeout $limit yosys-abc -c "read_aiger $out/model.aig; fold; strash; bmc3 -F $depth -T $limit" > $out/bmc.log 2>&1

# PROOF
# Signal correspondence by induction merges the flops that both copies share, and PDR proves
# what is left. A run that ends any other way than with a proof or a counterexample is undecided.
if ! grep -q "^Output .* was asserted in frame" $out/bmc.log; then
  timeout $limit yosys-abc -c "read_aiger $out/model.aig; fold; strash; print_stats; scorr; dc2; print_stats; pdr -v -T $limit" \
    > $out/abc.log 2>&1
fi
seconds=$(( $(date +%s) - start ))
cat $out/bmc.log $out/abc.log 2>/dev/null | sed 's/\x1b\[[0-9;]*m//g' \
  | grep -E "i/o =|^Property proved|^Output .* asserted in frame|^No output asserted" | sed "s|^.*: *i/o|i/o|; s|^|$name: |"

if grep -q "^Output .* was asserted in frame" $out/bmc.log; then
  verdict=different
elif grep -q "^Property proved" $out/abc.log; then
  verdict=equivalent
elif grep -q "^Output .* was asserted in frame" $out/abc.log; then
  verdict=different
else
  verdict=undecided
fi
echo "PROOF $name: $verdict after $seconds s, expected $expect"
[ $verdict = $expect ]
