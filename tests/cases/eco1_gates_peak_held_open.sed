# ==============================================================================
# eco1_gates_peak_held_open.sed  The rasterizer load gate is held open
# ==============================================================================

# expect: u_regs.u_peak_gate.u_icg pulses in an idle window

s/^( +\.enable +\()rst \| peak_update_q \| peak_last_q \| clear\)/\11'b1)/
