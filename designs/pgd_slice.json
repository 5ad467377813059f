{
  "top": "pgd_slice",
  "files": [
    "rtl/pgd_pkg.sv",
    "rtl/pgd_front_pkg.sv",
    "rtl/pgd_back.sv",
    "rtl/pgd_clock_gate.sv",
    "rtl/pgd_compact.sv",
    "rtl/pgd_crc32.sv",
    "rtl/pgd_delineate.sv",
    "rtl/pgd_desc_queue.sv",
    "rtl/pgd_descramble.sv",
    "rtl/pgd_fbm.sv",
    "rtl/pgd_front.sv",
    "rtl/pgd_gather.sv",
    "rtl/pgd_hunt.sv",
    "rtl/pgd_lane_in.sv",
    "rtl/pgd_line_read.sv",
    "rtl/pgd_reset_sync.sv",
    "rtl/pgd_slice.sv",
    "rtl/pgd_slice_regs.sv",
    "rtl/pgd_sram_512x32.sv",
    "rtl/pgd_sync.sv"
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
      "rtl/pgd_ahb_slave.sv",
      "rtl/pgd_core_regs.sv",
      "rtl/pgd_counters.sv",
      "rtl/pgd_line_fifo.sv",
      "rtl/pgd_merge.sv",
      "rtl/pgd_skid.sv",
      "rtl/pgd_sram_256x32.sv",
      "rtl/pgd_top.sv",
      "tb/pgd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=pos",
      "+test=gfp",
      "+test=commit",
      "+test=cutthrough",
      "+test=counters",
      "+test=core_reset",
      "+test=fabric_reset,reset_sweep",
      "+test=queue,restarts",
      "+test=regs",
      "+test=stall,long_pairs",
      "+test=release,fairness,long_frames,reset_short"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pgd_model.py",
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
