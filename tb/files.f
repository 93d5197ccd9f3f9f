macros/fakeram_256x64.v
macros/fakeram7_256x32.v
macros/fakeram_256x128.v
macros/fakeregfile_128x64.v
rtl/pdr_clock_gate.sv
rtl/pdr_sync.sv
rtl/pdr_reset_sync.sv
rtl/pdr_sram_256x64.sv
rtl/pdr_sram_256x32.sv
rtl/pdr_sram_256x128.sv
rtl/pdr_rf_1r1w.sv
rtl/pdr_fig_in.sv
rtl/pdr_fig_buf.sv
rtl/pdr_fig_setup.sv
rtl/pdr_raster_edge.sv
rtl/pdr_span_walk.sv
rtl/pdr_cov_lane.sv
rtl/pdr_raster.sv
rtl/pdr_accum.sv
rtl/pdr_blur.sv
rtl/pdr_split.sv
rtl/pdr_reorder_transpose.sv
rtl/pdr_reorder.sv
rtl/pdr_regs.sv
rtl/pdr_slice.sv
model/pdr_model_pkg.sv
tb/pdr_slice_tb.sv
tb/kit_cells.v
