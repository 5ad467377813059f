#!/bin/sh
# Builds and runs the back end unit testbench with the kit's SRAM model.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/unit/back}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
verilator --binary --timing --assert -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --top-module tb_back -Mdir "$out" -I"$here" \
  "$rtl/pgd_pkg.sv" "$rtl/pgd_clock_gate.sv" "$rtl/pgd_sram_512x32.sv" \
  "$rtl/pgd_crc32.sv" "$rtl/pgd_compact.sv" "$rtl/pgd_gather.sv" \
  "$rtl/pgd_desc_queue.sv" "$rtl/pgd_line_read.sv" "$rtl/pgd_fbm.sv" "$rtl/pgd_back.sv" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$here/sg13g2_slgcp_1.v" "$here/tb_back.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/Vtb_back" "$@"
