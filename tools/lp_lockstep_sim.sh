#!/bin/bash
# Runs every bench run of the top's release 2.1 configuration on a candidate RTL with release
# 1.2's top beside it, and fails unless each ends in BENCH PASS and LOCKSTEP PASS.
set -u
release=$1
candidate=$2
out=$3
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 - "$out" "$kit" "$release" "$candidate" <<'PY'
import glob, json, sys
out, kit, release, candidate = sys.argv[1:5]
design = json.load(open('designs/pgd_top_lp.json'))
lines = ['+define+FUNCTIONAL'] + [name.replace('build/lp/src/rtl/', candidate + '/') for name in design['files']]
lines += sorted(glob.glob(f'{release}/*.sv'))
lines += [f'{kit}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v',
          f'{kit}/RM_IHPSG13_2P_512x32_c2_bm_bist.v',
          f'{kit}/RM_IHPSG13_2P_256x32_c2_bm_bist.v',
          'tb/sg13g2_slgcp_1.v'] + design['bench']['files'] + ['tests/lockstep/lp_lockstep.sv']
open(f'{out}/files.f', 'w').write('\n'.join(lines) + '\n')
open(f'{out}/runs.txt', 'w').write('\n'.join(design['bench']['plusargs']) + '\n')
PY

passed=0
failed=0
while read -r run; do
  name=$(echo "$run" | cut -d' ' -f1 | tr -c 'a-zA-Z0-9_\n' '_')
  poppy sim -f "$out/files.f" --top pgd_tb --seed 1 --threads ${SIMULATION_THREADS:-4} $run > "$out/$name.log" 2>&1
  bench=$(grep -E 'BENCH (PASS|FAIL)' "$out/$name.log" | tail -1)
  lockstep=$(grep -E '^LOCKSTEP (PASS|FAIL) [0-9]' "$out/$name.log" | tail -1)
  if [ "$bench" = "BENCH PASS" ] && echo "$lockstep" | grep -q '^LOCKSTEP PASS' && ! grep -q '^LOCKSTEP FAIL' "$out/$name.log"; then
    passed=$((passed + 1))
    echo "pass $run: $lockstep"
  else
    failed=$((failed + 1))
    echo "FAIL $run: ${bench:-no bench verdict}, $(grep -m1 '^LOCKSTEP FAIL' "$out/$name.log" || echo "${lockstep:-no lockstep verdict}")"
  fi
done < "$out/runs.txt"
echo "lockstep bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
