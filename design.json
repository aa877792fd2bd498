{
  "top": "kv_gather",
  "files": [
    "rtl/kvg_pkg.sv",
    "rtl/kvg_clock_gate.sv",
    "rtl/kvg_reset_sync.sv",
    "rtl/kvg_skid.sv",
    "rtl/kvg_ram_256x128.sv",
    "rtl/kvg_ram_256x64.sv",
    "rtl/kvg_ram_256x32.sv",
    "rtl/kvg_ram_64x256.sv",
    "rtl/kvg_desc_queue.sv",
    "rtl/kvg_page_walker.sv",
    "rtl/kvg_fetch_issue.sv",
    "rtl/kvg_fetch_tracker.sv",
    "rtl/kvg_landing_buffer.sv",
    "rtl/kvg_scale_path.sv",
    "rtl/kvg_fetch.sv",
    "rtl/kvg_assembly_control.sv",
    "rtl/kvg_corner_turn.sv",
    "rtl/kvg_lane.sv",
    "rtl/kvg_lane_array.sv",
    "rtl/kvg_tile_buffer.sv",
    "rtl/kvg_tile_port.sv",
    "rtl/kvg_assemble.sv",
    "rtl/kvg_core_ctrl.sv",
    "rtl/kvg_lite_regs.sv",
    "rtl/kv_gather.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "lite_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kv_gather_tb",
    "files": [
      "tb/kvg_ref_model.sv",
      "tb/kvg_axi_read_memory.sv",
      "tb/kv_gather_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=idle",
      "+test=idle_wake",
      "+test=quarter",
      "+test=special",
      "+test=errors",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=backpressure",
      "+test=release",
      "+test=bt_cache"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/kvg_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/kv_gather.sdc"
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
