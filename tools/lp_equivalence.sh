#!/bin/sh
set -u
level=$1
golden=$(realpath "$2")
candidate=$(realpath "$3")
mkdir -p "$4"
folder=$(realpath "$4")
threads=${EQUIVALENCE_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
srams="$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
rm -rf "$folder/in"
mkdir -p "$folder/in"

# REFERENCES
# Both releases are read as references. The candidate is lowered to Yosys's gate cells, since
# the tool takes word cells only in the golden, and its x from an index out of range is made 0.
sources() {
    echo "$1/pgd_pkg.sv $1/pgd_front_pkg.sv $(ls "$1"/*.sv | grep -v '_pkg.sv$')"
}
boxes=""
clocks="'core_clk'"
resets="core_rst_n: 0"
rule=on
if [ "$level" = pgd_top ]; then
    boxes="--blackbox pgd_slice"
    clocks="'core_clk', 'hclk'"
    resets="core_rst_n: 0, hresetn: 0"
    rule=off
fi
libs="--lib $cells $(for lib in $srams; do echo --lib "$lib"; done)"
gatesyn ref --top "$level" $libs $boxes --remove-port scan_out --threads 1 --findings "$folder/in/golden_findings.txt" \
    -o "$folder/in/golden.v" $(sources "$golden") > "$folder/golden.log" 2>&1 || {
  echo "EQUIVALENCE ERROR $level: no golden reference, see $folder/golden.log"
  exit 1
}
gatesyn ref --top "$level" $libs $boxes --remove-port scan_out --threads 1 --findings "$folder/in/candidate_findings.txt" \
    -o "$folder/in/candidate_words.v" $(sources "$candidate") > "$folder/candidate.log" 2>&1 || {
  echo "EQUIVALENCE ERROR $level: no candidate reference, see $folder/candidate.log"
  exit 1
}
yosys -q -l "$folder/lower.log" -p "$(for lib in $cells $srams; do echo "read_liberty -lib $lib;"; done) \
    read_verilog -icells $folder/in/golden.v.boxes; read_verilog -icells $folder/in/candidate_words.v; \
    hierarchy -top $level; techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr $folder/in/candidate.v" \
    > /dev/null 2>&1 || {
  echo "EQUIVALENCE ERROR $level: candidate not lowered, see $folder/lower.log"
  exit 1
}

# JOB
# Registers are free, since the gated registers of release 2.1 differ from release 1.2's in the
# cycles where nothing reads them. The SRAMs are compared at their pins.
cd "$folder"
cat > job.yaml <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$cells', $(echo $srams | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: reset
reset: {$resets}
reset_cycles: 2
golden_x: free
coarse_cells: true
fine_cells: both
clock: [$clocks]
constants: {scan_en: 0, test_mode: 0}
control_rule: $rule
threads: $threads
budget_wall_s: ${EQUIVALENCE_SECONDS:-1200}
report_json: report.json
trace_vcd: difference.vcd
JOB
start=$(date +%s)
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "Verdict:|Found difference for" eqcheck.log | sed -E "s|^(\[[^]]*\] ){3}||; s|^|$level: |"
case $status in
  0) verdict=equivalent ;;
  1) verdict=different ;;
  *) verdict=undecided ;;
esac
echo "EQUIVALENCE $level: $verdict after $seconds s"
[ $verdict = equivalent ]
