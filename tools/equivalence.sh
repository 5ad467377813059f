#!/bin/sh
set -e
level=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
root=$(pwd)
mkdir -p "$4"
folder=$(realpath "$4")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
srams="$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
rm -rf "$folder/in"
mkdir -p "$folder/in"

# REFERENCE
# The scan outputs exist only in the netlist's chains, so they leave both designs, and the
# slice stays a box at the top.
sources="$root/rtl/pgd_pkg.sv $(ls "$root"/rtl/*_pkg.sv | grep -v '/pgd_pkg.sv$') $(ls "$root"/rtl/*.sv | grep -v '_pkg.sv$')"
boxes=""
clocks="'core_clk'"
if [ "$level" = pgd_top ]; then
    boxes="--blackbox pgd_slice"
    clocks="'core_clk', 'hclk'"
fi
gatesyn ref --top "$level" --lib "$cells" $(for lib in $srams; do echo --lib "$lib"; done) $boxes \
    --remove-port scan_out --findings "$folder/in/findings.txt" -o "$folder/in/reference.v" $sources

# NETLIST
python3 - "$netlist" "$folder/in/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
end = text.index(");")
text = re.sub(r",\s*scan_out\b", "", text[:end]) + text[end:]
text = re.sub(r"output (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", text)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" "$folder/in/stages"

# JOB
# Registers that reset to 1 are stored as their complement, since the library's only flop with
# a set pin is a scan flop, and the control rule cannot pair those, so it is off: glitches on
# clocks and resets are left unchecked here.
cd "$folder"
cat > job.yaml <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$cells', $(echo $srams | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: 1200
report_json: report.json
JOB
eqcheck --config job.yaml
