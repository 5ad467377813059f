#!/bin/sh
# Builds and runs the back end unit testbench with the kit's SRAM model.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/back}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --top-module tb_back -Mdir "$out" -I"$here" \
  "$root/rtl/pgd_pkg.sv" "$root/rtl/pgd_clock_gate.sv" "$root/rtl/pgd_sram_512x32.sv" \
  "$root/rtl/pgd_crc32.sv" "$root/rtl/pgd_compact.sv" "$root/rtl/pgd_gather.sv" \
  "$root/rtl/pgd_desc_queue.sv" "$root/rtl/pgd_line_read.sv" "$root/rtl/pgd_fbm.sv" "$root/rtl/pgd_back.sv" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$here/sg13g2_slgcp_1.v" "$here/tb_back.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/Vtb_back" "$@"
