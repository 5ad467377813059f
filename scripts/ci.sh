#!/bin/bash
# Runs the checks of every landing and ends with a count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}

# a signoff run passes when it ends in PARTIAL, OPEN or PASS with exit 0
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
}

# MODEL
step model python3 model/test_model.py

# REQUALIFIED KIT
step kit-check make kit-check
step kit-check-fails make kit-check-spoiled

# FUNCTION
signoff_step signoff-top-function signoff/pgd_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-top
signoff_step signoff-slice-function signoff/pgd_slice.toml --only lock,design,bench --out build/ci/signoff-slice

# RELEASE 1.2 PATCHES
# The change's patches must apply, and the patched model, RTL and bench must pass.
step csf-src make csf-src
signoff_step signoff-top-csf-function signoff/pgd_top_csf.toml --only lock,design,bench --out build/ci/signoff-top-csf
signoff_step signoff-slice-csf-function signoff/pgd_slice_csf.toml --only lock,design,bench --out build/ci/signoff-slice-csf

# FLOW THROUGH PLACEMENT
step slice-place make pgd_slice-repair
step slice-floorplan-check make pgd_slice-check
step floorplan-check-fails make pgd_slice-check-spoiled
step slice-equivalence make pgd_slice-equivalence
step slice-early signoff run signoff/pgd_slice.toml --early build/pgd_slice/8_repair.def --out build/ci/early-slice
step top-synth make pgd_top-synth
step top-early signoff run signoff/pgd_top.toml --early build/pgd_top/synth.v --out build/ci/early-top

# SPEED GRADE 2
# Release 1.2's function on grade 2's sources and constraints: the bench at 7.968 ns, the slice
# placed and repaired with its spares on the requalified kit, and both levels' early checks.
step sg2-src make sg2-src
signoff_step signoff-top-sg2-function signoff/pgd_top_sg2.toml --only lock,design,bench --out build/ci/signoff-top-sg2
signoff_step signoff-slice-sg2-function signoff/pgd_slice_sg2.toml --only lock,design,bench --out build/ci/signoff-slice-sg2
step slice-sg2-place make pgd_slice-sg2-spares
step slice-sg2-floorplan-check make pgd_slice-sg2-check
step slice-sg2-early signoff run signoff/pgd_slice_sg2.toml --early build/sg2/pgd_slice/8_spares.def --out build/ci/early-slice-sg2
step top-sg2-synth make pgd_top-sg2-synth
step top-sg2-early signoff run signoff/pgd_top_sg2.toml --early build/sg2/pgd_top/synth.v --out build/ci/early-top-sg2

# RELEASE 2.1
# Grade 2 with release 2.1's RTL patch and settings: the bench at 7.968 ns, the slice placed and
# repaired with its spares, and both levels' early checks.
step lp-src make lp-src
step unit-regs make unit-regs
step unit-regs-fails make unit-regs-spoiled
signoff_step signoff-top-lp-function signoff/pgd_top_lp.toml --only lock,design,bench --out build/ci/signoff-top-lp
signoff_step signoff-slice-lp-function signoff/pgd_slice_lp.toml --only lock,design,bench --out build/ci/signoff-slice-lp
step slice-lp-place make pgd_slice-lp-spares
step slice-lp-floorplan-check make pgd_slice-lp-check
step slice-lp-early signoff run signoff/pgd_slice_lp.toml --early build/lp/pgd_slice/8_spares.def --out build/ci/early-slice-lp
step top-lp-synth make pgd_top-lp-synth
step top-lp-early signoff run signoff/pgd_top_lp.toml --early build/lp/pgd_top/synth.v --out build/ci/early-top-lp

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
