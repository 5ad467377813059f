#!/bin/sh
set -u
name=$1
unit=$2
expect=$3
root=$(pwd)
folder=$root/build/formal/$name/equivalence
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
srams=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
files=${4:-pgd_pkg.sv pgd_clock_gate.sv pgd_sync.sv pgd_reset_sync.sv pgd_sram_256x32.sv pgd_counters.sv}
golden=${5:-rtl}
rm -rf "$folder"
mkdir -p "$folder/in"

# REFERENCE AND CANDIDATE
gatesyn ref --top ${unit}_unit --lib "$cells" --lib "$srams" --findings "$folder/in/findings.txt" \
    -o "$folder/in/reference.v" $(for file in $files; do echo "$root/$golden/$file"; done) \
    "$root/tests/formal/${unit}_unit.sv" > "$folder/reference.log" 2>&1 || {
  echo "PROOF ERROR $name: no reference, see $folder/reference.log"
  exit 1
}
gatesyn --top ${unit}_unit --lib "$cells" --lib "$srams" --same-polarity --threads 4 -o "$folder/in/candidate.v" \
    $(for file in $files; do echo "$root/build/formal/$name/rtl/$file"; done) \
    "$root/tests/formal/${unit}_unit.sv" > "$folder/synthesis.log" 2>&1 || {
  echo "PROOF ERROR $name: the copy did not synthesize, see $folder/synthesis.log"
  exit 1
}

# JOB
# The RTL's reference is the golden and the copy's netlist the candidate. Registers are free,
# so a register that the mutant changes needs no partner, and both designs start from the same
# two cycles of reset.
cd "$folder"
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: '${unit}_unit'
verilog_design2_top: '${unit}_unit'
liberty_files: ['$cells', '$srams']
mode: reset
reset: {core_rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['core_clk']
threads: 4
budget_wall_s: 1800
report_json: report.json
trace_vcd: difference.vcd
JOB
start=$(date +%s)
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep "Verdict:" eqcheck.log | sed "s|^.*Verdict:|$name: verdict:|"
case $status in
  0) verdict=equivalent ;;
  1) verdict=different ;;
  *) verdict=undecided ;;
esac
echo "PROOF $name: $verdict after $seconds s, expected $expect"
[ $verdict = $expect ]
