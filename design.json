{
  "top": "alytus_pic",
  "files": [
    "rtl/alytus_pkg.sv",
    "rtl/accumulation_network.sv",
    "rtl/adder_tree.sv",
    "rtl/alytus_pic.sv",
    "rtl/clock_gate.sv",
    "rtl/code_generator.sv",
    "rtl/datapath.sv",
    "rtl/descriptor_bank.sv",
    "rtl/descriptor_input.sv",
    "rtl/group_sums.sv",
    "rtl/lane.sv",
    "rtl/lane_feed.sv",
    "rtl/lane_loader.sv",
    "rtl/list_manager.sv",
    "rtl/output_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/residual.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/sample_input.sv",
    "rtl/sample_packer.sv",
    "rtl/sequencer.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/symbol_bank_port.sv",
    "rtl/symbol_output.sv",
    "rtl/symbol_path.sv",
    "rtl/symbol_processor.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alytus_pic_tb",
    "files": [
      "tb/alytus_pic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=geometry",
      "+test=descriptors",
      "+test=reset_clk",
      "+test=reset_smp",
      "+test=reset_both",
      "+test=slow_consumer",
      "+test=overrun",
      "+test=reset_edge",
      "+test=far_lists",
      "+test=reset_smp_phases",
      "+test=abort_config"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/alytus_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
