{
  "top": "pgd_top",
  "files": [
    "build/lp/src/rtl/pgd_pkg.sv",
    "build/lp/src/rtl/pgd_front_pkg.sv",
    "build/lp/src/rtl/pgd_ahb_slave.sv",
    "build/lp/src/rtl/pgd_back.sv",
    "build/lp/src/rtl/pgd_clock_gate.sv",
    "build/lp/src/rtl/pgd_compact.sv",
    "build/lp/src/rtl/pgd_core_regs.sv",
    "build/lp/src/rtl/pgd_counters.sv",
    "build/lp/src/rtl/pgd_crc32.sv",
    "build/lp/src/rtl/pgd_delineate.sv",
    "build/lp/src/rtl/pgd_desc_queue.sv",
    "build/lp/src/rtl/pgd_descramble.sv",
    "build/lp/src/rtl/pgd_fbm.sv",
    "build/lp/src/rtl/pgd_front.sv",
    "build/lp/src/rtl/pgd_gather.sv",
    "build/lp/src/rtl/pgd_hunt.sv",
    "build/lp/src/rtl/pgd_lane_in.sv",
    "build/lp/src/rtl/pgd_line_fifo.sv",
    "build/lp/src/rtl/pgd_line_read.sv",
    "build/lp/src/rtl/pgd_merge.sv",
    "build/lp/src/rtl/pgd_reset_sync.sv",
    "build/lp/src/rtl/pgd_skid.sv",
    "build/lp/src/rtl/pgd_slice.sv",
    "build/lp/src/rtl/pgd_slice_regs.sv",
    "build/lp/src/rtl/pgd_sram_256x32.sv",
    "build/lp/src/rtl/pgd_sram_512x32.sv",
    "build/lp/src/rtl/pgd_sync.sv",
    "build/lp/src/rtl/pgd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.968,
      "target_ns": 7.968
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pgd_tb",
    "files": [
      "build/csf/src/tb/pgd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/csf/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/csf/src/tests/cases +period_ns=7.968",
      "+test=pos,region_fill +cases=build/csf/src/tests/cases +period_ns=7.968",
      "+test=gfp +cases=build/csf/src/tests/cases +period_ns=7.968",
      "+test=commit +cases=build/csf/src/tests/cases +period_ns=7.968",
      "+test=cutthrough +cases=build/csf/src/tests/cases +period_ns=7.968",
      "+test=counters,counter_rate +cases=build/csf/src/tests/cases +period_ns=7.968",
      "+test=core_reset +cases=build/csf/src/tests/cases +period_ns=7.968",
      "+test=fabric_reset,reset_sweep,reset_held +cases=build/csf/src/tests/cases +period_ns=7.968",
      "+test=queue,restarts,counter_load +cases=build/csf/src/tests/cases +period_ns=7.968",
      "+test=regs,csf +cases=build/csf/src/tests/cases +period_ns=7.968",
      "+test=stall,long_pairs +cases=build/csf/src/tests/cases +period_ns=7.968",
      "+test=release,fairness,long_frames,reset_short +cases=build/csf/src/tests/cases +period_ns=7.968"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/csf/src/model/pgd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pgd_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pgd_top_sg2/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
