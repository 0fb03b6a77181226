{
  "top": "natal_cnr",
  "files": [
    "rtl/cnr_sync.sv",
    "rtl/cnr_clock_gate.sv",
    "rtl/cnr_tp_ram.sv",
    "rtl/cnr_sp_ram.sv",
    "rtl/cnr_ring.sv",
    "rtl/cnr_config.sv",
    "rtl/cnr_input.sv",
    "rtl/cnr_splat.sv",
    "rtl/cnr_build_divider.sv",
    "rtl/cnr_filter.sv",
    "rtl/cnr_grid_store.sv",
    "rtl/cnr_slice_axis.sv",
    "rtl/cnr_slice_cache.sv",
    "rtl/cnr_slice.sv",
    "rtl/cnr_blend.sv",
    "rtl/natal_cnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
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
    "top": "natal_cnr_tb",
    "files": [
      "model/cnr_model_pkg.sv",
      "tb/cnr_stim_pkg.sv",
      "tb/natal_cnr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cells",
      "+test=pix_reset,late_reset,restage_reset,clear_window",
      "+test=ring_reset,ring",
      "+test=sizes",
      "+test=wide",
      "+test=tall",
      "+test=frames",
      "+test=gap",
      "+test=random:1,random:2",
      "+test=edge_column,too_wide,copy_window,reset_in_job",
      "+test=cut,cut_narrow,cut_tiny,cut_idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cnr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/natal_cnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Rithe, Energy-Efficient System Design for Mobile Processing Platforms, MIT PhD thesis, 2014, Chapter 3"
    ]
  }
}
