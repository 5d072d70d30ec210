{
  "top": "hsr_top",
  "files": [
    "build/hsr_top_bist_eco/src/rtl/hsr_pkg.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_allocator.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_clock_gate.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_compare_exchange.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_directory.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_egress_buffer.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_egress_skid.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_flush_control.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_free_pages.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_gated_register.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_hit_ingress.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_ingress_fifo.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_lane_select.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_mbist.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_mbist_control.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_merge.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_page_queue.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_page_reader.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_partition.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_register_block.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_reset_stage.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_reset_sync.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_row_writer.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_sort_merge.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_sorter.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_spine_control.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_spine_egress.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_spine_ingress.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_sram_bucket.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_sram_staging.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_staging.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_sync.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_top.sv",
    "build/hsr_top_bist_eco/src/rtl/hsr_warp_arbiter.sv",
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
      "build/hsr_top_bist_eco/src/model/hsr_model.sv",
      "build/hsr_top_bist_eco/src/tb/hsr_tb.sv"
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
  "model": "build/hsr_top_bist_eco/src/model/hsr_model.sv",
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
