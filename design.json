{
  "top": "stereo_rerender",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/schedule_stage.sv",
    "rtl/signal_pipeline.sv",
    "rtl/reset_tree.sv",
    "rtl/video_input.sv",
    "rtl/config_registers.sv",
    "rtl/pass_schedule.sv",
    "rtl/source_line_store.sv",
    "rtl/census_transform.sv",
    "rtl/forward_path.sv",
    "rtl/cost_station.sv",
    "rtl/cost_store.sv",
    "rtl/reverse_path.sv",
    "rtl/consistency_check.sv",
    "rtl/disparity_reorder.sv",
    "rtl/view_map.sv",
    "rtl/view_disparity.sv",
    "rtl/view_read_bridge.sv",
    "rtl/view_synthesis.sv",
    "rtl/output_timing.sv",
    "rtl/stereo_rerender.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stereo_rerender_tb",
    "files": [
      "tb/stereo_rerender_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=spacing,raster_short_1080p60_1100",
      "+test=overflow",
      "+test=config,setting_change,setting_limits",
      "+test=reset,setting_reset",
      "+test=occlusion",
      "+test=subpixel,raster_short_1080p50_1100",
      "+test=late_short",
      "+test=edges,raster_short_1080p60_1250",
      "+test=lowbits,raster_short_1080p50_1250",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sre_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 16296
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Rate conversion, an article of a digital filter series, sections Polyphase decomposition and Fractional delay"
    ]
  }
}
