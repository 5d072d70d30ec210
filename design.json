{
  "top": "hsr_top",
  "files": [
    "rtl/hsr_pkg.sv",
    "rtl/hsr_allocator.sv",
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_compare_exchange.sv",
    "rtl/hsr_directory.sv",
    "rtl/hsr_egress_buffer.sv",
    "rtl/hsr_egress_skid.sv",
    "rtl/hsr_flush_control.sv",
    "rtl/hsr_free_pages.sv",
    "rtl/hsr_gated_register.sv",
    "rtl/hsr_hit_ingress.sv",
    "rtl/hsr_ingress_fifo.sv",
    "rtl/hsr_lane_select.sv",
    "rtl/hsr_mbist.sv",
    "rtl/hsr_mbist_control.sv",
    "rtl/hsr_merge.sv",
    "rtl/hsr_page_queue.sv",
    "rtl/hsr_page_reader.sv",
    "rtl/hsr_partition.sv",
    "rtl/hsr_register_block.sv",
    "rtl/hsr_reset_stage.sv",
    "rtl/hsr_reset_sync.sv",
    "rtl/hsr_row_writer.sv",
    "rtl/hsr_sort_merge.sv",
    "rtl/hsr_sorter.sv",
    "rtl/hsr_spine_control.sv",
    "rtl/hsr_spine_egress.sv",
    "rtl/hsr_spine_ingress.sv",
    "rtl/hsr_sram_bucket.sv",
    "rtl/hsr_sram_staging.sv",
    "rtl/hsr_staging.sv",
    "rtl/hsr_sync.sv",
    "rtl/hsr_top.sv",
    "rtl/hsr_warp_arbiter.sv",
    "rtl/models/fakeram7_64x256.v",
    "rtl/models/fakeram_256x128.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "hsr_tb",
    "files": [
      "model/hsr_model.sv",
      "tb/hsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=four_partitions",
      "+test=latency",
      "+test=backpressure",
      "+test=one_key",
      "+test=eviction",
      "+test=flush",
      "+test=registers",
      "+test=resets",
      "+test=mbist",
      "+test=virus",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hsr_model.sv",
  "macros": [
    "hsr_partition",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hsr_top/setup.tcl",
    "sdc": [
      "constraints/hsr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
