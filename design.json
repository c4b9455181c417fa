{
  "top": "arad_cq",
  "files": [
    "rtl/cq_pkg.sv",
    "rtl/cq_sync.sv",
    "rtl/cq_clock_gate.sv",
    "rtl/cq_sram_256x128.sv",
    "rtl/cq_sram_64x256.sv",
    "rtl/cq_sram_2048x39.sv",
    "rtl/cq_centroid_store.sv",
    "rtl/cq_query_store.sv",
    "rtl/cq_dot_row.sv",
    "rtl/cq_dot_array.sv",
    "rtl/cq_topk_row.sv",
    "rtl/cq_topk.sv",
    "rtl/cq_partition_control.sv",
    "rtl/cq_partition.sv",
    "rtl/cq_ingress_buffer.sv",
    "rtl/cq_ingress.sv",
    "rtl/cq_write_bus.sv",
    "rtl/cq_sequencer.sv",
    "rtl/cq_compare_exchange.sv",
    "rtl/cq_bitonic_sort8.sv",
    "rtl/cq_merge.sv",
    "rtl/cq_probe_queue.sv",
    "rtl/cq_marker.sv",
    "rtl/cq_mask_flags.sv",
    "rtl/cq_walker.sv",
    "rtl/cq_descriptor_buffer.sv",
    "rtl/cq_scheduler.sv",
    "rtl/cq_register_port.sv",
    "rtl/cq_registers.sv",
    "rtl/arad_cq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arad_cq_tb",
    "files": [
      "tb/cq_model.sv",
      "tb/cq_tb_packets.sv",
      "tb/arad_cq_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=probes",
      "+test=stress",
      "+test=malformed",
      "+test=registers",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+9",
      "+test=ranks",
      "+test=back_to_back"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cq_model.sv",
  "macros": [
    "cq_partition",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/arad_cq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
