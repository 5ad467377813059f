#!/bin/sh
if [ $# -ne 3 ]; then
  echo "usage: lp_unit_prove.sh UNIT GOLDEN_RTL CANDIDATE_RTL"
  exit 2
fi
unit=$1
golden=$2
candidate=$3
name=${PROOF_NAME:-lp_unit_$unit}
out=${FORMAL_OUT:-build/formal/lp_units}/$name
limit=${PROOF_SECONDS:-1800}
depth=${INDUCTION_DEPTH:-4}
search=${SEARCH_DEPTH:-20}
rm -rf $out
mkdir -p $out
# sby runs in a folder of its own, so its sources are named from the root.
out=$(realpath $out)
start=$(date +%s)

finish() {
  seconds=$(( $(date +%s) - start ))
  echo "PROOF $name: $1 after $seconds s"
  echo $1 > $out/verdict
  [ $1 = equivalent ]
  exit
}

# MITER
if [ ! -f tests/formal/lp_unit_$unit.sv ]; then
  echo "PROOF ERROR $name: no wrapper tests/formal/lp_unit_$unit.sv"
  echo error > $out/verdict
  exit 1
fi
UNIT=$unit GOLD=$golden GATE=$candidate OUT=$out/model DEFINES=$PROOF_DEFINES \
  yosys -q -l $out/yosys.log -c tests/formal/lp_unit_miter.tcl > /dev/null 2>&1 || {
  echo "PROOF ERROR $name: miter not built, see $out/yosys.log"
  echo error > $out/verdict
  exit 1
}
grep '^UNGATE' $out/yosys.log | sed "s|^|$name: |"

# SIGNAL CORRESPONDENCE
# Induction in ABC merges the registers that both copies hold alike. Where that alone leaves the
# miter's output at constant 0, the unit is proved. A proof that must hold from any state that
# meets the comparison (INDUCTION_ONLY=yes) skips it, since it proves only the reachable states.
[ "${INDUCTION_ONLY:-no}" = yes ] || timeout $limit yosys-abc -c "read_aiger $out/model.aig; fold; strash; \
  print_stats; scorr; dc2; print_stats; write_aiger $out/reduced.aig" > $out/scorr.log 2>&1
[ -f $out/scorr.log ] && sed 's/\x1b\[[0-9;]*m//g' $out/scorr.log | grep "i/o =" \
  | sed "s|^.*: *i/o|i/o|; s|^|$name: |"
if [ -f $out/reduced.aig ]; then
  set -- $(head -n 1 $out/reduced.aig)
  if [ "$1" = aig ] && [ "$4" = 0 ] && [ "$5" = 1 ] && [ "$(sed -n 2p $out/reduced.aig)" = 0 ]; then
    echo "$name: output constant 0 after signal correspondence"
    finish equivalent
  fi
fi

# PROOF
# k-induction in sby with yices: the base case searches the first cycles for a difference and
# the step proves the miter's output and the compared state from any cycles that meet them.
sby_run() {
  cat > $out/$1.sby <<SBY
[options]
mode $1
depth $2
timeout $3

[engines]
smtbmc yices

[script]
read_rtlil model.il
prep -top lp_unit_env

[files]
$out/model.il
SBY
  (cd $out && timeout $(( $3 + 120 )) sby -f $1.sby > $1.log 2>&1)
  grep -E "summary: (successful|engine_0|Elapsed clock)|DONE" $out/$1.log | sed "s|^SBY *[0-9:]* *|$name: |"
}

sby_run prove $depth $limit
if grep -q "summary: successful proof by k-induction" $out/prove.log && grep -q "DONE (PASS" $out/prove.log; then
  finish equivalent
elif grep -q "returned FAIL for basecase" $out/prove.log; then
  finish different
fi

# SEARCH
# With the step unproved, a deeper bounded search looks for a difference. None found leaves the
# unit undecided.
left=$(( limit - ($(date +%s) - start) ))
[ $left -gt 60 ] || finish undecided
sby_run bmc $search $left
if grep -q "DONE (FAIL" $out/bmc.log && grep -q "Assert failed" $out/bmc.log; then
  finish different
fi
finish undecided
