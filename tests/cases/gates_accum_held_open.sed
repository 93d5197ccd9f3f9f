# ==============================================================================
# gates_accum_held_open.sed  Gate of the held register fields held open
# ==============================================================================

# expect: u_regs.u_held_gate.u_icg pulses in an idle window

/pdr_clock_gate u_held_gate \(/,/\);/ s/\.enable( +)\(reg_rst \| start\)/.enable\1(1'b1)/
