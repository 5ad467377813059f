{
  "top": "pgd_slice",
  "files": [
    "build/csf/src/rtl/pgd_pkg.sv",
    "build/csf/src/rtl/pgd_front_pkg.sv",
    "build/csf/src/rtl/pgd_back.sv",
    "build/csf/src/rtl/pgd_clock_gate.sv",
    "build/csf/src/rtl/pgd_compact.sv",
    "build/csf/src/rtl/pgd_crc32.sv",
    "build/csf/src/rtl/pgd_delineate.sv",
    "build/csf/src/rtl/pgd_desc_queue.sv",
    "build/csf/src/rtl/pgd_descramble.sv",
    "build/csf/src/rtl/pgd_fbm.sv",
    "build/csf/src/rtl/pgd_front.sv",
    "build/csf/src/rtl/pgd_gather.sv",
    "build/csf/src/rtl/pgd_hunt.sv",
    "build/csf/src/rtl/pgd_lane_in.sv",
    "build/csf/src/rtl/pgd_line_read.sv",
    "build/csf/src/rtl/pgd_reset_sync.sv",
    "build/csf/src/rtl/pgd_slice.sv",
    "build/csf/src/rtl/pgd_slice_regs.sv",
    "build/csf/src/rtl/pgd_sram_512x32.sv",
    "build/csf/src/rtl/pgd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.573,
      "target_ns": 8.573
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pgd_tb",
    "files": [
      "build/csf/src/rtl/pgd_ahb_slave.sv",
      "build/csf/src/rtl/pgd_core_regs.sv",
      "build/csf/src/rtl/pgd_counters.sv",
      "build/csf/src/rtl/pgd_line_fifo.sv",
      "build/csf/src/rtl/pgd_merge.sv",
      "build/csf/src/rtl/pgd_skid.sv",
      "build/csf/src/rtl/pgd_sram_256x32.sv",
      "build/csf/src/rtl/pgd_top.sv",
      "build/csf/src/tb/pgd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/csf/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +cases=build/csf/src/tests/cases",
      "+test=pos +cases=build/csf/src/tests/cases",
      "+test=gfp +cases=build/csf/src/tests/cases",
      "+test=commit +cases=build/csf/src/tests/cases",
      "+test=cutthrough +cases=build/csf/src/tests/cases",
      "+test=counters +cases=build/csf/src/tests/cases",
      "+test=core_reset +cases=build/csf/src/tests/cases",
      "+test=fabric_reset,reset_sweep +cases=build/csf/src/tests/cases",
      "+test=queue,restarts +cases=build/csf/src/tests/cases",
      "+test=regs,csf +cases=build/csf/src/tests/cases",
      "+test=stall,long_pairs +cases=build/csf/src/tests/cases",
      "+test=release,fairness,long_frames,reset_short +cases=build/csf/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/csf/src/model/pgd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pgd_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
