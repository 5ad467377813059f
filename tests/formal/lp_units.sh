#!/bin/sh
if [ $# -ne 2 ]; then
  echo "usage: lp_units.sh GOLDEN_RTL CANDIDATE_RTL"
  exit 2
fi
golden=$1
candidate=$2
out=${FORMAL_OUT:-build/formal/lp_units}
# Each sby proof runs its base case and step at once, so two proofs take four cores.
jobs=${PROOF_JOBS:-2}
units="pgd_lane_in pgd_delineate pgd_descramble pgd_hunt pgd_compact pgd_gather pgd_fbm pgd_slice_regs"
mkdir -p $out

# FILES
# Each changed file of the slice is a unit proved below, or joins units with nothing but the
# scan enable that release 2.1 passes to two of them. The files read inside a unit's proof are
# covered by it. pgd_counters.sv and pgd_line_fifo.sv lie outside the slice.
inside="pgd_pkg pgd_front_pkg pgd_clock_gate pgd_crc32 pgd_desc_queue pgd_line_read pgd_sram_512x32"
joins="pgd_slice pgd_front pgd_back pgd_reset_sync pgd_sync"
status=0
for file in $units $inside $joins; do
  if [ ! -f $golden/$file.sv ] || [ ! -f $candidate/$file.sv ]; then
    echo "UNITS ERROR: $file.sv missing"
    status=1
  fi
done
for file in $joins; do
  if diff $golden/$file.sv $candidate/$file.sv | grep '^[<>]' | grep -qv '^> *\.scan_en *(scan_en),$'; then
    echo "UNITS ERROR: $file.sv changes more than the scan enable of a unit"
    status=1
  fi
done
for path in $candidate/*.sv; do
  file=$(basename $path .sv)
  [ -f $golden/$file.sv ] && cmp -s $golden/$file.sv $path && continue
  case " $units $inside $joins " in
    *" $file "*) ;;
    *) echo "UNITS NOTE: $file.sv changed outside the slice, not covered here" ;;
  esac
done
[ $status = 0 ] || exit 1

# UNITS
# Each unit is one proof of release 1.2 against release 2.1, with free values of each copy's
# own where an input is not valid. Stage 6 is two: the pair with the same values there, and
# release 2.1 against itself with the stage 5 word held invalid and one cycle of induction from
# any state in which the copies agree, which shows that no register takes its fields without a
# valid word. Stage 6's CRC trees leave
# the single proof undecided. Each proof writes its verdict; one that writes none is an error.
proofs="$(for unit in $units; do
  if [ $unit = pgd_gather ]; then
    echo "lp_unit_pgd_gather_shared $unit $golden $candidate LP_SHARED_IDLE 1 no"
    echo "lp_unit_pgd_gather_not_valid $unit $candidate $candidate LP_NOT_VALID 1 yes"
  else
    echo "lp_unit_$unit $unit $golden $candidate - 4 no"
  fi
done)"
echo "$proofs" | while read name rest; do rm -f $out/$name/verdict; done
echo "$proofs" | xargs -P $jobs -L 1 sh -c 'PROOF_NAME=$0 PROOF_DEFINES=${4#-} INDUCTION_DEPTH=$5 INDUCTION_ONLY=$6 \
  sh tests/formal/lp_unit_prove.sh $1 $2 $3'
equivalent=0
different=0
undecided=0
error=0
for unit in $units; do
  verdicts=$(echo "$proofs" | awk -v unit=$unit '$2 == unit { print $1 }' | while read name; do
    cat $out/$name/verdict 2>/dev/null || echo error
  done | sort -u | paste -sd' ')
  case $verdicts in
    equivalent) equivalent=$((equivalent + 1)) ;;
    *error*) error=$((error + 1)) ;;
    *different*) different=$((different + 1)) ;;
    *) undecided=$((undecided + 1)) ;;
  esac
  echo "UNIT $unit: $verdicts"
done
total=$(echo $units | wc -w)
if [ $equivalent = $total ]; then
  echo "UNITS PASS: $total of $total units equivalent"
else
  echo "UNITS FAIL: $equivalent of $total units equivalent, $different different, $undecided undecided, $error errors"
  exit 1
fi
