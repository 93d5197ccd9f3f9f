# ==============================================================================
# gates_raster_figure_enable_held.sed  The walk's figure gate is held open
# ==============================================================================

# expect: u_raster.u_walk.u_figure_gate.u_icg pulses in an idle window

s/^(  assign figure_load = ).*;$/\11'b1;/
