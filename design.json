{
  "top": "moguer_huf",
  "files": [
    "rtl/huf_pkg.sv",
    "rtl/huf_clock_gate.sv",
    "rtl/huf_round_robin.sv",
    "rtl/huf_fifo.sv",
    "rtl/huf_sram_256x64.sv",
    "rtl/huf_sram_256x256.sv",
    "rtl/huf_lane.sv",
    "rtl/huf_part_io.sv",
    "rtl/huf_part_fetch.sv",
    "rtl/huf_part_litwr.sv",
    "rtl/huf_partition.sv",
    "rtl/huf_desc_queue.sv",
    "rtl/huf_fse_weights.sv",
    "rtl/huf_scheduler.sv",
    "rtl/huf_fetch.sv",
    "rtl/huf_weight_dec.sv",
    "rtl/huf_table_build.sv",
    "rtl/huf_litbuf.sv",
    "rtl/huf_out_align.sv",
    "rtl/huf_regs.sv",
    "rtl/moguer_huf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "moguer_huf_tb",
    "files": [
      "tb/huf_tb_pkg.sv",
      "tb/fakeram_256x64.sv",
      "tb/fakeram7_256x256.sv",
      "tb/huf_tb_axi_mem.sv",
      "tb/huf_tb_lit_check.sv",
      "tb/huf_tb_clock_check.sv",
      "tb/moguer_huf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=reject",
      "+test=errors",
      "+test=order",
      "+test=backpressure",
      "+test=regs",
      "+test=tiny",
      "+test=reset_clk",
      "+test=reset_reg",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/huf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "huf_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/moguer_huf/setup.tcl",
    "sdc": [
      "constraints/moguer_huf.func.sdc"
    ]
  },
  "goal": {
    "figure": "literals_per_kcycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
