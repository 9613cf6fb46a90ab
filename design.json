{
  "top": "sgs",
  "files": [
    "rtl/sgs_sync.sv",
    "rtl/sgs_reset_sync.sv",
    "rtl/sgs_clock_gate.sv",
    "rtl/sgs_config_crossing.sv",
    "rtl/sgs_counter_crossing.sv",
    "rtl/sgs_event_crossing.sv",
    "rtl/sgs_accumulators.sv",
    "rtl/sgs_intake.sv",
    "rtl/sgs_lerp.sv",
    "rtl/sgs_lane.sv",
    "rtl/sgs_lanes.sv",
    "rtl/sgs_result.sv",
    "rtl/sgs_datapath.sv",
    "rtl/sgs_index_loader.sv",
    "rtl/sgs_index_pass.sv",
    "rtl/sgs_brick_ram.sv",
    "rtl/sgs_leaf_ram.sv",
    "rtl/sgs_plru.sv",
    "rtl/sgs_cache_tags.sv",
    "rtl/sgs_corner_buffer.sv",
    "rtl/sgs_credit.sv",
    "rtl/sgs_fill.sv",
    "rtl/sgs_miss_queue.sv",
    "rtl/sgs_directory.sv",
    "rtl/sgs_walker.sv",
    "rtl/sgs_mem.sv",
    "rtl/sgs_ring_node.sv",
    "rtl/sgs_ring_registers.sv",
    "rtl/sgs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgs_tb",
    "files": [
      "tb/sgs_tb_pkg.sv",
      "tb/sgs_tb_memory.sv",
      "tb/sgs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=straddle",
      "+test=arith",
      "+test=frames",
      "+test=ring",
      "+test=resets",
      "+test=errors",
      "+test=groups",
      "+test=set_pressure",
      "+test=base",
      "+test=main_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sgs_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sgs_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
