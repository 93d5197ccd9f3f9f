# ==============================================================================
# gates_raster_stage_enable_held.sed  Word pipeline stage gates held open
# ==============================================================================

# expect: u_raster.g_stage[2].u_stage_gate.u_icg pulses in an idle window

s/^(  assign stage_load = ).*;$/\1'1;/
