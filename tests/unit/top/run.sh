#!/bin/sh
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
RTL=${RTL_DIR:-$HERE/../../../rtl}
BUILD=${BUILD:-$HERE/../../../build/unit/top}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COMMON="$RTL/pgd_pkg.sv $RTL/pgd_clock_gate.sv $RTL/pgd_sync.sv $RTL/pgd_reset_sync.sv $HERE/models/sg13g2_slgcp_1.v"
RAMS="$RTL/pgd_sram_256x32.sv $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
# Functions are not split, because Verilator 5.046 then loses the join of a
# fork in the long initial block of tb_top and the C++ does not compile.
FLAGS="--binary --timing --output-split-cfuncs 0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --assert +define+FUNCTIONAL --x-assign unique --x-initial unique"

build() {
  name=$1
  shift
  verilator $FLAGS --top-module $name -Mdir $BUILD/$name -o $name "$@" > $BUILD/$name.build.log 2>&1 || { cat $BUILD/$name.build.log; exit 1; }
}

mkdir -p $BUILD
status=0
tests=${*:-"tb_slice_regs tb_counters tb_top"}
for t in $tests; do
  case $t in
    tb_slice_regs) build $t $COMMON $RTL/pgd_slice_regs.sv $HERE/tb_slice_regs.sv ;;
    tb_counters)   build $t $COMMON $RAMS $RTL/pgd_counters.sv $HERE/tb_counters.sv ;;
    tb_top)        build $t $COMMON $RAMS $RTL/pgd_slice_regs.sv $RTL/pgd_line_fifo.sv $RTL/pgd_merge.sv \
                     $RTL/pgd_skid.sv $RTL/pgd_counters.sv $RTL/pgd_core_regs.sv $RTL/pgd_ahb_slave.sv \
                     $HERE/stub/pgd_slice.sv $RTL/pgd_top.sv $HERE/tb_top.sv ;;
  esac
  # Flops and RAMs start random in the unit tests of single blocks. The top's
  # test starts them at zero, because a reset synchronizer that starts low
  # never gives the falling edge that resets the flops behind it.
  seed=2
  [ $t = tb_top ] && seed=0
  $BUILD/$t/$t +verilator+rand+reset+$seed > $BUILD/$t.log 2>&1 || true
  grep -E "PASS|FAIL|Error|error|Assert" $BUILD/$t.log | head -40
  # A test passes only on its own PASS line with no assertion message.
  if ! grep -q "^PASS $t\$" $BUILD/$t.log || grep -qE "%Error|Assertion failed" $BUILD/$t.log; then
    echo "$t did not pass"
    status=1
  fi
done
exit $status
