#!/bin/bash
# Runs every bench run of design.json in poppy, four-state, and fails unless each ends in BENCH PASS.
set -u
out=${1:-build/sim}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 - "$out" "$kit" <<'PY'
import json, sys
out, kit = sys.argv[1], sys.argv[2]
design = json.load(open('design.json'))
lines = ['+define+FUNCTIONAL'] + design['files']
lines += [f'{kit}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v',
          f'{kit}/RM_IHPSG13_2P_512x32_c2_bm_bist.v',
          f'{kit}/RM_IHPSG13_2P_256x32_c2_bm_bist.v',
          'tb/sg13g2_slgcp_1.v'] + design['bench']['files']
open(f'{out}/files.f', 'w').write('\n'.join(lines) + '\n')
open(f'{out}/runs.txt', 'w').write('\n'.join(design['bench']['plusargs']) + '\n')
PY

period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
passed=0
failed=0
while read -r run; do
  name=$(echo "$run" | tr -c 'a-zA-Z0-9_\n' '_')
  poppy sim -f "$out/files.f" --top pgd_tb --seed 1 --threads 4 $run +period_ns=$period > "$out/$name.log" 2>&1
  if [ "$(grep -E 'BENCH (PASS|FAIL)' "$out/$name.log" | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass $run"
  else
    failed=$((failed + 1))
    echo "FAIL $run: $(grep -m1 'BENCH FAIL' "$out/$name.log")"
  fi
done < "$out/runs.txt"
echo "simulator bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
