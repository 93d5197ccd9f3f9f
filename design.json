{
  "top": "pdr_slice",
  "files": [
    "rtl/pdr_clock_gate.sv",
    "rtl/pdr_sync.sv",
    "rtl/pdr_reset_sync.sv",
    "rtl/pdr_sram_256x64.sv",
    "rtl/pdr_sram_256x32.sv",
    "rtl/pdr_sram_256x128.sv",
    "rtl/pdr_rf_1r1w.sv",
    "rtl/pdr_fig_in.sv",
    "rtl/pdr_fig_buf.sv",
    "rtl/pdr_fig_setup.sv",
    "rtl/pdr_raster_edge.sv",
    "rtl/pdr_span_walk.sv",
    "rtl/pdr_cov_lane.sv",
    "rtl/pdr_raster.sv",
    "rtl/pdr_accum.sv",
    "rtl/pdr_blur.sv",
    "rtl/pdr_split.sv",
    "rtl/pdr_reorder_transpose.sv",
    "rtl/pdr_reorder.sv",
    "rtl/pdr_regs.sv",
    "rtl/pdr_slice.sv"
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
    "top": "pdr_slice_tb",
    "files": [
      "model/pdr_model_pkg.sv",
      "tb/pdr_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=figures +seed=1",
      "+test=figures +seed=2",
      "+test=bypass +seed=1",
      "+test=faults +seed=1",
      "+test=faults +seed=2",
      "+test=credits +seed=1",
      "+test=registers +seed=1",
      "+test=core_reset +seed=1",
      "+test=reg_reset +seed=1",
      "+test=workload +seed=1",
      "+test=credit_margin +seed=1",
      "+test=tile_gain +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pdr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}