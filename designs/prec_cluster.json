{
  "top": "prec_cluster",
  "files": [
    "rtl/prec_node_multiplier.sv",
    "rtl/prec_node_lane.sv",
    "rtl/prec_node_lanes.sv",
    "rtl/prec_node_channel_store.sv",
    "rtl/prec_node_error_buffer.sv",
    "rtl/prec_node_state_store.sv",
    "rtl/prec_node_chain_adder.sv",
    "rtl/prec_node_control.sv",
    "rtl/prec_sram_256x128.sv",
    "rtl/prec_state_ram.sv",
    "rtl/prec_node.sv",
    "rtl/prec_reset_sync.sv",
    "rtl/prec_clock_gate.sv",
    "rtl/prec_clock_divider.sv",
    "rtl/prec_port_slice.sv",
    "rtl/prec_branch_bank.sv",
    "rtl/prec_link_sender.sv",
    "rtl/prec_link_receiver.sv",
    "rtl/prec_channel_distributor.sv",
    "rtl/prec_sram_256x64.sv",
    "rtl/prec_symbol_buffer.sv",
    "rtl/prec_error_prefix.sv",
    "rtl/prec_error_sum.sv",
    "rtl/prec_error_unit.sv",
    "rtl/prec_sequencer.sv",
    "rtl/prec_axi_regs.sv",
    "rtl/prec_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prec_cluster_tb",
    "files": [
      "tb/prec_tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/prec_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=roles +role=head",
      "+test=roles +role=middle",
      "+test=roles +role=tail",
      "+test=roles +role=single",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_sweep",
      "+test=registers",
      "+test=review",
      "+test=abort_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "prec_node"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prec_cluster/config.mk",
    "sdc": [
      "constraints/prec_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
