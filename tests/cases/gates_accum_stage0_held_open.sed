# ==============================================================================
# gates_accum_stage0_held_open.sed  Stage 1 gate of the accumulator held open
# ==============================================================================

# expect: u_accum.u_stage0_gate.u_icg pulses in an idle window

/pdr_clock_gate u_stage0_gate \(/,/\);/ s/\.enable( +)\(rst \| stage0_valid\)/.enable\1(1'b1)/
