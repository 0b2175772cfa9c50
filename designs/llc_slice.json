{
  "top": "llc_slice",
  "files": [
    "rtl/common/llc_pkg.sv",
    "rtl/slice/llc_slice_pkg.sv",
    "rtl/subbank/llc_subbank_pkg.sv",
    "rtl/common/llc_sync2.sv",
    "rtl/common/llc_reset_sync.sv",
    "rtl/common/llc_clock_gate.sv",
    "rtl/common/llc_clock_mux.sv",
    "rtl/common/llc_lockup_latch.sv",
    "rtl/common/llc_data_ram.sv",
    "rtl/common/llc_tag_ram.sv",
    "rtl/common/llc_meta_ram.sv",
    "rtl/slice/llc_ahb_slave.sv",
    "rtl/slice/llc_bcast.sv",
    "rtl/slice/llc_credit_count.sv",
    "rtl/slice/llc_feedback.sv",
    "rtl/slice/llc_intake.sv",
    "rtl/slice/llc_memif.sv",
    "rtl/slice/llc_queue.sv",
    "rtl/slice/llc_reg_file.sv",
    "rtl/slice/llc_regs.sv",
    "rtl/slice/llc_rr_arbiter.sv",
    "rtl/slice/llc_snoop.sv",
    "rtl/slice/llc_test.sv",
    "rtl/slice/llc_tstamp.sv",
    "rtl/slice/llc_wbchain.sv",
    "rtl/slice/llc_xbar.sv",
    "rtl/slice/llc_slice.sv",
    "rtl/subbank/llc_slots.sv",
    "rtl/subbank/llc_walk.sv",
    "rtl/subbank/llc_rank.sv",
    "rtl/subbank/llc_reloc.sv",
    "rtl/subbank/llc_lookup.sv",
    "rtl/subbank/llc_dir.sv",
    "rtl/subbank/llc_age.sv",
    "rtl/subbank/llc_dpath.sv",
    "rtl/subbank/llc_init.sv",
    "rtl/subbank/llc_subbank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "test_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "llc_slice_tb",
    "files": [
      "tb/llc_tb_pkg.sv",
      "tb/llc_ref_model.sv",
      "tb/llc_mesh_agent.sv",
      "tb/llc_mem_agent.sv",
      "tb/llc_ahb_master.sv",
      "tb/llc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=coherence",
      "+test=walks",
      "+test=collisions",
      "+test=credits",
      "+test=ahb",
      "+test=resets",
      "+test=random +seed=1 +seeds=2",
      "+test=protocol",
      "+test=capacity",
      "+test=scan_enable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "llc_subbank",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow_slice.mk",
    "sdc": [
      "constraints/llc_slice.sdc"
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
